#!/bin/sh
# Lorne-ASU protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
build="$here/../build/model"
threads=2
limit=300
status=0

mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found"
    exit 1
  fi
done

for name in asu_messages asu_bank_pipeline; do
  echo "model: $name: generating checker"
  if ! rumur --threads "$threads" --deadlock-detection stuck --value-type int16_t \
      --output "$build/$name.c" "$here/$name.m"; then
    echo "model: $name: FAIL (rumur)"
    status=1
    continue
  fi

  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model: $name: FAIL (cc)"
    status=1
    continue
  fi

  echo "model: $name: checking, limit ${limit}s"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # Read the verdict from the checker's own summary, never from the exit code alone.
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    echo "model: $name: FAIL (time-out after ${seconds}s)"
    status=1
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$states" ]; then
    echo "model: $name: PASS, $states states, ${seconds}s"
  else
    echo "model: $name: FAIL (exit $code, ${states:-unknown} states, ${seconds}s), see $build/$name.log"
    sed -n '/error trace for/,+3p' "$build/$name.log"
    status=1
  fi
done

exit $status
