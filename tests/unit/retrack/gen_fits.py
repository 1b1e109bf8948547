#!/usr/bin/env python3
# Fit vectors for the retrack unit bench

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from raintree_model import registers, retrack  # noqa: E402

CASES = ROOT / "tests" / "cases"
BLOCK_LINES = 520
DECAY_TABLES = ["decay.hex", "decay_exp.hex"]
SCENARIO_DECAY = {"clean_decay": 1}
FIT_REGISTERS = ["SIGMA_INIT", "NOISE_START", "PIVOT_FLOOR", "CONV_TAU", "CONV_SIGMA",
                 "TAU_MIN", "TAU_MAX", "SIGMA_MIN", "SIGMA_MAX"]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def scenario_registers(meta):
    values = registers.defaults()
    names = {address: name for name, (address, _) in registers.RESET_VALUES.items()}
    for word in meta[3:]:
        if word == 0xFFFFFFFF:
            break
        values[names[word >> 16]] = word & 0xFFFF
    return values


def extra_cases():
    """Cases that the scenarios leave out: a zero pivot floor, tight bounds and noise windows past the end."""
    clean = read_hex(CASES / "clean" / "groups.hex")
    table = 0
    emax = clean[3 * BLOCK_LINES + 1] >> 8
    words = clean[3 * BLOCK_LINES + 2:3 * BLOCK_LINES + 514]
    cases = []

    # zero floor acts as one
    values = registers.defaults()
    values["PIVOT_FLOOR"] = 0
    cases.append(("clean-floor0", table, emax, values, words))

    # narrow epoch bounds fail a step with status 2
    values = registers.defaults()
    values["TAU_MIN"] = 25700
    values["TAU_MAX"] = 26000
    cases.append(("clean-bounds", table, emax, values, words))

    # noise window past the last bin
    values = registers.defaults()
    values["NOISE_START"] = 500
    cases.append(("clean-window500", table, emax, values, words))
    values = registers.defaults()
    values["NOISE_START"] = 4000
    cases.append(("clean-window4000", table, emax, values, words))

    # tight convergence runs all ten steps
    values = registers.defaults()
    values["CONV_TAU"] = 0
    values["CONV_SIGMA"] = 0
    cases.append(("clean-tight", table, emax, values, words))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    erf = read_hex(CASES / "tables" / "erf.hex")
    decays = [read_hex(CASES / "tables" / name) for name in DECAY_TABLES]

    # collect every group of every scenario, fitted or not
    cases = []
    stale = 0
    for scenario in sorted(path for path in CASES.iterdir() if (path / "groups.hex").exists()):
        meta = read_hex(scenario / "meta.hex")
        values = scenario_registers(meta)
        table = SCENARIO_DECAY.get(scenario.name, 0)
        groups = read_hex(scenario / "groups.hex")
        for index in range(len(groups) // BLOCK_LINES):
            block = groups[index * BLOCK_LINES:(index + 1) * BLOCK_LINES]
            name = f"{scenario.name}-{index}"
            cases.append((name, table, block[1] >> 8, values, block[2:514]))

            # compare with the fit stored in the scenario file
            if block[514] >> 31:
                result = retrack.fit(block[2:514], block[1] >> 8, values, erf, decays[table])
                stored = ((block[514] >> 8) & 3, block[514] & 0xF, block[515] >> 16, block[515] & 0xFFFF,
                          block[516] >> 16, block[516] & 0xFFFF)
                if stored != (result.status, result.steps, result.tau, result.sigma, result.amp, result.noise):
                    stale += 1
    cases += extra_cases()

    # one record of 526 lines for each case
    lines = []
    names = []
    for name, table, emax, values, words in cases:
        result = retrack.fit(words, emax, values, erf, decays[table])
        lines.append((table << 8) | emax)
        lines += [values[register] & 0xFFFF for register in FIT_REGISTERS]
        lines += words
        lines.append((result.status << 8) | result.steps)
        lines += [result.tau, result.sigma, result.amp, result.noise]
        names.append(f"{name} status {result.status} steps {result.steps}")

    (args.output / "fits.hex").write_text("".join(f"{line:08x}\n" for line in lines))
    (args.output / "fits.txt").write_text("".join(f"{name}\n" for name in names))
    (args.output / "erf.hex").write_text("".join(f"{word:08x}\n" for word in erf))
    for index, decay in enumerate(decays):
        (args.output / f"decay{index}.hex").write_text("".join(f"{word:08x}\n" for word in decay))
    (args.output / "count.txt").write_text(f"{len(cases)}\n")
    print(f"gen_fits: {len(cases)} cases written to {args.output}")
    if stale:
        print(f"gen_fits: note: {stale} stored fits in tests/cases differ from the model")


if __name__ == "__main__":
    main()
