# =============================================================================
# sof.py : SOF correlation, differential sum, threshold and CORDIC
# =============================================================================

from dataclasses import dataclass

import numpy as np

from . import params, tables

SEGMENT_SAMPLES = 2 * params.SEGMENT_SYMBOLS
CANDIDATE_START = 2048


def rnd(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def delayed(values, lag):
    """values(t - lag) with zeros before the start."""
    out = np.zeros_like(values)
    if lag < len(values):
        out[lag:] = values[:len(values) - lag]
    return out


@dataclass
class SofTrace:
    c_i: np.ndarray
    c_q: np.ndarray
    pr_i: np.ndarray        # stored 18-bit products
    pr_q: np.ndarray
    sum_i: np.ndarray       # Pr, 18-bit operand
    sum_q: np.ndarray
    metric: np.ndarray      # M, 36 bits
    power: np.ndarray       # W
    level: np.ndarray       # A


def base_and_cover():
    base, cover = tables.load_sof()
    return base, cover


def correlate(z_i, z_q, base):
    """c(t) = sum_m conj(base(m) j^m) z(t - 62 + 2m)."""
    c_i = np.zeros(len(z_i), dtype=np.int64)
    c_q = np.zeros(len(z_i), dtype=np.int64)
    span = 2 * (params.SEGMENT_SYMBOLS - 1)
    for m, bit in enumerate(base):
        lag = span - 2 * m
        a = delayed(z_i, lag)
        b = delayed(z_q, lag)
        # multiply by bit * (-j)^m
        turn = m % 4
        if turn == 0:
            re, im = a, b
        elif turn == 1:
            re, im = b, -a
        elif turn == 2:
            re, im = -a, -b
        else:
            re, im = -b, a
        c_i += bit * re
        c_q += bit * im
    return c_i, c_q


def sof_trace(z_i, z_q):
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    base, cover = base_and_cover()
    c_i, c_q = correlate(z_i, z_q, base)

    # Differential products of segments 64 samples apart
    a = rnd(c_i, params.CORR_SHIFT)
    b = rnd(c_q, params.CORR_SHIFT)
    c = delayed(a, SEGMENT_SAMPLES)
    d = delayed(b, SEGMENT_SAMPLES)
    pr_i = rnd(a * c + b * d, params.PRODUCT_SHIFT)
    pr_q = rnd(b * c - a * d, params.PRODUCT_SHIFT)

    # Sum under the cover signs
    sum_i = np.zeros(len(z_i), dtype=np.int64)
    sum_q = np.zeros(len(z_i), dtype=np.int64)
    for s in range(1, params.SEGMENTS):
        sign = cover[s] * cover[s - 1]
        lag = SEGMENT_SAMPLES * (params.SEGMENTS - 1 - s)
        sum_i += sign * delayed(pr_i, lag)
        sum_q += sign * delayed(pr_q, lag)
    limit = 1 << (params.SUM_OPERAND_BITS - 1)
    sum_i = np.clip(rnd(sum_i, params.SUM_SHIFT), -limit, limit - 1)
    sum_q = np.clip(rnd(sum_q, params.SUM_SHIFT), -limit, limit - 1)
    metric = sum_i * sum_i + sum_q * sum_q

    # Running power over 1,024 samples
    energy = z_i * z_i + z_q * z_q
    total = np.cumsum(energy)
    power = total - delayed(total, params.POWER_SPAN)
    level = rnd(power, params.POWER_SHIFT)
    return SofTrace(c_i=c_i, c_q=c_q, pr_i=pr_i, pr_q=pr_q, sum_i=sum_i, sum_q=sum_q,
                    metric=metric, power=power, level=level)


def threshold(level, eta):
    return rnd(level * level * eta, params.THRESHOLD_SHIFT)


def peak_positions(metric, level, eta):
    """Positions that pass the threshold with eta and the peak test."""
    count = len(metric)
    if count < CANDIDATE_START + 3:
        return np.zeros(0, dtype=np.int64)
    t = np.arange(CANDIDATE_START, count - 2)
    m = metric[t]
    keep = ((m >= threshold(level[t], eta)) & (m > metric[t - 1]) & (m > metric[t - 2])
            & (m >= metric[t + 1]) & (m >= metric[t + 2]))
    return t[keep]


# -----------------------------------------------------------------------------
# Coarse frequency
# -----------------------------------------------------------------------------

def cordic(x, y):
    """Angle of (x, y) in turns * 2^20, 16 vectoring iterations."""
    x = int(x)
    y = int(y)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << (params.CORDIC_ANGLE_BITS - 1)
    for i in range(params.CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + params.CORDIC_ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - params.CORDIC_ATAN[i]
    return angle


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coarse_frequency(x, y):
    """theta (16 bits, signed) and omega0 (24 bits, unsigned field)."""
    angle = cordic(x, y)
    theta = wrap((angle + (1 << 3)) >> 4, params.ANGLE_BITS)
    omega0 = (8 * theta) & ((1 << params.FREQ_BITS) - 1)
    return theta, omega0
