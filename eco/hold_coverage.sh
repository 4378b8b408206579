#!/bin/bash
# Coverage of the counter hold's lines over every run of the patched bench, then with the
# register file's unit bench added. Only the bench's figures must reach every point.
# Usage: hold_coverage.sh PATCHED_SOURCE RTL_PATCH OUT_DIR
set -u

source=$(cd "$1" && pwd)
patch=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
out=$3
mkdir -p "$out"
out=$(cd "$out" && pwd)
script=$(cd "$(dirname "$0")" && pwd)/hold_coverage.py
coverage="--coverage-line --coverage-toggle --coverage-expr"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$source/design.json")
runs=$(python3 -c 'import json, sys; print(" ".join(p.split("=", 1)[1] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$source/design.json")
rm -f "$out"/*.dat

cd "$source" || exit 1

# bench, with the run script's file order
files="macros/*.v tb/cells/*.v rtl/smr_pkg.sv $(ls rtl/*.sv | grep -v '/smr_pkg.sv$') model/*.sv tb/*.sv"
if ! verilator --binary --timing -Wno-fatal -j 2 $coverage --top-module smr_tb --Mdir "$out/bench" -o smr_tb $files \
    > "$out/bench_build.log" 2>&1; then
  tail -20 "$out/bench_build.log"
  echo "bench build failed"
  exit 1
fi

# four runs at a time
status=0
set -- $runs
while [ $# -gt 0 ]; do
  batch=""
  for run in "$@"; do
    [ "$(echo "$batch" | wc -w)" -ge 4 ] && break
    batch="$batch $run"
    shift
  done
  for run in $batch; do
    "$out/bench/smr_tb" +test="$run" +period_ns="$period" +verilator+coverage+file+"$out/run_$run.dat" \
      > "$out/run_$run.log" 2>&1 &
  done
  wait
  for run in $batch; do
    if [ "$(grep -v '^- ' "$out/run_$run.log" | tail -1)" != "BENCH PASS" ]; then
      echo "run $run: FAIL"
      status=1
    fi
  done
done
[ $status -eq 0 ] || exit 1

# unit bench
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 $coverage --top-module counters_unit_tb -o counters_unit_tb \
    --Mdir "$out/unit" rtl/smr_sync.sv rtl/smr_regs.sv tb/counters_unit_tb.sv > "$out/unit_build.log" 2>&1; then
  tail -20 "$out/unit_build.log"
  echo "unit bench build failed"
  exit 1
fi
"$out/unit/counters_unit_tb" +verilator+coverage+file+"$out/unit.dat" > "$out/unit.log" 2>&1 || { echo "unit bench: FAIL"; exit 1; }

verilator_coverage --write "$out/bench.dat" "$out"/run_*.dat > /dev/null || exit 1
verilator_coverage --write "$out/bench_and_unit.dat" "$out"/run_*.dat "$out/unit.dat" > /dev/null || exit 1

echo "bench runs: $runs"
python3 "$script" --patch "$patch" --coverage "$out/bench.dat" || status=1
echo
echo "bench and unit bench:"
python3 "$script" --patch "$patch" --coverage "$out/bench_and_unit.dat" --require none > "$out/bench_and_unit.txt"
grep -E -e '^(line|branch|expr|toggle) ' -e '^MISS' "$out/bench_and_unit.txt"

# The xcheck run alone writes no CTRL and clears no counter, so the check must fail on it.
echo
if python3 "$script" --patch "$patch" --coverage "$out/run_xcheck.dat" > "$out/negative.txt"; then
  echo "coverage check passes on the xcheck run alone"
  status=1
else
  grep -e '^MISS line' -e '^MISS branch' "$out/negative.txt"
  echo "coverage check: fails on the xcheck run alone, as it must"
fi
exit $status
