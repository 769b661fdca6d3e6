# =============================================================================
# campaign.py : Acquisition performance runs of the bit-exact model
# =============================================================================

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import copy
import hashlib
import json
import math
import multiprocessing
import subprocess
import sys
import time

import numpy as np

from acq import params, search, signal, sof, system

from . import score, stimulus

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT_DIR = os.path.dirname(MODEL_DIR)
VALIDATION_COUNTS = 40_000              # clock validation before the new epoch, 1 ms
SOF_SCAN = [500, 600, 700, 800, 900, 1000, 1100, 1200, 1400, 1600, 2000, 2800]
CHANNEL_RATE = {code: rate * params.SAMPLES_PER_SYMBOL for code, rate in params.RATE_CODES.items()}

# Targets of the requirements
MODCOD_TARGET = 0.99
MODCOD_FRAMES = 10_000
FALSE_LOCK_TARGET = 1e-3
REACQUISITION_LIMIT = 0.050

# A first frame is scored like any other, so the MODCOD bar applies to it.
COLD_TARGET = MODCOD_TARGET

# Smallest groups that are judged, as the default plan makes them
COLD_FRAMES = 2_800
REACQUISITION_CARRIERS = 1_600


# -----------------------------------------------------------------------------
# Settings and provenance
# -----------------------------------------------------------------------------

def settings_of(args):
    return {"sof_threshold": args.sof_threshold, "hdr_threshold": args.hdr_threshold,
            "dump_log2": args.dump_log2, "bin_spacing": args.bin_spacing}


def register_writes(rates, settings):
    writes = [(system.HDR_THRESHOLD, settings["hdr_threshold"]),
              (system.DUMP_LOG2, settings["dump_log2"]),
              (system.BIN_SPACING, settings["bin_spacing"])]
    for carrier, rate in enumerate(rates):
        if rate is None:
            continue
        base = system.CARRIER_BASE + system.CARRIER_STRIDE * carrier
        writes.append((base + system.FTW, signal.ftw_of(stimulus.CENTRES[carrier])))
        writes.append((base + system.SOF_THRESHOLD, settings["sof_threshold"]))
        writes.append((base + system.CTRL, 1 | (rate << 1)))
    return writes


def provenance():
    """Commit, tree state and digests of the model and of these scripts."""
    def git(*words):
        try:
            return subprocess.run(["git", "-C", ROOT_DIR] + list(words), capture_output=True,
                                  text=True, check=True).stdout
        except (OSError, subprocess.CalledProcessError):
            return None

    def digest(*folders):
        total = hashlib.sha256()
        for folder in folders:
            path = os.path.join(MODEL_DIR, folder)
            for name in sorted(os.listdir(path)):
                full = os.path.join(path, name)
                if os.path.isfile(full) and not name.endswith(".pyc"):
                    total.update(name.encode())
                    with open(full, "rb") as handle:
                        total.update(handle.read())
        return total.hexdigest()[:16]

    status = git("status", "--porcelain", "--untracked-files=all", "--", "model")
    changed = None if status is None else [line[3:] for line in status.splitlines()]
    return {"commit": (git("rev-parse", "HEAD") or "none").strip(),
            "dirty": True if changed is None else bool(changed),
            "changed": changed,
            "acq_digest": digest("acq", "acq/data"), "perf_digest": digest("perf")}


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def frames_job(task):
    """One ADC stream of four carriers with random frames, scored per frame."""
    start = time.time()
    rng = np.random.default_rng(task["seed"])
    carriers = [stimulus.draw_carrier(rng, rate, stimulus.CENTRES[number], count,
                                      esn0_db=task["esn0_db"])
                for number, (rate, count) in enumerate(zip(task["rates"], task["frames"]))]
    x_i, x_q, truth = stimulus.generate(carriers, task["seed"])
    results = system.run(x_i, x_q, register_writes(task["rates"], task["settings"]))
    frames, windows, counters = [], [], []
    for number, (carrier, result) in enumerate(zip(carriers, results)):
        mine = [item for item in truth if item.carrier == number]
        stream = task["seed"] * 4 + number
        got_frames, got_windows = score.score_carrier(result, mine, carrier,
                                                      task["settings"]["dump_log2"], stream)
        frames += got_frames
        windows += got_windows
        counters.append(carrier_counters(result))
    return {"kind": "frames", "frames": frames, "windows": windows, "counters": counters,
            "seconds": time.time() - start}


def noise_job(task):
    """Noise-only ADC stream through four enabled carriers."""
    start = time.time()
    x_i, x_q, _ = signal.generate([], task["samples"], task["seed"])
    results = system.run(x_i, x_q, register_writes(task["rates"], task["settings"]))
    windows, counters = [], []
    for number, result in enumerate(results):
        _, got = score.score_carrier(result, [], stimulus_carrier(task["rates"][number]),
                                     task["settings"]["dump_log2"], task["seed"] * 4 + number)
        windows += got
        counters.append(carrier_counters(result, scan=True))
    return {"kind": "noise", "windows": windows, "counters": counters,
            "seconds": time.time() - start}


