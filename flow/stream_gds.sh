#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh
# GDS of the final DEF, cells kept as instances
# ============================================================================
set -euo pipefail

platform_dir=$1
stage_dir=$2
design=bilene_bsr

# The technology file lists its LEFs relative to the DEF's folder, which
# KLayout needs to find the vias
lefs=("$platform_dir/lef/asap7_tech_1x_201209.lef")
for flavour in R L SL; do
    lefs+=("$platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
for macro in fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_64x64; do
    lefs+=("$platform_dir/lef/$macro.lef")
done

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform_dir/KLayout/asap7.lyt" \
    --output "$stage_dir/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$stage_dir" --use-relative-paths

cells=""
for flavour in R L SL; do
    cells+="$platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds "
done

# The fakeram views have no layout, so their cells stay empty
cd "$stage_dir"
GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
    -rd design_name=$design \
    -rd in_def="$stage_dir/6_final.def" \
    -rd in_files="$cells" \
    -rd seal_file="" \
    -rd out_file="$stage_dir/6_final.gds" \
    -rd tech_file="$stage_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$stage_dir/6_final.gds"
