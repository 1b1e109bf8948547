# Table contents

import math


def round_half_up(value):
    return math.floor(value + 0.5)


def cosine():
    return [min(65535, round_half_up(65536 * math.cos(2 * math.pi * m / 512))) for m in range(129)]


def hann():
    return [min(65535, round_half_up(65536 * math.sin(math.pi * (n + 0.5) / 256) ** 2)) for n in range(256)]


def hamming():
    return [min(65535, round_half_up(65536 * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 0.5) / 256))))
            for n in range(256)]


def twiddle_words(window):
    # Leave bits 15:0 zero above address 128, where no cosine is read
    cos_table = cosine()
    return [(window[n] << 16) | (cos_table[n] if n <= 128 else 0) for n in range(256)]


def erf_words():
    words = []
    for i in range(512):
        u = (i - 256) / 32 + 1 / 64
        cdf = 0.5 * (1 + math.erf(u / math.sqrt(2)))
        density = math.exp(-u * u / 2) / math.sqrt(2 * math.pi)
        words.append((min(65535, round_half_up(65536 * cdf)) << 16) | round_half_up(65536 * density))
    return words


def decay_words():
    # 1/4096 a bin is 8 in Q1.15
    return [32768 - 8 * k for k in range(512)]


RECIP = [(2 * 2 ** 24 + 257 + 2 * x) // (2 * (257 + 2 * x)) for x in range(128)]
