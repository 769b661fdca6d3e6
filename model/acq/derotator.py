# =============================================================================
# derotator.py : Symbol delay, derotator, phase loop and symbol packets
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import channelizer, header, params, signal, sof

PHASE_MASK = (1 << params.PHASE_BITS) - 1
COUNT_MASK = (1 << params.COUNT_BITS) - 1
FREQ_MASK = (1 << params.FREQ_BITS) - 1
MIX_COS = np.array(params.MIX_COS, dtype=np.int64)
MIX_SIN = np.array(params.MIX_SIN, dtype=np.int64)
INDEX_SHIFT = params.PHASE_BITS - params.MIX_TABLE_BITS
FRAME_LENGTHS = signal.frame_lengths()

# Gears as (phase shift, frequency shift), both left shifts of the phase
# error. The header of a re-initialising lock runs in stages from the frame
# symbol given, the pilots of that frame in their own gear, and every other
# known symbol in the tracking gear.
ACQUISITION = [(0, 18, 8), (128, 17, 9), (384, 16, 7), (768, 15, 6)]
ACQUISITION_PILOTS = (17, 3)
TRACKING = (15, 1)

# Loop start. A re-initialising lock whose feed-forward sum is below
# START_LEVEL opens it, and every header is then re-acquired in gears 0 to 3
# until START_HEADERS headers have entered the running mean of their
# frequencies. The mean replaces f at frame symbol MEAN_SYMBOL, and each
# re-acquired header after the first starts from it. Payload symbols of plain
# pi/2-BPSK frames from MEAN_SYMBOL on update the loop in PAYLOAD_GEAR with a
# decision-directed error, in an acquired frame and on every frame whose
# length is in LoopStart.payload_always.
START_HEADERS = 8
MEAN_SYMBOL = params.HEADER_SYMBOLS + 8
RECIPROCAL_BITS = 16

# Block estimates in the start. A frame whose lock opened the start or
# re-acquired in it can add a frequency from its pi/2-BPSK payload squared, or
# from its pilot blocks, into the mean with a weight against one header, and
# the start closes at a weight of START_HEADERS.
SQUARE_BLOCK = 1024                     # symbols per block sum of the squared payload
SQUARE_ROUND = 16                       # block sums rounded to 18 bits
SQUARE_BITS = 17                        # D normalised to 17 bits per rail for the CORDIC
PILOT_SCALE = 177537                    # rnd(2^28 / 1,512), f units per angle LSB x 2^12
AHEAD_SYMBOL = 2496                     # frame symbol that takes the pilot blocks read ahead
AHEAD_BLOCKS = 5                        # blocks in the delay by then, up to frame symbol 8,583
PAYLOAD_GEAR = (14, 1)
START_LEVEL = 12500                     # |S| of 64 header symbols near +1 dB at AGC_TARGET 4,096
START_GATE = 38147                      # rnd(START_LEVEL^2 / 4,096), |S|^2 per unit of AGC_TARGET
START_REJECT = 3072                     # omega units between a header's F and the mean

# Rule 4 inside an epoch. Once the loop has tracked a header with its start
# closed, a re-initialising lock whose omega lies within KEEP_RANGE of f
# takes only its feed-forward phase and keeps f. KEEP_RANGE covers the
# measured lock omega error at -10 dB (99.9 % point 23,048 units at
# 1.25 Msym/s, 21,585 at 5 Msym/s).
KEEP_RANGE = 24576

# Squared payload of tracked plain pi/2-BPSK frames. Each 1,024-symbol block
# gives twice the phase error, and the share 1 / (b + s j) of it corrects phi
# eight symbols after block j ends. (5, 1) is the running estimate of a
# phase offset whose prior spread is half that of one block's estimate
# (5.5 to 6.0 against 12.8 to 13.8 degrees RMS at -10 dB).
TRIM_PRIOR = (5, 1)

# Review fixes. A block estimate or block correction whose angle exceeds a
# quarter turn (half the estimator's range) is dropped, because beyond it an
# aliased step is as likely as a true one. W saturates at the end of the R
# table. Trust needs a tracked header after the settle header, and a tracked
# header that meets the loop more than QUALITY_PHASE from its feed-forward
# phase clears it.
STEP_LIMIT = 1 << 14                    # angle LSBs, a quarter turn of theta
WEIGHT_LIMIT = 23                       # last entry of the R(W) table
QUALITY_PHASE = 1 << 29                 # 45 degrees of phi


@dataclass(frozen=True)
class LoopStart:
    headers: int = START_HEADERS
    payload_gear: tuple = PAYLOAD_GEAR
    from_mean: bool = True
    end_on_payload: bool = False
    end_on_pilots: bool = False
    payload_always: tuple = (17408,)    # frame lengths whose payload updates the loop when tracked too
    level: int = START_LEVEL            # 0 opens a start at every re-initialisation
    settle: tuple = ()                  # header gears of the first tracked frames after a re-initialisation
    squared: tuple = ()                 # (frame length, weight) of the squared-payload estimate
    pilot_blocks: tuple = ()            # (frame length, weight) of the pilot-block estimate
    pilot_ahead: tuple = ()             # (frame length, weight) of the pilot blocks read ahead from the delay
    scaled: bool = False                # gate at START_GATE x AGC_TARGET instead of level^2
    reject: int = 0                     # F this far from the mean (omega units) is not averaged
    close_at_end: bool = False          # only a lock at the frame end closes the start
    keep: int = 0                       # rule 4 keeps f within this many omega units of the lock
    trim: tuple = ()                    # (frame length, (b, s)) of the block phase correction when tracked
    trim_frequency: tuple = ()          # (frame length, shift) of a frequency-only correction when tracked
    step_limit: int = 0                 # block estimates and corrections beyond this |theta| are dropped
    saturate: bool = False              # CORDIC inputs, X_j and W saturate at their widths
    trust_after: int = 1                # tracked headers since the last re-initialisation that grant trust
    quality: int = 0                    # a tracked header this far (phi) from its feed-forward phase clears trust
    trim_kept: bool = True              # 2.8 also on the frame of a kept rule 4 lock
    retime: bool = False                # after a kept rule 4 lock, an unprotected lock inside the frame is rule 4


