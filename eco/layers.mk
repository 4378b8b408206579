# GDS layers that a metal-only change may touch (release 2.1 made one)

LAYERS_BEFORE ?= build/smr/pnr/final.gds
LAYERS_AFTER ?= build/smr/eco/final.gds
LAYERS_REPORT ?= build/smr/eco/layers.txt
LAYERS_ALLOWED := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6
LAYERS_COMPARE = python3 scripts/compare_gds_layers.py --top smr --threads 2 --platform $(PNR_PLATFORM) \
  --allow $(LAYERS_ALLOWED)

.PHONY: eco-layers eco-layers-negative
eco-layers: scripts/compare_gds_layers.py $(LAYERS_BEFORE) $(LAYERS_AFTER)
	mkdir -p $(dir $(LAYERS_REPORT))
	$(LAYERS_COMPARE) --out $(LAYERS_REPORT) $(LAYERS_BEFORE) $(LAYERS_AFTER)

# The compare must pass on the released GDS against itself and fail, with exit status 1
# and the base layers listed, when the released GDS is compared with a copy of the changed
# one in which one cell is moved by one site. The moved copy is also compared over the whole layout, which must give the same
# table. Until the changed GDS exists, LAYERS_MOVED_FROM can name the released one.
LAYERS_MOVED_FROM ?= $(LAYERS_AFTER)
LAYERS_NEGATIVE ?= build/eco/layers/negative

eco-layers-negative: scripts/compare_gds_layers.py tests/cases/move_one_cell.py $(LAYERS_BEFORE) $(LAYERS_MOVED_FROM)
	rm -rf $(LAYERS_NEGATIVE)
	mkdir -p $(LAYERS_NEGATIVE)
	$(LAYERS_COMPARE) --out $(LAYERS_NEGATIVE)/same.txt $(LAYERS_BEFORE) $(LAYERS_BEFORE) > /dev/null
	grep -q '^layers: [0-9]* compared, 0 differ' $(LAYERS_NEGATIVE)/same.txt
	cat $(LAYERS_NEGATIVE)/same.txt
	python3 tests/cases/move_one_cell.py $(LAYERS_MOVED_FROM) $(LAYERS_NEGATIVE)/moved.gds INVx1_ASAP7_75t_R 0.054
	$(LAYERS_COMPARE) --out $(LAYERS_NEGATIVE)/moved.txt $(LAYERS_BEFORE) $(LAYERS_NEGATIVE)/moved.gds > /dev/null; \
	  test $$? -eq 1
	cat $(LAYERS_NEGATIVE)/moved.txt
	grep -q '^7/0 .*Gate drawing .* no$$' $(LAYERS_NEGATIVE)/moved.txt
	grep -q '^11/0 .*Active drawing .* no$$' $(LAYERS_NEGATIVE)/moved.txt
	grep -q '^18/0 .*V0 drawing .* no$$' $(LAYERS_NEGATIVE)/moved.txt
	grep -q '^layers: FAIL ' $(LAYERS_NEGATIVE)/moved.txt
	$(LAYERS_COMPARE) --full --out $(LAYERS_NEGATIVE)/moved_full.txt $(LAYERS_BEFORE) $(LAYERS_NEGATIVE)/moved.gds \
	  > /dev/null; test $$? -eq 1
	diff <(tail -n +2 $(LAYERS_NEGATIVE)/moved.txt) <(tail -n +2 $(LAYERS_NEGATIVE)/moved_full.txt)
	@echo "layers: the compare passes on the released GDS against itself and fails on a moved cell, as it must"
