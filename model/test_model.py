# Reference model checks

import math
import random

import numpy
import pytest

import gen_cases
from raintree_model import echo, records, registers, retrack, tables, track


@pytest.fixture(scope="module")
def twiddle():
    return tables.twiddle_words(tables.hann())


@pytest.fixture(scope="module")
def fit_tables():
    return tables.erf_words(), tables.decay_words()


def fit_period(echoes, settings, twiddle, fit_tables):
    period = echo.Period()
    for samples in echoes:
        period.add_echo(samples, twiddle)
    return period, retrack.fit(period.words, period.emax, settings, *fit_tables)


def test_tone_bin_and_exponent(twiddle):
    # Stage 2 shifts by 2 (x about 24000), stage 3 by 0 (about 6000) and stages 4 to 9 by 1
    # each, because the coherent sum doubles every stage from 12000
    samples = [(round(1500 * math.cos(2 * math.pi * 64 * n / 512)),
                round(1500 * math.sin(2 * math.pi * 64 * n / 512))) for n in range(256)]
    bins, exponent, shifts = echo.fft(samples, twiddle)
    powers = [real * real + imaginary * imaginary for real, imaginary in bins]
    peak_bin = max(range(512), key=lambda k: powers[k])
    print(f"peak bin {peak_bin}, shifts {shifts}, block exponent {exponent}")
    assert peak_bin == 64
    assert shifts == [2, 0, 1, 1, 1, 1, 1, 1]
    assert exponent == 8
    assert abs(math.sqrt(powers[64]) - 12000) < 120


def test_fft_matches_numpy(twiddle):
    for samples in gen_cases.ocean_echoes()[:4]:
        bins, exponent, shifts = echo.fft(samples, twiddle)
        windowed = [complex(real, imaginary) for real, imaginary in echo.window_samples(samples, twiddle)]
        reference = numpy.fft.fft(numpy.array(windowed + [0] * 256))
        result = numpy.array([complex(real, imaginary) for real, imaginary in bins]) * 2 ** exponent
        error = numpy.abs(result - reference).max() / numpy.abs(reference).max()
        print(f"block exponent {exponent}, largest error {error:.1e} of the peak")
        assert error < 0.01


def test_float_add_commutes_and_saturates():
    generator = random.Random(3)
    for _ in range(2000):
        first = echo.pack(generator.randrange(64), generator.randrange(1 << 25, 1 << 26))
        second = echo.pack(generator.randrange(64), generator.randrange(1 << 25, 1 << 26))
        assert echo.float_add(first, second) == echo.float_add(second, first)
    largest = echo.pack(63, (1 << 26) - 1)
    print(f"largest + largest = {echo.float_add(largest, largest):08x}")
    assert echo.float_add(largest, largest) == largest
    assert echo.float_add(echo.pack(63, 1 << 25), echo.pack(63, 1 << 25)) == largest
    assert echo.float_add(echo.pack(0, (1 << 26) - 1), echo.pack(0, 1)) == echo.pack(1, 1 << 25)


def test_clean_brown_fit_converges(twiddle, fit_tables):
    period, fit = fit_period(gen_cases.clean_echoes(), registers.defaults(), twiddle, fit_tables)
    print(f"status {fit.status}, steps {fit.steps}, epoch {fit.tau / 128:.2f} bins, width {fit.sigma / 2048:.2f} bins")
    assert fit.status == retrack.STATUS_CONVERGED
    assert fit.steps <= 10
    assert abs(fit.tau / 128 - 200.3) < 0.5


def test_zero_waveform_fails_in_step_one(twiddle, fit_tables):
    period, fit = fit_period(gen_cases.zero_echoes(), registers.defaults(), twiddle, fit_tables)
    print(f"emax {period.emax}, status {fit.status}, steps {fit.steps}")
    assert period.emax == 0
    assert (fit.status, fit.steps, fit.amp, fit.noise) == (retrack.STATUS_PIVOT, 1, 0, 0)

    # A pivot failure reports the parameters that entered the step
    assert (fit.tau, fit.sigma) == ((2 * 15 - 15) << 6, registers.defaults()["SIGMA_INIT"])


@pytest.mark.xfail(strict=True, reason="at four looks the 8-bin edge estimate falls on speckle, "
                                       "so 0 of 4 periods converge (2 of the 13 groups of four)")
def test_ocean_periods_converge(twiddle, fit_tables):
    echoes = gen_cases.ocean_echoes()
    results = []
    for start in range(0, 16, 4):
        period, fit = fit_period(echoes[start:start + 4], registers.defaults(), twiddle, fit_tables)
        print(f"period at echo {start}: status {fit.status}, steps {fit.steps}, epoch {fit.tau / 128:.2f} bins")
        results.append((fit.status, round(fit.tau / 128)))
    assert all(status == retrack.STATUS_CONVERGED and abs(epoch - 200) <= 2 for status, epoch in results)


