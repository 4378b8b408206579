# Sequential proofs of ring node mutants against the RTL of record, included after synth.mk

# Mutant 93 of the sign-off draw, and a mutant that the ring output shows, for the negative case
MUTANT93_CASE ?= tests/cases/ring_byte_store_in_reset.sed
MUTANT93_NEGATIVE_CASE ?= tests/cases/ring_sent_bit_stuck.sed

# The checker refuses paths through links, so it runs in the real folder behind build.
MUTANT_DIR = $(shell readlink -f build)/mutant93

MUTANT_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS)
mutant_comma := ,
mutant_space := $(subst x,,x x)
MUTANT_LIBERTY := $(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(foreach lib,$(MUTANT_LIBS),'$(lib)'))
MUTANT_RESETS := core_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, rx_rst_n3: 0, ring_rst_n: 0

# Clock model. The checker lets every clock tick or stand still at any step, and in that model
# mutant 93 shows at the ports when the core clock stops while core_rst_n is high
# (tests/ring_reset_unit_tb.sv). By default the proof therefore runs on a harness that gates the
# six clocks from one tick and keeps the core clock running for every ring clock period while
# core_rst_n is high, as the clock frequencies of SMR interface (section Ports) and SMR
# integration notes (section Left to the chip) require. MUTANT_MODEL=free runs the block itself
# with free clocks.
MUTANT_MODEL ?= running
ifeq ($(MUTANT_MODEL),free)
MUTANT_TOP := $(SYNTH_TOP)
MUTANT_SOURCES := $(SYNTH_FILES)
MUTANT_CLOCKS := core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, ring_clk
MUTANT_RESET_MAP := $(MUTANT_RESETS)
MUTANT_SETTLE := settle_on: each_clock
else
MUTANT_TOP := smr_running_clocks
MUTANT_SOURCES := $(SYNTH_FILES) tests/cases/smr_running_clocks.sv
MUTANT_CLOCKS := tick_clk
MUTANT_RESET_MAP := $(MUTANT_RESETS), core_tick: 1, ring_tick: 1, 'rx_tick[0]': 1, 'rx_tick[1]': 1, \
  'rx_tick[2]': 1, 'rx_tick[3]': 1
MUTANT_SETTLE :=
endif

# The RTL of record is the word-level reference. The mutated copy is written in generic gates
# before any optimisation, with every register kept (--block), so that both designs hold the
# same registers. Without --block the gates lose constant and merged registers, and even the
# unchanged RTL was left undecided after 12 minutes.
# $(call mutant_proof,FOLDER,CASE)
define mutant_proof
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/rtl
	sed -f $(2) rtl/smr_ring_node.sv > $(1)/rtl/smr_ring_node.sv
	! cmp -s rtl/smr_ring_node.sv $(1)/rtl/smr_ring_node.sv
	diff rtl/smr_ring_node.sv $(1)/rtl/smr_ring_node.sv || true
	gatesyn ref --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) -G WINDOW=$(WINDOW) \
	  --findings $(1)/in/golden.findings -o $(1)/in/golden.v $(MUTANT_SOURCES) \
	  > $(1)/golden.log 2>&1 || { tail -n 20 $(1)/golden.log; exit 1; }
	gatesyn --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) -G WINDOW=$(WINDOW) --block --threads 4 \
	  --dump blast=$(1)/in/mutant.gates.v --stop-after blast -o $(1)/unused.v \
	  $(subst rtl/smr_ring_node.sv,$(1)/rtl/smr_ring_node.sv,$(MUTANT_SOURCES)) \
	  > $(1)/mutant.log 2>&1 || { tail -n 20 $(1)/mutant.log; exit 1; }
	test -s $(1)/in/mutant.gates.v
	sed -e "s|@TOP@|$(MUTANT_TOP)|" -e "s|@LIBERTY@|$(MUTANT_LIBERTY)|" -e "s|@CLOCKS@|$(MUTANT_CLOCKS)|" \
	  -e "s|@RESET@|$(MUTANT_RESET_MAP)|" -e "s|@SETTLE@|$(MUTANT_SETTLE)|" tools/eqcheck_mutant.yaml > $(1)/job.yaml
	cd $(1) && { start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; \
	  echo "wall $$(( $$(date +%s) - start )) s, exit $$(cat status)" > wall; }
	grep -h -e 'Verdict' -e 'Found difference for PO' -e 'no trace' $(1)/run.log | cut -c 1-400
	cat $(1)/wall
