#!/usr/bin/env bash
# Lorne-ASU flat timing runs

set -u -o pipefail

caller=$PWD
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}

usage() {
  cat <<EOF
Usage:
  $0 run TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF CORNER MODE OUT [development]
  $0 levels TOP_SIGNOFF_OUT BANK_SIGNOFF_OUT OUT
  $0 placed
  $0 dev [none|estimated]
  $0 selftest

run     one run (CORNER ss or ff, MODE func or shift); "development" allows
        empty SPEF arguments and keeps clocks ideal
levels  all four runs from the layout and parasitics that sign-off wrote
placed  write placed netlists and estimated SPEF into $work
dev     all four runs on the placed netlists, ideal clocks, no SPEF or the estimated one
selftest  show that bad inputs fail

THREADS (default 2, at most 2) sets the timer's threads. FLAT_BUILD (default
build) holds the placed databases and FLAT_WORK (default FLAT_BUILD/flat_timing)
the placed runs. FLAT_UNANNOTATED (default scripts/flat_timing_unannotated.txt)
lists the drivers that may go without parasitics.
Exit status of a run: 0 pass, 1 a check failed, 2 an input could not be read,
3 a development run whose checks passed.
EOF
  exit 2
}

if (( threads > 2 )); then
  echo "flat: THREADS is $threads, at most 2 are allowed" >&2
  exit 2
fi

# Resolve a path from the caller's folder, keeping an empty one empty
absolute() {
  [[ -z $1 ]] && return
  ( cd "$caller" && realpath -m -- "$1" )
}

# Take the databases from FLAT_BUILD and keep the placed runs in FLAT_WORK
build=$(absolute "${FLAT_BUILD:-$root/build}")
work=$(absolute "${FLAT_WORK:-$build/flat_timing}")
if [[ -n ${FLAT_UNANNOTATED:-} ]]; then
  export FLAT_UNANNOTATED=$(absolute "$FLAT_UNANNOTATED")
fi

# Run the timer once and return its exit status
flat_run() {
  local top_netlist=$1 bank_netlist=$2 top_spef=$3 bank_spef=$4 corner=$5 mode=$6 out=$7 development=${8:-0}
  mkdir -p "$out" || return 2
  local log=$out/flat_${corner}_${mode}.log
  echo "flat: $corner $mode -> $out"
  local start=$SECONDS
  FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_netlist FLAT_TOP_SPEF=$top_spef \
    FLAT_BANK_SPEF=$bank_spef FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out \
    FLAT_DEVELOPMENT=$development \
    sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing.tcl 2>&1 | tee "$log" | \
    grep --line-buffered -E '^(flat:|Error)'
  local status=${PIPESTATUS[0]}
  # A run that ends without a result line has crashed
  if ! grep -q '^result = ' "$out/flat_${corner}_${mode}.txt" 2>/dev/null; then
    echo "flat: $corner $mode left no result, see $log"
    status=2
  fi
  (( status > 3 )) && status=2
  echo "flat: $corner $mode exit $status after $((SECONDS - start)) s"
  return $status
}

# Exit statuses ranked: could not read, failed, development pass, pass
worse() {
  local rank=(0 2 3 1)
  (( rank[$2] > rank[$1] )) && echo "$2" || echo "$1"
}

# Four development runs on the placed netlists
dev_runs() {
  local top_spef=$1 bank_spef=$2 out=$3
  local worst=0 corner mode
  for corner in ss ff; do
    for mode in func shift; do
      flat_run "$work/asu_top_placed.v" "$work/asu_bank_placed.v" "$top_spef" "$bank_spef" \
        $corner $mode "$out" 1
      worst=$(worse "$worst" $?)
    done
  done
  grep -H '^result' "$out"/flat_*.txt
  return "$worst"
}

