# =============================================================================
# loop_start.py : Loop start campaign on plain frames at the lowest Es/N0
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

from . import stimulus, symbol_loop

LOST_DEGREES = 45.0
HELD_DEGREES = 20.0
HELD_WINDOW = 64
FRAMES = 24
MISS_RATE = 0.01                        # headers without a lock, the next lock unprotected
LENGTHS = [5120, 6485, 9216, 17408]
PLAIN_BY_LENGTH = {length: [code for code in symbol_loop.PLAIN_CODES
                            if derotator.FRAME_LENGTHS[code] == length] for length in LENGTHS}
ALL_CODES = list(range(params.CODE_WORDS))
STREAMS = (["uniform-%d" % length for length in LENGTHS] + ["first-%d" % length for length in LENGTHS]
           + ["pilots", "mixed"])

# Loop variants by name. "release" is the loop of release 1.1, "mean" the
# header mean alone and "mean-bpsk" the loop of the specification, the
# header mean with gear 6 on plain pi/2-BPSK payload.
METHODS = {
    "release": derotator.RELEASE_1_1,
    "mean": derotator.LoopStart(headers=6, payload_gear=None),
    "mean-bpsk-6": derotator.LoopStart(headers=6),
    "mean-bpsk": derotator.LoopStart(),
}


# -----------------------------------------------------------------------------
# Draws
# -----------------------------------------------------------------------------

def stream_codes(rng, stream, frames=FRAMES):
    kind, _, length = stream.partition("-")
    if kind == "uniform":
        return [int(rng.choice(PLAIN_BY_LENGTH[int(length)]))] * frames
    if kind == "code":
        return [int(length)] * frames
    if kind == "first":
        first = int(rng.choice(PLAIN_BY_LENGTH[int(length)]))
        return [first] + [int(code) for code in rng.choice(ALL_CODES, frames - 1)]
    if kind == "pilots":
        return [int(code) for code in rng.choice(symbol_loop.PILOT_CODES, frames)]
    return [int(code) for code in rng.choice(ALL_CODES, frames)]


def draw(stream, rate, index, esn0_db):
    """Carrier, handover error and missed headers of one acquisition."""
    number = STREAMS.index(stream) if stream in STREAMS else 50 + int(stream.partition("-")[2])
    seed = 700000 + 10000 * number + 1000 * rate + index
    rng = np.random.default_rng(seed)
    codes = stream_codes(rng, stream)
    carrier = signal.Carrier(rate=rate, centre=symbol_loop.CENTRE, esn0_db=esn0_db, codes=codes,
                             lead_symbols=600, timing=float(rng.uniform(-0.5, 0.5)),
                             frequency_error=float(rng.uniform(-stimulus.FREQUENCY_RANGE,
                                                               stimulus.FREQUENCY_RANGE)),
                             clock_ppm=float(rng.uniform(-stimulus.CLOCK_PPM, stimulus.CLOCK_PPM)),
                             phase=float(rng.uniform(0, 2 * math.pi)))
    handover = int(rng.integers(-symbol_loop.worst_handover(rate), symbol_loop.worst_handover(rate) + 1))
    missed = {frame for frame in range(1, len(codes)) if rng.random() < MISS_RATE}
    return seed, carrier, handover, missed


def locks_of(carrier, truth, stream, handover, missed):
    """A lock on every header not missed; the lock after a missed header is unprotected."""
    delay = channelizer.CHANNEL_DELAY[carrier.rate]
    decimation = params.DECIMATION[carrier.rate]
    omega = int(round(carrier.frequency_error * (1 << params.FREQ_BITS))) + handover
    locks = []
    previous_missed = True
    for item in truth:
        if item.decoy:
            continue
        if item.frame in missed:
            previous_missed = True
            continue
        sample = int(round((item.first_time + delay + 1) / decimation - 1))
        if sample >= len(stream.tag):
            continue
        locks.append(derotator.Lock(tag_first=int(stream.tag[sample]), protected=int(not previous_missed),
                                    omega=omega & ((1 << params.FREQ_BITS) - 1), code=item.code))
        previous_missed = False
    return locks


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


