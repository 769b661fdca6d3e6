# =============================================================================
# test_derotator.py : Symbol delay, derotator, loop, grid and packets
# =============================================================================

import json
import math
import os

import numpy as np

from acq import channelizer, derotator, header, params, signal, tables, vectors

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
DECIMATION = params.DECIMATION[0]


def clean_stream(codes, lead=300, tail=params.SYMBOL_DELAY // 2 + 200, phase=0.3, omega=0,
                 amplitude=60.0, noise=0.0, seed=1, offset=0):
    """Channel stream at rate 0 with frames on the even samples from 2 lead + offset."""
    rng = np.random.default_rng(seed)
    parts = [np.zeros(lead, dtype=complex)]
    starts = []
    position = lead
    for code in codes:
        kind, bits, turn = derotator.known_symbols(code)
        frame = bits * (1j ** turn)
        frame[kind == 0] = np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, kind.size) + 1))[kind == 0]
        parts.append(frame)
        starts.append(2 * position + offset)
        position += len(frame)
    parts.append(np.zeros(tail, dtype=complex))
    symbols = np.concatenate(parts)
    n = np.arange(len(symbols))
    turns = phase + n * omega / 2.0 ** params.FREQ_BITS
    wave = amplitude * symbols * np.exp(2j * np.pi * turns)
    wave += noise * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    samples = np.zeros(2 * len(n) + offset, dtype=complex)
    samples[offset::2] = wave
    samples[offset + 1::2] = 0.5 * wave
    v_i = np.clip(np.round(samples.real), -256, 255).astype(np.int64)
    v_q = np.clip(np.round(samples.imag), -256, 255).astype(np.int64)
    tag = DECIMATION * (np.arange(len(samples), dtype=np.int64) + 1) - 1
    zero = np.zeros(len(samples), dtype=np.int64)
    stream = channelizer.ChannelStream(tag=tag, v_i=v_i, v_q=v_q, r_i=zero, r_q=zero, gain=zero)
    return stream, starts


def lock_at(stream, sample, code, omega=0, protected=0, epoch=0, arrival=None):
    return derotator.Lock(tag_first=int(stream.tag[sample]), omega=omega & 0xFFFFFF, code=code,
                          protected=protected, epoch=epoch, arrival=arrival)


def residual(result, phase, omega):
    """Phase error in turns of every output symbol against the stream's rotation."""
    symbols = result.symbols
    n = symbols.sample / 2.0
    truth = phase + n * omega / 2.0 ** params.FREQ_BITS
    error = truth - symbols.phase / 2.0 ** params.PHASE_BITS
    return (error + 0.5) % 1.0 - 0.5


# -----------------------------------------------------------------------------
# Frame layout and generator
# -----------------------------------------------------------------------------

