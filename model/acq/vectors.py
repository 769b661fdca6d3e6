# =============================================================================
# vectors.py : Readers and writers of the test vector files
# =============================================================================

import os

import numpy as np

from . import params


def twos(value, bits):
    return int(value) & ((1 << bits) - 1)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def data_lines(path):
    """Lines of a vector file, without blank lines and '#' comments."""
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


# -----------------------------------------------------------------------------
# ADC samples
# -----------------------------------------------------------------------------

def adc_words(x_i, x_q):
    x_i = np.asarray(x_i, dtype=np.int64) & 0xFFF
    x_q = np.asarray(x_q, dtype=np.int64) & 0xFFF
    return (x_i << 12) | x_q


def write_adc(path, x_i, x_q, chunk=1 << 20):
    words = adc_words(x_i, x_q)
    with open(path, "w") as handle:
        for first in range(0, len(words), chunk):
            handle.write("".join("%06x\n" % w for w in words[first:first + chunk].tolist()))


def read_adc(path):
    words = np.array([int(row[0], 16) for row in data_lines(path)], dtype=np.int64)
    x_i = words >> 12
    x_q = words & 0xFFF
    x_i = np.where(x_i >= 2048, x_i - 4096, x_i)
    x_q = np.where(x_q >= 2048, x_q - 4096, x_q)
    return x_i, x_q


# -----------------------------------------------------------------------------
# Key-value configuration, all values hex
# -----------------------------------------------------------------------------

def write_config(path, items):
    with open(path, "w") as handle:
        for key, value in items:
            handle.write("%s %x\n" % (key, value))


def read_config(path):
    return {row[0]: int(row[1], 16) for row in data_lines(path)}


# -----------------------------------------------------------------------------
# Channel stream
# -----------------------------------------------------------------------------

def channel_lines(stream):
    tag = stream.tag.tolist()
    v_i = (stream.v_i & 0x1FF).tolist()
    v_q = (stream.v_q & 0x1FF).tolist()
    r_i = (stream.r_i & 0xFFFF).tolist()
    r_q = (stream.r_q & 0xFFFF).tolist()
    return ["%012x %03x %03x %04x %04x\n" % row for row in zip(tag, v_i, v_q, r_i, r_q)]


def write_channel(path, stream):
    with open(path, "w") as handle:
        handle.write("".join(channel_lines(stream)))


def read_channel(path):
    rows = data_lines(path)
    table = np.array([[int(field, 16) for field in row] for row in rows], dtype=np.int64)
    if len(table) == 0:
        table = np.zeros((0, 5), dtype=np.int64)

    def sign(column, bits):
        return np.where(column >= 1 << (bits - 1), column - (1 << bits), column)

    from .channelizer import ChannelStream
    return ChannelStream(tag=table[:, 0], v_i=sign(table[:, 1], 9), v_q=sign(table[:, 2], 9),
                         r_i=sign(table[:, 3], 16), r_q=sign(table[:, 4], 16),
                         gain=np.zeros(len(table), dtype=np.int64))


def ensure_dir(path):
    os.makedirs(path, exist_ok=True)
    return path


WINDOW_WORD_BITS = 2 * params.AGC_OUT_BITS
