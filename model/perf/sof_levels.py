# =============================================================================
# sof_levels.py : Power level A of the SOF search at the AGC target
# =============================================================================

import argparse

import numpy as np

from acq import signal, system

from . import campaign, stimulus

QUANTILES = (0.0, 0.001, 0.01, 0.5, 0.99, 0.999, 1.0)
SETTLED = 4096                          # first four AGC blocks, skipped


def levels(kind, seed, samples):
    if kind == "noise":
        x_i, x_q, _ = signal.generate([], samples, seed)
    else:
        rng = np.random.default_rng(seed)
        carriers = [stimulus.draw_carrier(rng, 0, stimulus.CENTRES[number], 6) for number in range(4)]
        x_i, x_q, _ = stimulus.generate(carriers, seed)
    writes = campaign.register_writes([0] * 4, dict(campaign.HARNESS_SETTINGS))
    return [result.search.sof.level[SETTLED:] for result in system.run(x_i, x_q, writes)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Quantiles of A on noise and on -10 dB frames")
    parser.add_argument("--seeds", type=int, nargs="+", default=[11, 12])
    parser.add_argument("--samples", type=int, default=400000, help="ADC samples of a noise stream")
    args = parser.parse_args(argv)

    for kind in ("noise", "frames"):
        found = np.concatenate([part for seed in args.seeds for part in levels(kind, seed, args.samples)])
        values = ", ".join("%g: %d" % (q, int(np.quantile(found, q))) for q in QUANTILES)
        print("%-6s %9d positions   %s" % (kind, len(found), values))


if __name__ == "__main__":
    main()
