#!/usr/bin/env bash
# ============================================================================
# run_more.sh
# Runs the top-level bench on the cases beyond sign-off
# ============================================================================

set -uo pipefail

bench="$1"
list="$2"
period="${3:-1.111}"

[ -x "$bench" ] || { echo "FAIL no bench at $bench"; exit 1; }
[ -f "$list" ]  || { echo "FAIL no run list at $list"; exit 1; }

runs=0
failed=0
while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    runs=$((runs + 1))

    # A run passes only when it ends with BENCH PASS and never says BENCH FAIL
    output=$(timeout 300 "$bench" $line +period_ns="$period" 2>&1)
    status=$?
    # Verilator's closing report follows the bench's last line
    last=$(printf '%s\n' "$output" | grep -v '^- ' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" <<< "$output"; then
        echo "PASS $line"
    else
        failed=$((failed + 1))
        printf '%s\n' "$output" | grep -m 10 -E "FAIL|Error|error|expected" || true
        echo "FAIL $line (exit $status, last line: $last)"
    fi
done < "$list"

if [ $runs -eq 0 ]; then
    echo "FAIL no run in $list"
    exit 1
fi
echo "$((runs - failed)) of $runs runs passed"
[ $failed -eq 0 ]
