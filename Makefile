# SMR block: RTL checks, synthesis, layout and sign-off
#
#   make test       what CI runs (bench, sign-off function checks, flow through placement,
#                   equivalence, early sign-off, floorplan checks)
#   make model      protocol model checks (outside CI)
#   make signoff    the whole sign-off run of the tall derivative (release 3.0) for both
#                   grades, measurements and hand-off views

SHELL := /bin/bash
export TMPDIR ?= /tmp

# Unchanged files get back their earlier dates, so a stage reruns only when the content
# of its inputs changes.
ifeq ($(filter help,$(MAKECMDGOALS)),)
KEEP_DATES := $(shell python3 scripts/keep_dates.py build/input_dates.json)
endif

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/mutant.mk
include tools/eco.mk
include scripts/measure.mk
include tests/latency.mk
include eco/eco.mk
include eco/layers.mk

SIGNOFF_CONFIG := signoff/smr-tall.toml

# One layout serves both speed grades. It is built for the 1,250 MHz grade, and the
# constraints take the grade from this variable.
export SMR_GRADE ?= 1250

# The 1,250 MHz grade's design description, with its clock periods
GRADE_DESIGN := build/grades/design-1250.json
$(GRADE_DESIGN): design.json constraints/grades.sdc scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py --grade 1250 > $@.tmp
	mv $@.tmp $@

.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

.PHONY: test bench bench-negative bench-negative-hold counters-unit counters-unit-negative model model-negative xcheck function \
  early place check-floorplan signoff

bench:
	sh tests/run_bench.sh

# The bench must fail on the response-timeout count of release 1.1, in which a timeout was
# also counted as a sequence error. A build that fails does not count, only failing runs.
BENCH_NEGATIVE := build/bench_negative
bench-negative:
	rm -rf $(BENCH_NEGATIVE)
	mkdir -p $(BENCH_NEGATIVE)/src/tests
	cp -r rtl tb model macros $(BENCH_NEGATIVE)/src/
	cp tests/run_bench.sh $(BENCH_NEGATIVE)/src/tests/
	sed -f tests/cases/timeout_as_seq_error.sed rtl/smr_rx_check.sv > $(BENCH_NEGATIVE)/src/rtl/smr_rx_check.sv
	! cmp -s rtl/smr_rx_check.sv $(BENCH_NEGATIVE)/src/rtl/smr_rx_check.sv
	! BENCH_BUILD=$(abspath $(BENCH_NEGATIVE)/tb) sh $(BENCH_NEGATIVE)/src/tests/run_bench.sh > $(BENCH_NEGATIVE)/bench.log 2>&1
	grep ' FAIL ' $(BENCH_NEGATIVE)/bench.log | cut -c 1-240
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' $(BENCH_NEGATIVE)/bench.log
	@echo "bench: fails on the 1.1 timeout count, as it must"

# The bench must also fail on release 2.0's register file, which has no counter hold
BENCH_NO_HOLD := build/bench_no_hold
.PHONY: bench-negative-hold
bench-negative-hold:
	rm -rf $(BENCH_NO_HOLD)
	mkdir -p $(BENCH_NO_HOLD)/src/tests
	cp -r rtl tb model macros $(BENCH_NO_HOLD)/src/
	cp tests/run_bench.sh $(BENCH_NO_HOLD)/src/tests/
	patch -d $(BENCH_NO_HOLD)/src -p1 --no-backup-if-mismatch --quiet < tests/cases/counters_hold_removed.patch
	! BENCH_BUILD=$(abspath $(BENCH_NO_HOLD)/tb) sh $(BENCH_NO_HOLD)/src/tests/run_bench.sh > $(BENCH_NO_HOLD)/bench.log 2>&1
	! grep -q '^build failed' $(BENCH_NO_HOLD)/bench.log
	grep ' FAIL ' $(BENCH_NO_HOLD)/bench.log | cut -c 1-240
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' $(BENCH_NO_HOLD)/bench.log
	@echo "bench: fails on the register file without the counter hold, as it must"

