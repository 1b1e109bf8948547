#!/usr/bin/env python3
"""Latency and throughput from the bench"""
import argparse
import re
import sys
import tomllib

FIGURE_LINE = re.compile(r"FIGURE\s+(\w+)\s+(\d+)\s*$")

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"ERROR {message}", flush=True)
    print("performance: ERROR", flush=True)
    sys.exit(2)


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")

    # core clock period in normal operation
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if "clk" in clock.get("name", []) and "func" in clock.get("modes", []) and "period_ns" in clock]
    if len(periods) != 1:
        stop(f"{path} gives {len(periods)} periods of clk in mode func, not one")

    # goals on the bench's figures
    goals = {goal["figure"].removeprefix("bench_"): goal["max"] for goal in limits.get("goal", [])
             if goal.get("figure", "").startswith("bench_") and "max" in goal}
    if not goals:
        stop(f"{path} sets no maximum on a bench figure")
    return periods[0], goals


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    figures = {}
    passed = False
    for number, line in enumerate(lines, 1):
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if match is None:
                stop(f"{path}:{number}: cannot read the figure line '{line}'")
            if match.group(1) in figures:
                stop(f"{path}:{number}: {match.group(1)} is given twice")
            figures[match.group(1)] = int(match.group(2))
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        stop(f"{path} does not end its run with BENCH PASS, so its figures are not taken")
    return figures


parser = argparse.ArgumentParser(description="Turn the workload's cycle counts into time and hold them to the goals")
parser.add_argument("logs", nargs="+", help="bench logs of the sustained workload")
parser.add_argument("--limits", default="signoff/raintree.limits.toml")
args = parser.parse_args()

period, goals = read_limits(args.limits)
print(f"performance: clk period {period} ns ({1e3 / period:.1f} MHz), goals from {args.limits}", flush=True)

# take the worst figure over every log
worst = {}
for path in args.logs:
    print(f"performance: reading {path}", flush=True)
    figures = read_log(path)
    for name in goals:
        if name not in figures:
            stop(f"{path} has no FIGURE {name}")
        worst[name] = max(worst.get(name, 0), figures[name])

# echo processing time and the echo rate that it sustains
if "echo_cycles" in worst:
    cycles = worst["echo_cycles"]
    limit = goals["echo_cycles"]
    report("echo_cycles", cycles <= limit,
           f"{cycles} cycles = {cycles * period / 1e3:.2f} us, echoes at up to {1e6 / (cycles * period):.2f} kHz, goal {limit} cycles = {limit * period / 1e3:.2f} us "
           f"({1e6 / (limit * period):.2f} kHz)")

# last sample of a period to the new gate on the pads
if "latency_cycles" in worst:
    cycles = worst["latency_cycles"]
    limit = goals["latency_cycles"]
    report("latency_cycles", cycles <= limit,
           f"{cycles} cycles = {cycles * period / 1e3:.1f} us, goal {limit} cycles = {limit * period / 1e3:.1f} us, "
           f"{100.0 * cycles / limit:.1f}% of it")

# any other bench goal, in cycles
for name in sorted(set(goals) - {"echo_cycles", "latency_cycles"}):
    report(name, worst[name] <= goals[name], f"{worst[name]} cycles, goal {goals[name]}")

print(f"performance: {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
