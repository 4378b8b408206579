# Layout stages of the release 2.1 ECO with laypnr, on a copy of the routed 2.0 database.
# The ECO's own stages patch the spares and route the changed nets with every other net's
# wiring held; fill and the final checks are the 2.0 final stage run on the ECO's folder.

ECO_PNR_DIR := build/smr/eco
ECO_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(ECO_PNR_DIR) SMR_NETLIST=$(PNR_NETLIST) SMR_SDC=$(PNR_SDC) \
  laypnr -threads $(PNR_THREADS) -exit
ECO_FLOW_INPUTS := flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc)

$(ECO_PNR_DIR)/start.odb: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	cp $< $@

# The patch in the spares and the hold flop on a chain, timed on the 2.0 wires at SS. The
# 2.0 SPEF is written again by every routed report of 2.0, so only its presence is asked for.
$(ECO_PNR_DIR)/eco_patch.odb: eco/hold_eco.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/start.odb $(ECO_PNR_DIR)/patch.tcl \
  | $(PNR_DIR)/final_ss.spef
	ECO_PATCH=$(ECO_PNR_DIR)/patch.tcl ECO_USED=$(ECO_PNR_DIR)/spares_used.txt ECO_START_SPEF=$(PNR_DIR)/final_ss.spef \
	  PNR_CORNERS=ss PNR_FROM=start $(ECO_RUN) -log $(ECO_PNR_DIR)/eco_patch.log eco/hold_eco.tcl > /dev/null
	cat $(ECO_PNR_DIR)/eco_patch.txt

# Shift hold of the new chain links at FF before routing
$(ECO_PNR_DIR)/scan_links_ff.rpt: eco/scan_links.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/eco_patch.odb
	ECO_LINKS_REPORT=$@.tmp PNR_CORNERS=ff PNR_FROM=eco_patch $(ECO_RUN) -log $(ECO_PNR_DIR)/scan_links_ff.log \
	  eco/scan_links.tcl > /dev/null
	mv $@.tmp $@
	cat $@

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

.PHONY: eco-patch-layout eco-links eco-route eco-final eco-gds
eco-patch-layout: $(ECO_PNR_DIR)/eco_patch.odb
eco-links: $(ECO_PNR_DIR)/scan_links_ff.rpt
eco-route: $(ECO_PNR_DIR)/eco_route.odb
eco-final: $(ECO_PNR_DIR)/final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# The routed timing report of the ECO, one corner a session
$(ECO_PNR_DIR)/route_timing_%.rpt: flow/route_timing.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/final.odb
	PNR_CORNERS=$* PNR_FROM=final $(ECO_RUN) -log $(ECO_PNR_DIR)/route_timing_$*.log flow/route_timing.tcl > /dev/null
	grep '^route:' $@

# Shift hold of the new chain links at FF on the routed ECO's extracted wires
$(ECO_PNR_DIR)/scan_links_routed_ff.rpt: eco/scan_links.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/route_timing_ff.rpt
	ECO_LINKS_SPEF=$(ECO_PNR_DIR)/final_ff.spef ECO_LINKS_REPORT=$@.tmp PNR_CORNERS=ff PNR_FROM=final \
	  $(ECO_RUN) -log $(ECO_PNR_DIR)/scan_links_routed_ff.log eco/scan_links.tcl > /dev/null
	mv $@.tmp $@
	cat $@

# Worst setup and hold at the changed registers, 2.0 and 2.1 side by side at SS and FF
ECO_HOLD_FLOP = $$(grep -m 1 '_sdff$$' $(ECO_PNR_DIR)/spares_used.txt)
$(ECO_PNR_DIR)/changed_paths_%.txt: eco/changed_paths.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/route_timing_%.rpt \
  $(PNR_DIR)/route_timing_%.rpt
	for layout in $(PNR_DIR) $(ECO_PNR_DIR); do \
	  ECO_HOLD_FLOP=$(ECO_HOLD_FLOP) ECO_PATHS_REPORT=$@.$$(basename $$layout) PNR_CORNERS=$* PNR_FROM=final \
	    env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$$layout SMR_NETLIST=$(PNR_NETLIST) SMR_SDC=$(PNR_SDC) \
	    laypnr -threads $(PNR_THREADS) -exit -log $(ECO_PNR_DIR)/changed_paths_$*_$$(basename $$layout).log \
	    eco/changed_paths.tcl > /dev/null || exit 1; \
	done
	{ echo "2.0:"; cat $@.$(notdir $(PNR_DIR)); echo "2.1:"; cat $@.$(notdir $(ECO_PNR_DIR)); } > $@
	cat $@

.PHONY: eco-changed-paths
eco-changed-paths: $(ECO_PNR_DIR)/changed_paths_ss.txt $(ECO_PNR_DIR)/changed_paths_ff.txt \
  $(ECO_PNR_DIR)/scan_links_routed_ff.rpt
