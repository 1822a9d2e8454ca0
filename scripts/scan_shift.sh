#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan chain trace and shift simulation of a netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh [--full] NETLIST [plusargs ...]
# By default only the chains and the cones of their clock and scan enable pins
# are simulated; --full simulates every cell with the macro models.
# SCAN_PARTS=N shifts the chains in N simulations side by side.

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

parts=${SCAN_PARTS:-1}
python3 scripts/scan_chains.py --netlist "$netlist" --cells "$cells" --models sim/*.v \
    --out "$work" --parts "$parts" "${full[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$parts" -gt 1 ] && [ ${#full[@]} -eq 0 ]; then
    folders=()
    for ((part = 0; part < parts; part++)); do
        folders+=("$work/part$part")
    done
else
    folders=("$work")
fi
for folder in "${folders[@]}"; do
    [ -s "$folder/shift.v" ] || fail "no shift netlist was written in $folder"
done

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

start=$SECONDS
for folder in "${folders[@]}"; do
    (
        sources=(tb/scan_shift_tb.v "$folder/shift.v" "${models[@]}")
        [ ${#full[@]} -eq 0 ] || sources+=(sim/*.v)
        if iverilog -g2012 -s scan_shift_tb -o "$folder/shift.vvp" "${sources[@]}" > "$folder/build.log" 2>&1; then
            vvp -n "$folder/shift.vvp" +chains="$folder/chains.txt" "$@" > "$folder/shift.log" 2>&1
        else
            touch "$folder/build.failed"
        fi
    ) &
done
wait

# The kit models' specify blocks draw "sorry" notes, which stay in the log
for folder in "${folders[@]}"; do
    if [ -e "$folder/build.failed" ]; then
        grep -v sorry "$folder/build.log" | head -n 20
        fail "the shift netlist did not build"
    fi
    grep '^SHIFT' "$folder/shift.log"
done
echo "shift simulation: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$trace_status" -ne 0 ] || ! grep -q '^TRACE PASS$' "$work/trace.log"; then
    fail "chain trace, see above"
fi
for folder in "${folders[@]}"; do
    shift_pass=$(grep -c '^SHIFT PASS$' "$folder/shift.log")
    if [ "$shift_pass" -ne 1 ] || grep -q '^SHIFT FAIL' "$folder/shift.log"; then
        fail "shift simulation, see above"
    fi
done
echo "SCAN PASS"
