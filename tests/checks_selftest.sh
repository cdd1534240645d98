#!/usr/bin/env bash
# Self-test of the project's checks
set -uo pipefail
cd "$(dirname "$0")/.."

build=${CHECKS_BUILD:-build}
signoff_out=${CHECKS_SIGNOFF:-$build/signoff}
out=${CHECKS_OUT:-$build/checks/selftest}
threads=${THREADS:-2}
export THREADS=$threads
openroad=(openroad -no_init -threads "$threads" -exit)
bank_odb=$build/asu_bank/place.odb
top_odb=$build/asu_top/place.odb
wrong=0
cases=0
mkdir -p "$out"

command -v openroad >/dev/null || { echo "checks_selftest: openroad not found"; exit 1; }
for file in "$bank_odb" "$top_odb"; do
  [ -f "$file" ] || { echo "checks_selftest: $file not found, build both levels through placement first"; exit 1; }
done

# Run one case and compare its outcome and reason with the expected ones
expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  local log=$out/$name.log got last
  cases=$((cases + 1))
  if "$@" >"$log" 2>&1; then got=pass; else got=fail; fi
  last=$(grep -E 'PASS|FAIL|ERROR|Error' "$log" | tail -n 1)
  if [ "$got" = "$want" ] && grep -Eq -- "$reason" "$log"; then
    echo "checks_selftest: ok $name, $got: $last"
  else
    echo "checks_selftest: WRONG $name, expected $want with /$reason/, got $got (see $log)"
    tail -n 5 "$log"
    wrong=$((wrong + 1))
  fi
}

# Make bad databases from a copy of the placed bank
echo "checks_selftest: making bad databases from $bank_odb"
cat >"$out/make_bad.tcl" <<'END'
read_db $::env(BANK_ODB)
set block [ord::get_db_block]

# Swap every logic cell to its SLVT variant
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
write_db $::env(OUT)/bank_slvt.odb

# Remove the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUT)/bank_no_sram.odb

# Widen the die by 1 um
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]]
write_db $::env(OUT)/bank_wide.odb
puts "checks_selftest: bad databases written"
END
BANK_ODB=$bank_odb OUT=$out "${openroad[@]}" "$out/make_bad.tcl" >"$out/make_bad.log" 2>&1 ||
  { tail -n 5 "$out/make_bad.log"; echo "checks_selftest: could not make the bad databases"; exit 1; }

# SLVT share
echo "checks_selftest: check_slvt"
expect pass slvt_bank "PASS asu_bank" env CHECK_ODB=$bank_odb "${openroad[@]}" scripts/check_slvt.tcl
expect pass slvt_top "PASS asu_top" env CHECK_ODB=$top_odb "${openroad[@]}" scripts/check_slvt.tcl
expect fail slvt_all_sl "FAIL asu_bank .* cells are SLVT" \
  env CHECK_ODB=$out/bank_slvt.odb "${openroad[@]}" scripts/check_slvt.tcl
expect fail slvt_no_input "set CHECK_ODB" env -u CHECK_ODB "${openroad[@]}" scripts/check_slvt.tcl
expect fail slvt_missing "cannot read" env CHECK_ODB=$out/none.odb "${openroad[@]}" scripts/check_slvt.tcl

# Flat utilization of the top
echo "checks_selftest: check_utilization"
utilization=(env CHECK_ODB=$top_odb)
expect fail utilization_target "FAIL flat .* against 53.0% less 0.0 points" \
  "${utilization[@]}" "${openroad[@]}" scripts/check_utilization.tcl
expect pass utilization_tolerance "PASS flat .* less 5.0 points" \
  "${utilization[@]}" CHECK_UTILIZATION_TOLERANCE_PCT=5 "${openroad[@]}" scripts/check_utilization.tcl
expect fail utilization_no_sram "FAIL flat .* less 5.0 points" \
  "${utilization[@]}" CHECK_PARTITION_ODB=$out/bank_no_sram.odb CHECK_UTILIZATION_TOLERANCE_PCT=5 \
  "${openroad[@]}" scripts/check_utilization.tcl
