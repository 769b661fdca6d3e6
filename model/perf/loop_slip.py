# =============================================================================
# loop_slip.py : Frame-to-frame capture of the phase loop on plain frames
# =============================================================================

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import math
import multiprocessing

import numpy as np

from acq import channelizer, derotator, params, signal

from . import stimulus, symbol_loop

SLIPPED_SEED = 1013                     # campaign carrier that lost the phase at -10 dB
CAMPAIGN_RUNS = 24
CAMPAIGN_FRAMES = 24
NOISE_BASE = 22000
FIRST_CODES = [1, 25, 11, 7]            # plain frames of 5,120, 6,485, 9,216 and 17,408 symbols
LOST_DEGREES = 45.0
HEADER_ONLY = [(0, 15, 1)]              # acquisition header in the tracking gear
CAPTURE_CODES = [(1, 20), (11, 14), (7, 8)]
CAPTURE_ERRORS = list(range(384, 2561, 128))
CAPTURE_ESN0 = [20.0, -10.0]


def campaign_codes():
    """MODCODs of the tracking carriers, drawn as perf.symbol_loop draws them."""
    rng = np.random.default_rng(7)
    codes = {}
    for run in range(CAMPAIGN_RUNS):
        choice = symbol_loop.PILOT_CODES if run % 2 == 0 else symbol_loop.PLAIN_CODES
        codes[1000 + run] = [int(code) for code in rng.choice(choice, CAMPAIGN_FRAMES)]
    return codes


# -----------------------------------------------------------------------------
# One carrier
# -----------------------------------------------------------------------------

def run_carrier(seed, codes, esn0_db=-10.0, noise_seed=None, omega_error=0, acquisition=None):
    """Carrier of a campaign seed, with its own or another noise draw, and its frame figures."""
    rng = np.random.default_rng(seed)
    carrier = signal.Carrier(rate=0, centre=symbol_loop.CENTRE, esn0_db=esn0_db, codes=list(codes),
                             lead_symbols=600, timing=float(rng.uniform(-0.5, 0.5)),
                             frequency_error=float(rng.uniform(-0.002, 0.002)),
                             clock_ppm=float(rng.uniform(-symbol_loop.CLOCK_PPM, symbol_loop.CLOCK_PPM)),
                             phase=float(rng.uniform(0, 2 * math.pi)))
    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed if noise_seed is None else noise_seed, samples)
    config = channelizer.CarrierConfig(rate=0, ftw=signal.ftw_of(symbol_loop.CENTRE))
    stream = channelizer.channelize(x_i, x_q, config)
    locks = symbol_loop.truth_locks(carrier, truth, stream, omega_error)
    result = derotator.Derotator(stream, 0, locks, acquisition=acquisition).run()

    symbols = result.symbols
    theta = symbol_loop.true_phase(carrier, stream.tag[symbols.sample], channelizer.CHANNEL_DELAY[0])
    error = theta - symbols.phase / 2.0 ** params.PHASE_BITS
    error = (error + 0.5) % 1.0 - 0.5
    rows = symbol_loop.frame_figures(result, error)

    # Frequency and phase left at the end of every header
    true_omega = carrier.frequency_error * (1 << params.FREQ_BITS)
    spans = symbol_loop.frames_of(result)
    for row in rows:
        span = spans[row["frame"]][1]
        last = span.start + int(np.searchsorted(symbols.frame_symbol[span], params.HEADER_SYMBOLS - 1))
        length = derotator.FRAME_LENGTHS[row["code"]]
        row["length"] = length
        row["rms_deg"] = symbol_loop.degrees(row["payload_ms"])
        row["start_error"] = float(error[span.start])
        row["end_error"] = float(error[last])
        row["frequency_error"] = float(symbols.frequency[last] / 2.0 ** params.PHASE_FRACTION - true_omega)
        payload = length - params.HEADER_SYMBOLS
        row["payload_turns"] = row["frequency_error"] * payload / 2.0 ** params.FREQ_BITS
    return carrier, rows


def steady_degrees(rows):
    late = [row["payload_ms"] for row in rows if row["since_restart"] >= symbol_loop.SETTLE_FRAMES]
    return symbol_loop.degrees(np.mean(late)) if late else None


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def frames_job(args):
    seed, codes = args
    carrier, rows = run_carrier(seed, codes)
    return {"seed": seed, "frequency_error": carrier.frequency_error, "rows": rows}


