# Targets that sign-off does not measure

MEASURE_DIR := build/smr/measure
MEASURE_PNR_DIR ?= build/smr/pnr
MEASURE_STAGE ?= repair
MEASURE_NETLIST ?= $(MEASURE_PNR_DIR)/placed.v
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
MEASURE_CORNERS := ss ff
MEASURE_CLOCK_CORNERS := ss tt ff
MEASURE_STA = env PLATFORM_DIR=$(MEASURE_PLATFORM) PNR_DIR=$(MEASURE_PNR_DIR) MEASURE_SDC=constraints/smr_func.sdc \
  openroad -no_splash -threads 2 -exit

.PHONY: measure measure-gray measure-clocks measure-slvt measure-floorplan pin-order pin-order-negative scan-shift measure-negative
.PHONY: measure-classes measure-leakage measure-sram measure-sram-placed

measure: measure-gray measure-clocks measure-slvt measure-floorplan pin-order scan-shift measure-classes measure-leakage \
  measure-sram measure-sram-placed

# Gray pointer buses at both corners, and the hand-off table
measure-gray:
	mkdir -p $(MEASURE_DIR)
	for corner in $(MEASURE_CORNERS); do \
	  base=$(MEASURE_DIR)/gray_$(MEASURE_STAGE)_$$corner; \
	  rm -f $$base.csv; \
	  MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_CORNER=$$corner MEASURE_OUT=$$base.csv \
	    $(MEASURE_STA) scripts/measure_gray.tcl > $$base.log 2>&1 \
	    || { grep '^measure:' $$base.log; echo "gray: no figures at $$corner, see $$base.log"; exit 1; }; \
	done
	python3 scripts/gray_table.py $(MEASURE_STAGE) $(MEASURE_DIR)/gray_$(MEASURE_STAGE) \
	  $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/gray_$(MEASURE_STAGE)_$(corner).csv)

# Clock insertion and skew per domain at every corner, which needs a stage with a clock tree
measure-clocks:
	mkdir -p $(MEASURE_DIR)
	status=0; \
	for corner in $(MEASURE_CLOCK_CORNERS); do \
	  base=$(MEASURE_DIR)/clocks_$(MEASURE_STAGE)_$$corner; \
	  rm -f $$base.csv; \
	  MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_CORNER=$$corner MEASURE_OUT=$$base.csv \
	    $(MEASURE_STA) scripts/measure_clocks.tcl > $$base.log 2>&1 || status=1; \
	  grep -e '^clocks:' -e '^measure: no' $$base.log || echo "clocks: no figures at $$corner, see $$base.log"; \
	done; \
	exit $$status

measure-slvt:
	python3 scripts/slvt_share.py $(MEASURE_NETLIST)

# Release 1.1 target for the routed layout
MAX_HOLD_BUFFERS := 1850

# Hold buffers by the endpoint they serve, rebuffers, tie cells, area by class and Vt mix
measure-classes:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/cell_classes.py $(MEASURE_PLATFORM) $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def \
	  $(MEASURE_DIR)/classes_$(MEASURE_STAGE).csv $(if $(filter final,$(MEASURE_STAGE)),--max-hold-buffers $(MAX_HOLD_BUFFERS)) \
	  > $(MEASURE_DIR)/classes_$(MEASURE_STAGE).txt; status=$$?; cat $(MEASURE_DIR)/classes_$(MEASURE_STAGE).txt; exit $$status

# SRAM clock arrival against the register mean, with the register paths into and out of each SRAM
measure-sram:
	mkdir -p $(MEASURE_DIR)
	for corner in $(MEASURE_CORNERS); do \
	  base=$(MEASURE_DIR)/sram_$(MEASURE_STAGE)_$$corner; rm -f $$base.csv; \
	  MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_CORNER=$$corner MEASURE_OUT=$$base.csv \
	    $(MEASURE_STA) scripts/measure_sram.tcl > $$base.log 2>&1 || { grep -e '^measure:' -e '^sram:' $$base.log; exit 1; }; \
	  grep '^sram:' $$base.log; \
	done

# Placed (ideal clocks, SRAMs at their aimed lead) and routed slack into and out of each SRAM
measure-sram-placed: measure-sram
	$(MAKE) measure-sram MEASURE_STAGE=repair MEASURE_CORNERS=ss
	python3 scripts/sram_placed_routed.py $(MEASURE_DIR)/sram_repair_ss.csv $(MEASURE_DIR)/sram_$(MEASURE_STAGE)_ss.csv \
	  | tee $(MEASURE_DIR)/sram_placed_routed.txt