expect fail utilization_outline "its database is 55.000 x" \
  "${utilization[@]}" CHECK_PARTITION_ODB=$out/bank_wide.odb CHECK_UTILIZATION_TOLERANCE_PCT=5 \
  "${openroad[@]}" scripts/check_utilization.tcl
expect fail utilization_not_top "no top-level database" \
  env CHECK_ODB=$bank_odb "${openroad[@]}" scripts/check_utilization.tcl

# Build a trial clock tree of the bank, because the flow has no clock tree
# stage yet. The limits of its cases are loose because it only has to be a
# real tree.
echo "checks_selftest: building a trial clock tree of the bank"
tree_odb=$out/bank_tree.odb
cat >"$out/make_tree.tcl" <<'END'
source flow/lib/common.tcl
set clock_tree_built 1
load_stage place ss
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -sink_clustering_enable
estimate_parasitics -placement
repair_clock_nets
detailed_placement
write_db $::env(OUT)/bank_tree.odb
puts "checks_selftest: trial tree written"
END
BLOCK=asu_bank BUILD_DIR=$build/asu_bank OUT=$out "${openroad[@]}" "$out/make_tree.tcl" >"$out/make_tree.log" 2>&1 ||
  { tail -n 5 "$out/make_tree.log"; echo "checks_selftest: could not build the trial tree"; exit 1; }

# Clock tree
echo "checks_selftest: check_clock_tree"
tree=(env BLOCK=asu_bank BUILD_DIR=$build/asu_bank)
expect pass tree_trial "PASS asu_bank at ss and ff" \
  "${tree[@]}" CHECK_ODB=$tree_odb CHECK_SKEW_LIMIT_PS=1000 CHECK_INSERTION_LIMIT_PS=1000 \
  "${openroad[@]}" scripts/check_clock_tree.tcl
expect fail tree_ideal "clk has no clock tree" \
  "${tree[@]}" CHECK_ODB=$bank_odb CHECK_SKEW_LIMIT_PS=1000 CHECK_INSERTION_LIMIT_PS=1000 \
  "${openroad[@]}" scripts/check_clock_tree.tcl
expect fail tree_skew "FAIL register skew" \
  "${tree[@]}" CHECK_ODB=$tree_odb CHECK_CORNERS=ss CHECK_SKEW_LIMIT_PS=1 CHECK_INSERTION_LIMIT_PS=1000 \
  "${openroad[@]}" scripts/check_clock_tree.tcl
expect fail tree_insertion "FAIL registers .* against at most 1.0 ps" \
  "${tree[@]}" CHECK_ODB=$tree_odb CHECK_CORNERS=ff CHECK_SKEW_LIMIT_PS=1000 CHECK_INSERTION_LIMIT_PS=1 \
  "${openroad[@]}" scripts/check_clock_tree.tcl
expect fail tree_no_limit "set CHECK_SKEW_LIMIT_PS" \
  "${tree[@]}" CHECK_ODB=$tree_odb "${openroad[@]}" scripts/check_clock_tree.tcl

# Balance of the banks against the hub, on the final databases of both levels
top_final=$build/asu_top/final.odb
bank_final=$build/asu_bank/final.odb
echo "checks_selftest: check_clock_tree bank balance on $top_final"
if [ -f "$top_final" ] && [ -f "$bank_final" ] && [ -f "${bank_final%.odb}.spef" ]; then
  # Make a bank whose clock buffers are all BUFx2, and one without its SPEF
  mkdir -p "$out/bank_slow" "$out/bank_no_spef"
  cat >"$out/make_slow.tcl" <<'END'
