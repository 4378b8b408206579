# Layout stages of the release 1.2 ECO with laypnr, on a copy of the routed 1.1 database.
# The ECO's own stages place, repair and route the patch; the marker reroute and fill are
# the 1.1 stage scripts run on the ECO's folder.

ECO_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(ECO_PNR_DIR) SMR_NETLIST=$(ECO_NETLIST) SMR_SDC=$(PNR_SDC) \
  laypnr -threads $(PNR_THREADS) -exit
ECO_FLOW_INPUTS := flow/corners.tcl $(wildcard constraints/*.sdc flow/*.sdc)

$(ECO_PNR_DIR)/start.odb: $(PNR_DIR)/final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_PNR_DIR)/eco_place.odb: eco/eco_place.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/start.odb $(ECO_PNR_DIR)/patch.tcl \
  $(ECO_PNR_DIR)/wire_boxes.tcl
	ECO_PATCH=$(ECO_PNR_DIR)/patch.tcl ECO_WIRE_BOXES=$(ECO_PNR_DIR)/wire_boxes.tcl PNR_FROM=start $(ECO_RUN) -log $(ECO_PNR_DIR)/eco_place.log eco/eco_place.tcl > /dev/null
	grep '^eco:' $(ECO_PNR_DIR)/eco_place.txt

# Routing of the changed nets with every other net held as special wiring in a scratch
# design; held nets that a violation names are routed anew, in up to three passes
ECO_HOLD = python3 eco/hold_wires.py
ECO_TECH_LEF := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef

$(ECO_PNR_DIR)/eco_route.odb: eco/hold_wires.py eco/route_held.tcl eco/load_routed.tcl $(ECO_PNR_DIR)/eco_place.odb
	rm -f $(ECO_PNR_DIR)/release.txt $(ECO_PNR_DIR)/route_held_*.log
	touch $(ECO_PNR_DIR)/release.txt
	for pass in 1 2 3; do \
	  $(ECO_HOLD) hold --def $(ECO_PNR_DIR)/eco_place.def --tech-lef $(ECO_TECH_LEF) --out $(ECO_PNR_DIR)/held.def \
	    --nets $(ECO_PNR_DIR)/route_nets.txt --release $(ECO_PNR_DIR)/release.txt || exit 1; \
	  env PLATFORM_DIR=$(PNR_PLATFORM) ECO_HELD_DEF=$(ECO_PNR_DIR)/held.def ECO_ROUTED_DEF=$(ECO_PNR_DIR)/held_routed.def \
	    laypnr -threads $(PNR_THREADS) -exit -log $(ECO_PNR_DIR)/route_held_$$pass.log eco/route_held.tcl > /dev/null || exit 1; \
	  grep 'Number of violations' $(ECO_PNR_DIR)/route_held_$$pass.log | tail -n 1; \
	  $(ECO_HOLD) release --report $(ECO_PNR_DIR)/held_routed.def.drc --nets $(ECO_PNR_DIR)/route_nets.txt \
	    --release $(ECO_PNR_DIR)/release.txt --out $(ECO_PNR_DIR)/release_next.txt || exit 1; \
	  cmp -s $(ECO_PNR_DIR)/release.txt $(ECO_PNR_DIR)/release_next.txt && break; \
	  mv $(ECO_PNR_DIR)/release_next.txt $(ECO_PNR_DIR)/release.txt; \
	done
	$(ECO_HOLD) splice --def $(ECO_PNR_DIR)/eco_place.def --routed $(ECO_PNR_DIR)/held_routed.def \
	  --nets $(ECO_PNR_DIR)/route_nets.txt --out $(ECO_PNR_DIR)/spliced.def
	env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(ECO_PNR_DIR) ECO_SPLICED_DEF=$(ECO_PNR_DIR)/spliced.def \
	  laypnr -threads $(PNR_THREADS) -exit -log $(ECO_PNR_DIR)/load_routed.log eco/load_routed.tcl > /dev/null

$(ECO_PNR_DIR)/route_eco.odb: flow/route_eco.tcl flow/corners.tcl $(ECO_PNR_DIR)/eco_route.odb
	PNR_FROM=eco_route $(ECO_RUN) -log $(ECO_PNR_DIR)/route_eco.log flow/route_eco.tcl > /dev/null
	grep '^route_eco:' $(ECO_PNR_DIR)/route_eco.log

$(ECO_PNR_DIR)/final.odb: flow/final.tcl flow/corners.tcl $(ECO_PNR_DIR)/route_eco.odb
	PNR_FROM=route_eco $(ECO_RUN) -log $(ECO_PNR_DIR)/final.log flow/final.tcl > /dev/null

$(ECO_PNR_DIR)/route_timing_%.rpt: flow/route_timing.tcl $(ECO_FLOW_INPUTS) $(ECO_PNR_DIR)/final.odb
	PNR_CORNERS=$* PNR_FROM=final $(ECO_RUN) -log $(ECO_PNR_DIR)/route_timing_$*.log flow/route_timing.tcl > /dev/null
	grep '^route:' $@

$(ECO_PNR_DIR)/final.gds: flow/stream_gds.py $(ECO_PNR_DIR)/final.odb
	klayout -zz -rd routed_def=$(ECO_PNR_DIR)/final.def -rd gds=$@.tmp -rd platform=$(PNR_PLATFORM) -rd top=smr \
	  -r flow/stream_gds.py > $(ECO_PNR_DIR)/stream_gds.log 2>&1 || { cat $(ECO_PNR_DIR)/stream_gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco-place eco-route eco-final eco-route-timing eco-gds
eco-place: $(ECO_PNR_DIR)/eco_place.odb
eco-route: $(ECO_PNR_DIR)/route_eco.odb
eco-final: $(ECO_PNR_DIR)/final.odb
eco-route-timing: $(ECO_PNR_DIR)/route_timing_ss.rpt $(ECO_PNR_DIR)/route_timing_ff.rpt
eco-gds: $(ECO_PNR_DIR)/final.gds

# Global-route overflow, measured as the 1.1 run records counted it: the global_route
# stage's settings, stopped after the first extra iteration (tools/overflow_map.tcl). For
# 1.1 on the database that entered its global route, and for 1.1 and the ECO on their final
# databases with the signal wires taken off in the session.
OVERFLOW_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) SMR_SDC=$(PNR_SDC) laypnr -threads $(PNR_THREADS) -exit

$(PNR_DIR)/overflow_global_route.rpt: tools/overflow_map.tcl flow/corners.tcl $(PNR_DIR)/cts_repair.odb
	PNR_DIR=$(PNR_DIR) PNR_FROM=cts_repair OVERFLOW_REPORT=$@.tmp $(OVERFLOW_RUN) \
	  -log $(PNR_DIR)/overflow_global_route.log tools/overflow_map.tcl > /dev/null
	mv $@.tmp $@

$(PNR_DIR)/overflow_final.rpt: tools/overflow_map.tcl flow/corners.tcl $(PNR_DIR)/final.odb
	PNR_DIR=$(PNR_DIR) PNR_FROM=final OVERFLOW_REPORT=$@.tmp $(OVERFLOW_RUN) \
	  -log $(PNR_DIR)/overflow_final.log tools/overflow_map.tcl > /dev/null
	mv $@.tmp $@

$(ECO_PNR_DIR)/overflow_final.rpt: tools/overflow_map.tcl flow/corners.tcl $(ECO_PNR_DIR)/final.odb
	PNR_DIR=$(ECO_PNR_DIR) PNR_FROM=final OVERFLOW_REPORT=$@.tmp $(OVERFLOW_RUN) \
	  -log $(ECO_PNR_DIR)/overflow_final.log tools/overflow_map.tcl > /dev/null
	mv $@.tmp $@

# The total of the router's congestion table in a log, against a limit
ECO_MAX_OVERFLOW := 107
overflow_total = awk -v limit=$(1) -v what=$(2) '/GRT-0096\] Final congestion report/ { table = 1 } \
  table && $$1 == "Total" { tracks = $$NF; found = 1; table = 0 } \
  END { if (!found) { print "overflow: FAIL no congestion table in the log"; exit 1 } \
  if (tracks > limit) { print "overflow: FAIL " what " " tracks " tracks, over " limit; exit 1 } \
  print "overflow: " what " " tracks " tracks, limit " limit }'

# 1.1 located, then the ECO against 1.1's 107 tracks, with no new cell near an overflowing
# edge and no net that the ECO routed through one. Each check fails on its bad input.
.PHONY: eco-overflow pnr-overflow-map
pnr-overflow-map: $(PNR_DIR)/overflow_global_route.rpt $(PNR_DIR)/overflow_final.rpt
	$(call overflow_total,1000000,1.1-global-route) $(PNR_DIR)/overflow_global_route.log
	grep -A 11 'GRT-0096' $(PNR_DIR)/overflow_global_route.log | tail -n 10
	python3 scripts/overflow_where.py --expect-overflow --report $(PNR_DIR)/overflow_global_route.rpt --def $(PNR_DIR)/cts_repair.def
	$(call overflow_total,1000000,1.1-final) $(PNR_DIR)/overflow_final.log

eco-overflow: pnr-overflow-map $(ECO_PNR_DIR)/overflow_final.rpt $(ECO_PNR_DIR)/eco_route.odb
	$(call overflow_total,$(ECO_MAX_OVERFLOW),ECO-final) $(ECO_PNR_DIR)/overflow_final.log
	python3 scripts/overflow_where.py --report $(ECO_PNR_DIR)/overflow_final.rpt --def $(ECO_PNR_DIR)/final.def \
	  --start $(PNR_DIR)/final.def --nets $(ECO_PNR_DIR)/route_nets.txt --keep-out
	printf '%s\n' '[INFO GRT-0096] Final congestion report:' 'Total 1540487 9342 0.61% 0 / 0 / 108' \
	  > $(ECO_PNR_DIR)/overflow_negative.log
	! $(call overflow_total,$(ECO_MAX_OVERFLOW),negative) $(ECO_PNR_DIR)/overflow_negative.log
	@echo "overflow: fails on 108 tracks, as it must"
	grep -o -m 1 'net:[^ ]*' $(PNR_DIR)/overflow_global_route.rpt | cut -c 5- > $(ECO_PNR_DIR)/overflow_net_negative.txt
	! python3 scripts/overflow_where.py --report $(PNR_DIR)/overflow_global_route.rpt --def $(PNR_DIR)/cts_repair.def \
	  --nets $(ECO_PNR_DIR)/overflow_net_negative.txt --keep-out > $(ECO_PNR_DIR)/overflow_net_negative.log 2>&1
	grep -q 'FAIL new cells or named nets' $(ECO_PNR_DIR)/overflow_net_negative.log
	@echo "overflow: fails on a net through an overflowing edge, as it must"
