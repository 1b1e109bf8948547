#!/bin/bash
# GDS of a routed level
set -euo pipefail

level=$1
build=${GDS_DIR:-${FLOW_BUILD:-build}/$level/final}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
shift

# read each LEF by a path from the DEF's folder, since klayout resolves
# them there and drops the vias of any it cannot find
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$@")
gds_files="$platform/gds/sg13g2_stdcell.gds"
for lef in "${lefs[@]:2}"; do
    name=$(basename "$lef" .lef)
    case $name in
        RM_IHPSG13_*) gds_files="$gds_files $sram/gds/$name.gds" ;;
        sg13g2_io) gds_files="$gds_files $platform/gds/sg13g2_io.gds" ;;
        bondpad_70x70) gds_files="$gds_files $platform/gds/bondpad_70x70.gds" ;;
        retrack) gds_files="$gds_files ${FLOW_BUILD:-build}/retrack/final/6_final.gds" ;;
        *) echo "gds: no GDS known for $lef" >&2; exit 1 ;;
    esac
done

echo "gds: technology for $level"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $build/klayout.lyt \
    --lef-files "${lefs[@]}" --reference-dir $build \
    --map-files $(ls $platform/*map 2>/dev/null)

# The SRAMs' GDS holds these bit-cell frame cells empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

echo "gds: merging $level"
klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
    -rd in_files="$gds_files" -rd seal_file= -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout.lyt -rd layer_map= \
    -r $FLOW_HOME/util/def2stream.py

# snap the SRAM drivers' off-grid pin shapes
mv $build/6_final.gds $build/6_unsnapped.gds
$PYTHON_EXE flow/snap_sram_pins.py $build/6_unsnapped.gds $build/6_final.gds

# fill inside the partition, which the chip's fill leaves alone, up to
# TopMetal1, since the chip's grid runs on TopMetal2 above it
if [ "$level" = retrack ]; then
    mv $build/6_final.gds $build/6_merged.gds
    echo "gds: Activ and GatPoly fill"
    $PYTHON_EXE flow/fill_activ.py $build/6_merged.gds $build/6_activ.gds $build/6_final.def
    echo "gds: metal fill"
    $PYTHON_EXE flow/fill_metal.py $build/6_activ.gds $build/6_final.gds --die-area $build/6_final.def \
        --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
fi

# seal ring and fill on the chip
if [ "$level" = raintree ]; then
    scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
    die=$($PYTHON_EXE -c "
import klayout.db as db
layout = db.Layout()
layout.read('$build/6_final.gds')
box = layout.top_cell().dbbox()
print(f'{box.width():.3f} {box.height():.3f} {box.left:.3f} {box.bottom:.3f}')")
    read -r width height left bottom <<< "$die"
    echo "gds: seal ring round $width x $height um"
    mv $build/6_final.gds $build/6_merged.gds
    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
        klayout -n sg13g2 -zz -r $scripts/sealring.py -rd input=$build/6_merged.gds \
        -rd width=$width -rd height=$height -rd offset_x=$left -rd offset_y=$bottom \
        -rd output=$build/6_sealed.gds

    # Activ, GatPoly and metal fill come from the project's own scripts,
    # since on a die this size the kit's does not finish its Activ and
    # GatPoly step and its metal squares leave routed windows under 25%.
    echo "gds: Activ and GatPoly fill"
    $PYTHON_EXE flow/fill_activ.py $build/6_sealed.gds $build/6_activ.gds
    echo "gds: metal fill"
    $PYTHON_EXE flow/fill_metal.py $build/6_activ.gds $build/6_final.gds \
        --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
fi
ls -l $build/6_final.gds
