# =============================================================================
# loop_start.py : Loop start campaign on plain and spread frames
# =============================================================================

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import contextlib
import dataclasses
import hashlib
import json
import math
import multiprocessing
import sys
import time

import numpy as np

from acq import channelizer, derotator, params, signal

from . import handover as handover_file
from . import stimulus, symbol_loop

LOST_DEGREES = 45.0
HELD_DEGREES = 20.0
HELD_WINDOW = 64
FRAMES = 24
MISS_RATE = 0.01                        # headers without a lock, the next lock unprotected
ESN0_POINTS = [-10.0, -3.0]
LENGTHS = [5120, 6485, 9216, 17408]
PLAIN_BY_LENGTH = {length: [code for code in symbol_loop.PLAIN_CODES
                            if derotator.FRAME_LENGTHS[code] == length] for length in LENGTHS}
ALL_CODES = list(range(params.CODE_WORDS))
SPREAD_CODES = [0, 1, 2, 3]             # the spread entries run at -10 dB
STREAMS = (["uniform-%d" % length for length in LENGTHS] + ["first-%d" % length for length in LENGTHS]
           + ["pilots", "mixed", "codes-0to3", "uniform-cw1", "uniform-cw3"])
HANDOVER_FILE = handover_file.DATA_FILE

# Targets
LOST_BOUND = 0.01                       # 95 % upper bound of carriers lost per stream type
MIN_ACQUISITIONS = 500
STEADY_MARGIN = 1.10                    # against release 1.1's kept carriers, same draws
SLIPS_BOUND = 0.9                       # tracking slips per million symbols
HELD_BOUND_MS = 50.0                    # 95th percentile from the clock's return, at -10 dB
HELD_TYPES = ("codes-0to3", "uniform-cw1", "uniform-cw3")
HELD_ESN0 = -10.0

# Loop variants by name. "release" is the loop of release 1.1, "mean" the
# header mean alone and "mean-bpsk" the loop of release 1.2, the header mean
# with gear 6 on plain pi/2-BPSK payload. Candidates of the model join them.
METHODS = {
    "release": derotator.RELEASE_1_1,
    "mean": derotator.LoopStart(headers=6, payload_gear=None),
    "mean-bpsk-6": derotator.LoopStart(headers=6),
    "mean-bpsk": derotator.LoopStart(),
}


def all_methods():
    candidates = dict(getattr(derotator, "CANDIDATES", {}))
    clash = sorted(set(candidates) & set(METHODS))
    if clash:
        raise SystemExit("loop start: candidate names %s repeat a method of the campaign" % ", ".join(clash))
    return {**METHODS, **candidates}


def esn0_key(esn0_db):
    return "%g dB" % esn0_db


# -----------------------------------------------------------------------------
# Measured handover
# -----------------------------------------------------------------------------

class MeasuredError(SystemExit):
    pass


def load_measured(path=HANDOVER_FILE):
    """Measured lock errors, false locks and first-decision times, checked by the file's own rules."""
    if not os.path.isfile(path):
        raise MeasuredError("loop start: measured handover file %s is missing" % path)
    with open(path) as handle:
        data = json.load(handle)
    found = handover_file.problems(data)
    if found:
        raise MeasuredError("loop start: %s: %s" % (path, "; ".join(found)))
    return data


def measured_list(data, section, esn0_db, rate):
    """One list of the measured file for an Es/N0 and rate; a missing or empty one stops the run."""
    point = "%g" % esn0_db
    table = data[section].get(point)
    if table is None:
        raise MeasuredError("loop start: no %s at %s dB in the measured file" % (section, point))
    values = table.get(str(rate))
    if not values:
        raise MeasuredError("loop start: no %s at %s dB for rate code %d in the measured file"
                            % (section, point, rate))
    return values


def measured_false(data, esn0_db, rate):
    """Per-frame rate and the pool of false locks of a rate (all rates if it has none)."""
    point = "%g" % esn0_db
    entry = data["false_locks"].get(point)
    if entry is None or "per_frame" not in entry or "locks" not in entry:
        raise MeasuredError("loop start: no false_locks at %s dB in the measured file" % point)
    rate_pool = [item for item in entry["locks"] if int(item["rate"]) == rate]
    pool = rate_pool or list(entry["locks"])
    if entry["per_frame"] > 0 and not pool:
        raise MeasuredError("loop start: false locks at %s dB have a rate but no locks" % point)
    return float(entry["per_frame"]), pool, entry["per_frame"] > 0 and not rate_pool


# -----------------------------------------------------------------------------
# Draws
# -----------------------------------------------------------------------------

def stream_pool(stream):
    """Code words that a stream type can carry."""
    kind, _, rest = stream.partition("-")
    if stream in ("uniform-cw1", "uniform-cw3"):
        return [int(rest[2:])]
    if kind == "uniform":
        return PLAIN_BY_LENGTH[int(rest)]
    if kind == "code":
        return [int(rest)]
    if kind == "pilots":
        return list(symbol_loop.PILOT_CODES)
    if stream == "codes-0to3":
        return list(SPREAD_CODES)
    return list(ALL_CODES)