# loop of release 1.1, for comparison runs
RELEASE_1_1 = LoopStart(headers=1, payload_gear=None)

# Weights of the block estimates against one header, and the settle gears
SQUARED_WEIGHTS = ((5120, 1), (9216, 8), (17408, 16))
PILOT_WEIGHTS = ((6593, 2), (9396, 8), (17408, 16))
AHEAD_WEIGHTS = ((6593, 2), (9396, 8), (17408, 8))
SETTLE_GEARS = ((15, 2), (15, 2))
TRIM_GAINS = ((5120, TRIM_PRIOR), (9216, TRIM_PRIOR))
TRIM_FREQUENCY = ((5120, 10), (9216, 6))
# pilot weights from 20,000 trials of the read-ahead estimator at -11 dB (430 and 804 units RMS)
AHEAD_WEIGHTS_FIXED = ((9396, 2), (17408, 2))

# Loops by name for the comparison runs
CANDIDATES = {
    "release-1.1": RELEASE_1_1,
    "release-1.2": LoopStart(),
    "pilots-close": LoopStart(end_on_pilots=True),
    "settle": LoopStart(settle=SETTLE_GEARS),
    "squared": LoopStart(squared=SQUARED_WEIGHTS),
    "pilot-blocks": LoopStart(pilot_blocks=PILOT_WEIGHTS),
    "blocks": LoopStart(squared=SQUARED_WEIGHTS, pilot_blocks=PILOT_WEIGHTS),
    "blocks-settle": LoopStart(squared=SQUARED_WEIGHTS, pilot_blocks=PILOT_WEIGHTS, settle=SETTLE_GEARS,
                               reject=START_REJECT, close_at_end=True, scaled=True),
    "blocks-ahead": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS,
                              reject=START_REJECT, close_at_end=True, scaled=True),
    "blocks-keep": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS,
                             reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE),
    "keep-frequency": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS,
                                reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE,
                                trim_frequency=TRIM_FREQUENCY),
    "keep-trim": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS,
                           reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE, trim=TRIM_GAINS),
    "keep-trim-settle": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS[:1],
                                  reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE,
                                  trim=TRIM_GAINS),
    "review-fixed": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS_FIXED, settle=SETTLE_GEARS[:1],
                              reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE,
                              trim=TRIM_GAINS, step_limit=STEP_LIMIT, saturate=True, trust_after=2,
                              quality=QUALITY_PHASE, trim_kept=False, retime=True),
    "review-fixed-w8": LoopStart(squared=SQUARED_WEIGHTS, pilot_ahead=AHEAD_WEIGHTS, settle=SETTLE_GEARS[:1],
                                 reject=START_REJECT, close_at_end=True, scaled=True, keep=KEEP_RANGE,
                                 trim=TRIM_GAINS, step_limit=STEP_LIMIT, saturate=True, trust_after=2,
                                 quality=QUALITY_PHASE, trim_kept=False, retime=True),
}


