#!/usr/bin/env -S openroad -python -no_splash -exit
"""Utilization of each level and of the chip"""
import argparse
import os
import sys

from floorplan_area import InputError, footprint, reach_text, read_block, read_settings, setting, survey, within_target

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("utilization: ERROR", flush=True)
    sys.exit(2)


def show(name, level, note=""):
    print(f"{name}: {level['cells']} cells of {level['cell_area']:,.0f} um2 "
          f"(fill and decap {level['spacer_area']:,.0f} um2 not counted), {len(level['macros'])} macros of "
          f"{level['macro_area']:,.0f} um2{note}, core {level['core']:,.0f} um2", flush=True)


def read_partition(path, lefs):
    print(f"utilization: reading {path}", flush=True)
    block = read_block(path, lefs)
    level = survey(block, path)
    return block, level


# the top with its partition's footprint taken out of the core
def read_top(path, lefs, partition_name, clearance):
    print(f"utilization: reading {path}", flush=True)
    block = read_block(path, lefs)
    level = survey(block, path, partition_name)
    if len(level["partitions"]) != 1:
        raise InputError(f"{path} holds {len(level['partitions'])} instances of {partition_name}, not one")
    level["footprint"] = footprint(block, level["partitions"][0], clearance, path)
    level["region"] = level["core"] - level["footprint"]["area"]
    return block, level


def show_footprint(name, level, clearance):
    part = level["footprint"]
    x0, y0, x1, y1 = part["outline"]
    gaps = ", ".join(f"{edge} {gap:.2f}" for edge, gap in part["gaps"].items())
    print(f"{name}: partition {level['partitions'][0].getName()} of {x1 - x0:.2f} x {y1 - y0:.2f} um, "
          f"{gaps} um from the core edges, {reach_text(part['edges'])} within the {clearance:g} um clearance, "
          f"footprint {part['area']:,.0f} um2", flush=True)


parser = argparse.ArgumentParser(description="Standard-cell and macro area of each level against the floorplan target")
parser.add_argument("--top", required=True, help="floorplan database (.odb) or DEF of the top")
parser.add_argument("--partition", required=True, help="floorplan database (.odb) or DEF of the partition")
parser.add_argument("--top-final", help="final database of the top, shown for information")
parser.add_argument("--partition-final", help="final database of the partition, shown for information")
parser.add_argument("--top-settings", default="flow/raintree/physical.mk")
parser.add_argument("--partition-settings", default="flow/retrack/physical.mk")
parser.add_argument("--lef", nargs="*",
                    default=[os.path.expandvars(f"$FLOW_HOME/platforms/ihp-sg13g2/lef/{name}")
                             for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")],
                    help="technology LEF first, then cell views, for a DEF")
args = parser.parse_args()

try:
    # targets of both levels
    partition_settings = read_settings(args.partition_settings)
    partition_target = setting(partition_settings, "CORE_UTILIZATION", args.partition_settings)
    top_settings = read_settings(args.top_settings)
    top_target = setting(top_settings, "CORE_UTILIZATION", args.top_settings)
    clearance = setting(top_settings, "PARTITION_CLEARANCE", args.top_settings)

    # partition over its own core
    partition_block, partition = read_partition(args.partition, args.lef)
    partition_name = partition_block.getName()
    show(partition_name, partition)
    value = 100.0 * partition["content"] / partition["core"]
    report(partition_name, within_target(value, partition_target),
           f"{value:.1f}% of its core at the floorplan, target {partition_target:g}% within 2 points")

    # top over its core outside the partition's footprint
    top_block, top = read_top(args.top, args.lef, partition_name, clearance)
    top_name = top_block.getName()
    show(top_name, top, f" ({partition_name} not counted)")
    show_footprint(top_name, top, clearance)
    value = 100.0 * top["content"] / top["region"]
    report(top_name, within_target(value, top_target),
           f"{value:.1f}% of the {top['region']:,.0f} um2 of core outside the partition's footprint "
           f"at the floorplan, target {top_target:g}% within 2 points")

    # Show the chip figure without holding it: the clearance channel and
    # the partition's margin around its own core hold no cells.
    chip = 100.0 * (top["content"] + partition["content"]) / top["core"]
    outline = top["footprint"]["outline"]
    channel = top["footprint"]["area"] - (outline[2] - outline[0]) * (outline[3] - outline[1])
    margin = (outline[2] - outline[0]) * (outline[3] - outline[1]) - partition["core"]
    print(f"chip: {top['content'] + partition['content']:,.0f} um2 of cells and macros in a core of "
          f"{top['core']:,.0f} um2, {chip:.1f}%, with {partition_name} counted by its content (not held)", flush=True)
    print(f"chip: lower than the levels by the partition's clearance of {channel:,.0f} um2 "
          f"and its own outline margin of {margin:,.0f} um2, "
          f"{top_target * (channel + margin) / top['core']:.1f} points with both levels at {top_target:g}%", flush=True)

    # final databases over the same regions
    if args.partition_final:
        block, level = read_partition(args.partition_final, args.lef)
        show(f"{partition_name} final", level)
        print(f"{partition_name} final: {100.0 * level['content'] / level['core']:.1f}% of its core (not held)",
              flush=True)
    if args.top_final:
        block, level = read_top(args.top_final, args.lef, partition_name, clearance)
        show(f"{top_name} final", level, f" ({partition_name} not counted)")
        print(f"{top_name} final: {100.0 * level['content'] / level['region']:.1f}% of the "
              f"{level['region']:,.0f} um2 of core outside the partition's footprint (not held)", flush=True)
except InputError as error:
    stop(str(error))

print(f"utilization: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
