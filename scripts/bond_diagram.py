#!/usr/bin/env python3
"""Bond diagram of the chip in its flat pack"""
import argparse
import csv
import math
import re
import sys

# package figures in um, assumed until the package drawing is known
LEADS_PER_SIDE = 17
CAVITY = 5080.0
DIE_CLEARANCE = 250.0
SHELF_LIP = 100.0
FINGER_PITCH = 250.0
FINGER_WIDTH = 125.0
FINGER_LENGTH = 500.0
BOND_SETBACK = 200.0
WIRE_DIAMETER = 25.0
MAX_LENGTH = 2500.0
MAX_ANGLE = 45.0
MIN_SPACING = 50.0

SIDES = ("west", "south", "east", "north")
LEADS = 4 * LEADS_PER_SIDE
NORMALS = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}
ALONG = {"west": (0.0, -1.0), "south": (1.0, 0.0), "east": (0.0, 1.0), "north": (-1.0, 0.0)}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("bond_diagram: ERROR", flush=True)
    sys.exit(2)


# pads and die size of the pad list
def read_pads(path):
    try:
        with open(path, newline="") as source:
            lines = list(csv.reader(source))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not lines or not lines[0] or not lines[0][0].startswith("#"):
        stop(f"{path}: no generator line")
    header = lines[0][0]
    die = re.search(r"Die ([\d.]+) x ([\d.]+) um", header)
    if not die:
        stop(f"{path}: the generator line gives no die size")
    names = lines[1]
    needed = ("edge", "order", "signal", "bond_x_um", "bond_y_um")
    if any(name not in names for name in needed):
        stop(f"{path}: the header lacks one of {', '.join(needed)}")
    pads = []
    for number, fields in enumerate(lines[2:], start=3):
        row = dict(zip(names, fields))
        try:
            row["order"] = int(row["order"])
            row["x"] = float(row["bond_x_um"])
            row["y"] = float(row["bond_y_um"])
        except (KeyError, ValueError):
            stop(f"{path}:{number}: cannot read '{','.join(fields)}'")
        if row["edge"] not in SIDES or len(fields) != len(names):
            stop(f"{path}:{number}: cannot read '{','.join(fields)}'")
        pads.append(row)
    return header, float(die.group(1)), float(die.group(2)), pads


# Pads counterclockwise from the north end of the west edge, as the
# leads are numbered. The pad list runs west and east from south to north,
# south and north from west to east.
def ring_order(pads):
    ring = []
    for edge in SIDES:
        members = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["order"])
        ring += reversed(members) if edge in ("west", "north") else members
    return ring


# Finger of each lead, with the die centre at the origin. Lead 1 is at
# the north end of the west side, and numbers run counterclockwise.
def finger(lead):
    side = SIDES[(lead - 1) // LEADS_PER_SIDE]
    index = (lead - 1) % LEADS_PER_SIDE
    lateral = (index - (LEADS_PER_SIDE - 1) / 2.0) * FINGER_PITCH
    tip = CAVITY / 2.0 + SHELF_LIP
    bond = tip + BOND_SETBACK
    outward = NORMALS[side]
    along = ALONG[side]
    centre = (outward[0] * bond + along[0] * lateral, outward[1] * bond + along[1] * lateral)
    start = (outward[0] * tip + along[0] * lateral, outward[1] * tip + along[1] * lateral)
    return {"side": side, "bond": centre, "tip": start, "outward": outward, "along": along}


def angle_between(vector, axis):
    length = math.hypot(*vector)
    cosine = (vector[0] * axis[0] + vector[1] * axis[1]) / length
    return math.degrees(math.acos(max(-1.0, min(1.0, cosine))))


# length and angles of one wire
def wire(pad, lead):
    target = finger(lead)
    vector = (target["bond"][0] - pad["cx"], target["bond"][1] - pad["cy"])
    return {"length": math.hypot(*vector),
            "pad_angle": angle_between(vector, NORMALS[pad["edge"]]),
            "finger_angle": angle_between(vector, target["outward"])}


def segment_distance(first, second):
    def point_to_segment(point, start, end):
        dx, dy = end[0] - start[0], end[1] - start[1]
        share = ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / (dx * dx + dy * dy)
        share = max(0.0, min(1.0, share))
        return math.hypot(point[0] - start[0] - share * dx, point[1] - start[1] - share * dy)

    def orientation(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])

    (a, b), (c, d) = first, second
    if (orientation(a, b, c) * orientation(a, b, d) < 0) and (orientation(c, d, a) * orientation(c, d, b) < 0):
        return 0.0
    return min(point_to_segment(a, c, d), point_to_segment(b, c, d),
               point_to_segment(c, a, b), point_to_segment(d, a, b))


