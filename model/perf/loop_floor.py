# =============================================================================
# loop_floor.py : Steady-state loop error against Es/N0 and timing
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

DRAWN = None
SWEEP = [(esn0_db, timing, ppm) for timing, ppm in ((DRAWN, DRAWN), (0.0, 0.0))
         for esn0_db in (15.0, 20.0, 30.0, 60.0)]
OFFSETS = [(60.0, timing, ppm) for timing, ppm in ((0.05, 0.0), (0.125, 0.0), (0.25, 0.0), (DRAWN, 0.0),
                                                     (0.0, DRAWN))]


def carrier_job(args):
    """Steady-state frames of one carrier, timing and clock offset drawn or fixed."""
    seed, codes, esn0_db, timing, ppm = args
    rng = np.random.default_rng(seed)
    drawn_timing = float(rng.uniform(-0.5, 0.5))
    frequency_error = float(rng.uniform(-0.002, 0.002))
    drawn_ppm = float(rng.uniform(-symbol_loop.CLOCK_PPM, symbol_loop.CLOCK_PPM))
    phase = float(rng.uniform(0, 2 * math.pi))
    carrier = signal.Carrier(rate=0, centre=symbol_loop.CENTRE, esn0_db=esn0_db, codes=list(codes),
                             lead_symbols=600, frequency_error=frequency_error, phase=phase,
                             timing=drawn_timing if timing is DRAWN else timing,
                             clock_ppm=drawn_ppm if ppm is DRAWN else ppm)

    samples = stimulus.carrier_samples(carrier, tail=params.SYMBOL_DELAY // 2 + 200)
    x_i, x_q, truth = stimulus.generate([carrier], seed, samples)
    config = channelizer.CarrierConfig(rate=0, ftw=signal.ftw_of(symbol_loop.CENTRE))
    stream = channelizer.channelize(x_i, x_q, config)
    locks = symbol_loop.truth_locks(carrier, truth, stream, 0)
    result = derotator.Derotator(stream, 0, locks).run()

    delay = channelizer.CHANNEL_DELAY[0]
    theta = symbol_loop.true_phase(carrier, stream.tag[result.symbols.sample], delay)
    error = theta - result.symbols.phase / 2.0 ** params.PHASE_BITS
    error = (error + 0.5) % 1.0 - 0.5
    rows = symbol_loop.frame_figures(result, error)
    return [row for row in rows if row["since_restart"] >= symbol_loop.SETTLE_FRAMES]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Steady-state loop error against Es/N0 and timing")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--carriers", type=int, default=12)
    parser.add_argument("--frames", type=int, default=16)
    parser.add_argument("--out", default=None)
    args = parser.parse_args(argv)

    # Same carriers and MODCODs in every case
    rng = np.random.default_rng(11)
    draws = []
    for number in range(args.carriers):
        choice = symbol_loop.PILOT_CODES if number % 2 == 0 else symbol_loop.PLAIN_CODES
        draws.append((1000 + number, [int(code) for code in rng.choice(choice, args.frames)]))
    cases = SWEEP + OFFSETS
    jobs = [(seed, codes) + case for case in cases for seed, codes in draws]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(carrier_job, jobs)

    table = []
    for index, (esn0_db, timing, ppm) in enumerate(cases):
        rows = [row for result in results[index * len(draws):(index + 1) * len(draws)] for row in result]
        line = {"esn0_db": esn0_db, "timing": "drawn" if timing is DRAWN else timing,
                "clock_ppm": "drawn" if ppm is DRAWN else ppm}
        for pilots, name in ((1, "pilots"), (0, "plain")):
            chosen = [row for row in rows if row["pilots"] == pilots]
            line[name] = {"frames": len(chosen),
                          "steady_rms_deg": symbol_loop.degrees(np.mean([row["payload_ms"] for row in chosen])),
                          "worst_frame_deg": symbol_loop.degrees(max(row["payload_ms"] for row in chosen)),
                          "header_end_rms_deg": symbol_loop.degrees(np.mean([row["header_end_mean"] ** 2
                                                                             for row in chosen]))}
        table.append(line)
        print("%+5.0f dB  timing %-6s ppm %-6s  pilots %5.2f (worst %5.2f)  plain %5.2f (worst %5.2f)" % (
            esn0_db, line["timing"], line["clock_ppm"], line["pilots"]["steady_rms_deg"],
            line["pilots"]["worst_frame_deg"], line["plain"]["steady_rms_deg"], line["plain"]["worst_frame_deg"]))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "loop_floor.json"), "w") as handle:
            json.dump(table, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
