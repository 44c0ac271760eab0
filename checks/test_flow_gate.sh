#!/bin/bash
# Bad inputs of the flow gate
cd "$(dirname "$0")/.."
passed=0
failed=0

# expect the gate to fail on each bad case with the given words
expect_fail() {
  local case=$1 words=$2
  local output
  if output=$(python3 checks/flow_gate.py drx_tile tests/cases/flow_gate/$case /dev/null 2>&1); then
    echo "FAIL $case: the gate passed"
    failed=$((failed + 1))
  elif grep -q "$words" <<< "$output"; then
    echo "PASS $case: the gate failed with '$words'"
    passed=$((passed + 1))
  else
    echo "FAIL $case: the gate failed without '$words'"
    echo "$output"
    failed=$((failed + 1))
  fi
}

expect_fail negative_setup "not listed as drx_tile-flow-setup"
expect_fail unreadable "is not a number"
expect_fail missing "no stage figures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
