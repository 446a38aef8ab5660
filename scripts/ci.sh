#!/usr/bin/env bash
# Runs the CI steps and prints one closing line with the counts.
# The function steps and the flow steps share no build folder, so the two
# groups run side by side; within a group the steps run in order. Each group
# writes its own log, and both logs are printed whole when both have ended.
set -uo pipefail
cd "$(dirname "$0")/.."

CI_WORK=build/ci
rm -rf "$CI_WORK"
mkdir -p "$CI_WORK"

# One step: its command's output goes to the group's log, its verdict to
# the group's result file, one line a step.
step() {
  local group=$1 name=$2
  shift 2
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$CI_WORK/$group.result"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    echo "FAILED $name" >> "$CI_WORK/$group.result"
  fi
}

function_steps() {
  step function bench make bench
  step function mutants make mutants
  step function coverage make coverage
  step function faults make faults
  step function framing-bench make framing-bench
  step function shiftgate-bench make shiftgate-bench
  step function model make model
}

flow_steps() {
  step flow place make place
  step flow early make early
  step flow floorplan make check-floorplan
  step flow scan make check-scan
  step flow bumps make check-bumps
  step flow scan-description make check-scan-description
}

start=$SECONDS
function_steps > "$CI_WORK/function.log" 2>&1 &
function_pid=$!
flow_steps > "$CI_WORK/flow.log" 2>&1 &
flow_pid=$!
wait "$function_pid"
function_status=$?
wait "$flow_pid"
flow_status=$?

for group in function flow; do
  echo "##### $group steps"
  cat "$CI_WORK/$group.log"
done

# Every step must have left a line: a group that stopped early fails.
passed=0
failed=0
names=()
declare -A expected_steps=([function]=7 [flow]=6)
for group in function flow; do
  expected=${expected_steps[$group]}
  lines=0
  if [ -f "$CI_WORK/$group.result" ]; then
    while read -r verdict name; do
      lines=$((lines + 1))
      if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        names+=("$name")
      fi
    done < "$CI_WORK/$group.result"
  fi
  if [ "$lines" -ne "$expected" ]; then
    failed=$((failed + 1))
    names+=("$group group ended after $lines of $expected steps")
  fi
done
if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
  failed=$((failed + 1))
  names+=("group shell exit $function_status/$flow_status")
fi

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
