# =============================================================================
# test_header.py : Lane arithmetic, decision and decision word
# =============================================================================


import numpy as np

from acq import header, params, search, signal, system


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def window_of(u):
    words = np.zeros(search.WINDOW_SAMPLES, dtype=np.int64)
    u_i = np.round(u.real).astype(np.int64)
    u_q = np.round(u.imag).astype(np.int64)
    words[0::2] = ((u_i & 0x1FF) << 9) | (u_q & 0x1FF)
    words[1::2] = 0x1FF
    return words, int(np.sum(u_i * u_i + u_q * u_q))


def noisy_header(code, omega, snr_amplitude=40, noise=30, seed=6):
    rng = np.random.default_rng(seed)
    turn = np.exp(2j * np.pi * omega * np.arange(1024))
    u = snr_amplitude * signal.header_symbols(code) * turn
    u += noise * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
    u = np.clip(u.real, -256, 255) + 1j * np.clip(u.imag, -256, 255)
    return window_of(u)


def direct_metric(words, omega, code, dump_log2):
    """m_k by the lane's steps, one symbol at a time with complex integers."""
    bits = header.code_bits()[code]
    dump = 1 << dump_log2
    shift = params.dump_shift(dump_log2)
    total = 0
    acc = 0
    for n in range(1024):
        word = int(words[2 * n])
        u = complex(((word >> 9) ^ 256) - 256, ((word & 0x1FF) ^ 256) - 256)
        index = rnd((n * omega) % (1 << 24), 19) % 32
        y = u * complex(params.PHASOR_COS[index], -params.PHASOR_SIN[index])
        y = y * (-1j) ** (n % 4)
        acc += int(bits[n]) * y
        if n % dump == dump - 1:
            d_i = rnd(int(round(acc.real)), shift)
            d_q = rnd(int(round(acc.imag)), shift)
            total += d_i * d_i + d_q * d_q
            acc = 0
    return total


def test_lane_metric_against_direct():
    words, energy = noisy_header(9, 0.0011)
    omega0 = int(round(0.0011 * 2 ** 24))
    for dump_log2 in (3, 6, 10):
        config = header.HeaderConfig(num_codewords=36, dump_log2=dump_log2)
        decision = header.header_test(words, omega0, energy, config)
        for code in (0, 9, 35):
            for index in range(params.BINS):
                omega = header.bin_omega(omega0, index, config.bin_spacing)
                assert int(decision.metrics[code, index]) == direct_metric(words, omega, code, dump_log2)


def test_lane_metric_against_float():
    """The 32-phase table and the dump rounding stay within a few percent."""
    words, energy = noisy_header(3, -0.0004)
    omega = (-int(round(0.0004 * 2 ** 24))) % (1 << 24)
    u = np.array([complex(((w >> 9) ^ 256) - 256, ((w & 0x1FF) ^ 256) - 256) for w in words[0::2]])
    bits = header.code_bits()[3]
    phase = np.exp(-2j * np.pi * np.arange(1024) * omega / 2 ** 24)
    rotation = (-1j) ** (np.arange(1024) % 4)
    for dump_log2 in (4, 6, 8):
        dump = 1 << dump_log2
        terms = 15 * bits * u * phase * rotation
        exact = np.sum(np.abs(terms.reshape(-1, dump).sum(axis=1)) ** 2)
        metric = header.lane_metrics(*header.unpack_words(words), omega, 32, dump_log2)[3]
        scaled = metric * 4 ** params.dump_shift(dump_log2)
        assert abs(scaled / exact - 1) < 0.03


def test_decision_finds_code_and_bin():
    words, energy = noisy_header(21, 0.0, noise=5)
    config = header.HeaderConfig(bin_spacing=20000, hdr_threshold=12000)
    for index in range(params.BINS):
        omega0 = (-params.bin_offset(index, config.bin_spacing)) % (1 << 24)
        decision = header.header_test(words, omega0, energy, config)
        assert (decision.lock, decision.code, decision.bin, decision.omega) == (1, 21, index, 0)


def test_default_covers_the_whole_table():
    registers = system.apply_writes([])
    assert system.header_config(registers).num_codewords == params.CODE_WORDS == 35
    assert system.apply_writes([(system.NUM_CODEWORDS, 0)])[system.NUM_CODEWORDS] == params.CODE_WORDS_MIN
    words, energy = noisy_header(34, 0.0, noise=5)
    decision = header.header_test(words, 0, energy, header.HeaderConfig(hdr_threshold=12000))
    assert decision.metrics.shape == (35, params.BINS)
    assert (decision.lock, decision.code) == (1, 34)

    # At 32 code words the 32APSK entries are never tested.
    short = header.HeaderConfig(num_codewords=32, hdr_threshold=12000)
    assert header.header_test(words, 0, energy, short).code != 34


