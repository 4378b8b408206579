# Layout stages that serve any metal-only change of a routed layout, with laypnr. A change
# puts its patched database into ECO_PNR_DIR as eco_patch.odb and eco_patch.def, with the
# nets to route in route_nets.txt. These stages route only those nets with every other net's
# wiring held; fill and the final checks are the final stage run on the change's folder.

ECO_PNR_DIR ?= build/smr/eco
ECO_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(ECO_PNR_DIR) SMR_NETLIST=$(PNR_NETLIST) SMR_SDC=$(PNR_SDC) \
  laypnr -threads $(PNR_THREADS) -exit
ECO_FLOW_INPUTS := flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc)

# Routing of the changed nets with every other net held as special wiring in a scratch
# design, and their wiring put back into the patched DEF
ECO_TECH_LEF := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef

$(ECO_PNR_DIR)/eco_route.odb: eco/hold_wires.py eco/route_held.tcl eco/load_routed.tcl $(ECO_PNR_DIR)/eco_patch.odb
	python3 eco/hold_wires.py hold --def $(ECO_PNR_DIR)/eco_patch.def --tech-lef $(ECO_TECH_LEF) \
	  --out $(ECO_PNR_DIR)/held.def --nets $(ECO_PNR_DIR)/routed_nets.txt --release $(ECO_PNR_DIR)/route_nets.txt
	env PLATFORM_DIR=$(PNR_PLATFORM) ECO_HELD_DEF=$(ECO_PNR_DIR)/held.def ECO_ROUTED_DEF=$(ECO_PNR_DIR)/held_routed.def \
	  laypnr -threads $(PNR_THREADS) -exit -log $(ECO_PNR_DIR)/route_held.log eco/route_held.tcl > /dev/null
	grep 'Number of violations' $(ECO_PNR_DIR)/route_held.log | tail -n 1
	python3 eco/hold_wires.py splice --def $(ECO_PNR_DIR)/eco_patch.def --routed $(ECO_PNR_DIR)/held_routed.def \
	  --nets $(ECO_PNR_DIR)/routed_nets.txt --release $(ECO_PNR_DIR)/route_nets.txt --out $(ECO_PNR_DIR)/spliced.def
	env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(ECO_PNR_DIR) ECO_SPLICED_DEF=$(ECO_PNR_DIR)/spliced.def \
	  laypnr -threads $(PNR_THREADS) -exit -log $(ECO_PNR_DIR)/load_routed.log eco/load_routed.tcl > /dev/null

$(ECO_PNR_DIR)/final.odb: flow/final.tcl flow/corners.tcl $(ECO_PNR_DIR)/eco_route.odb
	PNR_FROM=eco_route $(ECO_RUN) -log $(ECO_PNR_DIR)/final.log flow/final.tcl > /dev/null
	grep '^final:' $(ECO_PNR_DIR)/final.log

$(ECO_PNR_DIR)/final.gds: flow/stream_gds.py $(ECO_PNR_DIR)/final.odb
	klayout -zz -rd routed_def=$(ECO_PNR_DIR)/final.def -rd gds=$@.tmp -rd platform=$(PNR_PLATFORM) -rd top=smr \
	  -r flow/stream_gds.py > $(ECO_PNR_DIR)/stream_gds.log 2>&1 || { cat $(ECO_PNR_DIR)/stream_gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco-route eco-final eco-gds
eco-route: $(ECO_PNR_DIR)/eco_route.odb
eco-final: $(ECO_PNR_DIR)/final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# The routed timing report of the change, one corner a session
$(ECO_PNR_DIR)/route_timing_%.rpt: flow/route_timing.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/final.odb
	PNR_CORNERS=$* PNR_FROM=final $(ECO_RUN) -log $(ECO_PNR_DIR)/route_timing_$*.log flow/route_timing.tcl > /dev/null
	grep '^route:' $@
