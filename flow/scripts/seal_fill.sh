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

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$results/klayout.lyt" \
    --lef-files $lefs \
    --map-files "$platform/sg13g2.map" \
    --reference-dir "$results"

# ----------------------------------------------------------------------------
# Stream and merge
# ----------------------------------------------------------------------------

start=$(date +%s)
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
echo "merge: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

start=$(date +%s)
klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
    -rd width="$die_side" -rd height="$die_side" \
    -rd input="$results/final_merged.gds" \
    -rd output="$results/final_sealed.gds"
echo "seal ring: $(( $(date +%s) - start )) s"

# The kit's own Activ and GatPoly fill does not finish on a die of this
# size, so it fills metal only and the front end is filled in tiles after it
start=$(date +%s)
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" \
    -rd output_file="$results/final_metal_fill.gds" \
    -rd no_activ \
    "$results/final_sealed.gds"
echo "metal fill: $(( $(date +%s) - start )) s"

reports=${FLOW_REPORTS:-$results/../reports}
mkdir -p "$reports"
rm -f "$results/final.gds"

start=$(date +%s)
klayout -b -r "$project_root/flow/scripts/activ_fill.py" \
    -rd input="$results/final_metal_fill.gds" \
    -rd output="$results/final.gds" \
    -rd report="$reports/6_fill_density.rpt"
echo "Activ and GatPoly fill: $(( $(date +%s) - start )) s"

test -s "$results/final.gds"
