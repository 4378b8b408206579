# Protocol models, run outside CI with `make model` (or `make -C model`)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2

LINK_OPTIONS := --deadlock-detection off
PIPELINE_OPTIONS := --deadlock-detection stuttering

# Build and run one model: name, source, rumur options. Prints the state
# count, the time and the verdict, and fails when the checker reports an
# error or does not finish.
model_run = name=$(1); source=$(2); log=$(MODEL_BUILD)/$$name.log; \
	$(RUMUR) --threads $(MODEL_THREADS) $(3) $$source -o $(MODEL_BUILD)/$$name.c \
	&& $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	|| { echo "$$name: FAIL (build)"; exit 1; }; \
	start=$$(date +%s.%N); \
	timeout 300 $(MODEL_BUILD)/$$name > $$log 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log | tail -1); \
	if [ $$code -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$states" ]; then \
	  printf '%s: %s states, %.1f s, PASS\n' $$name $$states $$seconds; \
	else \
	  printf '%s: %s states, %.1f s, FAIL (exit %s)\n' $$name "$${states:-?}" $$seconds $$code; \
	  grep -m1 -E 'Assertion failed|violated|deadlock|overflow|undefined' $$log | sed 's/^[[:space:]]*/  /'; \
	  exit 1; \
	fi

# Run a variant with one constant changed: name, source, sed script,
# message the checker must report. Passes only when the counterexample
# is found.
model_negative = name=$(1); variant=$(MODEL_BUILD)/$$name.m; \
	sed $(3) $(2) > $$variant; \
	if cmp -s $(2) $$variant; then echo "$$name: FAIL (variant unchanged)"; exit 1; fi; \
	if ( $(call model_run,$$name,$$variant,$(4)) ) > $(MODEL_BUILD)/$$name.out; then \
	  echo "$$name: FAIL (no counterexample)"; exit 1; \
	fi; \
	if grep -q $(5) $(MODEL_BUILD)/$$name.log; then \
	  echo "$$name: counterexample found, $$(grep -m1 -o $(5) $(MODEL_BUILD)/$$name.log)"; \
	else \
	  echo "$$name: FAIL (other error)"; cat $(MODEL_BUILD)/$$name.out; exit 1; \
	fi

.PHONY: model model-negative

model: | $(MODEL_BUILD)
	@status=0; \
	( $(call model_run,link,$(MODEL_DIR)/link.m,$(LINK_OPTIONS)) ) || status=1; \
	( $(call model_run,pipeline,$(MODEL_DIR)/pipeline.m,$(PIPELINE_OPTIONS)) ) || status=1; \
	exit $$status

model-negative: | $(MODEL_BUILD)
	@status=0; \
	( $(call model_negative,link_timer_held,$(MODEL_DIR)/link.m, \
	  -e 's/^  HOLD_TIMER_IN_DROP : false;/  HOLD_TIMER_IN_DROP : true;/', \
	  $(LINK_OPTIONS),'liveness property "every command completes" violated') ) || status=1; \
	( $(call model_negative,link_restarts_repeated,$(MODEL_DIR)/link.m, \
	  -e 's/^  ONE_RESTART_OUTSTANDING : true;/  ONE_RESTART_OUTSTANDING : false;/', \
	  $(LINK_OPTIONS),'Assertion failed') ) || status=1; \
	( $(call model_negative,pipeline_lookup_by_expected,$(MODEL_DIR)/pipeline.m, \
	  -e 's/^  LOOKUP_BY_EXPECTED : false;/  LOOKUP_BY_EXPECTED : true;/', \
	  $(PIPELINE_OPTIONS),"accepted frame used another frame's in-flight entry") ) || status=1; \
	( $(call model_negative,pipeline_live_window,$(MODEL_DIR)/pipeline.m, \
	  -e 's/^  WINDOW_AT_DEPARTURE : true;/  WINDOW_AT_DEPARTURE : false;/', \
	  $(PIPELINE_OPTIONS),"duplicate taken for an outstanding echo") ) || status=1; \
	exit $$status

$(MODEL_BUILD):
	mkdir -p $@
