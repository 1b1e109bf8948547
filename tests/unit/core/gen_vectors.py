#!/usr/bin/env python3
"""Core unit test vectors

Writes the vectors of the core's unit testbenches into a build folder, from
the reference model and the scenario files in tests/cases.
"""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from raintree_model import records, registers, retrack  # noqa: E402
from raintree_model.track import Tracker  # noqa: E402

CASES = ROOT / "tests" / "cases"


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))
    print(f"gen_vectors: {path.name}, {len(values)} lines")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def stored_value(address, value):
    """The value that a register keeps after a write, by the widths of the interface."""
    if address == 0x00:
        return value & 0x7
    if address == 0x01:
        return min(128, max(4, value))
    if address in (0x02, 0x03):
        return value & 0xFFF
    if address in (0x04, 0x07):
        return value & 0x3F
    if address == 0x0D:
        return value & 0xF
    return value


def register_vectors(folder, generator):
    resets = [(address << 16) | value for address, value in registers.RESET_VALUES.values()]
    write_hex(folder / "resets.hex", resets, 8)

    # every register, the clamp of NAVG, and addresses that have no register
    writes = []
    for address in range(0x13):
        for _ in range(3):
            writes.append((address, generator.randrange(0x10000)))
    for value in (0, 3, 4, 5, 127, 128, 129, 0x100, 0xFFFF):
        writes.append((0x01, value))
    for address in (0x13, 0x20, 0x81, 0xFF):
        writes.append((address, generator.randrange(0x10000)))
    generator.shuffle(writes)
    lines = [(address << 32) | (value << 16) | stored_value(address, value) for address, value in writes]
    write_hex(folder / "writes.hex", lines + [0xFFFFFFFFFF], 10)


def adc_vectors(folder):
    # a clipped tone echo, then ocean echoes
    tone = read_hex(CASES / "tone" / "echoes.hex")[:256]
    ocean = read_hex(CASES / "ocean" / "echoes.hex")[:3 * 256]
    samples = tone + ocean
    write_hex(folder / "adc_samples.hex", samples, 6)

    clips = []
    for sample in samples:
        i_value = sample >> 12
        q_value = sample & 0xFFF
        clips.append(int(i_value in (0x800, 0x7FF) or q_value in (0x800, 0x7FF)))
    write_hex(folder / "adc_clips.hex", clips, 1)


def fit_outcome(generator, status, tau_ref):
    steps = 1 if status == retrack.STATUS_PIVOT else generator.randrange(1, 11)
    if status == retrack.STATUS_STEPS:
        steps = 10
    tau = max(0, min(0xFFFF, tau_ref + generator.randrange(-4000, 4000)))
    return retrack.FitResult(status=status, steps=steps, tau=tau, sigma=generator.randrange(512, 0x10000),
                             amp=generator.randrange(0x10000), noise=generator.randrange(0x10000))


def result_vectors(folder, generator):
    settings = registers.defaults()
    settings.update({"CTRL": registers.CTRL_RUN | registers.CTRL_FIT | registers.CTRL_TRACK,
                     "GATE_HI": 0x123, "GATE_LO": 0xABC, "GAIN_INIT": 40, "TAU_REF": 25600,
                     "LOOP_K": 200, "AGC_TARGET": 30, "ACQ_FAILS": 3, "ACQ_STEP": 0xFC00})
    order = ["CTRL", "GATE_HI", "GATE_LO", "GAIN_INIT", "TAU_REF", "LOOP_K", "AGC_TARGET", "ACQ_FAILS", "ACQ_STEP"]
    write_hex(folder / "result_registers.hex", [settings[name] for name in order], 4)

    # the ocean group (0, 4) first, then random waveforms
    groups = read_hex(CASES / "ocean" / "groups.hex")
    ocean = groups[3 * 520:4 * 520]
    assert ocean[0] == 4, "ocean group (0, 4) is not the fourth block"

    tracker = Tracker(settings)
    stream = []
    gate_words = []
    periods = []
    statuses = [0, 2, 2, 0, 3, 1, 2, 0, 0]
    for number, status in enumerate(statuses):
        if number == 0:
            words = ocean[2:514]
            emax = ocean[1] >> 8
            flags = records.FLAG_CLIPPED if ocean[1] & 1 else 0
            echoes, tag, pulses = 4, 0, 4
        else:
            words = [(generator.randrange(64) << 26) | generator.randrange(1 << 26) for _ in range(512)]
            emax = generator.randrange(20, 40)
            flags = generator.choice([0, records.FLAG_CLIPPED, records.FLAG_CLOSED_EARLY])
            echoes = generator.randrange(1, 129)
            tag = generator.randrange(4)
            pulses = 300 if number == 2 else generator.randrange(0, 9)
        fitted = number != 6
        if not fitted:
            flags |= records.FLAG_NOT_FITTED
        sticky = 0
        if number == 2:
            sticky = records.FLAG_TABLE_REFUSED
        if number == 5:
            sticky = records.FLAG_TABLE_REFUSED | records.FLAG_BAD_OPCODE

        # the gate command before period 4 reloads the loop
        gate = number == 4
        if gate:
            tracker.delay = (settings["GATE_HI"] << 12) | settings["GATE_LO"]
            tracker.gain = settings["GAIN_INIT"]
            gate_words += [settings["GATE_HI"], settings["GATE_LO"], settings["GAIN_INIT"]]

        record = records.waveform_record(number, echoes, pulses, flags | sticky, emax, tag, words)
        if number == 0:
            expected = bytes(read_hex(CASES / "ocean" / "records.hex"))
            assert record == expected, "the ocean waveform record differs from tests/cases"
        stream += list(record)

        fit = fit_outcome(generator, status, settings["TAU_REF"]) if fitted else None
        if fitted:
            clipped = bool(flags & records.FLAG_CLIPPED)
            delay, gain, fails = tracker.update(settings, fit.status, fit.tau, emax, clipped)
            stream += list(records.fit_record(number, fit, emax, delay, gain, fails))
            gate_words += [delay >> 12, delay & 0xFFF, gain]

        # header: buffer, fitted, gate, sticky, echoes, flags, emax, tag, pulses
        header = [number & 1, int(fitted), int(gate), sticky, echoes, flags & 7, emax, tag, pulses]
        outcome = [fit.status, fit.steps, fit.tau, fit.sigma, fit.amp, fit.noise] if fitted else [0] * 6
        periods.append(header + outcome + words)

    write_hex(folder / "result_periods.hex", [value for period in periods for value in period], 8)
    write_hex(folder / "result_bytes.hex", stream, 2)
    write_hex(folder / "result_gates.hex", gate_words, 3)
    write_hex(folder / "result_counts.hex", [len(periods), len(stream), len(gate_words)], 8)


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "core"
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20261)
    register_vectors(folder, generator)
    adc_vectors(folder)
    result_vectors(folder, generator)


if __name__ == "__main__":
    main()