# Standard-cell leakage at the slow corner
measure-leakage:
	mkdir -p $(MEASURE_DIR)
	base=$(MEASURE_DIR)/leakage_$(MEASURE_STAGE)_ss; rm -f $$base.csv; \
	MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_CORNER=ss MEASURE_OUT=$$base.csv \
	  $(MEASURE_STA) scripts/measure_leakage.tcl > $$base.log 2>&1 || { grep -e '^measure:' -e '^leakage:' $$base.log; exit 1; }; \
	grep '^leakage:' $$base.log

# The floorplan is held to the outline, and the later stage only reported
measure-floorplan:
	python3 scripts/floorplan_figures.py $(MEASURE_PLATFORM) $(MEASURE_PNR_DIR)/floorplan.def \
	  $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def

# Pins of the layout against the order that the interface specifies
pin-order:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/pin_order.py $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def $(MEASURE_DIR)/pin_order.csv
	python3 scripts/check_pin_order.py doc/interface.rst $(MEASURE_DIR)/pin_order.csv
	python3 scripts/check_pin_order.py doc/interface.rst doc/handoff/pin_order.csv
	grep -v '^#' $(MEASURE_DIR)/pin_order.csv > $(MEASURE_DIR)/pin_order_places.csv
	grep -v '^#' doc/handoff/pin_order.csv | diff -q - $(MEASURE_DIR)/pin_order_places.csv > /dev/null \
	  || { echo "pin order MISS: doc/handoff/pin_order.csv differs from the layout's pins"; exit 1; }
	@echo "pin order: the layout and the hand-off file match the specified order"

# Shift through every chain of the netlist in the simulator
SCAN_SHIFT_SIM ?= tools/scan_shift_sim.sh
SCAN_SHIFT = env PLATFORM_DIR=$(MEASURE_PLATFORM) SCAN_SHIFT_SIM=$(SCAN_SHIFT_SIM) sh scripts/scan_shift.sh

scan-shift:
	$(SCAN_SHIFT) $(MEASURE_NETLIST) $(MEASURE_DIR)/scan

# Scan chains as a DEF SCANCHAINS view with a side table of clocks and polarity.
# The netlist and the layout must come from the same stage, since the chains are
# stitched again after the clock tree. The read-back runs in OpenROAD's Python,
# which the router lacks.
SCAN_DEF_DIR = $(MEASURE_DIR)/scan_def
SCAN_DEF_LAYOUT ?= $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def
SCAN_DEF_CHECK = env PLATFORM_DIR=$(MEASURE_PLATFORM) openroad -python -no_splash -exit scripts/scan_def.py check \
  --netlist $(MEASURE_NETLIST) --layout $(SCAN_DEF_LAYOUT)

.PHONY: scan-def scan-def-negative
scan-def:
	mkdir -p $(SCAN_DEF_DIR)
	python3 scripts/scan_def.py write --netlist $(MEASURE_NETLIST) --layout $(SCAN_DEF_LAYOUT) \
	  --out $(SCAN_DEF_DIR)/smr_scan.def --table $(SCAN_DEF_DIR)/smr_scan_chains.csv
	$(SCAN_DEF_CHECK) --scan $(SCAN_DEF_DIR)/smr_scan.def --table $(SCAN_DEF_DIR)/smr_scan_chains.csv \
	  --work $(SCAN_DEF_DIR)/readback > $(SCAN_DEF_DIR)/check.log 2>&1; status=$$?; \
	  grep '^scan_def:' $(SCAN_DEF_DIR)/check.log; test $$status -eq 0

# The read-back must fail on a view with one flop dropped from chain 7, and the
# writer on a netlist with chain 3's lockup latch removed
scan-def-negative: scan-def
	mkdir -p $(SCAN_DEF_DIR)/negative
	sed -f tests/cases/scan_def_flop_dropped.sed $(SCAN_DEF_DIR)/smr_scan.def > $(SCAN_DEF_DIR)/negative/flop_dropped.def
	! cmp -s $(SCAN_DEF_DIR)/smr_scan.def $(SCAN_DEF_DIR)/negative/flop_dropped.def
	! $(SCAN_DEF_CHECK) --scan $(SCAN_DEF_DIR)/negative/flop_dropped.def --table $(SCAN_DEF_DIR)/smr_scan_chains.csv \
	  --work $(SCAN_DEF_DIR)/negative/readback > $(SCAN_DEF_DIR)/negative/flop_dropped.log 2>&1
	grep -q 'FAIL view: chain_7 holds [0-9]* flops, the trace' $(SCAN_DEF_DIR)/negative/flop_dropped.log
	grep -q 'FAIL database: chain_7 holds [0-9]* flops, the trace' $(SCAN_DEF_DIR)/negative/flop_dropped.log
	sed -f tests/cases/scan_lockup_removed.sed $(MEASURE_NETLIST) > $(SCAN_DEF_DIR)/negative/lockup_removed.v
	! python3 scripts/scan_def.py write --netlist $(SCAN_DEF_DIR)/negative/lockup_removed.v --layout $(SCAN_DEF_LAYOUT) \
	  --out $(SCAN_DEF_DIR)/negative/lockup_removed.def --table $(SCAN_DEF_DIR)/negative/lockup_removed.csv \
	  > $(SCAN_DEF_DIR)/negative/lockup_removed.log
	grep -q 'FAIL chain 3: has no lockup latch ahead of scan_out\[3\]' $(SCAN_DEF_DIR)/negative/lockup_removed.log
	@echo "scan def: fails on a dropped flop and on a missing lockup latch, as it must"

