#!/bin/sh
# Four-state Icarus simulation of rre_top: fails if a control output is X or Z after reset
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"
command -v python3 >/dev/null 2>&1 || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# the clock gate is a kit cell, so its model comes from the kit
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || fail "missing $cells"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rre_top.json'))['files']))") ||
  fail "cannot read designs/rre_top.json"
for file in $files sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv tb/xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

out=build/xcheck
mkdir -p "$out"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files "$cells" sim/fakeregfile_128x64.sv \
  sim/fakeregfile_64x64.sv tb/xcheck_tb.sv > "$out/compile.log" 2>&1 ||
  { cat "$out/compile.log" >&2; fail "compile failed"; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { cat "$out/run.log" >&2; fail "simulation failed"; }
cat "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log" || fail "unknown control output or no verdict"
echo "xcheck: PASS"
