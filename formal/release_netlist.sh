#!/usr/bin/env bash
# ============================================================================
# release_netlist.sh
# Equivalence of two synthesized netlists of the block
# ============================================================================
#
# Usage: formal/release_netlist.sh GOLD.v GATE.v OUT_DIR [JOBS [SHARD]]
# Proves GATE equal to GOLD at every register and output. Ports are matched
# by name and registers are paired by simulation, then proven by induction.
# The proof is split by unit into shards that run side by side, and every
# shard must end proven. SHARD runs one shard alone (the last holds the
# ports and the top level).

set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 3 ] || { echo "Usage: formal/release_netlist.sh GOLD.v GATE.v OUT_DIR [JOBS]"; exit 2; }
gold=$(readlink -f "$1")
gate=$(readlink -f "$2")
out=$3
jobs=${4:-8}
only=${5:-}
limit=${FORMAL_LIMIT:-7200}
platform=${PLATFORM_DIR:-build/platform/asap7}
mkdir -p "$out"

fail() {
    echo "FORMAL FAIL netlists: $*"
    exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
[ -s "$gold" ] || fail "no gold netlist $1"
[ -s "$gate" ] || fail "no gate netlist $2"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells by their Liberty functions at the slow corner, macros as black boxes
libraries=""
liberty_files=()
for macro in fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_64x64; do
    [ -s "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty view of $macro in $platform"
    libraries+="read_liberty -lib $platform/lib/NLDM/$macro.lib"$'\n'
    liberty_files+=("$platform/lib/NLDM/$macro.lib")
done
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2> /dev/null)
        [ "$(wc -w <<< "$found")" -eq 1 ] || fail "expected one $group $vt SS library in $platform"
        libraries+="read_liberty -ignore_miss_dir -ignore_miss_func $found"$'\n'
        liberty_files+=("$found")
    done
done

# ----------------------------------------------------------------------------
# Shards
# ----------------------------------------------------------------------------

# Each shard proves the equivalence points of its units and takes every
# other point as a cut. Together the shards cover every point once.
units=(g_engine?0?.* g_engine?1?.* u_mover.* u_ingress.* u_config.* u_sequencer.*
       u_dispatch.* u_context.* u_buffers.* u_egress*)
shards=()
rest="t:\$equiv"
for unit in "${units[@]}"; do
    shards+=("w:$unit %ci1 t:\$equiv %i")
    rest+=" w:$unit %ci1 %d"
done
shards+=("$rest")
[ "$only" != last ] || only=$((${#shards[@]} - 1))

# Registers are matched by name, so the gate netlist takes the gold names of
# the registers that simulate alike. Every register must find a partner.
python3 formal/normalize_netlist.py "$gold" "$gate" "$out/gold.v" "$out/gate.v" "${liberty_files[@]}" \
    > "$out/normalize.log" || fail "registers not paired, see $out/normalize.log"
registers=$(sed -n 's/^normalize_netlist: 0 of \([0-9]*\) gold registers and 0 of [0-9]* gate registers unpaired$/\1/p' \
            "$out/normalize.log")
[ -n "$registers" ] || fail "no pairing summary in $out/normalize.log"
grep 'registers paired by' "$out/normalize.log"
gold=$(readlink -f "$out/gold.v")
gate=$(readlink -f "$out/gate.v")

# The two netlists are read, flattened and paired once. Each shard then
# reads the paired design and proves its own points.
prepared=$out/paired.il
cat > "$out/pair.ys" << YOSYS
$libraries
read_verilog -overwrite formal/icg_clock_gate.v
read_verilog $gold
rename bilene_bsr gold
read_verilog $gate
rename bilene_bsr gate
setattr -mod -unset top gold gate
hierarchy -check
flatten gold gate
delete t:\$scopeinfo
opt_clean
async2sync
rename -hide gold/w:_* gate/w:_*
equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
opt_clean
write_rtlil $prepared
YOSYS
rm -f "$prepared"
timeout "$limit" yosys -q -l "$out/pair.log" -s "$out/pair.ys" > /dev/null 2>&1
[ -s "$prepared" ] || fail "the netlists could not be paired, see $out/pair.log"

run_shard() {
    local index=$1 selection=$2
    local script=$out/shard_$index.ys log=$out/shard_$index.log
    rm -f "$out/shard_$index.status" "$log"
    cat > "$script" << YOSYS
read_rtlil $prepared
select -set shard $selection
select -assert-min 1 @shard
equiv_simple @shard
equiv_induct @shard
equiv_status -assert @shard
YOSYS
    timeout "$limit" yosys -q -l "$log" -s "$script" > /dev/null 2>&1
    echo $? > "$out/shard_$index.status"
}

running=0
for index in "${!shards[@]}"; do
    [ -z "$only" ] || [ "$index" = "$only" ] || continue
    run_shard "$index" "${shards[$index]}" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
elapsed=$SECONDS

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

total=0
failed=0
for index in "${!shards[@]}"; do
    [ -z "$only" ] || [ "$index" = "$only" ] || continue
    log=$out/shard_$index.log
    status=$(cat "$out/shard_$index.status" 2> /dev/null || echo missing)
    from=$(grep -n 'Executing EQUIV_STATUS pass' "$log" 2> /dev/null | tail -n 1 | cut -d: -f1)
    proven=$(tail -n +"${from:-1}" "$log" 2> /dev/null \
             | sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$/\1/p')
    if [ "$status" = 0 ] && [ -n "$proven" ] && [ -n "$from" ]; then
        echo "shard $index (${shards[$index]}): $proven proven"
        total=$((total + proven))
    elif [ "$status" = 124 ]; then
        echo "shard $index (${shards[$index]}): no verdict within $limit s, see $log"
        failed=1
    else
        unproven=$(tail -n +"${from:-1}" "$log" 2> /dev/null \
                   | sed -n 's/^ *Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p')
        echo "shard $index (${shards[$index]}): ${unproven:-an unknown number of} points unproven, status $status, see $log"
        failed=1
    fi
done

[ $failed -eq 0 ] || fail "at least one shard unproven"
echo "FORMAL PASS netlists: $total equivalence points proven, $registers registers paired, in $elapsed s"
