# Release 1.0 checks

## Release commit 1c6cc93

`make release` (`flow/release.sh`) ran on a clean clone of the release
commit 1c6cc93 with an empty build folder, from 07:33 UTC on 2026-12-23, on
the 15-core machine of the project. It started the SDRAM lap and ran CI
beside it, then started `make pnr` and ran the other checks beside those
two in groups. A trial place and route of seeds 2 and 1 on the same netlist
ran beside the release run until 09:06, so the times below are not those of
an idle machine.

| Check | Result | Time |
|---|---|---|
| CI (`.ci/run`, `make test`, empty HOME) | 44 passed, 0 failed; synthesis 978 s | 1,060 s |
| `make pnr`, four seeds | every clock, hold and crossing met on all four seeds, clk_dp 87.28 MHz on the committed seed 2, 89.09 on seed 1, 86.85 on seed 3 and 83.40 on seed 4; bitstream packed (`runs/pnr/17-release-1.0/record.md`) | 7,516 s |
| `make ooc`, eight units on two seeds | every unit meets its target on both seeds (`runs/ooc/record.md`) | 851 s |
| `make coverage` | 92.8 % of the RTL's line points (`runs/coverage/record.md`) | 379 s |
| `make four-state` | 75 passed, 0 failed, no control output unknown after reset | 1,687 s |
| `make model` | three Murphi models clean, every negative edit caught | 289 s |
| `make tb-full-rate` | passed, 21,997 checks: 10,655 packets and 40 decision words bit-exact at the pins, link 83.38 % of 600 Mb/s, worst decision 105.9 us (`runs/full-length/rate.md`) | 563 s |
| `make tb-full-mixed` | passed, 10,959 checks: worst decision 55.9 us, capture of carrier 0 at 40.02 MB/s with no overrun (`runs/full-length/mixed.md`) | 683 s |
| `make tb-full-sdram` | passed, 70,092 checks: 16,838,656 words captured at 40.00 MB/s, replay across the wrap and the seam bit-exact, SDRAM 79.87 MB/s at the peak of 140 MB/s usable (`runs/full-length/sdram.md`) | 9,270 s |
| `make tb-reacq-full` | 2,696 passed, worst carrier 16.18 ms (`runs/reacq/record.md`) | 733 s |
| `make netlist-smoke` | 617 passed, 0 failed on the netlist of 1c6cc93 (synthesis 9f10a5d897d95983) | 5,238 s, of which 4,519 s to build and 697 s to run |

`make release` exited 0 and printed "passed" for each of the eleven
checks. CI's top-level runs gave the figures of the README's Met table:
502.0 us worst decision latency in the queue-load run, irq_n 0.941 us after
a stopped clock, 3.405 us after a 1 % slow clock and 6.530 us after a 0.5 %
fast one, and 4 of 4 planted link errors counted.

The model and the constraints are those of ccad5b0. The RTL differs by the
timing fixes named in the record of run 16, the PLL loss interrupt on every
fall (review R30), the DROPS gate for a restart in the apply step (R31),
and the symbol path's enable check (R32, simulation only).

## First candidate ccad5b0

`make release` (`flow/release.sh`) ran on a clean clone of the release
commit ccad5b0 with an empty build folder, from 02:19 UTC on 2026-12-23, on
the 15-core machine of the project. It started `make pnr` and
`make tb-full-sdram` first and ran the other checks beside them in groups.
`make tb-reacq-full` and the netlist smoke run were started by hand in the
same build folder. The machine also ran other engineering work during the
first hour, so the times below are not those of an idle machine.

### Results

| Check | Result | Time |
|---|---|---|
| CI (`.ci/run`, `make test`, empty HOME) | 44 passed, 0 failed | 1,245 s |
| `make pnr`, four seeds | FAILED: clk_dp 78.71 MHz on the committed seed 2, 74.56 on seed 1, 82.39 on seed 3 and 78.19 on seed 4; every other clock, hold and every crossing met on all four seeds; bitstream packed (`runs/pnr/16-release-1.0/record.md`) | 8,436 s |
| `make ooc`, eight units on two seeds | every unit meets its target on both seeds (`runs/ooc/record.md`) | 836 s |
| `make coverage` | 92.7 % of the RTL's line points (`runs/coverage/record.md`) | 399 s |
| `make four-state` | 75 passed, 0 failed, no control output unknown after reset | 1,505 s |
| `make model` | three Murphi models clean, every negative edit caught | 273 s |
| `make tb-full-rate` | passed, 21,997 checks: 10,655 packets and 40 decision words bit-exact at the pins, link 83.38 % of 600 Mb/s, worst decision 105.9 us (`runs/full-length/rate.md`) | 535 s |
| `make tb-full-mixed` | passed, 10,959 checks: worst decision 55.9 us, capture of carrier 0 at 40.02 MB/s with no overrun (`runs/full-length/mixed.md`) | 726 s |
| `make tb-full-sdram` | passed, 70,092 checks: 16,838,656 words captured at 40.00 MB/s, replay across the wrap and the seam bit-exact, SDRAM 79.87 MB/s at the peak of 140 MB/s usable (`runs/full-length/sdram.md`) | 9,805 s |
| `make tb-reacq-full` | 2,696 passed, worst carrier 16.18 ms (`runs/reacq/record.md`) | 554 s |
| `make netlist-smoke` | failed at ccad5b0 before building; repeated on the netlist of ccad5b0 with the testbench of 9c1fb0c: 617 passed, 0 failed | 10 s, then 5,534 s to build and 611 s to run |

### Notes

CI took 1,245 s, above its 20-minute aim, on a machine that was also
placing four seeds, running the SDRAM lap and an engineer's 33-fault run.
Its longest stage was the infrastructure unit (1,032 s), whose 33 planted
faults ran one after another; they now run four at a time (bfab9cd, test
script only). CI at e89aa29, with that change and the planted-bug stage running its four rows at once, took 1,262 s on a machine also building the netlist smoke run.

The netlist smoke run failed at ccad5b0 before it built: the netlist
wrapper found testbench references to nets that synthesis renames, in the
release-verdict and buffer-level monitors added for this release. The
monitors are now left out of the netlist build (9c1fb0c, testbench and
wrapper only), and the run was repeated on the netlist of ccad5b0 itself, where it passed
(617 passed, 0 failed).

`make release` exited with the two failures above. The place-and-route
failure is the only target of the release that the candidate missed, and
its causes and the fixes to make are in the record of run 16. A new release
candidate needs those RTL fixes and all of `make release` again.
