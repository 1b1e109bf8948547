#!/usr/bin/env python3
# Test vector generator

import argparse
import math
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


def low_tone_echoes():
    return synth.tone(count=4, frequency_bin=7, peak=1000)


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


def stage_two(samples, twiddle):
    """Outputs of stages 1 and 2, as the model computes them while stage 2 does not shift."""
    windowed = echo.window_samples(samples, twiddle)
    positions = []
    for j in range(256):
        value = windowed[echo.reverse_bits(j, 8)]
        positions += [value, value]
    outputs = list(positions)
    for butterfly in range(256):
        p = 2 * 2 * (butterfly >> 1) + butterfly % 2
        q = p + 2
        c, sn = echo.twiddle_factor((butterfly % 2) * 128, twiddle)
        ar, ai = positions[p]
        br, bi = positions[q]
        tr = (br * c + bi * sn) >> 16
        ti = (bi * c - br * sn) >> 16
        outputs[p] = (ar + tr, ai + ti)
        outputs[q] = (ar - tr, ai - ti)
    return positions, outputs


def bank(position):
    return bin(position).count("1") & 1


def threshold_echo(target_bank, imaginary, value, twiddle, seed):
    """Noise with one sample pair, n and n + 128, that drives one stage 2 output component to exactly value.

    Every other component of stages 1 and 2 stays below 8192, so the stage 3 shift rests on that one word
    in the chosen bank. The noise makes the later butterflies round, so a shift taken one stage late
    changes the bins.
    """
    generator = numpy.random.default_rng(seed)
    noise = synth.quantize(60 * generator.standard_normal((256, 2))).tolist()
    window = [word >> 16 for word in twiddle]
    best = None
    for group in range(64):
        n = echo.reverse_bits(2 * group, 8)
        for side, position in ((1, 4 * group), (-1, 4 * group + 2)):
            if bank(position) != target_bank:
                continue
            for first in range(-2047, 2047):
                x_first = (first * window[n]) >> 12

                # Find the second windowed sample that the butterfly turns into the wanted term
                term = side * (value - x_first)
                x_second = term + 1 if term > 0 else term
                if (x_second * 65535) >> 16 != term:
                    continue
                second = -((-x_second << 12) // window[n + 128])
                if not -2047 < second < 2047 or (second * window[n + 128]) >> 12 != x_second:
                    continue
                score = max(abs(x_first), abs(x_second))
                if best is None or score < best[0]:
                    best = (score, n, first, second, position)
    _, n, first, second, position = best
    samples = [tuple(pair) for pair in noise]
    samples[n] = (noise[n][0], first) if imaginary else (first, noise[n][1])
    samples[n + 128] = (noise[n + 128][0], second) if imaginary else (second, noise[n + 128][1])

    # Check the construction on the model's own stages
    stage_one, stage_two_outputs = stage_two(samples, twiddle)
    largest = max(max(abs(real), abs(imag)) for real, imag in stage_one)
    assert largest < 8192
    components = [(k, part, pair[part]) for k, pair in enumerate(stage_two_outputs) for part in (0, 1)
                  if abs(pair[part]) >= 8192]
    assert components == [(position, int(imaginary), value)], components
    assert echo.fft(samples, twiddle)[2][1] == 1
    return samples


def threshold_echoes():
    twiddle = tables.twiddle_words(tables.hann())
    targets = [(target_bank, imaginary, value)
               for target_bank in (0, 1) for imaginary in (False, True) for value in (8192, -8192)]
    return [threshold_echo(*target, twiddle, seed=20 + index) for index, target in enumerate(targets)]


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
    dict(name="clean16_tenstep", echoes=clean16_echoes, navg=4, groups=[(start, 4) for start in range(13)],
         window="hann", registers={"CONV_TAU": 0, "CONV_SIGMA": 0}),
    dict(name="clean_registers", echoes=clean_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"SIGMA_INIT": 3000, "NOISE_START": 20, "PIVOT_FLOOR": 200, "CONV_TAU": 16, "CONV_SIGMA": 128,
                    "TAU_MIN": 8192, "TAU_MAX": 40000, "SIGMA_MIN": 1024, "SIGMA_MAX": 20480}),
    dict(name="slow_bounds", echoes=slow_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"SIGMA_INIT": 600, "SIGMA_MAX": 12288}),
    dict(name="clean_decay", echoes=clean_echoes, navg=4, groups=[(0, 4)], window="hann", registers={},
         decay="exp"),
    dict(name="threshold", echoes=threshold_echoes, navg=4, groups=sliding_groups(8, 4), window="hann",
         registers={}),
    dict(name="zero_floor", echoes=zero_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"PIVOT_FLOOR": 0}),
    dict(name="threshold_sigma", echoes=threshold_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"SIGMA_MIN": 0}),
    dict(name="slow_start", echoes=slow_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"SIGMA_INIT": 2158}),
    dict(name="clean_conv_sigma", echoes=clean_echoes, navg=4, groups=[(0, 4)], window="hann",
         registers={"CONV_SIGMA": 65535}),
    dict(name="low_tone", echoes=low_tone_echoes, navg=4, groups=[(0, 4)], window="hann", registers={}),
]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def sample_word(i_sample, q_sample):
    return ((i_sample & 0xFFF) << 12) | (q_sample & 0xFFF)


def write_tables(folder, twiddles, erf_table, decay_tables):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "twiddle.hex", twiddles["hann"], 8)
    write_hex(folder / "twiddle_alt.hex", twiddles["hamming"], 8)
    write_hex(folder / "erf.hex", erf_table, 8)
    write_hex(folder / "decay.hex", decay_tables["linear"], 8)
    write_hex(folder / "decay_exp.hex", decay_tables["exp"], 8)


def exponential_decay():
    # Odd values in the low bits, which the linear table never sets
    return [tables.round_half_up(32768 * math.exp(-k / 2048)) for k in range(512)]


def group_block(start, count, period, fit):
    block = [(start << 16) | count, (period.emax << 8) | int(period.clipped)]
    block += period.words
    if fit is None:
        block += [0, 0, 0, 0]
    else:
        block += [(1 << 31) | (fit.status << 8) | fit.steps, (fit.tau << 16) | fit.sigma,
                  (fit.amp << 16) | fit.noise, retrack.fit_cycles(fit)]
    block += [0, 0]
    assert len(block) == BLOCK_LINES
    return block


def run_scenario(scenario, folder, twiddles, erf_table, decay_tables):
    folder.mkdir(parents=True, exist_ok=True)
    decay_table = decay_tables[scenario.get("decay", "linear")]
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
    decay_tables = {"linear": tables.decay_words(), "exp": exponential_decay()}
    write_tables(arguments.output / "tables", twiddles, erf_table, decay_tables)
    print(f"tables written to {arguments.output / 'tables'}", flush=True)

    for scenario in SCENARIOS:
        if arguments.only and scenario["name"] not in arguments.only:
            continue
        start_time = time.time()
        print(f"{scenario['name']}:", flush=True)
        run_scenario(scenario, arguments.output / scenario["name"], twiddles, erf_table, decay_tables)
        print(f"  done in {time.time() - start_time:.1f} s", flush=True)

    print(f"all cases written in {time.time() - begin:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
