#!/usr/bin/env -S openroad -python -no_splash -exit
"""Utilization of each level and of the chip"""
import argparse
import os
import sys

import odb

TARGET_PCT = 52.0

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("utilization: ERROR", flush=True)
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


def area(block, width, height):
    return width * height / block.getDbUnitsPerMicron() ** 2


# cells (fill and decap apart), macros and core of one level
def survey(block, path):
    level = {"cells": 0, "cell_area": 0.0, "spacer_area": 0.0, "macros": {}, "core": 0.0}
    core = block.getCoreArea()
    level["core"] = area(block, core.dx(), core.dy())
    if level["core"] <= 0:
        stop(f"{path} has no core area")
    for inst in block.getInsts():
        master = inst.getMaster()
        size = area(block, master.getWidth(), master.getHeight())
        if master.isBlock():
            level["macros"][inst.getName()] = (master.getName(), size)
        elif master.isCore() and master.getType() == "CORE_SPACER":
            level["spacer_area"] += size
        elif master.isCore():
            level["cells"] += 1
            level["cell_area"] += size
    if level["cells"] == 0:
        stop(f"{path} holds no standard cell")
    return level


def show(name, level):
    macro_area = sum(size for _, size in level["macros"].values())
    used = level["cell_area"] + macro_area
    print(f"{name}: {level['cells']} cells of {level['cell_area']:,.0f} um2 "
          f"(fill and decap {level['spacer_area']:,.0f} um2 not counted), {len(level['macros'])} macros of "
          f"{macro_area:,.0f} um2, core {level['core']:,.0f} um2, utilization {100.0 * used / level['core']:.1f}%", flush=True)


parser = argparse.ArgumentParser(description="Standard-cell, macro and core area of both levels against the plan's target")
parser.add_argument("--top", required=True, help="database (.odb) or DEF of the top")
parser.add_argument("--partition", required=True, help="database (.odb) or DEF of the partition")
parser.add_argument("--lef", nargs="*",
                    default=[os.path.expandvars(f"$FLOW_HOME/platforms/ihp-sg13g2/lef/{name}")
                             for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")],
                    help="technology LEF first, then cell views, for a DEF")
args = parser.parse_args()

# each level on its own
print(f"utilization: reading {args.partition}", flush=True)
partition_block = read_design(args.partition, args.lef)
partition = survey(partition_block, args.partition)
show(partition_block.getName(), partition)
print(f"utilization: reading {args.top}", flush=True)
top_block = read_design(args.top, args.lef)
top = survey(top_block, args.top)
show(top_block.getName(), top)

# the partition's outline inside the top
outlines = [(name, size) for name, (master, size) in top["macros"].items() if master == partition_block.getName()]
if len(outlines) != 1:
    stop(f"{args.top} holds {len(outlines)} instances of {partition_block.getName()}, not one")
outline_name, outline = outlines[0]
top_macro_area = sum(size for name, (_, size) in top["macros"].items() if name != outline_name)
own_region = top["core"] - outline
print(f"{top_block.getName()} without {outline_name}: {top['cell_area'] + top_macro_area:,.0f} um2 of cells and macros "
      f"in {own_region:,.0f} um2 of core outside the partition's outline of {outline:,.0f} um2, "
      f"{100.0 * (top['cell_area'] + top_macro_area) / own_region:.1f}%", flush=True)

# both levels' content over the top's core
partition_content = partition["cell_area"] + sum(size for _, size in partition["macros"].values())
chip_cells = top["cell_area"] + partition["cell_area"]
chip_macros = top_macro_area + sum(size for _, size in partition["macros"].values())
chip = 100.0 * (chip_cells + chip_macros) / top["core"]
print(f"chip: {chip_cells:,.0f} um2 of cells and {chip_macros:,.0f} um2 of macros in a core of {top['core']:,.0f} um2, "
      f"with {partition_content:,.0f} um2 of {partition_block.getName()} counted in place of its outline", flush=True)
report("chip", chip <= TARGET_PCT, f"{chip:.1f}% of the core, target {TARGET_PCT:g}% ({chip - TARGET_PCT:+.1f} points)")

print(f"utilization: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
