#!/bin/bash
# Release 2.1 equivalence reference and ECO netlist against the patched RTL, each with a bad copy
set -u
export TMPDIR=/tmp

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 BUILD OUT [NETLIST BAD_CASE] (BUILD is the build folder; NETLIST defaults to the ECO netlist)"
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd -P)
build=$(readlink -f "$1")
mkdir -p "$2" || exit 1
out=$(readlink -f "$2")

fail() {
  echo "eco21 equiv: FAIL $*"
  exit 1
}

# Inputs
sources=$build/eco/src
reference=$build/smr/eco_ref/smr.v
stages=$build/smr/eco_synth/stages
reference_bad_case=$project/tests/cases/eco21_reference_hold_toggles.sed
netlist=${3:-$build/smr/eco/final.v}
bad_case=${4:-$project/tests/cases/eco21_patch_gate_changed.sed}
for input in "$sources/design.json" "$reference" "$stages" "$reference_bad_case" "$netlist" "$bad_case"; do
  [ -e "$input" ] || fail "missing $input"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
synth_libs=$(for vt in LVT RVT SLVT; do ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*; done)
macro_libs=$(for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do echo "$lib_dir/$macro.lib"; done)
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$sources") \
  || fail "cannot read $sources/design.json"

# Netlist copies without scan outputs, and the bad copies
rm -rf "$out/in"
mkdir -p "$out/in"
sed -f "$reference_bad_case" "$reference" > "$out/reference_bad.v"
! cmp -s "$reference" "$out/reference_bad.v" || fail "$reference_bad_case changes nothing"
sed -f "$bad_case" "$netlist" > "$out/eco_bad.v"
! cmp -s "$netlist" "$out/eco_bad.v" || fail "$bad_case changes nothing"
drop_scan_out() {
  perl -0pe 's/(module\s+smr\s*\()(.*?)(\);)/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . $3/se;
    s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' "$1" > "$2"
}
# The hold register of the ECO netlist is a spare flop under its spare name. The copies give
# it the register's name, so that eqcheck can pair it; without that it finds no relation
# between the registers and gives no answer. Instance names carry no function.
used=$(dirname "$netlist")/spares_used.txt
[ -e "$used" ] || used=$build/smr/eco/spares_used.txt
hold_flop=$(grep -m 1 '_sdff$' "$used") || fail "no spare flop in $used"
rename_hold() {
  HOLD_FLOP=$hold_flop perl -pe 's/^( *SDFHx1_ASAP7_75t_R) \Q$ENV{HOLD_FLOP}\E \(/$1 \\u_regs.counters_hold\$_DFFE_PP_  (/' \
    "$1" > "$1.renamed"
  grep -q '^ *SDFHx1_ASAP7_75t_R \\u_regs\.counters_hold\$_DFFE_PP_  (' "$1.renamed" || fail "$hold_flop not found in $1"
  mv "$1.renamed" "$1"
}
cp "$netlist" "$out/eco.v"
rename_hold "$out/eco.v"
rename_hold "$out/eco_bad.v"
drop_scan_out "$reference" "$out/in/reference.v"
drop_scan_out "$out/reference_bad.v" "$out/in/reference_bad.v"
drop_scan_out "$out/eco.v" "$out/in/eco.v"
drop_scan_out "$out/eco_bad.v" "$out/in/eco_bad.v"

# Reference from the patched sources
gatesyn ref --top smr $(printf -- '--lib %s ' $synth_libs $macro_libs) -G WINDOW=16 --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" $files > "$out/ref.log" 2>&1 \
  || { tail -n 20 "$out/ref.log"; fail "reference from the patched sources"; }
cp -r "$stages" "$out/in/stages"

# eqcheck, one job a netlist. It refuses links and inputs in its own folder, so it runs
# in the real output folder with its inputs in in/.
liberty=$(printf "'%s', " $synth_libs $macro_libs)
eqcheck_run() {
  cat > "$out/$1.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$1.v', 'in/ref.v.boxes']
verilog_design1_top: 'smr'
verilog_design2_top: 'smr'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: $1.json
log_file: $1.log
YAML
  local start=$SECONDS code
  (cd "$out" && eqcheck --config "$1.yaml" > "$1.out" 2>&1)
  code=$?
  echo "$2 against the patched RTL: exit $code, $(grep -ho 'Verdict: [A-Z-]*' "$out/$1.out" | head -n 1 | cut -c 10-), $((SECONDS - start)) s"
  return $code
}

# A bad copy must not pass, and it must be read: exit 1 (a difference) or 2 (no answer)
bad_run() {
  local code
  eqcheck_run "$1" "$2"
  code=$?
  case $code in
    0) echo "MISS the check passed the $2"; return 1 ;;
    1|2) return 0 ;;
    *) echo "MISS the check did not read the $2"; return 1 ;;
  esac
}

status=0
eqcheck_run reference "reference netlist" || status=1
bad_run reference_bad "bad reference netlist" || status=1
eqcheck_run eco "ECO netlist ($(basename "$netlist"))" || status=1
bad_run eco_bad "bad ECO netlist" || status=1

if [ $status -ne 0 ]; then
  fail "see $out"
fi
echo "eco21 equiv: PASS"
