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
