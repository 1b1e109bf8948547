#!/usr/bin/env -S openroad -python -no_splash -exit
"""Pad list of the chip"""
import argparse
import csv
import os
import re
import sys

import odb

PAD_COUNT = 66
EDGES = ("west", "south", "east", "north")
SUPPLY_NAMES = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
DOMAINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}

faults = []


def fault(message):
    print(f"FAIL  {message}", flush=True)
    faults.append(message)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("pad_list: ERROR", flush=True)
    sys.exit(2)


def read_design(path, lefs):
    database = odb.dbDatabase.create()
    try:
        if path.endswith(".def"):
            for lef in lefs:
                odb.read_lef(database, lef)
            odb.read_def(database.getTech(), path)
        else:
            odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return database.getChip().getBlock()


# The pad cells' groups of the Liberty file, as nested dictionaries. Only
# the cells and pins are kept, with their simple attributes.
def read_liberty(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^;{}]*)\)\s*;|\S')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            group = {"kind": kind, "name": name, "attributes": {}, "pins": {}}
            if kind == "cell":
                cells[name] = group
            elif kind in ("pin", "pg_pin") and stack and stack[-1]["kind"] == "cell":
                stack[-1]["pins"][name] = group
            stack.append(group)
        elif match.group(0) == "}":
            if not stack:
                stop(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            if stack:
                stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5) is None:
            line = text.count("\n", 0, match.start()) + 1
            stop(f"{path}:{line}: cannot read '{match.group(0)}'")
    if stack:
        stop(f"{path}: unbalanced braces")
    return cells


# pad pin, direction, drive and supplies of one pad cell
def pad_view(cells, master, path):
    cell = cells.get(master)
    if cell is None:
        stop(f"{path} has no cell {master}")
    pad_pins = [pin for pin in cell["pins"].values() if pin["attributes"].get("is_pad") == "true"]
    if len(pad_pins) != 1:
        stop(f"{path}: cell {master} has {len(pad_pins)} pad pins, not one")
    pin = pad_pins[0]
    attributes = pin["attributes"]
    if pin["kind"] == "pg_pin":
        supply = pin["name"]
        if supply not in SUPPLY_NAMES:
            stop(f"{path}: cell {master} has its pad on the unknown supply {supply}")
        direction = "power" if attributes.get("pg_type") == "primary_power" else "ground"
        return {"pin": supply, "direction": direction, "drive": "none",
                "domain": DOMAINS[supply], "supply": SUPPLY_NAMES[supply]}
    direction = attributes.get("direction")
    power = attributes.get("related_power_pin")
    ground = attributes.get("related_ground_pin")
    if direction not in ("input", "output") or power not in SUPPLY_NAMES or ground not in SUPPLY_NAMES:
        stop(f"{path}: cell {master} pin {pin['name']} has direction {direction} and supplies {power}, {ground}")
    drive = "none"
    if direction == "output":
        if "drive_current" not in attributes:
            stop(f"{path}: output pad {master} has no drive_current")
        drive = f"{float(attributes['drive_current']):g}"
        rated = re.search(r"(\d+)mA$", master)
        if rated and float(rated.group(1)) != float(drive):
            stop(f"{path}: cell {master} has a drive_current of {drive}")
    return {"pin": pin["name"], "direction": direction, "drive": drive,
            "domain": DOMAINS[power], "supply": f"{SUPPLY_NAMES[power]}/{SUPPLY_NAMES[ground]}"}


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


def touch(first, second):
    return (min(first.xMax(), second.xMax()) >= max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) >= max(first.yMin(), second.yMin()))


def centre(block, box):
    scale = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2.0 / scale, (box.yMin() + box.yMax()) / 2.0 / scale)


parser = argparse.ArgumentParser(description="Edge, order, position, port, drive and supply of every pad of the chip")
parser.add_argument("database", nargs="?", default="build/raintree/final/6_final.odb",
                    help="database (.odb) or DEF of the top")
parser.add_argument("--output", default="doc/pads.csv", help="CSV file to write")
parser.add_argument("--run", default="", help="run and commit that made the database, for the header line")
parser.add_argument("--liberty",
                    default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"),
                    help="Liberty file of the pad cells")
parser.add_argument("--bond-master", default="bondpad_70x70", help="cell of the bond pads")
parser.add_argument("--lef", nargs="*",
                    default=[os.path.expandvars(f"$FLOW_HOME/platforms/ihp-sg13g2/lef/{name}")
                             for name in ("sg13g2_tech.lef", "sg13g2_io.lef", "bondpad_70x70.lef")],
                    help="technology LEF first, then cell views, for a DEF")
args = parser.parse_args()