# The pin order check must fail with two pins swapped
pin-order-negative:
	mkdir -p $(MEASURE_DIR)/negative
	python3 scripts/pin_order.py $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def $(MEASURE_DIR)/negative/pin_order.csv > /dev/null
	sed -f tests/cases/pin_order_swap.sed $(MEASURE_DIR)/negative/pin_order.csv > $(MEASURE_DIR)/negative/pin_order_swap.csv
	! python3 scripts/check_pin_order.py doc/interface.rst $(MEASURE_DIR)/negative/pin_order_swap.csv \
	  > $(MEASURE_DIR)/negative/pin_order_swap.log
	grep -q 'west place 39 holds tx_data\[5\], specified tx_data\[4\]' $(MEASURE_DIR)/negative/pin_order_swap.log
	@echo "pin order: fails on two swapped pins, as it must"

# Each measurement must fail on a bad input
measure-negative: pin-order-negative
	mkdir -p $(MEASURE_DIR)/negative
	! python3 scripts/gray_table.py case $(MEASURE_DIR)/negative/gray \
	  tests/cases/gray_slow_bit_ss.csv tests/cases/gray_slow_bit_ff.csv > $(MEASURE_DIR)/negative/gray.log
	grep -q 'MISS: read_gray2 at ss: 640.0 ps' $(MEASURE_DIR)/negative/gray.log
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(MEASURE_DIR)/negative/slvt.log
	grep -q 'SLVT share 66.7%' $(MEASURE_DIR)/negative/slvt.log
	! python3 scripts/floorplan_figures.py $(MEASURE_PLATFORM) tests/cases/floorplan_square.def \
	  > $(MEASURE_DIR)/negative/floorplan.log
	grep -q 'MISS: core aspect 1.000' $(MEASURE_DIR)/negative/floorplan.log
	sed -f tests/cases/floorplan_crowded.sed $(MEASURE_PNR_DIR)/floorplan.def > $(MEASURE_DIR)/negative/floorplan_crowded.def
	! python3 scripts/floorplan_figures.py $(MEASURE_PLATFORM) $(MEASURE_DIR)/negative/floorplan_crowded.def \
	  > $(MEASURE_DIR)/negative/floorplan_crowded.log
	grep -q 'MISS: utilization .*at most 58%' $(MEASURE_DIR)/negative/floorplan_crowded.log
	sed -f tests/cases/sram_row_dropped.sed $(MEASURE_DIR)/sram_$(MEASURE_STAGE)_ss.csv > $(MEASURE_DIR)/negative/sram_dropped.csv
	! python3 scripts/sram_placed_routed.py $(MEASURE_DIR)/sram_repair_ss.csv $(MEASURE_DIR)/negative/sram_dropped.csv \
	  > $(MEASURE_DIR)/negative/sram_dropped.log 2>&1
	grep -q 'FAIL the tables name other SRAMs' $(MEASURE_DIR)/negative/sram_dropped.log
	! python3 scripts/pin_order.py tests/cases/pin_off_edge.def $(MEASURE_DIR)/negative/pin_order.csv \
	  > $(MEASURE_DIR)/negative/pins.log
	grep -q 'tx_valid at (97.000, 50.000) is not on an edge' $(MEASURE_DIR)/negative/pins.log
	! MEASURE_STAGE=floorplan MEASURE_CORNER=ss MEASURE_OUT=$(MEASURE_DIR)/negative/clocks.csv \
	  $(MEASURE_STA) scripts/measure_clocks.tcl > $(MEASURE_DIR)/negative/clocks.log 2>&1
	grep -q 'no clock tree yet' $(MEASURE_DIR)/negative/clocks.log
	for case in broken_link enable_cut lockup_removed gate_expression; do \
	  sed -f tests/cases/scan_$$case.sed $(MEASURE_NETLIST) > $(MEASURE_DIR)/negative/scan_$$case.v || exit 1; \
	  ! cmp -s $(MEASURE_NETLIST) $(MEASURE_DIR)/negative/scan_$$case.v || { echo "scan_$$case.sed changed nothing"; exit 1; }; \
	  ! $(SCAN_SHIFT) $(MEASURE_DIR)/negative/scan_$$case.v $(MEASURE_DIR)/negative/scan_$$case \
	    > $(MEASURE_DIR)/negative/scan_$$case.log || exit 1; \
	done
	grep 'chain  2 FAIL  trace: broken after .*simulation: no shift seen' $(MEASURE_DIR)/negative/scan_broken_link.log
	grep 'chain  1 FAIL  trace: flop .* takes SE from .*simulation: no shift seen' $(MEASURE_DIR)/negative/scan_enable_cut.log
	grep 'chain  3 FAIL  trace: has no lockup latch .*simulation: \([0-9]*\) cycles, high phase \1 cycles$$' \
	  $(MEASURE_DIR)/negative/scan_lockup_removed.log
	grep 'unparsed netlist construct' $(MEASURE_DIR)/negative/scan_gate_expression.log
	! MEASURE_STAGE=floorplan MEASURE_CORNER=ss MEASURE_OUT=$(MEASURE_DIR)/negative/sram.csv \
	  $(MEASURE_STA) scripts/measure_sram.tcl > $(MEASURE_DIR)/negative/sram.log 2>&1
	grep -q 'no clock tree yet' $(MEASURE_DIR)/negative/sram.log
	sed -f tests/cases/classes_cut_nets.sed $(MEASURE_PNR_DIR)/$(MEASURE_STAGE).def > $(MEASURE_DIR)/negative/classes_cut_nets.def
	! python3 scripts/cell_classes.py $(MEASURE_PLATFORM) $(MEASURE_DIR)/negative/classes_cut_nets.def \
	  > $(MEASURE_DIR)/negative/classes.log
	grep -q 'classes: FAIL .*no NETS section' $(MEASURE_DIR)/negative/classes.log
	@echo "measure: every measurement fails on its bad input"

