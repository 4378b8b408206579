#!/bin/sh
# Shift a random pattern through every scan chain of a gate-level netlist
set -u

if [ $# -ne 2 ]; then
  echo "usage: scan_shift.sh NETLIST WORK_DIR"
  exit 1
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "scan: no netlist $netlist"
  exit 1
fi

# Cell models from the slow-corner Liberty. It has no model of the clock
# gate, which comes from the testbench's own cell folder.
cells="$work/cells.v"
if [ ! -f "$cells" ]; then
  libs="$work/lib"
  mkdir -p "$libs"
  reads=""
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
      zcat "$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz" > "$libs/$group.lib" || exit 1
      reads="$reads read_liberty -ignore_miss_func $libs/$group.lib;"
    done
    reads="$reads read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib;"
  done
  yosys -q -p "$reads write_verilog -noattr $cells.tmp" > "$work/cells.log" 2>&1 || { echo "scan: cell models failed, see $work/cells.log"; exit 1; }
  mv "$cells.tmp" "$cells"
fi

# Chains as stitched
python3 "$root/scripts/scan_chains.py" trace "$netlist" "$work/chains.json" || exit 1
scan_flops=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['scan_flops'])" "$work/chains.json")

# Build and shift
rm -rf "$work/obj"
verilator --binary --timing --top-module scan_shift_tb --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -j 4 --build-jobs 4 -Mdir "$work/obj" \
  "$cells" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" "$root"/macros/*.v "$netlist" "$root/scripts/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || { echo "scan: simulator build failed, see $work/build.log"; exit 1; }
cycles=$((scan_flops + 256))
"$work/obj/Vscan_shift_tb" +cycles=$cycles +seed=${SCAN_SEED:-1} +verilator+rand+reset+2 > "$work/stream.txt" \
  || { echo "scan: simulation failed"; exit 1; }

python3 "$root/scripts/scan_chains.py" check "$work/chains.json" "$work/stream.txt"
