#!/usr/bin/env bash
# Grant-to-port latency check
set -euo pipefail

# Take the log and the limit from the arguments
log=$(realpath -m "${1:-$(dirname "$0")/../build/checks/bench_top/bench/run.test=workload,seed=1.log}")
limit=${2:-9}
banks=4

fail() {
  echo "check_latency: FAIL $*" >&2
  exit 1
}

# Check the log and its run
[ -f "$log" ] && [ -r "$log" ] || fail "cannot read $log"
echo "check_latency: reading $log"
grep -Eq '^\[ *[0-9]+\] workload: ' "$log" || fail "$log is not a log of the workload run"
grep -q '^BENCH FAIL' "$log" && fail "the workload run failed, so its figures are not used"
grep -qx 'BENCH PASS' "$log" || fail "$log has no BENCH PASS line"

# Read one figure, which must be printed exactly once
figure() {
  local values
  values=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  [ "$(printf '%s\n' "$values" | grep -c .)" -eq 1 ] || fail "figure $1 is printed $(printf '%s\n' "$values" | grep -c .) times"
  [[ $values =~ ^-?[0-9]+$ ]] || fail "figure $1 is not an integer: $values"
  echo "$values"
}

# Take the grant-to-port latency of each bank from its read latency, because
# every bank's uncontended read is granted at the same edge
read_latency=$(figure read_latency_cycles)
grant_to_port=$(figure grant_to_port_cycles)
spread=$(figure latency_spread)
accept_to_grant=$((read_latency - grant_to_port))
lowest=
highest=
for bank in $(seq 0 $((banks - 1))); do
  bank_latency=$(figure "read_latency_bank$bank")
  cycles=$((bank_latency - accept_to_grant))
  echo "check_latency: bank $bank grant to port $cycles cycles"
  if [ -z "$lowest" ] || [ "$cycles" -lt "$lowest" ]; then lowest=$cycles; fi
  if [ -z "$highest" ] || [ "$cycles" -gt "$highest" ]; then highest=$cycles; fi
done
[ "$highest" -eq "$grant_to_port" ] || fail "grant_to_port_cycles $grant_to_port is not the slowest bank's $highest"

# Compare with the limit
echo "check_latency: grant to port $lowest to $highest cycles over $banks banks against at most $limit, equal for all banks"
echo "check_latency: latency_spread $spread"
[ "$highest" -le "$limit" ] || fail "grant to port takes $highest cycles, over $limit"
[ "$lowest" -eq "$highest" ] || fail "grant to port differs between banks, $lowest to $highest cycles"
echo "check_latency: PASS"
