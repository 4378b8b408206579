# Release 1.2: response timeouts counted in their own register, made as an ECO on the
# routed 1.1 database. The patches in eco/ apply to a copy of the sources, which is
# then synthesized again; rtl/, tb/ and the 1.1 flow stay as they are.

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

# The patched copy's description, with paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json

.PHONY: eco-source eco-bench
eco-source: $(ECO_DIR)/design.json

# Every run of the patched bench in the simulator, as for the frozen one
eco-bench: eco-source
	BENCH_BUILD=$(abspath $(ECO_DIR)/tb) sh $(ECO_SRC)/tests/run_bench.sh

# The patched bench must fail on the 1.1 RTL: a copy of the patched sources with rtl/ as
# frozen. A build that fails does not count, only failing runs.
ECO_OLD_RTL := $(ECO_DIR)/old_rtl
.PHONY: eco-bench-old-rtl
eco-bench-old-rtl: eco-source
	rm -rf $(ECO_OLD_RTL)
	cp -r $(ECO_SRC) $(ECO_OLD_RTL)
	rm -rf $(ECO_OLD_RTL)/rtl
	cp -r rtl $(ECO_OLD_RTL)/rtl
	! BENCH_BUILD=$(abspath $(ECO_DIR)/old_rtl_tb) sh $(ECO_OLD_RTL)/tests/run_bench.sh > $(ECO_DIR)/old_rtl_bench.log 2>&1
	grep ' FAIL ' $(ECO_DIR)/old_rtl_bench.log | cut -c 1-240
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' $(ECO_DIR)/old_rtl_bench.log
	@echo "patched bench: fails on the 1.1 RTL, as it must"

# Unit bench of the patched register file's error counters, through its ring access port
ECO_COUNTERS_UNIT := $(ECO_DIR)/counters_unit
COUNTERS_UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module counters_unit_tb \
  -o counters_unit_tb

.PHONY: eco-counters-unit eco-counters-unit-negative
eco-counters-unit: eco-source
	mkdir -p $(ECO_COUNTERS_UNIT)
	$(COUNTERS_UNIT_BUILD) --Mdir $(ECO_COUNTERS_UNIT)/obj $(ECO_SRC)/rtl/smr_sync.sv $(ECO_SRC)/rtl/smr_regs.sv \
	  eco/counters_unit_tb.sv > $(ECO_COUNTERS_UNIT)/build.log 2>&1 || (tail -20 $(ECO_COUNTERS_UNIT)/build.log; exit 1)
	$(ECO_COUNTERS_UNIT)/obj/counters_unit_tb > $(ECO_COUNTERS_UNIT)/run.log 2>&1 || \
	  (grep -e '^MISS' -e '^counters unit' -e '%Error' -e '%Fatal' $(ECO_COUNTERS_UNIT)/run.log; exit 1)
	grep '^counters unit: PASS' $(ECO_COUNTERS_UNIT)/run.log

# The unit bench must fail on a register file whose counters wrap. A build that fails
# does not count, only a failing run.
ECO_COUNTERS_WRAP := $(ECO_DIR)/counters_wrap
eco-counters-unit-negative: eco-source
	mkdir -p $(ECO_COUNTERS_WRAP)
	sed -f tests/cases/counter_wraps.sed $(ECO_SRC)/rtl/smr_regs.sv > $(ECO_COUNTERS_WRAP)/smr_regs.sv
	! cmp -s $(ECO_SRC)/rtl/smr_regs.sv $(ECO_COUNTERS_WRAP)/smr_regs.sv
	$(COUNTERS_UNIT_BUILD) --Mdir $(ECO_COUNTERS_WRAP)/obj $(ECO_SRC)/rtl/smr_sync.sv $(ECO_COUNTERS_WRAP)/smr_regs.sv \
	  eco/counters_unit_tb.sv > $(ECO_COUNTERS_WRAP)/build.log 2>&1 || (tail -20 $(ECO_COUNTERS_WRAP)/build.log; exit 1)
	! $(ECO_COUNTERS_WRAP)/obj/counters_unit_tb > $(ECO_COUNTERS_WRAP)/run.log 2>&1
	grep -m 3 '^MISS .* at 0xFFFF' $(ECO_COUNTERS_WRAP)/run.log
	grep '^counters unit: FAIL' $(ECO_COUNTERS_WRAP)/run.log
	@echo "counters unit: fails on wrapping counters, as it must"

# The patched copy synthesized with the frozen design's script and settings
ECO_SYNTH_DIR := build/smr/eco_synth
ECO_SYNTH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_NETLIST := $(ECO_SYNTH_DIR)/smr.v

# A make of its own, in which synthesis's rule builds the patched copy's netlist
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_SYNTH_FILES)"

# The functional patch, from the synthesized netlist of the changed sources and the
# routed database's netlist
ECO_PNR_DIR := build/smr/eco