def reacquisition_job(task):
    """Four carriers after a clock return: 1 ms of validation, then a new epoch."""
    start = time.time()
    rng = np.random.default_rng(task["seed"])
    span = VALIDATION_COUNTS + int(task["span"] * params.ADC_RATE)
    carriers = []
    for number in range(4):
        # The epoch starts at a random point of a random frame.
        previous = signal.frame_lengths()[int(rng.integers(0, params.CODE_WORDS))]
        lead = int(rng.integers(0, previous))
        frames = 1 + int(task["span"] * params.RATE_CODES[task["rate"]] / params.FRAME_MIN) + 1
        carriers.append(stimulus.draw_carrier(rng, task["rate"], stimulus.CENTRES[number],
                                              frames, lead=lead))
    x_i, x_q, truth = stimulus.generate(carriers, task["seed"], span)
    x_i, x_q = x_i[VALIDATION_COUNTS:], x_q[VALIDATION_COUNTS:]
    for item in truth:
        item.first_time -= VALIDATION_COUNTS
        item.last_time -= VALIDATION_COUNTS
        item.last_count -= VALIDATION_COUNTS
    rates = [task["rate"]] * 4
    results = system.run(x_i, x_q, register_writes(rates, task["settings"]))
    carriers_out = []
    for number, (carrier, result) in enumerate(zip(carriers, results)):
        mine = [item for item in truth if item.carrier == number and item.first_time >= 0]
        _, windows = score.score_carrier(result, mine, carrier, task["settings"]["dump_log2"])
        tags = {int(item.event.first): int(item.event.tag_last) for item in result.decided}
        first_good, false_before = None, 0
        for window in sorted(windows, key=lambda w: w["first"]):
            if not window["lock"]:
                continue
            if window["frame"] is not None and window["code"] == mine[window["frame"]].code:
                first_good = tags[window["first"]]
                break
            false_before += 1
        seconds = None
        if first_good is not None:
            seconds = (VALIDATION_COUNTS + first_good + params.DECISION_DELAY_COUNTS) / params.ADC_RATE
        carriers_out.append({"seed": task["seed"], "carrier": number, "lead": carrier.lead_symbols,
                             "seconds": seconds, "false_before": false_before,
                             "headers": len(mine)})
    return {"kind": "reacquisition", "carriers": carriers_out, "seconds": time.time() - start}


def stimulus_carrier(rate):
    return signal.Carrier(rate=rate)


def carrier_counters(result, scan=False):
    counters = vars(result.search.counters).copy()
    counters["rate"] = result.config.rate
    counters["channel_samples"] = len(result.stream.tag)
    counters["occupancy"] = score.occupancy(result).tolist()
    counters["most_filling"] = result.search.most_filling
    if scan:
        trace = result.search.sof
        peaks = sof.peak_positions(trace.metric, trace.level, 0)
        level = np.maximum(trace.level[peaks], 1).astype(float)
        ratio = trace.metric[peaks].astype(float) * (1 << params.THRESHOLD_SHIFT) / (level * level)
        counters["peaks"] = [int(np.sum(ratio >= eta)) for eta in SOF_SCAN]
        counters["peak_max"] = float(ratio.max()) if len(ratio) else 0.0
    return counters


JOBS = {"frames": frames_job, "noise": noise_job, "reacquisition": reacquisition_job}


def run_task(task):
    return JOBS[task["kind"]](task)


# -----------------------------------------------------------------------------
# Plans
# -----------------------------------------------------------------------------

def frame_tasks(total, per_stream, shares, seed, settings, label="frames", esn0_db=stimulus.ESN0_DB):
    """Streams of four carriers; shares maps rate code to its part of the frames."""
    tasks = []
    for rate, share in shares.items():
        wanted = int(round(total * share))
        if wanted == 0:
            continue
        # Slower carriers get fewer frames, so every stream spans about the same time.
        count = max(1, per_stream >> rate)
        streams = max(1, math.ceil(wanted / (4 * count)))
        for _ in range(streams):
            tasks.append({"kind": "frames", "label": label, "seed": seed, "rates": [rate] * 4,
                          "frames": [count] * 4, "settings": settings, "esn0_db": esn0_db})
            seed += 1
    return tasks, seed


def noise_tasks(count, settings, seed, rates, samples_per_job):
    tasks = []
    for number in range(count):
        tasks.append({"kind": "noise", "label": "noise", "seed": seed, "samples": samples_per_job,
                      "rates": rates[number % len(rates)], "settings": settings})
        seed += 1
    return tasks, seed


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def quantiles(values, points=(0.001, 0.01, 0.1, 0.5, 0.9, 0.99)):
    values = [v for v in values if v is not None]
    if not values:
        return {}
    return {str(p): float(np.quantile(values, p)) for p in points} | {"min": float(min(values)),
                                                                     "max": float(max(values)),
                                                                     "count": len(values)}


