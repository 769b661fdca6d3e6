# =============================================================================
# test_sof.py : SOF correlation, differential sum, threshold and CORDIC
# =============================================================================

import math

import numpy as np

from acq import signal, sof, tables


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def direct_sum(z, t, base, cover):
    """P(t), M(t) by complex arithmetic, one position at a time."""

    def at(index):
        return z[index] if index >= 0 else 0

    def corr(position):
        total = 0
        for m in range(32):
            total += base[m] * (-1j) ** (m % 4) * at(position - 62 + 2 * m)
        return complex(rnd(int(round(total.real)), 2), rnd(int(round(total.imag)), 2))

    def product(position):
        p = corr(position) * corr(position - 64).conjugate()
        return complex(rnd(int(round(p.real)), 8), rnd(int(round(p.imag)), 8))

    total = 0
    for s in range(1, 16):
        total += cover[s] * cover[s - 1] * product(t - 64 * (15 - s))
    pr_i = max(-(1 << 17), min((1 << 17) - 1, rnd(int(round(total.real)), 2)))
    pr_q = max(-(1 << 17), min((1 << 17) - 1, rnd(int(round(total.imag)), 2)))
    return pr_i, pr_q, pr_i * pr_i + pr_q * pr_q


def header_stream(omega, amplitude=60, noise=20, seed=3):
    rng = np.random.default_rng(seed)
    symbols = signal.header_symbols(4)
    z = np.zeros(6000, dtype=complex)
    start = 2500
    turn = np.exp(2j * np.pi * omega * np.arange(1024))
    z[start:start + 2048:2] = amplitude * symbols * turn
    z += noise * (rng.standard_normal(6000) + 1j * rng.standard_normal(6000))
    z_i = np.clip(np.round(z.real), -256, 255).astype(np.int64)
    z_q = np.clip(np.round(z.imag), -256, 255).astype(np.int64)
    return z_i, z_q, start + 1022


def test_differential_sum_against_direct():
    z_i, z_q, peak = header_stream(0.0013)
    trace = sof.sof_trace(z_i, z_q)
    base, cover = tables.load_sof()
    z = z_i + 1j * z_q
    for t in (peak - 64, peak - 1, peak, peak + 1, 3100, 4400):
        pr_i, pr_q, metric = direct_sum(z, t, base, cover)
        assert (int(trace.sum_i[t]), int(trace.sum_q[t]), int(trace.metric[t])) == (pr_i, pr_q, metric)


def test_peak_and_frequency():
    omega = 0.0013
    z_i, z_q, peak = header_stream(omega)
    trace = sof.sof_trace(z_i, z_q)
    found = sof.peak_positions(trace.metric, trace.level, 700)
    assert peak in found.tolist()
    theta, omega0 = sof.coarse_frequency(trace.sum_i[peak], trace.sum_q[peak])
    assert abs(omega0 / 2 ** 24 - omega) < 0.0002


def test_power_and_threshold():
    rng = np.random.default_rng(4)
    z_i = rng.integers(-256, 256, size=3000)
    z_q = rng.integers(-256, 256, size=3000)
    trace = sof.sof_trace(z_i, z_q)
    t = 2500
    power = int(np.sum(z_i[t - 1023:t + 1] ** 2 + z_q[t - 1023:t + 1] ** 2))
    assert int(trace.power[t]) == power
    level = rnd(power, 10)
    assert int(trace.level[t]) == level
    assert int(sof.threshold(np.int64(level), 700)) == rnd(level * level * 700, 20)


def old_threshold(level, eta):
    return rnd(level * eta, 20) * level


def step_faults(threshold, levels, etas):
    """Steps of eta that move Thr by other than floor or ceil of A^2 / 2^20."""
    faults = []
    for level in levels:
        low = (level * level) >> 20
        high = -((-level * level) >> 20)
        for eta in etas:
            step = int(threshold(np.int64(level), eta + 1)) - int(threshold(np.int64(level), eta))
            if step < max(low, 1 if level >= 1024 else 0) or step > high:
                faults.append((level, eta, step))
    return faults


def test_threshold_step():
    levels = [1024, 1448, 3000, 3700, 4095, 4096, 4500, 8191, 65535, 131072]
    etas = list(range(990, 1030)) + [1, 2, 255, 256, 65533, 65534, 131068, 131069]
    assert step_faults(sof.threshold, levels, etas) == []

    # the earlier arithmetic fails the same check
    assert step_faults(old_threshold, levels, etas) != []

    # exact at the AGC target
    for eta in (1, 999, 1000, 1001, 65535, 131070):
        assert int(sof.threshold(np.int64(4096), eta)) == 16 * eta


def test_threshold_range():
    rng = np.random.default_rng(6)
    levels = np.concatenate([rng.integers(0, 1 << 17, size=2000), [0, 1, 22, 23, 1 << 17]])
    etas = np.concatenate([rng.integers(0, 1 << 17, size=2000), [0, 1, 1000, 2000, 131070]])
    got = sof.threshold(levels.astype(np.int64), etas.astype(np.int64))
    for level, eta, value in zip(levels, etas, got):
        assert int(value) == (int(level) ** 2 * int(eta) + (1 << 19)) >> 20
    assert int(sof.threshold(np.int64(1 << 17), 131070)) < 1 << 32

    # zero only where A^2 eta < 2^19
    assert int(sof.threshold(np.int64(22), 1000)) == 0
    assert int(sof.threshold(np.int64(23), 1000)) == 1
    assert int(sof.threshold(np.int64(523), 1000)) == 261


def cordic_error(x, y):
    theta, omega0 = sof.coarse_frequency(x, y)
    assert omega0 == (8 * theta) % (1 << 24)
    expected = math.atan2(y, x) / (2 * math.pi) * 2 ** 16
    return abs((theta - expected + 2 ** 15) % 2 ** 16 - 2 ** 15)


def test_cordic_against_atan2():
    """Within the table rounding plus the shift truncation at the vector's size."""
    rng = np.random.default_rng(5)
    for _ in range(3000):
        x, y = (int(v) for v in rng.integers(-(1 << 17), 1 << 17, size=2))
        size = math.hypot(x, y)
        if size < 64:
            continue
        bound = 1.0 + 2 ** 16 / (2 * math.pi) * 8 / size
        assert cordic_error(x, y) < bound, (x, y)
    for x, y in ((100000, 1), (-100000, -1), (3, 90000), (-70000, 70000), (120000, -5)):
        assert cordic_error(x, y) < 1.5


def test_cordic_axes():
    assert cordic_error(-100000, 0) < 1.5
    assert cordic_error(0, 100000) < 1.5
    assert cordic_error(0, -100000) < 1.5
