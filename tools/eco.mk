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

# Global-route overflow of the ECO's routing, from the router's final congestion table
# of the last pass, against the 107 tracks that the 1.1 run records gave. The check must
# fail on a table over the limit.
ECO_MAX_OVERFLOW := 107
eco_overflow = awk -v limit=$(ECO_MAX_OVERFLOW) '/GRT-0096\] Final congestion report/ { table = 1 } \
  table && $$1 == "Total" { tracks = $$NF; found = 1; table = 0 } \
  END { if (!found) { print "overflow: FAIL no final congestion table in the log"; exit 1 } \
  if (tracks > limit) { print "overflow: FAIL " tracks " tracks, over " limit; exit 1 } \
  print "overflow: PASS " tracks " tracks at the end of the ECO global route, limit " limit }'

.PHONY: eco-overflow
eco-overflow: $(ECO_PNR_DIR)/eco_route.odb
	$(eco_overflow) $$(ls $(ECO_PNR_DIR)/route_held_*.log | sort -V | tail -n 1)
	printf '%s\n' '[INFO GRT-0096] Final congestion report:' 'Total 1540487 9342 0.61% 0 / 0 / 108' \
	  > $(ECO_PNR_DIR)/overflow_negative.log
	! $(eco_overflow) $(ECO_PNR_DIR)/overflow_negative.log
	@echo "overflow: fails on 108 tracks, as it must"
