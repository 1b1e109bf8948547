#!/usr/bin/env python3
"""Antenna areas on the pins of the partition's abstract"""

import argparse
import re
import sys
from collections import defaultdict


def read_cell_areas(paths):
    gate = defaultdict(float)
    diffusion = defaultdict(float)
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate[macro, pin] = max(gate[macro, pin], float(words[1]))
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diffusion[macro, pin] = max(diffusion[macro, pin], float(words[1]))
    return gate, diffusion


def pin_areas(loads_path, gate, diffusion):
    areas = defaultdict(lambda: {"gate": 0.0, "diffusion": 0.0})
    problems = []
    with open(loads_path) as loads:
        for number, line in enumerate(loads, 1):
            words = line.split()
            if len(words) != 5:
                problems.append(f"line {number} of {loads_path} is not 'pin direction master term direction': {line.strip()}")
                continue
            pin, _, master, term, _ = words
            if (master, term) not in gate and (master, term) not in diffusion:
                problems.append(f"{pin}: {master}/{term} has neither gate nor diffusion area")
                continue
            areas[pin]["gate"] += gate.get((master, term), 0.0)
            areas[pin]["diffusion"] += diffusion.get((master, term), 0.0)
    return dict(areas), problems


def annotate(lef_path, areas):
    with open(lef_path) as lef:
        lines = lef.readlines()
    out = []
    pin = None
    written = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] in (["PORT"], ["END"]) and pin in areas and pin not in written:
            if areas[pin]["diffusion"] > 0.0:
                out.append(f"    ANTENNADIFFAREA {areas[pin]['diffusion']:.4f} ;\n")
            if areas[pin]["gate"] > 0.0:
                out.append("    ANTENNAMODEL OXIDE1 ;\n")
                out.append(f"    ANTENNAGATEAREA {areas[pin]['gate']:.4f} ;\n")
            written.add(pin)
            pin = None
        elif words[:1] == ["END"]:
            pin = None
        if words[:1] == ["ANTENNAGATEAREA"] or words[:1] == ["ANTENNADIFFAREA"]:
            raise SystemExit(f"abstract_antenna: {lef_path} already has antenna areas")
        out.append(line)
    with open(lef_path, "w") as lef:
        lef.writelines(out)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to annotate in place")
    parser.add_argument("loads", help="pin, direction, master, terminal and direction of each pin's loads")
    parser.add_argument("cell_lefs", nargs="+")
    args = parser.parse_args()

    print(f"abstract_antenna: reading {len(args.cell_lefs)} cell views")
    gate, diffusion = read_cell_areas(args.cell_lefs)
    areas, problems = pin_areas(args.loads, gate, diffusion)
    for problem in problems:
        print(f"abstract_antenna: {problem}", file=sys.stderr)
    if problems:
        raise SystemExit(f"abstract_antenna: {len(problems)} loads without antenna areas")

    with open(args.lef) as lef:
        lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef.read(), re.MULTILINE))
    missing = sorted(set(areas) - lef_pins)
    if missing:
        raise SystemExit(f"abstract_antenna: pins not in {args.lef}: {' '.join(missing[:5])}")

    written = annotate(args.lef, areas)
    if written != set(areas):
        raise SystemExit(f"abstract_antenna: {len(set(areas) - written)} pins left without areas")
    for kind in ("gate", "diffusion"):
        values = [area[kind] for area in areas.values() if area[kind] > 0.0]
        if not values:
            raise SystemExit(f"abstract_antenna: no pin has a {kind} area")
        print(f"abstract_antenna: {len(values)} pins with {kind} area, {min(values):.4f} to {max(values):.4f} um2")


if __name__ == "__main__":
    main()
