#!/bin/bash
# Mutants of the counter hold: each line of the list is applied with sed to a copy of the
# patched sources, then the unit bench and the bench runs that touch the hold run on it.
# Usage: hold_mutants.sh PATCHED_SOURCE MUTANT_LIST OUT_DIR
set -u

source=$(cd "$1" && pwd)
list=$2
out=$3
runs=${HOLD_MUTANT_RUNS:-"faults counters restart resets"}
parallel=${HOLD_MUTANT_JOBS:-2}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$source/design.json")

# Builds without optimization take a third of the time, and the runs are still short. Width
# warnings stop no build, since a mutant of a width is meant to have them.
unoptimized="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

mkdir -p "$out"
out=$(cd "$out" && pwd)
: > "$out/results.txt"

# One mutant: its verdict line goes to results.txt. The unmutated copy runs as "none".
run_mutant() {
  local name=$1
  local script=$2
  local dir="$out/$name"
  local unit
  local bench
  local failed_runs
  local status
  rm -rf "$dir"
  mkdir -p "$dir/src/tests"
  cp -r "$source/rtl" "$source/tb" "$source/model" "$source/macros" "$dir/src/"
  cp "$source/tests/run_bench.sh" "$dir/src/tests/"
  if [ "$name" != none ]; then
    sed -e "$script" "$source/rtl/smr_regs.sv" > "$dir/src/rtl/smr_regs.sv"
    if cmp -s "$source/rtl/smr_regs.sv" "$dir/src/rtl/smr_regs.sv"; then
      echo "$name ERROR the script changes nothing" >> "$out/results.txt"
      return
    fi
    diff "$source/rtl/smr_regs.sv" "$dir/src/rtl/smr_regs.sv" > "$dir/change.diff"
  fi

  # unit bench
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 1 --top-module counters_unit_tb -o counters_unit_tb \
      -MAKEFLAGS "$unoptimized" --Mdir "$dir/unit" "$dir/src/rtl/smr_sync.sv" "$dir/src/rtl/smr_regs.sv" \
      "$dir/src/tb/counters_unit_tb.sv" > "$dir/unit_build.log" 2>&1; then
    echo "$name ERROR the unit bench does not build" >> "$out/results.txt"
    return
  fi
  if timeout 600 "$dir/unit/counters_unit_tb" > "$dir/unit.log" 2>&1 && grep -q '^counters unit: PASS' "$dir/unit.log"; then
    unit=pass
  else
    unit=FAIL
  fi

  # Bench runs, judged as the run script judges them. A build failure is no kill.
  (
    cd "$dir/src" || exit 1
    files="macros/*.v tb/cells/*.v rtl/smr_pkg.sv $(ls rtl/*.sv | grep -v '/smr_pkg.sv$') model/*.sv tb/*.sv"
    verilator --binary --timing -Wno-fatal -j 2 --top-module smr_tb --Mdir "$dir/bench" -o smr_tb \
      -MAKEFLAGS "$unoptimized" $files > "$dir/bench_build.log" 2>&1
  ) || {
    echo "$name ERROR the bench does not build" >> "$out/results.txt"
    return
  }
  failed_runs=""
  for run in $runs; do
    (cd "$dir/src" && timeout 900 "$dir/bench/smr_tb" +test="$run" +verilator+error+limit+50 +period_ns="$period") \
      > "$dir/run_$run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$dir/run_$run.log" | tail -1)" != "BENCH PASS" ] || \
        grep -q -e '%Error' -e 'BENCH FAIL' "$dir/run_$run.log"; then
      failed_runs="$failed_runs,$run"
    fi
  done
  failed_runs=${failed_runs#,}
  bench=${failed_runs:-pass}

  if [ "$unit" = pass ] && [ "$bench" = pass ]; then
    echo "$name survived unit=$unit bench=$bench" >> "$out/results.txt"
  else
    echo "$name killed unit=$unit bench=$bench" >> "$out/results.txt"
  fi
}

jobs_running=0
start() {
  run_mutant "$1" "$2" &
  jobs_running=$((jobs_running + 1))
  if [ "$jobs_running" -ge "$parallel" ]; then
    wait -n
    jobs_running=$((jobs_running - 1))
  fi
}

start none ""
while IFS="$(printf '\t')" read -r name script; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  start "$name" "$script"
done < "$list"
wait

# the table, in the list's order
status=0
grep '^none ' "$out/results.txt" | grep -q 'survived' || { echo "the unmutated copy fails"; status=1; }
printf '%-30s %-9s %-6s %s\n' mutant verdict unit "bench runs failed"
grep -v -e '^#' -e '^$' "$list" | cut -f 1 | while read -r name; do
  line=$(grep "^$name " "$out/results.txt")
  verdict=$(echo "$line" | awk '{print $2}')
  unit=$(echo "$line" | sed -n 's/.*unit=\([^ ]*\).*/\1/p')
  bench=$(echo "$line" | sed -n 's/.*bench=\([^ ]*\).*/\1/p')
  printf '%-30s %-9s %-6s %s\n' "$name" "${verdict:-missing}" "${unit:--}" "${bench:--}"
done | tee "$out/table.txt"
total=$(wc -l < "$out/table.txt")
killed=$(grep -c ' killed ' "$out/table.txt")
echo "$killed of $total mutants killed"
[ "$killed" -eq "$total" ] || status=1
exit $status