def test_ties_and_empty_window():
    turn = 1j ** (np.arange(1024) % 4)
    sof_only = 50 * header.code_bits()[0] * turn
    sof_only[512:] = 0
    words, energy = window_of(sof_only)
    config = header.HeaderConfig(num_codewords=36, bin_spacing=4098)
    decision = header.header_test(words, 0, energy, config)
    assert (decision.code, decision.bin) == (0, 1)
    assert decision.metrics[0, 1] == decision.metrics[35, 2]
    words, energy = window_of(0 * turn)
    decision = header.header_test(words, 0, energy, header.HeaderConfig(hdr_threshold=0))
    assert energy == 0 and decision.lock == 0


def test_threshold_boundary():
    # The strong window lies on a line and needs four times the threshold.
    for amplitude, noise, on_line in ((40, 30, True), (12, 40, False)):
        words, energy = noisy_header(5, 0.0, snr_amplitude=amplitude, noise=noise)
        config = header.HeaderConfig()
        decision = header.header_test(words, 0, energy, config)
        assert (2 * decision.line >= energy) == on_line
        scaled = 16 * decision.metric * 4 ** params.dump_shift(config.dump_log2)
        exact = scaled // (energy * (4 if on_line else 1))
        assert header.header_test(words, 0, energy, header.HeaderConfig(hdr_threshold=exact)).lock == 1
        assert header.header_test(words, 0, energy, header.HeaderConfig(hdr_threshold=exact + 1)).lock == 0


def test_line_boundary():
    words, _ = noisy_header(5, 0.0, snr_amplitude=40, noise=30)
    config = header.HeaderConfig()
    decision = header.header_test(words, 0, 1, config)
    scaled = 16 * decision.metric * 4 ** params.dump_shift(config.dump_log2)
    energy = 2 * decision.line
    threshold = scaled // (energy + 1)
    assert 4 * threshold * energy > scaled and 16 * decision.floor >= energy + 1
    assert header.header_test(words, 0, energy + 1, header.HeaderConfig(hdr_threshold=threshold)).lock == 1
    assert header.header_test(words, 0, energy, header.HeaderConfig(hdr_threshold=threshold)).lock == 0


def test_line_sum_by_blocks():
    words, _ = noisy_header(17, 0.0013, noise=50, seed=9)
    u_i, u_q = header.unpack_words(words)
    total = 0
    for block in range(32):
        part = [complex(int(u_i[n]), int(u_q[n])) ** 2 * (-1) ** n for n in range(32 * block, 32 * block + 32)]
        value = sum(part)
        total += abs(int(value.real)) + abs(int(value.imag))
    assert header.line_sum(u_i, u_q) == total


def test_energy_floor():
    words, energy = noisy_header(12, 0.0, snr_amplitude=10, noise=40)
    u_i, u_q = header.unpack_words(words)
    eighths = [int(np.sum(u_i[n:n + 128] ** 2 + u_q[n:n + 128] ** 2)) for n in range(0, 1024, 128)]
    floor = header.energy_floor(u_i, u_q)
    assert floor == min(eighths)
    config = header.HeaderConfig(hdr_threshold=0)
    assert header.header_test(words, 0, 16 * floor, config).lock == 1
    assert header.header_test(words, 0, 16 * floor + 1, config).lock == 0

    # a window whose last eighth is empty never locks
    u = (u_i + 1j * u_q).astype(complex)
    u[896:] = 0
    words, energy = window_of(u)
    assert header.header_test(words, 0, energy, config).lock == 0


def test_crc_check_value():
    assert header.crc8(b"123456789") == 0xF4
    assert header.crc8([]) == 0


def test_decision_word_layout():
    words, energy = noisy_header(5, 0.0)
    event = search.WindowEvent(buffer=3, tag_last=0x123456789ABC, first=0x0000FEDCBA98, omega0=0xFFF000,
                               theta=-2, metric=0xABCDEF123, energy=energy, protected=1, epoch=7,
                               position=0, samples=words)
    test = header.HeaderTest(header.HeaderConfig(hdr_threshold=1000))
    decision, word = test.decide(2, event)
    assert len(word) == 32
    assert word[0] == 0xD2 and word[1] == decision.code and word[2] == decision.bin and word[3] == 7
    assert bytes(word[4:10]).hex() == "0000fedcba98"
    assert int.from_bytes(bytes(word[10:13]), "big") == decision.omega
    assert bytes(word[13:15]).hex() == "fffe"
    assert int.from_bytes(bytes(word[15:21]), "big") == decision.metric
    assert int.from_bytes(bytes(word[21:25]), "big") == energy
    assert bytes(word[25:29]).hex() == "abcdef12"
    assert word[29] == 1 and word[30] == 0
    assert header.crc8(word) == 0
    _, second = test.decide(2, event)
    _, other = test.decide(1, event)
    assert second[30] == 1 and other[30] == 0
