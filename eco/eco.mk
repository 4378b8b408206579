# Release 1.2: response timeouts counted in their own register, made as an ECO on the
# routed 1.1 database. The patches in eco/ apply to a copy of the sources, which is
# then synthesized again; rtl/, tb/ and the 1.1 flow stay as they are.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model macros tests/run_bench.sh design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/design_json.py $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model macros design.json $(ECO_SRC)/
	cp tests/run_bench.sh $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json

# The patched copy's description, with paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json

.PHONY: eco-source eco-bench
eco-source: $(ECO_DIR)/design.json

# Every run of the patched bench in the simulator, as for the frozen one
eco-bench: eco-source
	BENCH_BUILD=$(abspath $(ECO_DIR)/tb) sh $(ECO_SRC)/tests/run_bench.sh

# The patched copy synthesized with the frozen design's script and settings
ECO_SYNTH_DIR := build/smr/eco_synth
ECO_SYNTH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_NETLIST := $(ECO_SYNTH_DIR)/smr.v

# A make of its own, in which synthesis's rule builds the patched copy's netlist
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_SYNTH_FILES)"

# The functional patch, from the synthesized netlists before and after the change and
# the routed database's netlist
ECO_PNR_DIR := build/smr/eco

$(ECO_PNR_DIR)/patch.tcl: eco/patch_netlist.py $(ECO_NETLIST) $(SYNTH_NETLIST) $(PNR_DIR)/final.v
	mkdir -p $(@D)
	python3 eco/patch_netlist.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --layout $(PNR_DIR)/final.v \
	  --liberty $(SYNTH_LIBS) --tcl $@.tmp --report $(ECO_PNR_DIR)/patch.txt
	mv $@.tmp $@

.PHONY: eco-patch
eco-patch: $(ECO_PNR_DIR)/patch.tcl

# The ECO's netlist against the patched RTL, as the frozen design's netlists are checked
.PHONY: eco-equiv
eco-equiv: eco-source
	$(MAKE) equiv SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_SYNTH_FILES)" EQ_NETLIST=$(ECO_PNR_DIR)/final.v \
	  EQ_NAME=eco EQ_SCAN=1

# M1 wiring of the routed database over empty sites, which the new cells keep off
ECO_LEFS = $(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,fakeram_256x64 fakeregfile_128x64 \
  fakeregfile_64x64,$(PNR_PLATFORM)/lef/$(macro).lef)

$(ECO_PNR_DIR)/wire_boxes.tcl: eco/wire_blockages.py $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	python3 eco/wire_blockages.py --def $(PNR_DIR)/final.def --lef $(ECO_LEFS) --tcl $@.tmp
	mv $@.tmp $@
