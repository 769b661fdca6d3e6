# =============================================================================
# params.py : Fixed sizes, shifts and tables of the image
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def rnd(value, shift):
    """Round half up by an arithmetic right shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Saturate to a signed width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def satu(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def round_half_up(x):
    return int(math.floor(x + 0.5))


# -----------------------------------------------------------------------------
# Clocks and counts
# -----------------------------------------------------------------------------

ADC_RATE = 40_000_000
ADC_BITS = 12
COUNT_BITS = 48
EPOCH_BITS = 8
DECISION_DELAY_COUNTS = 40_000          # 1 ms of ADC samples
VALIDATION_COUNTS = 40_000              # clock validation after a fault, 1 ms

# symbol rate code -> (symbol rate, half-band stages after the first two)
RATE_CODES = {0: 5_000_000, 1: 2_500_000, 2: 1_250_000}
DECIMATION = {0: 4, 1: 8, 2: 16}        # ADC samples per channel sample

# -----------------------------------------------------------------------------
# Mixer
# -----------------------------------------------------------------------------

NCO_BITS = 32
MIX_TABLE_BITS = 10
MIX_AMPLITUDE = 32767
MIX_SHIFT = 13
MIX_OUT_BITS = 16

MIX_COS = [round_half_up(MIX_AMPLITUDE * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
MIX_SIN = [round_half_up(MIX_AMPLITUDE * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]

# -----------------------------------------------------------------------------
# Half-band and matched filters
# -----------------------------------------------------------------------------

FILTER_SHIFT = 17
FILTER_OUT_BITS = 16

# unique taps of each half-band, outermost first, centre tap 65536
HB1_TAPS = [307, -5779, 38240]
HB2_TAPS = [-9, 207, -1096, 3697, -10476, 40445]
HB_CENTRE = 65536


def halfband_full(unique):
    """Expand the odd-offset taps of a half-band into its full response."""
    side = []
    for tap in unique:
        side += [tap, 0]
    side = side[:-1]
    return side + [HB_CENTRE] + list(reversed(side))


HB1_FULL = halfband_full(HB1_TAPS)      # 11 taps
HB2_FULL = halfband_full(HB2_TAPS)      # 23 taps, also used by HB3 and HB4

# root-raised cosine, roll-off 0.2, two samples per symbol, +-6 symbols
RRC_ROLLOFF = 0.2
RRC_TAPS_HALF = [517, 84, -1107, 796, 1784, -2474, -2461, 5536, 3039,
                 -12049, -3427, 40903, 68790]
RRC_FULL = RRC_TAPS_HALF + list(reversed(RRC_TAPS_HALF[:-1]))   # 25 taps

# -----------------------------------------------------------------------------
# AGC
# -----------------------------------------------------------------------------

AGC_BLOCK = 1024
AGC_GAIN_BITS = 16
AGC_SHIFT = 14
AGC_OUT_BITS = 9
AGC_TARGET_DEFAULT = 4096               # mean |v|^2, about 45 LSB rms per rail
AGC_GAIN_DEFAULT = 4096
AGC_NUMERATOR_SHIFT = 38

# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------

HEADER_SYMBOLS = 1024
SOF_SYMBOLS = 512
SEGMENT_SYMBOLS = 32
SEGMENTS = 16
SAMPLES_PER_SYMBOL = 2
CODE_WORDS = 35
CODE_WORDS_MIN = 32
CODE_WORDS_MAX = 36
FRAME_MIN = 5120
FRAME_MAX = 17408

# -----------------------------------------------------------------------------
# SOF search
# -----------------------------------------------------------------------------

CORR_SHIFT = 2           # c -> 13-bit operand
CORR_OPERAND_BITS = 13
PRODUCT_SHIFT = 8        # p -> 18-bit history word
PRODUCT_BITS = 18
SUM_SHIFT = 2            # P -> 18-bit operand
SUM_OPERAND_BITS = 18
POWER_SPAN = 1024        # samples in the running power W
POWER_SHIFT = 10         # W -> 18-bit operand A
THRESHOLD_SHIFT = 20
SOF_THRESHOLD_DEFAULT = 1000
PEAK_HALF_WIDTH = 2      # samples either side, one symbol
RING_SAMPLES = 2048
FILLING_SLOTS = 3
BUFFERS_PER_CARRIER = 6
RESERVED_BUFFERS = 1     # kept for predicted windows
OVERLAP_SAMPLES = 1000   # candidates this close are compared
OVERLAP_SHIFT = 2        # a candidate below 1/4 of its rival's M is rejected
MERGE_SAMPLES = 2        # candidates this close to a prediction merge with it
PENDING_PREDICTIONS = 4  # predictions a carrier holds before dropping

CORDIC_ITERATIONS = 16
CORDIC_ANGLE_BITS = 20
CORDIC_ATAN = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << CORDIC_ANGLE_BITS))
               for i in range(CORDIC_ITERATIONS)]
ANGLE_BITS = 16

# -----------------------------------------------------------------------------
# Header test
# -----------------------------------------------------------------------------

FREQ_BITS = 24                  # per-symbol phase increment, turns * 2^24
PHASOR_BITS = 5                 # 32 phases
PHASOR_AMPLITUDE = 15
PHASOR_COS = [round_half_up(PHASOR_AMPLITUDE * math.cos(2 * math.pi * k / 32)) for k in range(32)]
PHASOR_SIN = [round_half_up(PHASOR_AMPLITUDE * math.sin(2 * math.pi * k / 32)) for k in range(32)]
BINS = 4
LANES = 8
WORDS_PER_JOB = 8
DUMP_LOG2_MIN = 3
DUMP_LOG2_MAX = 10
DUMP_LOG2_DEFAULT = 7
BIN_SPACING_DEFAULT = 4096      # turns * 2^24 per symbol
HEADER_THRESHOLD_DEFAULT = 22000
METRIC_BITS = 48
ENERGY_BITS = 27


def dump_shift(dump_log2):
    return max(0, dump_log2 - 4)


def bin_offset(index, spacing):
    """Offsets -3/2, -1/2, +1/2, +3/2 of the spacing, floor-halved."""
    return ((2 * index - 3) * spacing) >> 1


# -----------------------------------------------------------------------------
# Symbol path
# -----------------------------------------------------------------------------

PILOT_SPACING = 1476            # payload symbols before each pilot block
PILOT_SYMBOLS = 36
PILOT_PERIOD = PILOT_SPACING + PILOT_SYMBOLS
SYMBOL_DELAY = 12288            # channel samples, 6 x 1,024 symbols
SYMBOL_BITS = 12
PHASE_FRACTION = 8              # bits of phi and f below the omega LSB
PHASE_BITS = FREQ_BITS + PHASE_FRACTION
PACKET_SYMBOLS = 64
PENDING_LOCKS = 8               # lock queue of a carrier
START_SYMBOLS = 64              # header symbols of the feed-forward phase
