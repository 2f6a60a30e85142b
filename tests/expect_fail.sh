#!/usr/bin/env bash
# Run a check on a bad input and expect its failure

set -uo pipefail

pattern=${1:?pattern}
shift
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "$output" | tail -5
  echo "expect_fail: FAIL: the check passed on a bad input: $*"
  exit 1
fi
if ! echo "$output" | grep -q -- "$pattern"; then
  echo "$output" | tail -5
  echo "expect_fail: FAIL: exit $status without '$pattern': $*"
  exit 1
fi
echo "expect_fail: failed as expected (exit $status, '$pattern')"
