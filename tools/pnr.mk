# Floorplan through placement with laypnr

PNR_DIR ?= build/smr/pnr
PNR_NETLIST ?= build/smr/synth/smr.v
PNR_SDC ?= constraints/smr_func.sdc
# Fixed, because placement and repair results move with the thread count
PNR_THREADS := 8
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_COMMON := flow/setup.tcl $(wildcard constraints/*.sdc)

PNR_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) SMR_NETLIST=$(PNR_NETLIST) SMR_SDC=$(PNR_SDC) \
  laypnr -threads $(PNR_THREADS) -exit

$(PNR_DIR)/floorplan.odb: flow/floorplan.tcl flow/pdn.tcl $(PNR_COMMON) $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

# Drop at the column's four bump offsets and both grades. Every run goes ahead, so that the
# table holds them all, and the sign-off feed points are those of each rail's worst offset.
IRDROP_OFFSETS := 0.00 34.95 19.90 4.85
IRDROP_GRADES := standard 1250
IRDROP_JUDGE = python3 scripts/drop_offsets.py --offsets $(IRDROP_OFFSETS) --grades $(IRDROP_GRADES) --limit 3.0

$(PNR_DIR)/irdrop.log: flow/irdrop.tcl scripts/drop_offsets.py scripts/power_sources.py $(PNR_COMMON) \
  $(PNR_DIR)/floorplan.odb
	rm -f $(PNR_DIR)/irdrop_*
	status=0; \
	for grade in $(IRDROP_GRADES); do \
	  for offset in $(IRDROP_OFFSETS); do \
	    SMR_GRADE=$$grade IRDROP_OFFSET=$$offset PNR_FROM=floorplan $(PNR_RUN) \
	      -log $(PNR_DIR)/irdrop_$${offset}_$$grade.log flow/irdrop.tcl > /dev/null \
	      || { echo "drop run at $$offset um, $$grade grade, exited with an error"; status=1; }; \
	  done; \
	done; \
	$(IRDROP_JUDGE) --dir $(PNR_DIR) --out signoff/smr_power.toml > $@.tmp || status=1; \
	cat $@.tmp; \
	if [ $$status = 0 ]; then mv $@.tmp $@; else exit 1; fi

# Each bad input spoils one run's log, and the check must stop with the message on the
# case's first line, which the unspoiled logs must not give
.PHONY: irdrop-negative
irdrop-negative:
	status=0; \
	for case in tests/cases/drop_*.sed; do \
	  work=$(PNR_DIR)/drop_negative/$$(basename $$case .sed); \
	  expected=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$work && mkdir -p $$work/clean; \
	  if [ -z "$$expected" ] || ! cp $(PNR_DIR)/irdrop_*_*.log $(PNR_DIR)/irdrop_*.src $$work/clean/; then \
	    echo "$$case: no expected message or no drop runs to spoil"; status=1; continue; \
	  fi; \
	  cp -r $$work/clean $$work/spoiled; \
	  sed -i -f $$case $$work/spoiled/irdrop_19.90_1250.log; \
	  $(IRDROP_JUDGE) --dir $$work/clean --out $$work/clean/smr_power.toml > $$work/clean.log; \
	  if grep -qF "$$expected" $$work/clean.log; then \
	    echo "$$case: the unspoiled logs give '$$expected' too"; status=1; \
	  elif $(IRDROP_JUDGE) --dir $$work/spoiled --out $$work/spoiled/smr_power.toml > $$work/spoiled.log; then \
	    echo "$$case: the check passed"; status=1; \
	  elif ! grep -qF "$$expected" $$work/spoiled.log; then \
	    echo "$$case: the check failed without '$$expected'"; status=1; \
	  else \
	    echo "$$case: failed as expected, $$(grep -F "$$expected" $$work/spoiled.log | head -1)"; \
	  fi; \
	done; \
	exit $$status

$(PNR_DIR)/scan_swap.odb: flow/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb
	PNR_FROM=floorplan $(PNR_RUN) -log $(PNR_DIR)/scan_swap.log flow/scan_swap.tcl > /dev/null

$(PNR_DIR)/global_place.odb: flow/global_place.tcl $(PNR_COMMON) $(PNR_DIR)/scan_swap.odb
	PNR_FROM=scan_swap $(PNR_RUN) -log $(PNR_DIR)/global_place.log flow/global_place.tcl > /dev/null

$(PNR_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(PNR_COMMON) $(PNR_DIR)/global_place.odb
	PNR_FROM=global_place $(PNR_RUN) -log $(PNR_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(PNR_DIR)/detail_place.odb: flow/detail_place.tcl $(PNR_COMMON) $(PNR_DIR)/scan_stitch.odb
	PNR_FROM=scan_stitch $(PNR_RUN) -log $(PNR_DIR)/detail_place.log flow/detail_place.tcl > /dev/null

$(PNR_DIR)/repair.odb: flow/repair.tcl $(PNR_COMMON) $(PNR_DIR)/detail_place.odb
	PNR_FROM=detail_place $(PNR_RUN) -log $(PNR_DIR)/repair.log flow/repair.tcl > /dev/null

$(PNR_DIR)/timing.rpt: flow/timing_report.tcl $(PNR_COMMON) $(PNR_DIR)/repair.odb
	PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/timing.log flow/timing_report.tcl > /dev/null
	grep '^timing:' $@

# The pictures come from the open tools, since laypnr draws none
doc/smr_placed.png: flow/picture.py $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) $(PYTHON_EXE) flow/picture.py $(PNR_DIR)/repair.def $@

doc/smr_routed.png: flow/picture_routed.py $(PNR_DIR)/final.odb
	PLATFORM_DIR=$(PNR_PLATFORM) $(PYTHON_EXE) flow/picture_routed.py $(PNR_DIR)/final.def $@

.PHONY: pnr-floorplan pnr-irdrop pnr-place pnr-timing pnr-check pnr-picture pnr-early
pnr-floorplan: $(PNR_DIR)/floorplan.odb
pnr-irdrop: $(PNR_DIR)/irdrop.log
pnr-place: $(PNR_DIR)/repair.odb
pnr-timing: $(PNR_DIR)/timing.rpt
pnr-picture: doc/smr_placed.png doc/smr_routed.png
pnr-check: $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/repair.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must fail on the base's outline with scan_en on the north edge, and
# on a lane channel without rows with one ring pin off its partner, with those misses alone
.PHONY: pnr-check-negative
pnr-check-negative: $(PNR_DIR)/repair.odb
	rm -rf $(PNR_DIR)/check_negative
	mkdir -p $(PNR_DIR)/check_negative
	sed -f tests/cases/floorplan_base_outline.sed $(PNR_DIR)/floorplan.def > $(PNR_DIR)/check_negative/base_outline.def
	sed -f tests/cases/floorplan_pin_north.sed $(PNR_DIR)/repair.def > $(PNR_DIR)/check_negative/pin_north.def
	sed -f tests/cases/floorplan_rows_cut.sed -f tests/cases/floorplan_partner_apart.sed $(PNR_DIR)/repair.def \
	  > $(PNR_DIR)/check_negative/rows_partner.def
	! PLATFORM_DIR=$(PNR_PLATFORM) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/check_negative/base_outline.def \
	  CHECK_PLACED_DEF=$(PNR_DIR)/check_negative/pin_north.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_negative/outline_pin.log 2>&1
	grep -q '^MISS: die 184.950 x 94.500 um' $(PNR_DIR)/check_negative/outline_pin.log
	grep -q '^MISS: core 2.160, 2.160, 92.610 and -88.290 um inside' $(PNR_DIR)/check_negative/outline_pin.log
	grep -q '^  scan_en on north M5, planned east M4$$' $(PNR_DIR)/check_negative/outline_pin.log
	grep -q '^check_floorplan: [0-9]* checks, 3 misses$$' $(PNR_DIR)/check_negative/outline_pin.log
	! PLATFORM_DIR=$(PNR_PLATFORM) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def \
	  CHECK_PLACED_DEF=$(PNR_DIR)/check_negative/rows_partner.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_negative/rows_partner.log 2>&1
	grep -q '^  rows in front of u_lane0.u_buffer.u_mem (pins east): 0.0 um2, 0%' $(PNR_DIR)/check_negative/rows_partner.log
	grep -q '^MISS: rows in front of .* (2 short)$$' $(PNR_DIR)/check_negative/rows_partner.log
	grep -q '^  ring_out_data\[3\] at x 76.716 um M5, ring_in_data\[3\] at x 76.668 um M5$$' \
	  $(PNR_DIR)/check_negative/rows_partner.log
	grep -q '^check_floorplan: [0-9]* checks, 2 misses$$' $(PNR_DIR)/check_negative/rows_partner.log
	@echo "floorplan check: fails on the base's outline, a pin off its edge, a channel without rows and a pin off its partner, as it must"

# Constraints and taps of the placed layout, judged before routing
pnr-early: $(PNR_DIR)/repair.odb
	signoff run signoff/smr-tall.toml --early $(PNR_DIR)/repair.def --out build/signoff/early

# Stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply pin, in each mode
$(PNR_DIR)/gate.log: flow/gate_checks.tcl $(PNR_COMMON) $(PNR_DIR)/repair.odb
	rm -f $@
	for mode in func shift; do \
	  GATE_MODE=$$mode PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/gate_$$mode.log flow/gate_checks.tcl > /dev/null; \
	  grep '^gate:' $(PNR_DIR)/gate_$$mode.log | tee -a $@.tmp; \
	  grep -q '^gate: PASS' $(PNR_DIR)/gate_$$mode.log || exit 1; \
	done
	mv $@.tmp $@

# The placed netlist with its scan chains, for the equivalence check
$(PNR_DIR)/placed.v: flow/write_netlist.tcl $(PNR_DIR)/repair.odb
	PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/placed_netlist.log flow/write_netlist.tcl > /dev/null

.PHONY: pnr-gate pnr-netlist
pnr-gate: $(PNR_DIR)/gate.log
pnr-netlist: $(PNR_DIR)/placed.v

# The gate must fail on a constraint that names a port the design lacks
.PHONY: pnr-gate-negative
pnr-gate-negative: $(PNR_DIR)/repair.odb
	! GATE_MODE=func GATE_SDC=tests/cases/stray_port.sdc PNR_FROM=repair \
	  $(PNR_RUN) -log $(PNR_DIR)/gate_negative.log flow/gate_checks.tcl > /dev/null
	grep -q "port 'no_such_port' not found" $(PNR_DIR)/gate_negative.log
	@echo "gate: fails on a stray port, as it must"

# Clock trees through routing. These stages time ss and ff together.
$(PNR_DIR)/cts.odb: flow/cts.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/repair.odb
	PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/cts.log flow/cts.tcl > /dev/null

# Spare groups for metal-only changes, placed after the clock tree, their flops on its leaves
$(PNR_DIR)/spares.odb: flow/spares.tcl $(PNR_COMMON) $(PNR_DIR)/cts.odb
	PNR_FROM=cts $(PNR_RUN) -log $(PNR_DIR)/spares.log flow/spares.tcl > /dev/null
	grep '^spares:' $(PNR_DIR)/spares.log

# Chains stitched again in the order of their flops' clock arrivals
$(PNR_DIR)/scan_order.odb: flow/scan_order.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/spares.odb
	PNR_FROM=spares $(PNR_RUN) -log $(PNR_DIR)/scan_order.log flow/scan_order.tcl > /dev/null

$(PNR_DIR)/cts_repair.odb: flow/cts_repair.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/scan_order.odb
	PNR_FROM=scan_order $(PNR_RUN) -log $(PNR_DIR)/cts_repair.log flow/cts_repair.tcl > /dev/null

$(PNR_DIR)/global_route.odb: flow/global_route.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/cts_repair.odb
	PNR_FROM=cts_repair $(PNR_RUN) -log $(PNR_DIR)/global_route.log flow/global_route.tcl > /dev/null

$(PNR_DIR)/detail_route.odb: flow/detail_route.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/global_route.odb
	PNR_FROM=global_route $(PNR_RUN) -log $(PNR_DIR)/detail_route.log flow/detail_route.tcl > /dev/null

# Reroutes the nets that the router's markers name, and stops on any marker left
$(PNR_DIR)/route_eco.odb: flow/route_eco.tcl flow/corners.tcl flow/reroute_nets.txt tools/routed_hold.tcl $(PNR_DIR)/detail_route.odb
	PNR_FROM=detail_route ROUTED_HOLD_TCL=tools/routed_hold.tcl $(PNR_RUN) -log $(PNR_DIR)/route_eco.log flow/route_eco.tcl > /dev/null
	grep '^route_eco:' $(PNR_DIR)/route_eco.log

$(PNR_DIR)/final.odb: flow/final.tcl flow/corners.tcl $(PNR_DIR)/route_eco.odb
	PNR_FROM=route_eco $(PNR_RUN) -log $(PNR_DIR)/final.log flow/final.tcl > /dev/null

# Routed timing, one corner a session
$(PNR_DIR)/route_timing_%.rpt: flow/route_timing.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/final.odb
	PNR_CORNERS=$* PNR_FROM=final $(PNR_RUN) -log $(PNR_DIR)/route_timing_$*.log flow/route_timing.tcl > /dev/null
	grep '^route:' $@

# The GDS merge runs in the open tools
$(PNR_DIR)/final.gds: flow/stream_gds.py $(PNR_DIR)/final.odb
	klayout -zz -rd routed_def=$(PNR_DIR)/final.def -rd gds=$@.tmp -rd platform=$(PNR_PLATFORM) -rd top=smr \
	  -r flow/stream_gds.py > $(PNR_DIR)/stream_gds.log 2>&1 || { cat $(PNR_DIR)/stream_gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: pnr-cts pnr-route pnr-route-eco pnr-final pnr-route-timing pnr-gds
pnr-cts: $(PNR_DIR)/cts_repair.odb
pnr-route: $(PNR_DIR)/detail_route.odb
pnr-route-eco: $(PNR_DIR)/route_eco.odb
pnr-final: $(PNR_DIR)/final.odb
pnr-route-timing: $(PNR_DIR)/route_timing_ss.rpt $(PNR_DIR)/route_timing_tt.rpt $(PNR_DIR)/route_timing_ff.rpt
pnr-gds: $(PNR_DIR)/final.gds

# Hand-off views of the routed block, one laypnr session for the abstract and netlists,
# one for each mode's constraints and one a corner for the timing views
HANDOFF_DIR ?= build/smr/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# No view comes from an optimization, so the thread count moves nothing here
HANDOFF_THREADS := 4

# Grades
# Every view is written at the grade that the layout is built for. The other grade
# differs only in its periods and port budgets, so it adds constraint files of its own
# (smr_MODE_CORNER_GRADE.sdc) and shares the rest. Each grade's intermediate files stand
# in a folder of their own.
HANDOFF_GRADE := 1250
HANDOFF_OTHER_GRADES := standard
HANDOFF_GRADES := $(HANDOFF_GRADE) $(HANDOFF_OTHER_GRADES)
handoff_work = $(PNR_DIR)/handoff_$(1)
handoff_suffix = $(if $(filter $(HANDOFF_GRADE),$(1)),,_$(1))
handoff_sdcs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/smr_$(2)_$(corner)$(call handoff_suffix,$(1)).sdc)
HANDOFF_WORK := $(call handoff_work,$(HANDOFF_GRADE))

HANDOFF_SDC := $(HANDOFF_WORK)/model_func.sdc
HANDOFF_SHIFT_SDC := $(HANDOFF_WORK)/model_shift.sdc
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/smr_shift_$(corner).lib)
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(PNR_DIR)/final.v
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdcs,$(grade),$(mode))))
HANDOFF_VIEWS := $(HANDOFF_DIR)/smr.lef $(HANDOFF_DIR)/smr.v $(HANDOFF_DIR)/smr_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/smr_$(corner).lib $(HANDOFF_DIR)/smr_$(corner).spef) \
  $(HANDOFF_SHIFT_LIBS) $(HANDOFF_DIR)/smr.gds $(HANDOFF_SDCS) $(HANDOFF_DIR)/spares.csv $(HANDOFF_DIR)/spares_summary.txt

HANDOFF_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SMR_SDC=$(HANDOFF_SDC) \
  PNR_FROM=final laypnr -threads $(HANDOFF_THREADS) -exit
HANDOFF_SHIFT_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SMR_SDC=$(HANDOFF_SHIFT_SDC) \
  PNR_FROM=final laypnr -threads $(HANDOFF_THREADS) -exit
VIEWS_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) laypnr -threads $(HANDOFF_THREADS) -exit

# One read-back session, logged to $(1): its verdict is printed and its exit status kept
views_check = { $(VIEWS_RUN) -log $(1) scripts/check_views.tcl > /dev/null; status=$$?; grep '^views:' $(1); test $$status -eq 0; }
HANDOFF_PORTS = $$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import check_handoff; \
  print(len(check_handoff.read_netlist('$(PNR_DIR)/final.v', 'smr')[0]))")

# Each mode's SDC with the files that it sources written in, so that it stands alone.
# The constraints have no default grade, so the first line sets it.
sdc_sources = $(1) $(addprefix constraints/,$(shell sed -n 's|^source \$$constraints/||p' $(1)))
SDC_INLINE = awk '/^source \$$constraints\// { file = $$2; sub(/^\$$constraints/, "constraints", file); \
  while ((status = (getline line < file)) > 0) print line; \
  if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 }; close(file); next } { print }'

# Constraints of one grade and mode: the inlined source, the same for the chip level
# without our drivers and loads, and the files that the timer writes from it, one corner
# a session. The helper picks the register nearest the mean clock arrival at the corner
# that is loaded, on that corner's parasitics, so each corner gets its own file.
# Arguments: grade, mode, the grade's folder, the suffix of its file names
define handoff_constraint_rules
$(3)/source_$(2).sdc: $(call sdc_sources,constraints/smr_$(2).sdc)
	mkdir -p $$(@D)
	{ echo "set SMR_GRADE $(1)"; $$(SDC_INLINE) $$<; } > $$@.tmp
	mv $$@.tmp $$@

$(3)/chip_$(2).sdc: $(3)/source_$(2).sdc
	sed -e '/set_driving_cell/d' -e '/set_load/d' $$< > $$@

$(call handoff_sdcs,$(1),$(2)): $(HANDOFF_DIR)/smr_$(2)_%$(4).sdc: $(3)/chip_$(2).sdc flow/handoff.tcl flow/corners.tcl \
  $(PNR_DIR)/final.odb $(HANDOFF_DIR)/smr_%.spef
	HANDOFF_VIEW=constraints PNR_CORNERS=$$* HANDOFF_SDC_SOURCE=$$< HANDOFF_SDC_OUT=$$@ \
	  $$(HANDOFF_RUN) -log $(3)/sdc_$(2)_$$*.log flow/handoff.tcl > /dev/null
	test -s $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_constraint_rules,$(grade),$(mode),$(call handoff_work,$(grade)),$(call handoff_suffix,$(grade))))))

# The top drives each input with its own cell, so the models are written without ours
$(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC): $(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_WORK)/source_%.sdc
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/smr.lef $(HANDOFF_DIR)/smr.v $(HANDOFF_DIR)/smr_physical.v &: flow/handoff.tcl scripts/check_handoff.py \
  scripts/check_views.tcl $(PNR_DIR)/final.odb
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) -log $(PNR_DIR)/handoff_abstract.log flow/handoff.tcl > /dev/null
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/smr.lef || { rm -f $(HANDOFF_DIR)/smr.lef; exit 1; }
	export VIEW=abstract VIEW_LEF=$(HANDOFF_DIR)/smr.lef; \
	  $(call views_check,$(PNR_DIR)/views_abstract.log) || { rm -f $(HANDOFF_DIR)/smr.lef; exit 1; }
	test -s $(HANDOFF_DIR)/smr.v && test -s $(HANDOFF_DIR)/smr_physical.v

$(HANDOFF_DIR)/smr_%.lib $(HANDOFF_DIR)/smr_%.spef: flow/handoff.tcl flow/corners.tcl scripts/check_handoff.py \
  scripts/check_views.tcl $(HANDOFF_SDC) $(PNR_DIR)/final.odb
	HANDOFF_VIEW=timing PNR_CORNERS=$* $(HANDOFF_RUN) -log $(PNR_DIR)/handoff_$*.log flow/handoff.tcl > /dev/null
	$(HANDOFF_CHECK) --lib $(HANDOFF_DIR)/smr_$*.lib --spef $(HANDOFF_DIR)/smr_$*.spef \
	  || { rm -f $(HANDOFF_DIR)/smr_$*.lib $(HANDOFF_DIR)/smr_$*.spef; exit 1; }
	export VIEW=model VIEW_MODEL=smr_$* VIEW_PORTS=$(HANDOFF_PORTS); \
	  $(call views_check,$(PNR_DIR)/views_model_$*.log) || { rm -f $(HANDOFF_DIR)/smr_$*.lib $(HANDOFF_DIR)/smr_$*.spef; exit 1; }

# The shift model of a corner times the parasitics that its func session wrote
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/smr_shift_%.lib: flow/handoff.tcl flow/corners.tcl scripts/check_handoff.py \
  scripts/check_views.tcl $(HANDOFF_SHIFT_SDC) $(HANDOFF_DIR)/smr_%.spef $(PNR_DIR)/final.odb
	HANDOFF_VIEW=timing HANDOFF_MODE=shift PNR_CORNERS=$* \
	  $(HANDOFF_SHIFT_RUN) -log $(PNR_DIR)/handoff_shift_$*.log flow/handoff.tcl > /dev/null
	$(HANDOFF_CHECK) --lib $@ || { rm -f $@; exit 1; }
	export VIEW=model VIEW_MODEL=smr_shift_$* VIEW_PORTS=$(HANDOFF_PORTS); \
	  $(call views_check,$(PNR_DIR)/views_model_shift_$*.log) || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/smr.gds: $(PNR_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@
	test -s $@

# The netlist with each corner's parasitics and each mode's constraints in the timer.
# Every loaded net must be annotated, and the written constraints must time every
# clock and port exactly as their source does at that corner. The parasitics are those of
# the layout, whatever the grade.
VIEWS_NETLIST = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_work,$(grade))/views_netlist_$(mode)_$(corner).csv)))
# Arguments: mode, the grade's folder, the suffix of its file names
define views_netlist_rule
$(2)/views_netlist_$(1)_%.csv: scripts/check_views.tcl $(HANDOFF_DIR)/smr.v $(HANDOFF_DIR)/smr_%.spef \
  $(HANDOFF_DIR)/smr_$(1)_%$(3).sdc $(2)/chip_$(1).sdc
	for sdc in written source; do \
	  file=$(HANDOFF_DIR)/smr_$(1)_$$*$(3).sdc; \
	  if [ $$$$sdc = source ]; then file=$(2)/chip_$(1).sdc; fi; \
	  export VIEW=netlist VIEW_CORNER=$$* VIEW_SDC=$$$$file VIEW_SLACK=$(2)/views_netlist_$(1)_$$*_$$$$sdc.csv; \
	  $$(call views_check,$(2)/views_netlist_$(1)_$$*_$$$$sdc.log) || exit 1; \
	done
	diff $(2)/views_netlist_$(1)_$$*_source.csv $(2)/views_netlist_$(1)_$$*_written.csv \
	  > $(2)/views_netlist_$(1)_$$*.diff \
	  || { head -4 $(2)/views_netlist_$(1)_$$*.diff; echo "views: FAIL smr_$(1)_$$*$(3).sdc times otherwise than its source"; exit 1; }
	echo "views: PASS smr_$(1)_$$*$(3).sdc times $$$$(wc -l < $(2)/views_netlist_$(1)_$$*_written.csv) clock and port slacks as its source"
	cp $(2)/views_netlist_$(1)_$$*_written.csv $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call views_netlist_rule,$(mode),$(call handoff_work,$(grade)),$(call handoff_suffix,$(grade))))))

# Timing models against flat timing of the routed layout, one corner a session, the
# func models on the data ports and the shift models on the scan ports. The model side
# sets up the clocks of the models' grade from the environment.
MODEL_CHECK_DIR ?= $(PNR_DIR)/model_check
MODEL_CHECK_CORNERS := ss tt ff
model_check_run = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) SMR_SDC=$(1) PNR_FROM=final \
  SMR_GRADE=$(HANDOFF_GRADE) laypnr -threads $(HANDOFF_THREADS) -exit
MODEL_CHECK_RUN = $(call model_check_run,$(HANDOFF_SDC))
MODEL_CHECK_FUNC_FLAT := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).txt)
MODEL_CHECK_FUNC_MODEL := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/model_$(corner).txt)
MODEL_CHECK_SHIFT_FLAT := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_shift_$(corner).txt)
MODEL_CHECK_SHIFT_MODEL := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/model_shift_$(corner).txt)
MODEL_CHECK_TABLES := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).txt \
  $(MODEL_CHECK_DIR)/model_$(corner).txt) \
  $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_shift_$(corner).txt \
  $(MODEL_CHECK_DIR)/model_shift_$(corner).txt)

# The routed layout with the corner's SPEF and the model's constraints
$(MODEL_CHECK_FUNC_FLAT): $(MODEL_CHECK_DIR)/flat_%.txt: scripts/check_model.tcl flow/corners.tcl $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/smr_%.spef $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	PNR_CORNERS=$* MODEL_CHECK_SIDE=flat MODEL_CHECK_MODE=func MODEL_CHECK_CORNER=$* MODEL_CHECK_TABLE=$@.tmp \
	  MODEL_CHECK_SPEF=$(HANDOFF_DIR)/smr_$*.spef \
	  $(MODEL_CHECK_RUN) -log $(MODEL_CHECK_DIR)/flat_$*.log scripts/check_model.tcl > /dev/null
	mv $@.tmp $@

$(MODEL_CHECK_SHIFT_FLAT): $(MODEL_CHECK_DIR)/flat_shift_%.txt: scripts/check_model.tcl flow/corners.tcl \
  $(HANDOFF_SHIFT_SDC) $(HANDOFF_DIR)/smr_%.spef $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	PNR_CORNERS=$* MODEL_CHECK_SIDE=flat MODEL_CHECK_MODE=shift MODEL_CHECK_CORNER=$* MODEL_CHECK_TABLE=$@.tmp \
	  MODEL_CHECK_SPEF=$(HANDOFF_DIR)/smr_$*.spef \
	  $(call model_check_run,$(HANDOFF_SHIFT_SDC)) -log $(MODEL_CHECK_DIR)/flat_shift_$*.log scripts/check_model.tcl \
	  > /dev/null
	mv $@.tmp $@

# The corner's model alone, in a wrapper of one instance
$(MODEL_CHECK_FUNC_MODEL): $(MODEL_CHECK_DIR)/model_%.txt: scripts/check_model.tcl constraints/clocks_func.sdc \
  $(HANDOFF_DIR)/smr_%.lib
	mkdir -p $(@D)
	MODEL_CHECK_SIDE=model MODEL_CHECK_MODE=func MODEL_CHECK_CORNER=$* MODEL_CHECK_TABLE=$@.tmp \
	  MODEL_CHECK_LIB=$(HANDOFF_DIR)/smr_$*.lib \
	  $(MODEL_CHECK_RUN) -log $(MODEL_CHECK_DIR)/model_$*.log scripts/check_model.tcl > /dev/null
	mv $@.tmp $@

$(MODEL_CHECK_SHIFT_MODEL): $(MODEL_CHECK_DIR)/model_shift_%.txt: scripts/check_model.tcl constraints/clocks_shift.sdc \
  $(HANDOFF_DIR)/smr_shift_%.lib
	mkdir -p $(@D)
	MODEL_CHECK_SIDE=model MODEL_CHECK_MODE=shift MODEL_CHECK_CORNER=$* MODEL_CHECK_TABLE=$@.tmp \
	  MODEL_CHECK_LIB=$(HANDOFF_DIR)/smr_shift_$*.lib \
	  $(MODEL_CHECK_RUN) -log $(MODEL_CHECK_DIR)/model_shift_$*.log scripts/check_model.tcl > /dev/null
	mv $@.tmp $@

.PHONY: model-check model-check-negative
model-check: $(MODEL_CHECK_TABLES) scripts/check_model.py
	python3 scripts/check_model.py $(MODEL_CHECK_TABLES) > $(MODEL_CHECK_DIR)/model_check.log; \
	  status=$$?; cat $(MODEL_CHECK_DIR)/model_check.log; exit $$status

# The check must fail on a func model whose setup table of req_valid is shifted, and
# on a shift model whose hold table of scan_in[3] is shifted, and name that arc alone
MODEL_CHECK_NEGATIVE := $(MODEL_CHECK_DIR)/negative
model-check-negative: $(MODEL_CHECK_DIR)/flat_ss.txt $(MODEL_CHECK_DIR)/flat_shift_ss.txt $(HANDOFF_DIR)/smr_ss.lib \
  $(HANDOFF_DIR)/smr_shift_ss.lib scripts/check_model.py tests/cases/model_arc_changed.sed \
  tests/cases/model_shift_arc_changed.sed
	rm -rf $(MODEL_CHECK_NEGATIVE)
	mkdir -p $(MODEL_CHECK_NEGATIVE)
	sed -f tests/cases/model_arc_changed.sed $(HANDOFF_DIR)/smr_ss.lib > $(MODEL_CHECK_NEGATIVE)/smr_ss.lib
	! cmp -s $(HANDOFF_DIR)/smr_ss.lib $(MODEL_CHECK_NEGATIVE)/smr_ss.lib
	MODEL_CHECK_SIDE=model MODEL_CHECK_MODE=func MODEL_CHECK_CORNER=ss MODEL_CHECK_TABLE=$(MODEL_CHECK_NEGATIVE)/model_ss.txt \
	  MODEL_CHECK_LIB=$(MODEL_CHECK_NEGATIVE)/smr_ss.lib \
	  $(MODEL_CHECK_RUN) -log $(MODEL_CHECK_NEGATIVE)/model_ss.log scripts/check_model.tcl > /dev/null
	! python3 scripts/check_model.py $(MODEL_CHECK_DIR)/flat_ss.txt $(MODEL_CHECK_NEGATIVE)/model_ss.txt \
	  > $(MODEL_CHECK_NEGATIVE)/func.log
	cat $(MODEL_CHECK_NEGATIVE)/func.log
	grep -q '^model check: MISS ss req_valid setup rise:' $(MODEL_CHECK_NEGATIVE)/func.log
	test "$$(grep -c -e ' MISS ' -e ' FAULT ' $(MODEL_CHECK_NEGATIVE)/func.log)" = 1
	sed -f tests/cases/model_shift_arc_changed.sed $(HANDOFF_DIR)/smr_shift_ss.lib > $(MODEL_CHECK_NEGATIVE)/smr_shift_ss.lib
	! cmp -s $(HANDOFF_DIR)/smr_shift_ss.lib $(MODEL_CHECK_NEGATIVE)/smr_shift_ss.lib
	MODEL_CHECK_SIDE=model MODEL_CHECK_MODE=shift MODEL_CHECK_CORNER=ss \
	  MODEL_CHECK_TABLE=$(MODEL_CHECK_NEGATIVE)/model_shift_ss.txt MODEL_CHECK_LIB=$(MODEL_CHECK_NEGATIVE)/smr_shift_ss.lib \
	  $(MODEL_CHECK_RUN) -log $(MODEL_CHECK_NEGATIVE)/model_shift_ss.log scripts/check_model.tcl > /dev/null
	! python3 scripts/check_model.py $(MODEL_CHECK_DIR)/flat_shift_ss.txt $(MODEL_CHECK_NEGATIVE)/model_shift_ss.txt \
	  > $(MODEL_CHECK_NEGATIVE)/shift.log
	cat $(MODEL_CHECK_NEGATIVE)/shift.log
	grep -q '^model check: MISS shift ss scan_in\[3\] hold rise:' $(MODEL_CHECK_NEGATIVE)/shift.log
	test "$$(grep -c -e ' MISS ' -e ' FAULT ' $(MODEL_CHECK_NEGATIVE)/shift.log)" = 1
	@echo "model check: fails on a func model with the setup of req_valid changed and on a shift model with the hold of scan_in[3] changed, as it must"

.PHONY: handoff handoff-negative
handoff: $(HANDOFF_VIEWS) $(VIEWS_NETLIST) model-check

# The checks must refuse an abstract that lacks one pin of the netlist, an abstract
# whose pin the router can't reach, a SPEF without one loaded net, and constraints
# that time one port otherwise than their source, at each grade
HANDOFF_NEGATIVE := $(PNR_DIR)/handoff_negative
handoff-negative: $(HANDOFF_VIEWS) $(foreach grade,$(HANDOFF_GRADES),$(call handoff_work,$(grade))/views_netlist_func_ss.csv) \
  model-check-negative
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(HANDOFF_NEGATIVE)
	sed -f tests/cases/lef_pin_dropped.sed $(HANDOFF_DIR)/smr.lef > $(HANDOFF_NEGATIVE)/smr.lef
	! cmp -s $(HANDOFF_DIR)/smr.lef $(HANDOFF_NEGATIVE)/smr.lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_NEGATIVE)/smr.lef > $(HANDOFF_NEGATIVE)/lef.log
	cat $(HANDOFF_NEGATIVE)/lef.log
	grep -q 'missing pin req_valid' $(HANDOFF_NEGATIVE)/lef.log
	sed -f tests/cases/lef_pin_buried.sed $(HANDOFF_DIR)/smr.lef > $(HANDOFF_NEGATIVE)/smr_buried.lef
	! cmp -s $(HANDOFF_DIR)/smr.lef $(HANDOFF_NEGATIVE)/smr_buried.lef
	! VIEW=abstract VIEW_LEF=$(HANDOFF_NEGATIVE)/smr_buried.lef $(VIEWS_RUN) -log $(HANDOFF_NEGATIVE)/abstract.log \
	  scripts/check_views.tcl > /dev/null
	grep '^views:' $(HANDOFF_NEGATIVE)/abstract.log
	grep -q 'pin core_clk has no access point' $(HANDOFF_NEGATIVE)/abstract.log
	mkdir -p $(HANDOFF_NEGATIVE)/spef
	cp $(HANDOFF_DIR)/smr.v $(HANDOFF_NEGATIVE)/spef/
	sed -f tests/cases/spef_net_dropped.sed $(HANDOFF_DIR)/smr_ss.spef > $(HANDOFF_NEGATIVE)/spef/smr_ss.spef
	! cmp -s $(HANDOFF_DIR)/smr_ss.spef $(HANDOFF_NEGATIVE)/spef/smr_ss.spef
	! VIEW=netlist VIEW_CORNER=ss VIEW_SDC=$(HANDOFF_DIR)/smr_func_ss.sdc VIEW_SLACK=$(HANDOFF_NEGATIVE)/slack.csv \
	  env PLATFORM_DIR=$(PNR_PLATFORM) HANDOFF_DIR=$(HANDOFF_NEGATIVE)/spef laypnr -threads $(HANDOFF_THREADS) -exit \
	  -log $(HANDOFF_NEGATIVE)/spef.log scripts/check_views.tcl > /dev/null
	grep '^views:' $(HANDOFF_NEGATIVE)/spef.log
	grep -q 'loads and no parasitics' $(HANDOFF_NEGATIVE)/spef.log
	for grade in $(HANDOFF_GRADES); do \
	  suffix=$$([ $$grade = $(HANDOFF_GRADE) ] || echo _$$grade); \
	  written=$(HANDOFF_DIR)/smr_func_ss$$suffix.sdc; \
	  changed=$(HANDOFF_NEGATIVE)/smr_func_ss$$suffix.sdc; \
	  sed -f tests/cases/sdc_budget_changed.sed $$written > $$changed; \
	  ! cmp -s $$written $$changed || exit 1; \
	  VIEW=netlist VIEW_CORNER=ss VIEW_SDC=$$changed VIEW_SLACK=$(HANDOFF_NEGATIVE)/slack_sdc_$$grade.csv \
	    $(VIEWS_RUN) -log $(HANDOFF_NEGATIVE)/sdc_$$grade.log scripts/check_views.tcl > /dev/null || exit 1; \
	  ! diff $(call handoff_work,$$grade)/views_netlist_func_ss_source.csv $(HANDOFF_NEGATIVE)/slack_sdc_$$grade.csv \
	    > $(HANDOFF_NEGATIVE)/sdc_$$grade.diff || exit 1; \
	  cat $(HANDOFF_NEGATIVE)/sdc_$$grade.diff; \
	  grep -q '^> port,resp_valid,max,' $(HANDOFF_NEGATIVE)/sdc_$$grade.diff || exit 1; \
	done
	@echo "handoff: the checks fail on a dropped pin, a buried pin, a dropped net and a changed budget at each grade, as they must"

SPARE_LEFS := $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PNR_PLATFORM)/lef/$(macro).lef)
SPARE_LEF_ARGS := $(foreach lef,$(SPARE_LEFS),--lef $(lef))
SPARE_CHECK = python3 scripts/check_spares.py $(SPARE_LEF_ARGS)
SPARE_NEGATIVE := $(PNR_DIR)/spares_negative

# A layout made by a metal-only change lists its used spare instances beside its DEF
SPARES_USED ?= $(wildcard $(PNR_DIR)/spares_used.txt)
SPARE_USED_ARGS = $(if $(SPARES_USED),--used $(SPARES_USED))

# Map of the spare cells, one of the hand-off views, with the used and free counts
$(HANDOFF_DIR)/spares.csv $(HANDOFF_DIR)/spares_summary.txt &: scripts/spare_map.py $(PNR_DIR)/final.odb $(SPARES_USED)
	mkdir -p $(@D)
	python3 scripts/spare_map.py --def $(PNR_DIR)/final.def $(SPARE_LEF_ARGS) $(SPARE_USED_ARGS) \
	  --out $(HANDOFF_DIR)/spares.csv --summary $(HANDOFF_DIR)/spares_summary.txt > /dev/null

.PHONY: spares-check spares-check-negative
spares-check: scripts/check_spares.py scripts/spare_map.py $(PNR_DIR)/final.odb $(SPARES_USED)
	$(SPARE_CHECK) --def $(PNR_DIR)/final.def $(SPARE_USED_ARGS)

# The check must fail on the layout with its spare cells renamed away, on one free spare
# input taken off its tie, on a used spare that the used list leaves out and on a used
# spare with an open input. The used spare is first seen to pass when listed.
spares-check-negative: scripts/check_spares.py scripts/spare_map.py $(PNR_DIR)/final.odb $(SPARES_USED) \
  tests/cases/spares_renamed.sed tests/cases/spare_input_cut.sed tests/cases/spare_used.sed \
  tests/cases/spare_used_input_open.sed
	rm -rf $(SPARE_NEGATIVE)
	mkdir -p $(SPARE_NEGATIVE)
	sed -f tests/cases/spares_renamed.sed $(PNR_DIR)/final.def > $(SPARE_NEGATIVE)/renamed.def
	! cmp -s $(PNR_DIR)/final.def $(SPARE_NEGATIVE)/renamed.def
	! $(SPARE_CHECK) --def $(SPARE_NEGATIVE)/renamed.def > $(SPARE_NEGATIVE)/renamed.log
	cat $(SPARE_NEGATIVE)/renamed.log
	grep -q '^spares: FAIL no spare groups' $(SPARE_NEGATIVE)/renamed.log
	sed -f tests/cases/spare_input_cut.sed $(PNR_DIR)/final.def > $(SPARE_NEGATIVE)/input_cut.def
	! cmp -s $(PNR_DIR)/final.def $(SPARE_NEGATIVE)/input_cut.def
	! $(SPARE_CHECK) --def $(SPARE_NEGATIVE)/input_cut.def $(SPARE_USED_ARGS) > $(SPARE_NEGATIVE)/input_cut.log
	cat $(SPARE_NEGATIVE)/input_cut.log
	grep -q '^spares: FAIL untied spare inputs: 1, such as spare_00_nand2_0/A$$' $(SPARE_NEGATIVE)/input_cut.log
	sed -f tests/cases/spare_used.sed $(PNR_DIR)/final.def > $(SPARE_NEGATIVE)/used.def
	! cmp -s $(PNR_DIR)/final.def $(SPARE_NEGATIVE)/used.def
	$(if $(SPARES_USED),cat $(SPARES_USED),true) > $(SPARE_NEGATIVE)/unlisted.txt
	{ cat $(SPARE_NEGATIVE)/unlisted.txt; echo spare_03_buf; } > $(SPARE_NEGATIVE)/used.txt
	$(SPARE_CHECK) --def $(SPARE_NEGATIVE)/used.def --used $(SPARE_NEGATIVE)/used.txt > $(SPARE_NEGATIVE)/used.log || \
	  { cat $(SPARE_NEGATIVE)/used.log; exit 1; }
	grep -q '^spares: PASS' $(SPARE_NEGATIVE)/used.log
	! $(SPARE_CHECK) --def $(SPARE_NEGATIVE)/used.def --used $(SPARE_NEGATIVE)/unlisted.txt > $(SPARE_NEGATIVE)/unlisted.log
	cat $(SPARE_NEGATIVE)/unlisted.log
	grep -q '^spares: FAIL 1 spares drive a net but are not in the used list, such as spare_03_buf$$' \
	  $(SPARE_NEGATIVE)/unlisted.log
	sed -f tests/cases/spare_used_input_open.sed $(SPARE_NEGATIVE)/used.def > $(SPARE_NEGATIVE)/input_open.def
	! cmp -s $(SPARE_NEGATIVE)/used.def $(SPARE_NEGATIVE)/input_open.def
	! $(SPARE_CHECK) --def $(SPARE_NEGATIVE)/input_open.def --used $(SPARE_NEGATIVE)/used.txt > $(SPARE_NEGATIVE)/input_open.log
	cat $(SPARE_NEGATIVE)/input_open.log
	grep -q '^spares: FAIL undriven inputs of used spares: 1, such as spare_03_buf/A$$' $(SPARE_NEGATIVE)/input_open.log
	@echo "spares: the check fails on a layout without spare groups, on an open free spare input, on an unlisted used spare and on an open used spare input, as it must"

# Trial column: four blocks as hard macros from their hand-off views, abutted north to
# south, placed, routed and timed from the timing model and flat, one corner and mode a session
TOP_TRIAL_DIR ?= build/smr/top_trial
TOP_TRIAL_CORNERS := ss ff
TOP_TRIAL_MODES := func shift
# Fixed, because placement and routing results move with the thread count
TOP_TRIAL_THREADS := 8
TOP_TRIAL_NEGATIVE := $(TOP_TRIAL_DIR)/negative
TOP_TRIAL_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) TOP_TRIAL_DIR=$(TOP_TRIAL_DIR) \
  laypnr -threads $(TOP_TRIAL_THREADS) -exit
TOP_TRIAL_TABLES := $(foreach corner,$(TOP_TRIAL_CORNERS),$(TOP_TRIAL_DIR)/model_$(corner).txt $(TOP_TRIAL_DIR)/flat_$(corner).txt)
TOP_TRIAL_HOPS := $(foreach mode,$(TOP_TRIAL_MODES),$(foreach corner,$(TOP_TRIAL_CORNERS),$(TOP_TRIAL_DIR)/hops_$(mode)_$(corner).txt))
TOP_TRIAL_TIMING := flow/top_trial/timing.tcl flow/top_trial/hops.tcl flow/top_trial/clocks.tcl constraints/derates.sdc \
  constraints/grades.sdc $(TOP_TRIAL_DIR)/smr_top_routed.v $(TOP_TRIAL_DIR)/smr_top.spef $(HANDOFF_DIR)/smr.v

$(TOP_TRIAL_DIR)/smr_top.v: scripts/top_trial_netlist.py $(HANDOFF_DIR)/smr.v
	mkdir -p $(@D)
	python3 scripts/top_trial_netlist.py --block $(HANDOFF_DIR)/smr.v --out $@

# Layout, with its input, hop, supply, marker and unrouted-net checks, then the open-net
# check on its parasitics
$(TOP_TRIAL_DIR)/smr_top.odb $(TOP_TRIAL_DIR)/smr_top_routed.v $(TOP_TRIAL_DIR)/smr_top.spef &: flow/top_trial/layout.tcl \
  flow/top_trial/inputs.tcl flow/top_trial/clocks.tcl flow/top_trial/opens.tcl constraints/grades.sdc \
  $(TOP_TRIAL_DIR)/smr_top.v $(HANDOFF_DIR)/smr.lef $(HANDOFF_DIR)/smr_ss.lib
	rm -f $(TOP_TRIAL_DIR)/smr_top.odb $(TOP_TRIAL_DIR)/smr_top_routed.v $(TOP_TRIAL_DIR)/smr_top.spef
	$(TOP_TRIAL_RUN) -log $(TOP_TRIAL_DIR)/layout.log flow/top_trial/layout.tcl > /dev/null; status=$$?; \
	  grep '^top_trial:' $(TOP_TRIAL_DIR)/layout.log; test $$status -eq 0 || { rm -f $(TOP_TRIAL_DIR)/smr_top.spef; exit 1; }
	$(TOP_TRIAL_RUN) -log $(TOP_TRIAL_DIR)/opens.log flow/top_trial/opens.tcl > /dev/null; status=$$?; \
	  grep '^top_trial:' $(TOP_TRIAL_DIR)/opens.log; test $$status -eq 0 || { rm -f $(TOP_TRIAL_DIR)/smr_top.spef; exit 1; }

# Interface slacks from the model at one corner
$(TOP_TRIAL_DIR)/model_%.txt: $(TOP_TRIAL_TIMING) $(HANDOFF_DIR)/smr_%.lib
	TOP_TRIAL_SIDE=model TOP_TRIAL_CORNER=$* TOP_TRIAL_TABLE=$@.tmp \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_DIR)/timing_model_$*.log flow/top_trial/timing.tcl > /dev/null
	mv $@.tmp $@

# Interface slacks and ring hops flat at one corner, in one session
$(TOP_TRIAL_DIR)/flat_%.txt $(TOP_TRIAL_DIR)/hops_func_%.txt: $(TOP_TRIAL_TIMING) $(HANDOFF_DIR)/smr_%.spef
	TOP_TRIAL_SIDE=flat TOP_TRIAL_CORNER=$* TOP_TRIAL_MODE=func TOP_TRIAL_TABLE=$(TOP_TRIAL_DIR)/flat_$*.txt.tmp \
	  TOP_TRIAL_HOPS=$(TOP_TRIAL_DIR)/hops_func_$*.txt.tmp \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_DIR)/timing_flat_$*.log flow/top_trial/timing.tcl > /dev/null
	mv $(TOP_TRIAL_DIR)/flat_$*.txt.tmp $(TOP_TRIAL_DIR)/flat_$*.txt
	mv $(TOP_TRIAL_DIR)/hops_func_$*.txt.tmp $(TOP_TRIAL_DIR)/hops_func_$*.txt

# Scan hops flat at one corner
$(TOP_TRIAL_DIR)/hops_shift_%.txt: $(TOP_TRIAL_TIMING) $(HANDOFF_DIR)/smr_%.spef
	TOP_TRIAL_SIDE=flat TOP_TRIAL_CORNER=$* TOP_TRIAL_MODE=shift TOP_TRIAL_HOPS=$@.tmp \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_DIR)/timing_shift_$*.log flow/top_trial/timing.tcl > /dev/null
	mv $@.tmp $@

.PHONY: top-trial top-trial-negative
top-trial: $(TOP_TRIAL_TABLES) $(TOP_TRIAL_HOPS) scripts/top_trial_compare.py flow/top_trial/hop_summary.py
	status=0; \
	for corner in $(TOP_TRIAL_CORNERS); do \
	  python3 scripts/top_trial_compare.py $(TOP_TRIAL_DIR)/model_$$corner.txt $(TOP_TRIAL_DIR)/flat_$$corner.txt \
	    > $(TOP_TRIAL_DIR)/compare_$$corner.log || status=1; \
	  cat $(TOP_TRIAL_DIR)/compare_$$corner.log; \
	done; \
	python3 flow/top_trial/hop_summary.py $(TOP_TRIAL_HOPS) > $(TOP_TRIAL_DIR)/hops.log || status=1; \
	cat $(TOP_TRIAL_DIR)/hops.log; \
	exit $$status

# The layout must stop on a top with one block input left open, naming the pin. The
# comparison must fail on a model with the setup of req_valid changed, naming that port
# of each block alone, and on a top SPEF without its core_clk port net; the open-net check
# must fail on a top SPEF with the first wire of that net cut. The hop summary must fail
# when the stated skew between blocks passes the ring hop's hold at FF.
top-trial-negative: $(TOP_TRIAL_DIR)/flat_ss.txt $(TOP_TRIAL_DIR)/smr_top.spef $(TOP_TRIAL_DIR)/smr_top.odb \
  $(TOP_TRIAL_DIR)/smr_top.v $(HANDOFF_DIR)/smr_ss.lib scripts/top_trial_compare.py flow/top_trial/hop_summary.py \
  $(TOP_TRIAL_TIMING) flow/top_trial/layout.tcl flow/top_trial/inputs.tcl flow/top_trial/opens.tcl \
  tests/cases/top_input_open.sed tests/cases/top_model_arc_changed.sed tests/cases/top_spef_net_dropped.sed \
  tests/cases/top_spef_wire_cut.sed
	rm -rf $(TOP_TRIAL_NEGATIVE)
	mkdir -p $(TOP_TRIAL_NEGATIVE)
	sed -f tests/cases/top_input_open.sed $(TOP_TRIAL_DIR)/smr_top.v > $(TOP_TRIAL_NEGATIVE)/smr_top.v
	! cmp -s $(TOP_TRIAL_DIR)/smr_top.v $(TOP_TRIAL_NEGATIVE)/smr_top.v
	! env PLATFORM_DIR=$(PNR_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) TOP_TRIAL_DIR=$(TOP_TRIAL_NEGATIVE) \
	  TOP_TRIAL_NETLIST=$(TOP_TRIAL_NEGATIVE)/smr_top.v laypnr -threads $(TOP_TRIAL_THREADS) -exit \
	  -log $(TOP_TRIAL_NEGATIVE)/layout.log flow/top_trial/layout.tcl > /dev/null
	grep '^top_trial:' $(TOP_TRIAL_NEGATIVE)/layout.log
	grep -q '^top_trial: FAULT block input u_smr2/scan_en is not connected$$' $(TOP_TRIAL_NEGATIVE)/layout.log
	test "$$(grep -c 'FAULT' $(TOP_TRIAL_NEGATIVE)/layout.log)" = 1
	sed -f tests/cases/top_model_arc_changed.sed $(HANDOFF_DIR)/smr_ss.lib > $(TOP_TRIAL_NEGATIVE)/smr_ss.lib
	! cmp -s $(HANDOFF_DIR)/smr_ss.lib $(TOP_TRIAL_NEGATIVE)/smr_ss.lib
	TOP_TRIAL_SIDE=model TOP_TRIAL_CORNER=ss TOP_TRIAL_MODEL=$(TOP_TRIAL_NEGATIVE)/smr_ss.lib \
	  TOP_TRIAL_TABLE=$(TOP_TRIAL_NEGATIVE)/model_arc.txt \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_NEGATIVE)/model_arc.log flow/top_trial/timing.tcl > /dev/null
	! python3 scripts/top_trial_compare.py $(TOP_TRIAL_NEGATIVE)/model_arc.txt $(TOP_TRIAL_DIR)/flat_ss.txt \
	  > $(TOP_TRIAL_NEGATIVE)/arc.log
	grep -e ' MISS ' -e ' FAULT ' -e ' FAIL ' $(TOP_TRIAL_NEGATIVE)/arc.log
	for block in 0 1 2 3; do grep -q "^top trial: MISS ss u_smr$$block/req_valid setup:" $(TOP_TRIAL_NEGATIVE)/arc.log || exit 1; done
	test "$$(grep -c -e ' MISS ' -e ' FAULT ' $(TOP_TRIAL_NEGATIVE)/arc.log)" = 4
	sed -f tests/cases/top_spef_net_dropped.sed $(TOP_TRIAL_DIR)/smr_top.spef > $(TOP_TRIAL_NEGATIVE)/smr_top.spef
	! cmp -s $(TOP_TRIAL_DIR)/smr_top.spef $(TOP_TRIAL_NEGATIVE)/smr_top.spef
	TOP_TRIAL_SIDE=model TOP_TRIAL_CORNER=ss TOP_TRIAL_SPEF=$(TOP_TRIAL_NEGATIVE)/smr_top.spef \
	  TOP_TRIAL_TABLE=$(TOP_TRIAL_NEGATIVE)/model_spef.txt \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_NEGATIVE)/model_spef.log flow/top_trial/timing.tcl > /dev/null
	! python3 scripts/top_trial_compare.py $(TOP_TRIAL_NEGATIVE)/model_spef.txt $(TOP_TRIAL_DIR)/flat_ss.txt \
	  > $(TOP_TRIAL_NEGATIVE)/spef.log
	grep -e ' MISS ' -e ' FAULT ' -e ' FAIL ' $(TOP_TRIAL_NEGATIVE)/spef.log
	grep -q 'FAULT model: driver core_clk has 1 loads and no parasitics' $(TOP_TRIAL_NEGATIVE)/spef.log
	sed -f tests/cases/top_spef_wire_cut.sed $(TOP_TRIAL_DIR)/smr_top.spef > $(TOP_TRIAL_NEGATIVE)/smr_top_cut.spef
	! cmp -s $(TOP_TRIAL_DIR)/smr_top.spef $(TOP_TRIAL_NEGATIVE)/smr_top_cut.spef
	! TOP_TRIAL_SPEF=$(TOP_TRIAL_NEGATIVE)/smr_top_cut.spef \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_NEGATIVE)/opens.log flow/top_trial/opens.tcl > /dev/null
	grep '^top_trial:' $(TOP_TRIAL_NEGATIVE)/opens.log
	grep -q 'FAULT net core_clk is open' $(TOP_TRIAL_NEGATIVE)/opens.log
	TOP_TRIAL_SIDE=flat TOP_TRIAL_CORNER=ff TOP_TRIAL_MODE=func TOP_TRIAL_SKEW=150 \
	  TOP_TRIAL_HOPS=$(TOP_TRIAL_NEGATIVE)/hops_func_ff.txt \
	  $(TOP_TRIAL_RUN) -log $(TOP_TRIAL_NEGATIVE)/hops_func_ff.log flow/top_trial/timing.tcl > /dev/null
	! python3 flow/top_trial/hop_summary.py $(TOP_TRIAL_NEGATIVE)/hops_func_ff.txt > $(TOP_TRIAL_NEGATIVE)/hops.log
	grep -e ' MISS ' -e ' FAULT ' -e ' FAIL ' $(TOP_TRIAL_NEGATIVE)/hops.log
	grep -q '^top trial: MISS func ff u_smr2/ring_in_valid hold .* at the stated skew of 150' $(TOP_TRIAL_NEGATIVE)/hops.log
	! grep -q ' FAULT ' $(TOP_TRIAL_NEGATIVE)/hops.log
	@echo "top trial: the checks fail on an open block input, a changed arc, a dropped net, a cut wire and a skew past the hold, as they must"

# Global-route overflow as the run records count it: the global_route stage's settings,
# stopped after the first extra iteration (tools/overflow_map.tcl), on the database that
# enters global routing and on the final one with the signal wires taken off in the session.
OVERFLOW_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) SMR_SDC=$(PNR_SDC) laypnr -threads $(PNR_THREADS) -exit

$(PNR_DIR)/overflow_global_route.rpt: tools/overflow_map.tcl flow/corners.tcl $(PNR_DIR)/cts_repair.odb
	PNR_DIR=$(PNR_DIR) PNR_FROM=cts_repair OVERFLOW_REPORT=$@.tmp $(OVERFLOW_RUN) \
	  -log $(PNR_DIR)/overflow_global_route.log tools/overflow_map.tcl > /dev/null
	test -f $@.tmp || { $(call overflow_total,0,no-report) $(PNR_DIR)/overflow_global_route.log \
	  && echo "# no gcell edge overflows, and the router writes no report then" > $@.tmp; }
	mv $@.tmp $@

$(PNR_DIR)/overflow_final.rpt: tools/overflow_map.tcl flow/corners.tcl $(PNR_DIR)/final.odb
	PNR_DIR=$(PNR_DIR) PNR_FROM=final OVERFLOW_REPORT=$@.tmp $(OVERFLOW_RUN) \
	  -log $(PNR_DIR)/overflow_final.log tools/overflow_map.tcl > /dev/null
	test -f $@.tmp || { $(call overflow_total,0,no-report) $(PNR_DIR)/overflow_final.log \
	  && echo "# no gcell edge overflows, and the router writes no report then" > $@.tmp; }
	mv $@.tmp $@

# The total of the router's congestion table in a log, against a limit. With no overflow
# the router writes no report, and the table must then show none.
overflow_total = awk -v limit=$(1) -v what=$(2) '/GRT-0096\] Final congestion report/ { table = 1 } \
  table && $$1 == "Total" { tracks = $$NF; found = 1; table = 0 } \
  END { if (!found) { print "overflow: FAIL no congestion table in the log"; exit 1 } \
  if (tracks > limit) { print "overflow: FAIL " what " " tracks " tracks, over " limit; exit 1 } \
  print "overflow: " what " " tracks " tracks, limit " limit }'

# The overflow targets: at most 8 tracks after the first extra iteration (release 1.0's
# figure), none at the end of global routing and none in the final table; each limit must
# also refuse a table one track over it
OVERFLOW_NEGATIVE := $(PNR_DIR)/overflow_negative
.PHONY: overflow-check
overflow-check: pnr-overflow-map $(PNR_DIR)/global_route.odb
	status=0; \
	$(call overflow_total,8,after-the-first-extra-iteration) $(PNR_DIR)/overflow_global_route.log || status=1; \
	$(call overflow_total,0,end-of-global-routing) $(PNR_DIR)/global_route.log || status=1; \
	$(call overflow_total,0,final) $(PNR_DIR)/overflow_final.log || status=1; \
	mkdir -p $(OVERFLOW_NEGATIVE); \
	printf '%s\n' '[INFO GRT-0096] Final congestion report:' 'Total 1913488 394151 20.60% 0 / 0 / 9' \
	  > $(OVERFLOW_NEGATIVE)/nine.log; \
	if $(call overflow_total,8,negative) $(OVERFLOW_NEGATIVE)/nine.log; then status=1; \
	else echo "overflow: fails on 9 tracks against 8, as it must"; fi; \
	exit $$status

# Where the overflow lies at the first extra iteration, and the totals. The map must find
# an overflowing edge whenever the table counts one.
.PHONY: pnr-overflow-map
pnr-overflow-map: $(PNR_DIR)/overflow_global_route.rpt $(PNR_DIR)/overflow_final.rpt
	$(call overflow_total,1000000,global-route) $(PNR_DIR)/overflow_global_route.log
	grep -A 11 'GRT-0096' $(PNR_DIR)/overflow_global_route.log | tail -n 10
	python3 scripts/overflow_where.py $$(awk '/GRT-0096\] Final congestion report/ { table = 1 } \
	  table && $$1 == "Total" { if ($$NF > 0) print "--expect-overflow"; exit }' $(PNR_DIR)/overflow_global_route.log) \
	  --report $(PNR_DIR)/overflow_global_route.rpt --def $(PNR_DIR)/cts_repair.def
	$(call overflow_total,1000000,final) $(PNR_DIR)/overflow_final.log