read_db $::env(BANK_ODB)
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst swapMaster $weak
    incr swapped
  }
}
write_db $::env(OUT)/bank_slow/final.odb
puts "checks_selftest: $swapped clock buffers of the bank made BUFx2"
END
  BANK_ODB=$bank_final OUT=$out "${openroad[@]}" "$out/make_slow.tcl" >"$out/make_slow.log" 2>&1 ||
    { tail -n 5 "$out/make_slow.log"; echo "checks_selftest: could not make the slow bank"; exit 1; }
  ln -sf "$(realpath "${bank_final%.odb}.spef")" "$out/bank_slow/final.spef"
  ln -sf "$(realpath "$bank_final")" "$out/bank_no_spef/final.odb"

  # The balance limit is loosened to 60 ps, so that only the slow bank fails
  balance=(env BLOCK=asu_top BUILD_DIR=$build/asu_top CHECK_ODB=$top_final CHECK_CORNERS=ss
           CHECK_SKEW_LIMIT_PS=1000 CHECK_INSERTION_LIMIT_PS=1000 CHECK_PARTITION_SKEW_LIMIT_PS=60)
  expect pass tree_balance "PASS u_bank3 pin .* against 60.0 ps" \
    "${balance[@]}" CHECK_PARTITION_ODB=$bank_final "${openroad[@]}" scripts/check_clock_tree.tcl
  expect fail tree_slow_bank "FAIL u_bank[0-3] pin .* registers .* inside.* against 60.0 ps" \
    "${balance[@]}" CHECK_PARTITION_ODB=$out/bank_slow/final.odb "${openroad[@]}" scripts/check_clock_tree.tcl
  expect fail tree_bank_no_spef "asu_bank has no extracted parasitics" \
    "${balance[@]}" CHECK_PARTITION_ODB=$out/bank_no_spef/final.odb "${openroad[@]}" scripts/check_clock_tree.tcl
else
  echo "checks_selftest: WRONG check_clock_tree balance, the final databases and bank SPEF are missing"
  cases=$((cases + 1))
  wrong=$((wrong + 1))
fi

# Write workload logs in the bench's format
bench_log() {
  local latencies=$1 cycles=$2 grant=$3 verdict=$4 bank=0
  echo "[     1] workload: seed 1, clk period 889 ps"
  for latency in $latencies; do
    echo "FIGURE read_latency_bank$bank $latency"
    bank=$((bank + 1))
  done
  echo "FIGURE read_latency_cycles $cycles"
  if [ -n "$grant" ]; then
    echo "FIGURE grant_to_port_cycles $grant"
  fi
  echo "FIGURE latency_spread 0"
  echo "$verdict"
}
bench_log "10 10 10 10" 10 5 "BENCH PASS" >"$out/bench_good.log"
bench_log "10 10 11 10" 11 6 "BENCH PASS" >"$out/bench_unequal.log"
bench_log "15 15 15 15" 15 10 "BENCH PASS" >"$out/bench_slow.log"
bench_log "10 10 10 10" 10 "" "BENCH PASS" >"$out/bench_no_figure.log"
bench_log "10 10 10 10" 10 5 "BENCH FAIL 1 failed checks in workload" >"$out/bench_failed.log"
bench_log "10 10 10" 10 5 "BENCH PASS" >"$out/bench_three_banks.log"
sed 's/workload:/review:/' "$out/bench_good.log" >"$out/bench_review.log"

# Grant-to-port latency
echo "checks_selftest: check_latency"
expect pass latency_good "check_latency: PASS" scripts/check_latency.sh "$out/bench_good.log"
expect fail latency_unequal "differs between banks, 5 to 6" scripts/check_latency.sh "$out/bench_unequal.log"
expect fail latency_slow "takes 10 cycles, over 9" scripts/check_latency.sh "$out/bench_slow.log"
expect fail latency_no_figure "grant_to_port_cycles is printed 0 times" \
  scripts/check_latency.sh "$out/bench_no_figure.log"
expect fail latency_failed_run "workload run failed" scripts/check_latency.sh "$out/bench_failed.log"
expect fail latency_three_banks "read_latency_bank3 is printed 0 times" \
  scripts/check_latency.sh "$out/bench_three_banks.log"
expect fail latency_other_run "not a log of the workload run" scripts/check_latency.sh "$out/bench_review.log"
expect fail latency_missing "cannot read" scripts/check_latency.sh "$out/none.log"
bench=$build/checks/bench_top/bench/run.test=workload,seed=1.log
if [ -f "$bench" ]; then
  expect pass latency_bench "check_latency: PASS" scripts/check_latency.sh "$bench"
