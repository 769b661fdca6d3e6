# =============================================================================
# symbol_loop.py : Phase-tracking loop figures of the bit-exact model
# =============================================================================

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import math
import multiprocessing
import time

import numpy as np

from acq import channelizer, derotator, params, signal

from . import stimulus

CENTRE = 5.0e6
EDGE_HZ = 20.0e6                        # largest carrier offset from the ADC centre
CLOCK_PPM = 5.0
HALF_BIN = params.BIN_SPACING_DEFAULT // 2
PILOT_CODES = [code for code in range(params.CODE_WORDS) if signal.has_pilots(code)]
SETTLED_DEGREES = 20.0
SETTLE_FRAMES = 8                       # frames after a re-initialisation before steady state
BIN_SYMBOLS = 1024
BINS = 16
PLAIN_CODES = [code for code in range(params.CODE_WORDS) if not signal.has_pilots(code)]
RMS_MARGIN = 1.10                       # rise allowed to an RMS figure at a higher Es/N0
INJECTED_TRACKING = (18, 4)             # --inject gain, tracking gear above +15 dB
LOOPS = {"spec": derotator.LoopStart(), "release-1.1": derotator.RELEASE_1_1}
LOOP = LOOPS["spec"]                    # set by --loop before the workers start


def ppm_omega(rate, ppm=CLOCK_PPM, edge=EDGE_HZ):
    """Carrier offset of a clock error at the band edge, turns * 2^24 per symbol."""
    return int(math.ceil(edge * ppm * 1e-6 / params.RATE_CODES[rate] * (1 << params.FREQ_BITS)))


def worst_handover(rate):
    return HALF_BIN + ppm_omega(rate)


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def true_phase(carrier, tag, delay):
    """Carrier phase in turns seen by the channel sample of each tag."""
    rate = params.RATE_CODES[carrier.rate]
    ftw = signal.ftw_of(carrier.centre)
    offset = carrier.centre + carrier.frequency_error * rate - ftw * params.ADC_RATE / 2 ** 32
    time = np.asarray(tag, dtype=float) - delay
    return offset * time / params.ADC_RATE + carrier.phase / (2 * math.pi)


def truth_locks(carrier, truth, stream, omega_error, skip=()):
    """A lock on the nearest channel sample of every header, with a chosen omega error."""
    delay = channelizer.CHANNEL_DELAY[carrier.rate]
    decimation = params.DECIMATION[carrier.rate]
    omega = int(round(carrier.frequency_error * (1 << params.FREQ_BITS))) + omega_error
    locks = []
    for item in truth:
        if item.decoy or item.frame in skip:
            continue
        sample = int(round((item.first_time + delay + 1) / decimation - 1))
        if sample >= len(stream.tag):
            continue
        locks.append(derotator.Lock(tag_first=int(stream.tag[sample]), protected=int(bool(locks)),
                                    omega=omega & ((1 << params.FREQ_BITS) - 1), code=item.code))
    return locks


def run_carrier(seed, codes, esn0_db, omega_error, rate=0, skip=(), acquisition=None, pilots=None,
                tracking=None):
    rng = np.random.default_rng(seed)
    carrier = signal.Carrier(rate=rate, centre=CENTRE, esn0_db=esn0_db, codes=list(codes),
                             lead_symbols=600, timing=float(rng.uniform(-0.5, 0.5)),
                             frequency_error=float(rng.uniform(-0.002, 0.002)),
                             clock_ppm=float(rng.uniform(-CLOCK_PPM, CLOCK_PPM)),
                             phase=float(rng.uniform(0, 2 * math.pi)))
    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed, samples)
    config = channelizer.CarrierConfig(rate=rate, ftw=signal.ftw_of(CENTRE))
    stream = channelizer.channelize(x_i, x_q, config)
    locks = truth_locks(carrier, truth, stream, omega_error, skip)
    unit = derotator.Derotator(stream, rate, locks, acquisition=acquisition, pilots=pilots,
                               tracking=tracking, start=LOOP)
    result = unit.run()
    symbols = result.symbols
    delay = channelizer.CHANNEL_DELAY[rate]
    theta = true_phase(carrier, stream.tag[symbols.sample], delay)
    error = theta - symbols.phase / 2.0 ** params.PHASE_BITS
    error = (error + 0.5) % 1.0 - 0.5
    return carrier, result, error


# -----------------------------------------------------------------------------
# Figures of one run
# -----------------------------------------------------------------------------

