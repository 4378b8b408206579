# SMR block: RTL checks, synthesis, layout and sign-off
#
#   make test       what CI runs (bench, sign-off function checks, flow through placement,
#                   equivalence, early sign-off, floorplan checks)
#   make model      protocol model checks (outside CI)
#   make signoff    the whole sign-off run on the layout, measurements and hand-off views, for
#                   release 1.1 and then for the 1.2 ECO on its routed database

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
include scripts/measure.mk
include eco/eco.mk
include tools/eco.mk

SIGNOFF_CONFIG := signoff/smr.toml

.PHONY: test bench model model-negative xcheck function early place check-floorplan signoff

bench:
	sh tests/run_bench.sh

model:
	$(MAKE) -C model model

model-negative:
	$(MAKE) -C model model-negative

xcheck:
	sh tools/xcheck.sh

# Bench, design description and lock through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

place: $(PNR_DIR)/repair.odb

early: pnr-early

check-floorplan: pnr-check

test:
	bash tests/ci.sh

# From a clean checkout to GDS, then the whole sign-off run, the project's own
# measurements on the routed layout, the hand-off views with their checks and the trial
# top built from them; then the same for the ECO of release 1.2 on that layout. Every part
# runs, each own check also on its bad input; the target fails if any failed.
signoff: pnr-route-timing pnr-gds pnr-irdrop
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/smr $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) measure MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v || status=1; \
	$(MAKE) measure-negative MEASURE_STAGE=final MEASURE_NETLIST=$(PNR_DIR)/final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) handoff handoff-negative || status=1; \
	$(MAKE) top-trial top-trial-negative || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status
