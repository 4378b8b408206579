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

$(PNR_DIR)/irdrop.log: flow/irdrop.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb
	PNR_FROM=floorplan $(PNR_RUN) -log $@.tmp flow/irdrop.tcl > /dev/null
	mv $@.tmp $@
	grep '^drop:' $@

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

# The picture comes from the open tools, since laypnr draws none
doc/smr_placed.png: flow/picture.py $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) $(PYTHON_EXE) flow/picture.py $(PNR_DIR)/repair.def $@

.PHONY: pnr-floorplan pnr-irdrop pnr-place pnr-timing pnr-check pnr-picture pnr-early
pnr-floorplan: $(PNR_DIR)/floorplan.odb
pnr-irdrop: $(PNR_DIR)/irdrop.log
pnr-place: $(PNR_DIR)/repair.odb
pnr-timing: $(PNR_DIR)/timing.rpt
pnr-picture: doc/smr_placed.png
pnr-check: $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/repair.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed layout, judged before routing
pnr-early: $(PNR_DIR)/repair.odb
	signoff run signoff/smr.toml --early $(PNR_DIR)/repair.def --out build/signoff/early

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

$(PNR_DIR)/cts_repair.odb: flow/cts_repair.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/cts.odb
	PNR_FROM=cts $(PNR_RUN) -log $(PNR_DIR)/cts_repair.log flow/cts_repair.tcl > /dev/null

$(PNR_DIR)/global_route.odb: flow/global_route.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/cts_repair.odb
	PNR_FROM=cts_repair $(PNR_RUN) -log $(PNR_DIR)/global_route.log flow/global_route.tcl > /dev/null

$(PNR_DIR)/detail_route.odb: flow/detail_route.tcl flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc) $(PNR_DIR)/global_route.odb
	PNR_FROM=global_route $(PNR_RUN) -log $(PNR_DIR)/detail_route.log flow/detail_route.tcl > /dev/null

# Reroutes the nets that the router's markers name, and stops on any marker left
$(PNR_DIR)/route_eco.odb: flow/route_eco.tcl flow/corners.tcl $(PNR_DIR)/detail_route.odb
	PNR_FROM=detail_route $(PNR_RUN) -log $(PNR_DIR)/route_eco.log flow/route_eco.tcl > /dev/null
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
pnr-route-timing: $(PNR_DIR)/route_timing_ss.rpt $(PNR_DIR)/route_timing_ff.rpt
pnr-gds: $(PNR_DIR)/final.gds

# Hand-off views of the routed block, one laypnr session for the abstract and one a corner
HANDOFF_DIR ?= build/smr/handoff
HANDOFF_CORNERS := ss tt ff
# No view comes from an optimization, so the thread count moves nothing here
HANDOFF_THREADS := 4
HANDOFF_SDC := $(PNR_DIR)/handoff_func.sdc
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(PNR_DIR)/final.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/smr.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/smr_$(corner).lib $(HANDOFF_DIR)/smr_$(corner).spef) \
  $(HANDOFF_DIR)/smr.gds $(HANDOFF_DIR)/smr.v $(HANDOFF_DIR)/smr_func.sdc $(HANDOFF_DIR)/smr_shift.sdc

HANDOFF_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SMR_SDC=$(HANDOFF_SDC) \
  PNR_FROM=final laypnr -threads $(HANDOFF_THREADS) -exit

# Each mode's SDC with the files that it sources written in, so that it stands alone
sdc_sources = $(1) $(addprefix constraints/,$(shell sed -n 's|^source \$$constraints/||p' $(1)))
SDC_INLINE = awk '/^source \$$constraints\// { file = $$2; sub(/^\$$constraints/, "constraints", file); \
  while ((status = (getline line < file)) > 0) print line; \
  if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 }; close(file); next } { print }'

$(HANDOFF_DIR)/smr_func.sdc: $(call sdc_sources,constraints/smr_func.sdc)
$(HANDOFF_DIR)/smr_shift.sdc: $(call sdc_sources,constraints/smr_shift.sdc)
$(HANDOFF_DIR)/smr_func.sdc $(HANDOFF_DIR)/smr_shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	$(SDC_INLINE) $< > $@.tmp
	mv $@.tmp $@

# The top drives each input with its own cell, so the model is written without ours
$(HANDOFF_SDC): $(HANDOFF_DIR)/smr_func.sdc
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/smr.lef: flow/handoff.tcl scripts/check_handoff.py $(PNR_DIR)/final.odb
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) -log $(PNR_DIR)/handoff_abstract.log flow/handoff.tcl > /dev/null
	$(HANDOFF_CHECK) --lef $@ || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/smr_%.lib $(HANDOFF_DIR)/smr_%.spef: flow/handoff.tcl flow/corners.tcl scripts/check_handoff.py \
  $(HANDOFF_SDC) $(PNR_DIR)/final.odb
	HANDOFF_VIEW=timing PNR_CORNERS=$* $(HANDOFF_RUN) -log $(PNR_DIR)/handoff_$*.log flow/handoff.tcl > /dev/null
	$(HANDOFF_CHECK) --lib $(HANDOFF_DIR)/smr_$*.lib --spef $(HANDOFF_DIR)/smr_$*.spef \
	  || { rm -f $(HANDOFF_DIR)/smr_$*.lib $(HANDOFF_DIR)/smr_$*.spef; exit 1; }

$(HANDOFF_DIR)/smr.gds: $(PNR_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(HANDOFF_DIR)/smr.v: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@
	test -s $@

.PHONY: handoff handoff-negative
handoff: $(HANDOFF_VIEWS)

# The check must refuse an abstract that lacks one pin of the netlist
handoff-negative: $(HANDOFF_DIR)/smr.lef
	mkdir -p $(PNR_DIR)/handoff_negative
	sed -f tests/cases/lef_pin_dropped.sed $< > $(PNR_DIR)/handoff_negative/smr.lef
	! cmp -s $< $(PNR_DIR)/handoff_negative/smr.lef
	! $(HANDOFF_CHECK) --lef $(PNR_DIR)/handoff_negative/smr.lef > $(PNR_DIR)/handoff_negative.log
	cat $(PNR_DIR)/handoff_negative.log
	grep -q 'missing pin req_valid' $(PNR_DIR)/handoff_negative.log
	@echo "handoff: the check fails on an abstract without req_valid, as it must"