# Unit bench of the register file's error counters, through its ring access port
COUNTERS_UNIT := build/counters_unit
COUNTERS_UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module counters_unit_tb \
  -o counters_unit_tb

counters-unit:
	mkdir -p $(COUNTERS_UNIT)
	$(COUNTERS_UNIT_BUILD) --Mdir $(COUNTERS_UNIT)/obj rtl/smr_sync.sv rtl/smr_regs.sv tb/counters_unit_tb.sv \
	  > $(COUNTERS_UNIT)/build.log 2>&1 || (tail -20 $(COUNTERS_UNIT)/build.log; exit 1)
	$(COUNTERS_UNIT)/obj/counters_unit_tb > $(COUNTERS_UNIT)/run.log 2>&1 || \
	  (grep -e '^MISS' -e '^counters unit' -e '%Error' -e '%Fatal' $(COUNTERS_UNIT)/run.log; exit 1)
	grep '^counters unit: PASS' $(COUNTERS_UNIT)/run.log

# The unit bench must fail on a register file whose counters wrap. A build that fails
# does not count, only a failing run.
COUNTERS_WRAP := build/counters_wrap
counters-unit-negative:
	mkdir -p $(COUNTERS_WRAP)
	sed -f tests/cases/counter_wraps.sed rtl/smr_regs.sv > $(COUNTERS_WRAP)/smr_regs.sv
	! cmp -s rtl/smr_regs.sv $(COUNTERS_WRAP)/smr_regs.sv
	$(COUNTERS_UNIT_BUILD) --Mdir $(COUNTERS_WRAP)/obj rtl/smr_sync.sv $(COUNTERS_WRAP)/smr_regs.sv tb/counters_unit_tb.sv \
	  > $(COUNTERS_WRAP)/build.log 2>&1 || (tail -20 $(COUNTERS_WRAP)/build.log; exit 1)
	! $(COUNTERS_WRAP)/obj/counters_unit_tb > $(COUNTERS_WRAP)/run.log 2>&1
	grep -m 3 '^MISS .* at 0xFFFF' $(COUNTERS_WRAP)/run.log
	grep '^counters unit: FAIL' $(COUNTERS_WRAP)/run.log
	@echo "counters unit: fails on wrapping counters, as it must"

# It must also fail on a register file whose hold misses RESP_TIMEOUTS
COUNTERS_HOLD_MISS := build/counters_hold_miss
counters-unit-negative: counters-unit-hold-negative
.PHONY: counters-unit-hold-negative
counters-unit-hold-negative:
	mkdir -p $(COUNTERS_HOLD_MISS)
	sed -f tests/cases/hold_misses_counter.sed rtl/smr_regs.sv > $(COUNTERS_HOLD_MISS)/smr_regs.sv
	! cmp -s rtl/smr_regs.sv $(COUNTERS_HOLD_MISS)/smr_regs.sv
	$(COUNTERS_UNIT_BUILD) --Mdir $(COUNTERS_HOLD_MISS)/obj rtl/smr_sync.sv $(COUNTERS_HOLD_MISS)/smr_regs.sv tb/counters_unit_tb.sv \
	  > $(COUNTERS_HOLD_MISS)/build.log 2>&1 || (tail -20 $(COUNTERS_HOLD_MISS)/build.log; exit 1)
	! $(COUNTERS_HOLD_MISS)/obj/counters_unit_tb > $(COUNTERS_HOLD_MISS)/run.log 2>&1
	grep -m 3 '^MISS 0x17 RESP_TIMEOUTS .*during a hold' $(COUNTERS_HOLD_MISS)/run.log
	grep '^counters unit: FAIL' $(COUNTERS_HOLD_MISS)/run.log
	@echo "counters unit: fails on a hold that misses RESP_TIMEOUTS, as it must"

# Link recovery and response-port bench, at WINDOW 16 and 6
.PHONY: fault-bench fault-bench-negative
fault-bench:
	sh tests/run_fault_bench.sh

