#!/usr/bin/env python3
"""Pad list cases for the bond diagram"""
import csv
from pathlib import Path

HERE = Path(__file__).resolve().parent
RING = HERE.parents[2] / "flow" / "raintree" / "pads.txt"

CORNER = 320.0
BOND_INSET = 105.0
FIELDS = ["edge", "order", "pad", "cell", "signal", "direction", "drive_mA", "domain", "supply",
          "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"]


# ring file in its own order
def read_ring():
    ring = {"west": [], "south": [], "east": [], "north": []}
    for line in RING.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            edge, *names = line.split()
            ring[edge].extend(names)
    return ring


# Move one supply pair of each long edge to a short one, so that no edge
# holds more than the 17 leads of a package side.
def balanced_ring():
    ring = read_ring()
    for source, target, pair in (("west", "north", ("IOVSS", "IOVDD")), ("south", "east", ("VSS", "VDD"))):
        for name in pair:
            ring[source].remove(name)
        place = ring[target].index("VSS")
        ring[target][place:place] = list(pair)
    return ring


# bond pads spread evenly over each edge's row between the corner cells
def write_case(path, title, ring, die, broken=None):
    rows = []
    for edge, names in ring.items():
        pitch = (die - 2 * CORNER) / len(names)
        for index, name in enumerate(names):
            along = CORNER + pitch * (index + 0.5)
            inset = {"west": BOND_INSET, "south": BOND_INSET, "east": die - BOND_INSET, "north": die - BOND_INSET}[edge]
            x, y = (inset, along) if edge in ("west", "east") else (along, inset)
            if broken == (edge, index + 1):
                x = f"{x:.2f}".replace("0", "O")
            rows.append({"edge": edge, "order": index + 1, "pad": f"u_pad_{name}", "cell": "", "signal": name,
                         "direction": "", "drive_mA": "", "domain": "", "supply": "",
                         "pad_x_um": "", "pad_y_um": "", "bond_x_um": x if isinstance(x, str) else f"{x:.2f}",
                         "bond_y_um": f"{y:.2f}"})
    with open(HERE / path, "w", newline="") as output:
        csv.writer(output, lineterminator="\n").writerow(
            [f"# Written by tests/cases/bond/make_cases.py, {title}. Die {die:.2f} x {die:.2f} um. Do not edit."])
        writer = csv.DictWriter(output, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"make_cases: wrote {path}", flush=True)


write_case("balanced.csv", "17 17 16 16 pads on a 2545 um die", balanced_ring(), 2545.0)
write_case("small_die.csv", "17 17 16 16 pads on a 1500 um die", balanced_ring(), 1500.0)
write_case("large_die.csv", "17 17 16 16 pads on a 4700 um die", balanced_ring(), 4700.0)
write_case("current_ring.csv", "the ring of the pad ring file on a 2545 um die", read_ring(), 2545.0)
write_case("unread.csv", "the balanced ring with a letter O in the third west pad's x", balanced_ring(), 2545.0,
           broken=("west", 3))
