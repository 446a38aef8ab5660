#!/usr/bin/env bash
# Runs the CI steps in order and prints one closing line with the counts.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name: FAILED"
  fi
}

# FUNCTION
step bench make bench
step mutants make mutants
step coverage make coverage
step faults make faults
step model make model

# FLOW THROUGH PLACEMENT
step place make place
step early make early
step floorplan make check-floorplan
step scan make check-scan
step bumps make check-bumps
step scan-description make check-scan-description

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
