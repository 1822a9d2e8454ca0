#!/usr/bin/env bash
# ============================================================================
# fifo_read_enable.sh
# Equivalence check of the slice 1 FIFO read enable
# ============================================================================
#
# Usage: formal/fifo_read_enable.sh good|bad [output folder]
# bad ties the read enable low instead of high, so the run must end in
# FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
    good) level=high; value="1'b1" ;;
    bad)  level=low;  value="1'b0" ;;
    *)    echo "Usage: formal/fifo_read_enable.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/fifo_read_enable_$1.log
label="read enable tied $level"
limit=1800

if ! command -v yosys > /dev/null; then
    echo "FORMAL FAIL $label: yosys not found"
    exit 1
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

start=$SECONDS
timeout "$limit" yosys -q -l "$log" -D "READ_ENABLE=$value" \
    -s formal/fifo_read_enable.ys > /dev/null 2>&1
status=$?
elapsed=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $status -eq 124 ]; then
    echo "FORMAL FAIL $label: no verdict within $limit s, see $log"
    exit 1
fi

# Only the last equiv_status counts; the one after equiv_simple lists the
# cells left for the induction.
from=$(grep -n 'Executing EQUIV_STATUS pass' "$log" | tail -n 1 | cut -d: -f1)
last_status=$(tail -n +"${from:-1}" "$log")

proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$/\1/p' <<< "$last_status")
if [ $status -eq 0 ] && [ -n "$proven" ] && grep -q '^ *Equivalence successfully proven!$' <<< "$last_status"; then
    echo "FORMAL PASS $label: $proven of $proven equivalence points proven in $elapsed s"
    exit 0
fi

unproven=$(sed -n 's/^ERROR: Found \([0-9]*\) unproven \$equiv cells.*/\1/p' "$log")
if [ -n "$unproven" ]; then
    names=$(grep '^ *Unproven \$equiv ' <<< "$last_status" \
        | sed 's/.*: \\\([^ ]*\)_gold.*/\1/' | sort | uniq -c \
        | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1 }')
    echo "FORMAL FAIL $label: $unproven unproven ($names) in $elapsed s"
else
    echo "FORMAL FAIL $label: yosys exit $status without a verdict, see $log"
    grep '^ERROR' "$log"
fi
exit 1
