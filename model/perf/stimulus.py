# =============================================================================
# stimulus.py : Random carriers and ADC streams for the performance runs
# =============================================================================

import contextlib
import inspect
import math

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from acq import params, signal

CENTRES = [-15.0e6, -5.0e6, 5.0e6, 15.0e6]
ESN0_DB = -10.0
HIGH_ESN0_DB = 20.0                     # highest operating point
FREQUENCY_RANGE = 0.002                 # fraction of the symbol rate
CLOCK_PPM = 5.0
LEAD_MIN = 520                          # symbols, first SOF peak at t >= 2048
TAIL_SYMBOLS = 1400                     # after the last frame

# -----------------------------------------------------------------------------
# Pulse shaper
# -----------------------------------------------------------------------------

# signal.shape evaluates the root-raised cosine 49 times per sample, about
# 15 us per sample and carrier. This shaper interpolates a table of 4,096
# phases per symbol instead (about 1 us), and fast_shape_error() compares
# the two.
TABLE_PHASES = 4096
_OFFSETS = np.arange(-signal.SPAN_SYMBOLS, signal.SPAN_SYMBOLS + 1)
_TABLE = None
BLOCK = 8192


def _table():
    global _TABLE
    if _TABLE is None:
        phase = np.arange(TABLE_PHASES + 1) / TABLE_PHASES
        _TABLE = np.stack([signal.rrc(phase - offset) for offset in _OFFSETS])
    return _TABLE


def fast_shape(symbols, carrier, samples):
    table = _table().T.copy()
    step = np.diff(table, axis=0)
    span = signal.SPAN_SYMBOLS
    period = signal.symbol_period(carrier.rate) * (1.0 + carrier.clock_ppm * 1e-6)
    after = max(span + 2, int(math.ceil(samples / period + abs(carrier.timing))) + span + 2 - len(symbols))
    padded = np.concatenate([np.zeros(span + 2, dtype=complex), symbols,
                             np.zeros(after, dtype=complex)])
    rail_i = sliding_window_view(np.ascontiguousarray(padded.real), 2 * span + 1)
    rail_q = sliding_window_view(np.ascontiguousarray(padded.imag), 2 * span + 1)
    wave = np.zeros(samples, dtype=complex)
    for start in range(0, samples, BLOCK):
        stop = min(samples, start + BLOCK)
        time = np.arange(start, stop) / period - carrier.timing
        nearest = np.floor(time).astype(np.int64)
        position = (time - nearest) * TABLE_PHASES
        index = np.minimum(position.astype(np.int64), TABLE_PHASES - 1)
        taps = table[index] + (position - index)[:, None] * step[index]
        row = nearest + 2
        wave.real[start:stop] = np.einsum("ij,ij->i", taps, rail_i[row])
        wave.imag[start:stop] = np.einsum("ij,ij->i", taps, rail_q[row])
    return wave


@contextlib.contextmanager
def fast_generator():
    """signal.generate with the table shaper in place of signal.shape."""
    saved = signal.shape
    signal.shape = fast_shape
    try:
        yield
    finally:
        signal.shape = saved


def fast_shape_error(seed=1, samples=20000):
    """Largest error of the table shaper against signal.shape, dB below rms."""
    rng = np.random.default_rng(seed)
    worst = -math.inf
    for rate, ppm, timing in ((0, 4.7, 0.31), (1, -3.2, -0.45), (2, 0.0, 0.0)):
        carrier = signal.Carrier(rate=rate, clock_ppm=ppm, timing=timing)
        count = int(samples / signal.symbol_period(rate)) - 30
        symbols = signal.payload_symbols(rng, "QPSK", count, 0)
        exact = signal.shape(symbols, carrier, samples)
        quick = fast_shape(symbols, carrier, samples)
        rms = math.sqrt(np.mean(np.abs(exact) ** 2))
        error = max(np.max(np.abs(exact - quick)), 1e-300)
        worst = max(worst, 20 * math.log10(error / rms))
    return worst


# -----------------------------------------------------------------------------
# Random carriers
# -----------------------------------------------------------------------------

def draw_carrier(rng, rate, centre, frames, lead=None, esn0_db=ESN0_DB):
    """Random MODCODs, frequency error, timing, clock offset and phase."""
    if lead is None:
        lead = int(rng.integers(LEAD_MIN, params.FRAME_MAX + 1))
    return signal.Carrier(rate=rate, centre=centre, esn0_db=esn0_db,
                          codes=[int(code) for code in rng.integers(0, params.CODE_WORDS, frames)],
                          lead_symbols=lead,
                          frequency_error=float(rng.uniform(-FREQUENCY_RANGE, FREQUENCY_RANGE)),
                          timing=float(rng.uniform(-0.5, 0.5)),
                          clock_ppm=float(rng.uniform(-CLOCK_PPM, CLOCK_PPM)),
                          phase=float(rng.uniform(0.0, 2.0 * math.pi)))


def carrier_samples(carrier, tail=TAIL_SYMBOLS):
    """ADC samples that hold every header of the carrier and its window."""
    lengths = signal.frame_lengths()
    symbols = carrier.lead_symbols + sum(lengths[code] for code in carrier.codes) + tail
    return int(math.ceil(signal.symbol_time(carrier, symbols)))


def generate(carriers, seed, samples=None):
    """signal.generate with the table shaper, long enough for every header."""
    if samples is None:
        samples = max(carrier_samples(carrier) for carrier in carriers)
    if "shaper" in inspect.signature(signal.generate).parameters:
        return signal.generate(carriers, samples, seed, shaper=fast_shape)
    with fast_generator():
        return signal.generate(carriers, samples, seed)
