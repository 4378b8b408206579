#!/bin/sh
# Four-state run of the testbench in Poppy: no control output may be unknown after reset.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$build"
cd "$root" || exit 1

list="$build/files.f"
{
  ls macros/*.v
  ls tb/cells/*.v
  echo rtl/smr_pkg.sv
  ls rtl/*.sv | grep -v '/smr_pkg.sv$'
  ls model/*.sv
  ls tb/*.sv
} > "$list"

poppy sim -f "$list" --top smr_tb +test=xcheck +period_ns=0.941 > "$build/xcheck.log" 2>&1
status=$?
tail -3 "$build/xcheck.log"
last=$(grep -v '^- ' "$build/xcheck.log" | grep -v '^\s*$' | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'rror' "$build/xcheck.log"; then
  echo "xcheck PASS"
  exit 0
fi
echo "xcheck FAIL (exit $status, see $build/xcheck.log)"
exit 1
