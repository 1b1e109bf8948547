#!/usr/bin/env -S openroad -python -no_splash -exit
"""Floorplan and scan check of a placed level"""
import argparse
import fnmatch
import os
import sys
import tomllib

import odb

from floorplan_area import InputError, footprint, reach_text, read_block, read_settings, setting, survey, within_target

CHAINS = 4
CHAIN_SPREAD = 0.10
FACING_DEPTH = 100.0

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(2)


def read_db(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if database.getChip() is None:
        stop(f"{path} holds no design")
    return database


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# settings against the specification's limits
def check_settings(settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if top_layer is None:
        stop("the limits give no routing top_layer")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_UTILIZATION", "MACRO_PLACE_HALO"):
        if key not in settings:
            stop(f"the settings give no {key}")
    report("routing layers", settings["MIN_ROUTING_LAYER"] == "Metal2" and settings["MAX_ROUTING_LAYER"] == top_layer,
           f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, the specification's top is {top_layer}")
    report("utilization target", float(settings["CORE_UTILIZATION"]) == 52.0,
           f"CORE_UTILIZATION {settings['CORE_UTILIZATION']}, the plan's is 52")
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    report("halo setting", halo == [40.0, 40.0], f"MACRO_PLACE_HALO {settings['MACRO_PLACE_HALO']}, the plan's is 40 40")
    return halo[0]


# signal pins stay on the routing layers, apart from the pads' bond pins
def check_layers(block, tech, top_layer):
    top_number = tech.findLayer(top_layer).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if any(iterm.getInst().getMaster().isPad() for iterm in bterm.getNet().getITerms()):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_number:
                    high.add(bterm.getName())
    report("pin layers", not high, f"{len(high)} signal pins above {top_layer}" +
           (f", first {sorted(high)[:3]}" if high else ""))


# Hold the floorplan to the target: the partition over its own core, the
# top's own cells and SRAMs over its core outside the partition's footprint.
def check_utilization(block, path, level, settings, config):
    target = setting(settings, "CORE_UTILIZATION", config)
    if level == "retrack":
        content = survey(block, path)
        value = 100.0 * content["content"] / content["core"]
        report("core size", within_target(value, target),
               f"cells and macros fill {value:.1f}% of the {content['core']:,.0f} um2 core at the floorplan, "
               f"target {target:g}% within 2 points")
        return
    clearance = setting(settings, "PARTITION_CLEARANCE", config)
    content = survey(block, path, "retrack")
    if len(content["partitions"]) != 1:
        raise InputError(f"{path} holds {len(content['partitions'])} instances of retrack, not one")
    part = footprint(block, content["partitions"][0], clearance, path)
    region = content["core"] - part["area"]
    value = 100.0 * content["content"] / region
    report("core size", within_target(value, target),
           f"the top's cells and SRAMs fill {value:.1f}% of the {region:,.0f} um2 of core outside the partition's "
           f"footprint ({reach_text(part['edges'])}) at the floorplan, target {target:g}% within 2 points")


# pin edge of an SRAM: the lower edge of its view, moved by the orientation
def pin_edge(inst):
    orientation = inst.getOrient()
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north",
            "R90": "east", "MXR90": "east", "R270": "west", "MYR90": "west"}[orientation]


def facing_strip(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"south": [x0, y0 - depth, x1, y0], "north": [x0, y1, x1, y1 + depth],
            "west": [x0 - depth, y0, x0, y1], "east": [x1, y0, x1 + depth, y1]}[edge]


def check_macros(block, halo):
    core = box_microns(block, block.getCoreArea())
    srams = []
    blocks = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks.append(inst)
            if master.getName().startswith("RM_IHPSG13"):
                srams.append(inst)
        elif master.isCore() and inst.isPlaced():
            cells.append(box_microns(block, inst.getBBox()))

    # keep-outs: no cell inside a macro's halo
    intruders = 0
    for inst in blocks:
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        zone = [x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01]
        intruders += sum(1 for cell in cells if overlaps(cell, zone))
    report("keep-outs", intruders == 0, f"{intruders} cells inside a {halo:g} um macro halo")

    # orientation: pins face the core's logic, with no macro in front
    faults = []
    for inst in srams:
        box = box_microns(block, inst.getBBox())
        edge = pin_edge(inst)
        front = facing_strip(box, edge, 2 * halo)
        inside = front[0] >= core[0] - 0.01 and front[1] >= core[1] - 0.01 \
            and front[2] <= core[2] + 0.01 and front[3] <= core[3] + 0.01
        blocked = [other.getName() for other in blocks
                   if other is not inst and overlaps(front, box_microns(block, other.getBBox()))]
        logic = facing_strip(box, edge, 2 * halo + FACING_DEPTH)
        nearby = sum(1 for cell in cells if overlaps(cell, logic))
        if edge in ("east", "west"):
            faults.append(f"{inst.getName()} is turned ({inst.getOrient()})")
        elif not inside:
            faults.append(f"{inst.getName()} faces the core edge")
        elif blocked:
            faults.append(f"{inst.getName()} faces {blocked[0]}")
        elif nearby == 0 and cells:
            faults.append(f"{inst.getName()} faces no cells")
    report("macro orientation", not faults, f"{len(srams)} SRAMs, pins facing logic" +
           (f"; {'; '.join(faults)}" if faults else ""))


# pin sides from the readable list of a partition
def check_pin_sides(block, list_path):
    die = box_microns(block, block.getDieArea())
    rules = []
    for line in open(list_path).read().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            fields = line.split()
            rules.append((fields[0], fields[1]))
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
        boxes = [box_microns(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if edge is None or not boxes:
            wrong.append(bterm.getName())
            continue
        x0, y0, x1, y1 = boxes[0]
        actual = {"south": y0 <= die[1] + 0.01, "north": y1 >= die[3] - 0.01,
                  "west": x0 <= die[0] + 0.01, "east": x1 >= die[2] - 0.01}
        if not actual[edge]:
            wrong.append(bterm.getName())
    report("pin sides", not wrong, f"{len(wrong)} pins off their listed edge" + (f", first {wrong[:3]}" if wrong else ""))


# pad edges from the readable pad list
def check_pad_sides(block, list_path):
    die = box_microns(block, block.getDieArea())
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    wanted = {}
    for line in open(list_path).read().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            fields = line.split()
            for name in fields[1:]:
                if name not in ("VDD", "VSS", "IOVDD", "IOVSS"):
                    wanted[name] = fields[0]
    wrong = []
    for port, edge in wanted.items():
        bterm = block.findBTerm(port)
        pad = None
        if bterm is not None:
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getMaster().isPad():
                    pad = iterm.getInst()
        if pad is None:
            wrong.append(port)
            continue
        x0, y0, x1, y1 = box_microns(block, pad.getBBox())
        dx = (x0 + x1) / 2 - centre_x
        dy = (y0 + y1) / 2 - centre_y
        actual = ("east" if dx > 0 else "west") if abs(dx) > abs(dy) else ("north" if dy > 0 else "south")
        if actual != edge:
            wrong.append(port)
    report("pad sides", not wrong, f"{len(wanted)} signal pads, {len(wrong)} off their listed edge" +
           (f", first {wrong[:3]}" if wrong else ""))


# scan flip-flops and their chains
def is_flop(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_sdf") or name.startswith("sg13g2_df")


def check_scan(block, starts, ends):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report("scan flip-flops", flops and not plain,
           f"{len(flops) - len(plain)} of {len(flops)} flip-flops have scan" + (f", first plain {plain[:3]}" if plain else ""))

    # walk each chain back from its end, through any repair buffers
    lengths = []
    seen = set()
    broken = []
    for index, (end_net, start_net) in enumerate(zip(ends, starts)):
        net = end_net
        length = 0
        while net is not None and net.getName() != start_net.getName():
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf"):
                net = inst.findITerm("A").getNet()
                continue
            if not is_flop(inst) or inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("SCD").getNet()
        if net is None or net.getName() != start_net.getName():
            broken.append(index)
        lengths.append(length)
    report("chains", not broken and len(seen) == len(flops),
           f"{len(ends)} chains of {lengths} flip-flops, {len(seen)} of {len(flops)} on a chain" +
           (f", chains {broken} broken" if broken else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report("chain balance", spread <= CHAIN_SPREAD, f"lengths within {100 * spread:.1f}%")


def partition_chain_ends(block):
    starts = [block.findBTerm(f"scan_in[{index}]").getNet() for index in range(CHAINS)]
    ends = [block.findBTerm(f"scan_out[{index}]").getNet() for index in range(CHAINS)]
    return starts, ends


def top_chain_ends(block):
    partition = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "retrack")
    starts = [partition.findITerm(f"scan_out[{index}]").getNet() for index in range(CHAINS)]
    ends = []
    for index in range(CHAINS):
        net = block.findBTerm(f"res_data[{index}]").getNet()
        pad = next(iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().isPad())
        ends.append(pad.findITerm("c2p").getNet())
    return starts, ends


# exit 1 on a failed check, 2 on an input that cannot be read
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["retrack", "raintree"])
    parser.add_argument("--db", help="placed database, by default the level's detailed placement")
    parser.add_argument("--floorplan", help="floorplan database or DEF, by default the level's database")
    parser.add_argument("--lef", nargs="*",
                        default=[os.path.expandvars(f"$FLOW_HOME/platforms/ihp-sg13g2/lef/{name}")
                                 for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")],
                        help="technology LEF first, then cell views, for a DEF floorplan")
    parser.add_argument("--config", help="flow settings, by default flow/LEVEL/physical.mk")
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings-only", action="store_true", help="check the flow settings alone")
    parser.add_argument("--core-size-only", action="store_true", help="check the floorplan's core size alone")
    arguments = parser.parse_args(sys.argv[1:])
    level = arguments.level

    print(f"check_floorplan: {level}", flush=True)
    config = arguments.config or f"flow/{level}/physical.mk"
    try:
        settings = read_settings(config)
    except InputError as error:
        stop(str(error))
    if not arguments.core_size_only:
        try:
            limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            stop(f"cannot read the limits: {error}")
        halo = check_settings(settings, limits)
        if arguments.settings_only:
            finish(level)

    floorplan = arguments.floorplan or f"{arguments.build}/{level}/2_floorplan.odb"
    try:
        check_utilization(read_block(floorplan, arguments.lef), floorplan, level, settings, config)
    except InputError as error:
        stop(str(error))
    if arguments.core_size_only:
        finish(level)

    database = read_db(arguments.db or f"{arguments.build}/{level}/6_detail_place.odb")
    block = database.getChip().getBlock()
    check_layers(block, database.getTech(), limits["routing"]["top_layer"])
    check_macros(block, halo)
    if level == "retrack":
        check_pin_sides(block, "flow/retrack/pins.txt")
        check_scan(block, *partition_chain_ends(block))
    else:
        check_pad_sides(block, "flow/raintree/pads.txt")
        check_scan(block, *top_chain_ends(block))

    finish(level)


def finish(level):
    if failures:
        print(f"check_floorplan: {level} FAIL ({', '.join(failures)})", flush=True)
        sys.exit(1)
    print(f"check_floorplan: {level} PASS", flush=True)
    sys.exit(0)


main()