def frames_of(result):
    """Per applied lock: slice of its symbols and the lock."""
    applied = result.applied
    starts = [int(np.searchsorted(result.symbols.sample, item.sample)) for item in applied]
    ends = starts[1:] + [len(result.symbols.sample)]
    return [(item, slice(start, end)) for item, start, end in zip(applied, starts, ends)]


def frame_figures(result, error):
    """Payload phase error of every complete frame, in turns, and slips."""
    unwrapped = np.unwrap(error * 2 * math.pi) / (2 * math.pi)
    rows = []
    since = 0
    for number, (item, span) in enumerate(frames_of(result)):
        lock = item.lock
        since = 0 if item.action == derotator.APPLIED_RESTART else since + 1
        length = derotator.FRAME_LENGTHS[lock.code]
        n = result.symbols.frame_symbol[span]
        if len(n) == 0 or n[-1] < length - 1:
            continue
        kind = derotator.known_symbols(lock.code)[0]
        inside = n < length
        n = n[inside]
        frame_error = error[span][inside]
        payload = (kind[n] == 0) & (n >= params.HEADER_SYMBOLS)
        header_end = (n >= params.HEADER_SYMBOLS - 128) & (n < params.HEADER_SYMBOLS)
        slips = np.abs(np.diff(np.round(unwrapped[span][inside]))).sum()
        bins = (n[payload] - params.HEADER_SYMBOLS) // BIN_SYMBOLS
        squares = np.bincount(bins, weights=frame_error[payload] ** 2, minlength=BINS)
        counts = np.bincount(bins, minlength=BINS)
        rows.append({"frame": number, "since_restart": since, "code": lock.code,
                     "pilots": int(signal.has_pilots(lock.code)),
                     "payload_ms": float(np.mean(frame_error[payload] ** 2)),
                     "header_end_mean": float(np.mean(frame_error[header_end])),
                     "payload_max": float(np.max(np.abs(frame_error[payload]))),
                     "bin_squares": squares.tolist(), "bin_counts": counts.tolist(),
                     "slips": int(slips)})
    return rows


def degrees(mean_square):
    return 360.0 * math.sqrt(mean_square)


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def steady_job(args):
    """Frames of one carrier handed over with the true frequency."""
    seed, codes, esn0_db, tracking = args
    carrier, result, error = run_carrier(seed, codes, esn0_db, 0, tracking=tracking)
    return frame_figures(result, error)


def pull_in_job(args):
    """Acquisition with the largest handed-over frequency error of the rate."""
    seed, code, esn0_db, sign, rate, tracking = args
    rng = np.random.default_rng(seed)
    handover = sign * worst_handover(rate)
    carrier, result, error = run_carrier(seed, [code, int(rng.choice(PLAIN_CODES))], esn0_db,
                                         handover, rate=rate, tracking=tracking)
    symbols = result.symbols
    frequency = symbols.frequency / 2.0 ** params.PHASE_FRACTION
    true_omega = carrier.frequency_error * (1 << params.FREQ_BITS)
    span = frames_of(result)[0][1]
    header_error = error[span][:params.HEADER_SYMBOLS]
    smooth = np.convolve(header_error, np.ones(64) / 64, mode="valid")
    inside = np.abs(smooth) < SETTLED_DEGREES / 360
    settled = None
    if inside[-1]:
        settled = 63 + (len(inside) - int(np.argmax(~inside[::-1])) if not inside.all() else 0)
    rows = frame_figures(result, error)
    return {"seed": seed, "handover": handover, "rate": rate, "settled": settled,
            "end_phase": float(np.mean(header_error[-128:])),
            "end_frequency": float(frequency[span][params.HEADER_SYMBOLS] - true_omega),
            "payload_ms": rows[0]["payload_ms"] if rows else None,
            "pilots": int(signal.has_pilots(code)), "slips": rows[0]["slips"] if rows else None}


