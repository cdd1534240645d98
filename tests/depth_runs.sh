#!/usr/bin/env bash
# Bench runs at each end of the accepted holding depth
# The bench cannot override WQ_DEPTH, so each depth is built from a copy of the
# RTL whose default is changed, under build/depth_runs, never in rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."

depths=${DEPTHS:-"2 5"}
runs=("+test=workload +seed=1" "+test=review" "+test=ordering" "+test=random +seed=1")
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/asu_top.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/asu_top.json'))['bench']['files']))")
failed=0

command -v verilator >/dev/null || { echo "depth_runs: verilator not found"; exit 1; }

for depth in $depths; do
  out=build/depth_runs/depth$depth
  rm -rf "$out"
  mkdir -p "$out/rtl"

  # Copy the RTL with the bank's default depth changed
  for file in $files; do
    cp "$file" "$out/rtl/"
  done
  sed -i "s/parameter int WQ_DEPTH = [0-9]/parameter int WQ_DEPTH = $depth/" "$out/rtl/asu_bank.sv" "$out/rtl/asu_bank_queue.sv"
  grep -q "WQ_DEPTH = $depth" "$out/rtl/asu_bank.sv" || { echo "depth_runs: could not set WQ_DEPTH $depth"; exit 1; }

  echo "depth_runs: building the bench at WQ_DEPTH $depth"
  copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
  verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique --top-module asu_tb \
    -Mdir "$out/obj" $bench $copies sim/fakeram_256x128.sv sim/fakeram7_64x28.sv tests/icg_model.sv \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "depth_runs: build failed"; exit 1; }

  for run in "${runs[@]}"; do
    log="$out/$(echo "$run" | tr -c 'a-z0-9\n' '_').log"
    timeout 120 "$out/obj/Vasu_tb" $run +period_ns=0.8889 >"$log" 2>&1 || true
    verdict=$(grep -v "^- " "$log" | tail -n 1)
    depth_seen=$(grep -o "FIGURE wq_depth [0-9]*" "$log" | awk '{print $3}' || true)
    rate=$(grep -o "FIGURE setup_bank_cycles_per_primitive_x100 [0-9]*" "$log" | awk '{print $3}' || true)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "depth_runs: WQ_DEPTH $depth $run: pass${depth_seen:+, depth seen $depth_seen}${rate:+, one bank $rate x100 cycles a primitive}"
    else
      echo "depth_runs: WQ_DEPTH $depth $run: FAIL, see $log"
      grep -m 3 "BENCH FAIL" "$log" || tail -n 3 "$log"
      failed=1
    fi
  done
done

exit $failed