print(f"pad_list: reading {args.liberty}", flush=True)
cells = read_liberty(args.liberty)
print(f"pad_list: reading {args.database}", flush=True)
block = read_design(args.database, args.lef)
die = block.getDieArea()
if die.dx() <= 0 or die.dy() <= 0:
    stop(f"{args.database} has no die area")
scale = block.getDbUnitsPerMicron()

# pad cells and bond pads
pads = []
bonds = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == args.bond_master:
        bonds.append(inst)
    elif master.isPad() and master.getType() != "PAD_SPACER":
        pads.append(inst)
print(f"pad_list: {len(pads)} pad cells and {len(bonds)} bond pads on a die of "
      f"{die.dx() / scale:,.1f} x {die.dy() / scale:,.1f} um", flush=True)
if len(pads) != PAD_COUNT:
    fault(f"{len(pads)} pads, expected {PAD_COUNT}")

# each pad's edge, port and bond pad
rows = []
used_bonds = set()
for inst in pads:
    name = inst.getName()
    master = inst.getMaster().getName()
    view = pad_view(cells, master, args.liberty)
    box = inst.getBBox()
    x, y = centre(block, box)
    distances = {"west": x - die.xMin() / scale, "east": die.xMax() / scale - x,
                 "south": y - die.yMin() / scale, "north": die.yMax() / scale - y}
    edge = min(distances, key=distances.get)
    if not inst.isPlaced():
        fault(f"pad {name} is not placed")

    iterm = inst.findITerm(view["pin"])
    net = iterm.getNet() if iterm else None
    ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
    if not ports:
        fault(f"pad {name} ({master}) has no port on its pin {view['pin']}")
        signal = ""
    elif view["direction"] in ("power", "ground"):
        signal = view["supply"]
    elif len(ports) != 1:
        fault(f"pad {name} has {len(ports)} ports: {' '.join(ports)}")
        signal = ports[0]
    else:
        signal = ports[0]
        port_direction = block.findBTerm(signal).getIoType().lower()
        if port_direction != view["direction"]:
            fault(f"port {signal} is an {port_direction} on the {view['direction']} pad {name}")

    found = [bond for bond in bonds
             if net is not None and any(bond_iterm.getNet() == net for bond_iterm in bond.getITerms())
             and touch(bond.getBBox(), box)]
    if len(found) != 1:
        fault(f"pad {name} ({signal or master}) has {len(found)} bond pads on its net beside it, not one")
        bond_x, bond_y = "", ""
    else:
        used_bonds.add(found[0].getName())
        bond_x, bond_y = centre(block, found[0].getBBox())
        bond_x, bond_y = f"{bond_x:.2f}", f"{bond_y:.2f}"
    rows.append({"edge": edge, "position": y if edge in ("west", "east") else x,
                 "pad": name.replace("\\", ""), "cell": master, "signal": signal,
                 "direction": view["direction"], "drive_mA": view["drive"],
                 "domain": view["domain"], "supply": view["supply"],
                 "pad_x_um": f"{x:.2f}", "pad_y_um": f"{y:.2f}", "bond_x_um": bond_x, "bond_y_um": bond_y})

signals = [row["signal"] for row in rows if row["direction"] in ("input", "output")]
for signal in sorted(set(signals)):
    if signals.count(signal) > 1:
        fault(f"port {signal} is on {signals.count(signal)} pads")

for bond in bonds:
    if bond.getName() not in used_bonds:
        fault(f"bond pad {bond.getName()} belongs to no pad")

# overlaps among pad cells, and among bond pads
for group, members in (("pads", pads), ("bond pads", bonds)):
    for index, first in enumerate(members):
        for second in members[index + 1:]:
            if overlap(first.getBBox(), second.getBBox()):
                fault(f"{group} {first.getName()} and {second.getName()} overlap")

# Order along each edge as the pad ring file lists it: south and north
# from west to east, west and east from south to north.
rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position"]))
counts = {edge: 0 for edge in EDGES}
for row in rows:
    counts[row["edge"]] += 1
    row["order"] = counts[row["edge"]]
print("pad_list: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES), flush=True)

if faults:
    print(f"pad_list: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}, {args.output} not written", flush=True)
    sys.exit(1)

# CSV with its generator line
fields = ["edge", "order", "pad", "cell", "signal", "direction", "drive_mA", "domain", "supply",
          "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"]
source = args.database + (f" ({args.run})" if args.run else "")
with open(args.output, "w", newline="") as output:
    csv.writer(output, lineterminator="\n").writerow(
        [f"# Written by scripts/pad_list.py from {source} with {os.path.basename(args.liberty)}. "
         f"Die {die.dx() / scale:.2f} x {die.dy() / scale:.2f} um. Do not edit."])
    writer = csv.DictWriter(output, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"pad_list: {len(rows)} pads written to {args.output}", flush=True)
print("pad_list: PASS", flush=True)