def hang_job(args):
    """Headers at symbol level from a carrier phase near pi, fraction off by 0.5 rad at the end."""
    seed, count, esn0_db, phase, handover = args
    rng = np.random.default_rng(seed)
    rho = 10.0 ** (esn0_db / 10.0)
    amplitude = math.sqrt(params.AGC_TARGET_DEFAULT * rho / (1 + rho))
    sigma = math.sqrt(params.AGC_TARGET_DEFAULT / (1 + rho) / 2)
    code = 27
    kind, bits, turn = derotator.known_symbols(code)
    known = (bits * 1j ** turn)[:params.HEADER_SYMBOLS]
    samples = 2 * params.HEADER_SYMBOLS + params.SYMBOL_DELAY + 2
    tag = 4 * np.arange(samples, dtype=np.int64) + 3
    off = []
    for _ in range(count):
        omega = int(rng.integers(-30000, 30000))
        n = np.arange(samples // 2)
        symbols = np.zeros(len(n), dtype=complex)
        symbols[:params.HEADER_SYMBOLS] = known
        wave = amplitude * symbols * np.exp(2j * np.pi * (phase + n * omega / 2.0 ** params.FREQ_BITS))
        noise = sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
        channel = noise.copy()
        channel[0::2] += wave
        v_i = np.clip(np.round(channel.real), -256, 255).astype(np.int64)
        v_q = np.clip(np.round(channel.imag), -256, 255).astype(np.int64)
        zero = np.zeros(samples, dtype=np.int64)
        stream = channelizer.ChannelStream(tag=tag, v_i=v_i, v_q=v_q, r_i=zero, r_q=zero, gain=zero)
        lock = derotator.Lock(tag_first=3, omega=(omega + handover) & 0xFFFFFF, code=code)
        result = derotator.Derotator(stream, 0, [lock], start=LOOP).run()
        used = result.symbols.phase[params.HEADER_SYMBOLS - 1] / 2.0 ** params.PHASE_BITS
        truth = phase + (params.HEADER_SYMBOLS - 1) * omega / 2.0 ** params.FREQ_BITS
        error = (truth - used + 0.5) % 1.0 - 0.5
        start = (phase - result.outcomes[0].start_phase / 2.0 ** 32 + 0.5) % 1.0 - 0.5
        off.append((bool(abs(error) * 2 * math.pi > 0.5), bool(abs(start) * 2 * math.pi > 0.5)))
    return [sum(item[0] for item in off), sum(item[1] for item in off), count]


def summary(steady, pulls, settle_frames=SETTLE_FRAMES):
    out = {}
    for pilots in (1, 0):
        name = "pilots" if pilots else "plain"
        first = [row for rows in steady for row in rows
                 if row["pilots"] == pilots and row["since_restart"] == 0]
        late = [row for rows in steady for row in rows
                if row["pilots"] == pilots and row["since_restart"] >= settle_frames]
        worst = [p["payload_ms"] for p in pulls if p["pilots"] == pilots and p["payload_ms"] is not None]

        def by_index(rows):
            squares = np.sum([row["bin_squares"] for row in rows], axis=0)
            counts = np.sum([row["bin_counts"] for row in rows], axis=0)
            return [None if c == 0 else round(degrees(s / c), 1) for s, c in zip(squares, counts)]

        out[name] = {
            "first_frame_rms_deg": degrees(np.mean([row["payload_ms"] for row in first])) if first else None,
            "first_frames": len(first),
            "first_frame_worst_handover_rms_deg": degrees(np.mean(worst)) if worst else None,
            "first_frames_worst_handover": len(worst),
            "steady_rms_deg": degrees(np.mean([row["payload_ms"] for row in late])) if late else None,
            "steady_frames": len(late),
            "steady_worst_frame_rms_deg": degrees(max(row["payload_ms"] for row in late)) if late else None,
            "first_frame_by_1024_deg": by_index(first) if first else None,
            "steady_by_1024_deg": by_index(late) if late else None}
    frames = [row for rows in steady for row in rows if row["since_restart"] >= 1]
    out["tracking_frames"] = len(frames)
    out["tracking_symbols"] = sum(derotator.FRAME_LENGTHS[row["code"]] for row in frames)
    out["tracking_slips"] = sum(row["slips"] for row in frames)
    out["restarts"] = sum(1 for rows in steady for row in rows if row["since_restart"] == 0)
    settled = [p["settled"] for p in pulls]
    out["pull_in"] = {
        "runs": len(pulls),
        "not_settled": sum(1 for s in settled if s is None),
        "settled_max": max((s for s in settled if s is not None), default=None),
        "settled_median": float(np.median([s for s in settled if s is not None])) if pulls else None,
        "end_phase_rms_deg": degrees(np.mean([p["end_phase"] ** 2 for p in pulls])) if pulls else None,
        "end_frequency_rms": math.sqrt(np.mean([p["end_frequency"] ** 2 for p in pulls])) if pulls else None,
        "slips": sum(p["slips"] or 0 for p in pulls)}
    return out


def degradations(figures, points):
    """Figures that are worse at an Es/N0 than at the next lower one."""
    found = []
    keys = ["%+g dB" % esn0_db for esn0_db in sorted(points)]
    for lower, higher in zip(keys, keys[1:]):
        low, high = figures[lower], figures[higher]
        checks = [("%s steady_rms_deg" % name, low[name]["steady_rms_deg"], high[name]["steady_rms_deg"],
                   RMS_MARGIN) for name in ("pilots", "plain")]
        checks += [("tracking_slips", low["tracking_slips"], high["tracking_slips"], 1.0),
                   ("pull_in slips", low["pull_in"]["slips"], high["pull_in"]["slips"], 1.0),
                   ("pull_in not_settled", low["pull_in"]["not_settled"], high["pull_in"]["not_settled"], 1.0)]
        for name, before, after, margin in checks:
            if before is None or after is None:
                found.append("%s missing at %s or %s" % (name, lower, higher))
            elif after > before * margin:
                found.append("%s rises from %s at %s to %s at %s" % (name, round(before, 2), lower,
                                                                      round(after, 2), higher))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Phase-tracking loop figures")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--esn0", type=float, nargs="+", default=[-10.0, 15.0, 20.0])
    parser.add_argument("--steady-runs", type=int, default=24)
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--pull-runs", type=int, default=120)
    parser.add_argument("--headers", type=int, default=10000)
    parser.add_argument("--out", default=None)
    parser.add_argument("--loop", choices=sorted(LOOPS), default="spec",
                        help="loop start of the specification or of release 1.1")
    parser.add_argument("--inject", choices=["gain"], default=None,
                        help="planted fault that the degradation check must catch")
    args = parser.parse_args(argv)
    global LOOP
    LOOP = LOOPS[args.loop]
    started = time.time()
    rng = np.random.default_rng(7)
    figures = {"handover": {rate: worst_handover(rate) for rate in params.RATE_CODES},
               "gears": {"acquisition": derotator.ACQUISITION, "pilots": derotator.ACQUISITION_PILOTS,
                         "tracking": derotator.TRACKING}}
    runs = {}

    # Every Es/N0 runs the same carriers and MODCODs, so that the points compare frame for frame.
    steady_draws = []
    for run in range(args.steady_runs):
        codes = [int(code) for code in rng.choice(PILOT_CODES if run % 2 == 0 else PLAIN_CODES, args.frames)]
        steady_draws.append((1000 + run, codes))
    pull_draws = [(5000 + run, int(rng.choice(PILOT_CODES if run % 2 == 0 else PLAIN_CODES)),
                   1 if run % 4 < 2 else -1, run % 3) for run in range(args.pull_runs)]

    with multiprocessing.Pool(args.jobs) as pool:
        for esn0_db in args.esn0:
            tracking = INJECTED_TRACKING if args.inject == "gain" and esn0_db > 15.0 else None
            steady_args = [(seed, codes, esn0_db, tracking) for seed, codes in steady_draws]
            pull_args = [(seed, code, esn0_db, sign, rate, tracking) for seed, code, sign, rate in pull_draws]
            steady = pool.map(steady_job, steady_args)
            pulls = pool.map(pull_in_job, pull_args)
            figures["%+g dB" % esn0_db] = summary(steady, pulls)
            runs["%+g dB" % esn0_db] = {"steady": steady, "pull_in": pulls}

        # Hang-up from a carrier phase near pi at the lowest operating point
        blocks = [(9000 + block, args.headers // 20, min(args.esn0), 0.5 - 0.01 / (2 * math.pi),
                   worst_handover(0) * (1 if block % 2 else -1)) for block in range(20)]
        hangs = pool.map(hang_job, blocks)
        figures["hang_up"] = {"headers": sum(h[2] for h in hangs),
                              "off_at_symbol_1023": sum(h[0] for h in hangs),
                              "start_off": sum(h[1] for h in hangs),
                              "definition": "phase error above 0.5 rad at header symbol 1023, "
                                            "carrier phase pi - 0.01, handover error 2,384"}
    figures["inject"] = args.inject
    figures["loop"] = args.loop
    figures["degradations"] = degradations(figures, args.esn0)
    figures["seconds"] = round(time.time() - started, 1)
    text = json.dumps(figures, indent=1)
    print(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "symbol_loop.json"), "w") as handle:
            handle.write(text + "\n")
        with open(os.path.join(args.out, "symbol_loop_runs.json"), "w") as handle:
            json.dump(runs, handle)
            handle.write("\n")
    for item in figures["degradations"]:
        print("DEGRADED: %s" % item)
    if figures["degradations"]:
        raise SystemExit("symbol loop worse at a higher Es/N0 in %d figures" % len(figures["degradations"]))


if __name__ == "__main__":
    main()
