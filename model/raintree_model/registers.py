# Register map

RESET_VALUES = {
    "CTRL": (0x00, 0),
    "NAVG": (0x01, 4),
    "GATE_HI": (0x02, 0),
    "GATE_LO": (0x03, 0),
    "GAIN_INIT": (0x04, 32),
    "TAU_REF": (0x05, 16384),
    "LOOP_K": (0x06, 128),
    "AGC_TARGET": (0x07, 32),
    "SIGMA_INIT": (0x08, 4096),
    "NOISE_START": (0x09, 8),
    "PIVOT_FLOOR": (0x0A, 16),
    "CONV_TAU": (0x0B, 8),
    "CONV_SIGMA": (0x0C, 64),
    "ACQ_FAILS": (0x0D, 4),
    "ACQ_STEP": (0x0E, 1024),
    "TAU_MIN": (0x0F, 2048),
    "TAU_MAX": (0x10, 63488),
    "SIGMA_MIN": (0x11, 512),
    "SIGMA_MAX": (0x12, 63488),
}

CTRL_RUN = 1
CTRL_FIT = 2
CTRL_TRACK = 4


def defaults():
    return {name: value for name, (address, value) in RESET_VALUES.items()}


def address(name):
    return RESET_VALUES[name][0]


def changed(registers):
    """Return (address, value) for every register that differs from reset, by address."""
    pairs = []
    for name, (register_address, reset) in RESET_VALUES.items():
        value = registers[name] & 0xFFFF
        if value != reset:
            pairs.append((register_address, value))
    return sorted(pairs)
