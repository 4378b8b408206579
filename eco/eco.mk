# Release 2.1: a hold bit for the error counters in CTRL, made as a metal-only ECO in the
# spare cells of the routed 2.0 layout. The patches in eco/ apply to a copy of the sources,
# which is then synthesized again; rtl/, tb/, model/ and the 2.0 flow stay as they are.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model macros tests/run_bench.sh tools/xcheck.sh design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/design_json.py $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/tools
	cp -r rtl tb model macros design.json $(ECO_SRC)/
	cp tests/run_bench.sh $(ECO_SRC)/tests/
	cp tools/xcheck.sh $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json

# The patched copy's descriptions, with paths from the project's root: the standard grade's
# clocks, and the 1,250 MHz grade's
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json

ECO_GRADE_DESIGN := $(ECO_DIR)/design-1250.json
$(ECO_GRADE_DESIGN): $(ECO_DIR)/design.json constraints/grades.sdc scripts/grade_design.py
	python3 scripts/grade_design.py --grade 1250 --design $< > $@.tmp
	mv $@.tmp $@

.PHONY: eco-source
eco-source: $(ECO_DIR)/design.json $(ECO_GRADE_DESIGN)

# The patched copy synthesized with the 2.0 design's script and settings
ECO_SYNTH_DIR := build/smr/eco_synth
ECO_SYNTH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_NETLIST := $(ECO_SYNTH_DIR)/smr.v

# A make of its own, in which synthesis's rule builds the patched copy's netlist
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_SYNTH_FILES)"

# The substitution patch on the routed 2.0 netlist, in its spare cells
ECO_PNR_DIR := build/smr/eco

$(ECO_PNR_DIR)/patch.tcl: eco/hold_patch.py eco/netlist_sim.py $(ECO_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.def
	mkdir -p $(@D)
	cd eco && python3 hold_patch.py --layout ../$(PNR_DIR)/final.v --def ../$(PNR_DIR)/final.def --new ../$(ECO_NETLIST) \
	  --liberty $(SYNTH_LIBS) --tcl ../$@.tmp --report ../$(ECO_PNR_DIR)/patch.txt --used ../$(ECO_PNR_DIR)/spares_used.txt
	mv $@.tmp $@

.PHONY: eco-patch
eco-patch: $(ECO_PNR_DIR)/patch.tcl

# The 2.0 measurements, views and checks pointed at the ECO's folder. The ECO's final
# database and GDS are taken as built there, so that no 2.0 stage runs in that folder.
ECO_HANDOFF_DIR := build/smr/eco_handoff
ECO_AS_LAYOUT = PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) TOP_TRIAL_DIR=build/smr/eco_top_trial \
  MEASURE_PNR_DIR=$(ECO_PNR_DIR) MEASURE_DIR=build/smr/eco_measure MEASURE_STAGE=final \
  MEASURE_NETLIST=$(ECO_PNR_DIR)/final.v -o $(ECO_PNR_DIR)/final.odb -o $(ECO_PNR_DIR)/final.gds

# The ECO keeps the floorplan and the placement of 2.0, which the floorplan measurement and
# the placed-against-routed SRAM table read
$(ECO_PNR_DIR)/floorplan.def $(ECO_PNR_DIR)/repair.def: $(ECO_PNR_DIR)/%.def: $(PNR_DIR)/%.def
	mkdir -p $(@D)
	cp $< $@

# Global-route overflow of the ECO layout, measured on its final database with the signal
# wires taken off, as the 2.0 final figure is
.PHONY: eco-overflow
eco-overflow:
	$(MAKE) $(ECO_PNR_DIR)/overflow_final.rpt $(ECO_AS_LAYOUT)
	$(call overflow_total,1000000,ECO-final) $(ECO_PNR_DIR)/overflow_final.log

# The ECO's layout from the routed 2.0 database, and the reference of its equivalence check
.PHONY: eco-layout eco-signoff eco-own-checks
eco-layout: eco-synth
	$(MAKE) eco-reference
	$(MAKE) eco-links eco-high-layers eco-final eco-gds $(ECO_PNR_DIR)/floorplan.def $(ECO_PNR_DIR)/repair.def

# Sign-off of release 2.1 against both grades' limits, then the 2.0 measurements, views and
# checks on the ECO's layout and the ECO's own checks. Every part runs; the target fails if
# any failed.
eco-signoff:
	$(MAKE) eco-layout
	status=0; \
	signoff run signoff/smr-1250-eco.toml --out build/signoff/smr-1250-eco $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/smr-eco.toml --out build/signoff/smr-eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	status=0; \
	$(MAKE) pnr-route-timing $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) measure measure-negative $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) eco-overflow || status=1; \
	$(MAKE) eco-changed-paths || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-layers eco-layers-negative || status=1; \
	$(MAKE) handoff handoff-negative lef-pins lef-pins-negative spares-check spares-check-negative \
	  $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) top-trial top-trial-negative $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) eco-bench-old-rtl eco-counters-unit eco-counters-unit-negative || status=1; \
	exit $$status

# Changed nets with wiring on M7 or above in 2.0, which must be none. The check must fail
# on the list with one such net of 2.0 added.
.PHONY: eco-high-layers
eco-high-layers: eco/high_layers.py $(ECO_PNR_DIR)/eco_patch.odb
	python3 eco/high_layers.py --def $(PNR_DIR)/final.def --nets $(ECO_PNR_DIR)/route_nets.txt \
	  --out $(ECO_PNR_DIR)/high_nets.txt
	mkdir -p $(ECO_DIR)/high_layers
	{ cat $(ECO_PNR_DIR)/route_nets.txt; awk '/^NETS /,/^END NETS/' $(PNR_DIR)/final.def | \
	  awk '/^ *- / { name = $$2 } / (ROUTED|NEW) M7 / { print name; exit }'; } > $(ECO_DIR)/high_layers/nets.txt
	! python3 eco/high_layers.py --def $(PNR_DIR)/final.def --nets $(ECO_DIR)/high_layers/nets.txt \
	  --out $(ECO_DIR)/high_layers/high_nets.txt > $(ECO_DIR)/high_layers/negative.log
	cat $(ECO_DIR)/high_layers/negative.log
	@echo "high layers: fails on a net with M7 wiring, as it must"
