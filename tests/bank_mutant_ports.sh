#!/usr/bin/env bash
# Bank mutants seen at the partition ports
# Usage: tests/bank_mutant_ports.sh [--out DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bank_mutant_ports
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    *) echo "bank_mutant_ports: unknown option $1"; exit 1 ;;
  esac
done

# Check the tools and inputs
command -v iverilog >/dev/null || { echo "bank_mutant_ports: iverilog not found"; exit 1; }
for file in rtl/asu_bank.sv rtl/asu_bank_queue.sv rtl/asu_clock_gate.sv rtl/asu_sram_256x128.sv \
            sim/fakeram_256x128.sv tests/icg_model.sv tests/bank_mutant_ports_tb.sv; do
  [ -f "$file" ] || { echo "bank_mutant_ports: $file not found"; exit 1; }
done
mkdir -p "$out"

# Build a renamed copy with one line changed, then run its scenario
# An empty change gives an unchanged copy, which must never differ.
status=0

run_one() {
  local name=$1 scenario=$2 expect=$3 from=$4 to=$5
  local copy=$out/$name.sv
  if ! python3 - "$copy" "$from" "$to" <<'PY'
import sys
copy, old, new = sys.argv[1:4]
text = open("rtl/asu_bank.sv").read().replace("module asu_bank #(", "module asu_bank_mutant #(", 1)
lines = text.split("\n")
if old:
    hits = [i for i, line in enumerate(lines) if line.strip() == old]
    if len(hits) != 1:
        print(f"bank_mutant_ports: the line '{old}' occurs {len(hits)} times in rtl/asu_bank.sv")
        sys.exit(1)
    lines[hits[0]] = lines[hits[0]].replace(old, new)
open(copy, "w").write("\n".join(lines))
PY
  then
    status=1
    return
  fi

  iverilog -g2012 -gno-assertions -o "$out/$name.vvp" -s bank_mutant_ports_tb tests/bank_mutant_ports_tb.sv \
    rtl/asu_clock_gate.sv rtl/asu_sram_256x128.sv rtl/asu_bank_queue.sv rtl/asu_bank.sv "$copy" \
    sim/fakeram_256x128.sv tests/icg_model.sv >"$out/$name.build.log" 2>&1 \
    || { tail -5 "$out/$name.build.log"; echo "bank_mutant_ports: $name: compile failed"; status=1; return; }
  timeout 120 vvp -n "$out/$name.vvp" +scenario="$scenario" >"$out/$name.log" 2>&1 || true
  grep "^bank_mutant_ports:" "$out/$name.log" || true

  local count
  count=$(sed -n 's/.*scenario [a-z_]*, \(-\{0,1\}[0-9][0-9]*\) edges with a difference.*/\1/p' "$out/$name.log")
  if [ -z "$count" ] || [ "$count" -lt 0 ]; then
    echo "bank_mutant_ports: $name: no verdict in the log"
    status=1
  elif [ "$expect" = differ ] && [ "$count" -eq 0 ]; then
    echo "bank_mutant_ports: $name: FAIL, the outputs never differ"
    status=1
  elif [ "$expect" = same ] && [ "$count" -ne 0 ]; then
    echo "bank_mutant_ports: $name: FAIL, an unchanged copy differs"
    status=1
  else
    echo "bank_mutant_ports: $name: outputs $expect as expected"
  fi
}

# Run unchanged copies, then the three survivors of the bank's mutant check
for scenario in sram_enable write_gate return_reset; do
  run_one "unchanged_$scenario" "$scenario" same "" ""
done
run_one sram_enable sram_enable differ \
  "assign sram_enable = request_valid | head_valid;" "assign sram_enable = request_valid | 1'b1;"
run_one write_gate write_gate differ \
  ".enable      (wq_valid | local_reset)," ".enable      (wq_valid | 1'b1),"
run_one return_reset return_reset differ \
  "rt_valid <= 1'b0;" "rt_valid <= 1'b1;"

if [ $status -eq 0 ]; then
  echo "BANK_MUTANT_PORTS PASS"
else
  echo "BANK_MUTANT_PORTS FAIL"
fi
exit $status
