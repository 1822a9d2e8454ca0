#!/usr/bin/env bash
# ============================================================================
# run_more.sh
# Runs the top-level bench on the cases beyond sign-off
# ============================================================================

set -uo pipefail

bench="$1"
list="$2"
misses="${3:-}"
period="${PERIOD_NS:-1.111}"

[ -x "$bench" ] || { echo "FAIL no bench at $bench"; exit 1; }
[ -f "$list" ]  || { echo "FAIL no run list at $list"; exit 1; }
[ -z "$misses" ] || [ -f "$misses" ] || { echo "FAIL no miss list at $misses"; exit 1; }

runs=0
failed=0

run_bench() {
    output=$(timeout 300 "$bench" $1 +period_ns="$period" 2>&1)
    status=$?
    # Verilator's closing report follows the bench's last line
    last=$(printf '%s\n' "$output" | grep -v '^- ' | tail -n 1)
}

# Runs that must pass: BENCH PASS as the last line and no BENCH FAIL
while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    runs=$((runs + 1))
    run_bench "$line"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" <<< "$output"; then
        echo "PASS $line"
    else
        failed=$((failed + 1))
        printf '%s\n' "$output" | grep -m 10 -E "FAIL|Error|error|expected" || true
        echo "FAIL $line (exit $status, last line: $last)"
    fi
done < "$list"

# Listed misses: each must fail with its listed errors alone, every one of
# them seen, and the error count as its last line
check_miss() {
    local plusargs="$1" allowed="$2"
    runs=$((runs + 1))
    run_bench "$plusargs"
    local errors unknown missing=""
    errors=$(printf '%s\n' "$output" | grep '^BENCH FAIL [0-9.]* ns: ' | sed 's/^BENCH FAIL [0-9.]* ns: //')
    unknown=$(printf '%s\n' "$errors" | grep -v -x -F -f <(printf '%s\n' "$allowed") | grep -v '^$')
    while IFS= read -r message; do
        grep -q -x -F -- "$message" <<< "$errors" || missing="$missing; $message"
    done <<< "$allowed"
    if [ "$last" = "BENCH PASS" ]; then
        failed=$((failed + 1))
        echo "FAIL $plusargs: listed as a miss, but passes"
    elif [ -n "$unknown" ] || [ -n "$missing" ] || ! [[ "$last" =~ ^BENCH\ FAIL\ [0-9]+\ errors\ in\ test ]]; then
        failed=$((failed + 1))
        printf '%s\n' "$unknown" | head -n 10
        echo "FAIL $plusargs: not its listed miss (last line: $last${missing:+; not seen$missing})"
    else
        echo "MISS $plusargs (listed: $(printf '%s\n' "$errors" | wc -l) errors, each of a listed kind)"
    fi
}

if [ -n "$misses" ]; then
    plusargs=""
    allowed=""
    while IFS= read -r line; do
        case "$line" in
            ''|'#'*) continue ;;
            ' '*)
                allowed="${allowed:+$allowed
}$(sed 's/^ *//' <<< "$line")" ;;
            *)
                [ -z "$plusargs" ] || check_miss "$plusargs" "$allowed"
                plusargs="$line"
                allowed="" ;;
        esac
    done < "$misses"
    [ -z "$plusargs" ] || check_miss "$plusargs" "$allowed"
fi

if [ $runs -eq 0 ]; then
    echo "FAIL no run in $list"
    exit 1
fi
echo "$((runs - failed)) of $runs runs as listed"
[ $failed -eq 0 ]
