#!/usr/bin/env python3
# Echo processor unit tests
#
# Builds the unit testbenches with Verilator, runs every scenario against the
# reference model's vectors, checks that a wrong input fails, and counts the
# synthesized cells with the IHP standard cells. Exits non-zero on any miss.

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "echo"
PDK_REF = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SCENARIOS = ["ocean", "ocean_alt", "tone", "noise", "zero", "noedge", "slow", "clean", "clean16"]

RTL = sorted(str(path) for path in (ROOT / "rtl" / "echo").glob("*.sv"))
WRAPPERS = [str(ROOT / "rtl" / "common" / name) for name in ("sram_1p_256x32.sv", "sram_1p_512x32.sv", "clock_gate.sv")]
MODELS = [str(PDK_REF / "sg13g2_sram" / "verilog" / name) for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
MODELS += [str(PDK_REF / "sg13g2_stdcell" / "verilog" / name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
STDCELL_LIB = PDK_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [PDK_REF / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
             for size in ("256x32", "512x32")]


def say(text):
    print(f"echo: {text}", flush=True)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return result.returncode, log.read_text()


def find_cases(requested):
    # Use the committed vectors, or write them from the model into the build folder
    committed = ROOT / "tests" / "cases"
    if requested:
        return pathlib.Path(requested)
    if all((committed / name / "groups.hex").exists() for name in SCENARIOS):
        return committed
    target = BUILD / "cases"
    say(f"tests/cases is incomplete, writing the model's vectors to {target}")
    code, text = run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", str(target)],
                     BUILD / "gen_cases.log", cwd=ROOT / "model")
    if code != 0:
        sys.exit(f"echo: FAIL, the model's vector generator stopped:\n{text[-2000:]}")
    return target


def build(top, sources, folder, threads):
    say(f"building {top}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", top,
               "-Mdir", str(folder), "-o", top] + sources
    code, text = run(command, BUILD / f"{top}_build.log")
    if code != 0 or not (folder / top).exists():
        sys.exit(f"echo: FAIL, {top} did not build:\n{text[-3000:]}")
    return folder / top


def simulate(binary, name, arguments):
    log = BUILD / "logs" / f"{name}.log"
    code, text = run([str(binary)] + arguments, log)
    passed = code == 0 and "tb: PASS" in text
    figures = dict((key, int(value)) for key, value in re.findall(r"tb: (\w+_cycles) (\d+)", text))
    compared = re.search(r"(\d+) (?:words|results) compared", text)
    detail = f"{compared.group(1)} compared" if compared else "nothing compared"
    return passed, figures, detail, log


def synthesize(keep_hierarchy):
    for path in [STDCELL_LIB] + SRAM_LIBS:
        if not path.exists():
            sys.exit(f"echo: FAIL, missing liberty file {path}")
    reads = "; ".join(f"read_liberty -lib {path}" for path in [STDCELL_LIB] + SRAM_LIBS)
    hierarchy = " --keep-hierarchy" if keep_hierarchy else ""
    script = (f"{reads}; read_slang {' '.join(RTL + WRAPPERS)} --top echo_proc{hierarchy}; "
              f"synth -top echo_proc -booth; chformal -remove; opt_clean; "
              f"dfflibmap -liberty {STDCELL_LIB}; abc -liberty {STDCELL_LIB}; opt_clean; stat -liberty {STDCELL_LIB}")
    name = "synth_hier" if keep_hierarchy else "synth"
    code, text = run(["yosys", "-p", script], BUILD / f"{name}.log")
    if code != 0:
        sys.exit(f"echo: FAIL, yosys stopped, see {BUILD / name}.log")
    return text


def cell_counts(text):
    # Count the standard cells of each module section, without the macros
    counts = {}
    for section in re.split(r"\n=== ", text.split("Printing statistics")[-1])[1:]:
        module = section.split(" ===")[0].split("$")[0]
        cells = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+)", section, re.M))
        flops = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_dfr\w+)", section, re.M))
        if module != "design hierarchy":
            previous = counts.get(module, (0, 0))
            counts[module] = (previous[0] + cells, previous[1] + flops)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Run the echo processor unit tests.")
    parser.add_argument("--cases", help="folder of the model's scenarios (default tests/cases)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-synth", action="store_true")
    arguments = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            sys.exit(f"echo: FAIL, {tool} is not on PATH")
    for path in MODELS:
        if not pathlib.Path(path).exists():
            sys.exit(f"echo: FAIL, missing simulation model {path}")
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)

    # Gather the vectors
    cases = find_cases(arguments.cases)
    tables = cases / "tables"
    for name in SCENARIOS:
        if not (cases / name / "groups.hex").exists():
            sys.exit(f"echo: FAIL, scenario {name} is missing in {cases}")
    say(f"model vectors from {cases}")
    vectors = BUILD / "vectors"
    code, text = run([sys.executable, str(ROOT / "tests" / "unit" / "echo" / "make_vectors.py"), str(vectors),
                      "--count", "20000"], BUILD / "make_vectors.log")
    if code != 0:
        sys.exit(f"echo: FAIL, datapath vectors not written:\n{text[-2000:]}")

    # Build the benches
    bench = build("echo_proc_tb", [str(ROOT / "tests" / "unit" / "echo" / "echo_proc_tb.sv")] + RTL + WRAPPERS + MODELS,
                  BUILD / "obj_echo", arguments.threads)
    datapath_sources = [str(ROOT / "tests" / "unit" / "echo" / "datapath_tb.sv")]
    datapath_sources += [str(ROOT / "rtl" / "echo" / f"{name}.sv") for name in ("fft_butterfly", "split_multiply", "detect_convert", "float_add")]
    datapath = build("datapath_tb", datapath_sources, BUILD / "obj_datapath", arguments.threads)

    # Run every scenario, and the variants of the period rules on the ocean echoes
    ocean = str(cases / "ocean")
    runs = [(f"{name}", bench, [f"+cases={cases / name}"]
             + ([f"+twiddle={tables / 'twiddle_alt.hex'}"] if name == "ocean_alt" else [f"+twiddle={tables / 'twiddle.hex'}"]))
            for name in SCENARIOS]
    runs += [
        ("tone_navg4", bench, [f"+cases={cases / 'tone'}", "+echoes=4", "+navg=4", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_tags", bench, [f"+cases={ocean}", "+tag_first=6", "+tag_second=9", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_drops", bench, [f"+cases={ocean}", "+release_wait=6", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_holds", bench, [f"+cases={ocean}", "+hold_every=3", "+seed=5", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_fit_hold", bench, [f"+cases={ocean}", "+fit_hold_every=2", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_clip", bench, [f"+cases={ocean}", "+clip_echo=5", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_fit_off", bench, [f"+cases={ocean}", "+fit=0", "+fit_hold_every=2", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_navg_change", bench, [f"+cases={ocean}", "+navg_change_at=5", "+navg_after=3", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_reset", bench, [f"+cases={ocean}", "+reset_after=5", f"+twiddle={tables / 'twiddle.hex'}"]),
        ("ocean_reset_detect", bench, [f"+cases={ocean}", "+reset_after=2", "+reset_in_detection=1",
                                       f"+twiddle={tables / 'twiddle.hex'}"]),
        ("datapath", datapath, [f"+vectors={vectors}", "+count=20000"]),
    ]

    # A wrong window and a corrupted model word must both fail
    corrupted = BUILD / "vectors_corrupted"
    corrupted.mkdir(exist_ok=True)
    for name in ("window.hex", "power.hex", "sums.hex"):
        shutil.copy(vectors / name, corrupted / name)
    lines = (vectors / "butterfly.hex").read_text().split("\n")
    lines[6 * 100 + 4] = f"{int(lines[6 * 100 + 4], 16) ^ 1:08x}"
    (corrupted / "butterfly.hex").write_text("\n".join(lines))
    expected_failures = [
        ("ocean_wrong_window", bench, [f"+cases={ocean}", f"+twiddle={tables / 'twiddle_alt.hex'}"]),
        ("datapath_corrupted", datapath, [f"+vectors={corrupted}", "+count=20000"]),
    ]

    misses = []
    figures = {}
    for name, binary, extra in runs:
        passed, found, detail, log = simulate(binary, name, extra)
        say(f"{name:20s} {'PASS' if passed else 'FAIL'}  {detail}")
        if not passed:
            misses.append(f"{name} (see {log})")
        for key, value in found.items():
            figures[key] = max(figures.get(key, 0), value)
    for name, binary, extra in expected_failures:
        passed, found, detail, log = simulate(binary, name, extra)
        failed = not passed and "tb: FAIL" in log.read_text()
        say(f"{name:20s} {'fails as it must' if failed else 'MISSED THE ERROR'}")
        if not failed:
            misses.append(f"{name} did not fail (see {log})")

    for key in ("fft_cycles", "detect_cycles", "echo_cycles"):
        if key not in figures:
            misses.append(f"no {key} reported")
    say(f"FFT {figures.get('fft_cycles')} cycles (limit 4608), detection {figures.get('detect_cycles')} cycles"
        f" (budget 1040), echo {figures.get('echo_cycles')} cycles (limit 6000)")
    if figures.get("fft_cycles", 1 << 30) > 4608 or figures.get("echo_cycles", 1 << 30) > 6000:
        misses.append("cycle count over its limit")

    # Count the cells
    if not arguments.no_synth:
        say("synthesizing with the typical IHP standard cells")
        flat = cell_counts(synthesize(False)).get("echo_proc", (0, 0))
        units = cell_counts(synthesize(True))
        if flat[0] == 0:
            misses.append("no cell count from yosys")
        say(f"echo_proc {flat[0]} cells, {flat[1]} flip-flops, flattened")
        for module in ("echo_proc", "fft", "fft_butterfly", "detect", "detect_convert", "float_add", "split_multiply",
                       "wave_arb", "sram_1p_256x32", "sram_1p_512x32", "clock_gate"):
            cells, flops = units.get(module, (0, 0))
            say(f"  {module:14s} {cells:6d} cells {flops:5d} flip-flops, all instances, with hierarchy kept")

    if misses:
        for miss in misses:
            say(f"miss: {miss}")
        say(f"FAIL, {len(misses)} misses")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
