#!/usr/bin/env bash
# Build and run the retrack unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${LANES:-2}
latency=${LATENCY:-3}
work=$root/build/retrack_unit/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

echo "run: generating vectors"
python3 "$root/tests/unit/retrack/gen_fits.py" "$root/build/retrack_unit/vectors"

echo "run: building LANES=$lanes"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL -GLANES="$lanes" --top-module tb_retrack --Mdir "$work/obj" \
    "$root/tests/unit/retrack/tb_retrack.sv" "$root"/rtl/retrack/*.sv \
    "$root/rtl/common/clock_gate.sv" "$root/rtl/common/sram_1p_512x32.sv" "$root/rtl/common/sram_1p_256x16.sv" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

echo "run: simulating"
"$work/obj/Vtb_retrack" +vectors="$root/build/retrack_unit/vectors" +latency="$latency" "$@"
