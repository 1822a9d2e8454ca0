#!/usr/bin/env bash
# ============================================================================
# ingress_reset_write.sh
# Equivalence check of the session count written in reset
# ============================================================================
#
# Usage: formal/ingress_reset_write.sh good|bad [output folder]
# The gate copy of ingress writes session_picture while rst is asserted, as
# mutant 3 of the --seed 2 draw does. good keeps the reset synchronizer in
# front of both copies. bad drives rst straight from the port, so the run
# must end in FORMAL FAIL.

set -uo pipefail
cd "$(dirname "$0")/.."
source formal/verdict.sh

case "${1:-}" in
    good) define="";
          label="session count written in reset" ;;
    bad)  define="verilog_defines -DINGRESS_RESET_DIRECT";
          label="session count written in reset, no synchronizer" ;;
    *)    echo "Usage: formal/ingress_reset_write.sh good|bad [output folder]"; exit 2 ;;
esac

out=${2:-build/formal}
mkdir -p "$out"
log=$out/ingress_reset_write_$1.log
gate=$out/bsr_ingress_gate_$1.v
aiger=$out/ingress_reset_write_$1.aig
limit=1200

require_tools yosys yosys-abc python3

# ----------------------------------------------------------------------------
# Gate copy
# ----------------------------------------------------------------------------

# The write of the session count is repeated after the reset branch, so
# that it also acts, and wins, while rst is asserted.
python3 - "$gate" <<'PY'
import sys
text = open("rtl/bsr_ingress.v").read()
anchor = """            if (nal_accept & need_entry)
                nal_accepted <= nal_accepted + 16'd1;
        end
"""
write = """        if (nal_accept & start_event & picture_header & picture_slot0)
            session_picture[target_session] <= session_count_next;
"""
if text.count(anchor) != 1 or text.count("module bsr_ingress #(") != 1:
    sys.exit("rtl/bsr_ingress.v no longer has the anchor of the gate copy")
text = text.replace("module bsr_ingress #(", "module bsr_ingress_gate #(").replace(anchor, anchor + write)
open(sys.argv[1], "w").write(text)
PY
if [ $? -ne 0 ]; then
    echo "FORMAL FAIL $label: no gate copy"
    exit 1
fi

# ----------------------------------------------------------------------------
# Miter and proof
# ----------------------------------------------------------------------------

script=formal/ingress_reset_write.ys
pdr_model -p "$define; script $script :gate; read_verilog $gate; script $script gate:miter; write_aiger -zinit $aiger"

# Signal correspondence first merges the registers that match in both
# copies, which leaves PDR a small problem.
pdr_run "read_aiger $aiger; fold; strash; scorr; pdr -T $limit"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

pdr_verdict "every output equal in every cycle" "an output differs"
