# =============================================================================
# signal.py : Four-carrier ADC stream generator with ground truth
# =============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from . import params, tables

ROLLOFF = 0.2
SPAN_SYMBOLS = 24                       # each side of the shaping filter
BACKOFF_DB = 12.0                       # rms per rail below full scale


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

_CACHE = {}


def header_symbols(code):
    """Complex header symbols b(n) * j^(n mod 4) of one code word."""
    if code not in _CACHE:
        bits = np.array(tables.header_bits(code), dtype=float)
        _CACHE[code] = bits * (1j ** (np.arange(params.HEADER_SYMBOLS) % 4))
    return _CACHE[code]


def frame_lengths():
    lengths = [row["frame_symbols"] for row in tables.load_modcod()]
    return lengths + [lengths[-1]] * (params.CODE_WORDS_MAX - len(lengths))


def modulation_of(code):
    rows = tables.load_modcod()
    return rows[code]["modulation"] if code < len(rows) else rows[-1]["modulation"]


def constellation(name):
    if name == "pi/2-BPSK":
        return np.array([1.0, -1.0], dtype=complex)
    if name == "QPSK":
        return np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    if name == "8PSK":
        return np.exp(1j * np.pi / 4 * np.arange(8))
    inner = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer = 2.7 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    points = np.concatenate([inner, outer])
    if name == "32APSK":
        middle = 2.84 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
        outer = 5.27 * np.exp(1j * np.pi / 8 * np.arange(16))
        points = np.concatenate([inner, middle, outer])
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def has_pilots(code):
    rows = tables.load_modcod()
    return rows[code]["pilots"] if code < len(rows) else rows[-1]["pilots"]


def pilot_blocks(code):
    """Pilot blocks of a frame, one after every 1,476 payload symbols that fit."""
    if not has_pilots(code):
        return 0
    return (frame_lengths()[code] - params.HEADER_SYMBOLS) // params.PILOT_PERIOD


def pilot_start(block):
    """Frame symbol index of the first symbol of a pilot block."""
    return params.HEADER_SYMBOLS + block * params.PILOT_PERIOD + params.PILOT_SPACING


def pilot_mask(code):
    """True at the frame symbols that are pilots."""
    mask = np.zeros(frame_lengths()[code], dtype=bool)
    for block in range(pilot_blocks(code)):
        mask[pilot_start(block):pilot_start(block) + params.PILOT_SYMBOLS] = True
    return mask


def payload_symbols(rng, name, count, start):
    """Random payload of unit power; pilot fields are not inserted."""
    points = constellation(name)
    symbols = points[rng.integers(0, len(points), size=count)]
    if name == "pi/2-BPSK":
        symbols = symbols * (1j ** ((start + np.arange(count)) % 4))
    return symbols


# -----------------------------------------------------------------------------
# Pulse shape
# -----------------------------------------------------------------------------

def rrc(time, rolloff=ROLLOFF):
    """Root-raised cosine of unit symbol period and unit energy."""
    time = np.asarray(time, dtype=float)
    out = np.empty_like(time)
    edge = 1.0 / (4.0 * rolloff)
    centre = np.abs(time) < 1e-9
    corner = np.abs(np.abs(time) - edge) < 1e-9
    other = ~(centre | corner)
    t = time[other]
    out[other] = ((np.sin(np.pi * t * (1 - rolloff)) + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff)))
                  / (np.pi * t * (1 - (4 * rolloff * t) ** 2)))
    out[centre] = 1 - rolloff + 4 * rolloff / np.pi
    out[corner] = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                                         + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
    return out


# -----------------------------------------------------------------------------
# Carrier description and ground truth
# -----------------------------------------------------------------------------

@dataclass
class Carrier:
    rate: int = 0                       # rate code
    centre: float = 0.0                 # Hz, offset within the ADC band
    esn0_db: float = 0.0
    codes: list = field(default_factory=list)       # MODCOD of each frame
    lead_symbols: int = 3000            # payload before the first header
    frequency_error: float = 0.0        # fraction of the symbol rate
    timing: float = 0.0                 # symbols, fractional delay
    clock_ppm: float = 0.0
    phase: float = 0.0
    decoys: list = field(default_factory=list)      # symbol index of extra SOF fields
    decoy_gain: float = 1.0
    hidden_sof: list = field(default_factory=list)  # frames whose SOF field is random


@dataclass
class Header:
    carrier: int
    code: int
    frame: int
    first_symbol: int                   # symbol index in the carrier's stream
    first_time: float                   # ADC counts, centre of symbol 0
    last_time: float                    # ADC counts, centre of symbol 1023
    last_count: int                     # last ADC sample of the header
    decoy: bool = False


def symbol_period(rate):
    return params.ADC_RATE / params.RATE_CODES[rate]


