# Range and gain loop

from .retrack import STATUS_CONVERGED


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Tracker:
    def __init__(self, registers):
        self.delay = ((registers["GATE_HI"] & 0xFFF) << 12) | (registers["GATE_LO"] & 0xFFF)
        self.gain = registers["GAIN_INIT"] & 0x3F
        self.fails = 0

    def update(self, registers, status, epoch, exponent, clipped):
        """Apply one fit and return (delay, gain, failed fits reported in the record)."""
        if status == STATUS_CONVERGED:
            offset = ((epoch - registers["TAU_REF"]) * registers["LOOP_K"]) >> 8
            self.delay = (self.delay + offset) % (1 << 24)
            if exponent > registers["AGC_TARGET"]:
                self.gain = max(0, self.gain - 1)
            elif exponent < registers["AGC_TARGET"]:
                self.gain = min(63, self.gain + 1)
            self.fails = 0
            return self.delay, self.gain, 0

        # Clipping takes precedence over a low exponent
        if clipped:
            self.gain = max(0, self.gain - 2)
        elif exponent < registers["AGC_TARGET"]:
            self.gain = min(63, self.gain + 2)

        self.fails += 1
        reported = self.fails
        if self.fails >= registers["ACQ_FAILS"]:
            self.delay = (self.delay + to_signed16(registers["ACQ_STEP"])) % (1 << 24)
            self.fails = 0
        return self.delay, self.gain, reported
