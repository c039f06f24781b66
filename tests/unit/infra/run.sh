#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the infrastructure unit testbenches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/unit/infra
ENGINE=${ENGINE:-build/infra/fbc_engine.sv}
MODELS="tests/unit/infra/fbc_cell_models.sv tests/unit/infra/fbc_sram_models.sv"
RTL="rtl/fbc_chip.sv rtl/fbc_core.sv rtl/fbc_clock_reset.sv rtl/fbc_capture_fifo.sv rtl/fbc_dispatch.sv
     rtl/fbc_result.sv rtl/fbc_ring.sv rtl/fbc_ring_station.sv rtl/fbc_mbist.sv rtl/fbc_sram_256x64.sv
     rtl/fbc_sram_256x16.sv rtl/fbc_sram_64x64.sv rtl/fbc_clock_gate.sv rtl/fbc_clock_mux.sv rtl/fbc_sync.sv
     rtl/fbc_reset_sync.sv"
# The chip bench needs an engine: ENGINE=path run.sh chip
BENCHES=${*:-"ring fifo mbist"}
status=0

for bench in $BENCHES; do
    extra=""
    if [ "$bench" = chip ]; then
        test -f "$ENGINE" || { echo "missing $ENGINE"; exit 1; }
        extra="$ENGINE"
    fi
    rm -rf "$BUILD/$bench"
    mkdir -p "$BUILD/$bench"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
        -Mdir "$BUILD/$bench" -o "${bench}_tb" \
        tests/unit/infra/${bench}_tb.sv $MODELS $RTL $extra > "$BUILD.$bench.build.log" 2>&1 \
        || { echo "$bench: build failed, see $BUILD.$bench.build.log"; status=1; continue; }
    if timeout 300 "$BUILD/$bench/${bench}_tb" > "$BUILD.$bench.log" 2>&1 \
        && grep -q '^BENCH PASS$' "$BUILD.$bench.log" && ! grep -q 'BENCH FAIL\|ERROR' "$BUILD.$bench.log"; then
        echo "$bench: pass"
    else
        echo "$bench: FAIL, see $BUILD.$bench.log"
        tail -n 20 "$BUILD.$bench.log"
        status=1
    fi
done
exit $status