else
  echo "checks_selftest: $bench not found, so no log of the bench itself is read"
fi

# Static IR drop of the top, on its final database unless IR_ODB names another
ir_odb=${IR_ODB:-$build/asu_top/final.odb}
echo "checks_selftest: check_ir on $ir_odb"
if [ -f "$ir_odb" ]; then
  # Make bad bump lists and a grid whose VDD straps on M9 are cut off from M8
  toml=signoff/asu_top.toml
  awk '/^sources\.VDD = \[/ { print "sources.VDD = []"; skip = 1; next }
       skip && /^\]/ { skip = 0; next }
       !skip' "$toml" >"$out/ir_no_vdd.toml"
  sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", \1 \2]/' "$toml" >"$out/ir_garbled.toml"
  vss_bump=$(grep -A 1 '^sources\.VSS' "$toml" | grep -o '\[.*\]')
  awk -v bump="$vss_bump" '/^sources\.VDD/ { vdd = 1 }
       vdd && !moved && /\["M9"/ { sub(/\[.*\]/, bump); moved = 1 }
       { print }' "$toml" >"$out/ir_wrong_rail.toml"
  cat >"$out/make_open.tcl" <<'END'
read_db $::env(IR_ODB)
set tech [[ord::get_db] getTech]
set removed 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  set vias {}
  foreach box [$swire getWires] {
    foreach via [list [$box getTechVia] [$box getBlockVia]] {
      if {$via ne "NULL" && [$via getBottomLayer] eq [$tech findLayer M8]} {
        lappend vias $box
      }
    }
  }
  foreach box $vias {
    odb::dbSBox_destroy $box
    incr removed
  }
}
write_db $::env(OUT)/ir_open.odb
puts "checks_selftest: $removed VDD vias from M8 to M9 removed"
END
  IR_ODB=$ir_odb OUT=$out "${openroad[@]}" "$out/make_open.tcl" >"$out/make_open.log" 2>&1 ||
    { tail -n 5 "$out/make_open.log"; echo "checks_selftest: could not make the open grid"; exit 1; }

  # The pass case has a loose limit, because it only has to be a real grid
  bank_report=${IR_BANK_REPORT:-$signoff_out/asu_bank/report.json}
  grep -v '"power_mw"' "$bank_report" >"$out/ir_bank_report.json"
  limits=signoff/asu_top.limits.toml
  sed 's/^ir_drop_pct *=.*/ir_drop_pct = 0.01/' "$limits" >"$out/ir_tight.limits.toml"
  grep -v '^ir_drop_pct' "$limits" >"$out/ir_no_limit.limits.toml"
  ir=(env BLOCK=asu_top BUILD_DIR=$build/asu_top CHECK_ODB=$ir_odb CHECK_IR_DIR=$out/ir
      CHECK_BANK_REPORT=$bank_report)
  expect pass ir_loose "PASS asu_top VDD .* against at most 25.00%" \
    "${ir[@]}" CHECK_IR_LIMIT_PCT=25 "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_limit "FAIL asu_top VDD .* against at most 0.01%" \
    "${ir[@]}" CHECK_IR_LIMIT_PCT=0.01 "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_limits_file "limit 0.01% of the supply from .*ir_tight.limits.toml" \
    "${ir[@]}" CHECK_IR_LIMITS=$out/ir_tight.limits.toml "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_limits_none "gives ir_drop_pct 0 times" \
    "${ir[@]}" CHECK_IR_LIMITS=$out/ir_no_limit.limits.toml "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_no_vdd "VDD has no sources" \
    "${ir[@]}" CHECK_IR_TOML=$out/ir_no_vdd.toml "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_garbled "cannot parse line" \
    "${ir[@]}" CHECK_IR_TOML=$out/ir_garbled.toml "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_wrong_rail "VDD bump at .* touches no VDD shape" \
    "${ir[@]}" CHECK_IR_TOML=$out/ir_wrong_rail.toml "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_open "Check connectivity failed on VDD" \
    "${ir[@]}" CHECK_ODB=$out/ir_open.odb "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_missing "cannot read" \
    "${ir[@]}" CHECK_ODB=$out/none.odb "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_no_bank_report "cannot read" \
    "${ir[@]}" CHECK_BANK_REPORT=$out/none.json "${openroad[@]}" scripts/check_ir.tcl
  expect fail ir_bank_figure "no power_mw figure" \
    "${ir[@]}" CHECK_BANK_REPORT=$out/ir_bank_report.json "${openroad[@]}" scripts/check_ir.tcl
