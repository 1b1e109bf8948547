#!/usr/bin/env -S openroad -python -no_splash -exit
"""Supply strap and via current against the DC limits"""
import argparse
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import sys

import odb

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
TOLERANCE_UM = 0.005

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("strap_current: ERROR", flush=True)
    sys.exit(2)


# DC current limits of the technology LEF, in mA/um of width or mA per cut
def read_limits(path):
    try:
        text = re.sub(r"#.*", "", open(path).read())
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        statement = re.search(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if kind is None or statement is None:
            continue
        match = re.fullmatch(r"\s*AVERAGE\s+([0-9.eE+-]+)\s*", statement.group(1))
        if match is None:
            stop(f"{path}: layer {name} has a DCCURRENTDENSITY that this script does not read: '{statement.group(0).strip()}'")
        limits[name] = (kind.group(1), float(match.group(1)))
    if not limits:
        stop(f"{path} gives no DCCURRENTDENSITY")
    return limits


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


class Shapes:
    """Wires and vias of one supply net, found by layer and place"""

    def __init__(self, block, net):
        self.units = block.getDbUnitsPerMicron()
        self.wires = {}
        self.vias = {}
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add(self.wires, box.getTechLayer().getName(), self.microns(box), None)

        # the solver also runs current through the supply pins of cells and macros, which the cell
        # views' own rules cover, so those segments are reported apart
        self.pins = {}
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                self.add(self.pins, layer.getName(), self.microns(rect), None)
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    self.add(self.wires, box.getTechLayer().getName(), self.microns(box), None)

    def microns(self, box):
        return tuple(value / self.units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # a via's metal enclosures also carry current along their layer
    def add_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        cuts = {}
        for part in via.getBoxes():
            layer = part.getTechLayer()
            if layer.getType() == "CUT":
                cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
            elif layer.getType() == "ROUTING":
                self.add(self.wires, layer.getName(), tuple(value / self.units for value in (
                    x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())), None)
        for layer, count in cuts.items():
            self.add(self.vias, layer, self.microns(box), count)

    @staticmethod
    def add(table, layer, box, cuts):
        low_x, low_y = (math.floor((value - TOLERANCE_UM) / BUCKET_UM) for value in box[:2])
        high_x, high_y = (math.floor((value + TOLERANCE_UM) / BUCKET_UM) for value in box[2:])
        for bx in range(low_x, high_x + 1):
            for by in range(low_y, high_y + 1):
                table.setdefault((layer, bx, by), []).append((box, cuts))

    @staticmethod
    def near(table, layer, x, y):
        return table.get((layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


# width across the current of the widest shape that holds the whole segment, or else of the
# narrower of two touching shapes that hold one end each, as in a pin drawn as a polygon
def across(box, x0, y0, x1, y1):
    if abs(y1 - y0) < TOLERANCE_UM:
        return box[3] - box[1]
    if abs(x1 - x0) < TOLERANCE_UM:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def touching(a, b):
    return a[0] <= b[2] + TOLERANCE_UM and b[0] <= a[2] + TOLERANCE_UM and a[1] <= b[3] + TOLERANCE_UM and b[1] <= a[3] + TOLERANCE_UM


def strap_width(shapes, table, layer, x0, y0, x1, y1):
    first = [box for box, _ in shapes.near(table, layer, x0, y0) if inside(box, x0, y0)]
    second = [box for box, _ in shapes.near(table, layer, x1, y1) if inside(box, x1, y1)]
    whole = [across(box, x0, y0, x1, y1) for box in first if box in second]
    if whole:
        return max(whole)
    pairs = [min(across(a, x0, y0, x1, y1), across(b, x0, y0, x1, y1)) for a in first for b in second if touching(a, b)]
    return max(pairs) if pairs else None


# cuts of the via on one cut layer that holds either end, or else that lies across the segment,
# since the solver can join a via to nodes a few um along each strap
def via_cuts(shapes, layer, x0, y0, x1, y1):
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    holding = []
    crossing = []
    for x, y in ((x0, y0), middle, (x1, y1)):
        for box, cuts in shapes.near(shapes.vias, layer, x, y):
            distance = math.dist(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), middle)
            if inside(box, x0, y0) or inside(box, x1, y1):
                holding.append((distance, cuts))
            elif touching(box, span):
                crossing.append((distance, cuts))
    found = holding or crossing
    return min(found)[1] if found else None


def cut_layers(tech, lower, upper):
    bottom = tech.findLayer(lower)
    top = tech.findLayer(upper)
    if bottom is None or top is None:
        return None
    if bottom.getRoutingLevel() > top.getRoutingLevel():
        bottom, top = top, bottom
    layers = []
    layer = bottom.getUpperLayer()
    while layer is not None and layer.getName() != top.getName():
        if layer.getType() == "CUT":
            layers.append(layer.getName())
        layer = layer.getUpperLayer()
    return layers if layer is not None else None


def check_net(block, path, limits, label):
    net_name = path.name.removesuffix(".current.csv")
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        stop(f"{path}: the design has no supply net {net_name}")
    print(f"strap_current: {label} {net_name}, indexing the grid", flush=True)
    shapes = Shapes(block, net)
    tech = block.getTech()

    worst = {}
    in_pins = {}
    unmatched = []
    segments = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = [field.strip() for field in next(reader, [])]
            if header != CURRENT_COLUMNS:
                stop(f"{path}: header {header}, expected {CURRENT_COLUMNS}")
            for fields in reader:
                if not fields:
                    continue
                try:
                    if len(fields) != 7:
                        raise ValueError
                    layer0, layer1 = fields[0].strip(), fields[3].strip()
                    x0, y0, x1, y1, amperes = (float(fields[i]) for i in (1, 2, 4, 5, 6))
                    if not all(math.isfinite(v) for v in (x0, y0, x1, y1, amperes)):
                        raise ValueError
                except ValueError:
                    stop(f"{path}:{reader.line_num}: cannot read '{','.join(fields)}'")
                segments += 1
                milliamperes = abs(amperes) * 1e3

                # a strap or rail segment, judged per um of width
                if layer0 == layer1:
                    if layer0 not in limits:
                        stop(f"{path}:{reader.line_num}: layer {layer0} has no DC current limit")
                    width = strap_width(shapes, shapes.wires, layer0, x0, y0, x1, y1)
                    target = worst
                    if width is None:
                        width = strap_width(shapes, shapes.pins, layer0, x0, y0, x1, y1)
                        target = in_pins
                    if width is None or width <= 0:
                        unmatched.append(reader.line_num)
                        continue
                    entries = [(layer0, milliamperes / width / limits[layer0][1],
                                f"{milliamperes / width:.3g} mA/um in {width:g} um at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), "
                                f"limit {limits[layer0][1]:g} mA/um")]

                # a via between layers, judged per cut on every cut layer that it crosses
                else:
                    target = worst
                    layers = cut_layers(tech, layer0, layer1)
                    if not layers:
                        stop(f"{path}:{reader.line_num}: no cut layer lies between {layer0} and {layer1}")
                    entries = []
                    for layer in layers:
                        if layer not in limits:
                            stop(f"{path}:{reader.line_num}: layer {layer} has no DC current limit")
                        cuts = via_cuts(shapes, layer, x0, y0, x1, y1)
                        if cuts is None:
                            unmatched.append(reader.line_num)
                            break
                        entries.append((layer, milliamperes / cuts / limits[layer][1],
                                        f"{milliamperes / cuts:.3g} mA per cut in {cuts} cut{'s' if cuts != 1 else ''} at ({x1:g}, {y1:g}), "
                                        f"limit {limits[layer][1]:g} mA per cut"))
                for layer, ratio, detail in entries:
                    if layer not in target or ratio > target[layer][0]:
                        target[layer] = (ratio, detail)
    except OSError as error:
        stop(f"cannot read {path}: {error}")

    if segments == 0:
        stop(f"{path} holds no segment")
    if unmatched:
        stop(f"{path}: {len(unmatched)} of {segments} segments lie on no wire or via of {net_name}, "
             f"first on lines {unmatched[:5]}")
    print(f"strap_current: {label} {net_name}, {segments} segments", flush=True)
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, detail = worst[layer]
        report(f"{label} {net_name} {layer}", ratio <= 1.0, f"{ratio:.3f} of the limit, {detail}")
    for layer in sorted(in_pins, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, detail = in_pins[layer]
        print(f"NOTE  {label} {net_name} {layer} in cell and macro pins, not judged: {ratio:.3f} of the limit, {detail}",
              flush=True)


parser = argparse.ArgumentParser(description="Hold the current of every supply strap and via to the technology's DC limits")
parser.add_argument("--db", required=True, help="database (.odb) or DEF that the ir check analysed")
parser.add_argument("--run", required=True, help="the sign-off run, with report.json and ir/NET.current.csv")
parser.add_argument("--label", default="", help="name of the level in the report")
parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--lef", nargs="*", default=[], help="cell views, for a DEF")
args = parser.parse_args()

limits = read_limits(args.tech_lef)
print(f"strap_current: limits from {args.tech_lef}: " +
      ", ".join(f"{name} {value:g}" for name, (_, value) in limits.items()), flush=True)

# the database must be the one that the run analysed, since a flow run rewrites it
run = pathlib.Path(args.run)
try:
    inputs = json.loads((run / "report.json").read_text()).get("inputs", {})
    digest = hashlib.sha256(open(args.db, "rb").read()).hexdigest()
except (OSError, json.JSONDecodeError, AttributeError) as error:
    stop(f"cannot compare {args.db} with the inputs of {run}: {error}")
if digest not in inputs.values():
    stop(f"{args.db} is not among the files that the run in {run} read")
files = sorted((run / "ir").glob("*.current.csv"))
if not files:
    stop(f"{run / 'ir'} holds no current file")
print(f"strap_current: reading {args.db}", flush=True)
block = read_design(args.db, [args.tech_lef] + args.lef)
for path in files:
    check_net(block, path, limits, args.label or block.getName())

print(f"strap_current: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