$(ECO_PNR_DIR)/patch.tcl: eco/patch_netlist.py $(ECO_NETLIST) $(PNR_DIR)/final.v
	mkdir -p $(@D)
	python3 eco/patch_netlist.py --new $(ECO_NETLIST) --layout $(PNR_DIR)/final.v \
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

# Sign-off of the ECO layout: the command with the ECO's configuration, then the 1.1
# measurements, views and trial top pointed at the ECO's folder. The ECO's final
# database and GDS are taken as built there, so that no 1.1 stage runs in that folder.
ECO_HANDOFF_DIR := build/smr/eco_handoff
ECO_AS_LAYOUT = PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) TOP_TRIAL_DIR=build/smr/eco_top_trial \
  MEASURE_PNR_DIR=$(ECO_PNR_DIR) MEASURE_DIR=build/smr/eco_measure MEASURE_STAGE=final \
  MEASURE_NETLIST=$(ECO_PNR_DIR)/final.v -o $(ECO_PNR_DIR)/final.odb -o $(ECO_PNR_DIR)/final.gds

# The ECO keeps the floorplan, which the floorplan measurement reads
$(ECO_PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.def
	mkdir -p $(@D)
	cp $< $@

.PHONY: eco-layout eco-xcheck eco-lef-pins eco-signoff
eco-layout: eco-synth
	$(MAKE) eco-final eco-gds eco-route-timing eco-overflow $(ECO_PNR_DIR)/floorplan.def

eco-xcheck: eco-source
	XCHECK_BUILD=$(abspath $(ECO_DIR)/xcheck) sh $(ECO_SRC)/tools/xcheck.sh

# The ECO's abstract must have the pins of 1.1's, and the comparison must fail on a moved pin
eco-lef-pins:
	$(MAKE) $(HANDOFF_DIR)/smr.lef
	$(MAKE) $(ECO_HANDOFF_DIR)/smr.lef $(ECO_AS_LAYOUT)
	python3 scripts/compare_lef_pins.py $(HANDOFF_DIR)/smr.lef $(ECO_HANDOFF_DIR)/smr.lef
	sed -f tests/cases/lef_pin_buried.sed $(ECO_HANDOFF_DIR)/smr.lef > $(ECO_DIR)/smr_pin_moved.lef
	! python3 scripts/compare_lef_pins.py $(HANDOFF_DIR)/smr.lef $(ECO_DIR)/smr_pin_moved.lef > $(ECO_DIR)/lef_pins_negative.log
	grep -q 'MISS pin core_clk differs' $(ECO_DIR)/lef_pins_negative.log
	@echo "lef pins: fails on a moved pin, as it must"

eco-signoff:
	$(MAKE) eco-layout
	status=0; \
	signoff run signoff/smr_eco.toml --out build/signoff/smr_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-next-states || status=1; \
	$(MAKE) measure measure-negative $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) handoff handoff-negative $(ECO_AS_LAYOUT) || status=1; \
	$(MAKE) eco-lef-pins || status=1; \
	$(MAKE) top-trial top-trial-negative $(ECO_AS_LAYOUT) || status=1; \
	exit $$status

# Next states of the ECO's final netlist against the resynthesized netlist on random words,
# once with every value drawn and once with good CRCs in the received frame. It stands in for
# the sign-off equivalence check where that check leaves registers undecided, and must fail
# on a netlist with one patch gate changed, and with a wrong CRC polynomial.
.PHONY: eco-next-states
eco-next-states:
	cd eco && python3 compare_next_states.py --reference ../$(ECO_NETLIST) --netlist ../$(ECO_PNR_DIR)/final.v \
	  --liberty $(SYNTH_LIBS)
	sed -f tests/cases/eco_gate_swapped.sed $(ECO_PNR_DIR)/final.v > $(ECO_DIR)/final_gate_swapped.v
	! cmp -s $(ECO_PNR_DIR)/final.v $(ECO_DIR)/final_gate_swapped.v
	! (cd eco && python3 compare_next_states.py --reference ../$(ECO_NETLIST) \
	  --netlist ../$(ECO_DIR)/final_gate_swapped.v --liberty $(SYNTH_LIBS)) > $(ECO_DIR)/next_states_negative.log
	grep -q 'MISS drawn words' $(ECO_DIR)/next_states_negative.log
	grep -q 'next states: FAIL' $(ECO_DIR)/next_states_negative.log
	@echo "next states: fails on a changed patch gate, as it must"
	! (cd eco && python3 compare_next_states.py --reference ../$(ECO_NETLIST) \
	  --netlist ../$(ECO_PNR_DIR)/final.v --liberty $(SYNTH_LIBS) --polynomial 0x1023) > $(ECO_DIR)/next_states_crc_negative.log
	grep -q 'do not read as good CRC' $(ECO_DIR)/next_states_crc_negative.log
	@echo "next states: fails with a wrong CRC polynomial, as it must"
