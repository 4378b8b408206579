#!/bin/sh
# Builds the link recovery and response-port bench at WINDOW 16 and 6 and runs its tests.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FAULT_BENCH_BUILD:-$root/build/fault_tb}
runs16=${FAULT_BENCH_RUNS:-"nak_chain nak_lost_request nak_after_timeout nak_after_shadow drain_lane_reset drain_lane_reset_long drain_dead_link drain_lanes_never_lock drain_lane_held_reset drain_lane_held_stopped resp_port_gap"}
runs6=${FAULT_BENCH_RUNS6:-"nak_chain nak_lost_request nak_after_timeout nak_after_shadow drain_lane_held_reset drain_lane_held_stopped"}

mkdir -p "$build"
cd "$root" || exit 1

# the parts this bench instantiates, without the top-level bench
files="macros/*.v tb/cells/*.v rtl/smr_pkg.sv $(ls rtl/*.sv | grep -v '/smr_pkg.sv$') model/smr_ref.sv
  tb/smr_link_pkg.sv tb/smr_tb_clocks.sv tb/smr_tb_device.sv tb/smr_tb_driver.sv tb/smr_tb_monitor.sv
  tb/smr_tb_ring.sv tb/smr_tb_scoreboard.sv tb/smr_fault_tb.sv"

for window in 16 6; do
  echo "building WINDOW $window in $build/w$window"
  mkdir -p "$build/w$window"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module smr_fault_tb -GWINDOW=$window \
      --Mdir "$build/w$window/obj" -o smr_fault_tb $files > "$build/w$window/build.log" 2>&1; then
    tail -20 "$build/w$window/build.log"
    echo "build failed"
    exit 1
  fi
done

passed=0
failed=0
total=0
for window in 16 6; do
  if [ "$window" = 16 ]; then runs=$runs16; else runs=$runs6; fi
  for run in $runs; do
    log="$build/w$window/$run.log"
    start=$(date +%s.%N)
    timeout 120 "$build/w$window/obj/smr_fault_tb" +test="$run" +verilator+error+limit+1000 > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    name="$run/w$window"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      printf '%-28s PASS  %6.2f s\n' "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 -e '%Error' -e 'BENCH FAIL' "$log")"
    fi
    grep '^FIGURE' "$log"
  done
done

echo "$passed passed, $failed failed, $(printf '%.1f' "$total") s in the runs"
[ $failed -eq 0 ]
