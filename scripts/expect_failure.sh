#!/usr/bin/env bash
# ============================================================================
# expect_failure.sh
# Runs a check on a bad case and expects its failure
# ============================================================================

set -uo pipefail

expected="$1"
shift

output=$("$@" 2>&1)
status=$?
echo "$output" | tail -n 20

if [ $status -eq 0 ]; then
    echo "FAIL the bad case passed: $*"
    exit 1
fi
if ! grep -qF -- "$expected" <<< "$output"; then
    echo "FAIL the bad case failed without '$expected': $*"
    exit 1
fi
echo "PASS the bad case failed as expected ($expected)"
