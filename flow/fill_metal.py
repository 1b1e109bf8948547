# Metal fill of a level
#
# The kit's metal fill runs only inside a seal ring, and its 1 um squares
# at 1.5 to 2 um spacing fit in few of the gaps of a routed core. This one
# fills a partition inside its die area and the chip inside its seal ring.
# Open areas get bars, and on Metal1 to Metal5 the gaps between wires are
# cut into pieces of at most 4.5 um, so that every 800 um window reaches
# the 25% of the density rules.

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import fill_outline

# layer, preferred direction, keep-out to drawn metal, bar in open areas as
# (width, length, space) and whether the gaps between wires get fill, in um
# The keep-out is 10 nm over the rule's 0.42 um, since sizing a 45 degree
# edge rounds to the grid.
LAYERS = {
    "Metal1": (8, "x", 0.43, (2.0, 5.0, 1.0), True),
    "Metal2": (10, "y", 0.43, (2.0, 5.0, 1.0), True),
    "Metal3": (30, "x", 0.43, (2.0, 5.0, 1.0), True),
    "Metal4": (50, "y", 0.43, (2.0, 5.0, 1.0), True),
    "Metal5": (67, "x", 0.43, (2.0, 5.0, 1.0), True),
    "TopMetal1": (126, "y", 3.05, (5.0, 10.0, 3.05), False),
    "TopMetal2": (134, "x", 3.05, (5.0, 10.0, 3.05), False),
}
MACRO_SIZE = 50.0
EDGE_MARGIN = 1.0
PARTITION_EDGE_MARGIN = 12.0
FILL_SPACE = 0.42
GRID = 0.005
OPEN_SIZE = 6.0
PIECE = 4.5
PIECE_PITCH = 5.0
MIN_WIDTH = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--die-area", metavar="DEF", help="fill inside the DIEAREA of this DEF, not the seal ring")
parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                    choices=list(LAYERS))
args = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill_metal: read {args.source} ({top.name}) in {time.time() - start:.0f} s")


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(macro_top))
    return db.Region(shapes)


outline = fill_outline(layout, args.die_area, "fill_metal")

# The chip routes over a partition's band between its core and its die
# edge, about 10 um wide, and reaches onto its pins past their shapes
# (run R12: 923 markers of Metal2 and Metal4 fill against chip wires there),
# so a partition keeps its fill out of that band.
edge_margin = PARTITION_EDGE_MARGIN if args.die_area else EDGE_MARGIN
print(f"fill_metal: outline {outline.bbox().to_dtype(dbu)}, {mm2(outline):.3f} mm2")

# The SRAMs, a hardened partition, the pads, the I/O fillers and the bond
# pads are the instances longer than 50 um on either side. An I/O filler on
# the east or west edge is only 2 to 10 um tall, and fill inside it shorted
# the pad ring's supplies in run R11. Each is kept clear on every layer up
# to its own top metal.
order = list(LAYERS)
macro_top = {}
macro_boxes = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name == "sealring" or cell.name.startswith("VIA_"):
        continue
    if max(instance.dbbox().width(), instance.dbbox().height()) <= MACRO_SIZE:
        continue
    if instance.cell_index not in macro_top:
        used = [name for name in order
                if layout.find_layer(LAYERS[name][0], 0) is not None
                and not cell.bbox(layout.find_layer(LAYERS[name][0], 0)).empty()]
        macro_top[instance.cell_index] = order.index(used[-1]) if used else -1
    macro_boxes.append((instance.bbox(), macro_top[instance.cell_index]))
print(f"fill_metal: {len(macro_boxes)} macros kept clear up to their top metal")
no_fill = drawn(160, 0) + drawn(26, 0).sized(um(4.9))

def fill_markers(fill):
    width = fill.width_check(um(MIN_WIDTH)).polygons(1)
    space = fill.space_check(um(FILL_SPACE)).polygons(1)
    return width + space


