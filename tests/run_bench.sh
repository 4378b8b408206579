#!/bin/sh
# Builds the testbench once with Verilator and runs every run of it.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
runs=${BENCH_RUNS:-"workload latency slow skew faults resets offsets drain restart mixed xcheck counters"}
period=${BENCH_PERIOD_NS:-0.941}

mkdir -p "$build"
cd "$root" || exit 1

# packages first, then the bench top's parts
files="macros/*.v tb/cells/*.v rtl/smr_pkg.sv $(ls rtl/*.sv | grep -v '/smr_pkg.sv$') model/*.sv tb/*.sv"

echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -j 2 --top-module smr_tb \
    --Mdir "$build/obj" -o smr_tb $files > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
total=0
for run in $runs; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/smr_tb" +test="$run" +verilator+error+limit+50 +period_ns="$period" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-10s PASS  %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL  %6.2f s  %s\n' "$run" "$seconds" "$(grep -m1 -e '%Error' -e 'BENCH FAIL' "$log")"
  fi
  grep -e '^FIGURE' -e '^throughput' "$log"
done

echo "$passed passed, $failed failed, $(printf '%.1f' "$total") s in the runs"
[ $failed -eq 0 ]
