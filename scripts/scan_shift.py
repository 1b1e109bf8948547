#!/usr/bin/env python3
"""Scan shift simulation through both levels"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan"))
from chains import ChainError, Design, shift_length  # noqa: E402
from netlist import NetlistError, read_cell_ports, read_netlist  # noqa: E402

CHAINS = 4
CHAIN_IN = "adc_data"
CHAIN_OUT = "res_data"
WITHOUT_SCAN = set()
BLOCK_IN = "scan_in"
BLOCK_OUT = "scan_out"
MIN_PATTERNS = 64
MAX_CYCLES = 65536

# Icarus samples the kit's flip-flop models in the same time step as the
# clock, so a flop behind more clock buffers than its neighbour takes the
# neighbour's new value. A small delay on Q keeps every flop's old value.
Q_DELAY_NS = 0.1

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
BOND_PAD = ROOT / "tests/scan/models/bondpad_70x70.v"


def log(message):
    print(f"scan: {message}", flush=True)


def stop(message):
    print(f"scan: ERROR {message}", flush=True)
    sys.exit(2)


def kit_paths():
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "pads": kit / "sg13g2_io/verilog/sg13g2_io.v",
        "sram": kit / "sg13g2_sram/verilog",
    }
    for name, path in paths.items():
        if not path.exists():
            stop(f"missing {name} models: {path}")
    return paths


# Copy the kit's cell models with the delay on every flip-flop output.
def write_cell_models(source, target):
    text = source.read_text()
    delayed = 0
    pieces = []
    for piece in re.split(r"(?=^module )", text, flags=re.M):
        if re.search(r"\bihp_dff", piece):
            piece, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", rf"\1buf #({Q_DELAY_NS}) (\2,", piece, flags=re.M)
            if count == 0:
                stop(f"no Q output found in {piece.split()[1]} of {source}")
            delayed += 1
        pieces.append(piece)
    if delayed == 0:
        stop(f"no flip-flop models found in {source}")
    target.write_text("".join(pieces))
    return delayed


def read_level(path, name):
    if not path.exists():
        stop(f"missing netlist {path}")
    try:
        modules, text = read_netlist(path)
    except NetlistError as error:
        stop(str(error))
    if name not in modules:
        stop(f"{path} has no module {name}")
    for other in modules:
        if other != name:
            log(f"{path}: module {other} left out, only {name} is taken from this file")
    return modules[name], text


def trace_chains(design):
    """Each chain's flip-flops, polarity and length, or the reason it has none."""
    results = []
    for chain in range(CHAINS):
        try:
            flops, inverted = design.trace(chain, BLOCK_IN, BLOCK_OUT, CHAIN_IN, CHAIN_OUT)
        except ChainError as error:
            results.append({"error": str(error)})
            continue
        edges = [edge for _, _, edge in flops]
        results.append({
            "flops": flops,
            "inverted": inverted,
            "length": shift_length(edges),
            "falling": edges.count("fall"),
        })
    return results


