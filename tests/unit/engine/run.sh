#!/bin/bash
# ============================================================================
# run.sh : build and run one engine unit bench with Verilator
# ============================================================================
set -euo pipefail

bench=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/engine/sim}/$bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

case $bench in
    tb_row_unit)             rtl_units=(fbc_row_unit) ;;
    tb_column_accumulators)  rtl_units=(fbc_column_accumulators fbc_clock_gate) ;;
    *)                       rtl_units=(fbc_bitmap_buffer fbc_pass_control fbc_row_unit fbc_column_accumulators
                                        fbc_engine fbc_labeler fbc_equiv_table fbc_rule_unit fbc_mbist
                                        fbc_sram_256x64 fbc_sram_256x16 fbc_sram_64x64 fbc_clock_gate) ;;
esac
sources=()
for unit in "${rtl_units[@]}"; do
    sources+=("$root/rtl/$unit.sv")
done

models=("$here/fbc_cell_models.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in 256x64 256x16 64x64; do
    models+=("$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
for file in "${sources[@]}" "${models[@]}" "$here/$bench.sv"; do
    [[ -f "$file" ]] || { echo "missing input $file" >&2; exit 1; }
done

mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN +define+FUNCTIONAL \
    --top-module "$bench" -I"$here" --Mdir "$out" -o "$bench" \
    "${sources[@]}" "${models[@]}" "$here/$bench.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log" >&2; exit 1; }

timeout 1200 "$out/$bench" | tee "$out/run.log"
grep -q "^PASS $bench" "$out/run.log"
