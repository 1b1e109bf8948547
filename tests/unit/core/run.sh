#!/usr/bin/env bash
# Core unit testbenches
set -uo pipefail

cd "$(dirname "$0")/../../.."
build=build/unit/core
mkdir -p "$build"

# write the vectors from the model
echo "unit: vectors"
python3 tests/unit/core/gen_vectors.py "$build" || exit 1

declare -A sources=(
    [cmd_rx_tb]="rtl/common/sync_bit.sv rtl/core/cmd_fifo.sv rtl/core/cmd_decode.sv rtl/core/cmd_regs.sv rtl/core/cmd_rx.sv"
    [adc_rx_tb]="rtl/common/sync_bit.sv rtl/core/adc_rx.sv"
    [result_tb]="rtl/common/sync_bit.sv rtl/common/sync_reset.sv rtl/common/clock_mux.sv tests/unit/core/kit_cells.sv
                 rtl/core/clock_reset.sv rtl/core/period_queue.sv rtl/core/track.sv rtl/core/rg_tx.sv
                 rtl/core/prf_counter.sv rtl/core/res_tx.sv"
)

# build and run each bench
failed=0
for bench in cmd_rx_tb adc_rx_tb result_tb; do
    echo "unit: building $bench"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
            --top-module "$bench" -Mdir "$build/$bench" -o "$bench" ${sources[$bench]} "tests/unit/core/$bench.sv" \
            > "$build/$bench.build.log" 2>&1; then
        echo "unit: $bench does not build, see $build/$bench.build.log"
        failed=1
        continue
    fi
    echo "unit: running $bench"
    "$build/$bench/$bench" | tee "$build/$bench.log" | grep -v "^- "
    if ! grep -q "^$bench: PASS$" "$build/$bench.log"; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "unit: FAIL"
    exit 1
fi
echo "unit: PASS"
