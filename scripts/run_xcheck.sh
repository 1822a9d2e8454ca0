#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh
# Four-state Icarus check of control outputs after reset
# ============================================================================
#
# Usage: scripts/run_xcheck.sh [--skip-reset]
# --skip-reset never asserts the resets, so the run must end in XCHECK FAIL.

set -euo pipefail
cd "$(dirname "$0")/.."

plusargs=()
if [ "${1:-}" = "--skip-reset" ]; then
    plusargs+=(+skip_reset)
fi

build=build/xcheck
mkdir -p "$build"

# The clock gate cell comes from the kit's own model; its specify blocks
# draw "sorry" notes from Icarus, which are kept in the build log.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! iverilog -g2012 -s bilene_bsr_xcheck_tb -o "$build/xcheck.vvp" \
        rtl/*.v sim/*.v tb/bilene_bsr_xcheck_tb.v "$cells" > "$build/build.log" 2>&1; then
    grep -v 'sorry' "$build/build.log"
    echo "XCHECK FAIL build"
    exit 1
fi

vvp -n "$build/xcheck.vvp" "${plusargs[@]}" | tee "$build/xcheck.log" || true

if [ "$(grep -c '^XCHECK PASS$' "$build/xcheck.log")" -eq 1 ] \
        && ! grep -q '^XCHECK FAIL' "$build/xcheck.log"; then
    exit 0
fi
grep -q '^XCHECK FAIL' "$build/xcheck.log" || echo "XCHECK FAIL no verdict"
exit 1
