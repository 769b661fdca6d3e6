# =============================================================================
# handover.py : Lock frequency errors of the whole model
# =============================================================================

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import math
import multiprocessing
import sys
import time

import numpy as np

from acq import channelizer, derotator, params, signal, system

from . import campaign, score, stimulus, symbol_loop

DATA_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "data", "handover.json")
ESN0_POINTS = (-10.0, -3.0)
RATES = sorted(params.RATE_CODES)
QUANTILES = (0.5, 0.9, 0.99, 0.999)
SIDE_SPAN = params.HEADER_SYMBOLS                # symbols from a header that count as its side peaks
UNITS = "turns x 2^24 per symbol (omega units); ms from the clock's return"
KEYS = ("generator", "model", "units", "handover", "false_locks", "first_decision_ms")
LOCK_FIELDS = ("rate", "offset_symbols", "omega_error", "protected")
HEADER_RANGE = [-30000, -20000, -14000, -10000, -6000, -3000, -1500, 0, 1500, 3000, 6000, 10000, 14000,
                20000, 30000]
COARSE_BANDS = [0, 2048, 4096, 8192, 16384, 1 << 23]
SIDE_SHIFTS = [-64, -32, 32, 64]                 # symbols, first lock on a side peak
WHOLE_FRAMES = 3


def esn0_key(esn0_db):
    return "%g" % esn0_db


# -----------------------------------------------------------------------------
# Truth
# -----------------------------------------------------------------------------

def true_omega(carrier):
    """Carrier frequency after the mixer, omega units, as symbol_loop.true_phase turns it."""
    rate = params.RATE_CODES[carrier.rate]
    ftw = score.signed(signal.ftw_of(carrier.centre), params.NCO_BITS)
    offset = carrier.centre + carrier.frequency_error * rate - ftw * params.ADC_RATE / 2 ** 32
    return offset / rate * (1 << params.FREQ_BITS)


def wrapped(value):
    return score.signed(int(round(value)), params.FREQ_BITS)


def nearest_bin(omega0, truth, spacing):
    """Bin whose omega lies nearest the true omega, and its error."""
    errors = [wrapped(score.signed(omega0, params.FREQ_BITS) + params.bin_offset(index, spacing) - truth)
              for index in range(params.BINS)]
    index = int(np.argmin(np.abs(errors)))
    return index, errors[index]


def cause_of(lock, spacing):
    """Why a lock's omega error is beyond half a bin plus the clock allowance."""
    if lock["kind"] != "correct":
        return lock["kind"]
    if abs(lock["nearest_error"]) > spacing // 2:
        return "coarse"
    if lock["bin"] != lock["nearest_bin"]:
        return "wrong_bin"
    return "other"


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def lock_records(result, mine, carrier, settings, esn0_db, stream, label):
    """One record per lock of a carrier, against the header nearest to it."""
    period = signal.symbol_period(carrier.rate)
    headers = [item for item in mine if not item.decoy]
    truth = true_omega(carrier)
    spacing = settings["bin_spacing"]
    records = []
    for item in result.decided:
        event, decision = item.event, item.decision
        if not decision.lock:
            continue
        distance = [event.first - header.first_time for header in headers]
        nearest = int(np.argmin(np.abs(distance))) if headers else None
        offset = distance[nearest] / period if headers else None
        header = headers[nearest] if headers else None
        on_header = header is not None and abs(distance[nearest]) <= period
        if on_header and decision.code == header.code:
            kind = "correct"
        elif on_header:
            kind = "wrong_code"
        elif header is not None and abs(offset) <= SIDE_SPAN:
            kind = "side_peak"
        else:
            kind = "stray"
        index, nearest_error = nearest_bin(event.omega0, truth, spacing)
        row = decision.metrics[decision.code].astype(float)
        records.append({
            "esn0": esn0_db, "label": label, "stream": stream, "rate": carrier.rate,
            "first": int(event.first),
            "frame": nearest, "true_code": None if header is None else int(header.code),
            "code": int(decision.code), "kind": kind, "protected": int(event.protected),
            "omega": score.signed(decision.omega, params.FREQ_BITS), "truth": int(round(truth)),
            "omega_error": wrapped(score.signed(decision.omega, params.FREQ_BITS) - truth),
            "coarse_error": wrapped(score.signed(event.omega0, params.FREQ_BITS) - truth),
            "bin": int(decision.bin), "nearest_bin": index, "nearest_error": nearest_error,
            "offset_symbols": None if offset is None else int(round(offset)),
            "offset": offset,
            "metric": score.normalized(decision.metric, event.energy, settings["dump_log2"]),
            "bin_spread": float((row.max() - row.min()) / row.max()) if row.max() > 0 else 0.0,
            "sof": score.sof_ratio(result.search.sof, event.position),
            "frequency_error": carrier.frequency_error, "clock_ppm": carrier.clock_ppm,
            "timing": carrier.timing})
    return records