# Leads of the ring. The first pad's lead and the two ring places left
# empty are chosen to give the fewest wires over a limit, then the
# smallest sum of squared angles, which keeps the fan-out even.
def assign(ring):
    spares = LEADS - len(ring)
    if spares > 2:
        stop(f"{spares} spare leads, at most two are handled")
    cost = []
    for pad in ring:
        row = []
        for lead in range(1, LEADS + 1):
            measured = wire(pad, lead)
            angle = max(measured["pad_angle"], measured["finger_angle"])
            over = measured["length"] > MAX_LENGTH or angle > MAX_ANGLE
            row.append((1.0e6 if over else 0.0) + angle * angle)
        cost.append(row)

    # running sums of each shift, so that every choice costs three look-ups
    count = len(ring)
    best = None
    for start in range(LEADS):
        sums = []
        for shift in range(3):
            running = [0.0]
            for index in range(count):
                running.append(running[-1] + cost[index][(start + index + shift) % LEADS])
            sums.append(running)
        places = range(count + 1)
        gap_sets = [(count, count)] if spares == 0 else [(first, count) for first in places] if spares == 1 else \
            [(first, second) for first in places for second in places if first <= second]
        for first, second in gap_sets:
            total = sums[0][first] + sums[1][second] - sums[1][first] + sums[2][count] - sums[2][second]
            if best is None or total < best[0] - 1e-6:
                best = (total, start, (first, second)[:spares])
    _, start, gaps = best
    return [(start + index + sum(1 for gap in gaps if index >= gap)) % LEADS + 1 for index in range(count)]


def draw(path, source, die_width, die_height, ring, leads, bad_leads):
    try:
        import klayout.db as kdb
        import klayout.lay as klay
    except ImportError as error:
        stop(f"cannot draw {path}: {error}")
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("bond_diagram")
    layers = {}
    styles = {"cavity": (1, "#808080", 1), "die": (2, "#1f4e9a", 1), "pad": (3, "#1f4e9a", 0),
              "finger": (4, "#b8860b", 0), "wire": (5, "#207020", 0), "fail": (6, "#d01010", 0),
              "text": (7, "#000000", 0)}
    for name, (number, _, _) in styles.items():
        layers[name] = layout.layer(number, 0)

    # cavity, die and bond pads
    half = CAVITY / 2.0
    top.shapes(layers["cavity"]).insert(kdb.DBox(-half, -half, half, half))
    top.shapes(layers["die"]).insert(kdb.DBox(-die_width / 2.0, -die_height / 2.0, die_width / 2.0, die_height / 2.0))
    for pad in ring:
        top.shapes(layers["pad"]).insert(kdb.DBox(pad["cx"] - 35.0, pad["cy"] - 35.0, pad["cx"] + 35.0, pad["cy"] + 35.0))

    # fingers and lead numbers
    generator = kdb.TextGenerator.default_generator()
    for lead in range(1, LEADS + 1):
        target = finger(lead)
        tip, outward, along = target["tip"], target["outward"], target["along"]
        end = (tip[0] + outward[0] * FINGER_LENGTH, tip[1] + outward[1] * FINGER_LENGTH)
        top.shapes(layers["finger"]).insert(kdb.DPath([kdb.DPoint(*tip), kdb.DPoint(*end)], FINGER_WIDTH))
        label = generator.text(str(lead), layout.dbu, 100.0 / generator.dheight())
        box = label.bbox()
        place = (end[0] + outward[0] * 140.0, end[1] + outward[1] * 140.0)
        shift = kdb.Vector(round(place[0] / layout.dbu) - box.center().x, round(place[1] / layout.dbu) - box.center().y)
        top.shapes(layers["text"]).insert(label.moved(shift))

    # wires, the failing ones apart
    for pad, lead in zip(ring, leads):
        target = finger(lead)
        layer = layers["fail"] if lead in bad_leads else layers["wire"]
        top.shapes(layer).insert(kdb.DPath([kdb.DPoint(pad["cx"], pad["cy"]), kdb.DPoint(*target["bond"])],
                                           WIRE_DIAMETER))

    # source of the pad list under the package
    caption = generator.text(source, layout.dbu, 70.0 / generator.dheight())
    box = caption.bbox()
    shift = kdb.Vector(-box.center().x, round((-half - 950.0) / layout.dbu) - box.center().y)
    top.shapes(layers["text"]).insert(caption.moved(shift))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, colour, hollow) in styles.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(kdb.DBox(-half - 1100, -half - 1100, half + 1100, half + 1100))
    view.save_image(path, 1600, 1600)


parser = argparse.ArgumentParser(description="Lead assignment, wire checks and picture of the chip in a CQFP-68")
parser.add_argument("pads", nargs="?", default="doc/pads.csv", help="pad list written by scripts/pad_list.py")
parser.add_argument("--output", default="doc/bond.csv", help="lead table to write")
parser.add_argument("--picture", default="doc/pictures/bond_diagram.png", help="picture to write, or empty for none")
args = parser.parse_args()

print(f"bond_diagram: reading {args.pads}", flush=True)
header, die_width, die_height, pads = read_pads(args.pads)
print(f"bond_diagram: {len(pads)} pads on a die of {die_width:,.1f} x {die_height:,.1f} um, "
      f"cavity {CAVITY:,.0f} um, {LEADS} leads", flush=True)
if len(pads) > LEADS:
    stop(f"{len(pads)} pads for {LEADS} leads")

