# Retracker

from dataclasses import dataclass, field

from .echo import MANTISSA_BITS, msb, saturate
from .tables import RECIP

STATUS_CONVERGED = 0
STATUS_PIVOT = 1
STATUS_BOUNDS = 2
STATUS_STEPS = 3
MAX_STEPS = 10


@dataclass
class FitResult:
    status: int
    steps: int
    tau: int
    sigma: int
    amp: int
    noise: int
    tau0: int = 0
    kedge: int = 0
    peak: int = 0
    pivot: int = 0
    trace: list = field(default_factory=list)


def normalize(words, emax):
    bins = []
    for word in words:
        exponent = word >> MANTISSA_BITS
        mantissa = word & ((1 << MANTISSA_BITS) - 1)
        shift = emax - exponent + 11
        bins.append(mantissa >> shift if shift < MANTISSA_BITS else 0)
    return bins


def initial_estimate(bins, noise_start):
    peak = max(bins)
    noise = sum(bins[noise_start:noise_start + 32]) >> 5

    # Largest rise between adjacent 8-bin windows, first one wins
    rises = [sum(bins[k - 7:k + 1]) - sum(bins[k - 15:k - 7]) for k in range(15, 512)]
    kedge = 15 + rises.index(max(rises))

    amp = peak - noise if peak > noise else 0
    return peak, noise, kedge, (2 * kedge - 15) << 6, amp


def accumulate(bins, amp, tau, sigma, noise, erf_table, decay_table):
    """Fisher matrix F (00, 01, 02, 11, 12, 22) and score G of one pass."""
    inverse_sigma = (1 << 24) // sigma
    fisher = [0] * 6
    score = [0] * 3
    for k, observed in enumerate(bins):
        dk = 128 * k - tau
        p = dk * inverse_sigma
        index = min(511, max(0, (p >> 15) + 256))
        uq = saturate(p >> 8, 16)
        cdf = erf_table[index] >> 16
        density = erf_table[index] & 0xFFFF

        ad = (amp * decay_table[k]) >> 15
        g0 = (ad * cdf) >> 16
        model = noise + g0
        gphi = (ad * density) >> 16
        g1 = -gphi
        g2 = -((gphi * uq) >> 12)

        # Divide by the model through the reciprocal table
        floor_model = max(model, 256)
        b = msb(floor_model)
        reciprocal = RECIP[(floor_model >> (b - 7)) & 127]
        f = [saturate((g * reciprocal) >> b, 24) >> 8 for g in (g0, g1, g2)]
        error = saturate(((observed - model) * reciprocal) >> b, 26)

        fisher[0] += f[0] * f[0]
        fisher[1] += f[0] * f[1]
        fisher[2] += f[0] * f[2]
        fisher[3] += f[1] * f[1]
        fisher[4] += f[1] * f[2]
        fisher[5] += f[2] * f[2]
        for i in range(3):
            score[i] += (error * f[i]) >> 8
    return fisher, score


def mul(a, b):
    return saturate((a * b) >> 16, 32)


def div(a, b):
    quotient = (abs(a) << 16) // b
    return saturate(-quotient if a < 0 else quotient, 32)


def factor(fisher, pivot_floor):
    """LDL factors of F, and the number of the first pivot below the floor (0 when none is)."""
    f00, f01, f02, f11, f12, f22 = (saturate(value, 32) for value in fisher)

    # A pivot of zero or less also fails, because the divisions need a positive pivot
    floor = max(pivot_floor, 1)

    d0 = f00
    if d0 < floor:
        return 1, None
    l10 = div(f01, d0)
    l20 = div(f02, d0)
    d1 = saturate(f11 - mul(l10, f01), 32)
    if d1 < floor:
        return 2, None
    t = saturate(f12 - mul(l20, f01), 32)
    l21 = div(t, d1)
    d2 = saturate(f22 - mul(l20, f02) - mul(l21, t), 32)
    if d2 < floor:
        return 3, None
    return 0, (d0, d1, d2, l10, l20, l21)