# boxes round the markers, on the drawing grid, so that cutting them out
# leaves no vertex off the grid
def marker_boxes(markers):
    grid = um(GRID)
    boxes = db.Region()
    for polygon in markers.each():
        box = polygon.bbox()
        boxes.insert(db.Box(box.left // grid * grid, box.bottom // grid * grid,
                            -(-box.right // grid) * grid, -(-box.top // grid) * grid))
    return boxes


# Opening the gaps can leave two pieces closer than the fill spacing where
# a neck was cut, or a piece narrower than the fill width at a corner.
# Cut the markers out and open again, then drop the pieces that still
# break a rule.
def tidy(pieces, name):
    half = um(MIN_WIDTH / 2)
    for attempt in range(3):
        markers = fill_markers(pieces)
        if markers.is_empty():
            break
        pieces = (pieces - marker_boxes(markers).sized(um(FILL_SPACE))).sized(-half).sized(half)
    markers = fill_markers(pieces)
    dropped = pieces.interacting(markers).count() if not markers.is_empty() else 0
    if dropped:
        pieces = pieces.not_interacting(markers)
    left = fill_markers(pieces).count()
    if left:
        sys.exit(f"fill_metal: {name} fill still breaks its width or spacing rule at {left} markers")
    off_grid = pieces.grid_check(um(GRID), um(GRID)).count()
    if off_grid:
        sys.exit(f"fill_metal: {name} fill has {off_grid} vertices off the {GRID} um grid")
    print(f"fill_metal: {name} gap fill tidied, {dropped} pieces dropped")
    return pieces


# tiles that cut the gaps between wires into pieces
box = outline.bbox()
pitch = um(PIECE_PITCH)
tiles = db.Region()
tiles.merged_semantics = False
for x in range(box.left // pitch * pitch, box.right, pitch):
    for y in range(box.bottom // pitch * pitch, box.top, pitch):
        tiles.insert(db.Box(x, y, x + um(PIECE), y + um(PIECE)))
total = mm2(outline)

for name in args.layers:
    layer, direction, keep_out, (width, length, space), gaps = LAYERS[name]
    layer_start = time.time()

    # free area clear of drawn metal and of the macros by the keep-out
    metal = drawn(layer, 0)
    if metal.is_empty():
        sys.exit(f"fill_metal: no {name} ({layer}/0) in {args.source}")
    metal += drawn(layer, 2) + drawn(layer, 22)
    macros = db.Region([box for box, top_metal in macro_boxes if top_metal >= order.index(name)])
    blocked = metal + drawn(layer, 23) + drawn(layer, 24) + macros
    free = outline.sized(-um(max(edge_margin, keep_out))) - blocked.sized(um(keep_out)) - no_fill
    drawn_area = mm2(metal & outline)

    # bars on a fixed origin in the areas that hold a 6 um square
    if direction == "x":
        size_x, size_y = length, width
    else:
        size_x, size_y = width, length
    fill_index = layout.layer(layer, 22)
    bar_cell = layout.create_cell(f"{top.name}_fill_{name}_{size_x:g}x{size_y:g}")
    bar = db.Box(0, 0, um(size_x), um(size_y))
    bar_cell.shapes(fill_index).insert(bar)
    row_step = db.Vector(um(size_x + space), 0)
    column_step = db.Vector(0, um(size_y + space))
    open_area = free.sized(-um(OPEN_SIZE / 2)).sized(um(OPEN_SIZE / 2))
    top.fill_region(open_area, bar_cell.cell_index(), bar, row_step, column_step, db.Point(0, 0))
    bars = sum(parent.inst().size() for parent in bar_cell.each_parent_inst())
    filled = bars * size_x * size_y / 1e6
    print(f"fill_metal: {name} {bars} bars of {size_x:g} x {size_y:g} um in open areas")

    # pieces at least 1 um wide in the gaps, kept off the bars by their space
    if gaps:
        narrow = free - open_area.sized(um(space))
        half = um(MIN_WIDTH / 2)
        narrow = narrow.sized(-half).sized(half)
        pieces = tidy((narrow & tiles).sized(-half).sized(half), name)
        piece_cell = layout.create_cell(f"{top.name}_fill_{name}")
        piece_cell.shapes(fill_index).insert(pieces)
        top.insert(db.CellInstArray(piece_cell.cell_index(), db.Trans()))
        filled += mm2(pieces)
        print(f"fill_metal: {name} {pieces.count()} pieces in the gaps between wires")

    if filled == 0:
        sys.exit(f"fill_metal: no {name} fill placed")
    print(f"fill_metal: {name} drawn {100 * drawn_area / total:.1f}%, fill {100 * filled / total:.1f}% "
          f"of the outline, in {time.time() - layer_start:.0f} s")

layout.write(args.target)
print(f"fill_metal: wrote {args.target} in {time.time() - start:.0f} s")
