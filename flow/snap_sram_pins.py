# Metal1 pin shapes of the SRAMs' bit-line drivers on the grid
#
# The kit's cell RM_IHPSG13_1P_BLDRV carries a Metal1 pin shape (8/2) whose
# x edges lie 1 nm off the 5 nm grid, while the drawn Metal1 under it is on
# the grid. The chip's DRC flags each copy (metal1_pin_Offgrid), whatever the
# SRAM's origin, so the shape is snapped in the merged GDS.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
grid = int(round(0.005 / layout.dbu))
pin_layer = layout.find_layer(8, 2)


def snap(value):
    return int(round(value / grid)) * grid


moved = 0
cells = [cell for cell in layout.each_cell() if cell.name == "RM_IHPSG13_1P_BLDRV"]
if cells and pin_layer is None:
    sys.exit("snap_sram_pins: no Metal1 pin layer (8/2) in " + source)
for cell in cells:
    for shape in cell.shapes(pin_layer).each():
        if shape.is_box():
            box = shape.box
            snapped = db.Box(snap(box.left), snap(box.bottom), snap(box.right), snap(box.top))
            if snapped != box:
                shape.box = snapped
                moved += 1
        elif shape.is_polygon() or shape.is_path():
            polygon = shape.polygon
            points = [db.Point(snap(point.x), snap(point.y)) for point in polygon.each_point_hull()]
            snapped = db.Polygon(points)
            if snapped != polygon:
                shape.polygon = snapped
                moved += 1
print(f"snap_sram_pins: {len(cells)} driver cells, {moved} pin shapes moved onto the {grid * layout.dbu:.3f} um grid")
layout.write(target)
