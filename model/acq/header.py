# =============================================================================
# header.py : Header test, decision and decision word
# =============================================================================

from dataclasses import dataclass

import numpy as np

from . import params, tables

FREQ_MASK = (1 << params.FREQ_BITS) - 1
METRIC_MAX = (1 << params.METRIC_BITS) - 1
EIGHTHS = 8
FLOOR_SHIFT = 4                 # every eighth must hold E / 16
LINE_BLOCK = 32                 # symbols per block of the line sum
LINE_SHIFT = 2                  # a window on a line needs 4 x HDR_THRESHOLD
PHASOR_COS = np.array(params.PHASOR_COS, dtype=np.int64)
PHASOR_SIN = np.array(params.PHASOR_SIN, dtype=np.int64)

_BITS = None


def code_bits():
    """Header bits b_k(n) of every code word, K_max x 1,024, +1/-1."""
    global _BITS
    if _BITS is None:
        base, cover = tables.load_sof()
        words = tables.load_code_words()
        _BITS = np.array([tables.header_bits(k, base, cover, words)
                          for k in range(params.CODE_WORDS_MAX)], dtype=np.int64)
    return _BITS


@dataclass
class HeaderConfig:
    num_codewords: int = params.CODE_WORDS
    dump_log2: int = params.DUMP_LOG2_DEFAULT
    bin_spacing: int = params.BIN_SPACING_DEFAULT
    hdr_threshold: int = params.HEADER_THRESHOLD_DEFAULT


@dataclass
class Decision:
    lock: int
    code: int
    bin: int
    metric: int             # m_best
    omega: int
    metrics: np.ndarray     # m for every code word and bin, K x 4
    floor: int = 0          # least energy of the window's eighths
    line: int = 0           # line sum C


def unpack_words(words):
    """18-bit window words to the on-time samples u(n) = window sample 2n."""
    words = np.asarray(words, dtype=np.int64)[0::2]
    u_i = words >> 9
    u_q = words & 0x1FF
    u_i = np.where(u_i >= 256, u_i - 512, u_i)
    u_q = np.where(u_q >= 256, u_q - 512, u_q)
    return u_i, u_q


def energy_floor(u_i, u_q):
    """Least on-time energy of the eight 128-symbol eighths of the window."""
    power = u_i * u_i + u_q * u_q
    return int(power.reshape(EIGHTHS, -1).sum(axis=1).min())


def line_sum(u_i, u_q):
    """Sum over 32-symbol blocks of |sum of u(n)^2 (-1)^n|, L1 norm per block.

    pi/2-BPSK symbols squared lose their data and rotation, so a window of
    such symbols well above the noise gives a sum near E.
    """
    sign = 1 - 2 * (np.arange(len(u_i), dtype=np.int64) % 2)
    v_i = (u_i * u_i - u_q * u_q) * sign
    v_q = 2 * u_i * u_q * sign
    b_i = v_i.reshape(-1, LINE_BLOCK).sum(axis=1)
    b_q = v_q.reshape(-1, LINE_BLOCK).sum(axis=1)
    return int(np.sum(np.abs(b_i) + np.abs(b_q)))


def bin_omega(omega0, index, spacing):
    return (omega0 + params.bin_offset(index, spacing)) & FREQ_MASK