# Pins of the hand-off abstract against the pin order that the interface gives for the
# tall block: edge, layer and order of every signal pin, and each pin passed down the column
# at the x of its partner
LEF_PINS_REFERENCE := doc/interface.rst
LEF_PINS_NEGATIVE := $(PNR_DIR)/lef_pins_negative
LEF_PINS_CHECK := python3 scripts/compare_lef_pins.py --order $(LEF_PINS_REFERENCE)

.PHONY: lef-pins lef-pins-negative
lef-pins: $(HANDOFF_DIR)/smr.lef $(LEF_PINS_REFERENCE) scripts/compare_lef_pins.py scripts/check_pin_order.py
	$(LEF_PINS_CHECK) $(HANDOFF_DIR)/smr.lef

# The check must fail on an abstract with core_clk moved into the block, with scan_en moved
# among the request pins, and with ring_out_data[3] one track off its partner, and name
# that pin alone each time
lef-pins-negative: $(HANDOFF_DIR)/smr.lef $(LEF_PINS_REFERENCE) scripts/compare_lef_pins.py scripts/check_pin_order.py \
  tests/cases/lef_pin_buried.sed tests/cases/lef_pin_out_of_order.sed tests/cases/lef_pin_partner_apart.sed
	rm -rf $(LEF_PINS_NEGATIVE)
	mkdir -p $(LEF_PINS_NEGATIVE)
	for case in lef_pin_buried lef_pin_out_of_order lef_pin_partner_apart; do \
	  sed -f tests/cases/$$case.sed $(HANDOFF_DIR)/smr.lef > $(LEF_PINS_NEGATIVE)/$$case.lef || exit 1; \
	  ! cmp -s $(HANDOFF_DIR)/smr.lef $(LEF_PINS_NEGATIVE)/$$case.lef || { echo "lef pins: $$case changes nothing"; exit 1; }; \
	  ! $(LEF_PINS_CHECK) $(LEF_PINS_NEGATIVE)/$$case.lef > $(LEF_PINS_NEGATIVE)/$$case.log || exit 1; \
	  cat $(LEF_PINS_NEGATIVE)/$$case.log; \
	  test "$$(grep -c ' MISS ' $(LEF_PINS_NEGATIVE)/$$case.log)" = 1 || exit 1; \
	done
	grep -q '^lef pins: MISS pin core_clk at (47.042, [0-9.]*) is on no edge, specified west$$' \
	  $(LEF_PINS_NEGATIVE)/lef_pin_buried.log
	grep -q '^lef pins: MISS pin scan_en at place [0-9]* of the east edge, specified place 89$$' \
	  $(LEF_PINS_NEGATIVE)/lef_pin_out_of_order.log
	grep -q '^lef pins: MISS pin ring_out_data\[3\] at x 76.716 um, 0.048 um east of its partner ring_in_data\[3\]$$' \
	  $(LEF_PINS_NEGATIVE)/lef_pin_partner_apart.log
	@echo "lef pins: fails on a pin off its edge, a pin out of order and a pin off its partner, as it must"
