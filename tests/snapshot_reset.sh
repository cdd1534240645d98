#!/usr/bin/env bash
# Snapshot handshake check across core resets
# Usage: tests/snapshot_reset.sh [--apb FILE] [--out DIR] [--simulator verilator|icarus|both]
set -euo pipefail
cd "$(dirname "$0")/.."

apb=rtl/asu_hub_apb.sv
out=build/snapshot_reset
simulator=both
while [ $# -gt 0 ]; do
  case $1 in
    --apb) apb=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    *) echo "snapshot_reset: unknown option $1"; exit 1 ;;
  esac
done

# Check the tools and inputs
[ -f "$apb" ] || { echo "snapshot_reset: $apb not found"; exit 1; }
case $simulator in
  verilator|icarus|both) ;;
  *) echo "snapshot_reset: unknown simulator $simulator"; exit 1 ;;
esac
if [ "$simulator" != icarus ]; then
  command -v verilator >/dev/null || { echo "snapshot_reset: verilator not found"; exit 1; }
fi
if [ "$simulator" != verilator ]; then
  command -v iverilog >/dev/null || { echo "snapshot_reset: iverilog not found"; exit 1; }
fi
mkdir -p "$out"

# Take the RTL and bench lists from the design, with the APB block replaced
rtl=$(python3 -c "
import json, sys
files = json.load(open('designs/asu_top.json'))['files']
print(' '.join(sys.argv[1] if f == 'rtl/asu_hub_apb.sv' else f for f in files))" "$apb")
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/asu_top.json'))['bench']['files']))")
models="sim/fakeram_256x128.sv sim/fakeram7_64x28.sv tests/icg_model.sv"
echo "snapshot_reset: APB block from $apb"

# Judge one log: the bench verdict and the monitor verdict
judge() {
  local log=$1 bench_word=$2
  grep -q "SNAPSHOT CHECK PASS" "$log" || return 1
  grep -q "SNAPSHOT CHECK FAIL" "$log" && return 1
  grep -q "$bench_word FAIL" "$log" && return 1
  grep -q "$bench_word PASS" "$log" || return 1
  return 0
}

status=0

# Run the top-level bench's snapshot_reset case in Verilator with the monitor beside it
if [ "$simulator" != icarus ]; then
  echo "snapshot_reset: building the top-level bench in Verilator"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 3 --timescale 1ns/1ps \
    --Mdir "$out/verilator" --top-module snapshot_top $rtl $bench $models \
    tests/snapshot_monitor.sv tests/snapshot_top.sv >"$out/verilator_build.log" 2>&1 \
    || { tail -20 "$out/verilator_build.log"; echo "snapshot_reset: Verilator build failed"; exit 1; }
  echo "snapshot_reset: running +test=snapshot_reset in Verilator"
  timeout 600 "$out/verilator/Vsnapshot_top" +test=snapshot_reset +period_ns=0.8889 >"$out/verilator.log" 2>&1 || true
  grep -E "^snapshot_check:|SNAPSHOT CHECK|BENCH (PASS|FAIL)" "$out/verilator.log" | head -12
  if judge "$out/verilator.log" BENCH; then
    echo "snapshot_reset: Verilator PASS"
  else
    echo "snapshot_reset: Verilator FAIL"
    status=1
  fi
fi

# Run the small bench of its own in Icarus, which does not take the reference model
if [ "$simulator" != verilator ]; then
  echo "snapshot_reset: compiling the Icarus bench"
  iverilog -g2012 -gno-assertions -o "$out/icarus.vvp" -s snapshot_reset_tb \
    tests/snapshot_reset_tb.sv tests/snapshot_monitor.sv $rtl $models >"$out/icarus_build.log" 2>&1 \
    || { tail -20 "$out/icarus_build.log"; echo "snapshot_reset: Icarus compile failed"; exit 1; }
  echo "snapshot_reset: running in Icarus"
  timeout 1800 vvp -n "$out/icarus.vvp" >"$out/icarus.log" 2>&1 || true
  grep -E "^snapshot_check:|SNAPSHOT CHECK|SNAPSHOT BENCH" "$out/icarus.log" | head -12
  if judge "$out/icarus.log" "SNAPSHOT BENCH"; then
    echo "snapshot_reset: Icarus PASS"
  else
    echo "snapshot_reset: Icarus FAIL"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "SNAPSHOT_RESET PASS"
else
  echo "SNAPSHOT_RESET FAIL"
fi
exit $status