def summarize_frames(frames, windows, counters, settings):
    summary = {}
    groups = {"all": frames}
    for rate in sorted({f["rate"] for f in frames}):
        groups["rate%d" % rate] = [f for f in frames if f["rate"] == rate]
    groups["first"] = [f for f in frames if f["cold"]]
    groups["later"] = [f for f in frames if not f["cold"]]
    for name, group in groups.items():
        total = len(group)
        good = sum(1 for f in group if f["outcome"] == "correct")
        windowed = sum(f["window"] for f in group)
        summary[name] = {
            "frames": total, "correct": good,
            "rate": good / total if total else math.nan,
            "lower_95": score.binomial_lower(good, total),
            "outcomes": {o: sum(1 for f in group if f["outcome"] == o) for o in score.OUTCOMES},
            "window_at_header": windowed,
            "window_rate": windowed / total if total else math.nan,
            "sof_passed": sum(1 for f in group if f["sof"] >= settings["sof_threshold"]),
        }
    summary["codes"] = code_counts(frames)
    summary["sof_at_header"] = quantiles([f["sof"] for f in frames])
    summary["true_code"] = quantiles([f["true_code"] for f in frames])
    summary["best_wrong"] = quantiles([f["wrong"] for f in frames])
    residual = [f["residual"] / settings["bin_spacing"] for f in frames if f["residual"] is not None]
    summary["residual_bins"] = quantiles(residual) | (
        {"rms": float(np.sqrt(np.mean(np.square(residual))))} if residual else {})
    stray = [w for w in windows if w["frame"] is None]
    summary["stray_windows"] = len(stray)
    summary["stray_locks"] = sum(w["lock"] for w in stray)
    summary["stray_best"] = quantiles([w["best"] for w in stray])
    held = np.bincount([f["held"] for f in frames], minlength=params.BUFFERS_PER_CARRIER + 1)
    summary["held_at_header"] = held.tolist()
    summary["candidates_per_ms"] = candidate_rate([c for c in counters if c["rate"] == 0])
    summary["drops"] = sum(c["drops"] for c in counters)
    summary["late"] = sum(c["late"] for c in counters)
    summary["occupancy"] = occupancy_share([c for c in counters if c["rate"] == 0])
    return summary


def candidate_rate(counters):
    candidates = sum(c["candidates"] for c in counters)
    milliseconds = sum(c["channel_samples"] / CHANNEL_RATE[c["rate"]] * 1e3 for c in counters)
    return {"candidates": candidates, "milliseconds": milliseconds,
            "per_ms": candidates / milliseconds if milliseconds else math.nan}


def occupancy_share(counters):
    total = np.zeros(params.BUFFERS_PER_CARRIER + 1)
    for c in counters:
        total[:len(c["occupancy"])] += c["occupancy"]
    return (total / total.sum()).tolist() if total.sum() else []


def summarize_noise(windows, counters, settings):
    locks = sum(w["lock"] for w in windows)
    count = len(windows)
    fast = [c for c in counters if c["rate"] == 0]
    rates = candidate_rate(fast)
    milliseconds = rates["milliseconds"]
    scan = np.sum([c["peaks"] for c in fast], axis=0) if fast else []
    best = [w["best"] for w in windows]
    return {
        "windows": count, "false_locks": locks,
        "rate": locks / count if count else math.nan,
        "upper_95": score.binomial_upper(locks, count),
        "best": quantiles(best),
        "margin_db": (10 * math.log10(settings["hdr_threshold"] / max(best))) if best else None,
        "sof_at_window": quantiles([w["sof"] for w in windows]),
        "candidates_per_ms": rates,
        "peaks_per_ms": {str(eta): float(n) / milliseconds for eta, n in zip(SOF_SCAN, scan)},
        "peak_max": max((c["peak_max"] for c in counters), default=0.0),
        "windows_by_rate": {str(rate): sum(1 for w in windows if w["rate"] == rate)
                            for rate in params.RATE_CODES},
        "locks_by_rate": {str(rate): sum(w["lock"] for w in windows if w["rate"] == rate)
                          for rate in params.RATE_CODES},
        "drops": sum(c["drops"] for c in counters),
        "occupancy": occupancy_share(fast),
        "most_filling": max((c["most_filling"] for c in counters), default=0),
    }


HOLD_MS = (search.WINDOW_AFTER - params.PEAK_HALF_WIDTH) / CHANNEL_RATE[0] * 1e3 \
    + params.DECISION_DELAY_COUNTS / params.ADC_RATE * 1e3


def pool_loss(rate, doubled_rate, held, detect_ratio):
    """Erlang loss model of one carrier's buffers at 5 Msym/s.

    Noise windows arrive at rate (per ms) while three or more buffers are
    free, at doubled_rate while two are free, and not at all below that;
    each is held HOLD_MS. held buffers belong to the carrier's own earlier
    windows. A header that finds two free buffers is detected with the
    ratio detect_ratio of its usual probability, and with one or none it
    is lost. Returns the probabilities of those two cases.
    """
    usable = params.BUFFERS_PER_CARRIER - held
    weights = [1.0]
    for count in range(1, usable + 1):
        free = usable - (count - 1)
        arrival = rate if free >= 3 else doubled_rate if free == 2 else 0.0
        weights.append(weights[-1] * arrival * HOLD_MS / count)
    total = sum(weights)
    two = sum(w for n, w in enumerate(weights) if usable - n == 2) / total
    short = sum(w for n, w in enumerate(weights) if usable - n <= 1) / total
    return two, short, two * (1.0 - detect_ratio) + short


