# Activ fill outside the cells
#
# The kit's fill script does not finish its Activ step on a die this size,
# so this one fills only the area that no cell covers: the ring between the
# core and the pads, the gaps between pads and the macros' channels. Keeping
# off every cell by 1.5 um covers the kit's Activ fill spacings to Activ,
# GatPoly, Cont, NWell and PWell block, which lie inside the cells.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# keep inside the seal ring
seal_layer = layout.find_layer(39, 0)
if seal_layer is None:
    sys.exit("fill_activ: no seal ring (39/0) in " + source)
inside = db.Region()
for polygon in db.Region(top.begin_shapes_rec(seal_layer)).merged().each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    sys.exit("fill_activ: the seal ring encloses nothing")
inside = inside.sized(-um(1.5))

# keep off every cell but the seal ring and the vias of the routing
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name != "sealring" and not name.startswith("VIA_"):
        cells.insert(instance.bbox())
free = inside - cells.merged().sized(um(1.5))
print(f"fill_activ: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of cells")

# 3.4 um squares at a 5 um pitch, as in the kit's own fill pattern, where
# each square and its 0.8 um margin lie inside the free area
box = free.bbox()
grid = db.Region()
grid.merged_semantics = False
pitch = um(5.0)
for x in range(box.left, box.right, pitch):
    for y in range(box.bottom, box.top, pitch):
        grid.insert(db.Box(x, y, x + um(5.0), y + um(5.0)))
kept = grid.inside(free)
kept.merged_semantics = False
squares = kept.sized(-um(0.8))
squares.merged_semantics = False
if squares.is_empty():
    sys.exit("fill_activ: no fill square placed")
top.shapes(layout.layer(1, 22)).insert(squares)
filled = squares.area() * dbu * dbu / 1e6
die = top.bbox().area() * dbu * dbu / 1e6
print(f"fill_activ: {squares.count()} squares, {filled:.3f} mm2 of Activ, {100 * filled / die:.1f}% of the die")

layout.write(target)