def figures(carrier, result, error, stream_tag):
    rows = symbol_loop.frame_figures(result, error)
    steady = [row for row in rows if row["since_restart"] >= symbol_loop.SETTLE_FRAMES]
    tracking = [row for row in rows if row["since_restart"] >= 1]
    first = [row for row in rows if row["frame"] == 0]
    four = [row for row in rows if row["frame"] < 4]
    steady_ms = float(np.mean([row["payload_ms"] for row in steady])) if steady else None
    held = held_symbol(unwrap_error(error))
    rate = params.RATE_CODES[carrier.rate]
    return {
        "steady_frames": len(steady),
        "steady_ms": steady_ms,
        "steady_sum": float(sum(row["payload_ms"] for row in steady)),
        "lost": bool(steady_ms is not None and symbol_loop.degrees(steady_ms) > LOST_DEGREES),
        "tracking_slips": int(sum(row["slips"] for row in tracking)),
        "tracking_symbols": int(sum(derotator.FRAME_LENGTHS[row["code"]] for row in tracking)),
        "first_ms": first[0]["payload_ms"] if first else None,
        "four_ms": float(np.mean([row["payload_ms"] for row in four])) if four else None,
        "restarts": sum(1 for row in rows if row["since_restart"] == 0),
        "held_ms": None if held is None else 1e3 * held / rate,
        "frame_ms": [round(symbol_loop.degrees(row["payload_ms"]), 1) for row in rows],
    }


def unwrap_error(error):
    """Phase error in turns with whole turns kept, so that a slipped carrier is not held."""
    return np.unwrap(error * 2 * math.pi) / (2 * math.pi) - 0.0


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def job(args):
    stream, rate, index, esn0_db, methods = args
    seed, carrier, handover, missed = draw(stream, rate, index, esn0_db)
    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed, samples)
    config = channelizer.CarrierConfig(rate=rate, ftw=signal.ftw_of(symbol_loop.CENTRE))
    channel = channelizer.channelize(x_i, x_q, config)
    locks = locks_of(carrier, truth, channel, handover, missed)
    delay = channelizer.CHANNEL_DELAY[rate]
    out = {"seed": seed, "stream": stream, "rate": rate, "handover": handover, "missed": sorted(missed),
           "codes": carrier.codes, "methods": {}}
    for name in methods:
        result = derotator.Derotator(channel, rate, locks, start=METHODS[name]).run()
        symbols = result.symbols
        theta = symbol_loop.true_phase(carrier, channel.tag[symbols.sample], delay)
        error = theta - symbols.phase / 2.0 ** params.PHASE_BITS
        error = (error + 0.5) % 1.0 - 0.5
        out["methods"][name] = figures(carrier, result, error, stream)
    return out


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


def figures_of(items):
    lost = sum(item["lost"] for item in items)
    frames = sum(item["steady_frames"] for item in items)
    kept = [item for item in items if not item["lost"]]
    held = sorted(item["held_ms"] for item in items if item["held_ms"] is not None)
    firsts = [item["first_ms"] for item in items if item["first_ms"] is not None]
    fours = [item["four_ms"] for item in items if item["four_ms"] is not None]
    return {
        "acquisitions": len(items),
        "lost": lost,
        "lost_upper_95": upper_bound(lost, len(items)),
        "steady_deg": symbol_loop.degrees(sum(i["steady_sum"] for i in items) / frames) if frames else None,
        "steady_kept_deg": symbol_loop.degrees(sum(i["steady_sum"] for i in kept)
                                               / max(1, sum(i["steady_frames"] for i in kept))),
        "tracking_slips": sum(i["tracking_slips"] for i in items),
        "slips_per_msym": 1e6 * sum(i["tracking_slips"] for i in items)
                          / max(1, sum(i["tracking_symbols"] for i in items)),
        "first_deg": symbol_loop.degrees(np.mean(firsts)) if firsts else None,
        "four_deg": symbol_loop.degrees(np.mean(fours)) if fours else None,
        "held_median_ms": float(np.median(held)) if held else None,
        "held_p95_ms": float(np.percentile(held, 95)) if held else None,
        "held_max_ms": held[-1] if held else None,
        "not_held": len(items) - len(held),
    }


def summarise(runs, methods):
    """Figures per method and stream type, and per stream type and rate."""
    table = {}
    for name in methods:
        by_type = {}
        by_rate = {}
        for run in runs:
            by_type.setdefault(run["stream"], []).append(run["methods"][name])
            key = "%s @ %g" % (run["stream"], params.RATE_CODES[run["rate"]] / 1e6)
            by_rate.setdefault(key, []).append(run["methods"][name])
        table[name] = {"types": {key: figures_of(items) for key, items in sorted(by_type.items())},
                       "rates": {key: figures_of(items) for key, items in sorted(by_rate.items())},
                       "all": figures_of([run["methods"][name] for run in runs])}
    return table