def frames_job(task):
    """campaign.frames_job with a record of every lock."""
    start = time.time()
    rng = np.random.default_rng(task["seed"])
    carriers = [stimulus.draw_carrier(rng, rate, stimulus.CENTRES[number], count, esn0_db=task["esn0_db"])
                for number, (rate, count) in enumerate(zip(task["rates"], task["frames"]))]
    x_i, x_q, truth = stimulus.generate(carriers, task["seed"])
    results = system.run(x_i, x_q, campaign.register_writes(task["rates"], task["settings"]))
    frames, locks = [], []
    for number, (carrier, result) in enumerate(zip(carriers, results)):
        mine = [item for item in truth if item.carrier == number]
        stream = task["seed"] * 4 + number
        got, _ = score.score_carrier(result, mine, carrier, task["settings"]["dump_log2"], stream)
        frames += [{"rate": f["rate"], "outcome": f["outcome"], "cold": f["cold"]} for f in got]
        locks += lock_records(result, mine, carrier, task["settings"], task["esn0_db"], stream,
                              task["label"])
    return {"kind": "frames", "esn0": task["esn0_db"], "label": task["label"], "frames": frames,
            "locks": locks, "seconds": time.time() - start}




def reacquisition_job(task):
    """campaign.reacquisition_job at a chosen rate and Es/N0, with the first lock's record."""
    start = time.time()
    rng = np.random.default_rng(task["seed"])
    span = campaign.VALIDATION_COUNTS + int(task["span"] * params.ADC_RATE)
    carriers = []
    for number in range(4):
        previous = signal.frame_lengths()[int(rng.integers(0, params.CODE_WORDS))]
        lead = int(rng.integers(0, previous))
        frames = 1 + int(task["span"] * params.RATE_CODES[task["rate"]] / params.FRAME_MIN) + 1
        carriers.append(stimulus.draw_carrier(rng, task["rate"], stimulus.CENTRES[number], frames,
                                              lead=lead, esn0_db=task["esn0_db"]))
    x_i, x_q, truth = stimulus.generate(carriers, task["seed"], span)
    x_i, x_q = x_i[campaign.VALIDATION_COUNTS:], x_q[campaign.VALIDATION_COUNTS:]
    for item in truth:
        item.first_time -= campaign.VALIDATION_COUNTS
        item.last_time -= campaign.VALIDATION_COUNTS
        item.last_count -= campaign.VALIDATION_COUNTS
    results = system.run(x_i, x_q, campaign.register_writes([task["rate"]] * 4, task["settings"]))

    def ms(count):
        return 1e3 * (campaign.VALIDATION_COUNTS + count) / params.ADC_RATE

    out = []
    for number, (carrier, result) in enumerate(zip(carriers, results)):
        mine = [item for item in truth if item.carrier == number and item.first_time >= 0]
        records = lock_records(result, mine, carrier, task["settings"], task["esn0_db"],
                               task["seed"] * 4 + number, "reacquisition")
        tags = {int(item.event.first): int(item.event.tag_last) for item in result.decided}
        entry = {"seed": task["seed"], "carrier": number, "rate": task["rate"], "esn0": task["esn0_db"],
                 "lead": carrier.lead_symbols, "headers": len(mine), "false_before": 0,
                 "first_lock_ms": None, "first_decision_ms": None, "first_header_ms": None,
                 "omega_error": None, "protected": None, "ahead": []}

        # The campaign's first correct decision, and every lock ahead of it
        for record in sorted(records, key=lambda r: r["first"]):
            if entry["first_lock_ms"] is None:
                entry["first_lock_ms"] = ms(tags[record["first"]] + params.DECISION_DELAY_COUNTS)
            if record["kind"] == "correct":
                entry["first_decision_ms"] = ms(tags[record["first"]] + params.DECISION_DELAY_COUNTS)
                entry["first_header_ms"] = ms(record["first"])
                entry["omega_error"] = record["omega_error"]
                entry["protected"] = record["protected"]
                break
            entry["false_before"] += 1
            entry["ahead"].append({"kind": record["kind"], "offset_symbols": record["offset_symbols"],
                                   "omega_error": record["omega_error"], "protected": record["protected"]})
        out.append(entry)
    return {"kind": "reacquisition", "carriers": out, "seconds": time.time() - start}