def capture_job(args):
    """Header without frequency learning and a chosen frequency error, one MODCOD throughout."""
    esn0_db, code, frames, omega_error = args
    carrier, rows = run_carrier(SLIPPED_SEED, [code] * frames, esn0_db, omega_error=omega_error,
                                acquisition=HEADER_ONLY)
    late = rows[len(rows) // 2:]
    return {"esn0_db": esn0_db, "code": code, "omega_error": omega_error,
            "first_error": rows[0]["frequency_error"], "next_start": rows[1]["start_error"],
            "slips": sum(row["slips"] for row in rows[1:]),
            "late_rms_deg": symbol_loop.degrees(np.mean([row["payload_ms"] for row in late])),
            "last_error": rows[-1]["frequency_error"]}


def noise_job(args):
    """Carrier of the slipped seed with another noise draw and another first frame."""
    first, noise_seed, codes = args
    carrier, rows = run_carrier(SLIPPED_SEED, [first] + codes, noise_seed=noise_seed)
    return {"first": first, "noise_seed": noise_seed, "frequency_error": rows[0]["frequency_error"],
            "payload_turns": rows[0]["payload_turns"] + rows[0]["end_error"],
            "slips": sum(row["slips"] for row in rows[1:]), "steady_deg": steady_degrees(rows)}


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def report_frames(result):
    print("Carrier %d, frequency error %+.4f %% of the symbol rate, -10 dB" % (
        result["seed"], 100 * result["frequency_error"]))
    print("frame  code  length  payload_deg  slips  start_turn  end_turn  f_error  payload_turns")
    for row in result["rows"]:
        print("%5d  %4d  %6d  %11.1f  %5d  %+10.3f  %+8.3f  %+7.0f  %+13.2f" % (
            row["frame"], row["code"], row["length"], row["rms_deg"], row["slips"], row["start_error"],
            row["end_error"], row["frequency_error"], row["payload_turns"]))


def report_capture(results):
    print("Capture with the header in the tracking gear, seed %d" % SLIPPED_SEED)
    print("es_n0  code  length  limit  held_max  lost_min  alias_error  turn_per_frame")
    for esn0_db in CAPTURE_ESN0:
        for code, _ in CAPTURE_CODES:
            rows = [row for row in results if row["esn0_db"] == esn0_db and row["code"] == code]
            held = [abs(row["first_error"]) for row in rows if row["late_rms_deg"] < LOST_DEGREES]
            lost = [row for row in rows if row["late_rms_deg"] >= LOST_DEGREES]
            length = derotator.FRAME_LENGTHS[code]
            limit = 2.0 ** (params.FREQ_BITS - 1) / (length - params.HEADER_SYMBOLS)
            lost_min = min(lost, key=lambda row: abs(row["first_error"])) if lost else None
            print("%+5.0f  %4d  %6d  %5.0f  %8.0f  %8s  %11s  %14.0f" % (
                esn0_db, code, length, limit, max(held) if held else float("nan"),
                "%.0f" % abs(lost_min["first_error"]) if lost_min else "none",
                "%+.0f" % lost_min["last_error"] if lost_min else "-", 2.0 ** params.FREQ_BITS / length))


def report_noise(results, draws):
    print("Noise draws of seed %d at -10 dB, %d per first frame" % (SLIPPED_SEED, draws))
    print("first  length  f_error_rms  over_limit  lost  slips")
    for first in FIRST_CODES:
        rows = [row for row in results if row["first"] == first]
        error = np.array([row["frequency_error"] for row in rows])
        print("%5d  %6d  %11.0f  %10d  %4d  %5d" % (
            first, derotator.FRAME_LENGTHS[first], math.sqrt(np.mean(error ** 2)),
            sum(abs(row["payload_turns"]) > 0.5 for row in rows),
            sum(row["steady_deg"] > LOST_DEGREES for row in rows), sum(row["slips"] for row in rows)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Frame-to-frame capture of the phase loop")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--part", choices=["frames", "capture", "noise", "all"], default="all")
    parser.add_argument("--draws", type=int, default=48)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)
    figures = {}
    codes = campaign_codes()[SLIPPED_SEED]

    with multiprocessing.Pool(args.jobs) as pool:
        if args.part in ("frames", "all"):
            figures["frames"] = frames_job((SLIPPED_SEED, codes))
            report_frames(figures["frames"])

        if args.part in ("capture", "all"):
            jobs = [(esn0_db, code, frames, sign * error) for esn0_db in CAPTURE_ESN0
                    for code, frames in CAPTURE_CODES for error in CAPTURE_ERRORS for sign in (1, -1)]
            figures["capture"] = pool.map(capture_job, jobs)
            report_capture(figures["capture"])

        # Later frames as on the slipped carrier, after a first frame of each length
        if args.part in ("noise", "all"):
            jobs = [(first, NOISE_BASE + draw, codes[1:16]) for first in FIRST_CODES
                    for draw in range(args.draws)]
            figures["noise"] = pool.map(noise_job, jobs)
            report_noise(figures["noise"], args.draws)

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "loop_slip.json"), "w") as handle:
            json.dump(figures, handle)
            handle.write("\n")


if __name__ == "__main__":
    main()