@pytest.mark.parametrize("seed", range(8, 24))
def test_clean_fit_converges_for_any_seed(seed, twiddle, fit_tables):
    power = gen_cases.synth.brown_power(tau=200.3, sigma=3.0, amplitude=1.0, noise=0.05)
    echoes = gen_cases.synth.clean_echoes(power, count=4, rms=350, seed=seed)
    period, fit = fit_period(echoes, registers.defaults(), twiddle, fit_tables)
    print(f"seed {seed}: status {fit.status}, steps {fit.steps}, epoch {fit.tau / 128:.2f} bins")
    assert fit.status == retrack.STATUS_CONVERGED


def test_clean16_every_group_converges(twiddle, fit_tables):
    echoes = gen_cases.clean16_echoes()
    largest = max(abs(value) for samples in echoes for pair in samples for value in pair)
    print(f"largest sample {largest}")
    assert largest < 2047

    transforms = [echo.transform(samples, twiddle) for samples in echoes]
    steps = []
    for start in range(13):
        period = echo.Period()
        for transformed in transforms[start:start + 4]:
            period.add(*transformed)
        fit = retrack.fit(period.words, period.emax, registers.defaults(), *fit_tables)
        print(f"group at echo {start}: status {fit.status}, steps {fit.steps}, epoch {fit.tau / 128:.2f} bins,"
              f" width {fit.sigma / 2048:.2f} bins")
        assert fit.status == retrack.STATUS_CONVERGED
        assert abs(fit.tau / 128 - 200.3) < 0.5 and abs(fit.sigma / 2048 - 3.0) < 0.5
        steps.append(fit.steps)
    print(f"13 of 13 converged in {min(steps)} to {max(steps)} steps")


def test_leading_edge_between_windows():
    # A step from 1000 to 3000 between bins 99 and 100 gives the largest window rise at k = 107
    bins = [1000] * 100 + [3000] * 412
    peak, noise, kedge, tau0, amp = retrack.initial_estimate(bins, 8)
    print(f"kedge {kedge}, tau0 {tau0} ({tau0 / 128} bins), amp {amp}")
    assert (peak, noise, kedge, amp) == (3000, 1000, 107, 2000)
    assert tau0 == 12736

    # The first of equal rises wins
    bins = [0] * 50 + [500] * 50 + [1000] * 412
    assert retrack.initial_estimate(bins, 8)[2] == 57


def test_normalized_peak_has_headroom(twiddle):
    for name in ("clean_echoes", "ocean_echoes", "tone_echoes"):
        period = echo.Period()
        for samples in getattr(gen_cases, name)()[:4]:
            period.add_echo(samples, twiddle)
        peak = max(retrack.normalize(period.words, period.emax))
        print(f"{name}: emax {period.emax}, normalized peak {peak}")
        assert period.emax > 0
        assert 16384 <= peak <= 32767


def test_bounds_checked_before_convergence(twiddle, fit_tables):
    period = echo.Period()
    for samples in gen_cases.clean_echoes():
        period.add_echo(samples, twiddle)
    bins = retrack.normalize(period.words, period.emax)
    settings = registers.defaults()
    fit = retrack.fit(period.words, period.emax, settings, *fit_tables)
    amp, tau, sigma, _ = fit.trace[-1]
    noise = fit.noise
    print(f"last step enters with amp {amp}, tau {tau}, sigma {sigma} and ends at {fit.amp}, {fit.tau}, {fit.sigma}")
    assert fit.status == retrack.STATUS_CONVERGED

    # Put the converged epoch just outside the bound
    bounded = dict(settings)
    if fit.tau > tau:
        bounded["TAU_MAX"] = fit.tau - 1
    else:
        bounded["TAU_MIN"] = fit.tau + 1
    status, parameters, _ = retrack.newton_step(bins, amp, tau, sigma, noise, bounded, *fit_tables)
    print(f"with the epoch bounded: status {status}, parameters {parameters}")
    assert status == retrack.STATUS_BOUNDS
    assert parameters == (amp, tau, sigma)

    # The same for the width
    bounded = dict(settings)
    if fit.sigma > sigma:
        bounded["SIGMA_MAX"] = fit.sigma - 1
    else:
        bounded["SIGMA_MIN"] = fit.sigma + 1
    status, parameters, _ = retrack.newton_step(bins, amp, tau, sigma, noise, bounded, *fit_tables)
    print(f"with the width bounded: status {status}, parameters {parameters}")
    assert status == retrack.STATUS_BOUNDS
    assert parameters == (amp, tau, sigma)