def stream_codes(rng, stream, frames=FRAMES):
    kind, _, rest = stream.partition("-")
    if stream in ("uniform-cw1", "uniform-cw3"):
        return [int(rest[2:])] * frames
    if kind == "uniform":
        return [int(rng.choice(PLAIN_BY_LENGTH[int(rest)]))] * frames
    if kind == "code":
        return [int(rest)] * frames
    if kind == "first":
        first = int(rng.choice(PLAIN_BY_LENGTH[int(rest)]))
        return [first] + [int(code) for code in rng.choice(ALL_CODES, frames - 1)]
    if kind == "pilots":
        return [int(code) for code in rng.choice(symbol_loop.PILOT_CODES, frames)]
    if stream == "codes-0to3":
        return [int(code) for code in rng.choice(SPREAD_CODES, frames)]
    return [int(code) for code in rng.choice(ALL_CODES, frames)]


def seed_of(stream, rate, index):
    number = STREAMS.index(stream) if stream in STREAMS else 50 + int(stream.partition("-")[2])
    return 700000 + 10000 * number + 1000 * rate + index


def draw(stream, rate, index, esn0_db, frames=FRAMES):
    """Carrier, uniform handover error and missed headers of one acquisition."""
    seed = seed_of(stream, rate, index)
    rng = np.random.default_rng(seed)
    codes = stream_codes(rng, stream, frames)
    carrier = signal.Carrier(rate=rate, centre=symbol_loop.CENTRE, esn0_db=esn0_db, codes=codes,
                             lead_symbols=600, timing=float(rng.uniform(-0.5, 0.5)),
                             frequency_error=float(rng.uniform(-stimulus.FREQUENCY_RANGE,
                                                               stimulus.FREQUENCY_RANGE)),
                             clock_ppm=float(rng.uniform(-stimulus.CLOCK_PPM, stimulus.CLOCK_PPM)),
                             phase=float(rng.uniform(0, 2 * math.pi)))
    handover = int(rng.integers(-symbol_loop.worst_handover(rate), symbol_loop.worst_handover(rate) + 1))
    missed = {frame for frame in range(1, len(codes)) if rng.random() < MISS_RATE}
    return seed, carrier, handover, missed


@dataclasses.dataclass
class Extras:
    """Draws of one acquisition at one Es/N0 that come from the measured file."""
    omega_errors: list = None           # per frame, None for the uniform handover error
    false_locks: list = dataclasses.field(default_factory=list)   # (frame, entry)
    first_decision_ms: float = None
    pooled_false: bool = False
    code_offsets: dict = dataclasses.field(default_factory=dict)   # frame -> 1 .. 34


def draw_extras(seed, rate, esn0_db, frames, measured, handover="measured", false_locks="measured",
                first_decision="measured"):
    """Measured draws from their own generator, so that the carrier draws stay those of run 14."""
    rng = np.random.default_rng([seed, 1000 + int(round(10 * esn0_db))])
    out = Extras()
    if handover == "measured":
        values = measured_list(measured, "handover", esn0_db, rate)
        out.omega_errors = [int(values[i]) for i in rng.integers(0, len(values), frames)]
    if false_locks == "measured":
        per_frame, pool, out.pooled_false = measured_false(measured, esn0_db, rate)
        hits = rng.random(frames) < per_frame
        picks = rng.integers(0, max(1, len(pool)), frames)
        others = rng.integers(1, params.CODE_WORDS, frames)
        out.false_locks = [(frame, pool[int(picks[frame])]) for frame in range(frames) if hits[frame]]
        out.code_offsets = {frame: int(others[frame]) for frame, _ in out.false_locks}
    if first_decision == "measured":
        values = measured_list(measured, "first_decision_ms", esn0_db, rate)
        out.first_decision_ms = float(values[int(rng.integers(0, len(values)))])
    return out


def header_sample(item, stream, rate):
    delay = channelizer.CHANNEL_DELAY[rate]
    decimation = params.DECIMATION[rate]
    return int(round((item.first_time + delay + 1) / decimation - 1))


