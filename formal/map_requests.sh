#!/usr/bin/env bash
# ============================================================================
# map_requests.sh
# Proof that the engines ask for the map one at a time
# ============================================================================
#
# Usage: formal/map_requests.sh good|bad [output folder]
# good takes the engines' assignments from the dispatcher. bad assigns them
# at will, so that two engines can start in one cycle, and the run must end
# in FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
    good) define="";
          label="one map request a cycle" ;;
    bad)  define="-DMAP_REQUESTS_FREE_ASSIGN";
          label="one map request a cycle, engines assigned at will" ;;
    *)    echo "Usage: formal/map_requests.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/map_requests_$1.log
aiger=$out/map_requests_$1.aig
limit=1200

for tool in yosys yosys-abc; do
    if ! command -v $tool > /dev/null; then
        echo "FORMAL FAIL $label: $tool not found"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Model and proof
# ----------------------------------------------------------------------------

start=$SECONDS
yosys -q -l "$log" \
    -p "read_verilog -formal $define formal/map_requests_top.v; script formal/map_requests.ys; write_aiger -zinit $aiger" \
    > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "FORMAL FAIL $label: yosys exit $status, see $log"
    grep '^ERROR' "$log"
    exit 1
fi

timeout "$limit" yosys-abc -c "read_aiger $aiger; strash; scorr; pdr -T $limit" >> "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $status -eq 124 ]; then
    echo "FORMAL FAIL $label: no verdict within $limit s, see $log"
    exit 1
fi
if grep -q '^Property proved' "$log"; then
    echo "FORMAL PASS $label: no two engines ask in one cycle, proved in $elapsed s"
    exit 0
fi
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$log" | head -n 1)
if [ -n "$frame" ]; then
    echo "FORMAL FAIL $label: two engines ask in frame $frame, in $elapsed s"
else
    echo "FORMAL FAIL $label: no verdict, see $log"
fi
exit 1