# Find the SPEF of a level and corner, named in lower or upper case
level_spef() {
  local dir=$1 corner=$2 found=()
  for name in "$corner" "${corner^^}"; do
    [[ -f $dir/parasitics/$name.spef ]] && found+=("$dir/parasitics/$name.spef")
  done
  if (( ${#found[@]} != 1 )); then
    echo "flat: expected one of $dir/parasitics/{$corner,${corner^^}}.spef, found ${#found[@]}" >&2
    return 1
  fi
  echo "${found[0]}"
}

# Write placed netlists and estimated parasitics of both levels
write_placed() {
  mkdir -p "$work"
  local script=$work/write_placed.tcl
  cat > "$script" <<'EOF'
source flow/lib/kit.tcl
suppress_message STA 1212

# Kit and macro views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [kit_cell_lef $vt]
  foreach file [kit_liberty ss $vt] {
    read_liberty $file
  }
}
foreach sram {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform_dir/lef/$sram.lef
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}
if {$::env(LEVEL) eq "asu_top"} {
  read_lef $::env(BUILD)/asu_bank/asu_bank.lef
  read_liberty $::env(BUILD)/asu_bank/asu_bank_ss.lib
}

# Netlist and estimated wires
read_db $::env(BUILD)/$::env(LEVEL)/place.odb
write_verilog $::env(WORK)/$::env(LEVEL)_placed.v
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(WORK)/$::env(LEVEL)_estimated.spef
puts "flat: wrote the placed netlist and estimated SPEF of $::env(LEVEL)"
EOF
  for level in asu_bank asu_top; do
    for file in $build/$level/place.odb $build/asu_bank/asu_bank.lef $build/asu_bank/asu_bank_ss.lib; do
      [[ -f $file ]] || { echo "flat: $file does not exist" >&2; return 2; }
    done
    echo "flat: writing $level from $build/$level/place.odb"
    LEVEL=$level BUILD=$build WORK=$work openroad -no_init -exit -threads "$threads" "$script" > "$work/write_placed_$level.log" 2>&1 || {
      echo "flat: openroad failed, see $work/write_placed_$level.log" >&2
      return 2
    }
    grep '^flat:' "$work/write_placed_$level.log"
  done
}

# Expect a run to fail with the given message
expect_failure() {
  local label=$1 status=$2 message=$3 out=$4 corner=$5 mode=$6
  local summary=$out/flat_${corner}_${mode}.txt
  if (( status == 0 || status == 3 )); then
    echo "selftest: FAIL $label passed (exit $status)"
    return 1
  fi
  if ! grep -q "^failure.*$message" "$summary" 2>/dev/null; then
    echo "selftest: FAIL $label exit $status without '$message' in $summary"
    return 1
  fi
  echo "selftest: PASS $label failed as it should (exit $status): $(grep -m1 "^failure.*$message" "$summary")"
}

selftest() {
  local dir=$work/selftest errors=0 status
  local top=$work/asu_top_placed.v bank=$work/asu_bank_placed.v
  [[ -f $top && -f $bank ]] || write_placed || return 2
  rm -rf "$dir"
  mkdir -p "$dir"

  echo "selftest: final run with a missing bank SPEF"
  flat_run "$top" "$bank" "$work/asu_top_estimated.spef" "$dir/missing.spef" ss func "$dir/missing_spef"
  expect_failure "missing SPEF" $? "bank SPEF .* does not exist" "$dir/missing_spef" ss func || errors=$((errors + 1))

  echo "selftest: final run with no SPEF at all"
  flat_run "$top" "$bank" "" "" ss func "$dir/no_spef"
  expect_failure "final run without SPEF" $? "needs the top and bank SPEF" "$dir/no_spef" ss func || errors=$((errors + 1))

  echo "selftest: top netlist with u_bank2 removed"
  awk '/^ asu_bank u_bank2 / { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' "$top" > "$dir/asu_top_no_bank2.v"
  if grep -q 'u_bank2 ' "$dir/asu_top_no_bank2.v"; then
    echo "selftest: FAIL could not remove u_bank2 from $top"
    errors=$((errors + 1))
  else
    flat_run "$dir/asu_top_no_bank2.v" "$bank" "" "" ss func "$dir/no_bank2" 1
    expect_failure "missing bank instance" $? "u_bank2 is missing" "$dir/no_bank2" ss func || errors=$((errors + 1))
  fi

  echo "selftest: bank SPEF read as the top SPEF"
  flat_run "$top" "$bank" "$work/asu_bank_estimated.spef" "$work/asu_bank_estimated.spef" ss func "$dir/wrong_spef" 1
  expect_failure "wrong top SPEF" $? "SPEF leaves" "$dir/wrong_spef" ss func || errors=$((errors + 1))

  if (( errors )); then
    echo "selftest: FAIL, $errors bad inputs were not caught"
    return 1
  fi
  echo "selftest: PASS, every bad input failed"
}

command=${1:-}
shift || true
case $command in
  run)
    (( $# == 7 || $# == 8 )) || usage
    development=0
    if (( $# == 8 )); then
      [[ $8 == development ]] || usage
      development=1
    fi
    flat_run "$(absolute "$1")" "$(absolute "$2")" "$(absolute "$3")" "$(absolute "$4")" "$5" "$6" \
      "$(absolute "$7")" $development
    ;;
  levels)
    (( $# == 3 )) || usage
    top_dir=$(absolute "$1") bank_dir=$(absolute "$2") out=$(absolute "$3")
    worst=0
    for corner in ss ff; do
      top_spef=$(level_spef "$top_dir" $corner) || exit 2
      bank_spef=$(level_spef "$bank_dir" $corner) || exit 2
      for mode in func shift; do
        flat_run "$top_dir/layout/final.v" "$bank_dir/layout/final.v" "$top_spef" "$bank_spef" \
          $corner $mode "$out"
        worst=$(worse "$worst" $?)
      done
    done
    grep -H '^result' "$out"/flat_*.txt
    exit "$worst"
    ;;
  placed)
    write_placed
    ;;
  dev)
    [[ -f $work/asu_top_placed.v && -f $work/asu_bank_placed.v ]] || write_placed || exit 2
    case ${1:-none} in
      none) dev_runs "" "" "$work/dev_none" ;;
      estimated) dev_runs "$work/asu_top_estimated.spef" "$work/asu_bank_estimated.spef" "$work/dev_estimated" ;;
      *) usage ;;
    esac
    ;;
  selftest)
    selftest
    ;;
  *)
    usage
    ;;
esac