def header_job(args):
    """Frequency that the acquisition gears leave after a first header with a given handover error.

    The carrier and its truth locks are those of symbol_loop.run_carrier. A shift moves the first
    lock by whole symbols, as a side-peak lock lies.
    """
    seed, esn0_db, handover, rate, shift = args
    rng = np.random.default_rng(seed)
    codes = [int(rng.integers(0, params.CODE_WORDS)), int(rng.choice(symbol_loop.PLAIN_CODES))]
    rng = np.random.default_rng(seed)
    carrier = signal.Carrier(rate=rate, centre=symbol_loop.CENTRE, esn0_db=esn0_db, codes=codes,
                             lead_symbols=600, timing=float(rng.uniform(-0.5, 0.5)),
                             frequency_error=float(rng.uniform(-0.002, 0.002)),
                             clock_ppm=float(rng.uniform(-symbol_loop.CLOCK_PPM, symbol_loop.CLOCK_PPM)),
                             phase=float(rng.uniform(0, 2 * math.pi)))
    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed, samples)
    config = channelizer.CarrierConfig(rate=rate, ftw=signal.ftw_of(symbol_loop.CENTRE))
    stream = channelizer.channelize(x_i, x_q, config)
    locks = symbol_loop.truth_locks(carrier, truth, stream, handover)
    locks[0].tag_first += 2 * shift * params.DECIMATION[rate]
    result = derotator.Derotator(stream, rate, locks, start=symbol_loop.LOOP).run()
    symbols = result.symbols
    delay = channelizer.CHANNEL_DELAY[rate]
    theta = symbol_loop.true_phase(carrier, stream.tag[symbols.sample], delay)
    error = (theta - symbols.phase / 2.0 ** params.PHASE_BITS + 0.5) % 1.0 - 0.5

    span = symbol_loop.frames_of(result)[0][1]
    truth_omega = carrier.frequency_error * (1 << params.FREQ_BITS)
    frequency = symbols.frequency[span] / 2.0 ** params.PHASE_FRACTION - truth_omega
    unwrapped = np.unwrap(error[span] * 2 * math.pi) / (2 * math.pi)
    header = slice(0, params.HEADER_SYMBOLS + 1)
    return {"seed": seed, "esn0": esn0_db, "handover": handover, "rate": rate, "code": codes[0],
            "shift": shift, "after": float(frequency[params.HEADER_SYMBOLS]),
            "track": [round(float(value)) for value in frequency[header][::64]],
            "phase_turns": [round(float(value), 3) for value in unwrapped[header][::64]],
            "slips": int(round(abs(unwrapped[params.HEADER_SYMBOLS] - unwrapped[0]))),
            "start_error": float(unwrapped[0])}


def whole_job(args):
    """One carrier through the whole model; the first applied lock and the frequency after its header."""
    seed, esn0_db, rate, settings = args
    rng = np.random.default_rng(seed)
    carrier = stimulus.draw_carrier(rng, rate, stimulus.CENTRES[0], WHOLE_FRAMES, esn0_db=esn0_db)
    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed, samples)
    result = system.run(x_i, x_q, campaign.register_writes([rate], settings), symbols=True)[0]
    out = {"seed": seed, "esn0": esn0_db, "rate": rate, "applied": False}
    if not result.symbols.applied:
        return out
    first = result.symbols.applied[0]
    lock = first.lock
    truth_omega = true_omega(carrier)
    delay = channelizer.CHANNEL_DELAY[rate]
    headers = [item for item in truth if not item.decoy]
    first_count = lock.tag_first - delay
    nearest = min(headers, key=lambda item: abs(first_count - item.first_time))
    symbols = result.symbols.symbols
    start = int(np.searchsorted(symbols.sample, first.sample))
    span = slice(start, start + params.HEADER_SYMBOLS + 1)
    frequency = symbols.frequency[span] / 2.0 ** params.PHASE_FRACTION - truth_omega
    frequency = (frequency + (1 << 23)) % (1 << params.FREQ_BITS) - (1 << 23)
    theta = symbol_loop.true_phase(carrier, result.stream.tag[symbols.sample[span]], delay)
    error = (theta - symbols.phase[span] / 2.0 ** params.PHASE_BITS + 0.5) % 1.0 - 0.5
    unwrapped = np.unwrap(error * 2 * math.pi) / (2 * math.pi)
    out.update({"applied": True, "handover": wrapped(score.signed(lock.omega, params.FREQ_BITS) - truth_omega),
                "code": int(lock.code), "true_code": int(nearest.code),
                "offset": (first_count - nearest.first_time) / signal.symbol_period(rate),
                "frame": int(nearest.frame), "protected": int(lock.protected),
                "after": float(frequency[-1]) if len(frequency) > params.HEADER_SYMBOLS else None,
                "track": [round(float(value)) for value in frequency[::64]],
                "slips": int(round(abs(unwrapped[-1] - unwrapped[0]))),
                "start_error": float(unwrapped[0])})
    return out


JOBS = {"frames": frames_job, "reacquisition": reacquisition_job}