endef

# Only exit 0 with an equivalent verdict passes. Status 2, an undecided proof, fails like 1.
MUTANT93_PROOF_DIR = $(MUTANT_DIR)/proof-$(MUTANT_MODEL)
.PHONY: mutant93-proof
mutant93-proof:
	$(call mutant_proof,$(MUTANT93_PROOF_DIR),$(MUTANT93_CASE))
	test "$$(cat $(MUTANT93_PROOF_DIR)/status)" = 0
	grep -q 'Verdict: EQUIVALENT' $(MUTANT93_PROOF_DIR)/run.log

# A copy that differs only in a comment must pass, so that a failure of the proof above is
# the mutant's and not the set-up's.
MUTANT93_CONTROL_CASE ?= tests/cases/ring_comment_changed.sed
MUTANT93_CONTROL_DIR = $(MUTANT_DIR)/control-$(MUTANT_MODEL)
.PHONY: mutant93-proof-control
mutant93-proof-control:
	$(call mutant_proof,$(MUTANT93_CONTROL_DIR),$(MUTANT93_CONTROL_CASE))
	test "$$(cat $(MUTANT93_CONTROL_DIR)/status)" = 0
	grep -q 'Verdict: EQUIVALENT' $(MUTANT93_CONTROL_DIR)/run.log

# The checker must call a mutant of the byte sent non-equivalent, with the difference on the
# ring output.
MUTANT93_NEGATIVE_DIR = $(MUTANT_DIR)/negative-$(MUTANT_MODEL)
.PHONY: mutant93-proof-negative
mutant93-proof-negative:
	$(call mutant_proof,$(MUTANT93_NEGATIVE_DIR),$(MUTANT93_NEGATIVE_CASE))
	test "$$(cat $(MUTANT93_NEGATIVE_DIR)/status)" = 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT93_NEGATIVE_DIR)/run.log
	grep -q 'Found difference for PO: .*ring_out_data' $(MUTANT93_NEGATIVE_DIR)/run.log
	@echo "mutant93-proof-negative: the checker finds the mutant of the byte sent, as it must"

# Unit bench of the ring access path through a ring reset with the core clock stopped. It
# passes on the RTL of record and must fail on mutant 93.
RING_RESET_UNIT_FILES := tb/cells/AO22x1_ASAP7_75t_R.v tb/cells/INVx1_ASAP7_75t_R.v rtl/smr_sync.sv \
  rtl/smr_reset_bypass.sv rtl/smr_reset_sync.sv rtl/smr_regs.sv
RING_RESET_UNIT_TB := tests/ring_reset_unit_tb.sv

.PHONY: ring-reset-unit
ring-reset-unit:
	mkdir -p $(MUTANT_DIR)/unit
	poppy sim $(RING_RESET_UNIT_FILES) rtl/smr_ring_node.sv $(RING_RESET_UNIT_TB) \
	  --top ring_reset_unit_tb --threads 1 --seed 1 > $(MUTANT_DIR)/unit/rtl.log 2>&1 \
	  || { grep -e '^MISS' -e 'ring reset unit' -e 'rror' $(MUTANT_DIR)/unit/rtl.log; exit 1; }
	grep '^ring reset unit: PASS' $(MUTANT_DIR)/unit/rtl.log

# A failing build does not count, only a failing run.
.PHONY: ring-reset-unit-negative
ring-reset-unit-negative:
	mkdir -p $(MUTANT_DIR)/unit
	sed -f $(MUTANT93_CASE) rtl/smr_ring_node.sv > $(MUTANT_DIR)/unit/smr_ring_node.sv
	! cmp -s rtl/smr_ring_node.sv $(MUTANT_DIR)/unit/smr_ring_node.sv
	! poppy sim $(RING_RESET_UNIT_FILES) $(MUTANT_DIR)/unit/smr_ring_node.sv $(RING_RESET_UNIT_TB) \
	  --top ring_reset_unit_tb --threads 1 --seed 1 > $(MUTANT_DIR)/unit/mutant.log 2>&1
	grep '^MISS read of CTRL after the resets' $(MUTANT_DIR)/unit/mutant.log
	grep '^ring reset unit: FAIL' $(MUTANT_DIR)/unit/mutant.log
	@echo "ring reset unit: fails on mutant 93, as it must"
