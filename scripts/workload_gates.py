#!/usr/bin/env python3
"""Workload on the final netlists of both levels"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/raintree_tb.sv"
PERIOD_NS = "8.333"

# Verilator drops specify blocks, which leaves the kit's delayed_* nets
# undriven, so they are tied to their pins instead. With no delay on Q the
# FFT's bins came out wrong, so every flip-flop output gets 0.5 ps. That
# stays under the bench's 1 ps tolerance on the launch edges of res_* and
# rg_*, and needs the cell models' precision raised to 100 fs.
Q_DELAY_NS = 0.0005

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]

# bench lines that show how far the run has got
PROGRESS = re.compile(r"reset released|table loaded|waveform record|fit record|ERROR|FIGURE|BENCH|watchdog|longest latency")


def log(message):
    print(f"gates: {message}", flush=True)


def stop(message):
    print(f"gates: ERROR {message}", flush=True)
    sys.exit(2)


def kit_paths():
    if "PDK_ROOT" not in os.environ:
        stop("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    paths = {
        "cells": kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "pads": kit / "sg13g2_io/verilog/sg13g2_io.v",
    }
    for name in SRAM_MODELS:
        paths[name] = kit / "sg13g2_sram/verilog" / name
    for name, path in paths.items():
        if not path.is_file():
            stop(f"missing kit model {path}")
    return paths


def split_modules(text):
    return re.split(r"(?=^module )", text, flags=re.M)


def drop_specify(piece):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", piece, flags=re.S | re.M)


# Copy the kit's cell models without timing, with the delay on every flip-flop output.
def write_cell_models(source, target):
    pieces = []
    tied = 0
    delayed = 0
    for piece in split_modules(source.read_text()):
        names = sorted(set(re.findall(r"\bdelayed_(\w+)", piece)))
        piece = drop_specify(piece)
        if names:
            assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
            piece, count = re.subn(r"\n(\s*// Function\n)", "\n" + assigns.replace("\\", "\\\\") + r"\1", piece, count=1)
            if count == 0:
                stop(f"no function section in {piece.split()[1]} of {source}")
            tied += 1
        if re.search(r"\bihp_dff", piece):
            piece, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", rf"\1buf #({Q_DELAY_NS}) (\2,", piece, flags=re.M)
            if count == 0:
                stop(f"no Q output found in {piece.split()[1]} of {source}")
            delayed += 1
        pieces.append(piece)
    if delayed == 0:
        stop(f"no flip-flop models found in {source}")
    text, count = re.subn(r"^`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/100fs", "".join(pieces), flags=re.M)
    if count == 0:
        stop(f"no timescale of 1ns/10ps found in {source}")
    target.write_text(text)
    log(f"cell models: {tied} with timing checks tied off, {delayed} flip-flops with a {Q_DELAY_NS} ns output")


# Give the pad cells' pad pin its direction, since Verilator cannot drive a top input through an inout.
def write_pad_models(source, target):
    pieces = []
    for piece in split_modules(source.read_text()):
        match = re.match(r"module (\w+)", piece)
        if match and match.group(1) == "sg13g2_IOPadIn":
            piece = piece.replace("\tinout pad;", "\tinput pad;")
        elif match and match.group(1).startswith("sg13g2_IOPadOut"):
            piece = piece.replace("\tinout pad;", "\toutput pad;")
        pieces.append(drop_specify(piece))
    target.write_text("".join(pieces) + "\nmodule bondpad_70x70 (pad);\n  input pad;\nendmodule\n")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"cannot read the commit: {error}")
    return head + (" with local changes" if state else "")


def run(command, log_path, timeout, echo):
    started = time.time()
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            stop(f"cannot run {command[0]}: {error}")
        try:
            for line in process.stdout:
                log_file.write(line)
                log_file.flush()
                if echo(line):
                    print(line.rstrip(), flush=True)
                if time.time() - started > timeout:
                    process.kill()
                    stop(f"{Path(command[0]).name} ran past {timeout} s, see {log_path}")
            process.wait()
        finally:
            if process.poll() is None:
                process.kill()
    return process.returncode, time.time() - started


parser = argparse.ArgumentParser(description="Run the bench's workload on the final netlists with the kit's cell models")
parser.add_argument("--top", type=Path, required=True, help="final netlist of raintree")
parser.add_argument("--block", type=Path, required=True, help="final netlist of retrack")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--threads", type=int, default=3, help="Verilator and compiler jobs")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run, each")
args = parser.parse_args()

# inputs
for path in (args.top, args.block, BENCH):
    if not path.is_file():
        stop(f"missing {path}")
kit = kit_paths()
log(f"commit {commit()}")
log(f"raintree netlist {args.top} (sha256 {digest(args.top)})")
log(f"retrack netlist {args.block} (sha256 {digest(args.block)})")

# models
models = args.out / "models"
models.mkdir(parents=True, exist_ok=True)
write_cell_models(kit["cells"], models / "sg13g2_stdcell.v")
write_pad_models(kit["pads"], models / "sg13g2_io.v")

# build
objects = args.out / "obj"
sources = [args.top.resolve(), args.block.resolve(), models / "sg13g2_stdcell.v", kit["primitives"],
           models / "sg13g2_io.v"] + [kit[name] for name in SRAM_MODELS] + [BENCH]
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "raintree_tb",
           "--Mdir", str(objects), "-o", "bench", "--output-groups", str(args.threads), "--output-split-cfuncs", "1000",
           "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + [str(path) for path in sources]
log(f"building with Verilator on {args.threads} threads into {objects}")
status, seconds = run(command, args.out / "build.log", args.timeout, lambda line: line.startswith("%Error"))
if status != 0:
    stop(f"the build failed with status {status}, see {args.out / 'build.log'}")
log(f"built in {seconds:.0f} s")

# workload
workload_log = args.out / "workload.log"
command = ["stdbuf", "-oL", str(objects / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={PERIOD_NS}"]
log(f"running {' '.join(command[2:])} into {workload_log}")
status, seconds = run(command, workload_log, args.timeout, lambda line: PROGRESS.search(line) is not None)
lines = [line for line in workload_log.read_text().splitlines() if line and not line.startswith("- ")]
verdict = lines[-1] if lines else "no output"
log(f"workload ran {seconds:.0f} s and ended with '{verdict}'")
if status != 0 or verdict != "BENCH PASS":
    log("FAIL")
    sys.exit(1)
log("PASS")