def locks_of(carrier, truth, stream, handover, missed, extras=None):
    """A lock on every header not missed, the lock after a missed header unprotected, and the
    drawn false locks. Returns the locks in first-symbol order, the false locks and the
    first samples of the missed headers. A false lock without its decided code word takes
    that of its frame, or for a wrong code one of the others at random."""
    extras = Extras() if extras is None else extras
    true_omega = int(round(carrier.frequency_error * (1 << params.FREQ_BITS)))
    locks = []
    missing = []
    previous_missed = True
    headers = {}
    for item in truth:
        if item.decoy:
            continue
        sample = header_sample(item, stream, carrier.rate)
        headers[item.frame] = (sample, item.code)
        if item.frame in missed:
            previous_missed = True
            if sample < len(stream.tag):
                missing.append(sample)
            continue
        if sample >= len(stream.tag):
            continue
        error = handover if extras.omega_errors is None else extras.omega_errors[item.frame]
        locks.append(derotator.Lock(tag_first=int(stream.tag[sample]), protected=int(not previous_missed),
                                    omega=(true_omega + error) & ((1 << params.FREQ_BITS) - 1),
                                    code=item.code))
        previous_missed = False

    # False and side-peak locks beside the header of their frame. A wrong-code lock is the
    # decision of the header's own window, so it takes the place of the true lock.
    false = []
    for frame, entry in extras.false_locks:
        if frame not in headers:
            continue
        base, code = headers[frame]
        sample = base + int(round(2 * float(entry["offset_symbols"])))
        if not 0 <= sample < len(stream.tag):
            continue
        wrong = entry.get("kind") == "wrong_code"
        if wrong:
            locks = [lock for lock in locks if lock.tag_first != int(stream.tag[base])]
        if "code" in entry:
            code = int(entry["code"])
        elif wrong:
            code = (code + extras.code_offsets[frame]) % params.CODE_WORDS
        false.append(derotator.Lock(tag_first=int(stream.tag[sample]), protected=int(entry["protected"]),
                                    omega=(true_omega + int(entry["omega_error"])) & ((1 << params.FREQ_BITS) - 1),
                                    code=code))
    return sorted(locks + false, key=lambda lock: lock.tag_first), false, missing


# -----------------------------------------------------------------------------
# Figures of one run
# -----------------------------------------------------------------------------

def held_symbol(error):
    """First output symbol from which the 64-symbol mean stays within the bound, or None."""
    if len(error) < HELD_WINDOW:
        return None
    smooth = np.convolve(error, np.ones(HELD_WINDOW) / HELD_WINDOW, mode="valid")
    outside = np.flatnonzero(np.abs(smooth) >= HELD_DEGREES / 360.0)
    if len(outside) == 0:
        return 0
    if outside[-1] == len(smooth) - 1:
        return None
    return int(outside[-1]) + 1


def held_frame(rows):
    """Position in rows of the first frame from which every frame's payload error is below
    HELD_DEGREES RMS, or None when the last frame is above it."""
    bound = (HELD_DEGREES / 360.0) ** 2
    held = None
    for position in range(len(rows) - 1, -1, -1):
        if rows[position]["payload_ms"] >= bound:
            break
        held = position
    return held


def decision_tag(unit, locks, false):
    """Tag at which the first true lock is decided: its arrival in the derotator, the tag of
    window sample 2,047 (header symbol 1,023), plus the search's fixed decision delay, the
    point at which the whole model's first-decision times are taken."""
    false_ids = {id(lock) for lock in false}
    first = min((lock for lock in locks if id(lock) not in false_ids), key=lambda lock: lock.tag_first,
                default=None)
    return None if first is None else unit.arrival(first) + params.DECISION_DELAY_COUNTS


def first_acquisition(rows):
    """Frames before the first re-initialisation that follows the first lock."""
    again = next((position for position, row in enumerate(rows) if position and row["since_restart"] == 0),
                 len(rows))
    return rows[:again]


def held_times(result, rows, stream, rate, decided, first_decision_ms, position):
    """Held frame, and the times at which its first symbol leaves the derotator, SYMBOL_DELAY
    channel samples after its own sample, from the first decision and from the clock's return."""
    if position is None or decided is None:
        return None, None, None
    decimation = params.DECIMATION[rate]
    span = symbol_loop.frames_of(result)[rows[position]["frame"]][1]
    first = int(result.symbols.sample[span.start])
    leaves = int(stream.tag[first]) + params.SYMBOL_DELAY * decimation
    from_decision = 1e3 * (leaves - decided) / params.ADC_RATE
    from_clock = None if first_decision_ms is None else first_decision_ms + from_decision
    return rows[position]["frame"], from_decision, from_clock


def opens_start(channel, outcome, loop):
    """The start gate of a re-initialising lock, with the gate scaled to AGC_TARGET where the loop
    asks for it."""
    if not loop.level:
        return True
    if getattr(loop, "scaled", False):
        return derotator.weak_start(channel.v_i, channel.v_q, outcome.sample, outcome.lock, loop.level,
                                    params.AGC_TARGET_DEFAULT)
    return derotator.weak_start(channel.v_i, channel.v_q, outcome.sample, outcome.lock, loop.level)


def start_cases(result, channel, loop, false, missing):
    """Starts opened, and how many of them saw a false lock or a missing lock before they closed."""
    out = {"starts": 0, "starts_false": 0, "starts_missing": 0, "false_actions": {}}
    false_ids = {id(lock) for lock in false}
    for outcome in result.outcomes:
        if id(outcome.lock) in false_ids:
            out["false_actions"][outcome.action] = out["false_actions"].get(outcome.action, 0) + 1
    applied = result.applied
    for position, outcome in enumerate(applied):
        if outcome.action != derotator.APPLIED_RESTART or loop.headers <= 1 or getattr(outcome, "kept", False):
            continue
        following = applied[position + 1].action if position + 1 < len(applied) else None
        if not (opens_start(channel, outcome, loop) or following == derotator.APPLIED_REACQUIRE):
            continue
        out["starts"] += 1
        close = next((item.sample for item in applied[position + 1:]
                      if item.action in (derotator.APPLIED_TRACK, derotator.APPLIED_RESTART)), math.inf)
        seen = [item for item in result.outcomes
                if id(item.lock) in false_ids and outcome.sample <= item.sample <= close]
        out["starts_false"] += int(bool(seen))
        out["starts_missing"] += int(any(outcome.sample < sample < close for sample in missing))
    return out


