#!/usr/bin/env python3
"""Static drop shared between the levels"""
import argparse
import csv
import json
import math
import pathlib
import sys
import tomllib

CHIP_DROP_PCT = 3.0
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("ir_share: ERROR", flush=True)
    sys.exit(2)


def level_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        stop(f"{path} gives no ir_drop_pct")
    return float(value)


# supply voltage of the run, from its worst drop in mV and in percent
def run_supply(folder):
    path = folder / "report.json"
    try:
        run = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    check = run.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        stop(f"{path} holds no judged ir check (status {None if check is None else check.get('status')})")
    figures = check.get("figures", {})
    try:
        percent = float(figures["ir_drop_pct"]["value"])
        millivolts = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        stop(f"{path} has no ir_drop_pct and ir_drop_mv figures in its ir check")
    if percent <= 0 or millivolts <= 0:
        stop(f"{path} gives a drop of {millivolts} mV ({percent}%), from which no supply can be derived")
    return millivolts / percent / 10.0, check["status"]


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = [field.strip() for field in next(reader, [])]
            if header != VOLTAGE_COLUMNS:
                stop(f"{path}: header {header}, expected {VOLTAGE_COLUMNS}")
            for fields in reader:
                if not fields:
                    continue
                try:
                    instance, terminal, layer = (field.strip() for field in fields[:3])
                    x, y, volts = (float(field) for field in fields[3:6])
                except ValueError:
                    stop(f"{path}:{reader.line_num}: cannot read '{','.join(fields)}'")
                if len(fields) != 6 or not all(math.isfinite(v) for v in (x, y, volts)):
                    stop(f"{path}:{reader.line_num}: cannot read '{','.join(fields)}'")
                rows.append((instance.replace("\\", ""), terminal, layer, x, y, volts))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not rows:
        stop(f"{path} holds no voltage")
    return rows


# worst drop of some rows of a net, with a power net measured from the supply and a ground net from 0
def nominal_of(rows, supply):
    voltages = sorted(row[5] for row in rows)
    return supply if voltages[len(voltages) // 2] > supply / 2 else 0.0


def worst_drop(rows, nominal, supply):
    drop, row = max((abs(row[5] - nominal), row) for row in rows)
    return 100.0 * drop / supply, drop, row


def level_drops(folder):
    paths = sorted((folder / "ir").glob("*.voltage.csv"))
    if not paths:
        stop(f"{folder / 'ir'} holds no voltage file")
    return {path.name.removesuffix(".voltage.csv"): read_voltages(path) for path in paths}


def where(row):
    return f"{row[0]}/{row[1]} on {row[2]} at ({row[3]:g}, {row[4]:g})"


parser = argparse.ArgumentParser(description="Add the partition's static drop to the top's drop at its supply pins")
parser.add_argument("--top", default="build/signoff/raintree", help="sign-off run of the top")
parser.add_argument("--partition", default="build/signoff/retrack", help="sign-off run of the partition")
parser.add_argument("--instance", default="u_core/u_retrack", help="the partition's instance in the top")
parser.add_argument("--top-limits", default="signoff/raintree.limits.toml")
parser.add_argument("--partition-limits", default="signoff/retrack.limits.toml")
args = parser.parse_args()

top_folder = pathlib.Path(args.top)
partition_folder = pathlib.Path(args.partition)
top_limit = level_limit(args.top_limits)
partition_limit = level_limit(args.partition_limits)
print(f"ir_share: shares {top_limit:g}% at the top and {partition_limit:g}% in the partition, "
      f"{CHIP_DROP_PCT:g}% for the chip", flush=True)
if top_limit + partition_limit > CHIP_DROP_PCT:
    stop(f"the shares add up to {top_limit + partition_limit:g}%, more than the chip's {CHIP_DROP_PCT:g}%")

# supplies of both runs
top_supply, top_status = run_supply(top_folder)
partition_supply, partition_status = run_supply(partition_folder)
print(f"ir_share: {top_folder} ran ir at {top_supply:.3f} V ({top_status}), "
      f"{partition_folder} at {partition_supply:.3f} V ({partition_status})", flush=True)
if abs(top_supply - partition_supply) > 0.01 * top_supply:
    stop("the two runs were analysed at different supply voltages")

# each level on its own
print(f"ir_share: reading {top_folder / 'ir'} and {partition_folder / 'ir'}", flush=True)
top_nets = level_drops(top_folder)
partition_nets = level_drops(partition_folder)
for net, rows in sorted(top_nets.items()):
    percent, drop, row = worst_drop(rows, nominal_of(rows, top_supply), top_supply)
    report(f"top {net}", percent <= top_limit,
           f"{percent:.3f}% ({drop * 1e3:.2f} mV) at {where(row)}, share {top_limit:g}%")
for net, rows in sorted(partition_nets.items()):
    percent, drop, row = worst_drop(rows, nominal_of(rows, partition_supply), partition_supply)
    report(f"partition {net}", percent <= partition_limit,
           f"{percent:.3f}% ({drop * 1e3:.2f} mV) at {where(row)}, share {partition_limit:g}%")

# both levels together, through each supply pin of the partition
joined = set()
for net, rows in sorted(top_nets.items()):
    at_pins = [row for row in rows if row[0] == args.instance]
    if not at_pins:
        continue
    for terminal in sorted({row[1] for row in at_pins}):
        if terminal not in partition_nets:
            stop(f"the partition's pin {terminal} has no voltage file in {partition_folder / 'ir'}")
        pin_rows = [row for row in at_pins if row[1] == terminal]
        pin_percent, pin_drop, pin_row = worst_drop(pin_rows, nominal_of(rows, top_supply), top_supply)
        inner_rows = partition_nets[terminal]
        inner_percent, inner_drop, inner_row = worst_drop(inner_rows, nominal_of(inner_rows, partition_supply), partition_supply)
        total = pin_percent + inner_percent
        report(f"chip {terminal}", total <= CHIP_DROP_PCT,
               f"{total:.3f}% ({(pin_drop + inner_drop) * 1e3:.2f} mV): {pin_percent:.3f}% at the pin ({where(pin_row)}) "
               f"and {inner_percent:.3f}% inside ({where(inner_row)}), budget {CHIP_DROP_PCT:g}%")
        joined.add(terminal)

missing = sorted(set(partition_nets) - joined)
if not joined:
    stop(f"no voltage file of the top has a row of {args.instance}")
if missing:
    stop(f"the partition's nets {missing} meet no pin of {args.instance} in the top's voltage files")

print(f"ir_share: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
