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
source formal/verdict.sh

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

require_tools yosys

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

equiv_run -D "READ_ENABLE=$value" -s formal/fifo_read_enable.ys

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

equiv_verdict
