#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# gather the design files and the models of the kit's cells
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/raintree.json'))['files']))")
models=(tests/bench/models/*.v
        "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

echo "xcheck: compiling ${#files[@]} design files"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    "${models[@]}" "${files[@]}" tests/xcheck/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }

# run with reset, then once without, which must fail
echo "xcheck: run with reset"
vvp -n "$out/xcheck.vvp" | tee "$out/reset.log"
grep -q "^XCHECK PASS" "$out/reset.log" || { echo "xcheck: FAIL with reset"; exit 1; }

echo "xcheck: run without reset, expected to fail"
vvp -n "$out/xcheck.vvp" +noreset | tee "$out/noreset.log" | tail -3
grep -q "^XCHECK FAIL" "$out/noreset.log" || { echo "xcheck: the check missed a design left without reset"; exit 1; }

echo "xcheck: pass"