def solve(fisher, score, pivot_floor):
    """Solve F x = G by LDL, or return None when a pivot is below the floor."""
    pivot, factors = factor(fisher, pivot_floor)
    if pivot:
        return None
    d0, d1, d2, l10, l20, l21 = factors
    g0, g1, g2 = (saturate(value, 32) for value in score)

    y0 = g0
    y1 = saturate(g1 - mul(l10, y0), 32)
    y2 = saturate(g2 - mul(l20, y0) - mul(l21, y1), 32)
    x2 = div(y2, d2)
    x1 = saturate(div(y1, d1) - mul(l21, x2), 32)
    x0 = saturate(div(y0, d0) - mul(l10, x1) - mul(l20, x2), 32)
    return [min(32768, max(-32768, x)) for x in (x0, x1, x2)]


def newton_step(bins, amp, tau, sigma, noise, registers, erf_table, decay_table):
    """One step: the status that ends the fit here (or None), the parameters it reports and the solution."""
    fisher, score = accumulate(bins, amp, tau, sigma, noise, erf_table, decay_table)
    solution = solve(fisher, score, registers["PIVOT_FLOOR"])
    if solution is None:
        return STATUS_PIVOT, (amp, tau, sigma), solution
    x0, x1, x2 = solution

    new_amp = amp + ((amp * x0) >> 16)
    new_tau = tau + ((sigma * x1) >> 20)
    new_sigma = sigma + ((sigma * x2) >> 16)

    # Check the bounds ahead of convergence, and keep the parameters before the step
    sigma_low = max(registers["SIGMA_MIN"], 512)
    if not (1 <= new_amp <= 65535
            and registers["TAU_MIN"] <= new_tau <= registers["TAU_MAX"]
            and sigma_low <= new_sigma <= registers["SIGMA_MAX"]):
        return STATUS_BOUNDS, (amp, tau, sigma), solution

    converged = (abs(new_tau - tau) <= registers["CONV_TAU"]
                 and abs(new_sigma - sigma) <= registers["CONV_SIGMA"]
                 and abs(new_amp - amp) <= amp >> 8)
    return (STATUS_CONVERGED if converged else None), (new_amp, new_tau, new_sigma), solution


def fit(words, emax, registers, erf_table, decay_table):
    bins = normalize(words, emax)
    peak, noise, kedge, tau, amp = initial_estimate(bins, registers["NOISE_START"])
    sigma = registers["SIGMA_INIT"]
    result = FitResult(STATUS_STEPS, MAX_STEPS, tau, sigma, amp, noise, tau0=tau, kedge=kedge, peak=peak)

    for step in range(1, MAX_STEPS + 1):
        status, parameters, solution = newton_step(bins, amp, tau, sigma, noise, registers, erf_table, decay_table)
        result.trace.append((amp, tau, sigma, solution))
        amp, tau, sigma = parameters
        if status is not None:
            result.status, result.steps = status, step
            if status == STATUS_PIVOT:
                fisher, _ = accumulate(bins, amp, tau, sigma, noise, erf_table, decay_table)
                result.pivot, _ = factor(fisher, registers["PIVOT_FLOOR"])
            break

    result.amp, result.tau, result.sigma = amp, tau, sigma
    return result


# Fit length at the partition's ports, from the cycle that takes fit_start to fit_done. The first step
# reads its first bin FIRST_STEP_READ cycles plus the waveform read latency after the start, each step
# then takes STEP_CYCLES, and the last one skips the 32 cycles that prepare the next pass. A solve that
# stops at a pivot ends earlier by the operations it leaves out.
FIRST_STEP_READ = 1064
STEP_CYCLES = {2: 1253, 3: 913, 4: 743}
PREPARE_CYCLES = 32
PIVOT_SAVING = {0: 0, 1: 165, 2: 128, 3: 66}
CHIP_READ_LATENCY = 3


def fit_cycles(result, lanes=2, read_latency=CHIP_READ_LATENCY):
    return (FIRST_STEP_READ + read_latency + result.steps * STEP_CYCLES[lanes] - PREPARE_CYCLES
            - PIVOT_SAVING[result.pivot])