def figures(carrier, result, error, stream, decided=None, first_decision_ms=None):
    rows = symbol_loop.frame_figures(result, error)
    steady = [row for row in rows if row["since_restart"] >= symbol_loop.SETTLE_FRAMES]
    tracking = [row for row in rows if row["since_restart"] >= 1]
    first = [row for row in rows if row["frame"] == 0]
    four = [row for row in rows if row["frame"] < 4]
    steady_ms = float(np.mean([row["payload_ms"] for row in steady])) if steady else None
    held = held_symbol(unwrap_error(error))
    rate = params.RATE_CODES[carrier.rate]
    held_at, from_decision, from_clock = held_times(result, rows, stream, carrier.rate, decided,
                                                    first_decision_ms, held_frame(rows))

    # Held before a later rule 4 re-initialisation, else as above
    position = held_frame(first_acquisition(rows))
    if position is None:
        position = held_frame(rows)
    first_at, _, first_clock = held_times(result, rows, stream, carrier.rate, decided, first_decision_ms,
                                          position)
    return {
        "steady_frames": len(steady),
        "steady_ms": steady_ms,
        "steady_sum": float(sum(row["payload_ms"] for row in steady)),
        "steady_above": sum(1 for row in steady if row["payload_ms"] >= (HELD_DEGREES / 360.0) ** 2),
        "lost": bool(steady_ms is not None and symbol_loop.degrees(steady_ms) > LOST_DEGREES),
        "tracking_slips": int(sum(row["slips"] for row in tracking)),
        "tracking_symbols": int(sum(derotator.FRAME_LENGTHS[row["code"]] for row in tracking)),
        "first_ms": first[0]["payload_ms"] if first else None,
        "four_ms": float(np.mean([row["payload_ms"] for row in four])) if four else None,
        "restarts": sum(1 for row in rows if row["since_restart"] == 0),
        "held64_ms": None if held is None else 1e3 * held / rate,
        "held_frame": held_at,
        "held_decision_ms": from_decision,
        "held_clock_ms": from_clock,
        "held_first_frame": first_at,
        "held_first_clock_ms": first_clock,
        "frame_ms": [round(symbol_loop.degrees(row["payload_ms"]), 1) for row in rows],
    }


def unwrap_error(error):
    """Phase error in turns with whole turns kept, so that a slipped carrier is not held."""
    return np.unwrap(error * 2 * math.pi) / (2 * math.pi) - 0.0


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

MEASURED = None                         # measured file, set in every worker


def set_measured(data):
    global MEASURED
    MEASURED = data


@contextlib.contextmanager
def shared_shape():
    """The pulse shaper of stimulus.generate with its waveform kept for the next call on the same
    symbols, so that the Es/N0 points of one carrier shape their symbols once."""
    kept = {}
    saved = signal.shape

    def shape(symbols, carrier, samples):
        key = (carrier.rate, carrier.clock_ppm, carrier.timing, samples,
               hashlib.sha1(np.ascontiguousarray(symbols).tobytes()).hexdigest())
        if key not in kept:
            kept.clear()
            kept[key] = stimulus.fast_shape(symbols, carrier, samples)
        return kept[key].copy()

    signal.shape = shape
    try:
        yield
    finally:
        signal.shape = saved


def job(args):
    """One acquisition at every Es/N0 asked for, every method on the same draws."""
    stream, rate, index, points, methods, options = args
    frames = options.get("frames", FRAMES)
    known = all_methods()
    out = []
    with shared_shape():
        for esn0_db in points:
            seed, carrier, handover, missed = draw(stream, rate, index, esn0_db, frames)
            extras = draw_extras(seed, rate, esn0_db, len(carrier.codes), MEASURED,
                                 options.get("handover", "measured"), options.get("false_locks", "measured"),
                                 options.get("first_decision", "measured"))
            samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
            x_i, x_q, truth = signal.generate([carrier], samples, seed)
            config = channelizer.CarrierConfig(rate=rate, ftw=signal.ftw_of(symbol_loop.CENTRE))
            channel = channelizer.channelize(x_i, x_q, config)
            locks, false, missing = locks_of(carrier, truth, channel, handover, missed, extras)
            delay = channelizer.CHANNEL_DELAY[rate]
            run = {"seed": seed, "stream": stream, "rate": rate, "esn0": esn0_db,
                   "handover": handover if extras.omega_errors is None else extras.omega_errors[0],
                   "omega_errors": extras.omega_errors, "missed": sorted(missed), "codes": carrier.codes,
                   "false_locks": len(false), "false_protected": sum(lock.protected for lock in false),
                   "false_pooled": extras.pooled_false,
                   "false_without_code": sum(1 for frame, entry in extras.false_locks if "code" not in entry),
                   "first_decision_ms": extras.first_decision_ms, "methods": {}}
            for name in methods:
                unit = derotator.Derotator(channel, rate, locks, start=known[name])
                result = unit.run()
                symbols = result.symbols
                theta = symbol_loop.true_phase(carrier, channel.tag[symbols.sample], delay)
                error = theta - symbols.phase / 2.0 ** params.PHASE_BITS
                error = (error + 0.5) % 1.0 - 0.5
                row = figures(carrier, result, error, channel, decision_tag(unit, locks, false),
                              extras.first_decision_ms)
                row.update(start_cases(result, channel, known[name], false, missing))
                row["first_decision_ms"] = extras.first_decision_ms
                run["methods"][name] = row
            out.append(run)
    return out


