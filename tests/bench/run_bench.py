#!/usr/bin/env python3
# Top-level bench runner

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = pathlib.Path(__file__).resolve().parent / "models"

# Sign-off allows twelve runs, so a run may list several tests, which the bench runs one after another
RUNS = [
    "+test=workload",
    "+test=reset_datapath",
    "+test=reset_adc",
    "+test=reset_chip",
    "+test=table_reload",
    "+test=fits",
    "+test=tone",
    "+test=noise",
    "+test=commands",
    "+test=gate_timing,gate_meets_fit",
    "+test=buffers_full,gates_back_to_back",
    "+test=test_mode",
]

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]


def design(path):
    with open(ROOT / path) as handle:
        return json.load(handle)


def build(config, threads, folder):
    sram_folder = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sources = [str(ROOT / name) for name in config["files"]]
    sources += [str(ROOT / name) for name in config["bench"]["files"]]
    sources += sorted(str(path) for path in MODELS.glob("*.v"))
    sources += [str(sram_folder / name) for name in SRAM_MODELS]
    includes = [f"-I{ROOT / name}" for name in config["inc"] + config["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "--top-module", config["bench"]["top"], "--Mdir", str(folder / "obj"),
               "-o", "raintree_bench", "--build-jobs", str(threads)] + includes + sources
    print(f"bench: building with Verilator into {folder / 'obj'}", flush=True)
    begin = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(f"bench: build failed, see {folder / 'build.log'}", flush=True)
        sys.exit(1)
    print(f"bench: built in {time.time() - begin:.1f} s", flush=True)


def run(plusargs, period, cases, folder):
    name = plusargs.lstrip("+").replace(" +", ",")
    arguments = plusargs.split()
    if cases:
        arguments.append(f"+cases={cases}")
    arguments.append(f"+period_ns={period}")
    log_path = folder / "logs" / f"{name.replace('=', '_').replace(',', '_')}.log"
    begin = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run([str(folder / "obj" / "raintree_bench")] + arguments, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - begin

    # The bench's own last line, ahead of the simulator's closing report
    lines = [line for line in log_path.read_text().splitlines() if line and not line.startswith("- ")]
    verdict = lines[-1] if lines else "no output"
    if result.returncode != 0:
        verdict = f"{verdict} (exit code {result.returncode})"
    figures = [line for line in lines if line.startswith("FIGURE ")]
    return name, seconds, verdict, figures, result.returncode, log_path


def corrupt_cases(target):
    # Flip the lowest I bit of sample 128 of every echo, so that the chip transforms other samples than the model
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(ROOT / "tests" / "cases", target)
    for echoes in sorted(target.glob("*/echoes.hex")):
        lines = echoes.read_text().splitlines()
        for first in range(0, len(lines), 256):
            lines[first + 128] = f"{int(lines[first + 128], 16) ^ 0x1000:06x}"
        echoes.write_text("\n".join(lines) + "\n")
    print(f"bench: vectors with one flipped sample bit in every echo in {target}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Build the raintree bench with Verilator and run it.")
    parser.add_argument("--only", nargs="*", help="tests, for example workload tone; a run is kept when it lists one")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--threads", type=int, default=2, help="build jobs and parallel runs")
    parser.add_argument("--period", default="8.333", help="clk period in ns")
    parser.add_argument("--design", default="designs/raintree.json",
                        help="design file whose sources are simulated, by default the chip's")
    parser.add_argument("--corrupt", action="store_true",
                        help="run against vectors with a flipped bit; every run must then fail")
    arguments = parser.parse_args()

    # Keep the build and logs of another design apart from those of the chip
    config = design(arguments.design)
    stem = pathlib.Path(arguments.design).stem
    folder = ROOT / "build" / ("bench" if stem == "raintree" else f"bench_{stem}")
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    print(f"bench: sources of {arguments.design}", flush=True)
    if not arguments.no_build:
        build(config, arguments.threads, folder)
    tests = {entry: set(entry.split()[0].split("=")[1].split(",")) for entry in RUNS}
    unknown = set(arguments.only or []) - set().union(*tests.values())
    if unknown:
        print(f"bench: no run lists {', '.join(sorted(unknown))}", flush=True)
        return 1
    runs = [entry for entry in RUNS if not arguments.only or tests[entry] & set(arguments.only)]
    cases = None
    if arguments.corrupt:
        cases = folder / "corrupt_cases"
        corrupt_cases(cases)

    # Run in parallel, at most as many as the thread count
    results = []
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = []
        for entry in runs:
            print(f"bench: running {entry}", flush=True)
            futures.append(pool.submit(run, entry, arguments.period, cases, folder))
        for future in concurrent.futures.as_completed(futures):
            name, seconds, verdict, figures, code, log_path = future.result()
            total += seconds
            results.append((name, seconds, verdict))
            print(f"bench: {name}: {verdict} in {seconds:.1f} s ({log_path.relative_to(ROOT)})", flush=True)
            for figure in figures:
                print(f"bench:   {figure}", flush=True)

    # Summary
    print(f"bench: {total:.1f} s of simulation in {len(results)} runs", flush=True)
    if arguments.corrupt:
        caught = sum(1 for _, _, verdict in results if verdict.startswith("BENCH FAIL"))
        print(f"bench: {caught} of {len(results)} runs failed on the corrupted vectors, as they must", flush=True)
        return 0 if caught == len(results) else 1
    passed = sum(1 for _, _, verdict in results if verdict == "BENCH PASS")
    print(f"bench: {passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