def pool_table(noise, frames):
    """pool_loss at each SOF threshold whose double is also scanned."""
    peaks = {int(eta): rate for eta, rate in noise["peaks_per_ms"].items()}
    sof_values = np.array([f["sof"] for f in frames])
    rows = []
    for eta in SOF_SCAN:
        if 2 * eta not in peaks:
            continue
        detect = float(np.mean(sof_values >= eta))
        ratio = float(np.mean(sof_values >= 2 * eta)) / detect if detect else 0.0
        row = {"eta": eta, "rate": peaks[eta], "doubled_rate": peaks[2 * eta],
               "mean_held": peaks[eta] * HOLD_MS, "detect": detect, "detect_doubled": ratio * detect}
        for held in (0, 1, 2):
            row["loss_%d" % held] = pool_loss(peaks[eta], peaks[2 * eta], held, ratio)[2]
        rows.append(row)
    return rows


def summarize_reacquisition(carriers):
    seconds = [c["seconds"] for c in carriers]
    done = [s for s in seconds if s is not None]
    events = {}
    for c in carriers:
        events.setdefault(c["seed"], []).append(c["seconds"])
    worst = [max(v) if all(s is not None for s in v) else None for v in events.values()]
    over = sum(1 for s in seconds if s is None or s > REACQUISITION_LIMIT)
    over_events = sum(1 for s in worst if s is None or s > REACQUISITION_LIMIT)
    return {"carriers": len(seconds), "over_50ms": over,
            "upper_95": score.binomial_upper(over, len(seconds)),
            "events": len(worst), "events_over_50ms": over_events,
            "events_upper_95": score.binomial_upper(over_events, len(worst)),
            "seconds": quantiles(done, (0.5, 0.9, 0.99)),
            "worst_event": quantiles([s for s in worst if s is not None], (0.5, 0.9, 0.99)),
            "false_before_first": sum(c["false_before"] for c in carriers)}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def percent(value):
    return "%.2f %%" % (100.0 * value) if value == value else "n/a"


def code_counts(frames):
    """Frames and correct frames of each code word."""
    counts = [[0, 0] for _ in range(params.CODE_WORDS_MAX)]
    for f in frames:
        counts[f["code"]][0] += 1
        counts[f["code"]][1] += f["outcome"] == "correct"
    return counts


def header_codewords(settings):
    """NUM_CODEWORDS that the campaign's register writes leave in the model."""
    registers = system.apply_writes(register_writes([0, 0, 0, 0], settings))
    return system.header_config(registers).num_codewords


def judged(met, figure, bar):
    return {"met": bool(met), "figure": figure, "bar": bar}


def verdicts(summary):
    """Pass or fail of every target; a target that cannot be judged fails."""
    out = {}

    # MODCOD decisions, judged on the measured rate
    bar = "measured rate >= %s over >= %d frames at %.1f dB" % (
        percent(MODCOD_TARGET), MODCOD_FRAMES, stimulus.ESN0_DB)
    group = summary.get("frames", {}).get("all")
    if not group or summary.get("esn0_db") != stimulus.ESN0_DB:
        out["modcod"] = judged(False, "no frames at %.1f dB" % stimulus.ESN0_DB, bar)
    else:
        out["modcod"] = judged(group["frames"] >= MODCOD_FRAMES and group["rate"] >= MODCOD_TARGET,
                               "%d of %d correct, %s, 95 %% lower bound %s" % (
                                   group["correct"], group["frames"], percent(group["rate"]),
                                   percent(group["lower_95"])), bar)

    # Every code word drawn and tested
    bar = "all %d code words drawn, NUM_CODEWORDS %d" % (params.CODE_WORDS, params.CODE_WORDS)
    counts = summary.get("frames", {}).get("codes")
    tested = summary.get("num_codewords")
    if counts is None or tested is None:
        out["code_words"] = judged(False, "code words not counted", bar)
    else:
        missing = [code for code in range(params.CODE_WORDS) if counts[code][0] == 0]
        beyond = sum(pair[0] for pair in counts[params.CODE_WORDS:])
        out["code_words"] = judged(not missing and not beyond and tested == params.CODE_WORDS,
                                   "%d drawn, %d missing, %d beyond the table, NUM_CODEWORDS %d" % (
                                       params.CODE_WORDS - len(missing), len(missing), beyond, tested),
                                   bar)

    # Noise-only and payload windows, judged on the upper bound
    bar = "95 %% upper bound < %.0e per window" % FALSE_LOCK_TARGET
    noise = summary.get("noise")
    if not noise:
        out["false_lock"] = judged(False, "no noise-only windows", bar)
    else:
        out["false_lock"] = judged(noise["upper_95"] < FALSE_LOCK_TARGET,
                                   "%d locks in %d windows, 95 %% upper bound %.2e" % (
                                       noise["false_locks"], noise["windows"], noise["upper_95"]), bar)
    high = summary.get("high")
    if not high or summary.get("high_esn0_db") != stimulus.HIGH_ESN0_DB:
        out["payload_lock"] = judged(False, "no payload windows at %.1f dB" % stimulus.HIGH_ESN0_DB, bar)
    else:
        out["payload_lock"] = judged(high["payload_upper_95"] < FALSE_LOCK_TARGET,
                                     "%d locks in %d windows, 95 %% upper bound %.2e" % (
                                         high["stray_locks"], high["stray_windows"],
                                         high["payload_upper_95"]), bar)

    # Reacquisition of every carrier
    bar = "no carrier over %.0f ms, >= %d carriers" % (REACQUISITION_LIMIT * 1e3, REACQUISITION_CARRIERS)
    reacquisition = summary.get("reacquisition")
    if not reacquisition:
        out["reacquisition"] = judged(False, "no clock returns", bar)
    else:
        slowest = reacquisition["seconds"].get("max", math.nan) * 1e3
        out["reacquisition"] = judged(reacquisition["carriers"] >= REACQUISITION_CARRIERS
                                      and reacquisition["over_50ms"] == 0,
                                      "%d of %d carriers over the limit, slowest %.1f ms" % (
                                          reacquisition["over_50ms"], reacquisition["carriers"], slowest),
                                      bar)

    # First frame after a cold start
    bar = "measured rate >= %s over >= %d first frames" % (percent(COLD_TARGET), COLD_FRAMES)
    group = summary.get("cold", {}).get("first")
    if not group:
        out["cold_start"] = judged(False, "no cold starts", bar)
    else:
        out["cold_start"] = judged(group["frames"] >= COLD_FRAMES and group["rate"] >= COLD_TARGET,
                                   "%d of %d correct, %s, 95 %% lower bound %s" % (
                                       group["correct"], group["frames"], percent(group["rate"]),
                                       percent(group["lower_95"])), bar)
    return out


