#!/usr/bin/env bash
# ============================================================================
# seal_fill.sh : GDS stream, seal ring and fill
# ============================================================================

set -euo pipefail

project_root=$(cd "$(dirname "$0")/../.." && pwd)
results=$FLOW_RESULTS
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
io_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io
kit_scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
srams="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"

die_side=$(echo "source $project_root/flow/settings.tcl; puts \$die_side" | tclsh)
step_start=$(date +%s)
flow_start=$step_start

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

require() {
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "ERROR  $file is missing or empty"
            exit 1
        fi
    done
}

# Print the time of the step that just ended and check its output
finish() {
    require "$2"
    echo "$1: $(( $(date +%s) - step_start )) s"
    step_start=$(date +%s)
}

# ----------------------------------------------------------------------------
# Layer technology
# ----------------------------------------------------------------------------

# The technology's LEF paths are written relative to the DEF's folder, which
# is the results folder. A GDS streamed from a DEF elsewhere loses its vias
# with only a warning.
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $io_dir/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
gds_files="$platform/gds/sg13g2_stdcell.gds $io_dir/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds"
for sram in $srams; do
    lefs="$lefs $sram_dir/lef/$sram.lef"
    gds_files="$gds_files $sram_dir/gds/$sram.gds"
done
require "$results/final.def" $lefs $gds_files "$platform/sg13g2.lyt" "$platform/sg13g2.map" \
    "$kit_scripts/sealring.py" "$kit_scripts/filler.py" \
    "$project_root/flow/scripts/metal_fill.py" "$project_root/flow/scripts/activ_fill.py"

# A step that fails may leave no output, and a file of an earlier run must
# not stand in for it
rm -f "$results/klayout.lyt" "$results/final_merged.gds" "$results/final_sealed.gds" \
    "$results/final_top_fill.gds" "$results/final_metal_fill.gds" "$results/final.gds"

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$results/klayout.lyt" \
    --lef-files $lefs \
    --map-files "$platform/sg13g2.map" \
    --reference-dir "$results"
finish "layer technology" "$results/klayout.lyt"

# ----------------------------------------------------------------------------
# Stream and merge
# ----------------------------------------------------------------------------

# The SRAMs' bit-cell leaves carry no layout of their own
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz \
    -rd design_name=fbc_chip \
    -rd in_def="$results/final.def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file="$results/final_merged.gds" \
    -rd tech_file="$results/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
finish "merge" "$results/final_merged.gds"

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
    -rd width="$die_side" -rd height="$die_side" \
    -rd input="$results/final_merged.gds" \
    -rd output="$results/final_sealed.gds"
finish "seal ring" "$results/final_sealed.gds"

# The kit's filler places TopMetal1 and TopMetal2 fill only. Its Activ and
# GatPoly fill does not finish on a die of this size, and its Metal1 to
# Metal5 squares on a fixed grid leave the routed core below MFil.h.
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" \
    -rd output_file="$results/final_top_fill.gds" \
    -rd no_activ \
    -rd no_metal \
    "$results/final_sealed.gds"
finish "TopMetal fill" "$results/final_top_fill.gds"

reports=${FLOW_REPORTS:-$results/../reports}
mkdir -p "$reports"

klayout -b -r "$project_root/flow/scripts/metal_fill.py" \
    -rd input="$results/final_top_fill.gds" \
    -rd output="$results/final_metal_fill.gds" \
    -rd report="$reports/6_metal_density.rpt" \
    -rd threads=2
finish "metal fill" "$results/final_metal_fill.gds"

klayout -b -r "$project_root/flow/scripts/activ_fill.py" \
    -rd input="$results/final_metal_fill.gds" \
    -rd output="$results/final.gds" \
    -rd report="$reports/6_fill_density.rpt"
finish "Activ and GatPoly fill" "$results/final.gds"
echo "total: $(( $(date +%s) - flow_start )) s"
