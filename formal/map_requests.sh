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
source formal/verdict.sh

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

require_tools yosys yosys-abc

# ----------------------------------------------------------------------------
# Model and proof
# ----------------------------------------------------------------------------

pdr_model -p "read_verilog -formal $define formal/map_requests_top.v; script formal/map_requests.ys; write_aiger -zinit $aiger"

pdr_run "read_aiger $aiger; strash; scorr; pdr -T $limit"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

pdr_verdict "no two engines ask in one cycle" "two engines ask"