def reciprocal(count):
    """rnd(2^16 / count), count >= 2."""
    return ((1 << RECIPROCAL_BITS) + count // 2) // count


# lock outcomes
APPLIED_RESTART = "restart"
APPLIED_TRACK = "track"
APPLIED_REACQUIRE = "re-acquire"
IGNORED_INSIDE = "inside frame"
IGNORED_STALE = "stale"
IGNORED_FULL = "queue full"
IGNORED_EPOCH = "epoch"


@dataclass
class Lock:
    tag_first: int              # tag of window sample 0, symbol 0 of the frame
    omega: int                  # omega0 plus bin offset, turns * 2^24 per symbol
    code: int
    protected: int = 0
    epoch: int = 0
    arrival: int = None         # tag of the channel sample at which the lock is queued


@dataclass
class Symbols:
    """Every output symbol of one carrier in order."""
    sample: np.ndarray          # channel sample index
    count: np.ndarray           # tag less the channel delay
    y_i: np.ndarray
    y_q: np.ndarray
    phase: np.ndarray           # phi applied to the symbol, 32 bits
    frequency: np.ndarray       # f after the symbol's own step, signed
    error: np.ndarray           # phase detector output, 0 when not updated
    known: np.ndarray           # 0 none, 1 header, 2 pilot (updates the loop)
    frame_symbol: np.ndarray    # n in the frame of the last applied lock
    gear: np.ndarray            # gear of a known symbol, -1 otherwise


@dataclass
class Packet:
    carrier: int
    epoch: int
    count: int
    symbols: list               # (I, Q) pairs

    def bytes(self):
        data = [0xA0 + self.carrier, self.epoch & 0xFF]
        data += list((self.count & COUNT_MASK).to_bytes(6, "big"))
        for y_i, y_q in self.symbols:
            word = ((y_i & 0xFFF) << 12) | (y_q & 0xFFF)
            data += [word >> 16, (word >> 8) & 0xFF, word & 0xFF]
        return data


@dataclass
class Outcome:
    lock: Lock
    sample: int                 # channel sample of symbol 0, -1 if not found
    action: str
    start_phase: int = 0        # feed-forward phi of a re-initialising lock
    kept: bool = False          # rule 4 re-initialisation that kept f


@dataclass
class Result:
    symbols: Symbols
    packets: list
    outcomes: list = field(default_factory=list)
    locks_ignored: int = 0
    queue_peak: int = 0

    @property
    def applied(self):
        return [item for item in self.outcomes
                if item.action in (APPLIED_RESTART, APPLIED_TRACK, APPLIED_REACQUIRE)]


# -----------------------------------------------------------------------------
# Frame layout
# -----------------------------------------------------------------------------

_KNOWN = {}


def known_symbols(code):
    """Per frame symbol: kind (0 payload, 1 header, 2 pilot) and known symbol b j^turn."""
    if code not in _KNOWN:
        length = FRAME_LENGTHS[code]
        kind = np.zeros(length, dtype=np.int64)
        bits = np.ones(length, dtype=np.int64)
        turn = np.zeros(length, dtype=np.int64)
        kind[:params.HEADER_SYMBOLS] = 1
        bits[:params.HEADER_SYMBOLS] = header.code_bits()[code]
        turn[:params.HEADER_SYMBOLS] = np.arange(params.HEADER_SYMBOLS) % 4
        kind[signal.pilot_mask(code)] = 2
        _KNOWN[code] = (kind, bits, turn)
    return _KNOWN[code]


def gear_of(acquiring, n, kind, acquisition=ACQUISITION):
    """Header stages 0 .. S-1, S for the acquisition pilots, S+1 for tracking."""
    if not acquiring:
        return len(acquisition) + 1
    if kind == 2:
        return len(acquisition)
    return max(index for index, stage in enumerate(acquisition) if stage[0] <= n)


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def derotate(v_i, v_q, phase):
    """y = v exp(-j 2 pi phi / 2^32), 12 bits, table index rounded from phi."""
    index = ((np.asarray(phase, dtype=np.int64) + (1 << (INDEX_SHIFT - 1))) >> INDEX_SHIFT) & 1023
    cos = MIX_COS[index]
    sin = MIX_SIN[index]
    shift = params.MIX_SHIFT
    y_i = np.clip((v_i * cos + v_q * sin + (1 << (shift - 1))) >> shift, -2048, 2047)
    y_q = np.clip((v_q * cos - v_i * sin + (1 << (shift - 1))) >> shift, -2048, 2047)
    return y_i, y_q


def derotate_one(v_i, v_q, phase):
    """derotate() of one sample in plain integers."""
    index = ((phase + (1 << (INDEX_SHIFT - 1))) >> INDEX_SHIFT) & 1023
    cos = params.MIX_COS[index]
    sin = params.MIX_SIN[index]
    shift = params.MIX_SHIFT
    y_i = params.sat(params.rnd(v_i * cos + v_q * sin, shift), params.SYMBOL_BITS)
    y_q = params.sat(params.rnd(v_q * cos - v_i * sin, shift), params.SYMBOL_BITS)
    return y_i, y_q


def error_one(y_i, y_q, turn, bit):
    """Im(y conj(b j^turn)) of one symbol."""
    return bit * (y_q, -y_i, -y_q, y_i)[turn]


def correlate(y_i, y_q, turn, bit):
    """y conj(b j^turn), by sign changes and swaps only."""
    turn = np.asarray(turn) % 4
    real = np.select([turn == 0, turn == 1, turn == 2], [y_i, y_q, -y_i], -y_q)
    imag = np.select([turn == 0, turn == 1, turn == 2], [y_q, -y_i, -y_q], y_i)
    if real.ndim == 0:
        return bit * int(real), bit * int(imag)
    return bit * real, bit * imag


def start_sum(v_i, v_q, s0, lock):
    """Correlation S of header symbols 0 .. 63 with the known symbols."""
    n = np.arange(params.START_SYMBOLS, dtype=np.int64)
    samples = s0 + 2 * n
    phase = ((n * lock.omega) & FREQ_MASK) << params.PHASE_FRACTION
    y_i, y_q = derotate(v_i[samples], v_q[samples], phase)
    bits = header.code_bits()[lock.code][:params.START_SYMBOLS]
    real, imag = correlate(y_i, y_q, n, bits)
    return int(real.sum()), int(imag.sum())


def start_phase(v_i, v_q, s0, lock):
    """Feed-forward phi of symbol 0 from header symbols 0 .. 63."""
    angle = sof.cordic(*start_sum(v_i, v_q, s0, lock))
    theta = ((angle + (1 << 3)) >> 4) & 0xFFFF
    return theta << (params.PHASE_BITS - params.ANGLE_BITS)


def weak_start(v_i, v_q, s0, lock, level=None, target=None):
    """|S| below the start level, or with target below the gate scaled to AGC_TARGET."""
    level = START_LEVEL if level is None else level
    s_i, s_q = start_sum(v_i, v_q, s0, lock)
    if target is not None:
        return s_i * s_i + s_q * s_q < START_GATE * target
    return s_i * s_i + s_q * s_q < level * level


def wrap(value):
    return value & PHASE_MASK


def signed(value, bits=params.PHASE_BITS):
    value = np.asarray(value, dtype=np.int64)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


# -----------------------------------------------------------------------------
# Derotator of one carrier
# -----------------------------------------------------------------------------

class Derotator:
    """One carrier's lock queue, symbol grid, loop and packer."""

    def __init__(self, stream, rate, locks, carrier=0, epoch=0, acquisition=None, pilots=None,
                 tracking=None, start=None, agc_target=params.AGC_TARGET_DEFAULT):
        self.tag = np.asarray(stream.tag, dtype=np.int64)
        self.v_i = np.asarray(stream.v_i, dtype=np.int64)
        self.v_q = np.asarray(stream.v_q, dtype=np.int64)
        self.decimation = params.DECIMATION[rate]
        self.delay = channelizer.CHANNEL_DELAY[rate]
        self.locks = list(locks)
        self.carrier = carrier
        self.epoch = epoch
        self.acquisition = list(ACQUISITION if acquisition is None else acquisition)
        self.shifts = [stage[1:] for stage in self.acquisition]
        self.shifts.append(ACQUISITION_PILOTS if pilots is None else pilots)
        self.shifts.append(TRACKING if tracking is None else tracking)
        self.start = LoopStart() if start is None else start
        self.agc_target = agc_target
        self.shifts.append(self.start.payload_gear)
        self.shifts.extend(self.start.settle)

    # -------------------------------------------------------------------------
    # Lock queue
    # -------------------------------------------------------------------------

    def arrival(self, lock):
        if lock.arrival is not None:
            return lock.arrival
        return lock.tag_first + (2 * params.HEADER_SYMBOLS - 1) * self.decimation

    def queue(self, leave, result):
        """Locks that reach the head of the queue, in order, with their symbol-0 sample."""
        index = {int(tag): position for position, tag in enumerate(self.tag.tolist())}
        waiting = []
        out = []
        for arrival, lock in sorted(((self.arrival(lock), lock) for lock in self.locks),
                                    key=lambda item: item[0]):
            sample = index.get(lock.tag_first, -1)

            # Departures happen when symbol 0 leaves the delay
            exit_tag = lock.tag_first + params.SYMBOL_DELAY * self.decimation
            waiting = [tag for tag in waiting if tag > arrival]
            if lock.epoch != self.epoch:
                result.outcomes.append(Outcome(lock, sample, IGNORED_EPOCH))
                continue
            if len(waiting) >= params.PENDING_LOCKS:
                result.outcomes.append(Outcome(lock, sample, IGNORED_FULL))
                result.locks_ignored += 1
                continue
            waiting.append(exit_tag)
            result.queue_peak = max(result.queue_peak, len(waiting))
            if sample < 0 and lock.tag_first < int(self.tag[0]):
                result.outcomes.append(Outcome(lock, sample, IGNORED_STALE))
                result.locks_ignored += 1
                continue
            if sample < 0 or sample >= leave:
                continue
            out.append((sample, lock))
        return out

    # -------------------------------------------------------------------------
    # Symbols
    # -------------------------------------------------------------------------

    def run(self, end=None):
        """Symbols of every channel sample that has left the delay before sample end."""
        count = len(self.tag) if end is None else end
        leave = max(0, count - params.SYMBOL_DELAY)
        result = Result(symbols=None, packets=[])
        self.columns = {name: [] for name in Symbols.__dataclass_fields__}

        self.frame = None           # (s0, code, acquiring)
        self.next_sample = None
        self.in_packet = 0
        self.phase = self.frequency = 0
        self.pending = (0, 0)
        self.starting = False
        self.start_count = 0        # headers whose frequency entered the mean
        self.mean = 0
        self.mean_due = False
        self.start_log = []         # (count, f of the header, mean) per header averaged
        self.tracked = 0            # tracked frames since the last re-initialisation or re-acquisition
        self.rejected = 0           # headers in a row dropped from the mean
        self.coasted = False        # the frame before the current one coasted on its payload
        self.blocks = None          # block estimate of the frame under way
        self.trusted = False        # a header has tracked with the start closed since the last re-initialisation
        self.frame_kept = False     # the frame under way began with a kept rule 4 lock
        last = -1
        for sample, lock in self.queue(leave, result):
            if sample <= last:
                result.outcomes.append(Outcome(lock, sample, IGNORED_STALE))
                result.locks_ignored += 1
                continue
            self.advance(sample)
            action = self.classify(sample, lock)
            outcome = Outcome(lock, sample, action)
            result.outcomes.append(outcome)
            last = sample
            if action == IGNORED_INSIDE:
                result.locks_ignored += 1
                continue
            kept = action == APPLIED_RESTART and self.keeps(lock)
            acquiring = action == APPLIED_RESTART and not kept
            poor = (self.start.quality and action == APPLIED_TRACK and not self.starting
                    and self.poor_header(sample, lock))
            self.coasted = self.frame_coasted()
            if kept:
                outcome.kept = True
            elif action == APPLIED_RESTART:
                target = self.agc_target if self.start.scaled else None
                self.starting = self.start.headers > 1 and (
                    not self.start.level or weak_start(self.v_i, self.v_q, sample, lock, self.start.level, target))
                self.start_count = 0
                self.rejected = 0
                self.trusted = False
            elif self.starting:
                early = self.start.close_at_end and not self.at_frame_end(sample)
                if (self.start_count < self.start.headers and not self.frame_aided()) or early:
                    acquiring = True
                    outcome.action = APPLIED_REACQUIRE
                else:
                    self.starting = False
            self.mean_due = acquiring and self.starting
            self.tracked = 0 if acquiring else self.tracked + 1
            if kept:
                # no residual of a mean to settle
                self.tracked = len(self.start.settle) + 1
            elif not acquiring and not self.starting:
                self.trusted = self.tracked >= self.start.trust_after and not poor
            if kept:
                n_next = (self.next_sample - sample + 1) >> 1
                probe = Lock(tag_first=lock.tag_first, omega=((self.frequency + (1 << 7)) >> 8) & FREQ_MASK,
                             code=lock.code)
                outcome.start_phase = start_phase(self.v_i, self.v_q, sample, probe)
                self.phase = wrap(outcome.start_phase + n_next * self.frequency)
                self.pending = (0, 0)
            if acquiring:
                outcome.start_phase = start_phase(self.v_i, self.v_q, sample, lock)
                if self.next_sample is None:
                    self.next_sample = sample
                n_next = (self.next_sample - sample + 1) >> 1
                omega = (lock.omega << params.PHASE_FRACTION) & PHASE_MASK
                if action != APPLIED_RESTART and self.start_count and self.start.from_mean:
                    omega = wrap(self.mean)
                self.phase = wrap(outcome.start_phase + n_next * omega)
                self.frequency = omega
                self.pending = (0, 0)
            self.blocks = None
            if self.mean_due:
                self.blocks = self.blocks_of(lock.code, sample)
            elif not acquiring and not self.starting and (self.start.trim_kept or not kept):
                self.blocks = self.trim_of(lock.code)
            self.frame = (sample, lock.code, acquiring)
            self.frame_kept = kept
        if self.frame is not None:
            self.advance(leave)

        arrays = {name: np.concatenate(values) if values else np.zeros(0, dtype=np.int64)
                  for name, values in self.columns.items()}
        result.symbols = Symbols(**arrays)
        result.packets = packets(result.symbols, self.carrier, self.epoch)
        return result

    def classify(self, sample, lock):
        if self.frame is None:
            return APPLIED_RESTART
        start, code, _ = self.frame
        end = start + 2 * FRAME_LENGTHS[code]
        if lock.protected or abs(sample - end) <= params.MERGE_SAMPLES:
            return APPLIED_TRACK
        if sample < end and not (self.start.retime and self.frame_kept):
            return IGNORED_INSIDE
        return APPLIED_RESTART

    def poor_header(self, sample, lock):
        """The loop's phase at symbol 0 of a tracked header beyond the quality limit from its feed-forward phase."""
        n_next = (self.next_sample - sample + 1) >> 1
        probe = Lock(tag_first=lock.tag_first, omega=((self.frequency + (1 << 7)) >> 8) & FREQ_MASK, code=lock.code)
        loop = wrap(self.phase - n_next * self.frequency)
        offset = int(signed(wrap(start_phase(self.v_i, self.v_q, sample, probe) - loop)))
        return abs(offset) > self.start.quality

    def keeps(self, lock):
        """Rule 4 after a tracked header with the start closed, the lock's omega near f."""
        if not self.start.keep or not self.trusted:
            return False
        offset = (lock.omega - ((self.frequency + (1 << 7)) >> 8)) & FREQ_MASK
        offset = offset - (1 << params.FREQ_BITS) if offset >> (params.FREQ_BITS - 1) else offset
        return abs(offset) <= self.start.keep

    def trim_of(self, code):
        """Squared-payload correction of a tracked plain pi/2-BPSK frame that coasts, or None."""
        length = FRAME_LENGTHS[code]
        if signal.has_pilots(code) or signal.modulation_of(code) != "pi/2-BPSK":
            return None
        if length in self.start.payload_always and self.start.payload_gear is not None:
            return None
        blocks = length // SQUARE_BLOCK - 2
        if length in dict(self.start.trim):
            return {"kind": "trim", "weight": dict(self.start.trim)[length], "blocks": blocks, "due": True,
                    "index": 0, "apply": params.HEADER_SYMBOLS + SQUARE_BLOCK + 8,
                    "sum_i": [0] * blocks, "sum_q": [0] * blocks}
        if length in dict(self.start.trim_frequency):
            return {"kind": "trim-frequency", "weight": dict(self.start.trim_frequency)[length], "blocks": blocks,
                    "due": True, "apply": params.HEADER_SYMBOLS + blocks * SQUARE_BLOCK + 8,
                    "sum_i": [0] * blocks, "sum_q": [0] * blocks}
        return None

    def take_trim(self):
        """A share of the phase error of one squared block into phi."""
        blocks = self.blocks
        index = blocks["index"]
        x_i = self.block_sum(blocks["sum_i"][index])
        x_q = self.block_sum(blocks["sum_q"][index])
        theta = self.angle_of(x_i, x_q)
        # theta / 2^16 turns is twice the block's phase error
        base, step = blocks["weight"]
        share = reciprocal(base + step * index)
        if not self.start.step_limit or abs(theta) <= self.start.step_limit:
            self.phase = wrap(self.phase + params.rnd(theta * share, RECIPROCAL_BITS - (
                params.PHASE_BITS - params.ANGLE_BITS - 1)))
        blocks["index"] = index + 1
        blocks["apply"] += SQUARE_BLOCK
        blocks["due"] = blocks["index"] < blocks["blocks"]

    def block_sum(self, value):
        """X_j of a squared-payload block sum, 18 bits when saturating."""
        if not self.start.saturate:
            return params.rnd(value, SQUARE_ROUND)
        assert abs(value) < 1 << 34, value
        return params.sat(params.rnd(value, SQUARE_ROUND), SQUARE_BITS + 1)

    def cordic_input(self, d_i, d_q):
        """(d_i, d_q) normalised to 17 bits per rail."""
        shift = max(0, max(abs(d_i), abs(d_q)).bit_length() - (SQUARE_BITS - 1))
        x, y = params.rnd(d_i, shift), params.rnd(d_q, shift)
        if self.start.saturate:
            # rounding can carry into the sign bit, (131,071, 0) would give 65,536
            x, y = params.sat(x, SQUARE_BITS), params.sat(y, SQUARE_BITS)
        return x, y

    def angle_of(self, d_i, d_q):
        """theta of (d_i, d_q), 16 bits."""
        angle = sof.cordic(*self.cordic_input(d_i, d_q))
        return sof.wrap((angle + (1 << 3)) >> 4, params.ANGLE_BITS)

    def blocks_of(self, code, s0):
        """Block sums of the squared payload or of the pilots of a frame in the start, or None."""
        length = FRAME_LENGTHS[code]
        ahead = dict(self.start.pilot_ahead)
        if signal.has_pilots(code) and length in ahead:
            return self.pilots_ahead(code, s0, ahead[length])
        if signal.has_pilots(code):
            weights = dict(self.start.pilot_blocks)
            if length not in weights:
                return None
            blocks = signal.pilot_blocks(code)
            return {"kind": "pilots", "weight": weights[length], "blocks": blocks, "due": True,
                    "apply": signal.pilot_start(blocks - 1) + params.PILOT_SYMBOLS + 8,
                    "sum_i": [0] * blocks, "sum_q": [0] * blocks}
        weights = dict(self.start.squared)
        if signal.modulation_of(code) != "pi/2-BPSK" or length not in weights:
            return None
        blocks = length // SQUARE_BLOCK - 2
        return {"kind": "square", "weight": weights[length], "blocks": blocks, "due": True,
                "apply": params.HEADER_SYMBOLS + blocks * SQUARE_BLOCK + 8,
                "sum_i": [0] * blocks, "sum_q": [0] * blocks}

    def pilots_ahead(self, code, s0, weight):
        """Pilot blocks to be read from the delay once the frame's header has set the mean."""
        count = min(signal.pilot_blocks(code), AHEAD_BLOCKS)
        last = s0 + 2 * (signal.pilot_start(count - 1) + params.PILOT_SYMBOLS - 1)
        if last >= len(self.v_i):
            return None
        return {"kind": "ahead", "weight": weight, "blocks": count, "due": True, "apply": AHEAD_SYMBOL,
                "s0": s0}

    def read_ahead(self):
        """Pilot block sums from the delay, derotated by n M with the mean of frame symbol 1,032."""
        blocks = self.blocks
        sums_i, sums_q = [], []
        for block in range(blocks["blocks"]):
            n = signal.pilot_start(block) + np.arange(params.PILOT_SYMBOLS, dtype=np.int64)
            samples = blocks["s0"] + 2 * n
            y_i, y_q = derotate(self.v_i[samples], self.v_q[samples], (n * wrap(self.mean)) & PHASE_MASK)
            sums_i.append(int(y_i.sum()))
            sums_q.append(int(y_q.sum()))
        return sums_i, sums_q

    def blocks_add(self, n, y_i, y_q):
        """Add pilot symbols, or squared payload symbols with the pi/2 rotation removed, to their blocks."""
        blocks = self.blocks
        count = blocks["blocks"]
        n = np.asarray(n, dtype=np.int64)
        if blocks["kind"] == "pilots":
            offset = n - signal.pilot_start(0)
            inside = (offset >= 0) & (offset % params.PILOT_PERIOD < params.PILOT_SYMBOLS) & (
                offset < count * params.PILOT_PERIOD)
            if not inside.any():
                return
            block = offset[inside] // params.PILOT_PERIOD
            real = np.asarray(y_i, dtype=np.int64)[inside]
            imag = np.asarray(y_q, dtype=np.int64)[inside]
            for index in np.unique(block).tolist():
                chosen = block == index
                blocks["sum_i"][index] += int(np.sum(real[chosen]))
                blocks["sum_q"][index] += int(np.sum(imag[chosen]))
            return
        inside = (n >= params.HEADER_SYMBOLS) & (n < params.HEADER_SYMBOLS + count * SQUARE_BLOCK)
        if not inside.any():
            return
        n = n[inside]
        real, imag = correlate(np.asarray(y_i, dtype=np.int64)[inside], np.asarray(y_q, dtype=np.int64)[inside],
                               n % 4, 1)
        real = np.atleast_1d(real)
        imag = np.atleast_1d(imag)
        block = (n - params.HEADER_SYMBOLS) // SQUARE_BLOCK
        for index in np.unique(block).tolist():
            chosen = block == index
            blocks["sum_i"][index] += int(np.sum(real[chosen] ** 2 - imag[chosen] ** 2))
            blocks["sum_q"][index] += int(np.sum(2 * real[chosen] * imag[chosen]))

    def take_blocks(self, n):
        """Block estimate into the weighted mean, and its share of the drift since symbol 1,024 removed."""
        blocks = self.blocks
        if blocks["kind"] == "trim":
            self.take_trim()
            return
        if blocks["kind"] == "ahead":
            x_i, x_q = self.read_ahead()
        elif blocks["kind"] == "pilots":
            x_i, x_q = blocks["sum_i"], blocks["sum_q"]
        else:
            x_i = [self.block_sum(value) for value in blocks["sum_i"]]
            x_q = [self.block_sum(value) for value in blocks["sum_q"]]
        d_i = sum(x_i[j] * x_i[j - 1] + x_q[j] * x_q[j - 1] for j in range(1, len(x_i)))
        d_q = sum(x_q[j] * x_i[j - 1] - x_i[j] * x_q[j - 1] for j in range(1, len(x_i)))
        if self.start.saturate:
            assert max(abs(d_i), abs(d_q)) < 1 << 39, (d_i, d_q)
        theta = self.angle_of(d_i, d_q)
        if self.start.step_limit and abs(theta) > self.start.step_limit and blocks["kind"] != "trim-frequency":
            # beyond half the range: dropped, W unchanged
            blocks["due"] = False
            self.start_log.append((self.start_count, None, self.mean))
            return
        if blocks["kind"] in ("pilots", "ahead"):
            step = params.rnd(theta * PILOT_SCALE, 12)      # theta / 2^16 turns over 1,512 symbols
        else:
            step = theta << 5           # f units: theta / 2^16 turns over 2 x 1,024 symbols
        if blocks["kind"] == "trim-frequency":
            self.frequency = wrap(self.frequency + params.rnd(step, blocks["weight"]))
            blocks["due"] = False
            return
        weight = blocks["weight"]
        if self.start.saturate:
            assert abs(step) < 1 << 20, step
            weight = min(self.start_count + weight, WEIGHT_LIMIT) - self.start_count
            if weight <= 0:
                blocks["due"] = False
                return
        self.start_count += weight
        move = params.rnd(step * weight * reciprocal(self.start_count), RECIPROCAL_BITS)
        if self.start.saturate:
            assert abs(move) < 1 << 20, move
        self.mean = self.mean + move
        self.phase = wrap(self.phase + move * (n - params.HEADER_SYMBOLS))
        self.frequency = wrap(self.mean)
        blocks["due"] = False
        self.start_log.append((self.start_count, step, self.mean))

    def payload_updates(self, code, acquiring):
        """Plain pi/2-BPSK frames whose header was acquired update the loop on their payload."""
        if self.start.payload_gear is None or signal.has_pilots(code):
            return False
        if self.blocks is not None:
            return False
        if signal.modulation_of(code) != "pi/2-BPSK":
            return False
        return acquiring or FRAME_LENGTHS[code] in self.start.payload_always

    def settling(self):
        """One of the first tracked frames, after a frame that coasted on its whole payload."""
        return 1 <= self.tracked <= len(self.start.settle) and self.coasted

    def frame_coasted(self):
        if self.frame is None:
            return False
        _, code, acquiring = self.frame
        return not signal.has_pilots(code) and not self.payload_updates(code, acquiring)

    def frame_aided(self):
        """The frame that is ending updated the loop on its payload."""
        if self.frame is None:
            return False
        _, code, acquiring = self.frame
        if signal.has_pilots(code):
            return self.start.end_on_pilots
        return self.start.end_on_payload and self.payload_updates(code, acquiring)

    def at_frame_end(self, sample):
        start, code, _ = self.frame
        return abs(sample - (start + 2 * FRAME_LENGTHS[code])) <= params.MERGE_SAMPLES

    def take_mean(self):
        f = int(signed(self.frequency))
        limit = self.start.reject << params.PHASE_FRACTION
        if self.start.reject and self.start_count and abs(f - self.mean) >= limit:
            # far from the mean: dropped once, a second in a row restarts the mean from it
            self.rejected += 1
            if self.rejected == 1:
                self.frequency = wrap(self.mean)
                self.mean_due = False
                self.start_log.append((self.start_count, f, None))
                return
            self.start_count = 0
        self.rejected = 0
        self.start_count += 1
        if self.start.saturate:
            self.start_count = min(self.start_count, WEIGHT_LIMIT)
        k = self.start_count
        if k == 1:
            self.mean = f
        else:
            self.mean = self.mean + params.rnd((f - self.mean) * reciprocal(k), RECIPROCAL_BITS)
        self.frequency = wrap(self.mean)
        self.mean_due = False
        self.start_log.append((self.start_count, f, self.mean))

    def advance(self, stop):
        """Output every grid symbol on samples below stop."""
        if self.frame is None:
            return
        start, code, acquiring = self.frame
        kind, bits, turn = known_symbols(code)
        length = len(kind)
        payload = self.payload_updates(code, acquiring)
        coast = self.blocks is not None and self.blocks["kind"] == "pilots"
        rows = []
        single = []
        s = self.next_sample
        while s < stop:
            # Grid move at a packet boundary
            if self.in_packet == 0 and (s - start) % 2 == 1 and s > start:
                s += 1
                if s >= stop:
                    break
            n = (s - start + 1) >> 1
            on_grid = (s - start) % 2 == 0
            if self.mean_due and n >= MEAN_SYMBOL:
                self.take_mean()
            estimating = self.blocks is not None and self.blocks["due"]
            if estimating and n >= self.blocks["apply"]:
                self.take_blocks(n)
                estimating = self.blocks["due"]
            decided = payload and on_grid and MEAN_SYMBOL <= n < length
            update = on_grid and n < length and (kind[n] == 1 or (kind[n] == 2 and not coast) or decided)

            # Payload in bulk once the grid and the pipeline allow it
            if not update and self.pending == (0, 0) and on_grid:
                upto = n + 1
                limit = (stop - start + 1) >> 1
                while upto < limit and not (upto < length and (kind[upto] == 1 or (kind[upto] == 2 and not coast))):
                    upto += 1
                    if (self.mean_due or payload) and upto == MEAN_SYMBOL:
                        break
                    if estimating and upto == self.blocks["apply"]:
                        break
                if single:
                    rows.append(tuple(np.array(column, dtype=np.int64) for column in zip(*single)))
                    single = []
                steps = np.arange(upto - n, dtype=np.int64)
                samples = start + 2 * (n + steps)
                run_phase = (self.phase + steps * self.frequency) & PHASE_MASK
                y_i, y_q = derotate(self.v_i[samples], self.v_q[samples], run_phase)
                if estimating and self.blocks["kind"] != "ahead":
                    self.blocks_add(n + steps, y_i, y_q)
                rows.append((samples, y_i, y_q, run_phase, np.full(len(steps), int(signed(self.frequency))),
                             np.zeros(len(steps), dtype=np.int64), np.zeros(len(steps), dtype=np.int64),
                             n + steps, np.full(len(steps), -1, dtype=np.int64)))
                self.phase = wrap(self.phase + (upto - n) * self.frequency)
                self.in_packet = (self.in_packet + upto - n) % params.PACKET_SYMBOLS
                s = start + 2 * upto
                continue

            # One symbol
            a, b = derotate_one(int(self.v_i[s]), int(self.v_q[s]), self.phase)
            if estimating and on_grid and self.blocks["kind"] != "ahead":
                self.blocks_add([n], [a], [b])
            correction = (0, 0)
            error = 0
            gear = -1
            if update and not kind[n]:
                gear = len(self.acquisition) + 2
                real, imag = correlate(a, b, n % 4, 1)
                error = imag if real >= 0 else -imag
                shift_p, shift_f = self.shifts[gear]
                correction = (error << shift_p, error << shift_f)
            elif update:
                gear = gear_of(acquiring, n, kind[n], self.acquisition)
                if kind[n] == 1 and not acquiring and self.settling():
                    gear = len(self.acquisition) + 2 + self.tracked
                error = error_one(a, b, int(turn[n]), int(bits[n]))
                shift_p, shift_f = self.shifts[gear]
                correction = (error << shift_p, error << shift_f)
            used = self.phase
            self.phase = wrap(self.phase + self.frequency + self.pending[0])
            self.frequency = wrap(self.frequency + self.pending[1])
            self.pending = correction
            frequency = self.frequency - (1 << params.PHASE_BITS) if self.frequency >> 31 else self.frequency
            single.append((s, a, b, used, frequency, error, (int(kind[n]) or 3) if update else 0, n, gear))
            self.in_packet = (self.in_packet + 1) % params.PACKET_SYMBOLS
            s += 2
        self.next_sample = s
        if single:
            rows.append(tuple(np.array(column, dtype=np.int64) for column in zip(*single)))
        if rows:
            names = ["sample", "y_i", "y_q", "phase", "frequency", "error", "known", "frame_symbol", "gear"]
            for position, name in enumerate(names):
                self.columns[name].append(np.concatenate([np.asarray(row[position], dtype=np.int64)
                                                          for row in rows]))
            samples = self.columns["sample"][-1]
            self.columns["count"].append((self.tag[samples] - self.delay) & COUNT_MASK)


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

def packets(symbols, carrier, epoch):
    """Complete packets of 64 consecutive output symbols."""
    out = []
    total = len(symbols.sample) // params.PACKET_SYMBOLS * params.PACKET_SYMBOLS
    for start in range(0, total, params.PACKET_SYMBOLS):
        span = slice(start, start + params.PACKET_SYMBOLS)
        out.append(Packet(carrier=carrier, epoch=epoch, count=int(symbols.count[start]),
                          symbols=list(zip(symbols.y_i[span].tolist(), symbols.y_q[span].tolist()))))
    return out


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------

def locks_of(result):
    """Locks of one carrier from the system model, in first-symbol order."""
    delay = channelizer.CHANNEL_DELAY[result.config.rate]
    locks = [Lock(tag_first=(item.event.first + delay) & COUNT_MASK, omega=item.decision.omega,
                  code=item.decision.code, protected=item.event.protected, epoch=item.event.epoch,
                  arrival=item.event.tag_last)
             for item in result.decided if item.decision.lock]
    return sorted(locks, key=lambda lock: lock.tag_first)