# die fits the cavity with room for the attach
report("die", max(die_width, die_height) + 2 * DIE_CLEARANCE <= CAVITY,
       f"{max(die_width, die_height):,.1f} um in a cavity of {CAVITY:,.0f} um, "
       f"{(CAVITY - max(die_width, die_height)) / 2:,.1f} um each side, minimum {DIE_CLEARANCE:g}")

# bond pads about the die centre
for pad in pads:
    pad["cx"] = pad["x"] - die_width / 2.0
    pad["cy"] = pad["y"] - die_height / 2.0
ring = ring_order(pads)
leads = assign(ring)
wires = [wire(pad, lead) for pad, lead in zip(ring, leads)]
spare = sorted(set(range(1, LEADS + 1)) - set(leads))
print(f"bond_diagram: first pad {ring[0]['signal']} on lead {leads[0]}, spare leads {' '.join(map(str, spare))}",
      flush=True)

# each wire against the length and angle limits
bad_leads = set()
for pad, lead, measured in zip(ring, leads, wires):
    for key, limit, unit in (("length", MAX_LENGTH, "um"), ("pad_angle", MAX_ANGLE, "deg"),
                             ("finger_angle", MAX_ANGLE, "deg")):
        if measured[key] > limit:
            bad_leads.add(lead)
            print(f"FAIL  lead {lead} {pad['signal']} ({pad['edge']} {pad['order']}): "
                  f"{key.replace('_', ' ')} {measured[key]:.1f} {unit}, limit {limit:g}", flush=True)
longest = max(range(len(ring)), key=lambda index: wires[index]["length"])
report("length", wires[longest]["length"] <= MAX_LENGTH,
       f"longest {wires[longest]['length']:,.0f} um on lead {leads[longest]} ({ring[longest]['signal']}), "
       f"limit {MAX_LENGTH:,.0f}")
for key, name in (("pad_angle", "pad angle"), ("finger_angle", "finger angle")):
    worst = max(range(len(ring)), key=lambda index: wires[index][key])
    report(name, wires[worst][key] <= MAX_ANGLE,
           f"worst {wires[worst][key]:.1f} deg on lead {leads[worst]} ({ring[worst]['signal']}), limit {MAX_ANGLE:g}")

# spacing of every pair of wires
segments = [((pad["cx"], pad["cy"]), finger(lead)["bond"]) for pad, lead in zip(ring, leads)]
closest = None
for first in range(len(segments)):
    for second in range(first + 1, len(segments)):
        distance = segment_distance(segments[first], segments[second])
        if distance < MIN_SPACING:
            bad_leads.update((leads[first], leads[second]))
            print(f"FAIL  leads {leads[first]} and {leads[second]} ({ring[first]['signal']}, {ring[second]['signal']}): "
                  f"{distance:.1f} um apart, minimum {MIN_SPACING:g}", flush=True)
        if closest is None or distance < closest[0]:
            closest = (distance, first, second)
distance, first, second = closest
report("spacing", distance >= MIN_SPACING,
       f"closest {distance:.1f} um between leads {leads[first]} and {leads[second]} "
       f"({ring[first]['signal']}, {ring[second]['signal']}), minimum {MIN_SPACING:g}")

# lead table with its generator line
origin = re.sub(r"^# Written by \S+ from ", "", header).split(" with ")[0].split(". Die ")[0]
by_lead = {lead: (pad, measured) for pad, lead, measured in zip(ring, leads, wires)}
with open(args.output, "w", newline="") as output:
    writer = csv.writer(output, lineterminator="\n")
    writer.writerow([f"# Written by scripts/bond_diagram.py from {args.pads}, whose pads came from {origin}. "
                     f"Coordinates in um from the die centre. Do not edit."])
    writer.writerow(["lead", "side", "signal", "edge", "order", "pad_x_um", "pad_y_um", "finger_x_um", "finger_y_um",
                     "length_um", "pad_angle_deg", "finger_angle_deg", "check"])
    for lead in range(1, LEADS + 1):
        target = finger(lead)
        if lead not in by_lead:
            writer.writerow([lead, target["side"], "NC", "", "", "", "", f"{target['bond'][0]:.1f}",
                             f"{target['bond'][1]:.1f}", "", "", "", "not bonded"])
            continue
        pad, measured = by_lead[lead]
        writer.writerow([lead, target["side"], pad["signal"], pad["edge"], pad["order"], f"{pad['cx']:.1f}",
                         f"{pad['cy']:.1f}", f"{target['bond'][0]:.1f}", f"{target['bond'][1]:.1f}",
                         f"{measured['length']:.0f}", f"{measured['pad_angle']:.1f}", f"{measured['finger_angle']:.1f}",
                         "FAIL" if lead in bad_leads else "pass"])
print(f"bond_diagram: {LEADS} leads written to {args.output}", flush=True)

if args.picture:
    draw(args.picture, f"pad list from {origin}", die_width, die_height, ring, leads, bad_leads)
    print(f"bond_diagram: picture written to {args.picture}", flush=True)

print(f"bond_diagram: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
