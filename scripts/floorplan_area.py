"""Floorplan area of a level"""
import os
import re

import odb

UTILIZATION_SLACK = 2.0
EDGE_TOLERANCE = 4.0
CLEARANCE_EDGES = ("north", "east")


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, key, path):
    if key not in settings:
        raise InputError(f"{path} gives no {key}")
    try:
        return float(settings[key])
    except ValueError:
        raise InputError(f"{path} gives {key} as '{settings[key]}', not a number")


# A database, or a DEF read over the technology LEF and the cell views.
# Every file is looked for first, because the LEF reader aborts on a
# missing one.
def read_block(path, lefs):
    for name in [path] + (lefs if path.endswith(".def") else []):
        if not os.path.isfile(name):
            raise InputError(f"cannot read {name}: no such file")
    if path.endswith(".def") and not lefs:
        raise InputError(f"{path} is a DEF and no LEF is given")
    database = odb.dbDatabase.create()
    try:
        if path.endswith(".def"):
            for lef in lefs:
                odb.read_lef(database, lef)
            if odb.read_def(database.getTech(), path) is None:
                raise InputError(f"cannot read {path}")
        else:
            odb.read_db(database, path)
    except InputError:
        raise
    except Exception as error:
        raise InputError(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise InputError(f"{path} holds no design")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# Cells and macros of one level, with the partition's instance, the pad
# ring and the fill apart. An instance of any other class stops the count,
# since leaving it out would move the figure without a word.
def survey(block, path, partition_master=None):
    level = {"cells": 0, "cell_area": 0.0, "spacer_area": 0.0, "macros": {}, "partitions": [],
             "core_box": box_microns(block, block.getCoreArea())}
    level["core"] = box_area(level["core_box"])
    if level["core"] <= 0:
        raise InputError(f"{path} has no core area")
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName() == partition_master:
            level["partitions"].append(inst)
        elif master.isBlock():
            level["macros"][inst.getName()] = (master.getName(), size)
        elif master.isCore() and master.getType() == "CORE_SPACER":
            level["spacer_area"] += size
        elif master.isCore():
            level["cells"] += 1
            level["cell_area"] += size
        elif not (master.isPad() or master.isCover() or master.isEndCap()):
            raise InputError(f"{path}: {inst.getName()} is a {master.getType()} cell, "
                             f"neither a cell, a macro nor part of the pad ring")
    if level["cells"] == 0:
        raise InputError(f"{path} holds no standard cell")
    level["macro_area"] = sum(size for _, size in level["macros"].values())
    level["content"] = level["cell_area"] + level["macro_area"]
    return level


# The partition's outline, taken out to the north and east core edges where
# it stands within the clearance of them, because those channels are kept
# free for the pad nets beside it. The allowance is a row, since the
# partition's corner is rounded down to the row grid.
def footprint(block, inst, clearance, path):
    if not inst.isPlaced():
        raise InputError(f"{path}: the partition {inst.getName()} is not placed")
    core = box_microns(block, block.getCoreArea())
    outline = box_microns(block, inst.getBBox())
    area_box = [max(core[0], outline[0]), max(core[1], outline[1]),
                min(core[2], outline[2]), min(core[3], outline[3])]
    if box_area(area_box) <= 0:
        raise InputError(f"{path}: the partition {inst.getName()} lies outside the core")

    # take each near side out to its core edge
    gaps = {"west": outline[0] - core[0], "south": outline[1] - core[1],
            "east": core[2] - outline[2], "north": core[3] - outline[3]}
    edges = [edge for edge, gap in gaps.items() if edge in CLEARANCE_EDGES and gap <= clearance + EDGE_TOLERANCE]
    for edge in edges:
        index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
        area_box[index] = core[index]
    return {"outline": outline, "gaps": gaps, "edges": edges, "box": area_box, "area": box_area(area_box)}


def reach_text(edges):
    if not edges:
        return "extended to no core edge"
    return f"extended to the {' and '.join(edges)} core edge{'s' if len(edges) > 1 else ''}"


# held on the printed figure, so that 50.0 and 54.0 pass and 49.9 and 54.1 fail
def within_target(value, target):
    shown = round(value, 1)
    return target - UTILIZATION_SLACK - 1e-9 <= shown <= target + UTILIZATION_SLACK + 1e-9
