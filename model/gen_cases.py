#!/usr/bin/env python3
# Test vector generator

import argparse
import pathlib
import sys
import time

import numpy

from raintree_model import echo, records, registers, retrack, synth, tables

BLOCK_LINES = 520


def ocean_echoes():
    power = synth.brown_power(tau=200.3, sigma=3.0, amplitude=1.0, noise=0.05)
    return synth.echoes_from_spectrum(power, count=16, rms=350, seed=1)


def tone_echoes():
    return synth.tone(count=128, frequency_bin=100, peak=2100)


def noise_echoes():
    return synth.noise(count=4, rms=1.0, seed=4)


def zero_echoes():
    return [[(0, 0)] * 256 for _ in range(4)]


def noedge_echoes():
    return synth.clean_echoes(numpy.ones(512), count=4, rms=350, seed=6)


def slow_echoes():
    power = synth.brown_power(tau=200.3, sigma=8.0, amplitude=1.0, noise=0.05)
    return synth.clean_echoes(power, count=4, rms=400, seed=7)


def clean_echoes():
    power = synth.brown_power(tau=200.3, sigma=3.0, amplitude=1.0, noise=0.05)
    return synth.clean_echoes(power, count=4, rms=350, seed=8)


def clean16_echoes():
    power = synth.brown_power(tau=200.3, sigma=3.0, amplitude=1.0, noise=0.05)
    return synth.clean_echoes(power, count=16, rms=300, seed=16, noise_rms=8.0)


def sliding_groups(echo_count, navg):
    return [(start, count) for start in range(echo_count) for count in range(1, navg + 1) if start + count <= echo_count]


def leading_groups(count):
    return [(0, length) for length in range(1, count + 1)]


# Every scenario runs with run and fit set and track clear
SCENARIOS = [
    dict(name="ocean", echoes=ocean_echoes, navg=4, groups=sliding_groups(16, 4), window="hann", registers={}),
    dict(name="ocean_alt", echoes=ocean_echoes, navg=4, groups=sliding_groups(16, 4), window="hamming", registers={}),
    dict(name="tone", echoes=tone_echoes, navg=128, groups=[(0, 128), (0, 4)], window="hann", registers={}),
    dict(name="noise", echoes=noise_echoes, navg=4, groups=leading_groups(4), window="hann", registers={}),
    dict(name="zero", echoes=zero_echoes, navg=4, groups=[(0, 4)], window="hann", registers={}),
    dict(name="noedge", echoes=noedge_echoes, navg=4, groups=[(0, 4)], window="hann", registers={}),
    dict(name="slow", echoes=slow_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"SIGMA_INIT": 600}),
    dict(name="clean", echoes=clean_echoes, navg=4, groups=leading_groups(4), window="hann", registers={}),
    dict(name="clean16", echoes=clean16_echoes, navg=4, groups=sliding_groups(16, 4), window="hann", registers={}),
]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def sample_word(i_sample, q_sample):
    return ((i_sample & 0xFFF) << 12) | (q_sample & 0xFFF)


def write_tables(folder, twiddles, erf_table, decay_table):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "twiddle.hex", twiddles["hann"], 8)
    write_hex(folder / "twiddle_alt.hex", twiddles["hamming"], 8)
    write_hex(folder / "erf.hex", erf_table, 8)
    write_hex(folder / "decay.hex", decay_table, 8)


def group_block(start, count, period, fit):
    block = [(start << 16) | count, (period.emax << 8) | int(period.clipped)]
    block += period.words
    if fit is None:
        block += [0, 0, 0]
    else:
        block += [(1 << 31) | (fit.status << 8) | fit.steps, (fit.tau << 16) | fit.sigma,
                  (fit.amp << 16) | fit.noise]
    block += [0, 0, 0]
    assert len(block) == BLOCK_LINES
    return block