# -----------------------------------------------------------------------------
# Summaries
# -----------------------------------------------------------------------------

def upper_bound(lost, trials):
    """One-sided 95 % Clopper-Pearson upper bound of a rate."""
    if trials == 0:
        return None
    low, high = lost / trials, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        # binomial CDF at lost with rate middle
        total = 0.0
        term = (1 - middle) ** trials
        for k in range(lost + 1):
            if k > 0:
                term *= (trials - k + 1) / k * middle / (1 - middle)
            total += term
        if total > 0.05:
            low = middle
        else:
            high = middle
    return high


def rank_point(values, share):
    """Nearest-rank percentile, None standing for a carrier never held and ranked last."""
    if not values:
        return None
    ranked = sorted(values, key=lambda value: math.inf if value is None else value)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


def figures_of(items):
    lost = sum(item["lost"] for item in items)
    frames = sum(item["steady_frames"] for item in items)
    kept = [item for item in items if not item["lost"]]
    held64 = sorted(item["held64_ms"] for item in items if item.get("held64_ms") is not None)
    firsts = [item["first_ms"] for item in items if item["first_ms"] is not None]
    fours = [item["four_ms"] for item in items if item["four_ms"] is not None]
    clock = [item.get("held_clock_ms") for item in items]
    decision = [item.get("held_decision_ms") for item in items]
    never = sum(1 for item in items if item.get("held_frame") is None)
    drawn = all(item.get("first_decision_ms") is not None for item in items)
    return {
        "acquisitions": len(items),
        "lost": lost,
        "lost_upper_95": upper_bound(lost, len(items)),
        "steady_deg": symbol_loop.degrees(sum(i["steady_sum"] for i in items) / frames) if frames else None,
        "steady_kept_deg": symbol_loop.degrees(sum(i["steady_sum"] for i in kept)
                                               / max(1, sum(i["steady_frames"] for i in kept))),
        "steady_above_kept": None if any("steady_above" not in i for i in kept) else
                             sum(i["steady_above"] for i in kept) / max(1, sum(i["steady_frames"] for i in kept)),
        "tracking_slips": sum(i["tracking_slips"] for i in items),
        "tracking_symbols": sum(i["tracking_symbols"] for i in items),
        "slips_per_msym": 1e6 * sum(i["tracking_slips"] for i in items)
                          / max(1, sum(i["tracking_symbols"] for i in items)),
        "first_deg": symbol_loop.degrees(np.mean(firsts)) if firsts else None,
        "four_deg": symbol_loop.degrees(np.mean(fours)) if fours else None,
        "held_median_ms": rank_point(clock, 0.5) if drawn else None,
        "held_p95_ms": rank_point(clock, 0.95) if drawn else None,
        "held_from_decision_median_ms": rank_point(decision, 0.5),
        "held_from_decision_p95_ms": rank_point(decision, 0.95),
        "held_first_median_ms": rank_point([item.get("held_first_clock_ms") for item in items], 0.5)
                                if drawn else None,
        "held_first_p95_ms": rank_point([item.get("held_first_clock_ms") for item in items], 0.95)
                             if drawn else None,
        "never_held_first": sum(1 for item in items if item.get("held_first_frame") is None),
        "never_held": never,
        "never_held_share": never / len(items) if items else None,
        "kept_never_held": sum(1 for item in kept if item.get("held_frame") is None),
        "first_decision_drawn": drawn,
        "held64_median_ms": float(np.median(held64)) if held64 else None,
        "held64_p95_ms": float(np.percentile(held64, 95)) if held64 else None,
        "held64_max_ms": held64[-1] if held64 else None,
        "held64_not_held": len(items) - len(held64),
        "starts": sum(i.get("starts", 0) for i in items),
        "starts_false": sum(i.get("starts_false", 0) for i in items),
        "starts_missing": sum(i.get("starts_missing", 0) for i in items),
    }


def draw_counts(runs):
    """Cases drawn per Es/N0 and stream type, the same for every method."""
    out = {}
    for run in runs:
        row = out.setdefault(esn0_key(run["esn0"]), {}).setdefault(run["stream"], {
            "acquisitions": 0, "missed_headers": 0, "false_locks": 0, "false_protected": 0,
            "with_false": 0, "with_missed": 0, "false_pooled": 0, "false_without_code": 0})
        row["acquisitions"] += 1
        row["missed_headers"] += len(run["missed"])
        row["false_locks"] += run["false_locks"]
        row["false_protected"] += run["false_protected"]
        row["with_false"] += int(run["false_locks"] > 0)
        row["with_missed"] += int(bool(run["missed"]))
        row["false_pooled"] += int(run["false_pooled"])
        row["false_without_code"] += run.get("false_without_code", 0)
    return out


