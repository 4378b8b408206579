# Release 2.1 function checks on the patched copy: the bench, the register file's unit
# bench, each with its negative case, mutants of the new logic and its coverage

HOLD_BENCH := $(ECO_DIR)/hold_bench
HOLD_OLD_RTL := $(ECO_DIR)/hold_old_rtl
HOLD_UNIT := $(ECO_DIR)/hold_unit
HOLD_UNIT_MISS := $(ECO_DIR)/hold_unit_miss
HOLD_MUTANTS := $(ECO_DIR)/hold_mutants
HOLD_COVERAGE := $(ECO_DIR)/hold_coverage

HOLD_UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module counters_unit_tb \
  -o counters_unit_tb

.PHONY: eco-bench eco-bench-old-rtl eco-counters-unit eco-counters-unit-negative eco-mutants eco-coverage

# Every run of the patched bench, as for release 2.0
eco-bench: eco-source
	mkdir -p $(HOLD_BENCH)
	BENCH_BUILD=$(abspath $(HOLD_BENCH)) sh $(ECO_SRC)/tests/run_bench.sh 2>&1 | tee $(HOLD_BENCH)/bench.log
	grep -q '^12 passed, 0 failed' $(HOLD_BENCH)/bench.log

# The patched bench must fail on the 2.0 RTL: the patched copy with rtl/ as in HEAD. A build
# that fails does not count, only failing runs.
eco-bench-old-rtl: eco-source
	rm -rf $(HOLD_OLD_RTL)
	mkdir -p $(HOLD_OLD_RTL)
	cp -r $(ECO_SRC) $(HOLD_OLD_RTL)/src
	rm -rf $(HOLD_OLD_RTL)/src/rtl
	cp -r rtl $(HOLD_OLD_RTL)/src/rtl
	! BENCH_BUILD=$(abspath $(HOLD_OLD_RTL)/tb) sh $(HOLD_OLD_RTL)/src/tests/run_bench.sh > $(HOLD_OLD_RTL)/bench.log 2>&1
	! grep -q '^build failed' $(HOLD_OLD_RTL)/bench.log
	grep ' FAIL ' $(HOLD_OLD_RTL)/bench.log | cut -c 1-240
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' $(HOLD_OLD_RTL)/bench.log
	@echo "patched bench: fails on the 2.0 RTL, as it must"

# The patched register file's unit bench, through its ring access port
eco-counters-unit: eco-source
	mkdir -p $(HOLD_UNIT)
	$(HOLD_UNIT_BUILD) --Mdir $(HOLD_UNIT)/obj $(ECO_SRC)/rtl/smr_sync.sv $(ECO_SRC)/rtl/smr_regs.sv \
	  $(ECO_SRC)/tb/counters_unit_tb.sv > $(HOLD_UNIT)/build.log 2>&1 || (tail -20 $(HOLD_UNIT)/build.log; exit 1)
	$(HOLD_UNIT)/obj/counters_unit_tb > $(HOLD_UNIT)/run.log 2>&1 || \
	  (grep -e '^MISS' -e '^counters unit' -e '%Error' -e '%Fatal' $(HOLD_UNIT)/run.log; exit 1)
	grep '^counters unit: PASS' $(HOLD_UNIT)/run.log

# The unit bench must fail on a register file whose hold misses RESP_TIMEOUTS. A build that
# fails does not count, only a failing run.
eco-counters-unit-negative: eco-source
	mkdir -p $(HOLD_UNIT_MISS)
	sed -f tests/cases/hold_misses_counter.sed $(ECO_SRC)/rtl/smr_regs.sv > $(HOLD_UNIT_MISS)/smr_regs.sv
	! cmp -s $(ECO_SRC)/rtl/smr_regs.sv $(HOLD_UNIT_MISS)/smr_regs.sv
	$(HOLD_UNIT_BUILD) --Mdir $(HOLD_UNIT_MISS)/obj $(ECO_SRC)/rtl/smr_sync.sv $(HOLD_UNIT_MISS)/smr_regs.sv \
	  $(ECO_SRC)/tb/counters_unit_tb.sv > $(HOLD_UNIT_MISS)/build.log 2>&1 || (tail -20 $(HOLD_UNIT_MISS)/build.log; exit 1)
	! $(HOLD_UNIT_MISS)/obj/counters_unit_tb > $(HOLD_UNIT_MISS)/run.log 2>&1
	grep -m 3 '^MISS 0x17 RESP_TIMEOUTS .*during a hold' $(HOLD_UNIT_MISS)/run.log
	grep '^counters unit: FAIL' $(HOLD_UNIT_MISS)/run.log
	@echo "counters unit: fails on a hold that misses RESP_TIMEOUTS, as it must"

# Mutants of the lines that the RTL patch adds or changes, each against the unit bench and the
# bench runs that set the hold or read CTRL
eco-mutants: eco-source
	bash eco/hold_mutants.sh $(ECO_SRC) tests/cases/hold_mutants.txt $(HOLD_MUTANTS)

# Line, branch, expression and toggle coverage of the patch's lines over every bench run
eco-coverage: eco-source
	bash eco/hold_coverage.sh $(ECO_SRC) eco/counters_hold_rtl.patch $(HOLD_COVERAGE)
