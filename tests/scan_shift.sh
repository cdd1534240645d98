#!/usr/bin/env bash
# Gate-level scan shift check
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: tests/scan_shift.sh [options] asu_bank BANK_NETLIST
       tests/scan_shift.sh [options] asu_top TOP_NETLIST BANK_NETLIST
options:
  --simulator verilator|icarus  simulator (verilator by default)
  --chains FILE                 chain list of the level (build/LEVEL/scan_chains.txt)
  --bank-chains FILE            chain list of the bank (build/asu_bank/scan_chains.txt)
  --out DIR                     work folder (build/scan_sim/LEVEL)
  --self-test                   damage a copy of the netlist and expect the check to fail
EOF
  exit 2
}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

: "${FLOW_HOME:=/opt/orfs/flow}"
simulator=verilator
chains=""
bank_chains=build/asu_bank/scan_chains.txt
out=""
self_test=0

# Read the options and arguments
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=${2:?}; shift 2 ;;
    --chains) chains=${2:?}; shift 2 ;;
    --bank-chains) bank_chains=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    --help|-h) usage ;;
    -*) echo "scan_shift: unknown option $1"; usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
level=$1
netlist=$2
bank_netlist=${3:-}
case $level in
  asu_bank) [ $# -eq 2 ] || usage; chain_count=4 ;;
  asu_top) [ $# -eq 3 ] || usage; chain_count=8 ;;
  *) fail "unknown level $level" ;;
esac
case $simulator in
  verilator|icarus) ;;
  *) fail "unknown simulator $simulator" ;;
esac
chains=${chains:-build/$level/scan_chains.txt}