def report(summary):
    lines = ["Settings: SOF_THRESHOLD %(sof_threshold)d, HDR_THRESHOLD %(hdr_threshold)d, "
             "DUMP_LOG2 %(dump_log2)d, BIN_SPACING %(bin_spacing)d" % summary["settings"],
             "Model: commit %(commit)s, dirty %(dirty)s, acq digest %(acq_digest)s, perf digest %(perf_digest)s"
             % summary["provenance"]]
    frames = summary.get("frames")
    if frames:
        lines.append("")
        lines.append("Frames at Es/N0 %.1f dB (correct, 95 %% lower bound, outcomes)" % summary["esn0_db"])
        for name, group in frames.items():
            if not isinstance(group, dict) or "frames" not in group:
                continue
            lines.append("  %-8s %6d frames  %6d correct  %-9s  >= %-9s  %s" % (
                name, group["frames"], group["correct"], percent(group["rate"]),
                percent(group["lower_95"]),
                " ".join("%s=%d" % (k, v) for k, v in group["outcomes"].items() if v and k != "correct")))
        if "codes" in frames:
            lines.append("  by modulation: %s" % ", ".join(
                "%s %d of %d" % (name, correct, total)
                for name, (total, correct) in modulation_counts(frames["codes"]).items()))
        lines.append("  window at the true position: %d of %d first frames, %d of %d in all" % (
            frames["first"]["window_at_header"], frames["first"]["frames"],
            frames["all"]["window_at_header"], frames["all"]["frames"]))
        lines.append("  candidates %.3f per ms, drops %d, late %d, stray windows %d, stray locks %d" % (
            frames["candidates_per_ms"]["per_ms"], frames["drops"], frames["late"],
            frames["stray_windows"], frames["stray_locks"]))
        for key in ("sof_at_header", "true_code", "best_wrong", "stray_best", "residual_bins"):
            lines.append("  %-14s %s" % (key, compact(frames[key])))
        lines.append("  busy buffers, share of time at 5 Msym/s: %s" % " ".join(
            "%d:%.4f" % (n, s) for n, s in enumerate(frames["occupancy"])))
        lines.append("  other windows holding a buffer when a header is decided: %s" % " ".join(
            "%d:%d" % (n, c) for n, c in enumerate(frames["held_at_header"])))
    high = summary.get("high")
    if high:
        lines.append("")
        lines.append("Highest operating point, Es/N0 %.1f dB: %d of %d frames correct (%s), "
                     "payload windows %d, locks %d, rate %.2e, 95 %% upper bound %.2e" % (
                         summary["high_esn0_db"], high["all"]["correct"], high["all"]["frames"],
                         percent(high["all"]["rate"]), high["stray_windows"], high["stray_locks"],
                         high["payload_rate"], high["payload_upper_95"]))
        lines.append("  payload best metric %s" % compact(high["stray_best"]))
        lines.append("  candidates %.3f per ms, drops %d, late %d" % (
            high["candidates_per_ms"]["per_ms"], high["drops"], high["late"]))
    noise = summary.get("noise")
    if noise:
        lines.append("")
        lines.append("Noise only: %d windows, %d false locks, rate %.2e, 95 %% upper bound %.2e" % (
            noise["windows"], noise["false_locks"], noise["rate"], noise["upper_95"]))
        lines.append("  best metric %s" % compact(noise["best"]))
        if noise["margin_db"] is not None:
            lines.append("  threshold above the largest noise metric by %.2f dB" % noise["margin_db"])
        lines.append("  windows by rate code %s, locks by rate code %s" % (
            noise["windows_by_rate"], noise["locks_by_rate"]))
        lines.append("  candidates %.3f per ms over %.0f carrier-ms at 5 Msym/s, drops %d, most filling %d" % (
            noise["candidates_per_ms"]["per_ms"], noise["candidates_per_ms"]["milliseconds"],
            noise["drops"], noise["most_filling"]))
        lines.append("  SOF peaks per ms at threshold: %s" % " ".join(
            "%s:%.3f" % item for item in noise["peaks_per_ms"].items()))
        lines.append("  busy buffers, share of time: %s" % " ".join(
            "%d:%.5f" % (n, s) for n, s in enumerate(noise["occupancy"])))
    if summary.get("pool"):
        lines.append("")
        lines.append("Buffer pool model at 5 Msym/s (hold %.3f ms): eta, candidates per ms at eta and 2 eta, "
                     "mean noise buffers, Pd at eta and 2 eta, header loss with 0, 1, 2 own windows held"
                     % HOLD_MS)
        for row in summary["pool"]:
            lines.append("  %5d  %7.3f %7.4f  %6.3f  %.4f %.4f  %.1e %.1e %.1e" % (
                row["eta"], row["rate"], row["doubled_rate"], row["mean_held"], row["detect"],
                row["detect_doubled"], row["loss_0"], row["loss_1"], row["loss_2"]))
    reacquisition = summary.get("reacquisition")
    if reacquisition:
        lines.append("")
        lines.append("Reacquisition: %d carriers in %d events, %d carriers over 50 ms "
                     "(95 %% upper bound %.2e), %d events over 50 ms" % (
                         reacquisition["carriers"], reacquisition["events"],
                         reacquisition["over_50ms"], reacquisition["upper_95"],
                         reacquisition["events_over_50ms"]))
        lines.append("  per carrier, s: %s" % compact(reacquisition["seconds"]))
        lines.append("  slowest carrier per event, s: %s" % compact(reacquisition["worst_event"]))
        lines.append("  false locks before the first correct lock: %d" % reacquisition["false_before_first"])
    cold = summary.get("cold")
    if cold:
        lines.append("")
        lines.append("Cold start: %d of %d first frames correct (%s, >= %s), window at the header %d" % (
            cold["first"]["correct"], cold["first"]["frames"], percent(cold["first"]["rate"]),
            percent(cold["first"]["lower_95"]), cold["first"]["window_at_header"]))
    lines.append("")
    for key, verdict in summary["verdicts"].items():
        lines.append("Target %-14s %-6s %s (bar: %s)" % (
            key, "met" if verdict["met"] else "MISSED", verdict["figure"], verdict["bar"]))
    lines.append("Run time %.0f s on %d workers" % (summary["wall_seconds"], summary["jobs"]))
    return "\n".join(lines) + "\n"