def summarise(runs, methods):
    """Figures per Es/N0 and method, per stream type and per stream type and rate."""
    table = {}
    for run in runs:
        table.setdefault(esn0_key(run["esn0"]), {})
    for point in table:
        chosen = [run for run in runs if esn0_key(run["esn0"]) == point]
        for name in methods:
            by_type = {}
            by_rate = {}
            actions = {}
            for run in chosen:
                item = run["methods"][name]
                by_type.setdefault(run["stream"], []).append(item)
                key = "%s @ %g" % (run["stream"], params.RATE_CODES[run["rate"]] / 1e6)
                by_rate.setdefault(key, []).append(item)
                for action, count in item.get("false_actions", {}).items():
                    actions[action] = actions.get(action, 0) + count
            table[point][name] = {"types": {key: figures_of(items) for key, items in sorted(by_type.items())},
                                  "rates": {key: figures_of(items) for key, items in sorted(by_rate.items())},
                                  "all": figures_of([run["methods"][name] for run in chosen]),
                                  "false_actions": actions}
    return table


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

def pilot_types():
    return [stream for stream in STREAMS if all(signal.has_pilots(code) for code in stream_pool(stream))]


def verdict(met, text):
    return "Target %s %s" % ("met   " if met else "MISSED", text)


def verdicts(table, method, reference="release", points=ESN0_POINTS, streams=STREAMS):
    """Target lines for one method. A type, Es/N0 or reference that was not run is a miss."""
    lines = []
    for esn0_db in points:
        point = esn0_key(esn0_db)
        ours = table.get(point, {}).get(method)
        theirs = table.get(point, {}).get(reference)
        for stream in streams:
            row = None if ours is None else ours["types"].get(stream)
            name = "%-7s %-14s" % (point, stream)
            if row is None:
                lines.append(verdict(False, "lost   %s not run" % name))
                lines.append(verdict(False, "steady %s not run" % name))
                lines.append(verdict(False, "slips  %s not run" % name))
                continue
            met = row["acquisitions"] >= MIN_ACQUISITIONS and row["lost_upper_95"] < LOST_BOUND
            lines.append(verdict(met, "lost   %s %d of %d lost, 95 %% upper bound %.2f %% (bar: < %.0f %% over "
                                 ">= %d)" % (name, row["lost"], row["acquisitions"], 100 * row["lost_upper_95"],
                                             100 * LOST_BOUND, MIN_ACQUISITIONS)))
            base = None if theirs is None else theirs["types"].get(stream)
            if base is None or row["steady_deg"] is None or base["steady_kept_deg"] is None:
                lines.append(verdict(False, "steady %s no figure of %s on the same draws" % (name, reference)))
            else:
                limit = STEADY_MARGIN * base["steady_kept_deg"]
                lines.append(verdict(row["steady_deg"] <= limit,
                                     "steady %s %.2f deg against %.2f of %s's kept carriers (bar: <= %.2f)" % (
                                         name, row["steady_deg"], base["steady_kept_deg"], reference, limit)))
            lines.append(verdict(row["slips_per_msym"] <= SLIPS_BOUND,
                                 "slips  %s %.2f per million symbols, %d in %s (bar: <= %.1f)" % (
                                     name, row["slips_per_msym"], row["tracking_slips"],
                                     cell(row.get("tracking_symbols"), "%d"), SLIPS_BOUND)))

    # Held phase at -10 dB
    point = esn0_key(HELD_ESN0)
    ours = table.get(point, {}).get(method)
    theirs = table.get(point, {}).get(reference)
    for stream in HELD_TYPES:
        for rate in sorted(params.RATE_CODES):
            key = "%s @ %g" % (stream, params.RATE_CODES[rate] / 1e6)
            row = None if ours is None else ours["rates"].get(key)
            name = "%-7s %-20s" % (point, key)
            if row is None:
                lines.append(verdict(False, "held   %s not run" % name))
            elif not row.get("first_decision_drawn"):
                lines.append(verdict(False, "held   %s first-decision times not drawn" % name))
            else:
                p95 = row["held_p95_ms"]
                lines.append(verdict(p95 is not None and p95 <= HELD_BOUND_MS,
                                     "held   %s 95 %% point %s ms, %d of %d never held (bar: <= %.0f ms)" % (
                                         name, "never" if p95 is None else "%.1f" % p95, row["never_held"],
                                         row["acquisitions"], HELD_BOUND_MS)))
    for stream in pilot_types():
        for rate in sorted(params.RATE_CODES):
            key = "%s @ %g" % (stream, params.RATE_CODES[rate] / 1e6)
            row = None if ours is None else ours["rates"].get(key)
            base = None if theirs is None else theirs["rates"].get(key)
            name = "%-7s %-20s" % (point, key)
            if row is None or base is None:
                lines.append(verdict(False, "median %s not run with %s" % (name, reference)))
            elif not (row.get("first_decision_drawn") and base.get("first_decision_drawn")):
                lines.append(verdict(False, "median %s first-decision times not drawn" % name))
            else:
                ours_ms, theirs_ms = row["held_median_ms"], base["held_median_ms"]
                met = ours_ms is not None and (theirs_ms is None or ours_ms <= theirs_ms)
                lines.append(verdict(met, "median %s held at %s ms against %s ms of %s" % (
                    name, "never" if ours_ms is None else "%.1f" % ours_ms,
                    "never" if theirs_ms is None else "%.1f" % theirs_ms, reference)))
    return lines


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def cell(value, form="%.1f"):
    return "-" if value is None else form % value