else
  echo "checks_selftest: WRONG check_ir, $ir_odb not found, so the IR check cannot run"
  cases=$((cases + 1))
  wrong=$((wrong + 1))
fi

# Parasitics of the flat run, on the sign-off outputs of both levels
top_signoff=$signoff_out/asu_top
bank_signoff=$signoff_out/asu_bank
echo "checks_selftest: flat_timing parasitics on $top_signoff"
if [ -f "$top_signoff/layout/final.v" ] && [ -f "$top_signoff/parasitics/SS.spef" ] &&
   [ -f "$bank_signoff/layout/final.v" ] && [ -f "$bank_signoff/parasitics/SS.spef" ]; then
  # Drop the top's CTS load cells from the list, and three nets from its SPEF
  grep -v '^clkload' scripts/flat_timing_unannotated.txt >"$out/flat_list_short.txt"
  awk '/^\*D_NET/ { dropped += 1; skip = dropped <= 3 } !skip { print } /^\*END/ { skip = 0 }' \
    "$top_signoff/parasitics/SS.spef" >"$out/flat_top_cut.spef"
  flat=(scripts/flat_timing.sh run "$top_signoff/layout/final.v" "$bank_signoff/layout/final.v")
  expect fail flat_list_short "does not list .* clkload" \
    env FLAT_UNANNOTATED=$out/flat_list_short.txt "${flat[@]}" "$top_signoff/parasitics/SS.spef" \
    "$bank_signoff/parasitics/SS.spef" ss func "$out/flat_list_short"
  expect fail flat_cut_spef "SPEF leaves 3 drivers without parasitics .*\(3 with loads\)" \
    "${flat[@]}" "$out/flat_top_cut.spef" "$bank_signoff/parasitics/SS.spef" ss func "$out/flat_cut_spef"
else
  echo "checks_selftest: WRONG flat_timing, the sign-off layout and parasitics of both levels are needed"
  cases=$((cases + 1))
  wrong=$((wrong + 1))
fi

# Bank pins against the top's placement of them, on both final databases
echo "checks_selftest: port_budgets pin cross-check"
if [ -f "$build/asu_top/final.odb" ] && [ -f "$build/asu_bank/final.odb" ]; then
  for level in asu_top asu_bank; do
    PIN_ODB=$build/$level/final.odb PIN_DIR=$out/pins "${openroad[@]}" scripts/pin_order.tcl >"$out/pins_$level.log" 2>&1 ||
      { tail -n 5 "$out/pins_$level.log"; echo "checks_selftest: could not write the pin order of $level"; exit 1; }
  done

  # Move wq_valid of the bank up by one M4 track in a copy
  mkdir -p "$out/pins_moved"
  cp "$out"/pins/* "$out/pins_moved/"
  awk '$1 == "wq_valid" { $4 = sprintf("%.4f", $4 + 0.096) } { print }' "$out/pins/asu_bank.west.pins" \
    >"$out/pins_moved/asu_bank.west.pins"
  cmp -s "$out/pins/asu_bank.west.pins" "$out/pins_moved/asu_bank.west.pins" &&
    { echo "checks_selftest: could not move wq_valid"; exit 1; }
  expect pass pins_placed "PASS pins agree" scripts/port_budgets.py --only-pins --pins "$out/pins"
  expect fail pins_moved "FAIL pin wq_valid of u_bank0 lands at" \
    scripts/port_budgets.py --only-pins --pins "$out/pins_moved"
else
  echo "checks_selftest: WRONG port_budgets, the final databases of both levels are needed"
  cases=$((cases + 1))
  wrong=$((wrong + 1))
fi

echo "checks_selftest: $cases cases, $wrong wrong"
[ "$wrong" -eq 0 ]
