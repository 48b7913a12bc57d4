#!/bin/bash
# Every check of a landing, with the function checks beside the flow and a count at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build

passed=0
failed=0
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name FAILED ($((SECONDS - start)) s)"
  fi
}

# The function checks run beside the flow, each with its own log.
(make function > build/ci_function.log 2>&1; echo $? > build/ci_function.rc) &
function_job=$!

step model make model
step cases make cases-check
step latency make latency
step fourstate make fourstate
step fourstate-faults make fourstate-faults
step reset-crossing make reset-crossing
step reset-crossing-faults make reset-crossing-faults
step bench-random make bench-random
step collisions make collisions
step lane-flow make lane-ci
step early make early-ci
step top-floorplan make top-check-floorplan

wait "$function_job"
echo "=== function: make function"
tail -40 build/ci_function.log
if [ "$(cat build/ci_function.rc 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "=== function passed"
else
  failed=$((failed + 1))
  echo "=== function FAILED"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
