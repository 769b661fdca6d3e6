# =============================================================================
# test_loop_start.py : Loop start, running mean and pi/2-BPSK payload gear
# =============================================================================

import dataclasses
import json
import math

import numpy as np
import pytest

from acq import channelizer, derotator, header, params, signal, sof
from perf import loop_start, stimulus

DECIMATION = params.DECIMATION[0]
MASK = (1 << 32) - 1

# Loop gears and start constants
GEARS = {0: (18, 8), 1: (17, 9), 2: (16, 7), 3: (15, 6), 4: (17, 3), 5: (15, 1), 6: (14, 1)}
HEADER_STAGES = [(0, 0), (128, 1), (384, 2), (768, 3)]
PLAIN_BPSK = (1, 3, 5, 7)
ALWAYS_DECIDED = (5, 7)
START_HEADERS = 8
START_LEVEL = 12500
MEAN_SYMBOL = 1032
RECIPROCALS = {2: 32768, 3: 21845, 4: 16384, 5: 13107, 6: 10923, 7: 9362, 8: 8192}

# Stream amplitudes whose headers give |S| near 10,240 and 15,360 (y is 4 v)
WEAK = 40.0
STRONG = 60.0

ACQUIRING = (derotator.APPLIED_RESTART, derotator.APPLIED_REACQUIRE)
RESTART = derotator.APPLIED_RESTART
REACQUIRE = derotator.APPLIED_REACQUIRE
TRACK = derotator.APPLIED_TRACK
INSIDE = derotator.IGNORED_INSIDE


# -----------------------------------------------------------------------------
# Arithmetic of the loop
# -----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed32(value):
    value &= MASK
    return value - (1 << 32) if value >> 31 else value


def running_means(values):
    means = []
    for k, value in enumerate(values, 1):
        if k == 1:
            means.append(value)
        else:
            means.append(means[-1] + rnd((value - means[-1]) * RECIPROCALS[k], 16))
    return means


def derotate(v_i, v_q, phase):
    index = rnd(phase, 22) % 1024
    cos, sin = params.MIX_COS[index], params.MIX_SIN[index]
    y_i = max(-2048, min(2047, rnd(v_i * cos + v_q * sin, 13)))
    y_q = max(-2048, min(2047, rnd(v_q * cos - v_i * sin, 13)))
    return y_i, y_q


def rotate_back(y_i, y_q, turn):
    """y conj(j^turn)."""
    return [(y_i, y_q), (y_q, -y_i), (-y_i, -y_q), (-y_q, y_i)][turn % 4]


def payload_error(y_i, y_q, n):
    real, imag = rotate_back(y_i, y_q, n)
    return imag if real >= 0 else -imag


def start_sum(stream, s0, code, omega):
    bits = header.code_bits()[code]
    total_i = total_q = 0
    for n in range(64):
        y_i, y_q = derotate(int(stream.v_i[s0 + 2 * n]), int(stream.v_q[s0 + 2 * n]),
                            ((n * omega) % (1 << 24)) << 8)
        real, imag = rotate_back(y_i, y_q, n)
        total_i += int(bits[n]) * real
        total_q += int(bits[n]) * imag
    return total_i, total_q


def weak(stream, outcome):
    total_i, total_q = start_sum(stream, outcome.sample, outcome.lock.code, outcome.lock.omega)
    return total_i ** 2 + total_q ** 2 < START_LEVEL ** 2


def feed_forward(stream, s0, code, omega):
    theta = rnd(sof.cordic(*start_sum(stream, s0, code, omega)), 4) & 0xFFFF
    return theta << 16


# -----------------------------------------------------------------------------
# Streams and runs
# -----------------------------------------------------------------------------

