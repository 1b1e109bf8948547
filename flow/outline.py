# Fill outline of a level

import re
import sys

import klayout.db as db


# die area of a partition's DEF, or the inside of the chip's seal ring
def fill_outline(layout, die_area, script):
    top = layout.top_cell()
    dbu = layout.dbu
    outline = db.Region()
    if die_area:
        with open(die_area) as def_file:
            head = def_file.read(1 << 20)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
        area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
        if units is None or area is None:
            sys.exit(f"{script}: no DIEAREA with units in the head of {die_area}")
        scale = 1.0 / int(units.group(1)) / dbu
        left, bottom, right, upper = (int(round(int(value) * scale)) for value in area.groups())
        outline.insert(db.Box(left, bottom, right, upper))
    else:
        seal_layer = layout.find_layer(39, 0)
        if seal_layer is None:
            sys.exit(f"{script}: no seal ring (39/0) and no DEF given")
        for polygon in db.Region(top.begin_shapes_rec(seal_layer)).merged().each():
            for hole in range(polygon.holes()):
                outline.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if outline.is_empty():
        sys.exit(f"{script}: the outline encloses nothing")
    return outline