def tables(table, methods, counts=None):
    """Markdown tables of a summary per Es/N0: loss, steady state and slips per stream type, held
    phase per stream type and rate, and the cases drawn."""
    lines = []
    for point, by_method in table.items():
        names = [m for m in methods if m in by_method]
        if not names:
            continue
        lines += ["### %s" % point, "",
                  "| Stream type | " + " | ".join("%s lost (95 %% bound)" % m for m in names)
                  + " | " + " | ".join("%s steady deg all / kept" % m for m in names) + " | "
                  + " | ".join("%s slips/Msym" % m for m in names) + " | "
                  + " | ".join("%s kept steady frames above 20 deg %%" % m for m in names) + " |",
                  "|---" * (1 + 4 * len(names)) + "|"]
        for key in by_method[names[0]]["types"]:
            rows = [by_method[m]["types"][key] for m in names]
            lines.append("| %s | " % key
                         + " | ".join("%d (%.2f %%)" % (r["lost"], 100 * r["lost_upper_95"]) for r in rows) + " | "
                         + " | ".join("%s / %s" % (cell(r["steady_deg"]), cell(r["steady_kept_deg"]))
                                      for r in rows) + " | "
                         + " | ".join("%.2f" % r["slips_per_msym"] for r in rows) + " | "
                         + " | ".join(cell(None if r.get("steady_above_kept") is None else 100 * r["steady_above_kept"],
                                           "%.2f") for r in rows) + " |")
        lines += ["", "| Stream type @ Msym/s | " + " | ".join(
            "%s held ms median / 95 %% (never) | %s from decision | %s first acquisition (never) | "
            "%s 64-symbol median / 95 %% | %s first / first four deg" % (m, m, m, m, m) for m in names) + " |",
                  "|---" * (1 + 5 * len(names)) + "|"]
        for key in by_method[names[0]]["rates"]:
            cells = []
            for m in names:
                r = by_method[m]["rates"][key]
                cells.append("%s / %s (%s)" % (cell(r.get("held_median_ms")), cell(r.get("held_p95_ms")),
                                               cell(r.get("never_held"), "%d")))
                cells.append("%s / %s" % (cell(r.get("held_from_decision_median_ms")),
                                          cell(r.get("held_from_decision_p95_ms"))))
                cells.append("%s / %s (%s)" % (cell(r.get("held_first_median_ms")),
                                               cell(r.get("held_first_p95_ms")),
                                               cell(r.get("never_held_first"), "%d")))
                cells.append("%s / %s" % (cell(r.get("held64_median_ms")), cell(r.get("held64_p95_ms"))))
                cells.append("%s / %s" % (cell(r["first_deg"]), cell(r["four_deg"])))
            lines.append("| %s | %s |" % (key, " | ".join(cells)))
        lines += ["", "| Stream type | " + " | ".join("%s starts (with false lock, with missing lock)" % m
                                                        for m in names) + " |",
                  "|---" * (1 + len(names)) + "|"]
        for key in by_method[names[0]]["types"]:
            lines.append("| %s | %s |" % (key, " | ".join(
                "%s (%s, %s)" % tuple(cell(by_method[m]["types"][key].get(name), "%d")
                                      for name in ("starts", "starts_false", "starts_missing")) for m in names)))
        lines.append("")
        for m in names:
            actions = by_method[m].get("false_actions")
            if actions:
                lines.append("False locks of %s by outcome: %s" % (m, ", ".join(
                    "%s %d" % item for item in sorted(actions.items()))))
        if counts and point in counts:
            lines += ["", "| Stream type | acquisitions | missed headers | false locks (protected) | "
                      "acquisitions with false / missing | acquisitions drawing false locks of all rates | "
                      "false locks drawn without a code word |", "|---" * 7 + "|"]
            for key, row in sorted(counts[point].items()):
                lines.append("| %s | %d | %d | %d (%d) | %d / %d | %d | %d |" % (
                    key, row["acquisitions"], row["missed_headers"], row["false_locks"], row["false_protected"],
                    row["with_false"], row["with_missed"], row["false_pooled"], row.get("false_without_code", 0)))
        lines.append("")
    return lines


