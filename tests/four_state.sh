#!/usr/bin/env bash
# Four-state reset check in Icarus
# Assertions are left out because Icarus does not take concurrent SVA.
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
out=build/four_state
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/asu_top.json'))['files']))")

# Check the tools and inputs
command -v iverilog >/dev/null || { echo "four_state: iverilog not found"; exit 1; }
[ -f "$cells" ] || { echo "four_state: cell models not found at $cells"; exit 1; }

echo "four_state: compiling with iverilog"
iverilog -g2012 -gno-assertions -o "$out/sim" -s four_state_tb \
  tests/four_state_tb.sv $rtl sim/fakeram_256x128.sv sim/fakeram7_64x28.sv "$cells" \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "four_state: compile failed"; exit 1; }

echo "four_state: running"
timeout 300 vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -qx "FOUR-STATE PASS" "$out/run.log"
