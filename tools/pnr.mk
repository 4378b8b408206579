# Floorplan through placement with laypnr

PNR_DIR ?= build/smr/pnr
PNR_NETLIST ?= build/smr/synth/smr.v
PNR_SDC ?= constraints/smr_func.sdc
# Fixed, because placement and repair results move with the thread count
PNR_THREADS := 8
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_COMMON := flow/setup.tcl $(wildcard constraints/*.sdc)

PNR_RUN = env PLATFORM_DIR=$(PNR_PLATFORM) PNR_DIR=$(PNR_DIR) SMR_NETLIST=$(PNR_NETLIST) SMR_SDC=$(PNR_SDC) \
  laypnr -threads $(PNR_THREADS) -exit

$(PNR_DIR)/floorplan.odb: flow/floorplan.tcl flow/pdn.tcl $(PNR_COMMON) $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(PNR_DIR)/irdrop.log: flow/irdrop.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb
	PNR_FROM=floorplan $(PNR_RUN) -log $@.tmp flow/irdrop.tcl > /dev/null
	mv $@.tmp $@
	grep '^drop:' $@

$(PNR_DIR)/scan_swap.odb: flow/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb
	PNR_FROM=floorplan $(PNR_RUN) -log $(PNR_DIR)/scan_swap.log flow/scan_swap.tcl > /dev/null

$(PNR_DIR)/global_place.odb: flow/global_place.tcl $(PNR_COMMON) $(PNR_DIR)/scan_swap.odb
	PNR_FROM=scan_swap $(PNR_RUN) -log $(PNR_DIR)/global_place.log flow/global_place.tcl > /dev/null

$(PNR_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(PNR_COMMON) $(PNR_DIR)/global_place.odb
	PNR_FROM=global_place $(PNR_RUN) -log $(PNR_DIR)/scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(PNR_DIR)/detail_place.odb: flow/detail_place.tcl $(PNR_COMMON) $(PNR_DIR)/scan_stitch.odb
	PNR_FROM=scan_stitch $(PNR_RUN) -log $(PNR_DIR)/detail_place.log flow/detail_place.tcl > /dev/null

$(PNR_DIR)/repair.odb: flow/repair.tcl $(PNR_COMMON) $(PNR_DIR)/detail_place.odb
	PNR_FROM=detail_place $(PNR_RUN) -log $(PNR_DIR)/repair.log flow/repair.tcl > /dev/null

$(PNR_DIR)/timing.rpt: flow/timing_report.tcl $(PNR_COMMON) $(PNR_DIR)/repair.odb
	PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/timing.log flow/timing_report.tcl > /dev/null
	grep '^timing:' $@

# The picture comes from the open tools, since laypnr draws none
doc/smr_placed.png: flow/picture.py $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) $(PYTHON_EXE) flow/picture.py $(PNR_DIR)/repair.def $@

.PHONY: pnr-floorplan pnr-irdrop pnr-place pnr-timing pnr-check pnr-picture pnr-early
pnr-floorplan: $(PNR_DIR)/floorplan.odb
pnr-irdrop: $(PNR_DIR)/irdrop.log
pnr-place: $(PNR_DIR)/repair.odb
pnr-timing: $(PNR_DIR)/timing.rpt
pnr-picture: doc/smr_placed.png
pnr-check: $(PNR_DIR)/repair.odb
	PLATFORM_DIR=$(PNR_PLATFORM) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/repair.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed layout, judged before routing
pnr-early: $(PNR_DIR)/repair.odb
	signoff run signoff/smr.toml --early $(PNR_DIR)/repair.def --out build/signoff/early

# Stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply pin, in each mode
$(PNR_DIR)/gate.log: flow/gate_checks.tcl $(PNR_COMMON) $(PNR_DIR)/repair.odb
	rm -f $@
	for mode in func shift; do \
	  GATE_MODE=$$mode PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/gate_$$mode.log flow/gate_checks.tcl > /dev/null; \
	  grep '^gate:' $(PNR_DIR)/gate_$$mode.log | tee -a $@.tmp; \
	  grep -q '^gate: PASS' $(PNR_DIR)/gate_$$mode.log || exit 1; \
	done
	mv $@.tmp $@

# The placed netlist with its scan chains, for the equivalence check
$(PNR_DIR)/placed.v: flow/write_netlist.tcl $(PNR_DIR)/repair.odb
	PNR_FROM=repair $(PNR_RUN) -log $(PNR_DIR)/placed_netlist.log flow/write_netlist.tcl > /dev/null

.PHONY: pnr-gate pnr-netlist
pnr-gate: $(PNR_DIR)/gate.log
pnr-netlist: $(PNR_DIR)/placed.v

# The gate must fail on a constraint that names a port the design lacks
.PHONY: pnr-gate-negative
pnr-gate-negative: $(PNR_DIR)/repair.odb
	! GATE_MODE=func GATE_SDC=tests/cases/stray_port.sdc PNR_FROM=repair \
	  $(PNR_RUN) -log $(PNR_DIR)/gate_negative.log flow/gate_checks.tcl > /dev/null
	grep -q "port 'no_such_port' not found" $(PNR_DIR)/gate_negative.log
	@echo "gate: fails on a stray port, as it must"
