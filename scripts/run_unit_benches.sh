#!/usr/bin/env bash
# ============================================================================
# run_unit_benches.sh
# Builds and runs every unit bench, checks their figures
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"
: > "$build/figures.txt"

failed=0
benches=(tb/unit/*_tb.v)
if [ ! -e "${benches[0]}" ]; then
    echo "UNIT FAIL no bench under tb/unit"
    exit 1
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus runs first, with the kit's own cell model for the clock gate. Under
# Verilator the engine bench fails with a latch model of the gate, and the kit
# model leaves its gated clock dead, so Verilator is only the fallback for a
# bench that Icarus cannot build.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for bench in "${benches[@]}"; do
    top=$(basename "$bench" .v)
    log="$build/$top.log"
    rm -rf "$build/$top"

    if iverilog -g2012 -s "$top" -o "$build/$top.vvp" \
            rtl/*.v sim/*.v "$bench" "$cells" > "$build/$top.build.log" 2>&1; then
        timeout 600 vvp -n "$build/$top.vvp" > "$log" 2>&1
        status=$?
    elif verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" \
            -Mdir "$build/$top" -o "$top" \
            rtl/*.v sim/*.v "$bench" "$cells" >> "$build/$top.build.log" 2>&1; then
        timeout 600 "$build/$top/$top" > "$log" 2>&1
        status=$?
    else
        echo "UNIT FAIL $top: does not build, see $build/$top.build.log"
        failed=1
        continue
    fi

    grep '^FIGURE ' "$log" >> "$build/figures.txt"
    if [ "$status" -ne 0 ]; then
        echo "UNIT FAIL $top: exit status $status"
        failed=1
    elif grep -q 'FAIL' "$log"; then
        echo "UNIT FAIL $top: $(grep -m1 'FAIL' "$log")"
        failed=1
    elif ! grep -qw 'PASS' "$log"; then
        echo "UNIT FAIL $top: no PASS line"
        failed=1
    else
        echo "UNIT PASS $top"
    fi
done

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

sed 's/^/  /' "$build/figures.txt"

latency=$(awk '$2 == "mover_max_latency_cycles" { print $3 }' "$build/figures.txt" | sort -g | tail -1)
if [ -z "$latency" ]; then
    echo "UNIT FAIL no FIGURE mover_max_latency_cycles"
    failed=1
elif awk -v value="$latency" 'BEGIN { exit !(value > 8) }'; then
    echo "UNIT FAIL mover_max_latency_cycles $latency exceeds 8"
    failed=1
fi

rate=$(awk '$2 == "engine_elements_per_cycle" { print $3 }' "$build/figures.txt" | sort -g | head -1)
if [ -z "$rate" ]; then
    echo "UNIT FAIL no FIGURE engine_elements_per_cycle"
    failed=1
elif awk -v value="$rate" 'BEGIN { exit !(value < 1.0) }'; then
    echo "UNIT FAIL engine_elements_per_cycle $rate is below 1.0"
    failed=1
fi

# Rebanked payload buffers, as read by the mover
read=$(awk '$2 == "buffer_read_latency_cycles" { print $3 }' "$build/figures.txt" | sort -g | tail -1)
if [ -z "$read" ]; then
    echo "UNIT FAIL no FIGURE buffer_read_latency_cycles"
    failed=1
elif [ "$read" != 1 ]; then
    echo "UNIT FAIL buffer_read_latency_cycles $read, 1 expected"
    failed=1
fi

lines=$(awk '$2 == "buffer_capacity_lines" { print $3 }' "$build/figures.txt" | sort -g | head -1)
if [ -z "$lines" ]; then
    echo "UNIT FAIL no FIGURE buffer_capacity_lines"
    failed=1
elif [ "$lines" != 2048 ]; then
    echo "UNIT FAIL buffer_capacity_lines $lines, 2048 expected"
    failed=1
fi

# Pooled payload banks of the derivative
bank_read=$(awk '$2 == "bank_read_latency_cycles" { print $3 }' "$build/figures.txt" | sort -g | tail -1)
if [ -z "$bank_read" ]; then
    echo "UNIT FAIL no FIGURE bank_read_latency_cycles"
    failed=1
elif [ "$bank_read" != 1 ]; then
    echo "UNIT FAIL bank_read_latency_cycles $bank_read, 1 expected"
    failed=1
fi

bank_lines=$(awk '$2 == "bank_capacity_lines" { print $3 }' "$build/figures.txt" | sort -g | head -1)
if [ -z "$bank_lines" ]; then
    echo "UNIT FAIL no FIGURE bank_capacity_lines"
    failed=1
elif [ "$bank_lines" != 2048 ]; then
    echo "UNIT FAIL bank_capacity_lines $bank_lines, 2048 expected"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "UNIT FAIL"
    exit 1
fi
echo "UNIT PASS"