def test_pilot_layout_matches_frozen_lengths():
    for row in tables.load_modcod():
        code = row["index"]
        length = row["frame_symbols"]
        blocks = signal.pilot_blocks(code)
        assert blocks == (row["pilots"] and (length - params.HEADER_SYMBOLS) // params.PILOT_PERIOD)
        if length < params.FRAME_MAX:
            payload = length - params.HEADER_SYMBOLS - params.PILOT_SYMBOLS * blocks
            assert blocks == row["pilots"] * (payload // params.PILOT_SPACING)
        mask = signal.pilot_mask(code)
        assert mask.sum() == params.PILOT_SYMBOLS * blocks
        if blocks:
            last = signal.pilot_start(blocks - 1) + params.PILOT_SYMBOLS
            assert last <= length and not mask[:2500].any() and mask[2500:2536].all()
    assert [signal.pilot_blocks(code) for code in (4, 6, 0, 18, 32, 33)] == [10, 10, 2, 3, 2, 0]

    # Code word 35 lies past the table and takes the last entry's layout
    assert signal.frame_lengths()[35] == 5192 and signal.pilot_blocks(35) == 2


def test_generator_inserts_pilots():
    carrier = signal.Carrier(codes=[2, 3], lead_symbols=10)
    symbols, headers = signal.build_symbols(np.random.default_rng(5), carrier)
    start = headers[0][2]
    mask = signal.pilot_mask(2)
    frame = symbols[start:start + len(mask)]
    assert np.all(frame[mask] == 1.0)
    assert not np.all(frame[~mask][params.HEADER_SYMBOLS:] == 1.0)
    assert np.array_equal(frame[:params.HEADER_SYMBOLS], signal.header_symbols(2))


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_derotation_is_rounded_and_never_saturates():
    rng = np.random.default_rng(3)
    v_i = rng.integers(-256, 256, 5000)
    v_q = rng.integers(-256, 256, 5000)
    phase = rng.integers(0, 1 << 32, 5000)
    y_i, y_q = derotator.derotate(v_i, v_q, phase)
    for index in range(0, 5000, 97):
        k = ((int(phase[index]) + (1 << 21)) >> 22) % 1024
        c, s = params.MIX_COS[k], params.MIX_SIN[k]
        assert y_i[index] == params.rnd(int(v_i[index]) * c + int(v_q[index]) * s, 13)
        assert y_q[index] == params.rnd(int(v_q[index]) * c - int(v_i[index]) * s, 13)
    corner_i, corner_q = derotator.derotate(np.array([-256, -256]), np.array([-256, 255]),
                                            np.array([1 << 29, 3 << 29]))
    assert np.max(np.abs(np.concatenate([corner_i, corner_q]))) == 1448


def test_phase_error_sign_and_swaps():
    for turn in range(4):
        for bit in (1, -1):
            known = bit * 1j ** turn
            for angle in (0.05, -0.05):
                y = 1000 * known * np.exp(2j * np.pi * angle)
                _, error = derotator.correlate(int(round(y.real)), int(round(y.imag)), turn, bit)
                assert np.sign(error) == np.sign(angle)


def test_feed_forward_phase():
    for phase in (0.0, 0.2, 0.49, -0.3):
        stream, starts = clean_stream([27], phase=phase, omega=700)
        lock = lock_at(stream, starts[0], 27, omega=700)
        start = derotator.start_phase(stream.v_i, stream.v_q, starts[0], lock)
        truth = phase + starts[0] / 2 * 700 / 2.0 ** params.FREQ_BITS
        error = (truth - start / 2.0 ** 32 + 0.5) % 1.0 - 0.5
        assert abs(error) < 1.0 / 360


# -----------------------------------------------------------------------------
# Loop
# -----------------------------------------------------------------------------

def test_update_latency_is_two_symbols():
    # Eight averaged headers, the pilot frame first and a plain pi/2-BPSK frame in gear 6, then
    # a tracked 17,408-symbol frame in gears 5 and 6. Amplitude 40 keeps |S| near 10,240,
    # below the start level.
    codes = [0, 1, 27, 29, 31, 27, 29, 31, 5]
    stream, starts = clean_stream(codes, omega=1500, amplitude=40.0, noise=13.0)
    locks = [lock_at(stream, s0, code, protected=int(number > 0))
             for number, (s0, code) in enumerate(zip(starts, codes))]
    result = derotator.Derotator(stream, 0, locks).run()
    assert [item.action for item in result.outcomes] == (
        [derotator.APPLIED_RESTART] + [derotator.APPLIED_REACQUIRE] * 7 + [derotator.APPLIED_TRACK])
    s = result.symbols
    gears = {0: (18, 8), 1: (17, 9), 2: (16, 7), 3: (15, 6), 4: (17, 3), 5: (15, 1), 6: (14, 1)}
    correction_p = np.array([0 if g < 0 else e << gears[g][0] for e, g in zip(s.error.tolist(),
                                                                             s.gear.tolist())])
    correction_f = np.array([0 if g < 0 else e << gears[g][1] for e, g in zip(s.error.tolist(),
                                                                             s.gear.tolist())])
    assert set(s.gear.tolist()) == {-1, 0, 1, 2, 3, 4, 5, 6}
    assert (s.gear == 6).sum() == (5120 - 1032) + (17408 - 1032)

    # f used by each symbol: the previous symbol's f after its step, the running mean M(k) at
    # frame symbol 1,032 of each averaged frame, and the start values at each re-acquired
    # frame's symbol 0
    f_used = np.concatenate([[0], s.frequency[:-1]])
    reciprocals = {2: 32768, 3: 21845, 4: 16384, 5: 13107, 6: 10923, 7: 9362, 8: 8192}
    mean = None
    firsts = []
    for k, outcome in enumerate(result.applied[:8], 1):
        first = int(np.flatnonzero(s.sample == outcome.sample)[0])
        if k > 1:
            f_used[first] = mean
            assert s.frequency[first] == mean and s.phase[first] == outcome.start_phase
            firsts.append(first)
        row = int(np.flatnonzero(s.sample == outcome.sample + 2 * 1032)[0])
        header_f = int(s.frequency[row - 1])
        mean = header_f if k == 1 else mean + ((header_f - mean) * reciprocals[k] + (1 << 15) >> 16)
        f_used[row] = mean

    # f(n+1) = f(n) + I(n-1) and phi(n+1) = phi(n) + f(n) + P(n-1), where each re-acquired
    # frame sets phi and f of its symbol 0 and clears the pending P and I
    for first in firsts:
        correction_p[first - 1] = correction_f[first - 1] = 0
    steps = np.arange(1, len(s.sample) - 1)
    assert np.array_equal((f_used[steps] + correction_f[steps - 1]) & 0xFFFFFFFF,
                          s.frequency[steps] & 0xFFFFFFFF)
    steps = steps[~np.isin(steps + 1, firsts)]
    assert np.array_equal((s.phase[steps] + f_used[steps] + correction_p[steps - 1]) & 0xFFFFFFFF,
                          s.phase[steps + 1])


def test_pull_in_of_the_largest_handover():
    omega = 1800
    for sign, phase in ((1, 0.1), (-1, 0.45)):
        handover = sign * (params.BIN_SPACING_DEFAULT // 2 + 1342)
        stream, starts = clean_stream([1, 27], phase=phase, omega=omega, noise=15.0, amplitude=40.0)
        locks = [lock_at(stream, starts[0], 1, omega=omega + handover),
                 lock_at(stream, starts[1], 27, omega=omega + handover)]
        result = derotator.Derotator(stream, 0, locks).run()
        error = residual(result, phase, omega)
        n = result.symbols.frame_symbol
        assert np.sqrt(np.mean(error[(n >= 900) & (n < 1024)][:124] ** 2)) < 10.0 / 360
        frequency = result.symbols.frequency[params.HEADER_SYMBOLS] / 2.0 ** params.PHASE_FRACTION
        assert abs(frequency - omega) < abs(handover) / 2


def test_pilots_hold_phase_in_tracking():
    omega = 900
    stream, starts = clean_stream([4, 4], omega=omega, noise=30.0, amplitude=40.0)
    locks = [lock_at(stream, starts[0], 4, omega=omega + 1500),
             lock_at(stream, starts[1], 4, protected=1)]
    result = derotator.Derotator(stream, 0, locks).run()
    error = residual(result, 0.3, omega)
    second = result.symbols.sample >= starts[1]
    assert np.sqrt(np.mean(error[second] ** 2)) < 10.0 / 360
    assert (result.symbols.known[second] == 2).sum() == 10 * params.PILOT_SYMBOLS


# -----------------------------------------------------------------------------
# Locks, grid and packets
# -----------------------------------------------------------------------------

def test_lock_rules():
    codes = [1, 27, 29, 31, 1]
    stream, starts = clean_stream(codes, amplitude=40.0)       # weak headers open the start
    end = lambda k: starts[k] + 2 * 5120
    locks = [
        lock_at(stream, starts[0], 1),
        lock_at(stream, starts[0] + 3001, 27),                  # inside the frame
        lock_at(stream, end(0) + 1, 27),                        # at the frame end, other parity
        lock_at(stream, starts[2] + 5, 29, epoch=3),            # other epoch
        lock_at(stream, starts[3] + 7, 31),                     # after a frame without a lock
        lock_at(stream, starts[3] + 2007, 1, protected=1),      # protected, re-acquires in the start
    ]
    result = derotator.Derotator(stream, 0, locks).run()
    actions = {item.lock.tag_first: item.action for item in result.outcomes}
    assert [actions[lock.tag_first] for lock in locks] == [
        derotator.APPLIED_RESTART, derotator.IGNORED_INSIDE, derotator.APPLIED_REACQUIRE,
        derotator.IGNORED_EPOCH, derotator.APPLIED_RESTART, derotator.APPLIED_REACQUIRE]
    assert result.locks_ignored == 1


def test_stale_and_full_queue():
    stream, starts = clean_stream([1, 1])
    early = derotator.Lock(tag_first=1, omega=0, code=1, arrival=int(stream.tag[5]))
    locks = [early, lock_at(stream, starts[0], 1)]
    for index in range(params.PENDING_LOCKS + 1):
        locks.append(lock_at(stream, starts[0] + 301 + 10 * index, 1,
                             arrival=int(stream.tag[starts[0] + 4000 + index])))
    result = derotator.Derotator(stream, 0, locks).run()
    actions = [item.action for item in result.outcomes]
    assert actions.count(derotator.IGNORED_STALE) == 1
    # the early lock holds its place until the first sample leaves the delay
    assert actions.count(derotator.IGNORED_FULL) == 3
    assert actions.count(derotator.IGNORED_INSIDE) == params.PENDING_LOCKS - 2
    assert result.locks_ignored == params.PENDING_LOCKS + 2
    assert result.queue_peak == params.PENDING_LOCKS


def test_grid_moves_at_packet_boundary_and_nothing_is_lost():
    stream, starts = clean_stream([1, 27, 29])
    locks = [lock_at(stream, starts[0], 1), lock_at(stream, starts[1] + 1, 27, protected=1),
             lock_at(stream, starts[2], 29, protected=1)]
    result = derotator.Derotator(stream, 0, locks).run()
    s = result.symbols
    steps = np.diff(s.sample)
    moves = np.flatnonzero(steps == 3) + 1
    assert set(steps.tolist()) == {2, 3} and len(moves) == 2
    assert all(move % params.PACKET_SYMBOLS == 0 for move in moves)
    assert all(0 < s.sample[move] - s0 <= 2 * params.PACKET_SYMBOLS
               for move, s0 in zip(moves, (starts[1] + 1, starts[2])))
    counts = [packet.count for packet in result.packets]
    assert len(counts) == len(s.sample) // params.PACKET_SYMBOLS
    assert set(np.diff(counts).tolist()) <= {2 * DECIMATION * 64, 2 * DECIMATION * 64 + DECIMATION}
    for packet in result.packets:
        assert len(packet.bytes()) == 200 and packet.bytes()[0] == 0xA0

    # Header symbols from the move on update the loop
    second = (s.sample > starts[1]) & (s.sample < starts[2])
    on_grid = (s.sample[second] - starts[1] - 1) % 2 == 0
    assert np.all((s.known[second] > 0) == (on_grid & (s.frame_symbol[second] < 1024)))
    assert not on_grid[0] and on_grid[-1]


def test_symbols_leave_only_after_the_delay():
    stream, starts = clean_stream([1, 1], tail=100)
    result = derotator.Derotator(stream, 0, [lock_at(stream, starts[0], 1)]).run()
    assert result.symbols.sample.max() < len(stream.tag) - params.SYMBOL_DELAY
    assert result.symbols.sample[0] == starts[0]
    assert np.array_equal(result.symbols.count, stream.tag[result.symbols.sample] - channelizer.CHANNEL_DELAY[0])


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_sym_case(name):
    path = os.path.join(CASES, name)
    config = vectors.read_config(os.path.join(path, "config.txt"))
    locks = {}
    for row in vectors.data_lines(os.path.join(path, "locks.txt")):
        carrier, arrival, tag, omega, code, protected, epoch = [int(field, 16) for field in row]
        locks.setdefault(carrier, []).append(derotator.Lock(tag_first=tag, omega=omega, code=code,
                                                            protected=protected, epoch=epoch,
                                                            arrival=arrival))
    return path, config, locks


def test_sym_case_files_agree_with_model():
    for name in ("sym_short", "sym_rules", "sym_rates", "sym_start_mixed", "sym_start_bpsk",
                 "sym_start_false", "sym_start_gaps"):
        path, config, locks = read_sym_case(name)
        for carrier in range(4):
            if not config["carriers"] >> carrier & 1:
                continue
            rows = np.array([[int(field, 16) for field in row]
                             for row in vectors.data_lines(os.path.join(path, "chan_in_c%d.txt" % carrier))])
            sign = lambda column: np.where(column >= 256, column - 512, column)
            zero = np.zeros(len(rows), dtype=np.int64)
            stream = channelizer.ChannelStream(tag=rows[:, 0], v_i=sign(rows[:, 1]), v_q=sign(rows[:, 2]),
                                               r_i=zero, r_q=zero, gain=zero)
            result = derotator.Derotator(stream, config["rate_c%d" % carrier], locks.get(carrier, []),
                                         carrier=carrier, epoch=config["epoch"]).run()
            with open(os.path.join(path, "expected_sym_c%d.txt" % carrier)) as handle:
                expected = handle.read().split()
            assert expected == ["".join("%02x" % b for b in packet.bytes()) for packet in result.packets]
            assert len(expected) > 100


def test_sym_start_cases_reach_every_special_case():
    # Outcome codes (0 re-initialised, 1 tracked, 2 inside the frame, 6 re-acquired) and
    # the gears of the symbols, 7 for none
    plans = {("sym_start_mixed", 0): ([0, 6, 6, 6, 6, 6, 6, 6], {0, 1, 2, 3, 4, 7}),
             ("sym_start_bpsk", 0): ([0, 6, 6, 6, 6, 6, 6, 6, 1, 1], {0, 1, 2, 3, 5, 6, 7}),
             ("sym_start_bpsk", 1): ([0, 6, 6], {0, 1, 2, 3, 6, 7}),
             ("sym_start_bpsk", 2): ([0, 1, 1], {0, 1, 2, 3, 5, 6, 7}),
             ("sym_start_false", 0): ([0, 2, 6, 6, 2, 0, 6, 6, 6], {0, 1, 2, 3, 7}),
             ("sym_start_gaps", 0): ([0, 6, 6, 0, 6], {0, 1, 2, 3, 4, 7})}
    for (name, carrier), (outcomes, gears) in plans.items():
        path = os.path.join(CASES, name)
        rows = vectors.data_lines(os.path.join(path, "outcomes.txt"))
        assert [int(row[2], 16) for row in rows if int(row[0], 16) == carrier] == outcomes, name
        rows = vectors.data_lines(os.path.join(path, "symbols_c%d.txt" % carrier))
        assert {int(row[6], 16) for row in rows} == gears, (name, carrier)
    with open(os.path.join(CASES, "sym_start_gaps", "meta.json")) as handle:
        assert json.load(handle)["carriers"][0]["grid_moves"] == 2

    # Header sum S of every re-initialisation, read back from the channel stream: each opens
    # the start but carrier 2's of sym_start_bpsk
    opens = {("sym_start_mixed", 0): [True], ("sym_start_bpsk", 0): [True],
             ("sym_start_bpsk", 1): [True], ("sym_start_bpsk", 2): [False],
             ("sym_start_false", 0): [True, True], ("sym_start_gaps", 0): [True, True]}
    for (name, carrier), expected in opens.items():
        path, config, locks = read_sym_case(name)
        rows = np.array([[int(field, 16) for field in row]
                         for row in vectors.data_lines(os.path.join(path, "chan_in_c%d.txt" % carrier))])
        index = {tag: position for position, tag in enumerate(rows[:, 0].tolist())}
        v_i, v_q = [np.where(column >= 256, column - 512, column) for column in (rows[:, 1], rows[:, 2])]
        codes = {lock.tag_first: lock for lock in locks[carrier]}
        got = []
        for row in vectors.data_lines(os.path.join(path, "outcomes.txt")):
            if int(row[0], 16) != carrier or int(row[2], 16) != 0:
                continue
            lock = codes[int(row[1], 16)]
            s0 = index[lock.tag_first]
            total = 0j
            for n in range(64):
                phase = ((n * lock.omega) % (1 << 24)) << 8
                table = ((phase + (1 << 21)) >> 22) % 1024
                cos, sin = params.MIX_COS[table], params.MIX_SIN[table]
                a, b = int(v_i[s0 + 2 * n]), int(v_q[s0 + 2 * n])
                y = complex(params.rnd(a * cos + b * sin, 13), params.rnd(b * cos - a * sin, 13))
                total += int(header.code_bits()[lock.code][n]) * y * (-1j) ** n
            got.append(total.real ** 2 + total.imag ** 2 < 12500 ** 2)
        assert got == expected, (name, carrier)

    # Gear 6 symbols per applied frame of sym_start_bpsk: codes 1 and 3 in the start, the
    # tracked code 5 frame after eight headers, and not the tracked code 1 frame
    path, config, locks = read_sym_case("sym_start_bpsk")
    decided = {0: [0, 5120 - 1032, 0, 9216 - 1032, 0, 0, 0, 0, 17408 - 1032, 0],
               1: [9216 - 1032, 5120 - 1032, 0], 2: [5120 - 1032, 0, 0]}
    for carrier, expected in decided.items():
        delay = channelizer.CHANNEL_DELAY[config["rate_c%d" % carrier]]
        rows = np.array([[int(row[0], 16), int(row[6], 16)]
                         for row in vectors.data_lines(os.path.join(path, "symbols_c%d.txt" % carrier))])
        firsts = [lock.tag_first - delay for lock in locks[carrier]] + [1 << 48]
        assert [int(((rows[:, 0] >= first) & (rows[:, 0] < last) & (rows[:, 1] == 6)).sum())
                for first, last in zip(firsts, firsts[1:])] == expected, carrier


def test_top_smoke_symbol_packets_agree_with_model():
    from acq import system
    path = os.path.join(CASES, "top_smoke")
    writes = [tuple(int(field, 16) for field in row)
              for row in vectors.data_lines(os.path.join(path, "config.txt"))]
    x_i, x_q = vectors.read_adc(os.path.join(path, "adc.txt"))
    results = system.run(x_i, x_q, writes, symbols=True)
    for carrier, result in enumerate(results):
        with open(os.path.join(path, "expected_sym_c%d.txt" % carrier)) as handle:
            expected = handle.read().split()
        got = [] if result.symbols is None else result.symbols.packets
        assert expected == ["".join("%02x" % b for b in packet.bytes()) for packet in got]
        assert len(expected) > 50
        assert [item.action for item in result.symbols.outcomes][0] == derotator.APPLIED_RESTART


def test_symbols_in_the_delay_at_a_fault_are_not_sent():
    from acq import system
    wave = signal.Carrier(rate=0, centre=-5.0e6, esn0_db=3.0, codes=[1, 27, 0, 31, 29],
                          lead_symbols=1200, frequency_error=0.001, clock_ppm=2.0)
    x_i, x_q, truth = signal.generate([wave], 184000, 91)
    writes = [(0x021, signal.ftw_of(-5.0e6)), (0x020, 1)]
    fault = truth[0].last_count + 38000
    gap = 1000
    run = system.run_fault(x_i, x_q, writes, fault, x_i[fault + gap:], x_q[fault + gap:], gap=gap,
                           symbols=True)

    # The first frame's symbol 0 was still in the delay when the ADC path held
    old = run.before[0].symbols
    assert [item.action for item in old.outcomes] == [] and len(old.symbols.sample) == 0
    new = run.after[0].symbols
    assert new.outcomes[0].action == derotator.APPLIED_RESTART
    assert new.packets and all(packet.bytes()[1] == 1 for packet in new.packets)
