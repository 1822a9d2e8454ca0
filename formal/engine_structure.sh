#!/usr/bin/env bash
# ============================================================================
# engine_structure.sh
# Equivalence check of the structure_q load of the engine
# ============================================================================
#
# Usage: formal/engine_structure.sh good|bad [output folder]
# good loads structure_q in every engine cycle, as mutant 106 of the
# derivative's default draw does. bad never loads it, so the run must end
# in FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
    good) source=structure;   label="structure_q loaded in every cycle" ;;
    bad)  source=structure_q; label="structure_q never loaded" ;;
    *)    echo "Usage: formal/engine_structure.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/engine_structure_$1.log
limit=1200

if ! command -v yosys > /dev/null; then
    echo "FORMAL FAIL $label: yosys not found"
    exit 1
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

script=formal/engine_structure.ys
start=$SECONDS
timeout "$limit" yosys -q -l "$log" \
    -p "script $script :mutant; connect -set \$0\\structure_q[2:0] $source; script $script mutant:" \
    > /dev/null 2>&1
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

# An unproven invariant names its gate wire, with 1'1 as its gold side
unproven=$(sed -n 's/^ERROR: Found \([0-9]*\) unproven \$equiv cells.*/\1/p' "$log")
if [ -n "$unproven" ]; then
    names=$(grep '^ *Unproven \$equiv ' <<< "$last_status" \
        | sed -E 's/.*\\([^ ]+)_(gold|gate)( \[[0-9]+\])?$/\1/' | sort | uniq -c \
        | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1 }')
    echo "FORMAL FAIL $label: $unproven unproven ($names) in $elapsed s"
else
    echo "FORMAL FAIL $label: yosys exit $status without a verdict, see $log"
    grep '^ERROR' "$log"
fi
exit 1