def test_failed_fits_step_the_gate():
    settings = registers.defaults()
    settings["ACQ_FAILS"] = 2
    tracker = track.Tracker(settings)

    # Clipping lowers the gain even when the exponent is low
    assert tracker.update(settings, retrack.STATUS_BOUNDS, 0, 10, True) == (0, 30, 1)

    # The record reports the count that reaches ACQ_FAILS, then the gate steps and the count restarts
    assert tracker.update(settings, retrack.STATUS_STEPS, 0, 10, False) == (1024, 32, 2)
    assert tracker.update(settings, retrack.STATUS_PIVOT, 0, 32, False) == (1024, 32, 1)
    print(f"delay {tracker.delay}, gain {tracker.gain}, failed fits {tracker.fails}")


def test_twiddle_table_above_128():
    words = tables.twiddle_words(tables.hann())
    print(f"C[0] {words[0] & 0xFFFF}, C[128] {words[128] & 0xFFFF}, w[127] {words[127] >> 16}")
    assert words[0] & 0xFFFF == 65535
    assert words[128] & 0xFFFF == 0
    assert all(word & 0xFFFF == 0 for word in words[129:])
    assert all(words[n] >> 16 == words[255 - n] >> 16 for n in range(128))


def test_record_framing_and_loop_update():
    words = [echo.pack(3, (1 << 25) + k) for k in range(512)]
    waveform = records.waveform_record(0, 4, 4, 0, 3, 0, words)
    print(f"waveform record {len(waveform)} bytes, header {waveform[:10].hex()}")
    assert len(waveform) == 2058
    assert waveform[:10] == bytes([0xA5, 0x57, 0, 0, 4, 4, 0, 3, 0, 0])
    assert waveform[10:14] == words[0].to_bytes(4, "big")

    settings = registers.defaults()
    tracker = track.Tracker(settings)
    fit = retrack.FitResult(status=0, steps=3, tau=16384 + 256, sigma=6000, amp=30000, noise=1500)
    delay, gain, fails = tracker.update(settings, fit.status, fit.tau, 20, False)
    assert (delay, gain, fails) == (128, 33, 0)
    fit_bytes = records.fit_record(1, fit, 20, delay, gain, fails)
    print(f"fit record {fit_bytes.hex()}")
    assert len(fit_bytes) == 20
    assert fit_bytes[4] == 0x30 and fit_bytes[14:17] == bytes([0, 0, 128])


def test_fit_cycles(twiddle, fit_tables):
    # Figures of the retrack unit bench on the RTL, at a waveform read latency of 3 unless given
    measured = [
        (dict(status=0, steps=4), 2, 3, 6047),
        (dict(status=0, steps=4), 2, 1, 6045),
        (dict(status=0, steps=4), 2, 7, 6051),
        (dict(status=3, steps=10), 2, 3, 13565),
        (dict(status=2, steps=1), 2, 3, 2288),
        (dict(status=1, steps=1, pivot=1), 2, 3, 2123),
        (dict(status=1, steps=1, pivot=2), 2, 3, 2160),
        (dict(status=1, steps=4, pivot=3), 2, 3, 5981),
        (dict(status=3, steps=10), 3, 3, 10165),
        (dict(status=3, steps=10), 4, 3, 8465),
    ]
    for fields, lanes, latency, cycles in measured:
        fit = retrack.FitResult(tau=0, sigma=0, amp=0, noise=0, **fields)
        print(f"{fields}, LANES {lanes}, latency {latency}: {retrack.fit_cycles(fit, lanes, latency)} cycles")
        assert retrack.fit_cycles(fit, lanes, latency) == cycles

    # the model names the pivot that stopped the solve
    settings = registers.defaults()
    _, zero = fit_period(gen_cases.zero_echoes(), settings, twiddle, fit_tables)
    settings["SIGMA_INIT"] = 600
    settings["PIVOT_FLOOR"] = 60000
    _, slow = fit_period(gen_cases.slow_echoes(), settings, twiddle, fit_tables)
    print(f"zero: status {zero.status} pivot {zero.pivot}, slow with a floor of 60000: status {slow.status} pivot {slow.pivot}")
    assert (zero.status, zero.steps, zero.pivot) == (retrack.STATUS_PIVOT, 1, 1)
    assert (slow.status, slow.steps, slow.pivot) == (retrack.STATUS_PIVOT, 1, 2)
    assert retrack.fit_cycles(slow) == 2160