# Check the tools and inputs
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
logic_models=()
for group in AO INVBUF OA SIMPLE; do
  logic_models+=("$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
logic_models+=("$cells/empty.v")
sequential_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
command -v python3 >/dev/null || fail "python3 not found"
command -v timeout >/dev/null || fail "timeout not found"
if [ "$simulator" = verilator ]; then
  command -v verilator >/dev/null || fail "verilator not found"
else
  command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found"
fi
inputs=("$netlist" "$chains" "${logic_models[@]}" "$sequential_model" sim/fakeram_256x128.sv
  tests/scan_shift_tb.sv tests/scan_shift_trace.py tests/scan_shift_cells.sv tests/icg_model.sv)
if [ "$level" = asu_top ]; then
  inputs+=("$bank_netlist" "$bank_chains" sim/fakeram7_64x28.sv)
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done

# Damage a copy and expect the check to fail on the damaged chains
if [ $self_test -eq 1 ]; then
  out=${out:-build/scan_sim/${level}_self_test}
  rm -rf "$out"
  mkdir -p "$out"
  if [ "$level" = asu_bank ]; then
    cut=1 swap=2
  else
    cut=5 swap=7
  fi
  python3 tests/scan_shift_trace.py damage "$level" "$netlist" $bank_netlist --cut $cut --swap $swap \
    --output "$out/damaged.v" || fail "could not damage a copy of $netlist"
  echo "scan_shift: self-test, checking the damaged copy"
  set +e
  tests/scan_shift.sh --simulator "$simulator" --chains "$chains" --bank-chains "$bank_chains" \
    --out "$out/check" "$level" "$out/damaged.v" $bank_netlist 2>&1 | tee "$out/check.log" | sed 's/^/  /'
  status=${PIPESTATUS[0]}
  set -e
  [ "$status" -ne 0 ] || fail "self-test: the check passed on the damaged copy"
  grep -q "^scan_shift: FAIL$" "$out/check.log" || fail "self-test: the check ended without its verdict"
  length=$(awk -v chain=$swap '$1 == "CHAIN" && $2 == chain { print $4 }' "$out/check/trace.txt")
  [ -n "$length" ] || fail "self-test: no listed length for chain $swap"
  shortened=$((length - 5))
  runs=$(grep -c "^scan_shift: run with resets" "$out/check.log" || true)
  [ "$runs" -eq 2 ] || fail "self-test: expected 2 shift runs, found $runs"
  cut_failed=$(grep -cE "^scan_shift: chain $cut (clk|pclk) length .*, FAIL, (no edge|scan_out unknown)" "$out/check.log" || true)
  swap_failed=$(grep -cE "^scan_shift: chain $swap (clk|pclk) length $shortened expected $length,.* FAIL, wrong length" \
    "$out/check.log" || true)
  trace_failed=$(grep -cE "^scan_shift: trace chain ($cut|$swap) .*: FAIL" "$out/check.log" || true)
  echo "scan_shift: self-test, cut chain $cut failed in $cut_failed of 2 runs," \
    "chain $swap was $shortened long instead of $length in $swap_failed of 2 runs," \
    "$trace_failed of 2 damaged chains failed in the trace"
  [ "$cut_failed" -eq 2 ] && [ "$swap_failed" -eq 2 ] && [ "$trace_failed" -eq 2 ] ||
    fail "self-test: the damage was not found as expected"
  echo "scan_shift: self-test PASS"
  exit 0
fi

out=${out:-build/scan_sim/$level}
rm -rf "$out"
mkdir -p "$out"
failed=0
begin=$SECONDS

# Trace the chains in the netlist and read the expected lengths
echo "scan_shift: tracing $level chains in $netlist"
trace_arguments=(check "$level" "$netlist" --chains "$chains")
if [ "$level" = asu_top ]; then
  trace_arguments=(check "$level" "$netlist" "$bank_netlist" --chains "$chains" --child-chains "$bank_chains")
fi
set +e
python3 tests/scan_shift_trace.py "${trace_arguments[@]}" >"$out/trace.txt" 2>&1
trace_status=$?
set -e
grep -E "^(CHAIN|TRACED) " "$out/trace.txt" >/dev/null || { cat "$out/trace.txt"; fail "the tracer gave no result"; }
plusargs=()
pclk_mask=0
for ((chain = 0; chain < chain_count; chain++)); do
  line=$(grep -E "^CHAIN $chain " "$out/trace.txt" || true)
  [ "$(echo "$line" | grep -c .)" -eq 1 ] || fail "no single trace line for chain $chain"
  read -r _ _ clock length invert traced inverters status <<<"$line"
  [[ $length =~ ^[0-9]+$ && $invert =~ ^[01]$ && $clock =~ ^p?clk$ ]] || fail "cannot read trace line: $line"
  polarity=$([ "$invert" -eq 1 ] && echo inverting || echo non-inverting)
  echo "scan_shift: trace chain $chain $clock, $traced flops traced of $length listed, $inverters inverters," \
    "$polarity: $status"
  [ "$status" = pass ] || failed=1
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
  [ "$clock" = pclk ] && pclk_mask=$((pclk_mask | (1 << chain)))
done
traced=$(awk '$1 == "TRACED" { print $2 " of " $3 }' "$out/trace.txt")
[ -n "$traced" ] || fail "the tracer gave no flop count"
echo "scan_shift: $traced scan flops of $level are on a chain"
if [ $trace_status -ne 0 ]; then
  grep -vE "^(CHAIN|TRACED) " "$out/trace.txt" || true
  failed=1
fi
plusargs+=("+pclk_chains=$(printf %x $pclk_mask)")

# Map every threshold voltage onto the kit's RVT models
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" >"$out/$level.v"
sources=(tests/scan_shift_tb.sv "$out/$level.v" sim/fakeram_256x128.sv)
defines=()
if [ "$level" = asu_top ]; then
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$bank_netlist" >"$out/asu_bank.v"
  sources+=("$out/asu_bank.v" sim/fakeram7_64x28.sv)
  defines+=(-DSCAN_TOP)
fi

# Build the simulation
echo "scan_shift: building with $simulator"
start=$SECONDS
if [ "$simulator" = verilator ]; then
  # Take the flop and clock gate from the project's own models, because the
  # kit's UDP-table models race in Verilator.
  timeout 1800 verilator --binary --timing -j 2 -Wno-fatal -Wno-PINMISSING -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique "${defines[@]}" --top-module scan_shift_tb -Mdir "$out/obj" \
    "${sources[@]}" "${logic_models[@]}" tests/scan_shift_cells.sv tests/icg_model.sv \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator build failed or timed out"; }
  simulation=("$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7)
  run_limit=600
  # Report nets with two drivers, which a two-state run cannot see
  shorts=$(grep -cF "%Warning-MULTIDRIVEN: $out/" "$out/build.log" || true)
  if [ "$shorts" -ne 0 ]; then
    grep -F "%Warning-MULTIDRIVEN: $out/" "$out/build.log" | head -8 | cut -c 1-160
    echo "scan_shift: verilator found $shorts multiply driven netlist signals"
    failed=1
  fi
else
  timeout 1800 iverilog -g2012 "${defines[@]}" -o "$out/sim.vvp" -s scan_shift_tb \
    "${sources[@]}" "${logic_models[@]}" "$sequential_model" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog build failed or timed out"; }
  simulation=(vvp -n "$out/sim.vvp")
  run_limit=3600
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift with the resets deasserted, then asserted
for reset in deasserted asserted; do
  log=$out/run_resets_$reset.log
  extra=()
  [ $reset = asserted ] && extra=(+reset_low)
  echo "scan_shift: run with resets $reset"
  start=$SECONDS
  set +e
  timeout $run_limit "${simulation[@]}" "${plusargs[@]}" "${extra[@]}" 2>&1 | tee "$log" | grep --line-buffered "^scan_shift:"
  set -e
  results=$(grep -cE "^scan_shift: chain [0-9]+ (clk|pclk) length ([0-9]+|none) expected [0-9]+, .*, (pass|FAIL.*)$" "$log" || true)
  passes=$(grep -cE "^scan_shift: chain [0-9]+ .*, pass$" "$log" || true)
  distinct=$(grep -oE "^scan_shift: chain [0-9]+ " "$log" | sort -u | wc -l)
  verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)$" "$log" | tail -1 || true)
  echo "scan_shift: resets $reset, $passes of $chain_count chains pass, $verdict, $((SECONDS - start)) s"
  if [ "$results" -ne "$chain_count" ] || [ "$distinct" -ne "$chain_count" ]; then
    echo "scan_shift: expected one result for each of $chain_count chains, found $results (see $log)"
    tail -5 "$log"
    failed=1
  elif [ "$verdict" != "SCAN SHIFT PASS" ] || [ "$passes" -ne "$chain_count" ]; then
    failed=1
  fi
done

echo "scan_shift: finished in $((SECONDS - begin)) s"
if [ $failed -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
