#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan chain trace and shift simulation of a netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh [--full] NETLIST [plusargs ...]
# By default only the chains and the cones of their clock and scan enable pins
# are simulated; --full simulates every cell with the macro models.

set -uo pipefail
cd "$(dirname "$0")/.."

full=()
if [ "${1:-}" = "--full" ]; then
    full=(--full)
    shift
fi
netlist="${1:?usage: scripts/scan_shift.sh [--full] NETLIST [plusargs ...]}"
shift

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

[ -s "$netlist" ] || fail "$netlist is missing or empty"

# Cell models, from the platform copy when the flow has made it
cells=build/platform/asap7/verilog/stdcell
[ -d "$cells" ] || cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v)
[ -s "${models[0]}" ] || fail "no cell models in $cells"

# Both levels name their netlists alike, so each level's checks give a
# folder of their own in SCAN_WORK
name=$(basename "$netlist" .v)
[ ${#full[@]} -eq 0 ] || name="$name.full"
work=${SCAN_WORK:-build/scansim}/$name
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

python3 scripts/scan_chains.py --netlist "$netlist" --cells "$cells" --models sim/*.v \
    --out "$work" "${full[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$work/shift.v" ] || fail "no shift netlist was written"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

sources=(tb/scan_shift_tb.v "$work/shift.v" "${models[@]}")
[ ${#full[@]} -eq 0 ] || sources+=(sim/*.v)

# The kit models' specify blocks draw "sorry" notes, which stay in the log
if ! iverilog -g2012 -s scan_shift_tb -o "$work/shift.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -v sorry "$work/build.log" | head -n 20
    fail "the shift netlist did not build"
fi

start=$SECONDS
vvp -n "$work/shift.vvp" +chains="$work/chains.txt" "$@" > "$work/shift.log" 2>&1
grep '^SHIFT' "$work/shift.log"
echo "shift simulation: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

shift_pass=$(grep -c '^SHIFT PASS$' "$work/shift.log")
if [ "$trace_status" -ne 0 ] || ! grep -q '^TRACE PASS$' "$work/trace.log"; then
    fail "chain trace, see above"
fi
if [ "$shift_pass" -ne 1 ] || grep -q '^SHIFT FAIL' "$work/shift.log"; then
    fail "shift simulation, see above"
fi
echo "SCAN PASS"