def run_task(task):
    if task["kind"] == "header":
        return {"kind": "header", "run": header_job(task["args"])}
    if task["kind"] == "whole":
        return {"kind": "whole", "run": whole_job(task["args"])}
    return JOBS[task["kind"]](task)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def spread(values, points=QUANTILES):
    """Quantiles of |value|, its largest, mean and RMS."""
    values = np.asarray([v for v in values if v is not None], dtype=float)
    if len(values) == 0:
        return {"count": 0}
    size = np.abs(values)
    out = {"count": int(len(values))}
    out.update({"%g" % (100 * p): float(np.quantile(size, p)) for p in points})
    out.update({"max": float(size.max()), "mean": float(values.mean()),
                "rms": float(np.sqrt(np.mean(values ** 2)))})
    return out


def times(values, points=(0.5, 0.9, 0.95, 0.99)):
    values = np.asarray([v for v in values if v is not None], dtype=float)
    if len(values) == 0:
        return {"count": 0}
    out = {"count": int(len(values)), "min": float(values.min()), "max": float(values.max())}
    out.update({"%g" % (100 * p): float(np.quantile(values, p)) for p in points})
    return out


def summarize_locks(locks, frames, spacing):
    """Per rate: distribution, locks beyond the bound and their causes; false locks."""
    out = {"rates": {}, "false": {}}
    for rate in RATES:
        bound = symbol_loop.worst_handover(rate)
        good = [lock for lock in locks if lock["rate"] == rate and lock["kind"] == "correct"]
        beyond = [lock for lock in good if abs(lock["omega_error"]) > bound]
        causes = {}
        for lock in beyond:
            causes[cause_of(lock, spacing)] = causes.get(cause_of(lock, spacing), 0) + 1
        mine = [f for f in frames if f["rate"] == rate]
        out["rates"][str(rate)] = {
            "bound": bound, "frames": len(mine),
            "correct_frames": sum(1 for f in mine if f["outcome"] == "correct"),
            "outcomes": {name: sum(1 for f in mine if f["outcome"] == name) for name in score.OUTCOMES},
            "locks": len(good), "error": spread([lock["omega_error"] for lock in good]),
            "error_unprotected": spread([lock["omega_error"] for lock in good if not lock["protected"]]),
            "error_protected": spread([lock["omega_error"] for lock in good if lock["protected"]]),
            "error_cold_first": spread([lock["omega_error"] for lock in good
                                        if lock["label"] == "cold" and lock["frame"] == 0]),
            "coarse": spread([lock["coarse_error"] for lock in good]),
            "nearest": spread([lock["nearest_error"] for lock in good]),
            "beyond": len(beyond), "beyond_share": len(beyond) / len(good) if good else math.nan,
            "causes": causes,
            "nearest_chosen": sum(1 for lock in good if lock["bin"] == lock["nearest_bin"]),
            "bin_spread": spread([lock["bin_spread"] for lock in good]),
            "coarse_outside": sum(1 for lock in good if abs(lock["nearest_error"]) > spacing // 2),
            "chosen_bins": [sum(1 for lock in good if lock["bin"] == index) for index in range(params.BINS)]}
    out["coarse_bands"] = {}
    good = [lock for lock in locks if lock["kind"] == "correct"]
    for low, high in zip(COARSE_BANDS, COARSE_BANDS[1:]):
        band = [lock for lock in good if low <= abs(lock["coarse_error"]) < high]
        if band:
            out["coarse_bands"]["%d-%d" % (low, min(high, 99999))] = {
                "locks": len(band),
                "nearest_chosen": sum(1 for lock in band if lock["bin"] == lock["nearest_bin"]) / len(band),
                "coarse_rms": float(np.sqrt(np.mean([lock["coarse_error"] ** 2 for lock in band]))),
                "error_rms": float(np.sqrt(np.mean([lock["omega_error"] ** 2 for lock in band])))}
    false = [lock for lock in locks if lock["kind"] != "correct"]
    out["false"] = {"locks": len(false), "frames": len(frames),
                    "per_frame": len(false) / len(frames) if frames else math.nan,
                    "kinds": {kind: sum(1 for lock in false if lock["kind"] == kind)
                              for kind in ("wrong_code", "side_peak", "stray")},
                    "protected": sum(lock["protected"] for lock in false)}
    return out


def summarize_reacquisition(carriers):
    out = {}
    for rate in RATES:
        mine = [c for c in carriers if c["rate"] == rate]
        if not mine:
            continue
        bound = symbol_loop.worst_handover(rate)
        errors = [c["omega_error"] for c in mine if c["omega_error"] is not None]
        out[str(rate)] = {
            "carriers": len(mine),
            "none": sum(1 for c in mine if c["first_decision_ms"] is None),
            "over_50ms": sum(1 for c in mine if c["first_decision_ms"] is None
                             or c["first_decision_ms"] > 1e3 * campaign.REACQUISITION_LIMIT),
            "first_decision_ms": times([c["first_decision_ms"] for c in mine]),
            "first_header_ms": times([c["first_header_ms"] for c in mine]),
            "first_lock_ms": times([c["first_lock_ms"] for c in mine]),
            "false_before": sum(c["false_before"] for c in mine),
            "ahead": ["%s %+d" % (item["kind"], item["offset_symbols"]) for c in mine for item in c["ahead"]],
            "first_lock_error": spread(errors),
            "first_lock_beyond": sum(1 for e in errors if abs(e) > bound)}
    return out


def summarize_whole(runs):
    """First headers of whole-model carriers by size of their handover error."""
    out = {}
    edges = [0, 1500, 3000, 6000, 10000, 1 << 23]
    for esn0_db in sorted({run["esn0"] for run in runs}):
        mine = [run for run in runs if run["esn0"] == esn0_db and run["applied"] and run["after"] is not None]
        table = {"carriers": sum(1 for run in runs if run["esn0"] == esn0_db),
                 "not_applied": sum(1 for run in runs if run["esn0"] == esn0_db and not run["applied"]),
                 "wrong": sum(1 for run in mine if run["code"] != run["true_code"] or abs(run["offset"]) > 1),
                 "bands": {}}
        for low, high in zip(edges, edges[1:]):
            band = [run for run in mine if low <= abs(run["handover"]) < high]
            if not band:
                continue
            after = np.array([run["after"] for run in band])
            table["bands"]["%d-%d" % (low, min(high, 99999))] = {
                "runs": len(band), "rms": float(np.sqrt(np.mean(after ** 2))),
                "largest": float(after[np.argmax(np.abs(after))]),
                "above_handover": sum(1 for run in band if abs(run["after"]) > abs(run["handover"])),
                "slipped": sum(1 for run in band if run["slips"])}
        out[esn0_key(esn0_db)] = table
    return out


def summarize_headers(runs):
    out = {}
    for esn0_db, shift in sorted({(run["esn0"], run["shift"]) for run in runs}):
        table = {}
        for handover in sorted({run["handover"] for run in runs}):
            mine = [run for run in runs if run["esn0"] == esn0_db and run["handover"] == handover
                    and run["shift"] == shift]
            if not mine:
                continue
            after = np.array([run["after"] for run in mine])
            table[str(handover)] = {
                "runs": len(mine), "mean": float(after.mean()), "rms": float(np.sqrt(np.mean(after ** 2))),
                "largest": float(after[np.argmax(np.abs(after))]),
                "above_handover": int(np.sum(np.abs(after) > max(abs(handover), 1))),
                "above_2048": int(np.sum(np.abs(after) > 2048)),
                "slipped": sum(1 for run in mine if run["slips"]),
                "slipped_above_handover": sum(1 for run in mine if run["slips"]
                                             and abs(run["after"]) > max(abs(handover), 1))}
        out[esn0_key(esn0_db) + ("" if not shift else " shift %+d" % shift)] = table
    return out


# -----------------------------------------------------------------------------
# Data file
# -----------------------------------------------------------------------------

def data_of(locks, frames, carriers, command, model):
    data = {"generator": command, "model": model, "units": UNITS,
            "handover": {}, "false_locks": {}, "first_decision_ms": {}}
    for esn0_db in sorted({lock["esn0"] for lock in locks}):
        key = esn0_key(esn0_db)
        mine = [lock for lock in locks if lock["esn0"] == esn0_db]
        data["handover"][key] = {str(rate): [lock["omega_error"] for lock in mine
                                             if lock["rate"] == rate and lock["kind"] == "correct"]
                                 for rate in RATES}
        false = [lock for lock in mine if lock["kind"] != "correct"]
        count = sum(1 for f in frames if f["esn0"] == esn0_db)
        data["false_locks"][key] = {
            "per_frame": len(false) / count if count else 0.0,
            "locks": [{"rate": lock["rate"], "offset_symbols": lock["offset_symbols"],
                       "omega_error": lock["omega_error"], "protected": lock["protected"],
                       "kind": lock["kind"]} for lock in false]}
    for esn0_db in sorted({c["esn0"] for c in carriers}):
        data["first_decision_ms"][esn0_key(esn0_db)] = {
            str(rate): [round(c["first_decision_ms"], 4) for c in carriers
                        if c["esn0"] == esn0_db and c["rate"] == rate and c["first_decision_ms"] is not None]
            for rate in RATES}
    return data


def problems(data):
    """What a loop campaign would miss in a handover file; empty when it is whole."""
    found = []
    if not isinstance(data, dict):
        return ["not a JSON object"]
    keys = list(data)
    if keys[:2] != ["generator", "model"]:
        found.append("first keys are %s, not generator and model" % keys[:2])
    for key in KEYS:
        if key not in data:
            found.append("key %s missing" % key)
    if "perf.handover" not in str(data.get("generator", "")):
        found.append("generator does not name perf.handover")
    if not str(data.get("model", "")).strip():
        found.append("model commit empty")
    for key in ("handover", "false_locks", "first_decision_ms"):
        table = data.get(key, {})
        for point in ESN0_POINTS:
            entry = table.get(esn0_key(point)) if isinstance(table, dict) else None
            if entry is None:
                found.append("%s has no Es/N0 %s" % (key, esn0_key(point)))
                continue
            if key == "false_locks":
                if not isinstance(entry.get("per_frame"), (int, float)):
                    found.append("false_locks %s per_frame missing" % esn0_key(point))
                for lock in entry.get("locks", None) or []:
                    if any(field not in lock for field in LOCK_FIELDS):
                        found.append("false_locks %s lock %s lacks a field" % (esn0_key(point), lock))
                        break
                if "locks" not in entry:
                    found.append("false_locks %s locks missing" % esn0_key(point))
                continue
            for rate in RATES:
                values = entry.get(str(rate))
                if not values:
                    found.append("%s %s rate %d empty or missing" % (key, esn0_key(point), rate))
                elif key == "handover" and not all(isinstance(v, int) for v in values):
                    found.append("handover %s rate %d holds a value that is not an integer"
                                 % (esn0_key(point), rate))
                elif key == "first_decision_ms" and not all(isinstance(v, (int, float)) for v in values):
                    found.append("first_decision_ms %s rate %d holds a value that is not a number"
                                 % (esn0_key(point), rate))
    return found


def load(path=DATA_FILE):
    """The measured handover file; raises ValueError when a part is missing."""
    with open(path) as handle:
        data = json.load(handle)
    found = problems(data)
    if found:
        raise ValueError("%s: %s" % (path, "; ".join(found)))
    return data


def write_data(data, path):
    """One list per line, so that the file stays readable and its diffs short."""
    lines = ["{"]
    items = list(data.items())
    for number, (key, value) in enumerate(items):
        end = "," if number < len(items) - 1 else ""
        if not isinstance(value, dict):
            lines.append(" %s: %s%s" % (json.dumps(key), json.dumps(value), end))
            continue
        lines.append(" %s: {" % json.dumps(key))
        inner = list(value.items())
        for index, (point, entry) in enumerate(inner):
            comma = "," if index < len(inner) - 1 else ""
            if key == "false_locks":
                lines.append("  %s: {\"per_frame\": %s, \"locks\": [" % (json.dumps(point),
                                                                       json.dumps(entry["per_frame"])))
                lines += ["   %s%s" % (json.dumps(lock), "," if n < len(entry["locks"]) - 1 else "")
                          for n, lock in enumerate(entry["locks"])]
                lines.append("  ]}%s" % comma)
                continue
            lines.append("  %s: {" % json.dumps(point))
            rates = list(entry.items())
            lines += ["   %s: %s%s" % (json.dumps(rate), json.dumps(values), "," if n < len(rates) - 1 else "")
                      for n, (rate, values) in enumerate(rates)]
            lines.append("  }%s" % comma)
        lines.append(" }%s" % end)
    lines.append("}")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def cells(stats, keys=("50", "90", "99", "99.9", "max", "rms")):
    return " ".join("%s=%.0f" % (key, stats[key]) for key in keys if key in stats)


def report(summary):
    lines = ["Model: commit %(commit)s, dirty %(dirty)s, acq digest %(acq_digest)s, perf digest %(perf_digest)s"
             % summary["provenance"], "Command: %s" % summary["command"]]
    for point, block in summary["locks"].items():
        lines.append("")
        lines.append("Locks at Es/N0 %s dB (|omega error|, omega units)" % point)
        for rate, row in block["rates"].items():
            lines.append("  rate %s: %d frames, %d correct, %d correct locks, bound %d, beyond %d (%.2f %%) %s" % (
                rate, row["frames"], row["correct_frames"], row["locks"], row["bound"], row["beyond"],
                100 * row["beyond_share"], row["causes"]))
            lines.append("    error     %s" % cells(row["error"]))
            lines.append("    unprot.   %s" % cells(row["error_unprotected"]))
            lines.append("    protected %s" % cells(row["error_protected"]))
            lines.append("    cold 1st  %s" % cells(row["error_cold_first"]))
            lines.append("    coarse    %s" % cells(row["coarse"]))
            lines.append("    nearest   %s" % cells(row["nearest"]))
            lines.append("    nearest bin chosen %d of %d, coarse beyond the outer bins %d, "
                         "bin spread of the metric median %.4f 99 %% %.4f, bins chosen %s" % (
                             row["nearest_chosen"], row["locks"], row["coarse_outside"],
                             row["bin_spread"]["50"], row["bin_spread"]["99"], row["chosen_bins"]))
        lines.append("  by |coarse error|, all rates: locks, nearest bin chosen, coarse RMS, lock RMS")
        for band, row in block["coarse_bands"].items():
            lines.append("    %-12s %6d  %.2f  %6.0f  %6.0f" % (band, row["locks"], row["nearest_chosen"],
                                                            row["coarse_rms"], row["error_rms"]))
        false = block["false"]
        lines.append("  false locks %d in %d frames (%.2e per frame), %s, protected %d" % (
            false["locks"], false["frames"], false["per_frame"], false["kinds"], false["protected"]))
        for lock in summary["false_examples"][point]:
            lines.append("    rate %(rate)d %(kind)s offset %(offset_symbols)d symbols, omega error "
                         "%(omega_error)d, protected %(protected)d, metric %(metric).0f, code %(code)d "
                         "for %(true_code)s" % lock)
    for point, block in summary.get("reacquisition", {}).items():
        lines.append("")
        lines.append("Reacquisition at Es/N0 %s dB (ms from the clock's return)" % point)
        for rate, row in block.items():
            lines.append("  rate %s: %d carriers, none %d, over 50 ms %d, false locks ahead %d %s" % (
                rate, row["carriers"], row["none"], row["over_50ms"], row["false_before"], row["ahead"]))
            for key in ("first_header_ms", "first_decision_ms", "first_lock_ms"):
                lines.append("    %-18s %s" % (key, " ".join("%s=%.2f" % item for item in row[key].items()
                                                          if item[0] != "count")))
            lines.append("    first lock error   %s, beyond the bound %d" % (
                cells(row["first_lock_error"]), row["first_lock_beyond"]))
    for point, table in summary.get("headers", {}).items():
        lines.append("")
        lines.append("First header in the derotator at Es/N0 %s dB: handover -> error after the header" % point)
        for handover, row in table.items():
            lines.append("  %6s: %3d runs, mean %7.0f rms %6.0f largest %7.0f, above the handover %d, "
                         "above 2048 %d, slipped %d (%d above the handover)" % (
                             handover, row["runs"], row["mean"], row["rms"], row["largest"],
                             row["above_handover"], row["above_2048"], row["slipped"],
                             row["slipped_above_handover"]))
    for point, table in summary.get("whole", {}).items():
        lines.append("")
        lines.append("First headers of whole-model carriers at Es/N0 %s dB: %d carriers, %d without a lock "
                     "applied, %d first locks wrong" % (point, table["carriers"], table["not_applied"],
                                                       table["wrong"]))
        for band, row in table["bands"].items():
            lines.append("  |handover| %-11s %4d runs, after the header rms %6.0f largest %7.0f, above the "
                         "handover %d, slipped %d" % (band, row["runs"], row["rms"], row["largest"],
                                                     row["above_handover"], row["slipped"]))
    lines.append("")
    lines.append("Run time %.0f s on %d workers" % (summary["wall_seconds"], summary["jobs"]))
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def plan(args, settings):
    """The campaign's frame and cold-start streams at every Es/N0, then clock returns and headers."""
    tasks = []
    reacquisition_seeds = []
    shares = campaign.parse_shares(args.shares)
    for esn0_db in args.esn0:
        seed = args.seed * 100_000
        frames, seed = campaign.frame_tasks(args.frames, args.per_stream, shares, seed, settings,
                                            esn0_db=esn0_db)
        cold, seed = campaign.frame_tasks(2 * args.cold, 2, {0: 0.6, 1: 0.2, 2: 0.2}, seed, settings,
                                          label="cold", esn0_db=esn0_db)
        tasks += frames + cold

        # The campaign's noise streams take the next seeds, so the clock returns follow them.
        noise_count = math.ceil(args.noise_ms / (4 * campaign_noise_samples() / params.ADC_RATE * 1e3))
        _, seed = campaign.noise_tasks(noise_count, settings, seed, [[0, 0, 0, 0]], campaign_noise_samples())
        reacquisition_seeds = list(range(seed, seed + args.reacquisition))
    for esn0_db in args.esn0:
        for rate in args.rates:
            for seed in reacquisition_seeds:
                tasks.append({"kind": "reacquisition", "label": "reacquisition", "seed": seed, "rate": rate,
                              "span": args.span, "settings": settings, "esn0_db": esn0_db})
    for esn0_db in args.esn0:
        for run in range(args.whole):
            tasks.append({"kind": "whole", "label": "whole",
                          "args": (95_000 + run, esn0_db, run % len(RATES), settings)})
    for esn0_db in args.esn0:
        for handover in HEADER_RANGE:
            for run in range(args.header_runs):
                tasks.append({"kind": "header", "label": "header",
                              "args": (90_000 + run, esn0_db, handover, run % len(RATES), 0)})
    for shift in SIDE_SHIFTS:
        for run in range(args.header_runs // 2):
            tasks.append({"kind": "header", "label": "header",
                          "args": (90_000 + run, ESN0_POINTS[0], 0, run % len(RATES), shift)})
    return tasks


def campaign_noise_samples():
    return 4_000_000


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lock frequency errors of the whole model")
    parser.add_argument("--esn0", type=float, nargs="+", default=list(ESN0_POINTS))
    parser.add_argument("--frames", type=int, default=10_000)
    parser.add_argument("--per-stream", type=int, default=24)
    parser.add_argument("--shares", default="0:0.8,1:0.1,2:0.1")
    parser.add_argument("--cold", type=int, default=2000)
    parser.add_argument("--noise-ms", type=float, default=120_000.0,
                        help="the campaign's noise, which only places the clock returns' seeds")
    parser.add_argument("--reacquisition", type=int, default=400, help="clock returns per rate and Es/N0")
    parser.add_argument("--rates", type=int, nargs="+", default=RATES, help="rates of the clock returns")
    parser.add_argument("--span", type=float, default=0.049)
    parser.add_argument("--header-runs", type=int, default=100, help="first headers per handover error")
    parser.add_argument("--whole", type=int, default=600, help="single carriers through the whole model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--out", required=True)
    parser.add_argument("--data", default=DATA_FILE, help="handover file to write, empty for none")
    args = parser.parse_args(argv)

    started = time.time()
    origin = campaign.provenance()
    settings = {"sof_threshold": params.SOF_THRESHOLD_DEFAULT, "hdr_threshold": params.HEADER_THRESHOLD_DEFAULT,
                "dump_log2": params.DUMP_LOG2_DEFAULT, "bin_spacing": params.BIN_SPACING_DEFAULT}
    tasks = plan(args, settings)
    weight = {"reacquisition": 2, "frames": 1, "whole": 0, "header": 0}
    order = sorted(range(len(tasks)), key=lambda n: -weight[tasks[n]["kind"]])
    collected = [None] * len(tasks)
    with multiprocessing.Pool(args.jobs, maxtasksperchild=20) as pool:
        ordered = [tasks[n] for n in order]
        for done, (number, result) in enumerate(zip(order, pool.imap(run_task, ordered))):
            collected[number] = result
            if (done + 1) % 100 == 0:
                print("%d of %d tasks, %.0f s" % (done + 1, len(tasks), time.time() - started), flush=True)

    locks = [lock for r in collected if r["kind"] == "frames" for lock in r["locks"]]
    frames = [dict(f, esn0=r["esn0"]) for r in collected if r["kind"] == "frames" for f in r["frames"]]
    carriers = [c for r in collected if r["kind"] == "reacquisition" for c in r["carriers"]]
    headers = [r["run"] for r in collected if r["kind"] == "header"]
    whole = [r["run"] for r in collected if r["kind"] == "whole"]
    command = " ".join(["cd model && python3 -m perf.handover"] + list(sys.argv[1:] if argv is None else argv))
    command = command.replace(args.out, "<build>")
    summary = {"provenance": origin, "command": command, "jobs": args.jobs, "locks": {},
               "false_examples": {}, "reacquisition": {}}
    for esn0_db in args.esn0:
        key = esn0_key(esn0_db)
        mine = [lock for lock in locks if lock["esn0"] == esn0_db]
        summary["locks"][key] = summarize_locks(mine, [f for f in frames if f["esn0"] == esn0_db],
                                                settings["bin_spacing"])
        summary["false_examples"][key] = [lock for lock in mine if lock["kind"] != "correct"]
        group = [c for c in carriers if c["esn0"] == esn0_db]
        if group:
            summary["reacquisition"][key] = summarize_reacquisition(group)
    summary["headers"] = summarize_headers(headers) if headers else {}
    summary["whole"] = summarize_whole(whole) if whole else {}
    summary["wall_seconds"] = time.time() - started
    summary["cpu_seconds"] = sum(r.get("seconds", 0.0) for r in collected)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "handover_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "handover_records.json"), "w") as handle:
        json.dump({"locks": locks, "frames": frames, "reacquisition": carriers, "headers": headers,
                   "whole": whole}, handle)
    text = report(summary)
    with open(os.path.join(args.out, "handover_summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    if args.data:
        model = origin["commit"] + (" (dirty)" if origin["dirty"] else "")
        data = data_of(locks, frames, carriers, command, model)
        write_data(data, args.data)
        found = problems(data)
        for item in found:
            print("DATA FILE: %s" % item)
        return 1 if found else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
