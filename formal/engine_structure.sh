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
source formal/verdict.sh

case "${1:-}" in
    good) source=structure;   label="structure_q loaded in every cycle" ;;
    bad)  source=structure_q; label="structure_q never loaded" ;;
    *)    echo "Usage: formal/engine_structure.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/engine_structure_$1.log
limit=1200

require_tools yosys

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

script=formal/engine_structure.ys
equiv_run -p "script $script :mutant; connect -set \$0\\structure_q[2:0] $source; script $script mutant:"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

equiv_verdict