def modulation_counts(counts):
    """Frames and correct frames of each modulation, keyed with its entries."""
    groups = {}
    for code, (total, correct) in enumerate(counts):
        if total:
            group = groups.setdefault(signal.modulation_of(code), [0, 0, code, code])
            group[0] += total
            group[1] += correct
            group[3] = code
    return {"%s %d-%d" % (name, first, last): (total, correct)
            for name, (total, correct, first, last) in groups.items()}


def compact(stats):
    return " ".join("%s=%.4g" % (k, v) for k, v in stats.items())


# -----------------------------------------------------------------------------
# Smoke checks
# -----------------------------------------------------------------------------

# Settings under which a clean stream decodes, for the harness checks only
HARNESS_SETTINGS = {"sof_threshold": 1000, "hdr_threshold": 22000, "dump_log2": 7, "bin_spacing": 4096}


def smoke_checks(settings=HARNESS_SETTINGS):
    """Checks of the harness itself; returns the failures found."""
    failures = []
    error = stimulus.fast_shape_error()
    if error > -100.0:
        failures.append("table shaper differs from signal.shape by %.1f dB" % error)

    # A clean stream must score every frame correct.
    task = {"kind": "frames", "seed": 3, "rates": [0, 1, 2, 0], "frames": [2, 1, 1, 2],
            "settings": settings}
    rng = np.random.default_rng(task["seed"])
    carriers = [stimulus.draw_carrier(rng, rate, stimulus.CENTRES[n], count, esn0_db=10.0)
                for n, (rate, count) in enumerate(zip(task["rates"], task["frames"]))]
    x_i, x_q, truth = stimulus.generate(carriers, task["seed"])
    results = system.run(x_i, x_q, register_writes(task["rates"], settings))
    frames = []
    for number, (carrier, result) in enumerate(zip(carriers, results)):
        mine = [item for item in truth if item.carrier == number]
        frames += score.score_carrier(result, mine, carrier, settings["dump_log2"])[0]
    if len(frames) != sum(task["frames"]) or any(f["outcome"] != "correct" for f in frames):
        failures.append("clean stream scored %s" % [f["outcome"] for f in frames])

    # The scorer must see a wrong code word, a moved lock, a missing lock and a second lock.
    carrier, result = carriers[0], results[0]
    mine = [item for item in truth if item.carrier == 0]
    for fault, wanted in (("code", "wrong_code"), ("move", "wrong_position"), ("drop", "missed_rejected"),
                          ("extra", "extra_lock")):
        saved = list(result.decided)
        result.decided = [copy.deepcopy(item) for item in saved]
        item = next(d for d in result.decided if d.decision.lock)
        if fault == "code":
            item.decision.code = (item.decision.code + 1) % params.CODE_WORDS
        elif fault == "move":
            item.event.first += 3 * int(signal.symbol_period(carrier.rate))
        elif fault == "drop":
            item.decision.lock = 0
        else:
            extra = copy.deepcopy(item)
            extra.event.first += 200 * int(signal.symbol_period(carrier.rate))
            result.decided.append(extra)
        outcomes = [f["outcome"] for f in score.score_carrier(result, mine, carrier,
                                                              settings["dump_log2"])[0]]
        if wanted not in outcomes:
            failures.append("planted %s fault scored %s" % (fault, outcomes))
        result.decided = saved
    return failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def parse_shares(text):
    shares = {}
    for item in text.split(","):
        rate, share = item.split(":")
        shares[int(rate)] = float(share)
    return shares


