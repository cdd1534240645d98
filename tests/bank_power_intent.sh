#!/usr/bin/env bash
# Bank power intent check
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bank_power_intent
seeds="1 2 3 4"
mutant=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:?}; shift 2 ;;
    --seeds) seeds=${2:?}; shift 2 ;;
    --mutant) mutant=${2:?}; shift 2 ;;
    *) echo "usage: tests/bank_power_intent.sh [--out DIR] [--seeds \"1 2 3 4\"] [--mutant 18|90]"; exit 2 ;;
  esac
done

fail() {
  echo "bank_power_intent: $*"
  echo "BANK_POWER_INTENT FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rtl=(rtl/asu_bank.sv rtl/asu_bank_queue.sv rtl/asu_clock_gate.sv rtl/asu_sram_256x128.sv)
for file in "${rtl[@]}" sim/fakeram_256x128.sv tests/icg_model.sv tb/asu_bank_tb.sv tests/bank_power_intent_tb.sv; do
  [ -s "$file" ] || fail "$file not found"
done
[[ $seeds =~ ^[0-9]+( [0-9]+)*$ ]] || fail "cannot read the seed list '$seeds'"
mkdir -p "$out"
rm -f "$out"/seed*.log "$out/sim.vvp"

# Copy the bank with one line of the mutant changed
# The edits follow the mutant list of the bank's sign-off draw, and a line that
# no longer occurs exactly once stops the run instead of testing an unchanged copy.
if [ -n "$mutant" ]; then
  case $mutant in
    18) from="assign sram_enable = request_valid | head_valid;"; to="assign sram_enable = request_valid | 1'b1;" ;;
    90) from=".enable      (wq_valid | local_reset),"; to=".enable      (wq_valid | 1'b1)," ;;
    *) fail "unknown mutant $mutant, expected 18 or 90" ;;
  esac
  rtl[0]=$out/asu_bank_mutant$mutant.sv
  python3 - "${rtl[0]}" "$from" "$to" "$mutant" <<'PY' || fail "could not apply mutant $mutant"
import sys
copy, old, new, number = sys.argv[1:5]
lines = open("rtl/asu_bank.sv").read().split("\n")
hits = [index for index, line in enumerate(lines) if line.strip() == old]
if len(hits) != 1:
    print(f"bank_power_intent: '{old}' occurs {len(hits)} times in rtl/asu_bank.sv")
    sys.exit(1)
lines[hits[0]] = lines[hits[0]].replace(old, new)
open(copy, "w").write("\n".join(lines))
print(f"bank_power_intent: mutant {number}, line {hits[0] + 1} of the bank's copy reads '{new}'")
PY
fi

# Build the bank testbench with the monitor beside it
echo "bank_power_intent: compiling with iverilog"
iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s bank_power_intent_tb tests/bank_power_intent_tb.sv \
  tb/asu_bank_tb.sv "${rtl[@]}" sim/fakeram_256x128.sv tests/icg_model.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "compile failed"; }

# Run every seed and judge its log
figure() {
  echo "$summary" | grep -oE "[0-9]+ $1" | cut -d " " -f 1 || true
}

failed=0
for seed in $seeds; do
  log=$out/seed$seed.log
  echo "bank_power_intent: running seed $seed"
  set +e
  timeout 300 vvp -n "$out/sim.vvp" +seed=$seed +period_ns=0.8889 >"$log" 2>&1
  status=$?
  set -e
  summary=$(grep -E "^bank_power_intent: [0-9]+ edges, " "$log" | tail -1 || true)
  verdict=$(grep -E "^POWER INTENT (PASS|FAIL)" "$log" | grep -v "^POWER INTENT FAIL edge" | tail -1 || true)
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  reads=$(figure "read,")
  drains=$(figure "drain and")
  idle=$(figure "idle SRAM cycles")
  closed=$(figure "edges with the write station gate closed")
  resets=$(figure "bank reset edges")
  if [ $status -ne 0 ] || [ -z "$summary" ] || [ -z "$verdict" ] || [ -z "$bench" ] ||
     [ -z "$reads" ] || [ -z "$drains" ] || [ -z "$idle" ] || [ -z "$closed" ] || [ -z "$resets" ]; then
    tail -5 "$log"
    echo "bank_power_intent: seed $seed: FAIL, no complete verdict (exit $status, see $log)"
    failed=1
  elif [ "$verdict" != "POWER INTENT PASS" ]; then
    grep -m 1 "^POWER INTENT FAIL edge" "$log" || true
    echo "bank_power_intent: seed $seed: FAIL, ${verdict#POWER INTENT FAIL }"
    failed=1
  elif [ "$bench" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    grep -m 1 "^BENCH FAIL" "$log" || true
    echo "bank_power_intent: seed $seed: FAIL, the bank testbench failed"
    failed=1
  elif [ "$reads" -eq 0 ] || [ "$drains" -eq 0 ] || [ "$idle" -eq 0 ] || [ "$closed" -eq 0 ] ||
       [ "$resets" -eq 0 ]; then
    echo "bank_power_intent: seed $seed: FAIL, no read, drain, idle SRAM cycle, closed write gate or reset"
    failed=1
  else
    echo "bank_power_intent: seed $seed: pass, ${summary#bank_power_intent: }"
  fi
done

if [ $failed -ne 0 ]; then
  echo "BANK_POWER_INTENT FAIL"
  exit 1
fi
echo "BANK_POWER_INTENT PASS"
