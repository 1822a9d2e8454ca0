#!/usr/bin/env bash
# ============================================================================
# ingress_end_event.sh
# Equivalence check of the ingress end event
# ============================================================================
#
# Usage: formal/ingress_end_event.sh good|bad [output folder]
# good drives end_event from s2_last alone, as mutant 101 of the --seed 3
# draw does. bad drives it from nal_beat alone, so the run must end in
# FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
    good) driver=s2_last;  label="end_event from s2_last alone" ;;
    bad)  driver=nal_beat; label="end_event from nal_beat alone" ;;
    *)    echo "Usage: formal/ingress_end_event.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/ingress_end_event_$1.log
limit=600

if ! command -v yosys > /dev/null; then
    echo "FORMAL FAIL $label: yosys not found"
    exit 1
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

script=formal/ingress_end_event.ys
start=$SECONDS
timeout "$limit" yosys -q -l "$log" \
    -p "script $script :drive; connect -set end_event $driver; script $script prove:" > /dev/null 2>&1
status=$?
elapsed=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $status -eq 124 ]; then
    echo "FORMAL FAIL $label: no verdict within $limit s, see $log"
    exit 1
fi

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
