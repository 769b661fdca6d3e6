# Release 1.2 checks

## Candidate b075a4c

`make release` (`flow/release.sh`) ran on a clean clone of the candidate
b075a4c with an empty build folder, from 03:39 UTC on 2026-12-24, on the
15-core machine of the project. It started the SDRAM lap and ran CI beside
it, then started `make pnr` and ran the other checks beside those two in
groups. The acquisition campaign (run 15) ran beside it on three workers.
Every check passed (`make release` printed "passed" for all eleven). The
commits after b075a4c change only documents and run records.

| Check | Result | Time |
|---|---|---|
| CI (`.ci/run`, `make test`, empty HOME) | 51 passed, 0 failed, every planted fault caught (the R30 fault failed 46 checks, the ring fault of R38 one) | 530 s |
| `make pnr`, four seeds | every seed passed: clk_dp 80.54 (committed seed 2), 89.18, 81.57 and 81.74 MHz on seeds 2, 1, 3 and 4, no hold violation, every crossing within its budget, bitstream of seed 2 packed; router1 2,273 to 2,722 s (`runs/pnr/21-release-1.2/record.md`) | 4,141 s |
| `make ooc`, nine units on two seeds | every unit meets its target on both seeds; symbol path 120.28 / 127.67 MHz, header test 112.01 / 114.47 MHz (`runs/ooc/record.md`) | 391 s |
| `make coverage` | 93.0 % of the RTL's line points, 903 of 971 | 334 s |
| `make four-state` | 75 passed, 0 failed, no control output unknown after reset | 618 s |
| `make model` | three Murphi models clean, every negative edit caught | 128 s |
| `make tb-full-rate` | 22,048 passed, 0 failed, worst decision 131.5 us, link 83.38 % of 600 Mb/s | 293 s |
| `make tb-full-mixed` | 10,968 passed, 0 failed, worst decision 66.4 us, capture at 40.016 MB/s with no overrun | 500 s |
| `make tb-full-sdram` | 70,101 passed, 0 failed: capture of one carrier at 40.00 MB/s for 16,838,656 words, more than one lap of the 32 MB buffer, replay across the wrap and the seam bit-exact, 107,971 refreshes at intervals of 12.97 us at most, worst decision 42.6 us | 6,376 s |
| `make tb-reacq-full` | 2,727 passed, 0 failed, first decision words 15.67 to 16.19 ms after the clock's return, every carrier's phase held 19.84 to 22.89 ms after it (model, `phase_held`) | 350 s |
| `make netlist-smoke` | 626 passed, 0 failed on the netlist of b075a4c (synthesis 6983c1aa65657ea8) | 3,197 s, of which 2,872 s to build and 308 s to run |

CI's top-level runs gave 463.6 us worst decision latency in the queue-load
run, 162.7 us for coinciding headers and 120.0 us in latency-k35, as in
release 1.1, irq_n 0.941 us after a stopped clock, 1,540 checks in the
capture run (`runs/capture/record.md`) and 1,175 in reset-pass.

`git diff 1c6cc93 b075a4c -- constraints rtl/io flow/pnr.sh` prints
nothing, so the LPF, the PLL settings and the place-and-route flow are
those of release 1.0.

The acquisition campaign is not a stage of `make release`. No arithmetic on
its path changed, but the signal generator's pi/2-BPSK payload did, so it
ran again beside the release run on the same clone (run 15,
`runs/model-perf/15-campaign-1.2.md`): every target met, 10,073 of 10,080
frames correct at -10 dB. The loop start campaign (run 14) ran on the model
of c35b27a, and `git diff c35b27a b075a4c -- model/acq/derotator.py
model/acq/signal.py model/acq/channelizer.py model/perf/loop_start.py
model/perf/stimulus.py` shows only the campaign's table and verdict output.