def frame_stream(codes, lead=300, phase=0.3, omega=0, amplitude=WEAK, noise=13.0, seed=1):
    """Channel stream at rate 0, frames on the even samples from 2 lead, pi/2-BPSK payload rotated.
    amplitude is one value or one per frame."""
    rng = np.random.default_rng(seed)
    lengths = signal.frame_lengths()
    amplitudes = list(np.broadcast_to(amplitude, len(codes)))
    parts = [np.zeros(lead, dtype=complex)]
    scale = [np.full(lead, amplitudes[0])]
    starts = []
    position = lead
    for code, gain in zip(codes, amplitudes):
        length = lengths[code]
        n = np.arange(length)
        if signal.modulation_of(code) == "pi/2-BPSK":
            frame = (2 * rng.integers(0, 2, length) - 1) * (1j ** (n % 4))
        else:
            frame = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, length) + 1))
        frame[:params.HEADER_SYMBOLS] = signal.header_symbols(code)
        frame[signal.pilot_mask(code)] = 1.0
        parts.append(frame)
        scale.append(np.full(length, gain))
        starts.append(2 * position)
        position += length
    parts.append(np.zeros(params.SYMBOL_DELAY // 2 + 200, dtype=complex))
    scale.append(np.full(len(parts[-1]), amplitudes[-1]))
    symbols = np.concatenate(parts)
    n = np.arange(len(symbols))
    turns = phase + n * omega / 2.0 ** params.FREQ_BITS
    wave = np.concatenate(scale) * symbols * np.exp(2j * np.pi * turns)
    wave += noise * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    samples = np.zeros(2 * len(n), dtype=complex)
    samples[0::2] = wave
    samples[1::2] = 0.5 * wave
    v_i = np.clip(np.round(samples.real), -256, 255).astype(np.int64)
    v_q = np.clip(np.round(samples.imag), -256, 255).astype(np.int64)
    tag = DECIMATION * (np.arange(len(samples), dtype=np.int64) + 1) - 1
    zero = np.zeros(len(samples), dtype=np.int64)
    return channelizer.ChannelStream(tag=tag, v_i=v_i, v_q=v_q, r_i=zero, r_q=zero, gain=zero), starts


def lock(stream, sample, code, omega, protected=0):
    return derotator.Lock(tag_first=int(stream.tag[sample]), omega=omega & 0xFFFFFF, code=code,
                          protected=protected)


def run(stream, locks):
    return derotator.Derotator(stream, 0, locks).run()


def frames(result):
    """Applied outcomes with the output rows of their frames."""
    sample = result.symbols.sample
    applied = result.applied
    out = []
    for index, outcome in enumerate(applied):
        stop = applied[index + 1].sample if index + 1 < len(applied) else sample.max() + 1
        out.append((outcome, np.flatnonzero((sample >= outcome.sample) & (sample < stop))))
    return out


def row_of(result, rows, n):
    found = rows[result.symbols.frame_symbol[rows] == n]
    return int(found[0]) if len(found) else None


def check_start(result, stream):
    """Checks every frame against the loop start rules and returns (k, F, M) per averaged header."""
    s = result.symbols
    values = []
    log = []
    opened = False
    for outcome, rows in frames(result):
        action = outcome.action
        first = int(rows[0])
        n1 = int(s.frame_symbol[first])

        # Gate at a re-initialisation, rule 2 locks re-acquire while k < 8
        if action == RESTART:
            values = []
            opened = weak(stream, outcome)
        else:
            reacquires = opened and len(values) < START_HEADERS
            assert action == (REACQUIRE if reacquires else TRACK), (action, opened, len(values))
            opened = reacquires

        if action in ACQUIRING:
            omega = outcome.lock.omega << 8
            start = omega if action == RESTART or not values else running_means(values)[-1] & MASK
            assert outcome.start_phase == feed_forward(stream, outcome.sample, outcome.lock.code,
                                                       outcome.lock.omega)
            assert int(s.phase[first]) == (outcome.start_phase + n1 * start) & MASK
            assert int(s.frequency[first]) == signed32(start)

        # No update between frame symbols 1,024 and 1,031
        middle = rows[(s.frame_symbol[rows] >= 1024) & (s.frame_symbol[rows] < MEAN_SYMBOL)]
        assert np.all(s.gear[middle] == -1) and np.all(s.error[middle] == 0)

        before = row_of(result, rows, 1024)
        after = row_of(result, rows, MEAN_SYMBOL)
        if after is None:
            continue
        header_f = int(s.frequency[before])
        assert int(s.frequency[after - 1]) == header_f
        if action in ACQUIRING and opened:
            values.append(header_f)
            mean = running_means(values)[-1]
            assert int(s.frequency[after]) == signed32(mean)
            log.append((len(values), header_f, mean))
        else:
            assert int(s.frequency[after]) == header_f
    return log


def check_gears(result):
    """Gear of every updating symbol by the frame's outcome, Table 8 rows."""
    s = result.symbols
    for outcome, rows in frames(result):
        code = outcome.lock.code
        length = signal.frame_lengths()[code]
        pilots = signal.pilot_mask(code)
        acquiring = outcome.action in ACQUIRING
        s0 = outcome.sample
        for row in rows.tolist():
            n = int(s.frame_symbol[row])
            on_grid = (int(s.sample[row]) - s0) % 2 == 0
            gear = int(s.gear[row])
            if not on_grid or n >= length:
                expected = -1
            elif n < params.HEADER_SYMBOLS:
                expected = max(stage for start, stage in HEADER_STAGES if start <= n) if acquiring else 5
            elif pilots[n]:
                expected = 4 if acquiring else 5
            elif code in PLAIN_BPSK and (acquiring or code in ALWAYS_DECIDED) and n >= MEAN_SYMBOL:
                expected = 6
            else:
                expected = -1
            assert gear == expected, (outcome.action, code, n, gear)
            if gear == 6:
                assert int(s.error[row]) == payload_error(int(s.y_i[row]), int(s.y_q[row]), n)


def actions(result):
    return [item.action for item in result.outcomes]


# -----------------------------------------------------------------------------
# Running mean
# -----------------------------------------------------------------------------

def test_reciprocals():
    assert [derotator.reciprocal(k) for k in range(2, 9)] == [32768, 21845, 16384, 13107, 10923,
                                                              9362, 8192]
    assert [RECIPROCALS[k] for k in range(2, 9)] == [(65536 + k // 2) // k for k in range(2, 9)]


def test_running_mean_arithmetic_on_chosen_frequencies():
    # Ties at k = 2 and 4 round up, large steps at k = 6, 7 and 8 show rnd(2^16 / k)
    sequences = [
        [-1000, -1003, -1000, -1003, -1000, -1000 + (1 << 20), -1000 - (1 << 20), -1000 + (1 << 21)],
        [1000, 1003, 1000, 999, 1000, 1000 - (1 << 20), 1000 + (1 << 20), 1000 - (1 << 21)],
        [-(1 << 31), (1 << 31) - 1, -(1 << 31), (1 << 31) - 1, 5, -7, (1 << 31) - 1, -(1 << 31)],
        [7, 7, 7, 7, 7, 7, 7, 7],
    ]
    hand = [[-1000, -1001, -1001, -1001, -1001, 173767, -991, 261152],
            [1000, 1002, 1001, 1001, 1001, -173767, 991, -261152]]
    stream, _ = frame_stream([27], noise=0.0)
    for number, values in enumerate(sequences):
        loop = derotator.Derotator(stream, 0, [])
        loop.start_count = 0
        loop.mean = 0
        loop.start_log = []
        got = []
        for value in values:
            loop.frequency = value & MASK
            loop.take_mean()
            got.append(signed32(loop.frequency))
        assert got == [signed32(mean) for mean in running_means(values)], number
        if number < len(hand):
            assert running_means(values) == hand[number]


def test_mean_replaces_f_at_symbol_1032_and_closes_after_eight_headers():
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27]
    for omega, handover, seed in ((-1900, 1300, 3), (1700, -2100, 4)):
        stream, starts = frame_stream(codes, omega=omega, seed=seed)
        locks = [lock(stream, s0, code, omega + handover, protected=number % 2)
                 for number, (s0, code) in enumerate(zip(starts, codes))]
        result = run(stream, locks)
        assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 2
        log = check_start(result, stream)
        check_gears(result)
        assert [k for k, _, _ in log] == [1, 2, 3, 4, 5, 6, 7, 8]
        assert all(np.sign(value) == np.sign(omega) for _, value, _ in log)

        # Rounding acts in at least one step
        means = [mean for _, _, mean in log]
        assert any(((value - mean) * RECIPROCALS[k]) % 65536 for (k, value, _), mean
                   in zip(log[1:], means))


def decided_per_frame(result):
    s = result.symbols
    return [(outcome.lock.code, outcome.action, int((s.gear[rows] == 6).sum()))
            for outcome, rows in frames(result)]


def test_plain_bpsk_frames_do_not_close_the_start():
    # Codes 1 and 3 re-initialise and re-acquire in gear 6, the start closes on the count only,
    # and tracked frames of codes 1 and 3 coast on their payload
    codes = [1, 27, 3, 28, 1, 3, 29, 1, 1, 3, 27]
    stream, starts = frame_stream(codes, omega=900, seed=5)
    locks = [lock(stream, s0, code, 900 + 1500, protected=int(number % 3 == 1))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 3
    log = check_start(result, stream)
    check_gears(result)
    assert [k for k, _, _ in log] == [1, 2, 3, 4, 5, 6, 7, 8]
    payload = {1: 5120 - MEAN_SYMBOL, 3: 9216 - MEAN_SYMBOL}
    assert decided_per_frame(result) == [
        (code, action, payload[code] if code in payload and action != TRACK else 0)
        for code, action in zip(codes, actions(result))]


def test_gear_6_on_every_17408_symbol_plain_frame():
    # Code 7 in the start, then tracked frames of codes 5, 1, 7, 3 and the pilot entry 4
    codes = [27, 29, 7, 31, 27, 29, 31, 27, 5, 1, 7, 3, 4]
    stream, starts = frame_stream(codes, omega=-700, seed=15)
    locks = [lock(stream, s0, code, -700 + 1200, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 5
    log = check_start(result, stream)
    check_gears(result)
    assert len(log) == 8
    decided = [count for _, _, count in decided_per_frame(result)]
    assert decided == [0, 0, 17408 - MEAN_SYMBOL, 0, 0, 0, 0, 0, 17408 - MEAN_SYMBOL, 0,
                       17408 - MEAN_SYMBOL, 0, 0]

    # The pilot entry runs its pilots in gear 5 and leaves its payload alone
    _, rows = frames(result)[12]
    s = result.symbols
    assert (s.gear[rows] == 5).sum() == params.HEADER_SYMBOLS + signal.pilot_mask(4).sum()

    # The tracked 17,408-symbol frames hold the phase through their payload
    for index in (8, 10):
        _, rows = frames(result)[index]
        n = s.frame_symbol[rows]
        payload = rows[(n >= MEAN_SYMBOL) & (n < 17408)]
        c = (s.y_i[payload] + 1j * s.y_q[payload]) * (-1j) ** (s.frame_symbol[payload] % 4)
        tail = c[len(c) // 2:]
        assert abs(np.angle(np.sum(tail ** 2))) / 2 < np.radians(10)


def test_pilot_frames_do_not_close_the_start():
    codes = [0, 26, 0, 28, 0, 30, 0, 28, 27]
    stream, starts = frame_stream(codes, omega=-600, seed=6)
    locks = [lock(stream, s0, code, -600 - 1800, protected=1) for s0, code in zip(starts, codes)]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK]
    check_start(result, stream)
    check_gears(result)
    assert not (result.symbols.gear == 6).any()
    assert (result.symbols.gear == 4).sum() == 8 * 2 * params.PILOT_SYMBOLS


# -----------------------------------------------------------------------------
# Start gate
# -----------------------------------------------------------------------------

def steer_start_sum(stream, s0, code, omega, target):
    """Stream with header samples 0 .. 63 moved by a few units so that S equals target."""
    bits = header.code_bits()[code]
    v_i = stream.v_i.copy()
    v_q = stream.v_q.copy()

    def contribution(n, a, b):
        y_i, y_q = derotate(a, b, ((n * omega) % (1 << 24)) << 8)
        real, imag = rotate_back(y_i, y_q, n)
        return int(bits[n]) * real, int(bits[n]) * imag

    def changes(n):
        """Change of c(n) per move of sample n by up to 4 units on each rail."""
        sample = s0 + 2 * n
        a, b = int(v_i[sample]), int(v_q[sample])
        old_i, old_q = contribution(n, a, b)
        out = {}
        for d_i in range(-4, 5):
            for d_q in range(-4, 5):
                new_i, new_q = contribution(n, a + d_i, b + d_q)
                out.setdefault((new_i - old_i, new_q - old_q), (d_i, d_q))
        return out

    def move(n, delta):
        v_i[s0 + 2 * n] += delta[0]
        v_q[s0 + 2 * n] += delta[1]

    # Nearest move sample by sample, then one exact pair of moves
    total_i, total_q = start_sum(stream, s0, code, omega)
    for n in list(range(64)) * 2:
        gap_i, gap_q = target[0] - total_i, target[1] - total_q
        change = min(changes(n), key=lambda c: (gap_i - c[0]) ** 2 + (gap_q - c[1]) ** 2)
        move(n, changes(n)[change])
        total_i += change[0]
        total_q += change[1]
    gap = (target[0] - total_i, target[1] - total_q)
    tables = [changes(n) for n in range(64)]
    pair = next(((first, change, second) for first in range(64) for change in tables[first]
                 for second in range(first + 1, 64)
                 if (gap[0] - change[0], gap[1] - change[1]) in tables[second]), None)
    if gap != (0, 0):
        assert pair is not None, gap
        first, change, second = pair
        move(first, tables[first][change])
        move(second, tables[second][(gap[0] - change[0], gap[1] - change[1])])
    steered = channelizer.ChannelStream(tag=stream.tag, v_i=v_i, v_q=v_q, r_i=stream.r_i,
                                        r_q=stream.r_q, gain=stream.gain)
    assert start_sum(steered, s0, code, omega) == tuple(target)
    return steered


def circle_point(square, angle):
    """Integer (S_I, S_Q) with S_I^2 + S_Q^2 = square nearest to the angle."""
    points = []
    for s_i in range(1, math.isqrt(square) + 1):
        s_q = math.isqrt(square - s_i * s_i)
        if s_i * s_i + s_q * s_q == square:
            points.append((abs(math.atan2(s_q, s_i) - angle), s_i, s_q))
    return min(points)[1:]


def test_start_level_boundary():
    # 12,500^2 - 1 and - 2 are no sum of two squares, so 12,500^2 - 3 is the largest
    # value of S_I^2 + S_Q^2 below the level
    level = START_LEVEL ** 2
    below = max(value for value in range(level - 8, level)
                if any(math.isqrt(value - s * s) ** 2 == value - s * s
                       for s in range(math.isqrt(value) + 1)))
    assert below == level - 3

    # omega of 2^14 gives table index n to header symbol n, so S moves in steps finer than 4
    omega = 1 << 14
    angle = 0.37
    lead = 300
    codes = [27, 29]
    phase = angle / (2 * math.pi) - lead * omega / 2.0 ** 24
    stream, starts = frame_stream(codes, lead=lead, phase=phase, omega=omega,
                                  amplitude=START_LEVEL / 256, noise=2.0, seed=16)
    for square, expected in ((below, [RESTART, REACQUIRE]), (level, [RESTART, TRACK]),
                             (level + 1, [RESTART, TRACK])):
        target = circle_point(square, angle)
        steered = steer_start_sum(stream, starts[0], codes[0], omega, target)
        locks = [lock(steered, starts[0], codes[0], omega),
                 lock(steered, starts[1], codes[1], omega, protected=1)]
        result = run(steered, locks)
        assert actions(result) == expected, (square - level, target)
        log = check_start(result, steered)
        assert len(log) == (2 if expected[1] == REACQUIRE else 0)


def test_strong_reinitialisation_runs_the_release_1_1_loop():
    # Frames without gear 6 give exactly the symbols of the loop of release 1.1
    codes = [27, 26, 29, 0, 31, 28, 27]
    stream, starts = frame_stream(codes, omega=-1100, amplitude=STRONG, seed=17)
    locks = [lock(stream, s0, code, -1100 + 1600, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [TRACK] * 6
    assert check_start(result, stream) == []
    check_gears(result)
    old = derotator.Derotator(stream, 0, locks, start=derotator.RELEASE_1_1).run()
    for name in derotator.Symbols.__dataclass_fields__:
        assert np.array_equal(getattr(result.symbols, name), getattr(old.symbols, name)), name

    # Gear 6 on the re-initialising code 1 frame and the tracked code 5 and 7 frames only
    codes = [1, 27, 3, 5, 1, 7]
    stream, starts = frame_stream(codes, omega=1300, amplitude=STRONG, seed=18)
    locks = [lock(stream, s0, code, 1300 - 1400, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [TRACK] * 5
    assert check_start(result, stream) == []
    check_gears(result)
    assert [count for _, _, count in decided_per_frame(result)] == [
        5120 - MEAN_SYMBOL, 0, 0, 17408 - MEAN_SYMBOL, 0, 17408 - MEAN_SYMBOL]


def test_weak_rule_4_reinitialisation_opens_a_start_after_a_strong_one():
    # A weak start, a strong rule 4 re-initialisation in it, then a weak one after a frame
    # without a lock; frames 2 and 5 have no lock
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31]
    amplitudes = [WEAK, WEAK, WEAK, STRONG, STRONG, STRONG] + [WEAK] * 9
    stream, starts = frame_stream(codes, omega=700, amplitude=amplitudes, seed=19)
    locks = [lock(stream, s0, code, 700 + 1300, protected=int(number in (4, 8, 10)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number not in (2, 5)]
    result = run(stream, locks)
    assert actions(result) == [RESTART, REACQUIRE, RESTART, TRACK, RESTART] + [REACQUIRE] * 7 + [TRACK]
    log = check_start(result, stream)
    check_gears(result)
    assert [k for k, _, _ in log] == [1, 2, 1, 2, 3, 4, 5, 6, 7, 8]
    assert [weak(stream, outcome) for outcome in result.outcomes if outcome.action == RESTART] == [
        True, False, True]


def test_strong_headers_reacquire_in_an_open_start():
    # Only the re-initialising header is gated
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31]
    stream, starts = frame_stream(codes, omega=-1300, amplitude=[WEAK] + [STRONG] * 8, seed=20)
    locks = [lock(stream, s0, code, -1300 + 900, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK]
    log = check_start(result, stream)
    check_gears(result)
    assert [k for k, _, _ in log] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert not any(weak(stream, outcome) for outcome in result.outcomes[1:])


# -----------------------------------------------------------------------------
# Re-acquisition
# -----------------------------------------------------------------------------

def test_reacquired_header_starts_from_the_mean_off_the_grid():
    codes = [27, 31, 29, 27]
    stream, starts = frame_stream(codes, omega=1200, seed=7)
    locks = [lock(stream, starts[0], 27, 1200 + 2000), lock(stream, starts[1] + 1, 31, 1200, protected=1),
             lock(stream, starts[2], 29, 1200 - 3000, protected=1), lock(stream, starts[3], 27, 1200)]
    result = run(stream, locks)
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE, REACQUIRE]
    log = check_start(result, stream)
    check_gears(result)
    assert len(log) == 4

    # Off the grid parity: coasts to the move at the next packet boundary, then frame index 1 .. 64
    s = result.symbols
    outcome, rows = frames(result)[1]
    move = int(rows[np.flatnonzero(np.diff(s.sample[rows]) == 3)[0] + 1])
    assert move % params.PACKET_SYMBOLS == 0 and 1 <= s.frame_symbol[move] <= 64
    assert np.all(s.gear[rows[0]:move] == -1) and s.gear[move] == 0
    assert int(s.frame_symbol[rows[0]]) == 1


def test_frame_ending_before_symbol_1032_adds_nothing():
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=-1400, seed=8)
    early = starts[1] + 2 * 700
    locks = [lock(stream, s0, code, -1400 + 900, protected=1) for s0, code in zip(starts, codes)]
    locks.insert(2, lock(stream, early, 27, -1400 + 900, protected=1))
    result = run(stream, locks)

    # Frame 1 ends at its symbol 700 and adds nothing, so the start closes at frame 8, not 7
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE] + [REACQUIRE] * 6 + [TRACK, TRACK]
    log = check_start(result, stream)
    assert [k for k, _, _ in log] == [1, 2, 3, 4, 5, 6, 7, 8]
    _, rows = frames(result)[1]
    assert result.symbols.frame_symbol[rows].max() < MEAN_SYMBOL


def test_rule_4_in_mid_start_restarts_the_count():
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=800, seed=9)
    locks = [lock(stream, s0, code, 800 + 1100, protected=int(number in (1, 2)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number != 3]
    result = run(stream, locks)

    # Frame 3 has no lock, so the unprotected lock of frame 4 re-initialises
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE, RESTART] + [REACQUIRE] * 7 + [TRACK]
    log = check_start(result, stream)
    check_gears(result)
    assert [k for k, _, _ in log] == [1, 2, 3, 1, 2, 3, 4, 5, 6, 7, 8]
    assert log[3][2] == log[3][1]


def test_next_protected_lock_after_a_frame_without_a_lock_reacquires():
    codes = [27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=800, seed=10)
    locks = [lock(stream, starts[0], 27, 800), lock(stream, starts[2], 31, 800, protected=1),
             lock(stream, starts[3], 27, 800)]
    result = run(stream, locks)
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE]
    check_start(result, stream)
    check_gears(result)


# -----------------------------------------------------------------------------
# False locks
# -----------------------------------------------------------------------------

def test_unprotected_false_lock_inside_the_frame_changes_nothing():
    codes = [27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=-900, seed=11)
    locks = [lock(stream, s0, code, -900 - 700) for s0, code in zip(starts, codes)]
    clean = run(stream, locks)
    for frame, symbol in ((0, 500), (1, 1031), (1, 1033), (2, 3000)):
        false = lock(stream, starts[frame] + 2 * symbol + 1, 29, -900 + 4000)
        result = run(stream, sorted(locks + [false], key=lambda item: item.tag_first))
        assert [item.action for item in result.outcomes if item.lock is false] == [INSIDE]
        assert result.locks_ignored == clean.locks_ignored + 1
        for name in ("sample", "y_i", "y_q", "phase", "frequency", "error", "gear", "frame_symbol"):
            assert np.array_equal(getattr(result.symbols, name), getattr(clean.symbols, name)), name
    assert actions(clean) == [RESTART, REACQUIRE, REACQUIRE, REACQUIRE]


def test_protected_false_lock_reacquires_and_enters_the_mean():
    codes = [27, 29, 31, 27, 29, 31]
    stream, starts = frame_stream(codes, omega=-900, seed=12)
    locks = [lock(stream, s0, code, -900 - 700) for s0, code in zip(starts, codes)]
    false = lock(stream, starts[1] + 2 * 3000, 27, -900 + 2500, protected=1)
    result = run(stream, sorted(locks + [false], key=lambda item: item.tag_first))

    # The false frame covers the header of frame 2, whose lock is discarded, and ends
    # before frame 3, whose lock re-initialises
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE, INSIDE, RESTART, REACQUIRE, REACQUIRE]
    log = check_start(result, stream)
    check_gears(result)
    assert [k for k, _, _ in log] == [1, 2, 3, 1, 2, 3]


def test_unprotected_lock_after_the_frame_end_reinitialises():
    codes = [27, 29, 31]
    stream, starts = frame_stream(codes, omega=500, seed=13)
    locks = [lock(stream, starts[0], 27, 500), lock(stream, starts[1] + 3, 29, 500),
             lock(stream, starts[2], 31, 500)]
    result = run(stream, locks)

    # s0 + 3 is past the frame end by more than 2 samples, and frame 2's lock is then inside
    assert actions(result) == [RESTART, RESTART, INSIDE]
    check_start(result, stream)


# -----------------------------------------------------------------------------
# Decided payload error
# -----------------------------------------------------------------------------

def test_payload_error_sign():
    codes = [1, 27]
    stream, starts = frame_stream(codes, omega=300, noise=30.0, seed=14)
    locks = [lock(stream, starts[0], 1, 300 + 800), lock(stream, starts[1], 27, 300)]
    result = run(stream, locks)
    s = result.symbols
    decided = np.flatnonzero(s.gear == 6)
    assert len(decided) == 5120 - MEAN_SYMBOL
    for row in decided.tolist():
        assert s.error[row] == payload_error(int(s.y_i[row]), int(s.y_q[row]), int(s.frame_symbol[row]))
    assert (s.error[decided] > 0).any() and (s.error[decided] < 0).any()

    # Samples whose derotated symbol has Re c = 0, one per n mod 4 and both signs of Im c.
    # Each sample leaves the phase of its own symbol unchanged, so they are set in order.
    targets = [int(decided[index]) for index in (40, 101, 202, 303, 404, 505, 606, 707)]
    v_i = stream.v_i.copy()
    v_q = stream.v_q.copy()
    for number, row in enumerate(targets):
        patched = channelizer.ChannelStream(tag=stream.tag, v_i=v_i, v_q=v_q, r_i=stream.r_i,
                                            r_q=stream.r_q, gain=stream.gain)
        s = run(patched, locks).symbols
        n = int(s.frame_symbol[row])
        phase = int(s.phase[row])
        sign = 1 if number % 2 == 0 else -1
        best = None
        for a in range(-60, 61):
            for b in range(-60, 61):
                y_i, y_q = derotate(a, b, phase)
                real, imag = rotate_back(y_i, y_q, n)
                if real == 0 and sign * imag > 0 and (best is None or abs(imag) > best[0]):
                    best = (abs(imag), a, b)
        assert best is not None and best[0] >= 40
        sample = int(s.sample[row])
        v_i[sample], v_q[sample] = best[1], best[2]
    patched = channelizer.ChannelStream(tag=stream.tag, v_i=v_i, v_q=v_q, r_i=stream.r_i,
                                        r_q=stream.r_q, gain=stream.gain)
    s = run(patched, locks).symbols
    turns = set()
    for number, row in enumerate(targets):
        real, imag = rotate_back(int(s.y_i[row]), int(s.y_q[row]), int(s.frame_symbol[row]))
        assert real == 0 and imag != 0 and s.gear[row] == 6
        assert s.error[row] == imag
        turns.add(int(s.frame_symbol[row]) % 4)
    assert turns == {0, 1, 2, 3}


# -----------------------------------------------------------------------------
# Frequency from blocks, settle gears and the scaled gate
# -----------------------------------------------------------------------------

START_GATE = 38147
SQUARED_WEIGHTS = {5120: 1, 9216: 8, 17408: 16}
PILOT_WEIGHTS = {6593: 2, 9396: 8, 17408: 16}
PILOT_SCALE = 177537
SETTLE = (15, 2)
REJECT = 3072


def candidate(name):
    return derotator.CANDIDATES[name]


def run_with(stream, locks, start, target=params.AGC_TARGET_DEFAULT):
    return derotator.Derotator(stream, 0, locks, start=start, agc_target=target).run()


def cordic_step(d_i, d_q):
    """Angle of D in 16-bit turns after normalising |D| below 2^16."""
    shift = max(0, max(abs(d_i), abs(d_q)).bit_length() - 16)
    if shift:
        d_i, d_q = rnd(d_i, shift), rnd(d_q, shift)
    theta = rnd(sof.cordic(d_i, d_q), 4) & 0xFFFF
    return theta - (1 << 16) if theta >> 15 else theta


def block_estimate(result, rows, code):
    """Step of f in 2^-32 turns per symbol and the symbol that applies it, from the output symbols."""
    s = result.symbols
    length = signal.frame_lengths()[code]
    n = s.frame_symbol[rows]
    if signal.has_pilots(code):
        blocks = signal.pilot_blocks(code)
        sums = []
        for block in range(blocks):
            first = 2500 + 1512 * block
            chosen = rows[(n >= first) & (n < first + 36)]
            assert len(chosen) == 36
            sums.append((int(s.y_i[chosen].sum()), int(s.y_q[chosen].sum())))
        apply = 2500 + 1512 * (blocks - 1) + 36 + 8
    else:
        blocks = length // 1024 - 2
        sums = []
        for block in range(blocks):
            total_i = total_q = 0
            for row in rows[(n >= 1024 * (block + 1)) & (n < 1024 * (block + 2))].tolist():
                real, imag = rotate_back(int(s.y_i[row]), int(s.y_q[row]), int(s.frame_symbol[row]))
                total_i += real * real - imag * imag
                total_q += 2 * real * imag
            sums.append((rnd(total_i, 16), rnd(total_q, 16)))
        apply = 1024 * (blocks + 1) + 8
    d_i = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(sums[1:], sums))
    d_q = sum(a[1] * b[0] - a[0] * b[1] for a, b in zip(sums[1:], sums))
    theta = cordic_step(d_i, d_q)
    step = rnd(theta * PILOT_SCALE, 12) if signal.has_pilots(code) else theta * 32
    return step, apply


def check_blocks(result, stream):
    """Every frame of an open start against the weighted mean; returns (W, value, M) per entry."""
    s = result.symbols
    log = []
    weight = 0
    mean = 0
    opened = False
    for outcome, rows in frames(result):
        action = outcome.action
        code = outcome.lock.code
        length = signal.frame_lengths()[code]
        if action == RESTART:
            weight = 0
            opened = weak(stream, outcome)
        elif opened and action == TRACK:
            opened = False
        if action not in ACQUIRING or not opened:
            continue

        # Header into the mean at symbol 1,032
        after = row_of(result, rows, MEAN_SYMBOL)
        if after is None:
            continue
        header_f = int(s.frequency[after - 1])
        weight += 1
        reciprocal = RECIPROCALS.get(weight, (65536 + weight // 2) // weight)
        mean = header_f if weight == 1 else mean + rnd((header_f - mean) * reciprocal, 16)
        assert int(s.frequency[after]) == signed32(mean)
        log.append((weight, header_f, mean))

        # Block estimate of a frame in the weight tables, with its loop updates held off
        table = PILOT_WEIGHTS if signal.has_pilots(code) else (
            SQUARED_WEIGHTS if code in PLAIN_BPSK else {})
        if length not in table:
            continue
        kind = derotator.known_symbols(code)[0]
        payload = rows[(s.frame_symbol[rows] >= params.HEADER_SYMBOLS) & (s.frame_symbol[rows] < length)]
        assert np.all(s.gear[payload] == -1) and np.all(s.error[payload] == 0)
        if signal.has_pilots(code):
            assert np.all(s.known[payload][kind[s.frame_symbol[payload]] == 2] == 0)
        step, apply = block_estimate(result, rows, code)
        row = row_of(result, rows, apply)
        weight += table[length]
        move = rnd(step * table[length] * ((65536 + weight // 2) // weight), 16)
        mean += move
        before = int(s.frequency[row - 1])
        assert int(s.frequency[row]) == signed32(mean)
        assert (int(s.phase[row]) - int(s.phase[row - 1])) & MASK == (
            before + move * (apply - params.HEADER_SYMBOLS)) & MASK
        log.append((weight, step, mean))
    return log


def test_squared_payload_estimate_enters_the_mean_with_its_weight():
    # A weak code 3 frame: header weight 1 and squared payload weight 8 close the start
    codes = [3, 27, 29, 3]
    truth = 2100
    stream, starts = frame_stream(codes, omega=truth, seed=31)
    locks = [lock(stream, s0, code, truth + 1700, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run_with(stream, locks, candidate("blocks"))
    assert actions(result) == [RESTART, TRACK, TRACK, TRACK]
    log = check_blocks(result, stream)
    assert [entry[0] for entry in log] == [1, 9]
    assert abs(log[-1][2] / 256 - truth) < 150

    # Small block sums, where the rounding of each sum to 18 bits shows
    stream, starts = frame_stream(codes, omega=truth, amplitude=7.0, noise=2.0, seed=38)
    locks = [lock(stream, s0, code, truth + 1700, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    log = check_blocks(run_with(stream, locks, candidate("blocks")), stream)
    assert [entry[0] for entry in log] == [1, 9]


def test_pilot_block_estimate_holds_the_pilots_off_the_loop():
    # 9,396-symbol pilot frames weigh 8, so one closes the start; 5,192-symbol ones are not estimated
    codes = [0, 2, 26, 8, 27]
    truth = -1800
    stream, starts = frame_stream(codes, omega=truth, seed=32)
    locks = [lock(stream, s0, code, truth - 1500, protected=1) for s0, code in zip(starts, codes)]
    locks[0].protected = 0
    result = run_with(stream, locks, candidate("blocks"))
    assert actions(result) == [RESTART, REACQUIRE, TRACK, TRACK, TRACK]
    log = check_blocks(result, stream)
    assert [entry[0] for entry in log] == [1, 2, 10]
    assert abs(log[-1][2] / 256 - truth) < 200

    # A frequency step of 2,500 units after the header, which only the pilot blocks see
    codes = [2, 27, 29]
    stream, starts = frame_stream(codes, omega=truth, seed=39)
    v = stream.v_i + 1j * stream.v_q
    first = starts[0] + 2 * 1100
    v[first:] *= np.exp(2j * np.pi * 2500 * np.arange(len(v) - first) / 2.0 / 2.0 ** 24)
    stepped = channelizer.ChannelStream(tag=stream.tag, v_i=np.round(v.real).astype(np.int64),
                                        v_q=np.round(v.imag).astype(np.int64), r_i=stream.r_i,
                                        r_q=stream.r_q, gain=stream.gain)
    locks = [lock(stepped, s0, code, truth, protected=int(number > 0)) for number, (s0, code) in enumerate(zip(starts, codes))]
    log = check_blocks(run_with(stepped, locks, candidate("blocks")), stepped)
    assert [entry[0] for entry in log] == [1, 9]
    assert abs(log[1][1] / 256 - 2500) < 300

    # The 5,192-symbol frame that opened the start keeps gear 4 on its pilots
    s = result.symbols
    _, rows = frames(result)[0]
    kind = derotator.known_symbols(0)[0]
    assert np.all(s.gear[rows][kind[s.frame_symbol[rows]] == 2] == 4)


def test_code_1_frames_close_the_start_after_four():
    codes = [1, 1, 1, 1, 1, 27]
    stream, starts = frame_stream(codes, omega=600, seed=33)
    locks = [lock(stream, s0, code, 600 - 900, protected=1) for s0, code in zip(starts, codes)]
    locks[0].protected = 0
    result = run_with(stream, locks, candidate("blocks"))
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE, REACQUIRE, TRACK, TRACK]
    log = check_blocks(result, stream)
    assert [entry[0] for entry in log] == [1, 2, 3, 4, 5, 6, 7, 8]


def test_settle_gears_follow_coasted_frames_only():
    # Eight weak headers close the start. The first two tracked headers run (15, 2) after a
    # frame that coasted on its payload, and gear 5 after a pilot frame or a gear 6 frame.
    cases = [([9, 11, 13, 15, 17, 9, 11, 13, 15, 17, 13], {8: 7, 9: 8, 10: 5}),
             ([9, 11, 13, 15, 17, 9, 11, 26, 13, 15, 13], {8: 5, 9: 8, 10: 5}),
             ([9, 11, 13, 15, 17, 9, 11, 13, 5, 15, 13], {8: 7, 9: 5, 10: 5})]
    for number, (codes, expected) in enumerate(cases):
        stream, starts = frame_stream(codes, omega=-700, seed=34 + 10 * number)
        locks = [lock(stream, s0, code, -700 + 600, protected=int(index > 0))
                 for index, (s0, code) in enumerate(zip(starts, codes))]
        result = run_with(stream, locks, candidate("blocks-settle"))
        assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 3
        s = result.symbols
        for index, (outcome, rows) in enumerate(frames(result)):
            header = rows[(s.frame_symbol[rows] < params.HEADER_SYMBOLS) & (s.gear[rows] >= 0)]
            if index in expected:
                assert set(s.gear[header].tolist()) == {expected[index]}, (codes, index)
    assert derotator.Derotator(stream, 0, locks, start=candidate("blocks-settle")).shifts[7:9] == [SETTLE] * 2


def steer_far(stream, s0, code, omega, target):
    """steer_start_sum in steps of at most 1,500 units of S."""
    while True:
        total_i, total_q = start_sum(stream, s0, code, omega)
        gap = math.hypot(target[0] - total_i, target[1] - total_q)
        if gap <= 1500:
            return steer_start_sum(stream, s0, code, omega, target)
        step = (total_i + round((target[0] - total_i) * 1500 / gap),
                total_q + round((target[1] - total_q) * 1500 / gap))
        stream = steer_start_sum(stream, s0, code, omega, step)


def test_scaled_gate_boundary_at_every_target():
    omega = 1 << 14
    angle = 0.37
    lead = 300
    codes = [27, 29]
    phase = angle / (2 * math.pi) - lead * omega / 2.0 ** 24
    # 38,147 = 37 x 1,031 is a sum of two squares only times 1,031, so the gate itself is
    # reached at AGC_TARGET 1,031 (S = 1,031 (6, 1)) and not at the other targets
    for target in (1024, 1031, 4096, 65535):
        gate = START_GATE * target

        def two_squares(value):
            return any(math.isqrt(value - s * s) ** 2 == value - s * s for s in range(1, math.isqrt(value) + 1))

        below = max(value for value in range(gate - 16, gate) if two_squares(value))
        above = min(value for value in range(gate, gate + 16) if two_squares(value))
        assert (above == gate) == (target == 1031)
        stream, starts = frame_stream(codes, lead=lead, phase=phase, omega=omega,
                                      amplitude=math.sqrt(gate) / 256, noise=2.0, seed=35)
        for square, expected in ((below, [RESTART, REACQUIRE]), (above, [RESTART, TRACK])):
            steered = steer_far(stream, starts[0], codes[0], omega, circle_point(square, angle))
            locks = [lock(steered, starts[0], codes[0], omega), lock(steered, starts[1], codes[1], omega, protected=1)]
            assert actions(run_with(steered, locks, candidate("blocks-settle"), target)) == expected, (target, square)

        # The unscaled gate of release 1.2 ignores the target
        steered = steer_far(stream, starts[0], codes[0], omega, circle_point(below, angle))
        locks = [lock(steered, starts[0], codes[0], omega), lock(steered, starts[1], codes[1], omega, protected=1)]
        weak_12 = below < START_LEVEL ** 2
        assert actions(run_with(steered, locks, candidate("release-1.2"), target)) == [
            RESTART, REACQUIRE if weak_12 else TRACK]


def test_far_header_is_dropped_and_a_second_restarts_the_mean():
    # Frames 2, 5 and 6 turn 6,000 units faster than the others, as a protected false lock
    # would, so their headers end far from the mean
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29]
    stream, starts = frame_stream(codes, omega=900, seed=36)
    v = stream.v_i + 1j * stream.v_q
    for number in (2, 5, 6):
        first, last = starts[number], starts[number + 1]
        offset = np.arange(last - first) / 2.0
        v[first:last] *= np.exp(2j * np.pi * 6000 * offset / 2.0 ** 24)
    stream = channelizer.ChannelStream(tag=stream.tag, v_i=np.round(v.real).astype(np.int64),
                                       v_q=np.round(v.imag).astype(np.int64), r_i=stream.r_i,
                                       r_q=stream.r_q, gain=stream.gain)
    locks = [lock(stream, s0, code, 900 + 300, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    unit = derotator.Derotator(stream, 0, locks, start=candidate("blocks-settle"))
    result = unit.run()
    log = unit.start_log
    s = result.symbols

    # Frame 2 dropped, frame 5 dropped, frame 6 restarts the mean, frame 7 dropped, frame 8 restarts it
    assert [entry[0] if entry[2] is not None else None for entry in log] == [
        1, 2, None, 3, 4, None, 1, None, 1, 2, 3, 4, 5, 6]
    for number, entry in enumerate(log):
        if entry[2] is None:
            previous = next(item[2] for item in reversed(log[:number]) if item[2] is not None)
            assert abs(entry[1] - previous) >= REJECT << 8
            outcome, rows = frames(result)[number]
            after = row_of(result, rows, MEAN_SYMBOL)
            assert int(s.frequency[after]) == signed32(previous)
        elif entry[0] > 1:
            previous = next(item[2] for item in reversed(log[:number]) if item[2] is not None)
            assert abs(entry[1] - previous) < REJECT << 8


def test_lock_after_a_frame_without_a_lock_does_not_close_the_start():
    # Eight headers averaged by frame 7; frame 8 has no lock, so the protected lock of frame 9
    # lies one frame past the end and re-acquires, and frame 10's lock closes the start
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31]
    stream, starts = frame_stream(codes, omega=-600, seed=37)
    locks = [lock(stream, s0, code, -600 + 700, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number != 8]
    result = run_with(stream, locks, candidate("blocks-settle"))
    assert actions(result) == [RESTART] + [REACQUIRE] * 8 + [TRACK] * 2
    log = check_blocks(result, stream)
    assert [entry[0] for entry in log] == [1, 2, 3, 4, 5, 6, 7, 8, 9]

    # Release 1.2 closes the start there and tracks across the two frames
    assert actions(run(stream, locks)) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 3


AHEAD_WEIGHTS = {6593: 2, 9396: 8, 17408: 8}
AHEAD_SYMBOL = 2496


def test_pilot_blocks_read_ahead_from_the_delay():
    # A 9,396-symbol frame opens the start. Its first five pilot blocks, derotated by n M with
    # the mean of symbol 1,032, enter the mean at symbol 2,496, and its pilots keep gear 4.
    codes = [2, 27, 29]
    truth = 1300
    stream, starts = frame_stream(codes, omega=truth, seed=40)
    v = stream.v_i + 1j * stream.v_q
    first = starts[0] + 2 * 1100
    v[first:] *= np.exp(2j * np.pi * -1900 * np.arange(len(v) - first) / 2.0 / 2.0 ** 24)
    stream = channelizer.ChannelStream(tag=stream.tag, v_i=np.round(v.real).astype(np.int64),
                                       v_q=np.round(v.imag).astype(np.int64), r_i=stream.r_i,
                                       r_q=stream.r_q, gain=stream.gain)
    locks = [lock(stream, s0, code, truth + 600, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run_with(stream, locks, candidate("blocks-ahead"))
    assert actions(result) == [RESTART, TRACK, TRACK]
    s = result.symbols
    outcome, rows = frames(result)[0]

    # Header into the mean at symbol 1,032
    after = row_of(result, rows, MEAN_SYMBOL)
    mean = int(s.frequency[after - 1])
    assert int(s.frequency[after]) == mean

    # Blocks from the stream, not from the output
    sums = []
    for block in range(5):
        total_i = total_q = 0
        for n in range(2500 + 1512 * block, 2536 + 1512 * block):
            y_i, y_q = derotate(int(stream.v_i[outcome.sample + 2 * n]), int(stream.v_q[outcome.sample + 2 * n]),
                                (n * mean) & MASK)
            total_i += y_i
            total_q += y_q
        sums.append((total_i, total_q))
    d_i = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(sums[1:], sums))
    d_q = sum(a[1] * b[0] - a[0] * b[1] for a, b in zip(sums[1:], sums))
    step = rnd(cordic_step(d_i, d_q) * PILOT_SCALE, 12)
    weight = 1 + AHEAD_WEIGHTS[9396]
    move = rnd(step * AHEAD_WEIGHTS[9396] * ((65536 + weight // 2) // weight), 16)
    row = row_of(result, rows, AHEAD_SYMBOL)
    assert int(s.frequency[row]) == signed32(mean + move)
    assert (int(s.phase[row]) - int(s.phase[row - 1])) & MASK == (mean + move * (AHEAD_SYMBOL - 1024)) & MASK
    assert abs((mean + move) / 256 - (truth - 1900)) < 250 < abs(mean / 256 - (truth - 1900))

    # The pilots keep gear 4
    kind = derotator.known_symbols(2)[0]
    assert np.all(s.gear[rows][kind[s.frame_symbol[rows]] == 2] == 4)


# -----------------------------------------------------------------------------
# Rule 4 inside an epoch and the squared payload of tracked frames
# -----------------------------------------------------------------------------

KEEP_RANGE = 24576
TRIM_PRIOR = (5, 1)
TRIM_SHIFTS = {5120: 10, 9216: 6}       # frequency-only correction


def kept_of(result):
    return [item.kept for item in result.outcomes if item.action == RESTART]


def frame_start(result, number):
    """First output row of applied frame number, its outcome and the f that the loop held before it."""
    outcome, rows = frames(result)[number]
    first = int(rows[0])
    return outcome, first, int(result.symbols.frequency[first - 1])


def strong_stream_with_a_missing_lock(seed, missing=3, codes=(27, 29, 31, 27, 29, 31), omega=700):
    """Strong frames, so that no start opens; frame missing has no lock, and the next one's is
    unprotected, so that rule 4 re-initialises there."""
    codes = list(codes)
    stream, starts = frame_stream(codes, omega=omega, amplitude=STRONG, seed=seed)

    def locks(rule_4_omega):
        out = []
        for number, (s0, code) in enumerate(zip(starts, codes)):
            if number == missing:
                continue
            value = rule_4_omega if number == missing + 1 else omega + 300
            out.append(lock(stream, s0, code, value, protected=int(number not in (0, missing + 1))))
        return out
    return stream, starts, codes, locks


def test_rule_4_keeps_f_within_the_range():
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=41)
    loop = candidate("keep-trim-settle")
    probe = run_with(stream, locks(700), loop)
    _, first, f = frame_start(probe, 3)
    base = rnd(f, 8)

    for offset, kept in ((0, True), (KEEP_RANGE, True), (-KEEP_RANGE, True), (KEEP_RANGE + 1, False),
                         (-KEEP_RANGE - 1, False)):
        result = run_with(stream, locks(base + offset), loop)
        assert actions(result) == [RESTART, TRACK, TRACK, RESTART, TRACK]
        assert kept_of(result) == [False, kept], offset
        outcome, first, before = frame_start(result, 3)
        assert before == f
        s = result.symbols
        n1 = int(s.frame_symbol[first])
        _, rows = frames(result)[3]
        header = rows[(s.frame_symbol[rows] < params.HEADER_SYMBOLS) & (s.gear[rows] >= 0)]
        if kept:
            # Phase from S taken at rnd(f, 8), f kept, header in the tracking gear
            assert outcome.start_phase == feed_forward(stream, outcome.sample, codes[4], base & 0xFFFFFF)
            assert int(s.phase[first]) == (outcome.start_phase + n1 * f) & MASK
            assert int(s.frequency[first]) == f
            assert set(s.gear[header].tolist()) == {5}
        else:
            omega = (base + offset) & 0xFFFFFF
            assert outcome.start_phase == feed_forward(stream, outcome.sample, codes[4], omega)
            assert int(s.frequency[first]) == signed32(omega << 8)
            assert set(s.gear[header].tolist()) == {0, 1, 2, 3}

    # Release 1.2 and blocks-ahead re-initialise from the lock's omega
    for name in ("release-1.2", "blocks-ahead"):
        result = run_with(stream, locks(base), candidate(name))
        assert kept_of(result) == [False, False]
        _, first, _ = frame_start(result, 3)
        assert int(result.symbols.frequency[first]) == signed32((base & 0xFFFFFF) << 8)


def test_rule_4_keeps_f_only_after_a_tracked_header():
    # The lock after the first frame is missing, so rule 4 comes before any tracked header
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=42, missing=1)
    result = run_with(stream, locks(1000), candidate("keep-trim-settle"))
    assert actions(result) == [RESTART, RESTART, TRACK, TRACK, TRACK]
    assert kept_of(result) == [False, False]

    # After a kept re-initialisation the loop is still trusted, so a second one keeps f too
    codes = [27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=-900, amplitude=STRONG, seed=43)
    locks = [lock(stream, s0, code, -900 + 200, protected=int(number not in (0, 3, 5)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number not in (2, 4)]
    for name in ("keep-trim-settle", "keep-trim"):
        result = run_with(stream, locks, candidate(name))
        assert actions(result) == [RESTART, TRACK, RESTART, RESTART, TRACK]
        assert kept_of(result) == [False, True, True]

        # A kept frame has no mean to settle, so its header and the next run gear 5
        s = result.symbols
        for index, (outcome, rows) in enumerate(frames(result)[2:], 2):
            header = rows[(s.frame_symbol[rows] < params.HEADER_SYMBOLS) & (s.gear[rows] >= 0)]
            assert set(s.gear[header].tolist()) == {5}, (name, index)


def test_rule_4_in_an_open_start_reinitialises():
    # Weak frames: the start is open at frame 4, so rule 4 ends it and opens a new one
    codes = [27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=800, seed=44)
    locks = [lock(stream, s0, code, 800 + 1100, protected=int(number in (1, 2, 5, 6)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number != 3]
    result = run_with(stream, locks, candidate("keep-trim-settle"))
    assert actions(result) == [RESTART, REACQUIRE, REACQUIRE, RESTART, REACQUIRE, REACQUIRE]
    assert kept_of(result) == [False, False]
    _, first, _ = frame_start(result, 3)
    assert int(result.symbols.frequency[first]) == signed32((800 + 1100) << 8)


def test_false_lock_after_a_missing_header():
    # The true lock of frame 3 is missing and an unprotected side peak 64 symbols late takes its
    # place. Within the range it keeps f, and the protected lock of frame 4 tracks from it.
    codes = [27, 29, 31, 27, 29, 31]
    truth = 700
    stream, starts = frame_stream(codes, omega=truth, amplitude=STRONG, seed=45)
    true_locks = [lock(stream, s0, code, truth + 300, protected=int(number > 0))
                  for number, (s0, code) in enumerate(zip(starts, codes)) if number != 3]
    for error, kept in ((11269, True), (42451, False)):
        false = lock(stream, starts[3] + 128, 27, truth + error)
        result = run_with(stream, sorted(true_locks + [false], key=lambda item: item.tag_first),
                          candidate("keep-trim-settle"))
        assert actions(result) == [RESTART, TRACK, TRACK, RESTART, TRACK, TRACK]
        assert kept_of(result) == [False, kept]
        _, first, f = frame_start(result, 3)
        after = int(result.symbols.frequency[first])
        assert after == (f if kept else signed32(((truth + error) & 0xFFFFFF) << 8))
        assert (abs(after / 256 - truth) < 200) == kept


def test_epoch_start_reinitialises_in_full():
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=41)
    probe = run_with(stream, locks(700), candidate("keep-trim-settle"))
    _, _, f = frame_start(probe, 3)
    second = locks(rnd(f, 8))
    for item in second[3:]:
        item.epoch = 1
    unit = derotator.Derotator(stream, 0, second, epoch=1, start=candidate("keep-trim-settle"))
    result = unit.run()
    assert actions(result) == [derotator.IGNORED_EPOCH] * 3 + [RESTART, TRACK]
    assert kept_of(result) == [False]


def trim_check(result, number, code):
    """Phase steps of the squared-payload correction in one tracked frame, from the output."""
    s = result.symbols
    _, rows = frames(result)[number]
    n = s.frame_symbol[rows]
    blocks = signal.frame_lengths()[code] // 1024 - 2
    corrections = []
    for block in range(blocks):
        total_i = total_q = 0
        chosen = rows[(n >= 1024 * (block + 1)) & (n < 1024 * (block + 2))]
        for row in chosen.tolist():
            real, imag = rotate_back(int(s.y_i[row]), int(s.y_q[row]), int(s.frame_symbol[row]))
            total_i += real * real - imag * imag
            total_q += 2 * real * imag
        theta = cordic_step(rnd(total_i, 16), rnd(total_q, 16))
        share = derotator.reciprocal(TRIM_PRIOR[0] + TRIM_PRIOR[1] * block)
        correction = rnd(theta * share, 1)
        row = row_of(result, rows, 1024 * (block + 2) + 8)
        assert (int(s.phase[row]) - int(s.phase[row - 1])) & MASK == (int(s.frequency[row - 1]) + correction) & MASK
        corrections.append(correction)

    # Elsewhere the payload coasts
    payload = rows[(n > 1025) & (n < signal.frame_lengths()[code])]
    steps = (s.phase[payload] - s.phase[payload - 1]) & MASK
    plain = ~np.isin(s.frame_symbol[payload], [1024 * (block + 2) + 8 for block in range(blocks)])
    assert np.all(steps[plain] == (s.frequency[payload - 1][plain] & MASK))
    assert np.all(s.gear[payload] == -1)
    return corrections


def payload_turn(result, number):
    """Phase error in degrees of the last 1,024 payload symbols of a frame, from the squared symbols."""
    s = result.symbols
    _, rows = frames(result)[number]
    last = rows[(s.frame_symbol[rows] >= 8192) & (s.frame_symbol[rows] < 9216)]
    c = (s.y_i[last] + 1j * s.y_q[last]) * (1j ** -(s.frame_symbol[last] % 4))
    return np.degrees(np.angle(np.mean(c ** 2))) / 2


def test_squared_payload_trims_the_phase_of_tracked_frames():
    codes = [3, 3, 1, 5, 2, 3]
    truth = -500
    clean, starts = frame_stream(codes, omega=truth, amplitude=STRONG, seed=46)

    def turned(degrees):
        """The stream with the payload of frame 1 (code 3) turned after its header."""
        v = clean.v_i + 1j * clean.v_q
        v[starts[1] + 2 * 1024:starts[2]] *= np.exp(2j * np.pi * degrees / 360)
        return channelizer.ChannelStream(tag=clean.tag, v_i=np.round(v.real).astype(np.int64),
                                         v_q=np.round(v.imag).astype(np.int64), r_i=clean.r_i,
                                         r_q=clean.r_q, gain=clean.gain)

    left = {}
    for degrees in (0, 25):
        stream = turned(degrees)
        locks = [lock(stream, s0, code, truth + 300, protected=int(number > 0))
                 for number, (s0, code) in enumerate(zip(starts, codes))]
        result = run_with(stream, locks, candidate("keep-trim-settle"))
        assert actions(result) == [RESTART] + [TRACK] * 5
        assert len(trim_check(result, 1, 3)) == 7
        assert len(trim_check(result, 2, 1)) == 3
        assert len(trim_check(result, 5, 3)) == 7

        # The acquired frame and the 17,408-symbol frame run gear 6 instead
        s = result.symbols
        for number in (0, 3):
            _, rows = frames(result)[number]
            payload = rows[s.frame_symbol[rows] >= MEAN_SYMBOL]
            assert np.all(s.gear[payload][s.frame_symbol[payload] < signal.frame_lengths()[codes[number]]] == 6)
        left[degrees] = (payload_turn(result, 1), payload_turn(run_with(stream, locks, candidate("blocks-keep")), 1))

    # After seven blocks 4/11 of the turn is left, and all of it without the correction
    assert abs(left[25][0] - left[0][0] - 25 * 4 / 11) < 1
    assert abs(left[25][1] - left[0][1] - 25) < 1


def test_one_settle_header_in_the_recommended_loop():
    codes = [9, 11, 13, 15, 17, 9, 11, 13, 15, 17, 13]
    stream, starts = frame_stream(codes, omega=-700, seed=34)
    locks = [lock(stream, s0, code, -700 + 600, protected=int(index > 0))
             for index, (s0, code) in enumerate(zip(starts, codes))]
    for name, expected in (("keep-trim-settle", {8: 7, 9: 5, 10: 5}), ("keep-trim", {8: 7, 9: 8, 10: 5})):
        result = run_with(stream, locks, candidate(name))
        assert actions(result) == [RESTART] + [REACQUIRE] * 7 + [TRACK] * 3
        s = result.symbols
        for index, (outcome, rows) in enumerate(frames(result)):
            header = rows[(s.frame_symbol[rows] < params.HEADER_SYMBOLS) & (s.gear[rows] >= 0)]
            if index in expected:
                assert set(s.gear[header].tolist()) == {expected[index]}, (name, index)


def test_frequency_only_correction_of_tracked_frames():
    codes = [27, 3, 1, 29]
    truth = 400
    stream, starts = frame_stream(codes, omega=truth, amplitude=STRONG, seed=47)
    locks = [lock(stream, s0, code, truth + 300, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run_with(stream, locks, candidate("keep-frequency"))
    assert actions(result) == [RESTART] + [TRACK] * 3
    s = result.symbols
    for number, code in ((1, 3), (2, 1)):
        _, rows = frames(result)[number]
        step, apply = block_estimate(result, rows, code)
        row = row_of(result, rows, apply)
        shift = TRIM_SHIFTS[signal.frame_lengths()[code]]
        assert int(s.frequency[row]) == signed32(int(s.frequency[row - 1]) + rnd(step, shift))
        assert (int(s.phase[row]) - int(s.phase[row - 1])) & MASK == int(s.frequency[row - 1]) & MASK


# -----------------------------------------------------------------------------
# Review fixes
# -----------------------------------------------------------------------------

STEP_LIMIT = 16384
WEIGHT_LIMIT = 23
QUALITY_PHASE = 1 << 29
AHEAD_WEIGHTS_FIXED = {9396: 2, 17408: 2}


def bare_unit(name, weight=0, mean=0):
    """A derotator whose start state is set by hand, for the arithmetic of one block estimate."""
    zero = np.zeros(16, dtype=np.int64)
    stream = channelizer.ChannelStream(tag=np.arange(16, dtype=np.int64), v_i=zero, v_q=zero, r_i=zero,
                                       r_q=zero, gain=zero)
    unit = derotator.Derotator(stream, 0, [], start=candidate(name))
    unit.start_count, unit.mean, unit.phase, unit.frequency, unit.start_log = weight, mean, 0, mean & MASK, []
    return unit


def squared_blocks(second, weight=8):
    """Two squared-payload block sums, X_0 = (1, 0) and X_1 = second, so that D = X_1."""
    return {"kind": "square", "weight": weight, "blocks": 2, "due": True, "apply": 3080,
            "sum_i": [1 << 16, second[0] << 16], "sum_q": [0, second[1] << 16]}


@pytest.mark.parametrize("d, taken", [((0, 65535), True), ((-5, 65535), False), ((0, -65535), True),
                                      ((-7, -65535), False), ((-65535, 0), False)])
def test_block_step_beyond_a_quarter_turn_is_dropped(d, taken):
    theta = cordic_step(*d)
    assert (abs(theta) <= STEP_LIMIT) == taken
    for name in ("review-fixed", "keep-trim-settle"):
        unit = bare_unit(name, weight=1, mean=300 << 8)
        unit.blocks = squared_blocks(d)
        unit.take_blocks(3080)
        if taken or name == "keep-trim-settle":
            weight = 9
            move = rnd(theta * 32 * 8 * derotator.reciprocal(weight), 16)
        else:
            weight, move = 1, 0
        assert (unit.start_count, unit.mean) == (weight, (300 << 8) + move), name
        assert unit.phase == (move * (3080 - 1024)) & MASK


def test_cordic_input_saturates_after_rounding():
    # (131,071, 0) normalises to 65,536, one past the 17-bit input
    fixed, before = bare_unit("review-fixed"), bare_unit("keep-trim-settle")
    for d, expected in (((131071, 0), (65535, 0)), ((-131071, 0), (-65535, 0)), ((0, 131071), (0, 65535)),
                        ((65535, 0), (65535, 0)), ((-262143, 131071), (-65536, 32768))):
        assert fixed.cordic_input(*d) == expected
    assert before.cordic_input(131071, 0) == (65536, 0)
    for d, theta in (((131071, 0), 0), ((-131071, 0), -32768), ((0, 131071), 16384)):
        assert fixed.angle_of(*d) == theta


@pytest.mark.parametrize("d, taken", [((0, 65535), True), ((-5, 65535), False), ((40000, 3000), True)])
def test_block_correction_beyond_a_quarter_turn_is_skipped(d, taken):
    theta = cordic_step(*d)
    for name in ("review-fixed", "keep-trim-settle"):
        unit = bare_unit(name)
        unit.blocks = {"kind": "trim", "weight": TRIM_PRIOR, "blocks": 3, "due": True, "index": 1,
                       "apply": 3080, "sum_i": [0, d[0] << 16, 0], "sum_q": [0, d[1] << 16, 0]}
        unit.take_blocks(3080)
        step = rnd(theta * derotator.reciprocal(TRIM_PRIOR[0] + TRIM_PRIOR[1]), 1)
        assert unit.phase == ((step if taken or name == "keep-trim-settle" else 0) & MASK), name
        assert unit.blocks["index"] == 2 and unit.blocks["apply"] == 4104


def test_block_sums_and_w_saturate():
    unit = bare_unit("review-fixed")
    assert unit.block_sum(1024 * (1 << 23) - 1) == 131071
    assert unit.block_sum(-1024 * (1 << 23)) == -131072
    assert bare_unit("keep-trim-settle").block_sum(1024 * (1 << 23) - 1) == 131072

    # W = 20 and a weight of 16 take W to 23, with the estimate worth 3 headers
    unit = bare_unit("review-fixed", weight=20, mean=0)
    unit.blocks = squared_blocks((0, 40000), weight=16)
    unit.take_blocks(3080)
    theta = cordic_step(0, 40000)
    assert unit.start_count == WEIGHT_LIMIT
    assert unit.mean == rnd(theta * 32 * 3 * derotator.reciprocal(WEIGHT_LIMIT), 16)

    # At 23 an estimate adds nothing and a header enters at R(23)
    unit.blocks = squared_blocks((0, 40000), weight=16)
    before = unit.mean
    unit.take_blocks(3080)
    assert (unit.start_count, unit.mean) == (WEIGHT_LIMIT, before)
    unit.mean_due, unit.rejected, unit.frequency = True, 0, (before + 2300) & MASK
    unit.take_mean()
    assert (unit.start_count, unit.mean) == (WEIGHT_LIMIT, before + rnd(2300 * derotator.reciprocal(23), 16))


def header_offset(result, stream, number, code):
    """Feed-forward phase at rnd(f, 8) less the loop's phase at symbol 0 of applied frame number."""
    outcome, first, f = frame_start(result, number)
    s = result.symbols
    assert int(s.frame_symbol[first]) == 0
    ahead = feed_forward(stream, outcome.sample, code, rnd(f, 8) & 0xFFFFFF)
    return signed32(ahead - int(s.phase[first]))


def test_trust_after_the_settle_header():
    # The lock of frame 2 is missing: rule 4 at frame 3 follows a single tracked header
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=48, missing=2)
    assert kept_of(run_with(stream, locks(1000), candidate("keep-trim-settle"))) == [False, True]
    assert kept_of(run_with(stream, locks(1000), candidate("review-fixed"))) == [False, False]

    # Two tracked headers before it: both keep f
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=48, missing=3)
    for name in ("keep-trim-settle", "review-fixed"):
        assert kept_of(run_with(stream, locks(1000), candidate(name))) == [False, True], name


@pytest.mark.parametrize("degrees, trusted", [(20, True), (100, False), (-100, False)])
def test_poor_tracked_header_clears_trust(degrees, trusted):
    # The stream turns ahead of frame 3's header, whose tracked lock meets the loop that far off
    codes = [27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=700, amplitude=STRONG, seed=49)
    v = stream.v_i + 1j * stream.v_q
    v[starts[3]:] *= np.exp(2j * np.pi * degrees / 360)
    stream = channelizer.ChannelStream(tag=stream.tag, v_i=np.round(v.real).astype(np.int64),
                                       v_q=np.round(v.imag).astype(np.int64), r_i=stream.r_i, r_q=stream.r_q,
                                       gain=stream.gain)
    locks = [lock(stream, s0, code, 1000, protected=int(number not in (0, 5)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number != 4]
    result = run_with(stream, locks, candidate("review-fixed"))
    assert actions(result)[:5] == [RESTART, TRACK, TRACK, TRACK, RESTART]
    assert (abs(header_offset(result, stream, 3, codes[3])) <= QUALITY_PHASE) == trusted
    assert kept_of(result) == [False, trusted]
    assert kept_of(run_with(stream, locks, candidate("keep-trim-settle"))) == [False, True]


def test_no_payload_correction_on_a_kept_frame():
    codes = (27, 29, 31, 27, 3, 31)
    stream, starts, codes, locks = strong_stream_with_a_missing_lock(seed=50, codes=codes)
    for name, corrected in (("keep-trim-settle", True), ("review-fixed", False)):
        result = run_with(stream, locks(1000), candidate(name))
        assert kept_of(result) == [False, True]
        if corrected:
            assert len(trim_check(result, 3, 3)) == 7
            continue
        s = result.symbols
        _, rows = frames(result)[3]
        n = s.frame_symbol[rows]
        payload = rows[(n > 1025) & (n < 9216)]
        assert np.all((s.phase[payload] - s.phase[payload - 1]) & MASK == s.frequency[payload - 1] & MASK)


def test_lock_inside_a_kept_false_frame_retimes_the_grid():
    # An unprotected side peak in place of frame 3's lock names a 17,408-symbol frame, so the true
    # unprotected lock of frame 4 falls inside it
    codes = [27, 29, 31, 27, 29, 31]
    truth = 700
    stream, starts = frame_stream(codes, omega=truth, amplitude=STRONG, seed=51)
    true_locks = [lock(stream, s0, code, truth + 300, protected=int(number not in (0, 4)))
                  for number, (s0, code) in enumerate(zip(starts, codes)) if number != 3]
    false = lock(stream, starts[3] + 128, 5, truth + 11269)
    locks = sorted(true_locks + [false], key=lambda item: item.tag_first)
    result = run_with(stream, locks, candidate("keep-trim-settle"))
    assert actions(result) == [RESTART, TRACK, TRACK, RESTART, INSIDE, TRACK]
    result = run_with(stream, locks, candidate("review-fixed"))
    assert actions(result) == [RESTART, TRACK, TRACK, RESTART, RESTART, TRACK]
    assert kept_of(result) == [False, True, True]
    outcome, first, f = frame_start(result, 4)
    assert outcome.sample == starts[4] and int(result.symbols.frequency[first]) == f


def test_pilot_weights_of_the_review_fix():
    assert dict(candidate("review-fixed").pilot_ahead) == AHEAD_WEIGHTS_FIXED
    assert candidate("review-fixed-w8") == dataclasses.replace(candidate("review-fixed"),
                                                               pilot_ahead=candidate("keep-trim-settle").pilot_ahead)
    codes = [2, 27, 29]
    stream, starts = frame_stream(codes, omega=1300, seed=40)
    locks = [lock(stream, s0, code, 1900, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    unit = derotator.Derotator(stream, 0, locks, start=candidate("review-fixed"))
    unit.run()
    assert [entry[0] for entry in unit.start_log][:2] == [1, 3]


# -----------------------------------------------------------------------------
# Campaign harness
# -----------------------------------------------------------------------------

def test_campaign_stream_types():
    rng = np.random.default_rng(3)
    spread = [code for _ in range(20) for code in loop_start.stream_codes(rng, "codes-0to3")]
    assert set(spread) == {0, 1, 2, 3}
    assert loop_start.stream_codes(rng, "uniform-cw1") == [1] * loop_start.FRAMES
    assert loop_start.stream_codes(rng, "uniform-cw3") == [3] * loop_start.FRAMES
    assert set(loop_start.HELD_TYPES) <= set(loop_start.STREAMS)
    seeds = {loop_start.seed_of(stream, rate, index) for stream in loop_start.STREAMS
             for rate in range(3) for index in range(500)}
    assert len(seeds) == len(loop_start.STREAMS) * 3 * 500

    # The draws of the earlier types are those of the campaign before the new types
    seed, carrier, handover, missed = loop_start.draw("uniform-9216", 1, 4, -10.0)
    assert (seed, carrier.codes[:3], handover, sorted(missed)) == (721004, [3, 3, 3], 1582, [17, 19])


def measured_file(path, per_frame=0.5, drop=None, bases=(10000, 30000)):
    """Handover file whose values name their own Es/N0 and rate."""
    data = {"generator": "python3 -m perf.handover, test file", "model": "test", "units": "2^-24 turns per symbol",
            "handover": {}, "false_locks": {}, "first_decision_ms": {}, "first_header_ms": {},
            "reacquisition_false_locks": {}}
    for point, base in zip(("-10", "-3"), bases):
        data["handover"][point] = {str(rate): [base + 1000 * rate + k for k in range(7)] for rate in range(3)}
        data["first_decision_ms"][point] = {str(rate): [base / 1000 + rate + k / 10 for k in range(5)]
                                            for rate in range(3)}
        data["first_header_ms"][point] = {str(rate): [base / 1000 + rate for k in range(5)] for rate in range(3)}
        data["reacquisition_false_locks"][point] = {"per_carrier": 0.0, "locks": []}
        data["false_locks"][point] = {"per_frame": per_frame, "locks": [
            {"rate": 0, "offset_symbols": 32, "omega_error": base + 1, "protected": 1},
            {"rate": 0, "offset_symbols": -32, "omega_error": base + 2, "protected": 0},
            {"rate": 1, "offset_symbols": 64, "omega_error": base + 3, "protected": 1}]}
    if drop:
        table = data
        for key in drop[:-1]:
            table = table[key]
        del table[drop[-1]]
    path.write_text(json.dumps(data))
    return str(path)


@pytest.mark.parametrize("drop", [
    None, ("handover",), ("handover", "-3"), ("handover", "-10", "2"), ("first_decision_ms", "-3", "0"),
    ("false_locks", "-10")])
def test_measured_file_missing_or_incomplete_stops_the_run(tmp_path, drop):
    path = tmp_path / "handover.json"
    if drop is not None:
        measured_file(path, drop=drop)
    with pytest.raises(loop_start.MeasuredError):
        data = loop_start.load_measured(str(path))
        for esn0_db in (-10.0, -3.0):
            for rate in range(3):
                loop_start.draw_extras(1, rate, esn0_db, 24, data)


def test_measured_draws_come_from_their_rate_and_esn0(tmp_path):
    data = loop_start.load_measured(measured_file(tmp_path / "handover.json"))
    for esn0_db, base in ((-10.0, 10000), (-3.0, 30000)):
        for rate in range(3):
            extras = loop_start.draw_extras(725001, rate, esn0_db, 24, data)
            assert extras == loop_start.draw_extras(725001, rate, esn0_db, 24, data)
            assert all(0 <= value - base - 1000 * rate < 7 for value in extras.omega_errors)
            assert len(set(extras.omega_errors)) > 1
            assert extras.first_decision_ms in [base / 1000 + rate + k / 10 for k in range(5)]
            assert 4 <= len(extras.false_locks) <= 20
            offsets = {entry["offset_symbols"] for _, entry in extras.false_locks}
            assert offsets <= [{32, -32}, {64}, {32, -32, 64}][rate] and extras.pooled_false == (rate == 2)
    extras = loop_start.draw_extras(1, 2, -10.0, 24, loop_start.load_measured(
        measured_file(tmp_path / "none.json", per_frame=0.0)))
    assert extras.false_locks == [] and not extras.pooled_false
    uniform = loop_start.draw_extras(1, 0, -10.0, 24, None, "uniform", "none", "none")
    assert uniform == loop_start.Extras()


def test_campaign_locks_with_false_and_missing_headers():
    rate = 1
    decimation = params.DECIMATION[rate]
    delay = channelizer.CHANNEL_DELAY[rate]
    tag = decimation * (np.arange(200000, dtype=np.int64) + 1) - 1
    zero = np.zeros(len(tag), dtype=np.int64)
    stream = channelizer.ChannelStream(tag=tag, v_i=zero, v_q=zero, r_i=zero, r_q=zero, gain=zero)
    carrier = signal.Carrier(rate=rate, frequency_error=0.001, codes=[3, 1, 3, 1])
    starts = [2000, 20432, 30672, 49104]
    truth = [signal.Header(carrier=0, code=code, frame=frame, first_symbol=0,
                           first_time=decimation * (start + 1) - 1 - delay, last_time=0.0, last_count=0)
             for frame, (code, start) in enumerate(zip(carrier.codes, starts))]
    truth.append(signal.Header(carrier=0, code=-1, frame=-1, first_symbol=0, first_time=5000.0, last_time=0.0,
                               last_count=-1, decoy=True))
    entry = {"rate": 1, "offset_symbols": -32, "omega_error": 7000, "protected": 1}
    extras = loop_start.Extras(omega_errors=[100, -200, 300, -400], false_locks=[(1, entry), (3, entry)])
    locks, false, missing = loop_start.locks_of(carrier, truth, stream, 555, {2}, extras)
    true_omega = int(round(0.001 * (1 << 24)))
    assert missing == [30672]
    assert [(lock.tag_first, lock.protected, lock.omega - true_omega, lock.code) for lock in locks] == [
        (int(tag[2000]), 0, 100, 3), (int(tag[20368]), 1, 7000, 1), (int(tag[20432]), 1, -200, 1),
        (int(tag[49040]), 1, 7000, 1), (int(tag[49104]), 0, -400, 1)]
    assert false == [locks[1], locks[3]]

    # A wrong-code lock takes the place of its frame's lock, with its own code word or another one
    wrong = {"rate": 1, "offset_symbols": 0, "omega_error": 50, "protected": 0, "kind": "wrong_code"}
    for entry, code in ((wrong, (1 + 9) % params.CODE_WORDS), (dict(wrong, code=20), 20)):
        extras = loop_start.Extras(omega_errors=[0] * 4, false_locks=[(1, entry)], code_offsets={1: 9})
        locks, false, _ = loop_start.locks_of(carrier, truth, stream, 0, set(), extras)
        assert [(lock.tag_first, lock.code, lock.omega - true_omega) for lock in locks] == [
            (int(tag[2000]), 3, 0), (int(tag[20432]), code, 50), (int(tag[30672]), 3, 0), (int(tag[49104]), 1, 0)]
        assert false == [locks[1]]

    # The uniform handover error goes on every lock
    locks, false, _ = loop_start.locks_of(carrier, truth, stream, 555, set())
    assert [lock.omega - true_omega for lock in locks] == [555] * 4 and false == []


def test_held_frame_is_the_first_of_the_frames_below_20_degrees():
    def rows(degrees):
        return [{"payload_ms": (value / 360.0) ** 2, "frame": frame} for frame, value in enumerate(degrees)]

    assert loop_start.held_frame(rows([40, 19, 25, 19.9, 5, 7])) == 3
    assert loop_start.held_frame(rows([5, 6, 7])) == 0
    assert loop_start.held_frame(rows([5, 6, 20.0])) is None
    assert loop_start.held_frame(rows([])) is None

    # The first acquisition ends at the next re-initialisation
    frames = rows([30, 10, 12, 50, 35, 8])
    for row, since in zip(frames, [0, 1, 2, 0, 1, 2]):
        row["since_restart"] = since
    assert loop_start.first_acquisition(frames) == frames[:3]
    assert loop_start.held_frame(loop_start.first_acquisition(frames)) == 1
    assert loop_start.held_frame(frames) == 5


def test_shared_shape_gives_the_stimulus_of_each_esn0():
    carriers = [signal.Carrier(rate=2, centre=5.0e6, esn0_db=esn0_db, codes=[1, 3], lead_symbols=600,
                               timing=timing, frequency_error=0.001, clock_ppm=3.0, phase=1.0)
                for esn0_db, timing in ((-10.0, 0.2), (-3.0, 0.2), (-3.0, -0.3), (-10.0, 0.2))]
    samples = stimulus.carrier_samples(carriers[0], tail=300)
    expected = [stimulus.generate([carrier], 11, samples)[:2] for carrier in carriers]
    with loop_start.shared_shape():
        for carrier, (x_i, x_q) in zip(carriers, expected):
            got = signal.generate([carrier], samples, 11)
            assert np.array_equal(got[0], x_i) and np.array_equal(got[1], x_q)


def campaign_job(tmp_path, index, per_frame, methods=("release", "mean-bpsk")):
    path = measured_file(tmp_path / "handover.json", per_frame=per_frame, bases=(100, 300))
    loop_start.set_measured(loop_start.load_measured(path))
    try:
        return loop_start.job(("codes-0to3", 0, index, [-10.0], list(methods), {"frames": 12}))[0]
    finally:
        loop_start.set_measured(None)


def test_campaign_job_held_time(tmp_path):
    run = campaign_job(tmp_path, 0, 0.0)
    assert run == campaign_job(tmp_path, 0, 0.0, ("mean-bpsk", "release"))
    assert run["false_locks"] == 0 and run["missed"] == [] and len(run["omega_errors"]) == 12
    assert loop_start.figures_of(list(run["methods"].values()))["first_decision_drawn"]
    starts = np.concatenate([[0], np.cumsum([derotator.FRAME_LENGTHS[code] for code in run["codes"]])])
    for item in run["methods"].values():
        assert item["held_frame"] is not None
        assert item["held_clock_ms"] == pytest.approx(run["first_decision_ms"] + item["held_decision_ms"])

        # Decided 1 ms (5,000 symbols) after header symbol 1,023 of the first frame, out 6,144
        # symbols after the held frame's first symbol
        symbols = item["held_decision_ms"] * 1e-3 * params.RATE_CODES[0]
        assert abs(symbols - (starts[item["held_frame"]] + 6144 - 1023.5 - 5000)) <= 1.5

        # Steady-state frames from the eighth after the only re-initialisation
        assert item["restarts"] == 1 and item["steady_frames"] == len(item["frame_ms"][8:])
        assert item["steady_above"] == sum(1 for value in item["frame_ms"][8:] if value >= 20)
    rows = list(run["methods"].values())
    kept = [item for item in rows if not item["lost"]]
    assert loop_start.figures_of(rows)["steady_above_kept"] == pytest.approx(
        sum(item["steady_above"] for item in kept) / sum(item["steady_frames"] for item in kept))
    older = [{key: value for key, value in item.items() if key != "steady_above"} for item in rows]
    assert loop_start.figures_of(older)["steady_above_kept"] is None


def test_campaign_job_counts_a_protected_false_lock_in_a_start(tmp_path):
    run = campaign_job(tmp_path, 6, 0.1)
    release, ours = run["methods"]["release"], run["methods"]["mean-bpsk"]
    assert (run["false_locks"], run["false_protected"]) == (1, 1)
    assert (release["starts"], release["false_actions"]) == (0, {TRACK: 1})
    assert (ours["starts"], ours["starts_false"], ours["starts_missing"]) == (1, 1, 0)
    assert ours["false_actions"] == {REACQUIRE: 1}


def test_start_cases_with_a_missing_and_a_false_lock():
    # Frame 3 has no lock and the unprotected lock of frame 4 opens a second start
    codes = [27, 29, 31, 27, 29, 31, 27, 29, 31, 27, 29, 31, 27]
    stream, starts = frame_stream(codes, omega=800, seed=9)
    locks = [lock(stream, s0, code, 800 + 1100, protected=int(number in (1, 2)))
             for number, (s0, code) in enumerate(zip(starts, codes)) if number != 3]
    result = run(stream, locks)
    cases = loop_start.start_cases(result, stream, derotator.LoopStart(), [], [starts[3], starts[12] + 10])
    assert cases == {"starts": 2, "starts_false": 0, "starts_missing": 1, "false_actions": {}}
    assert loop_start.start_cases(result, stream, derotator.RELEASE_1_1, [], [starts[3]])["starts"] == 0

    # Weak starts ended at once by rule 4 count, a strong re-initialisation opens none
    codes = [27, 29, 31]
    stream, starts = frame_stream(codes, omega=500, seed=13)
    locks = [lock(stream, starts[0], 27, 500), lock(stream, starts[1] + 3, 29, 500),
             lock(stream, starts[2], 31, 500)]
    result = run(stream, locks)
    assert actions(result) == [RESTART, RESTART, INSIDE]
    assert loop_start.start_cases(result, stream, derotator.LoopStart(), [], [])["starts"] == 2
    codes = [27, 26, 29]
    stream, starts = frame_stream(codes, omega=-1100, amplitude=STRONG, seed=17)
    locks = [lock(stream, s0, code, -1100, protected=number % 2)
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = run(stream, locks)
    assert actions(result) == [RESTART, TRACK, TRACK]
    assert loop_start.start_cases(result, stream, derotator.LoopStart(), [], [])["starts"] == 0

    # A protected false lock in the start, whose frame covers the next header
    codes = [27, 29, 31, 27, 29, 31]
    stream, starts = frame_stream(codes, omega=-900, seed=12)
    locks = [lock(stream, s0, code, -900 - 700) for s0, code in zip(starts, codes)]
    false = lock(stream, starts[1] + 2 * 3000, 27, -900 + 2500, protected=1)
    result = run(stream, sorted(locks + [false], key=lambda item: item.tag_first))
    cases = loop_start.start_cases(result, stream, derotator.LoopStart(), [false], [])
    assert cases == {"starts": 2, "starts_false": 1, "starts_missing": 0, "false_actions": {REACQUIRE: 1}}


def test_summaries_of_other_types_join_a_method(tmp_path):
    def summary(path, streams):
        table = {"-10 dB": {"keep": {"types": {stream: {"lost": index} for index, stream in enumerate(streams)},
                                     "rates": {stream + " @ 5": {} for stream in streams}, "all": {}}}}
        draws = {"-10 dB": {stream: {"acquisitions": 1} for stream in streams}}
        path.write_text(json.dumps({"esn0": [-10.0], "table": table, "draws": draws}))
        return str(path)

    first = summary(tmp_path / "a.json", ["pilots", "mixed"])
    second = summary(tmp_path / "b.json", ["uniform-5120"])
    merged, counts = loop_start.merge_summaries([first, second])
    assert sorted(merged["-10 dB"]["keep"]["types"]) == ["mixed", "pilots", "uniform-5120"]
    assert sorted(merged["-10 dB"]["keep"]["rates"]) == ["mixed @ 5", "pilots @ 5", "uniform-5120 @ 5"]
    assert sorted(counts["-10 dB"]) == ["mixed", "pilots", "uniform-5120"]