# It must fail on each repair taken back, each in the run written for it: release 3.0.1's
# device NAKs that always replay, a replay shadow that never ends, dead-link expiries counted
# with the lanes unlocked and response writes that always miss the skid register, the
# dead-link count that held still while a lane was in reset, and sign-off's survivor 20 of
# that count's markers. A case is a patch of the copied tree where tests/cases holds one,
# and otherwise a sed of the named module. A build that fails, or a case that does not
# apply or changes nothing, does not count.
FAULT_NEGATIVE := build/fault_negative
FAULT_CASES := device_nak_replays_copies:smr_framer:nak_chain \
  shadow_never_ends:smr_framer:nak_after_shadow \
  dead_link_unlocked_expiries:smr_rx_check:drain_lane_reset \
  resp_write_skips_skid:smr_resp_queue:resp_port_gap \
  lane_reset_holds_dead_count:smr_rx_check:drain_lane_held_reset \
  marker_sent_decide_inverted:smr_framer:drain_lane_held_reset
fault-bench-negative:
	rm -rf $(FAULT_NEGATIVE)
	for entry in $(FAULT_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; module=$${rest%%:*}; run=$${rest#*:}; \
	  copy=$(FAULT_NEGATIVE)/$$case; \
	  mkdir -p $$copy/src/tests; \
	  cp -r rtl tb model macros $$copy/src/; \
	  cp tests/run_fault_bench.sh $$copy/src/tests/; \
	  if [ -f tests/cases/$$case.patch ]; then \
	    patch -d $$copy/src -p1 -f --no-backup-if-mismatch --quiet < tests/cases/$$case.patch || \
	      { echo "$$case: the patch does not apply"; exit 1; }; \
	    changed=0; \
	    for dir in rtl tb model macros; do diff -rq $$dir $$copy/src/$$dir > /dev/null || changed=1; done; \
	    [ $$changed = 1 ] || { echo "$$case: the patch changes nothing"; exit 1; }; \
	  else \
	    sed -f tests/cases/$$case.sed rtl/$$module.sv > $$copy/src/rtl/$$module.sv; \
	    ! cmp -s rtl/$$module.sv $$copy/src/rtl/$$module.sv || exit 1; \
	  fi; \
	  FAULT_BENCH_RUNS=$$run FAULT_BENCH_RUNS6=$$run FAULT_BENCH_BUILD=$(abspath $(FAULT_NEGATIVE))/$$case/build \
	    sh $$copy/src/tests/run_fault_bench.sh > $$copy/bench.log 2>&1 && { echo "$$case: $$run passed"; exit 1; }; \
	  ! grep -q '^build failed' $$copy/bench.log || { echo "$$case: build failed"; exit 1; }; \
	  grep -q "^$$run/w16 *FAIL" $$copy/bench.log || { echo "$$case: $$run did not fail"; exit 1; }; \
	  grep -m 1 "^$$run/w16 *FAIL" $$copy/bench.log | cut -c 1-200; \
	done
	@echo "fault bench: fails on each repair taken back, as it must"

model:
	$(MAKE) -C model model

model-negative:
	$(MAKE) -C model model-negative

xcheck:
	sh tools/xcheck.sh

# Bench, design description and lock through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Port-budget reference registers of the stages after the tree against sign-off's,
# at the grade the layout is built for. Routed stages must lie within 1 ps.
REFERENCE_SIGNOFF := build/signoff/smr-tall-1250/timing/func
REFERENCE_PLACED := $(foreach stage,scan_order cts_repair global_route,--placed $(PNR_DIR)/$(stage).log)
REFERENCE_ROUTED := $(foreach corner,ss tt ff,--routed $(PNR_DIR)/route_timing_$(corner).log)
REFERENCE_NEGATIVE := build/smr/measure/reference_negative
.PHONY: reference-offsets reference-offsets-negative
reference-offsets:
	mkdir -p build/smr/measure
	python3 scripts/reference_offsets.py $(REFERENCE_SIGNOFF) $(REFERENCE_PLACED) $(REFERENCE_ROUTED) \
	  --table build/smr/measure/reference_offsets.csv

# It must fail on a routed stage whose core_clk register arrives nanoseconds later, with
# that stage named
reference-offsets-negative:
	rm -rf $(REFERENCE_NEGATIVE)
	mkdir -p $(REFERENCE_NEGATIVE)
	sed -f tests/cases/reference_moved.sed $(PNR_DIR)/route_timing_tt.log > $(REFERENCE_NEGATIVE)/route_timing_tt.log
	! cmp -s $(PNR_DIR)/route_timing_tt.log $(REFERENCE_NEGATIVE)/route_timing_tt.log
	! python3 scripts/reference_offsets.py $(REFERENCE_SIGNOFF) --routed $(PNR_DIR)/route_timing_ss.log \
	  --routed $(REFERENCE_NEGATIVE)/route_timing_tt.log --routed $(PNR_DIR)/route_timing_ff.log \
	  > $(REFERENCE_NEGATIVE)/offsets.log
	grep '^reference offsets: MISS route_timing_tt core_clk tt: +[0-9]\{4,\}\.' $(REFERENCE_NEGATIVE)/offsets.log
	@echo "reference offsets: fail on a moved register, as they must"

# Gray-bus and clock tables of the layout that the hand-off carries. The clock table takes
# its reference arrivals from sign-off's run at the grade that the layout is built for.
RUN_NAME ?=
HANDOFF_TABLE_SIGNOFF := build/signoff/smr-tall-1250/timing/func
.PHONY: handoff-tables
handoff: handoff-tables
handoff-tables:
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) measure-gray measure-clocks MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v
	python3 scripts/gray_table.py $(if $(RUN_NAME),--run=$(RUN_NAME)) final $(HANDOFF_DIR)/gray_buses \
	  $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/gray_final_$(corner).csv)
	python3 scripts/clock_table.py $(HANDOFF_TABLE_SIGNOFF) \
	  $(foreach corner,$(MEASURE_CLOCK_CORNERS),$(MEASURE_DIR)/clocks_final_$(corner).csv) \
	  --out $(HANDOFF_DIR)/clocks $(if $(RUN_NAME),--run $(RUN_NAME))