def run_scenario(scenario, folder, twiddles, erf_table, decay_table):
    folder.mkdir(parents=True, exist_ok=True)
    settings = registers.defaults()
    settings["CTRL"] = registers.CTRL_RUN | registers.CTRL_FIT
    settings["NAVG"] = scenario["navg"]
    settings.update(scenario["registers"])
    twiddle = twiddles[scenario["window"]]

    # Generate and write the echoes
    echoes = scenario["echoes"]()
    write_hex(folder / "echoes.hex", [sample_word(i, q) for samples in echoes for i, q in samples], 6)

    # Transform each distinct echo once
    transforms = {}
    for samples in echoes:
        key = tuple(samples)
        if key not in transforms:
            transforms[key] = echo.transform(samples, twiddle)
    exponents = [transforms[tuple(samples)][1] for samples in echoes]
    print(f"  {len(echoes)} echoes, block exponents {summarize(exponents)}", flush=True)

    # Accumulate and fit every group
    lines = []
    summary = []
    first_period = None
    for start, count in scenario["groups"]:
        period = echo.Period()
        for samples in echoes[start:start + count]:
            period.add(*transforms[tuple(samples)])
        fit = None
        if count == scenario["navg"]:
            fit = retrack.fit(period.words, period.emax, settings, erf_table, decay_table)
        lines += group_block(start, count, period, fit)
        summary.append((start, count, period, fit))
        if (start, count) == (0, scenario["navg"]):
            first_period = period
    write_hex(folder / "groups.hex", lines, 8)

    # Write the run parameters
    meta = [len(echoes), scenario["navg"], len(scenario["groups"])]
    meta += [(address << 16) | value for address, value in registers.changed(settings)]
    meta.append(0xFFFFFFFF)
    write_hex(folder / "meta.hex", meta, 8)

    # Frame the first period as a waveform record
    if scenario["name"] == "ocean":
        flags = records.FLAG_CLIPPED if first_period.clipped else 0
        record = records.waveform_record(0, first_period.echoes, 4, flags, first_period.emax, 0,
                                         first_period.words)
        write_hex(folder / "records.hex", record, 2)

    report_groups(summary)


def summarize(values):
    return f"{min(values)} to {max(values)}" if min(values) != max(values) else f"all {values[0]}"


def report_groups(summary):
    emax = [period.emax for _, _, period, _ in summary]
    clipped = sum(period.clipped for _, _, period, _ in summary)
    print(f"  {len(summary)} groups, emax {summarize(emax)}, {clipped} clipped", flush=True)
    for start, count, period, fit in summary:
        if fit is not None:
            print(f"  fit ({start}, {count}): emax {period.emax} status {fit.status} steps {fit.steps}"
                  f" tau {fit.tau} ({fit.tau / 128:.2f} bins) sigma {fit.sigma} ({fit.sigma / 2048:.2f} bins)"
                  f" amp {fit.amp} noise {fit.noise} (start tau {fit.tau0})", flush=True)

    # Count the converged fits
    fits = [fit for _, _, _, fit in summary if fit is not None]
    converged = [fit.steps for fit in fits if fit.status == retrack.STATUS_CONVERGED]
    steps = f", steps {summarize(converged)}" if converged else ""
    print(f"  {len(converged)} of {len(fits)} fits converged{steps}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    default_output = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output", type=pathlib.Path, default=default_output)
    parser.add_argument("--only", nargs="*", help="scenario names to write")
    arguments = parser.parse_args()
    begin = time.time()

    # Build the tables
    twiddles = {"hann": tables.twiddle_words(tables.hann()),
                "hamming": tables.twiddle_words(tables.hamming())}
    erf_table = tables.erf_words()
    decay_table = tables.decay_words()
    write_tables(arguments.output / "tables", twiddles, erf_table, decay_table)
    print(f"tables written to {arguments.output / 'tables'}", flush=True)

    for scenario in SCENARIOS:
        if arguments.only and scenario["name"] not in arguments.only:
            continue
        start_time = time.time()
        print(f"{scenario['name']}:", flush=True)
        run_scenario(scenario, arguments.output / scenario["name"], twiddles, erf_table, decay_table)
        print(f"  done in {time.time() - start_time:.1f} s", flush=True)

    print(f"all cases written in {time.time() - begin:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
