#!/usr/bin/env bash
# Build and run the retrack unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes_list=${LANES:-"2 3 4"}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
vectors=$root/build/retrack_unit/vectors
failures=0

echo "run: generating vectors"
python3 "$root/tests/unit/retrack/gen_fits.py" "$vectors"

# the committed subset must match what the generator writes now
subset=$root/build/retrack_unit/subset
committed=$root/tests/cases/retrack_unit
python3 "$root/tests/unit/retrack/gen_fits.py" --subset "$subset"
for file in "$subset"/*; do
    name=$(basename "$file")
    if ! cmp -s <(tail -n +2 "$file") <(tail -n +2 "$committed/$name" 2>/dev/null); then
        echo "run: tests/cases/retrack_unit/$name differs from the generator's output: FAIL"
        failures=$((failures + 1))
    fi
done

for lanes in $lanes_list; do
    work=$root/build/retrack_unit/lanes$lanes
    mkdir -p "$work"

    echo "run: building LANES=$lanes"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        +define+FUNCTIONAL +define+RETRACK_LANES="$lanes" --top-module tb_retrack --Mdir "$work/obj" \
        "$root/tests/unit/retrack/tb_retrack.sv" "$root"/rtl/retrack/*.sv \
        "$root/rtl/common/clock_gate.sv" "$root/rtl/common/sram_1p_512x32.sv" \
        "$root/rtl/common/sram_1p_256x16.sv" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

    # every fit at the shortest, nominal and longest waveform latency, then
    # with a latency that changes from read to read
    for timing in "+latency=1" "+latency=3" "+latency=7" "+jitter=1 +seed=1" "+jitter=1 +seed=2"; do
        label=${timing//+/}
        log=$work/${label// /_}.log
        if "$work/obj/Vtb_retrack" +vectors="$vectors" $timing > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
            echo "run: LANES=$lanes $label: $(grep -E 'checked' "$log")"
            grep FIGURE "$log" | sed "s/^/run: LANES=$lanes $label: /"
        else
            echo "run: LANES=$lanes $label: FAIL"
            grep -E "FAIL|Error|Fatal" "$log" | head -10
            failures=$((failures + 1))
        fi
    done

    # the sign-off runs on the committed subset
    if [ "$lanes" = 2 ]; then
        for timing in "+latency=1" "+latency=7" "+jitter=1 +seed=1" "+jitter=1 +seed=2"; do
            log=$work/subset.log
            if (cd "$root" && "$work/obj/Vtb_retrack" +vectors=tests/cases/retrack_unit $timing > "$log" 2>&1) \
                    && grep -q "^BENCH PASS" "$log"; then
                echo "run: LANES=$lanes subset ${timing//+/}: $(grep -E 'checked' "$log")"
            else
                echo "run: LANES=$lanes subset ${timing//+/}: FAIL"
                grep -E "FAIL|Error|Fatal" "$log" | head -10
                failures=$((failures + 1))
            fi
        done
    fi

    # a wrong expectation and a late waveform must both be caught
    for negative in "+corrupt=3 +latency=3" "+latency=8"; do
        log=$work/negative.log
        if "$work/obj/Vtb_retrack" +vectors="$vectors" $negative > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
            echo "run: LANES=$lanes $negative: passed, but must fail"
            failures=$((failures + 1))
        else
            echo "run: LANES=$lanes $negative: fails as it must ($(grep -m1 -E 'FAIL|Error' "$log"))"
        fi
    done
done

# four-state run of a few fits, with the unknown check after reset
work=$root/build/retrack_unit/iverilog
mkdir -p "$work"
echo "run: four-state simulation"
iverilog -g2012 -gsupported-assertions -gno-specify -DFUNCTIONAL -o "$work/tb.vvp" -s tb_retrack \
    "$root/tests/unit/retrack/tb_retrack.sv" "$root"/rtl/retrack/*.sv \
    "$root/rtl/common/clock_gate.sv" "$root/rtl/common/sram_1p_512x32.sv" \
    "$root/rtl/common/sram_1p_256x16.sv" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
if vvp -n "$work/tb.vvp" +vectors="$vectors" +limit=4 > "$work/run.log" 2>&1 && grep -q "^BENCH PASS" "$work/run.log"; then
    echo "run: four-state: $(grep checked "$work/run.log")"
else
    echo "run: four-state: FAIL"
    grep -E "FAIL|FATAL|Error" "$work/run.log" | head -10
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "run: FAIL, $failures runs"
    exit 1
fi
echo "run: PASS"
