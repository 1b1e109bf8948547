#!/usr/bin/env python3
"""Integration views"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

LEVELS = ["raintree", "retrack"]
FINAL = {"raintree": "raintree/final", "retrack": "retrack/final"}
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIBERTY_CORNERS = ["slow", "typ", "fast"]


def log(message):
    print(f"handoff: {message}", flush=True)


def stop(message):
    print(f"handoff: ERROR {message}", flush=True)
    sys.exit(2)


def views(build, runs):
    """Each handed-off file as (source, name under the output folder), with the sign-off run of each level."""
    pairs = [(build / f"{FINAL['raintree']}/6_final.gds", "gds/raintree.gds"),
             (build / "retrack/final/retrack.lef", "lef/retrack.lef")]
    for corner in LIBERTY_CORNERS:
        pairs.append((build / f"retrack/final/retrack_{corner}.lib", f"lib/retrack_{corner}.lib"))
    for level in LEVELS:
        pairs.append((build / f"{FINAL[level]}/6_final.v", f"netlist/{level}.v"))
    for level in LEVELS:
        for corner in CORNERS:
            pairs.append((runs[level] / f"parasitics/{corner}.spef", f"spef/{level}_{corner}.spef"))

    # constraints as the sign-off timing read them, then the committed sources with their reasons
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                pairs.append((runs[level] / f"timing/{mode}/{corner}/effective.sdc", f"sdc/{level}_{mode}_{corner}.sdc"))
    for level in LEVELS:
        for name in [f"{level}.sdc"] + [f"{level}_{mode}.sdc" for mode in MODES]:
            pairs.append((Path("constraints") / name, f"sdc/source/{name}"))
    return pairs


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
        return report["verdict"], report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the verdict and inputs of {path}: {error}")


# Cells without connections (pad fillers, corners, supply pads) are left out
# of the sign-off run's own export, so they are left out here too.
def netlist_lines(path):
    with open(path) as handle:
        return Counter(line.strip() for line in handle
                       if line.strip() and not line.lstrip().startswith("//") and not line.rstrip().endswith("();"))


# The sign-off timing writes its constraints in fF and states no unit, while
# every Liberty file of the kit and of retrack is in pF. Loads are therefore
# written back in pF, and any other capacitance stops the copy.
def write_constraints(source, target):
    lines = []
    loads = 0
    for number, line in enumerate(source.read_text().splitlines(), 1):
        if re.match(r"\s*(set_max_capacitance|set_min_capacitance|set_wire_load|set_fanout_load|set_resistance)\b", line):
            stop(f"{source}:{number}: cannot convert '{line.strip()}' to the units of the Liberty files")
        match = re.match(r"(\s*set_load(?:\s+-\w+)*\s+)([-+.0-9eE]+)(\s.*)$", line)
        if line.lstrip().startswith("set_load"):
            if match is None:
                stop(f"{source}:{number}: cannot read the load in '{line.strip()}'")
            line = f"{match.group(1)}{float(match.group(2)) / 1000.0:.6f}{match.group(3)}"
            loads += 1
        lines.append(line)
    header = [f"# Constraints as the sign-off timing read them, from {source}", "# Loads converted from fF to pF.",
              "set_units -time ns -capacitance pF"]
    target.write_text("\n".join(header + lines) + "\n")
    return loads


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                               check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"cannot read the commit: {error}")
    return result.stdout.strip() + (" with local changes" if state.stdout.strip() else "")


parser = argparse.ArgumentParser(description="Copy the views that chip integration takes and list them")
parser.add_argument("--build", type=Path, default=Path("build"), help="flow build folder with LEVEL/final")
parser.add_argument("--runs", type=Path, help="sign-off runs, one folder a level, default BUILD/signoff")
for level in LEVELS:
    parser.add_argument(f"--run-{level}", type=Path, help=f"sign-off run of {level}, default RUNS/{level}")
parser.add_argument("--out", type=Path, default=Path("build/handoff"))
args = parser.parse_args()
runs = {level: getattr(args, f"run_{level}") or (args.runs or args.build / "signoff") / level for level in LEVELS}

# Clear the output first, so that a failed run leaves no list from an earlier build.
if args.out.exists():
    shutil.rmtree(args.out)

# every input first, so that nothing is copied from an incomplete build
pairs = views(args.build, runs)
log(f"{len(pairs)} views from {args.build} and the sign-off runs {', '.join(str(run) for run in runs.values())}")
missing = [source for source, _ in pairs if not source.is_file()]
for level in LEVELS:
    for name in ("report.json", "layout/final.v"):
        if not (runs[level] / name).is_file():
            missing.append(runs[level] / name)
for path in missing:
    log(f"missing {path}")
if missing:
    stop(f"{len(missing)} inputs are missing, nothing was written")

# sign-off verdict of each level, and the files that the run read
verdicts = {}
judged = {}
for level in LEVELS:
    verdicts[level], inputs = read_report(runs[level])
    judged.update({Path(name): value for name, value in inputs.items()})
    log(f"{level}: sign-off verdict {verdicts[level]} in {runs[level]}")

# The parasitics belong to the layout that the run exported, which must be
# the final netlist. A database rewritten while a run was going can still
# carry the digest that the run lists among its inputs.
for level in LEVELS:
    netlist = args.build / f"{FINAL[level]}/6_final.v"
    exported = runs[level] / "layout/final.v"
    difference = (netlist_lines(netlist) - netlist_lines(exported)) + (netlist_lines(exported) - netlist_lines(netlist))
    if difference:
        for line in list(difference)[:3]:
            log(f"{level}: differs in '{line}'")
        stop(f"{netlist} is not the layout that {runs[level]} extracted and timed ({sum(difference.values())} lines differ)")
    log(f"{level}: the final netlist is the layout that the sign-off run exported")

rows = []
for source, name in pairs:
    target = args.out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.name == "effective.sdc":
        write_constraints(source, target)
    else:
        shutil.copyfile(source, target)
    checksum = digest(target)
    rows.append((checksum, target.stat().st_size, name))
    log(f"wrote {name} ({target.stat().st_size:,} bytes) from {source}")

    # A view that the sign-off run read must be the file that it judged.
    relative = Path("build") / source.relative_to(args.build) if source.is_relative_to(args.build) else source
    if relative in judged and judged[relative] != checksum:
        stop(f"{source} is not the file that the sign-off run read (sha256 {judged[relative][:12]}, "
             f"now {checksum[:12]})")

# checksums as sha256sum writes them, and sizes in bytes
manifest = args.out / "MANIFEST"
with open(manifest, "w") as handle:
    handle.write(f"# raintree integration views, written by scripts/handoff.py from commit {commit()}\n")
    handle.write(f"# flow build {args.build.resolve()}\n")
    for level in LEVELS:
        handle.write(f"# sign-off run of {level}: {runs[level].resolve()}, verdict {verdicts[level]}\n")
    handle.write("# sha256, size in bytes, file\n")
    for checksum, size, name in rows:
        handle.write(f"{checksum}  {size:>12}  {name}\n")
total = sum(size for _, size, _ in rows)
log(f"wrote {manifest}: {len(rows)} files, {total / 1e6:.1f} MB")
