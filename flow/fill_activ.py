# Activ and GatPoly fill outside the cells
#
# The kit's fill script does not finish its Activ step on a die this size,
# so this one fills only the area that no cell covers: the ring between the
# core and the pads, the gaps between pads and the macros' channels and
# halos. A partition is filled inside the die area of its DEF. Keeping
# off every cell by 1.5 um covers the kit's Activ and GatPoly fill spacings
# to Activ, GatPoly, Cont, pSD, NWell and PWell block, which lie inside the
# cells.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import fill_outline

source, target = sys.argv[1], sys.argv[2]
die_area = sys.argv[3] if len(sys.argv) > 3 else None
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# keep inside the partition's die area or the chip's seal ring
inside = fill_outline(layout, die_area, "fill_activ").sized(-um(1.5))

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

# GatPoly bars of 4.0 x 2.4 um across the middle of each square. They pass
# the square by 0.3 um at each end against the 0.18 um end cap, and lie
# 1.0 um apart along a row and 2.6 um across. The kit's own bar is 1.4 um
# wide, which leaves the die under its 15% of GatPoly.
bars = squares.sized(um(0.3), 0, 2)
bars.merged_semantics = False
bars = bars.sized(0, -um(0.5), 2)
bars.merged_semantics = False
top.shapes(layout.layer(5, 22)).insert(bars)
poly = bars.area() * dbu * dbu / 1e6
print(f"fill_activ: {bars.count()} GatPoly bars, {poly:.3f} mm2, {100 * poly / die:.1f}% of the die")

layout.write(target)
