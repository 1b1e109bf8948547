#!/usr/bin/env python3
# Echo datapath vectors
#
# Writes window.hex, butterfly.hex, power.hex and sums.hex for datapath_tb
# from the reference model's window_samples, twiddle_factor, saturate,
# power_word and float_add. The files are generated into the build folder on
# every run and are not kept in the repository.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from raintree_model import echo  # noqa: E402


def component(generator):
    # Favour the extremes, where the square and the alignment are widest
    choice = generator.random()
    if choice < 0.1:
        return generator.choice([-32768, 32767, -1, 0, 1])
    if choice < 0.4:
        return generator.randint(-32768, 32767)
    return generator.randint(-(1 << generator.randint(0, 15)), 1 << generator.randint(0, 14))


def normalized_word(generator):
    exponent = generator.choice([0, 0, 63, 62, generator.randint(0, 63), generator.randint(0, 63)])
    if exponent == 0:
        return generator.randint(0, echo.MANTISSA_LIMIT - 1)
    mantissa = generator.randint(echo.MANTISSA_LIMIT >> 1, echo.MANTISSA_LIMIT - 1)
    return echo.pack(exponent, mantissa)


def window_vectors(generator, count):
    lines = []
    for index in range(count):
        i_sample = generator.choice([-2048, 2047, generator.randint(-2048, 2047)])
        q_sample = generator.choice([-2048, 2047, generator.randint(-2048, 2047)])
        weight = generator.choice([0, 65535, generator.randint(0, 65535)])
        windowed = echo.window_samples([(i_sample, q_sample)], [weight << 16])[0]
        lines += [((i_sample & 0xFFF) << 20) | ((q_sample & 0xFFF) << 8), weight,
                  ((windowed[0] & 0xFFFF) << 16) | (windowed[1] & 0xFFFF)]
    return lines


def butterfly_vectors(generator, count):
    # The butterfly of the plan's later stages, on the model's twiddle and saturation
    # Start with outputs on the thresholds of the next stage's shift
    edges = [16384, -16384, 16383, -16383, 8192, -8192, 8191, -8191, -32768, 0]
    lines = []
    for index in range(count):
        ar, ai, br, bi = (component(generator) for _ in range(4))
        t = generator.randint(0, 255)
        table = [generator.choice([0, 65535, generator.randint(0, 65535)]) for _ in range(256)]
        shift = generator.randint(0, 2)
        if index < len(edges) ** 2:
            ar, ai, br, bi, shift = edges[index // len(edges)], edges[index % len(edges)], 0, 0, 0
        c, sn = echo.twiddle_factor(t, table)
        swap = generator.randint(0, 1)
        a_bank = generator.randint(0, 1)
        tr = (br * c + bi * sn) >> 16
        ti = (bi * c - br * sn) >> 16
        upper = (echo.saturate((ar + tr) >> shift, 16), echo.saturate((ai + ti) >> shift, 16))
        lower = (echo.saturate((ar - tr) >> shift, 16), echo.saturate((ai - ti) >> shift, 16))
        cosine = table[t] if t <= 128 else table[256 - t]
        sine = table[128 - t] if t <= 128 else table[t - 128]
        flags = echo.stage_shift([upper, lower])
        control = (flags << 5) | (int(t > 128) << 4) | (shift << 2) | (swap << 1) | a_bank
        bank0, bank1 = (lower, upper) if swap else (upper, lower)
        lines += [pack_pair(ar, ai), pack_pair(br, bi), (cosine << 16) | sine, control,
                  pack_pair(*bank0), pack_pair(*bank1)]
    return lines


def pack_pair(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def power_vectors(generator, count):
    vectors = [(-32768, -32768, 16), (0, 0, 16), (0, 0, 0), (1, 0, 12), (-32768, 0, 0), (5792, 0, 13)]
    while len(vectors) < count:
        vectors.append((component(generator), component(generator), generator.randint(0, 16)))
    lines = []
    for real, imaginary, exponent in vectors:
        word = ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)
        lines += [word, exponent, echo.power_word(real, imaginary, exponent)]
    return lines


def sum_vectors(generator, count):
    top = echo.pack(63, echo.MANTISSA_LIMIT - 1)
    pairs = [(top, top), (0, 0), (0, top), (echo.pack(63, 1 << 25), echo.pack(63, 1 << 25)),
             (echo.pack(40, 1 << 25), echo.pack(14, 1 << 25)), (echo.pack(40, 1 << 25), echo.pack(15, 1 << 25))]
    while len(pairs) < count:
        pairs.append((normalized_word(generator), normalized_word(generator)))
    lines = []
    for old, new in pairs:
        lines += [old, new, echo.float_add(old, new)]
    return lines


def write_hex(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the echo datapath vectors.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    arguments.output.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.output / "window.hex", window_vectors(generator, arguments.count))
    write_hex(arguments.output / "butterfly.hex", butterfly_vectors(generator, arguments.count))
    write_hex(arguments.output / "power.hex", power_vectors(generator, arguments.count))
    write_hex(arguments.output / "sums.hex", sum_vectors(generator, arguments.count))
    print(f"vectors: {arguments.count} of each kind in {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
