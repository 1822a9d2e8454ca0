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
source formal/verdict.sh

case "${1:-}" in
    good) driver=s2_last;  label="end_event from s2_last alone" ;;
    bad)  driver=nal_beat; label="end_event from nal_beat alone" ;;
    *)    echo "Usage: formal/ingress_end_event.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/ingress_end_event_$1.log
limit=600

require_tools yosys

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

script=formal/ingress_end_event.ys
equiv_run -p "script $script :drive; connect -set end_event $driver; script $script prove:"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

equiv_verdict