# The clock table must refuse a measurement that lacks a corner
.PHONY: handoff-tables-negative
handoff-tables-negative:
	! python3 scripts/clock_table.py $(HANDOFF_TABLE_SIGNOFF) \
	  $(MEASURE_DIR)/clocks_final_ss.csv $(MEASURE_DIR)/clocks_final_tt.csv \
	  --out $(MEASURE_DIR)/clocks_negative > $(MEASURE_DIR)/clocks_negative.log
	grep -q '^clock table: MISS insertion and skew of core_clk at ff' $(MEASURE_DIR)/clocks_negative.log
	@echo "clock table: fails on a missing corner, as it must"

place: $(PNR_DIR)/repair.odb

early: pnr-early

check-floorplan: pnr-check

test:
	bash tests/ci.sh

# From a clean checkout to GDS, then the whole sign-off run against each grade's limits, the
# project's own measurements on the routed layout, the hand-off views with their checks and
# the trial top built from them. Every part runs, each own check also on its bad input; the
# target fails if any failed.
signoff: pnr-route-timing pnr-gds grade-design
	status=0; \
	$(MAKE) pnr-irdrop irdrop-negative || status=1; \
	signoff run signoff/smr-tall-1250.toml --out build/signoff/smr-tall-1250 $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/smr-tall $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) measure MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v || status=1; \
	$(MAKE) measure-negative MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v || status=1; \
	$(MAKE) scan-def scan-def-negative MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v \
	  SCAN_DEF_DIR=$(HANDOFF_DIR)/scan || status=1; \
	$(MAKE) overflow-check || status=1; \
	$(MAKE) reference-offsets || status=1; \
	$(MAKE) reference-offsets-negative || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) latency-negative || status=1; \
	$(MAKE) handoff handoff-negative handoff-tables-negative lef-pins lef-pins-negative spares-check spares-check-negative || status=1; \
	$(MAKE) top-trial top-trial-negative || status=1; \
	exit $$status
