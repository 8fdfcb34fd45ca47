#!/usr/bin/env bash
# runs the function checks beside the flow, then the checks on the placed trial
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0

record() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    tail -40 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  "$@" >build/ci/$name.log 2>&1
  record $name $?
}

# the checks of the RTL run beside the flow: 6 cores, then 2, beside 8 threads
rtl_checks() {
  for name in function reset-x reset-x-bad formal formal-bad queue-formal queue-formal-bad unit unit-bad; do
    make $name >build/ci/$name.log 2>&1
    echo $? >build/ci/$name.status
  done
}
rtl_checks &
rtl_pid=$!
step place make place
wait $rtl_pid
for name in function reset-x reset-x-bad formal formal-bad queue-formal queue-formal-bad unit unit-bad; do
  record $name "$(cat build/ci/$name.status)"
done
grep -E "^SIGNOFF|mutants|bench_|coverage" build/ci/function.log | tail -8

step early make early
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step margin-bad make margin-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
