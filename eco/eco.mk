# Stages that serve any metal-only change of a routed layout. A change puts its patched
# database into ECO_PNR_DIR as eco_patch.odb and eco_patch.def, with the nets to route
# in route_nets.txt and the spares it used in spares_used.txt. The router then routes
# only those nets with every other net's wiring held (tools/eco.mk), and these rules
# check what the change may touch. Release 2.1 made the counter hold this way on the
# routed 2.0 layout (commit 6fa8405, runs/eco_2_1.rst).

ECO_DIR := build/eco


# Changed nets with wiring on M7 or above in the routed layout, which must be none
ECO_BASE_DEF ?= $(PNR_DIR)/final.def
ECO_NETS ?= $(ECO_PNR_DIR)/route_nets.txt

.PHONY: eco-high-layers eco-high-layers-negative
eco-high-layers: eco/high_layers.py $(ECO_BASE_DEF) $(ECO_NETS)
	python3 eco/high_layers.py --def $(ECO_BASE_DEF) --nets $(ECO_NETS) --out $(ECO_PNR_DIR)/high_nets.txt

# The check must pass on a list of one net of the layout that stays below M7 and fail
# on that list with one net that has M7 wiring added
ECO_HIGH_NEGATIVE := $(ECO_DIR)/high_layers
eco-high-layers-negative: eco/high_layers.py $(ECO_BASE_DEF)
	rm -rf $(ECO_HIGH_NEGATIVE)
	mkdir -p $(ECO_HIGH_NEGATIVE)
	awk '/^NETS /,/^END NETS/' $(ECO_BASE_DEF) > $(ECO_HIGH_NEGATIVE)/nets.def
	awk '/^ *- / { if (name != "" && !high) { print name; exit } name = $$2; high = 0 } \
	  / (ROUTED|NEW) M[789] / { high = 1 }' $(ECO_HIGH_NEGATIVE)/nets.def > $(ECO_HIGH_NEGATIVE)/low.txt
	awk '/^ *- / { name = $$2 } / (ROUTED|NEW) M7 / { print name; exit }' $(ECO_HIGH_NEGATIVE)/nets.def \
	  > $(ECO_HIGH_NEGATIVE)/high.txt
	test -s $(ECO_HIGH_NEGATIVE)/low.txt && test -s $(ECO_HIGH_NEGATIVE)/high.txt
	python3 eco/high_layers.py --def $(ECO_BASE_DEF) --nets $(ECO_HIGH_NEGATIVE)/low.txt \
	  --out $(ECO_HIGH_NEGATIVE)/low_high_nets.txt
	cat $(ECO_HIGH_NEGATIVE)/low.txt $(ECO_HIGH_NEGATIVE)/high.txt > $(ECO_HIGH_NEGATIVE)/both.txt
	! python3 eco/high_layers.py --def $(ECO_BASE_DEF) --nets $(ECO_HIGH_NEGATIVE)/both.txt \
	  --out $(ECO_HIGH_NEGATIVE)/both_high_nets.txt > $(ECO_HIGH_NEGATIVE)/negative.log
	cat $(ECO_HIGH_NEGATIVE)/negative.log
	@echo "high layers: fails on a net with M7 wiring, as it must"