def read_summary(path):
    """Tables of a summary file; those of run 14 hold one Es/N0 and no Es/N0 level."""
    with open(path) as handle:
        data = json.load(handle)
    table = data["table"]
    if table and all(name in all_methods() for name in table):
        old = ("held_median_ms", "held_p95_ms", "held_max_ms")
        for by_method in table.values():
            for group in (by_method["types"], by_method["rates"], {"all": by_method["all"]}):
                for row in group.values():
                    for name in old:
                        row[name.replace("held", "held64")] = row.pop(name, None)
                    row["held64_not_held"] = row.pop("not_held", None)
        table = {esn0_key(data.get("esn0", -10.0)): table}
    return table, data.get("draws", {})


def merge_summaries(paths):
    """Tables and draw counts of several summary files. Summaries of other stream types for the
    same method join its rows, and a later file replaces a type that an earlier one holds."""
    merged = {}
    counts = {}
    for path in paths:
        table, draws = read_summary(path)
        for point, by_method in table.items():
            for name, figures in by_method.items():
                into = merged.setdefault(point, {}).setdefault(name, {"types": {}, "rates": {}})
                for group in ("types", "rates"):
                    into[group].update(figures.get(group, {}))
                into.update({key: value for key, value in figures.items() if key not in ("types", "rates")})
        for point, by_type in draws.items():
            counts.setdefault(point, {}).update(by_type)
    return merged, counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Loop start campaign")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--runs", type=int, default=500, help="acquisitions per stream type, rates in turn")
    parser.add_argument("--rates", type=int, nargs="+", default=[0, 1, 2])
    parser.add_argument("--streams", nargs="+", default=STREAMS)
    parser.add_argument("--methods", nargs="+", default=None, help="default: every method and candidate")
    parser.add_argument("--esn0", type=float, nargs="+", default=ESN0_POINTS)
    parser.add_argument("--handover", choices=["uniform", "measured"], default="measured",
                        help="lock omega errors uniform up to half a bin plus the clock offset, or resampled")
    parser.add_argument("--false-locks", choices=["none", "measured"], default="measured")
    parser.add_argument("--first-decision", choices=["none", "measured"], default="measured")
    parser.add_argument("--measured", default=HANDOVER_FILE, help="measured handover file")
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--out", default=None)
    parser.add_argument("--verdict", default="mean-bpsk", help="method whose targets are judged")
    parser.add_argument("--tables", nargs="+", metavar="SUMMARY",
                        help="print the tables and verdicts of summary files (loop_start.json) and stop")
    args = parser.parse_args(argv)
    known = all_methods()
    methods = list(known) if args.methods is None else args.methods
    unknown = [name for name in methods if name not in known]
    if unknown:
        raise SystemExit("loop start: unknown methods %s" % ", ".join(unknown))
    if args.tables:
        merged, counts = merge_summaries(args.tables)
        print("\n".join(tables(merged, methods, counts)))
        lines = verdicts(merged, args.verdict)
        print("\n".join(lines))
        if any("MISSED" in line for line in lines):
            raise SystemExit("loop start: %d targets missed" % sum("MISSED" in line for line in lines))
        return

    options = {"handover": args.handover, "false_locks": args.false_locks,
               "first_decision": args.first_decision, "frames": args.frames}
    measured = None
    if "measured" in (args.handover, args.false_locks, args.first_decision):
        measured = load_measured(args.measured)
        for esn0_db in args.esn0:
            for rate in args.rates:
                draw_extras(0, rate, esn0_db, 1, measured, args.handover, args.false_locks, args.first_decision)
    started = time.time()
    work = [(stream, args.rates[index % len(args.rates)], index, args.esn0, methods, options)
            for index in range(args.runs) for stream in args.streams]
    with multiprocessing.Pool(args.jobs, initializer=set_measured, initargs=(measured,),
                              maxtasksperchild=20) as pool:
        runs = [run for runs in pool.map(job, work, chunksize=1) for run in runs]
    seconds = time.time() - started
    table = summarise(runs, methods)
    counts = draw_counts(runs)
    command = "cd model && python3 -m perf.loop_start " + " ".join(
        "<build>" if args.out and item == args.out else item for item in (sys.argv[1:] if argv is None else argv))
    text = json.dumps({"generator": command, "esn0": args.esn0, "runs": args.runs,
                       "streams": args.streams, "rates": args.rates,
                       "methods": methods, "options": options,
                       "measured": None if measured is None else {
                           key: measured.get(key) for key in ("generator", "model", "units")},
                       "seconds": round(seconds, 1), "jobs": args.jobs,
                       "worker_seconds_per_acquisition": round(seconds * args.jobs
                                                               / max(1, len(work) * len(args.esn0)), 2),
                       "table": table, "draws": counts}, indent=1)
    print(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "loop_start.json"), "w") as handle:
            handle.write(text + "\n")
        with open(os.path.join(args.out, "loop_start_runs.json"), "w") as handle:
            json.dump(runs, handle)
    lines = verdicts(table, args.verdict)
    print("\n".join(lines))
    if any("MISSED" in line for line in lines):
        raise SystemExit("loop start: %d targets missed" % sum("MISSED" in line for line in lines))


if __name__ == "__main__":
    main()
