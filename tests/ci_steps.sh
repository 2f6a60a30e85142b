#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail

passed=0
failed=0
for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED"
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