def main(argv=None):
    parser = argparse.ArgumentParser(description="Acquisition performance of the bit-exact model")
    parser.add_argument("--frames", type=int, default=10_000, help="frames at the lowest operating point")
    parser.add_argument("--per-stream", type=int, default=24, help="frames per carrier and stream at 5 Msym/s")
    parser.add_argument("--shares", default="0:0.8,1:0.1,2:0.1", help="rate code:share of frames")
    parser.add_argument("--cold", type=int, default=2000, help="cold starts, two frames each")
    parser.add_argument("--noise-ms", type=float, default=120_000.0, help="carrier-ms of noise only")
    parser.add_argument("--reacquisition", type=int, default=400, help="clock returns at 1.25 Msym/s")
    parser.add_argument("--span", type=float, default=0.049,
                        help="seconds of the new epoch observed, after the 1 ms validation")
    parser.add_argument("--esn0", type=float, default=stimulus.ESN0_DB, help="Es/N0 of the frames, dB")
    parser.add_argument("--high-frames", type=int, default=2400,
                        help="frames at the highest operating point, for the payload lock rate")
    parser.add_argument("--high-esn0", type=float, default=stimulus.HIGH_ESN0_DB,
                        help="Es/N0 of the highest operating point, dB")
    parser.add_argument("--sof-threshold", type=int, default=params.SOF_THRESHOLD_DEFAULT)
    parser.add_argument("--hdr-threshold", type=int, default=params.HEADER_THRESHOLD_DEFAULT)
    parser.add_argument("--dump-log2", type=int, default=params.DUMP_LOG2_DEFAULT)
    parser.add_argument("--bin-spacing", type=int, default=params.BIN_SPACING_DEFAULT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--smoke", action="store_true", help="harness checks and a short run, under a minute")
    parser.add_argument("--rescore", action="store_true",
                        help="verdicts again from the summary.json and records.json in --out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if args.rescore:
        return rescore(args.out)

    settings = settings_of(args)
    started = time.time()
    origin = provenance()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    if args.smoke:
        failures = smoke_checks()
        args.frames, args.per_stream, args.shares = 8, 2, "0:1"
        args.cold, args.noise_ms, args.reacquisition = 0, 100.0, 0
        args.high_frames = 0

    seed = args.seed * 100_000
    tasks, seed = frame_tasks(args.frames, args.per_stream, parse_shares(args.shares), seed, settings,
                              esn0_db=args.esn0)
    cold, seed = frame_tasks(2 * args.cold, 2, {0: 0.6, 1: 0.2, 2: 0.2}, seed, settings, label="cold")
    tasks += cold
    noise_samples = 4_000_000
    noise_count = math.ceil(args.noise_ms / (4 * noise_samples / params.ADC_RATE * 1e3))
    noise, seed = noise_tasks(noise_count, settings, seed, [[0, 0, 0, 0]] * 7 + [[1, 1, 2, 2]],
                              noise_samples)
    tasks += noise
    for number in range(args.reacquisition):
        tasks.append({"kind": "reacquisition", "label": "reacquisition", "seed": seed, "rate": 2,
                      "span": args.span, "settings": settings})
        seed += 1

    # Streams at the highest operating point take the seeds after the others,
    # so the streams above stay the same with or without them.
    high, seed = frame_tasks(args.high_frames, args.per_stream, parse_shares(args.shares), seed, settings,
                             label="high", esn0_db=args.high_esn0)
    tasks += high

    # Long tasks first keep the workers busy to the end.
    weight = {"reacquisition": 3, "frames": 2, "noise": 1}
    tasks.sort(key=lambda task: -weight[task["kind"]])
    collected = {"frames": [], "cold": [], "noise": [], "reacquisition": [], "high": []}
    # Workers are replaced every 20 tasks, because a worker's memory grows to
    # several GB over the long streams and eight of them can exhaust the host.
    with multiprocessing.Pool(args.jobs, maxtasksperchild=20) as pool:
        for number, (task, result) in enumerate(zip(tasks, pool.imap(run_task, tasks))):
            collected[task["label"]].append(result)
            if not args.smoke and (number + 1) % 25 == 0:
                print("%d of %d tasks, %.0f s" % (number + 1, len(tasks), time.time() - started),
                      flush=True)

    summary = {"settings": settings, "provenance": origin, "jobs": args.jobs, "esn0_db": args.esn0,
               "high_esn0_db": args.high_esn0,
               "command": " ".join(["python3", "-m", "perf.campaign"] + (argv or sys.argv[1:]))}
    raw = {}
    if collected["frames"]:
        frames = [f for r in collected["frames"] for f in r["frames"]]
        windows = [w for r in collected["frames"] for w in r["windows"]]
        counters = [c for r in collected["frames"] for c in r["counters"]]
        summary["frames"] = summarize_frames(frames, windows, counters, settings)
        raw["frames"], raw["windows"] = frames, windows
    if collected["cold"]:
        frames = [f for r in collected["cold"] for f in r["frames"]]
        windows = [w for r in collected["cold"] for w in r["windows"]]
        counters = [c for r in collected["cold"] for c in r["counters"]]
        summary["cold"] = summarize_frames(frames, windows, counters, settings)
        raw["cold_frames"] = frames
    if collected["high"]:
        frames = [f for r in collected["high"] for f in r["frames"]]
        windows = [w for r in collected["high"] for w in r["windows"]]
        counters = [c for r in collected["high"] for c in r["counters"]]
        high = summarize_frames(frames, windows, counters, settings)
        count, locks = high["stray_windows"], high["stray_locks"]
        high["payload_rate"] = locks / count if count else math.nan
        high["payload_upper_95"] = score.binomial_upper(locks, count)
        summary["high"] = high
        raw["high_frames"] = frames
        raw["high_windows"] = [w for w in windows if w["frame"] is None]
    if collected["noise"]:
        windows = [w for r in collected["noise"] for w in r["windows"]]
        counters = [c for r in collected["noise"] for c in r["counters"]]
        summary["noise"] = summarize_noise(windows, counters, settings)
        raw["noise_windows"] = windows
    if collected["reacquisition"]:
        carriers = [c for r in collected["reacquisition"] for c in r["carriers"]]
        summary["reacquisition"] = summarize_reacquisition(carriers)
        raw["reacquisition"] = carriers
    if "noise" in summary and raw.get("frames"):
        summary["pool"] = pool_table(summary["noise"], raw["frames"] + raw.get("cold_frames", []))
    summary["num_codewords"] = header_codewords(settings)
    summary["verdicts"] = verdicts(summary) if not args.smoke else {}
    summary["wall_seconds"] = time.time() - started
    summary["cpu_seconds"] = sum(r["seconds"] for group in collected.values() for r in group)

    if args.smoke:
        # The short run uses the register defaults, so it fails while they miss the targets.
        frames = summary.get("frames", {}).get("all", {})
        if frames.get("correct") != frames.get("frames"):
            failures.append("%s of %s frames correct at the register defaults" % (
                frames.get("correct"), frames.get("frames")))
        if summary.get("noise", {}).get("false_locks", 1):
            failures.append("%s false locks on noise at the register defaults" % (
                summary.get("noise", {}).get("false_locks")))
    text = report(summary)
    for failure in failures:
        text += ("SMOKE FAILURE: %s\n" if args.smoke else "FAILURE: %s\n") % failure
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "records.json"), "w") as handle:
        json.dump(raw, handle)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    missed = [key for key, verdict in summary["verdicts"].items() if not verdict["met"]]
    return 1 if failures or missed else 0


def rescore(folder):
    """Verdicts of a finished run, from its summary.json and records.json."""
    with open(os.path.join(folder, "summary.json")) as handle:
        summary = json.load(handle)
    with open(os.path.join(folder, "records.json")) as handle:
        raw = json.load(handle)

    # Runs made before the code word count was kept get it from their records.
    if "frames" in summary and "codes" not in summary["frames"]:
        summary["frames"]["codes"] = code_counts(raw.get("frames", []))
    summary.setdefault("num_codewords", header_codewords(summary["settings"]))
    summary["verdicts"] = verdicts(summary)
    summary["rescored"] = provenance()

    text = report(summary)
    text += "Verdicts computed again at commit %s (dirty %s) from %s\n" % (
        summary["rescored"]["commit"], summary["rescored"]["dirty"], os.path.basename(folder.rstrip("/")))
    with open(os.path.join(folder, "rescored-summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(folder, "rescored-summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if all(verdict["met"] for verdict in summary["verdicts"].values()) else 1


if __name__ == "__main__":
    sys.exit(main())
