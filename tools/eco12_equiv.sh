#!/bin/bash
# Release 1.2 ECO netlist against the patched RTL, and against the resynthesized netlist at cut points
set -u
export TMPDIR=/tmp

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD OUT (BUILD is the build folder of a 1.2 checkout)"
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd -P)
build=$(readlink -f "$1")
mkdir -p "$2" || exit 1
out=$(readlink -f "$2")

fail() {
  echo "eco12 equiv: FAIL $*"
  exit 1
}

# Inputs
sources=$build/eco/src
netlist=$build/smr/eco/final.v
resynth=$build/smr/eco_synth/smr.v
stages=$build/smr/eco_synth/stages
bad_case=$project/tests/cases/eco12_crc_gate_inverted.sed
for input in "$sources/design.json" "$netlist" "$resynth" "$stages" "$bad_case"; do
  [ -e "$input" ] || fail "missing $input"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
synth_libs=$(for vt in LVT RVT SLVT; do ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*; done)
cell_libs=$(printf '%s\n' $synth_libs | grep -v _SEQ_)
macro_libs=$(for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do echo "$lib_dir/$macro.lib"; done)
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$sources") \
  || fail "cannot read $sources/design.json"

# Netlist copies without scan outputs, and the bad copy
rm -rf "$out/eqcheck" "$out/abc"
mkdir -p "$out/eqcheck/in" "$out/abc"
sed -f "$bad_case" "$netlist" > "$out/bad.v"
! cmp -s "$netlist" "$out/bad.v" || fail "$bad_case changes nothing"
drop_scan_out() {
  perl -0pe 's/(module\s+smr\s*\()(.*?)(\);)/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . $3/se;
    s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$1wire$2 scan_out;/m' "$1" > "$2"
}
drop_scan_out "$netlist" "$out/eqcheck/in/eco.v"
drop_scan_out "$resynth" "$out/eqcheck/in/resynth.v"
drop_scan_out "$out/bad.v" "$out/eqcheck/in/bad.v"

# Reference from the patched sources
gatesyn ref --top smr $(printf -- '--lib %s ' $synth_libs $macro_libs) -G WINDOW=16 --remove-port scan_out \
  --findings "$out/eqcheck/in/ref.findings" -o "$out/eqcheck/in/ref.v" $files > "$out/eqcheck/ref.log" 2>&1 \
  || { tail -n 20 "$out/eqcheck/ref.log"; fail "reference"; }
cp -r "$stages" "$out/eqcheck/in/stages"

# eqcheck, one job a netlist. It refuses links and inputs in its own folder, so it runs
# in the real output folder with its inputs in in/.
liberty=$(printf "'%s', " $synth_libs $macro_libs)
eqcheck_run() {
  cat > "$out/eqcheck/$1.yaml" <<YAML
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
  local code
  (cd "$out/eqcheck" && eqcheck --config "$1.yaml" > "$1.out" 2>&1)
  code=$?
  echo "$2 netlist against the patched RTL: exit $code, $(grep -ho 'Verdict: [A-Z]*' "$out/eqcheck/$1.out" | head -n 1 | cut -c 10-)"
  return $code
}

status=0
eqcheck_run eco ECO || status=1
eqcheck_run resynth resynthesized || status=1
# Exit 2, no answer, also fails: only exit 0 passes
eqcheck_run bad "bad ECO" && { echo "MISS the RTL check passed a changed CRC gate"; status=1; }

# ABC on the netlists cut at every register, clock gate and macro. The flops are replaced
# by a black box of their next state (the scan multiplexer kept), so that each cut point
# of one netlist meets the one of the same instance name in the other.
cat > "$out/abc/cut_cells.v" <<'VERILOG'
(* blackbox *)
module cut_flop (input CLK, input D, output QN);
endmodule

(* blackbox *)
module cut_flop_asr (input CLK, input D, input RESETN, input SETN, output QN);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output QN);
  cut_flop_asr state (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule
VERILOG
for flop in DFFHQNx1_ASAP7_75t_{R,L,SL}; do
  printf '\nmodule %s (input CLK, input D, output QN);\n  cut_flop state (.CLK(CLK), .D(D), .QN(QN));\nendmodule\n' \
    "$flop" >> "$out/abc/cut_cells.v"
done
for flop in SDFHx1_ASAP7_75t_{R,L,SL} SDFHx2_ASAP7_75t_SL; do
  printf '\nmodule %s (input CLK, input D, input SE, input SI, output QN);\n  cut_flop state (.CLK(CLK), .D(SE ? SI : D), .QN(QN));\nendmodule\n' \
    "$flop" >> "$out/abc/cut_cells.v"
done

write_aig() {
  {
    printf 'read_liberty -ignore_miss_func %s\n' $cell_libs
    printf 'read_liberty -lib %s\n' $macro_libs
    echo "read_verilog $out/abc/cut_cells.v"
    echo "read_verilog $2"
    echo "delete t:TAPCELL* t:FILLER* t:DECAP*"
    echo "hierarchy -top smr"
    # Tied before flattening, since afterwards connect drops the buffered copies of scan_en
    echo "cd smr"
    echo "delete -port scan_en scan_out"
    echo "connect -set scan_en 1'b0"
    echo "cd .."
    echo "flatten -noscopeinfo"
    echo "expose -evert t:cut_flop t:cut_flop_asr t:ICGx1_ASAP7_75t_R t:fakeram_256x64 t:fakeregfile_128x64 t:fakeregfile_64x64"
    # An undriven net would become a free input of the AIGER, so it stops the run
    echo "check -assert"
    echo "setundef -zero"
    echo "opt_clean"
    echo "aigmap"
    echo "write_aiger -symbols $out/abc/$1.aig"
  } > "$out/abc/$1.ys"
  yosys -q -l "$out/abc/$1.yosys.log" "$out/abc/$1.ys" > /dev/null 2>&1 \
    || { grep -i -m 5 'error' "$out/abc/$1.yosys.log"; fail "AIGER of $1"; }
}
write_aig eco "$netlist"
write_aig resynth "$resynth"
write_aig bad "$out/bad.v"

abc_cec() {
  (cd "$out/abc" && yosys-abc -c "cec $1.aig resynth.aig" > "cec_$1.log" 2>&1)
  echo "$2 netlist against the resynthesized netlist: $(grep -h -e 'Networks' -e 'UNDECIDED' -e 'failed' "$out/abc/cec_$1.log" | head -n 1)"
}
abc_cec eco ECO
grep -q '^Networks are equivalent' "$out/abc/cec_eco.log" || status=1
abc_cec bad "bad ECO"
grep -q 'NOT EQUIVALENT' "$out/abc/cec_bad.log" || { echo "MISS the cut-point check did not find a changed CRC gate"; status=1; }

if [ $status -ne 0 ]; then
  fail "see $out"
fi
echo "eco12 equiv: PASS"