def report_trace(design, traced, label):
    passed = True
    on_chain = {}
    for chain, result in enumerate(traced):
        if "error" in result:
            log(f"{label} chain {chain}: {result['error']}")
            passed = False
            continue
        by_level = {}
        for level, flop, _ in result["flops"]:
            by_level[level] = by_level.get(level, 0) + 1
            on_chain.setdefault(level, set()).add(flop.name)
        levels = ", ".join(f"{count} in {level}" for level, count in by_level.items())
        polarity = ", inverted" if result["inverted"] else ""
        log(f"{label} chain {chain}: {len(result['flops'])} flip-flops ({levels}), "
            f"{result['falling']} falling-edge, shifts in {result['length']} cycles{polarity}")

    # every scan flip-flop on a chain, and no flip-flop without scan
    for level, (scan, plain) in design.scan_flops().items():
        missing = [name for name in scan if name not in on_chain.get(level, set())]
        log(f"{label} {level}: {len(scan)} scan flip-flops, {len(scan) - len(missing)} on the chains, "
            f"{len(plain)} without scan")
        if missing:
            log(f"{label} {level}: not on a chain: {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
            passed = False
        allowed = [name for name in plain if name.lstrip("\\") in WITHOUT_SCAN]
        plain = [name for name in plain if name.lstrip("\\") not in WITHOUT_SCAN]
        for name in allowed:
            log(f"{label} {level}: without scan, as listed: {name}")
        if plain:
            log(f"{label} {level}: without scan: {', '.join(plain[:5])}" + (" ..." if len(plain) > 5 else ""))
            passed = False
    missing = [name for name in WITHOUT_SCAN
               if not any(name in [flop.lstrip("\\") for flop in plain] for _, plain in design.scan_flops().values())]
    if missing:
        log(f"{label}: listed without scan but not a flip-flop without scan: {', '.join(missing)}")
        passed = False
    return passed


def module_text(text, module):
    start, end = module.span
    return text[start:end]


# Tie the scan data pin of one flip-flop to 0 in a copy of its module.
def cut_module(text, module, flop):
    start, end = flop.spans["SCD"]
    base = module.span[0]
    body = module_text(text, module)
    return body[:start - base] + ".SCD(1'b0)" + body[end - base:]


def run(command, log_path, timeout, echo):
    started = time.time()
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            stop(f"cannot run {command[0]}: {error}")
        try:
            for line in process.stdout:
                log_file.write(line)
                if echo(line):
                    print(line.rstrip(), flush=True)
                if time.time() - started > timeout:
                    process.kill()
                    stop(f"{command[0]} ran past {timeout} s, see {log_path}")
            process.wait()
        finally:
            if process.poll() is None:
                process.kill()
    if process.returncode != 0:
        stop(f"{command[0]} failed with status {process.returncode}, see {log_path}")
    return time.time() - started


def read_results(path, cycles):
    if not path.exists():
        stop(f"the simulation wrote no {path}")
    lines = path.read_text().split()
    if len(lines) != cycles:
        stop(f"{path} has {len(lines)} samples, not {cycles}")
    values = np.full((cycles, CHAINS), 2, dtype=np.int8)
    for cycle, line in enumerate(lines):
        if len(line) != CHAINS or any(bit not in "01xz" for bit in line):
            stop(f"{path}:{cycle + 1}: cannot read '{line}'")
        for chain in range(CHAINS):
            bit = line[CHAINS - 1 - chain]
            if bit in "01":
                values[cycle, chain] = int(bit)
    return values


def derive_length(driven, seen):
    """Delays at which every known sample after the delay repeats the input."""
    cycles = len(driven)
    found = []
    for delay in range(1, cycles - MIN_PATTERNS + 1):
        sample = seen[delay:]
        source = driven[:cycles - delay]
        if np.array_equal(sample, source):
            found.append((delay, False))
        elif np.array_equal(sample, 1 - source):
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain of both levels.")
    parser.add_argument("--top", type=Path, default=Path("build/raintree/final/6_final.v"))
    parser.add_argument("--block", type=Path, default=Path("build/retrack/final/6_final.v"))
    parser.add_argument("--top-module", default="raintree")
    parser.add_argument("--block-module", default="retrack")
    parser.add_argument("--out", type=Path, default=Path("build/scan/shift"))
    parser.add_argument("--margin", type=int, default=500, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="tie one scan data pin of this chain to 0 and expect the simulation to fail")
    parser.add_argument("--cut-level", choices=("block", "top"), default="block")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--without-scan", action="append", default=[], metavar="INSTANCE",
                        help="a flip-flop that the verification notes list as left off the chains")
    args = parser.parse_args()
    WITHOUT_SCAN.update(args.without_scan)
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    kit = kit_paths()
    for path in (TESTBENCH, BOND_PAD):
        if not path.exists():
            stop(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # read both levels and the pins of every cell
    log(f"reading {args.top} and {args.block}")
    top, top_text = read_level(args.top, args.top_module)
    block, block_text = read_level(args.block, args.block_module)
    macros = sorted({instance.cell for level in (top, block) for instance in level.instances
                     if instance.cell.startswith("RM_IHPSG13_")})
    macro_models = [kit["sram"] / f"{macro}.v" for macro in macros]
    for path in macro_models:
        if not path.exists():
            stop(f"missing macro model {path}")
    cell_ports = read_cell_ports([kit["cells"], kit["pads"], BOND_PAD] + macro_models)
    try:
        design = Design(top, block, cell_ports)
    except (ChainError, NetlistError) as error:
        stop(str(error))

    # trace the chains from scan-in pad to scan-out pad
    traced = trace_chains(design)
    trace_passed = report_trace(design, traced, "netlist")
    expected = [result.get("length") for result in traced]

    # write the netlist to simulate, cut if asked
    top_body = module_text(top_text, top)
    block_body = module_text(block_text, block)
    cut_trace_passed = None
    if args.cut is not None:
        if expected[args.cut] is None:
            stop(f"chain {args.cut} cannot be traced in the netlist to be cut")
        level_name = block.name if args.cut_level == "block" else top.name
        members = [flop for level, flop, _ in traced[args.cut]["flops"] if level == level_name]
        if not members:
            stop(f"chain {args.cut} has no flip-flop in {level_name}")
        flop = members[len(members) // 2]
        log(f"cut: scan data pin of {flop.name} in {level_name}, flip-flop {len(members) // 2 + 1} "
            f"of {len(members)} there on chain {args.cut}, tied to 0")
        if level_name == block.name:
            block_body = cut_module(block_text, block, flop)
        else:
            top_body = cut_module(top_text, top, flop)
    netlist = args.out / "netlist.v"
    netlist.write_text(f"{top_body}\n\n{block_body}\n")

    # trace the cut copy, which must fail as well
    if args.cut is not None:
        modules, _ = read_netlist(netlist)
        cut_design = Design(modules[top.name], modules[block.name], cell_ports)
        cut_traced = trace_chains(cut_design)
        cut_trace_passed = report_trace(cut_design, cut_traced, "cut netlist")

    # draw random bits for the four scan-in pads
    known = [length for length in expected if length is not None]
    if not known:
        stop("no chain could be traced, so the shift length is unknown")
    cycles = max(known) + args.margin
    if cycles > MAX_CYCLES:
        stop(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    generator = random.Random(args.seed)
    driven = np.array([[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)], dtype=np.int8)
    patterns = args.out / "patterns.hex"
    with open(patterns, "w") as handle:
        for row in driven:
            handle.write(f"{sum(int(bit) << chain for chain, bit in enumerate(row)):x}\n")
    log(f"{cycles} cycles of random patterns, seed {args.seed}")

    # compile
    cells = args.out / "cells.v"
    delayed = write_cell_models(kit["cells"], cells)
    log(f"{delayed} flip-flop models with {Q_DELAY_NS} ns on Q")
    behavioural = [kit["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   kit["sram"] / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    image = args.out / "shift.vvp"
    sources = [cells, kit["primitives"], kit["pads"], BOND_PAD] + macro_models + behavioural + [netlist, TESTBENCH]
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image)]
                  + [str(path) for path in sources], args.out / "compile.log", args.timeout,
                  lambda line: "error" in line.lower())
    log(f"compiled in {seconds:.0f} s")

    # shift
    results = args.out / "results.txt"
    if results.exists():
        results.unlink()
    seconds = run(["vvp", "-n", str(image), f"+patterns={patterns}", f"+results={results}", f"+cycles={cycles}"],
                  args.out / "shift.log", args.timeout, lambda line: line.startswith("scan_shift_tb"))
    log(f"shifted {cycles} cycles in {seconds:.0f} s")
    seen = read_results(results, cycles)

    # compare every pattern at its chain's traced length
    log("chain  flops  traced  simulated  patterns  mismatches  unknown  result")
    failed = []
    details = []
    for chain in range(CHAINS):
        lengths = derive_length(driven[:, chain], seen[:, chain])
        simulated = "none" if not lengths else ", ".join(
            f"{delay}{' inverted' if inverted else ''}" for delay, inverted in lengths)
        length = expected[chain]
        if length is None:
            log(f"{chain:5d}  {'-':>5}  {'-':>6}  {simulated:>9}  {'-':>8}  {'-':>10}  {'-':>7}  FAIL (not traced)")
            failed.append(chain)
            continue
        inverted = traced[chain]["inverted"]
        want = driven[:cycles - length, chain] ^ int(inverted)
        got = seen[length:, chain]
        mismatches = int(np.count_nonzero(got != want))
        unknown = int(np.count_nonzero(got == 2))
        passed = mismatches == 0 and lengths == [(length, inverted)]
        flops = len(traced[chain]["flops"])
        log(f"{chain:5d}  {flops:5d}  {length:6d}  {simulated:>9}  {cycles - length:8d}  {mismatches:10d}  "
            f"{unknown:7d}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failed.append(chain)
            misses = np.nonzero(got != want)[0][:3]
            for index in misses:
                details.append(f"chain {chain}: cycle {index + length} shows {'01x'[got[index]]}, "
                               f"pattern {index} drove {driven[index, chain]}")

    for line in details:
        log(line)
    log(f"run time {time.time() - started:.0f} s")
    if args.cut is not None:
        others = [chain for chain in failed if chain != args.cut]
        if args.cut in failed and not others and cut_trace_passed is False:
            log(f"PASS: the simulation and the trace both fail chain {args.cut} of the cut netlist, as they must")
            return 0
        if args.cut not in failed:
            log(f"FAIL: the simulation passed chain {args.cut} with one of its scan data pins tied to 0")
        if others:
            log(f"FAIL: the cut in chain {args.cut} also failed chains {others}")
        if cut_trace_passed:
            log("FAIL: the trace passed the cut netlist")
        return 1

    if failed or not trace_passed:
        log(f"FAIL: chains {failed} failed the shift" if failed else "FAIL: the netlist trace failed")
        return 1
    log(f"PASS: every pattern left each of the {CHAINS} chains at its traced length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
