#!/usr/bin/env bash
# ============================================================================
# map_arbiter.sh
# Equivalence check of the map arbiter's turn compare
# ============================================================================
#
# Usage: formal/map_arbiter.sh good|bad [output folder]
# The gate copy of bsr_config reads map_turn[2] as 1 in engine 0's turn
# compare, as mutant 7 of the derivative's default draw does. good gives the
# unit at most one map request a cycle, which formal/map_requests.sh proves
# of the engines. bad lets any engines ask at once, so the run must end in
# FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."
source formal/verdict.sh

case "${1:-}" in
    good) define="";
          label="map_turn[2] stuck at 1, one request a cycle" ;;
    bad)  define="-DMAP_ARBITER_ANY_REQUESTS";
          label="map_turn[2] stuck at 1, any requests" ;;
    *)    echo "Usage: formal/map_arbiter.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/map_arbiter_$1.log
gate=$out/bsr_config_gate_$1.v
limit=600

require_tools yosys python3

# ----------------------------------------------------------------------------
# Gate copy
# ----------------------------------------------------------------------------

# Engine 0's compare, the last in the arbiter's loop, takes bit 2 of the
# turn as 1, which the loop's constant index makes a compare of its own.
python3 - "$gate" <<'PY'
import sys
text = open("rtl/bsr_config.v").read()
anchor = "            if (map_rd_req[i] && i[2:0] >= map_turn)\n"
stuck = "            if (map_rd_req[i] && i[2:0] >= ((i == 0) ? {1'b1, map_turn[1:0]} : map_turn))\n"
if text.count(anchor) != 1 or text.count("module bsr_config #(") != 1:
    sys.exit("rtl/bsr_config.v no longer has the anchor of the gate copy")
text = text.replace("module bsr_config #(", "module bsr_config_gate #(").replace(anchor, stuck)
open(sys.argv[1], "w").write(text)
PY
if [ $? -ne 0 ]; then
    echo "FORMAL FAIL $label: no gate copy"
    exit 1
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

equiv_run -p "read_verilog $gate; read_verilog $define formal/map_arbiter_top.v; script formal/map_arbiter.ys"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

equiv_verdict
