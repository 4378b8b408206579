#!/bin/sh
# Shift a random pattern through every scan chain of a gate-level netlist
set -u

if [ $# -ne 2 ]; then
  echo "usage: scan_shift.sh NETLIST WORK_DIR (SCAN_SHIFT_SIM names the simulator hook)"
  exit 1
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
simulate=${SCAN_SHIFT_SIM:-}
if [ -z "$simulate" ] || [ ! -f "$simulate" ]; then
  echo "scan: FAIL no simulator hook (SCAN_SHIFT_SIM='$simulate')"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "scan: FAIL no netlist $netlist"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/chains.json" "$work/stream.txt"

# Cell models
# The kit has functional models of its RVT cells only, with the fill cells as
# empty modules. The LVT and SLVT cells have the same functions, so their
# models are the RVT ones renamed.
models="$platform/verilog/stdcell"
cells="$work/cells"
rm -rf "$cells"
mkdir -p "$cells"
for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v"; do
  [ -f "$file" ] || { echo "scan: FAIL no cell models in $models"; exit 1; }
  name=$(basename "$file")
  cp "$file" "$cells/$name"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$file" > "$cells/$vt.$name"
  done
done

# Chains as stitched
# The simulation runs even when the trace fails, so that a fault is seen from
# both sides. Without a trace there is nothing to compare with.
python3 "$root/scripts/scan_chains.py" trace "$netlist" "$work/chains.json"
traced=$?
if [ ! -f "$work/chains.json" ]; then
  exit 1
fi
scan_flops=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['scan_flops'])" "$work/chains.json")

# Shift
list="$work/files.f"
{
  ls "$cells"/*.v
  ls "$root"/macros/*.v
  echo "$netlist"
  echo "$root/scripts/scan_shift_tb.sv"
} > "$list"
cycles=$((scan_flops + 256))
sh "$simulate" "$list" "$work/stream.txt" +cycles=$cycles +seed=${SCAN_SEED:-1}
simulated=$?
if [ $simulated -ne 0 ]; then
  tail -5 "$work/stream.txt"
  echo "scan: FAIL simulation ended with status $simulated, see $work/stream.txt"
  exit 1
fi

python3 "$root/scripts/scan_chains.py" check "$work/chains.json" "$work/stream.txt"
checked=$?
if [ $traced -ne 0 ] || [ $checked -ne 0 ]; then
  exit 1
fi
