# The latency figure must see a receive stage added before acceptance. The bench's latency run
# on a copy with one more stage must print both slot maxima exactly one cycle later than the
# design does, and the design's slot 1 must be on the port by cycle 6. A build that fails
# gives no figure, so it fails here too.
LATENCY_NEGATIVE ?= build/latency_negative
LATENCY_CASE := tests/cases/extra_rx_stage.patch
LATENCY_FIGURES := sed -n 's/.*response latency: slot 0 max cycle \([0-9]*\) in \([0-9]*\) results, slot 1 max cycle \([0-9]*\) in \([0-9]*\) results.*/\1 \2 \3 \4/p'

.PHONY: latency-negative
latency-negative:
	rm -rf $(LATENCY_NEGATIVE)
	mkdir -p $(LATENCY_NEGATIVE)/src/tests
	cp -r rtl tb model macros $(LATENCY_NEGATIVE)/src/
	cp tests/run_bench.sh $(LATENCY_NEGATIVE)/src/tests/
	patch -s -p1 -d $(LATENCY_NEGATIVE)/src < $(LATENCY_CASE)
	! cmp -s rtl/smr.sv $(LATENCY_NEGATIVE)/src/rtl/smr.sv
	BENCH_RUNS=latency BENCH_BUILD=$(abspath $(LATENCY_NEGATIVE)/design) sh tests/run_bench.sh \
	  > $(LATENCY_NEGATIVE)/design.log 2>&1 || (tail -5 $(LATENCY_NEGATIVE)/design.log; exit 1)
	-BENCH_RUNS=latency BENCH_BUILD=$(abspath $(LATENCY_NEGATIVE)/staged) sh $(LATENCY_NEGATIVE)/src/tests/run_bench.sh \
	  > $(LATENCY_NEGATIVE)/staged.log 2>&1
	$(LATENCY_FIGURES) $(LATENCY_NEGATIVE)/design/latency.log > $(LATENCY_NEGATIVE)/design.figures
	$(LATENCY_FIGURES) $(LATENCY_NEGATIVE)/staged/latency.log > $(LATENCY_NEGATIVE)/staged.figures
	@echo "design:          slot 0 max cycle, results, slot 1 max cycle, results: $$(cat $(LATENCY_NEGATIVE)/design.figures)"
	@echo "one extra stage: slot 0 max cycle, results, slot 1 max cycle, results: $$(cat $(LATENCY_NEGATIVE)/staged.figures)"
	cat $(LATENCY_NEGATIVE)/design.figures $(LATENCY_NEGATIVE)/staged.figures | tr '\n' ' ' | \
	  awk '{ exit !(NF == 8 && $$2 > 0 && $$4 > 0 && $$6 > 0 && $$8 > 0 && $$3 <= 6 && $$5 == $$1 + 1 && $$7 == $$3 + 1) }'
	@echo "latency: one extra receive stage adds one cycle to both slots, as it must"