LOST_BOUND = 0.01                       # 95 % upper bound of carriers lost per stream type


def verdicts(table, method):
    """Target lines for one method; the loss bound needs at least 500 acquisitions per type."""
    lines = []
    for key, row in table[method]["types"].items():
        met = row["acquisitions"] >= 500 and row["lost_upper_95"] < LOST_BOUND
        lines.append("Target lost %-14s %s %d of %d lost, 95 %% upper bound %.2f %% (bar: < %.0f %% over >= 500)" % (
            key, "met   " if met else "MISSED", row["lost"], row["acquisitions"], 100 * row["lost_upper_95"],
            100 * LOST_BOUND))
    if "release" in table and method != "release":
        ours, theirs = table[method]["all"], table["release"]["all"]
        met = ours["slips_per_msym"] <= theirs["slips_per_msym"]
        lines.append("Target slips %s %.2f per million symbols against %.2f of release 1.1" % (
            "met   " if met else "MISSED", ours["slips_per_msym"], theirs["slips_per_msym"]))
    return lines


def tables(table, methods):
    """Markdown tables of a summary: loss and steady state per stream type, then hold time per rate."""
    lines = ["| Stream type | " + " | ".join("%s lost (95 %% bound)" % m for m in methods)
             + " | " + " | ".join("%s steady deg" % m for m in methods) + " | "
             + " | ".join("%s slips/Msym" % m for m in methods) + " |",
             "|---" * (1 + 3 * len(methods)) + "|"]
    for key in table[methods[0]]["types"]:
        rows = [table[m]["types"][key] for m in methods]
        lines.append("| %s | " % key
                     + " | ".join("%d (%.2f %%)" % (r["lost"], 100 * r["lost_upper_95"]) for r in rows) + " | "
                     + " | ".join("%.1f / %.1f" % (r["steady_deg"], r["steady_kept_deg"]) for r in rows) + " | "
                     + " | ".join("%.1f" % r["slips_per_msym"] for r in rows) + " |")
    lines += ["", "| Stream type @ Msym/s | " + " | ".join(
        "%s first / first four deg | %s held ms median / 95 %% / max (not held)" % (m, m) for m in methods) + " |",
              "|---" * (1 + 2 * len(methods)) + "|"]
    for key in table[methods[0]]["rates"]:
        cells = []
        for m in methods:
            r = table[m]["rates"][key]
            cells.append("%.1f / %.1f" % (r["first_deg"], r["four_deg"]))
            cells.append("-" if r["held_median_ms"] is None else "%.1f / %.1f / %.1f (%d)" % (
                r["held_median_ms"], r["held_p95_ms"], r["held_max_ms"], r["not_held"]))
        lines.append("| %s | %s |" % (key, " | ".join(cells)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Loop start campaign")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--runs", type=int, default=500, help="acquisitions per stream type, rates in turn")
    parser.add_argument("--rates", type=int, nargs="+", default=[0, 1, 2])
    parser.add_argument("--streams", nargs="+", default=STREAMS)
    parser.add_argument("--methods", nargs="+", default=list(METHODS))
    parser.add_argument("--esn0", type=float, default=-10.0)
    parser.add_argument("--out", default=None)
    parser.add_argument("--verdict", default="mean-bpsk", help="method whose targets are judged")
    parser.add_argument("--tables", nargs="+", metavar="SUMMARY",
                        help="print the tables and verdicts of summary files (loop_start.json) and stop")
    args = parser.parse_args(argv)
    if args.tables:
        merged = {}
        for path in args.tables:
            with open(path) as handle:
                merged.update(json.load(handle)["table"])
        methods = [m for m in args.methods if m in merged]
        print("\n".join(tables(merged, methods)))
        lines = verdicts(merged, args.verdict)
        print("\n".join(lines))
        if any("MISSED" in line for line in lines):
            raise SystemExit("loop start: %d targets missed" % sum("MISSED" in line for line in lines))
        return
    started = time.time()
    work = [(stream, args.rates[index % len(args.rates)], index, args.esn0, args.methods)
            for index in range(args.runs) for stream in args.streams]
    with multiprocessing.Pool(args.jobs) as pool:
        runs = pool.map(job, work, chunksize=1)
    table = summarise(runs, args.methods)
    text = json.dumps({"esn0": args.esn0, "runs": args.runs, "seconds": round(time.time() - started, 1),
                       "table": table}, indent=1)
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