def build_symbols(rng, carrier):
    """Symbol stream of one carrier and the symbol index of each header."""
    lengths = frame_lengths()
    parts = [payload_symbols(rng, "QPSK", carrier.lead_symbols, 0)]
    position = carrier.lead_symbols
    headers = []
    for frame, code in enumerate(carrier.codes):
        headers.append((frame, code, position))
        header = header_symbols(code).copy()
        if frame in carrier.hidden_sof:
            header[:params.SOF_SYMBOLS] = payload_symbols(rng, "QPSK", params.SOF_SYMBOLS, 0)
        parts.append(header)
        count = lengths[code] - params.HEADER_SYMBOLS
        payload = payload_symbols(rng, modulation_of(code), count, params.HEADER_SYMBOLS)

        # Pilots overwrite payload drawn in full, so the later draws do not move
        payload[pilot_mask(code)[params.HEADER_SYMBOLS:]] = 1.0
        parts.append(payload)
        position += lengths[code]
    parts.append(payload_symbols(rng, "QPSK", 4 * SPAN_SYMBOLS, position))
    symbols = np.concatenate(parts)

    # Decoys are bare SOF fields added to the stream
    sof = header_symbols(0)[:params.SOF_SYMBOLS]
    for index in carrier.decoys:
        symbols[index:index + params.SOF_SYMBOLS] += carrier.decoy_gain * sof
    return symbols, headers


def shape(symbols, carrier, samples):
    """Pulse-shaped carrier at the ADC rate, unit mean power for unit symbols."""
    period = symbol_period(carrier.rate) * (1.0 + carrier.clock_ppm * 1e-6)
    time = (np.arange(samples) / period) - carrier.timing
    nearest = np.floor(time).astype(np.int64)
    wave = np.zeros(samples, dtype=complex)
    for offset in range(-SPAN_SYMBOLS, SPAN_SYMBOLS + 1):
        index = nearest + offset
        valid = (index >= 0) & (index < len(symbols))
        weight = rrc(time - index)
        wave[valid] += weight[valid] * symbols[index[valid]]
    return wave


def symbol_time(carrier, index):
    period = symbol_period(carrier.rate) * (1.0 + carrier.clock_ppm * 1e-6)
    return (index + carrier.timing) * period


# -----------------------------------------------------------------------------
# ADC stream
# -----------------------------------------------------------------------------

def generate(carriers, samples, seed, backoff_db=BACKOFF_DB):
    """Quantized 12-bit ADC stream of all carriers, and the header truth.

    The noise is white over the ADC band and its level is fixed by the
    first carrier's Es/N0 and power. Every carrier gets the power that
    gives its own Es/N0 against that noise.
    """
    rng = np.random.default_rng(seed)
    noise_power = 1.0
    total = np.zeros(samples, dtype=complex)
    truth = []
    for number, carrier in enumerate(carriers):
        symbols, headers = build_symbols(rng, carrier)
        wave = shape(symbols, carrier, samples)
        rate = params.RATE_CODES[carrier.rate]
        power = 10.0 ** (carrier.esn0_db / 10.0) * noise_power * rate / params.ADC_RATE
        offset = carrier.centre + carrier.frequency_error * rate
        time = np.arange(samples)
        total += (math.sqrt(power) * wave
                  * np.exp(1j * (2 * np.pi * offset / params.ADC_RATE * time + carrier.phase)))
        period = symbol_period(carrier.rate) * (1.0 + carrier.clock_ppm * 1e-6)
        for frame, code, first in headers:
            first_time = symbol_time(carrier, first)
            last_time = symbol_time(carrier, first + params.HEADER_SYMBOLS - 1)
            truth.append(Header(carrier=number, code=code, frame=frame, first_symbol=first,
                                first_time=first_time, last_time=last_time,
                                last_count=int(math.floor(last_time + period / 2))))
        for index in carrier.decoys:
            truth.append(Header(carrier=number, code=-1, frame=-1, first_symbol=index,
                                first_time=symbol_time(carrier, index),
                                last_time=symbol_time(carrier, index + params.SOF_SYMBOLS - 1),
                                last_count=-1, decoy=True))

    total += math.sqrt(noise_power / 2) * (rng.standard_normal(samples)
                                           + 1j * rng.standard_normal(samples))
    rms = math.sqrt(np.mean(np.abs(total) ** 2) / 2)
    scale = 2048.0 * 10.0 ** (-backoff_db / 20.0) / rms
    x_i = np.clip(np.round(total.real * scale), -2048, 2047).astype(np.int64)
    x_q = np.clip(np.round(total.imag * scale), -2048, 2047).astype(np.int64)
    truth.sort(key=lambda header: (header.carrier, header.first_time))
    return x_i, x_q, truth


def ftw_of(frequency):
    return int(round(frequency / params.ADC_RATE * 2 ** 32)) & 0xFFFFFFFF