def lane_metrics(u_i, u_q, omega, count, dump_log2):
    """m_k of one bin for code words 0 .. count-1."""
    symbols = params.HEADER_SYMBOLS
    n = np.arange(symbols, dtype=np.int64)
    phase = (n * omega) & FREQ_MASK
    index = ((phase + (1 << 18)) >> 19) & 31
    cos = PHASOR_COS[index]
    sin = PHASOR_SIN[index]

    # y = u (PC - j PS), then y' = y j^-(n mod 4)
    y_i = u_i * cos + u_q * sin
    y_q = u_q * cos - u_i * sin
    turn = n % 4
    r_i = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [y_i, y_q, -y_i, -y_q])
    r_q = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [y_q, -y_i, -y_q, y_i])

    # Coherent dumps of S symbols
    dump = 1 << dump_log2
    bits = code_bits()[:count].reshape(count, symbols // dump, dump)
    a_i = np.einsum("kds,ds->kd", bits, r_i.reshape(-1, dump))
    a_q = np.einsum("kds,ds->kd", bits, r_q.reshape(-1, dump))
    shift = params.dump_shift(dump_log2)
    if shift:
        a_i = (a_i + (1 << (shift - 1))) >> shift
        a_q = (a_q + (1 << (shift - 1))) >> shift
    return np.sum(a_i * a_i + a_q * a_q, axis=1)


def header_test(words, omega0, energy, config):
    """Metrics of every code word and bin, best hypothesis and lock."""
    u_i, u_q = unpack_words(words)
    count = config.num_codewords
    metrics = np.zeros((count, params.BINS), dtype=np.int64)
    for index in range(params.BINS):
        omega = bin_omega(omega0, index, config.bin_spacing)
        metrics[:, index] = lane_metrics(u_i, u_q, omega, count, config.dump_log2)

    # Largest m, ties to the lower code word, then the lower bin
    flat = metrics.reshape(-1)
    best = int(np.argmax(flat))
    code, index = divmod(best, params.BINS)
    metric = int(flat[best])
    scale = 16 * 4 ** params.dump_shift(config.dump_log2)
    floor = energy_floor(u_i, u_q)
    line = line_sum(u_i, u_q)

    # A power step inside the window leaves few dumps to carry the metric, so
    # such a window never locks. A window on a line is pi/2-BPSK well above
    # the noise, where payload reaches the threshold by chance and a header
    # would pass it many times over.
    need = config.hdr_threshold * int(energy)
    if 2 * line >= int(energy):
        need <<= LINE_SHIFT
    lock = int(energy > 0 and scale * metric >= need and (floor << FLOOR_SHIFT) >= int(energy))
    return Decision(lock=lock, code=code, bin=index, metric=metric,
                    omega=bin_omega(omega0, index, config.bin_spacing), metrics=metrics,
                    floor=floor, line=line)


# -----------------------------------------------------------------------------
# Decision word
# -----------------------------------------------------------------------------

def crc8(data, polynomial=0x07, value=0):
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ polynomial) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def field(value, count):
    return list(int(value & ((1 << (8 * count)) - 1)).to_bytes(count, "big"))


def decision_bytes(carrier, decision, event, sequence):
    """Bytes 0 .. 30 of the decision word."""
    data = [0xD0 + carrier, decision.code, decision.bin, event.epoch & 0xFF]
    data += field(event.first, 6)
    data += field(decision.omega, 3)
    data += field(event.theta, 2)
    data += field(min(decision.metric, METRIC_MAX), 6)
    data += field(event.energy, 4)
    data += field(event.metric >> 4, 4)
    data += [event.protected & 1, sequence & 0xFF]
    return data


def decision_word(carrier, decision, event, sequence):
    data = decision_bytes(carrier, decision, event, sequence)
    return data + [crc8(data)]


class HeaderTest:
    """Decisions of complete windows with the per-carrier sequence numbers."""

    def __init__(self, config=None):
        self.config = config or HeaderConfig()
        self.sequence = {}
        self.locks = {}
        self.rejects = {}

    def decide(self, carrier, event):
        decision = header_test(event.samples, event.omega0, event.energy, self.config)
        word = None
        if decision.lock:
            sequence = self.sequence.get(carrier, 0)
            word = decision_word(carrier, decision, event, sequence)
            self.sequence[carrier] = (sequence + 1) & 0xFF
            self.locks[carrier] = self.locks.get(carrier, 0) + 1
        else:
            self.rejects[carrier] = self.rejects.get(carrier, 0) + 1
        return decision, word
