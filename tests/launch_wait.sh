#!/usr/bin/env bash
# Waiting launch timing check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
out=build/launch_wait
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "launch_wait: $*"
  echo "LAUNCH WAIT FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$cells" ] || fail "cell models not found at $cells"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/asu_top.json'))['files']))") \
  || fail "cannot read the RTL list of designs/asu_top.json"
for file in $rtl sim/fakeram_256x128.sv sim/fakeram7_64x28.sv tests/launch_wait_tb.sv; do
  [ -s "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -f "$out/sim" "$out/run.log"

echo "launch_wait: compiling with iverilog"
iverilog -g2012 -gno-assertions -o "$out/sim" -s asu_launch_wait_tb \
  tests/launch_wait_tb.sv $rtl sim/fakeram_256x128.sv sim/fakeram7_64x28.sv "$cells" \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed"; }

# Run and judge the last line
echo "launch_wait: running four phases"
set +e
timeout 300 vvp -n "$out/sim" +period_ns=0.8889 "$@" >"$out/run.log" 2>&1
status=$?
set -e
grep -E "^(phase|BENCH)" "$out/run.log" || true
[ $status = 0 ] || fail "simulation ended with status $status"
last=$(grep -vE '^(VCD|.*\$finish called)' "$out/run.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS"
grep -q "BENCH FAIL" "$out/run.log" && fail "the run printed BENCH FAIL"
echo "LAUNCH WAIT PASS"
