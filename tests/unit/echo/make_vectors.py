#!/usr/bin/env python3
# Detector datapath vectors
#
# Writes power.hex and sums.hex for detect_datapath_tb from the reference
# model's power_word and float_add. The files are generated into the build
# folder on every run and are not kept in the repository.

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
    parser = argparse.ArgumentParser(description="Write the detector datapath vectors.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    arguments.output.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.output / "power.hex", power_vectors(generator, arguments.count))
    write_hex(arguments.output / "sums.hex", sum_vectors(generator, arguments.count))
    print(f"vectors: {arguments.count} powers and {arguments.count} sums in {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
