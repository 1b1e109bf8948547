# Synthetic echoes

import math

import numpy


def brown_power(tau, sigma, amplitude, noise, decay=1 / 4096):
    """Expected power of bins 0 to 511 for a Brown waveform with a linear decay."""
    bins = numpy.arange(512)
    edge = numpy.array([0.5 * (1 + math.erf((k - tau) / (sigma * math.sqrt(2)))) for k in bins])
    return noise + amplitude * (1 - decay * bins) * edge


def quantize(values):
    return numpy.clip(numpy.round(values), -2048, 2047).astype(int)


def echoes_from_spectrum(power, count, rms, seed, speckle=True):
    """Deramped echoes whose spectrum follows power, scaled to an rms per component in LSB."""
    generator = numpy.random.default_rng(seed)

    # Scale from the expected power so that every echo has the same gain
    scale = rms / math.sqrt(power.sum() / 512 ** 2 / 2)

    echoes = []
    for _ in range(count):
        if speckle:
            amplitude = numpy.sqrt(power / 2) * (generator.standard_normal(512)
                                                 + 1j * generator.standard_normal(512))
        else:
            amplitude = numpy.sqrt(power) * numpy.exp(2j * math.pi * generator.random(512))
        gate = numpy.fft.ifft(amplitude)[:256] * scale
        echoes.append(list(zip(quantize(gate.real).tolist(), quantize(gate.imag).tolist())))
    return echoes


def hann_response(power):
    """Expected power of the Hann-windowed 256-sample gate, on the 512-bin grid."""
    n = numpy.arange(256)
    window = numpy.sin(numpy.pi * (n + 0.5) / 256) ** 2
    kernel = numpy.abs(numpy.fft.fft(numpy.concatenate([window, numpy.zeros(256)]))) ** 2
    return numpy.real(numpy.fft.ifft(numpy.fft.fft(power) * numpy.fft.fft(kernel))) / 512, window


def clean_echoes(power, count, rms, seed, noise_rms=0.0, iterations=2000):
    """Speckle-free echoes whose windowed spectrum follows the expected one.

    The phases come from an alternating projection between the spectrum
    magnitude and the 256-sample support of the gate.
    """
    generator = numpy.random.default_rng(seed)
    expected, window = hann_response(power)
    magnitude = numpy.sqrt(expected)

    echoes = []
    for _ in range(count):
        spectrum = magnitude * numpy.exp(2j * math.pi * generator.random(512))
        for _ in range(iterations):
            gate = numpy.fft.ifft(spectrum)[:256]
            samples = gate * window / (window * window + 1e-3)
            windowed = numpy.fft.fft(numpy.concatenate([samples * window, numpy.zeros(256)]))
            spectrum = magnitude * numpy.exp(1j * numpy.angle(windowed))

        # Scale every echo of the set by the same expected power
        samples = samples * rms / math.sqrt(numpy.mean(numpy.abs(samples) ** 2) / 2)

        # Give each echo its own receiver noise, drawn only when asked so that other sets keep their echoes
        if noise_rms:
            samples = samples + noise_rms * (generator.standard_normal(256) + 1j * generator.standard_normal(256))
        echoes.append(list(zip(quantize(samples.real).tolist(), quantize(samples.imag).tolist())))
    return echoes


def tone(count, frequency_bin, peak):
    n = numpy.arange(256)
    phase = 2 * math.pi * frequency_bin * n / 512
    echo = list(zip(quantize(peak * numpy.cos(phase)).tolist(), quantize(peak * numpy.sin(phase)).tolist()))
    return [list(echo) for _ in range(count)]


def noise(count, rms, seed):
    generator = numpy.random.default_rng(seed)
    echoes = []
    for _ in range(count):
        real = quantize(rms * generator.standard_normal(256))
        imaginary = quantize(rms * generator.standard_normal(256))
        echoes.append(list(zip(real.tolist(), imaginary.tolist())))
    return echoes
