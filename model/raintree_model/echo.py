# Echo path

MANTISSA_BITS = 26
MANTISSA_LIMIT = 1 << MANTISSA_BITS
EXPONENT_MAX = 63


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def msb(value):
    return value.bit_length() - 1


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def window_samples(samples, twiddle):
    """Windowed sample x[n] of every (I, Q) pair of one echo."""
    windowed = []
    for n, (i_sample, q_sample) in enumerate(samples):
        weight = twiddle[n] >> 16
        windowed.append(((i_sample * weight) >> 12, (q_sample * weight) >> 12))
    return windowed


def twiddle_factor(t, twiddle):
    def cos_entry(address):
        return twiddle[address] & 0xFFFF

    if t <= 128:
        return cos_entry(t), cos_entry(128 - t)
    return -cos_entry(256 - t), cos_entry(t - 128)


def stage_shift(positions):
    largest = 0
    for real, imaginary in positions:
        largest = max(largest, abs(real), abs(imaginary))
    if largest >= 16384:
        return 2
    if largest >= 8192:
        return 1
    return 0


def fft(samples, twiddle):
    """Return the 512 bins, the block exponent and the shift of each stage 2 to 9."""
    windowed = window_samples(samples, twiddle)

    # Stage 1: both outputs equal the bit-reversed sample
    positions = [None] * 512
    for j in range(256):
        value = windowed[reverse_bits(j, 8)]
        positions[2 * j] = value
        positions[2 * j + 1] = value

    shifts = []
    for stage in range(2, 10):
        shift = stage_shift(positions)
        shifts.append(shift)
        span = 1 << (stage - 1)
        for butterfly in range(256):
            group = butterfly >> (stage - 1)
            index = butterfly % span
            p = 2 * span * group + index
            q = p + span
            c, sn = twiddle_factor(index * 256 // span, twiddle)
            ar, ai = positions[p]
            br, bi = positions[q]
            tr = (br * c + bi * sn) >> 16
            ti = (bi * c - br * sn) >> 16
            positions[p] = (saturate((ar + tr) >> shift, 16), saturate((ai + ti) >> shift, 16))
            positions[q] = (saturate((ar - tr) >> shift, 16), saturate((ai - ti) >> shift, 16))

    return positions, sum(shifts), shifts


def pack(exponent, mantissa):
    return (exponent << MANTISSA_BITS) | mantissa


def unpack(word):
    return word >> MANTISSA_BITS, word & (MANTISSA_LIMIT - 1)


def power_word(real, imaginary, exponent):
    value = (real * real + imaginary * imaginary) << (2 * exponent)
    if value < MANTISSA_LIMIT:
        return pack(0, value)
    shift = msb(value) - (MANTISSA_BITS - 1)
    return pack(shift, value >> shift)


def float_add(first, second):
    first_exponent, first_mantissa = unpack(first)
    second_exponent, second_mantissa = unpack(second)
    if first_exponent >= second_exponent:
        big_exponent, big_mantissa, small_exponent, small_mantissa = (
            first_exponent, first_mantissa, second_exponent, second_mantissa)
    else:
        big_exponent, big_mantissa, small_exponent, small_mantissa = (
            second_exponent, second_mantissa, first_exponent, first_mantissa)

    difference = big_exponent - small_exponent
    total = big_mantissa + (small_mantissa >> difference if difference < MANTISSA_BITS else 0)
    exponent = big_exponent
    if total >= MANTISSA_LIMIT:
        total >>= 1
        exponent += 1
    if exponent > EXPONENT_MAX:
        total = MANTISSA_LIMIT - 1
        exponent = EXPONENT_MAX
    return pack(exponent, total)


def clipped(samples):
    return any(value in (-2048, 2047) for pair in samples for value in pair)


def transform(samples, twiddle):
    """Power words, block exponent and clip flag of one echo."""
    bins, exponent, shifts = fft(samples, twiddle)
    powers = [power_word(real, imaginary, exponent) for real, imaginary in bins]
    return powers, exponent, clipped(samples)


class Period:
    """Waveform buffer of one averaging period, as the detector fills it."""

    def __init__(self):
        self.words = None
        self.emax = 0
        self.clipped = False
        self.echoes = 0
        self.exponents = []

    def add(self, powers, exponent, clip):
        self.exponents.append(exponent)
        self.clipped = self.clipped or clip

        # Write the first echo, add the rest
        if self.words is None:
            self.words = list(powers)
        else:
            self.words = [float_add(old, new) for old, new in zip(self.words, powers)]

        self.emax = max(self.emax, max(word >> MANTISSA_BITS for word in self.words))
        self.echoes += 1

    def add_echo(self, samples, twiddle):
        self.add(*transform(samples, twiddle))
