#!/usr/bin/env bash
# ============================================================================
# workload_probe.sh
# Cycle attribution of the workload run, with its checks
# ============================================================================
#
# Usage: scripts/workload_probe.sh [--build | --run] [folder] [plusargs ...]
# --build stops after the build, and --run runs the bench that the folder
# already holds. Each run logs to a file named after its plusargs, so runs
# of one build can go side by side. PROBE_DEFINES adds Verilog defines to
# the build, such as -DBSR_V2 for the derivative level.

set -uo pipefail

fail() {
    echo "WORKLOAD FAIL $*"
    exit 1
}

steps=all
case "${1:-}" in
    --build) steps=build; shift ;;
    --run)   steps=run;   shift ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/probe}
shift || true
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The platform copy of make platform comes first, the kit after it
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
if [ ! -d "$platform" ]; then
    [ -n "${FLOW_HOME:-}" ] || fail "no platform copy at $platform and FLOW_HOME is not set"
    platform=$FLOW_HOME/platforms/asap7
fi
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no cell model at $cells"
command -v verilator > /dev/null || fail "verilator not found"

# The probe binds itself into bilene_bsr_tb, so the bench stays the top.
# PROBE_DEFINES selects a level (-DBSR_V2 for the derivative).
# shellcheck disable=SC2086
if [ "$steps" != run ] && ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 ${PROBE_DEFINES:-} \
        --Mdir "$build" --top-module bilene_bsr_tb -o bench -Itb -Irtl -I. \
        sim/*.v rtl/*.v tb/bilene_bsr_tb.v tb/bsr_workload_probe.v "$cells" \
        > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    fail "build, see $build/build.log"
fi
[ "$steps" != build ] || exit 0
[ -x "$build/bench" ] || fail "no bench in $build"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Further arguments go to the bench. +probe_omit=ROW leaves one row out of
# the probe's report, which the checks below must catch.
tag=$(IFS=,; echo "${*#+}")
log=$build/workload${tag:+.${tag//\//_}}.log
timeout 600 "$build/bench" +test=workload "$@" > "$log" 2>&1
status=$?

grep '^PROBE ' "$log"
grep '^FIGURE payload_bytes_per_cycle ' "$log"

[ "$status" -eq 0 ] || fail "bench exit status $status, see $log"
grep -q '^BENCH FAIL' "$log" && fail "$(grep -m1 '^BENCH FAIL' "$log")"
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS line"
grep -q '^FIGURE payload_bytes_per_cycle [0-9.]*$' "$log" || fail "no FIGURE payload_bytes_per_cycle line"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Every table must add up to the window, and the ingress rows must give the
# bench's own counts of tvalid low and tready low in the window.
bench_window=$(sed -n 's/^BENCH INFO window of \([0-9.]*\) core cycles, \([0-9]*\) of them with s_axis_tready low and \([0-9]*\) with s_axis_tvalid low$/\1 \2 \3/p' "$log")
[ -n "$bench_window" ] || fail "no BENCH INFO window line"

grep '^PROBE ' "$log" | awk -v bench="$bench_window" '
    function fail(message) { print "WORKLOAD FAIL " message; failed = 1; exit 1 }

    NF != 4 || $3 !~ /^[a-z_]+$/ || $4 !~ /^[0-9]+$/ { fail("unparsed line: " $0) }
    $2 == "window" && $3 == "cycles" { window = $4; next }
    $2 == "budget" { budget[$3] = $4; next }
    $3 == "total" { total[$2] = $4; next }
    {
        if (($2, $3) in seen) fail("row " $2 " " $3 " given twice")
        seen[$2, $3] = 1
        sum[$2] += $4
        if ($2 == "ingress" && $3 == "tvalid_low") idle = $4
        else if ($2 == "ingress" && $3 != "beat_taken") waits += $4
    }

    END {
        if (failed) exit 1
        if (window == "") fail("no window line")
        split(bench, value, " ")
        if (window - value[1] >= 1 || value[1] - window >= 1)
            fail("window of " window " edges, bench gives " value[1] " cycles")
        count = split("ingress mover_fifo mover_issue", tables, " ")
        for (number = 1; number <= count; number++) {
            name = tables[number]
            if (!(name in total)) fail("no " name " table")
            if (total[name] != window) fail(name " total " total[name] ", window " window)
            if (sum[name] != total[name]) fail(name " rows add up to " sum[name] ", total " total[name])
        }
        if (idle != value[3]) fail("ingress tvalid_low " idle ", bench gives " value[3])
        if (waits != value[2]) fail("ingress stall rows add up to " waits ", bench gives " value[2] " with tready low")
        if (budget["held"] != waits) fail("budget held " budget["held"] ", ingress stall rows " waits)
        if (budget["drain"] + budget["host_idle"] != idle) fail("budget drain and host_idle add up to " budget["drain"] + budget["host_idle"] ", tvalid_low " idle)
        if (budget["spent"] != budget["held"] + budget["drain"]) fail("budget spent " budget["spent"] " is not held and drain")
    }
' || exit 1

echo "WORKLOAD PASS"
