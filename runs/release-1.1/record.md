# Release 1.1 checks

## Candidate 23e9bb5

`make release` (`flow/release.sh`) ran on a clean clone of the candidate
23e9bb5 with an empty build folder, from 22:43 UTC on 2026-12-23, on the
15-core machine of the project. It started the SDRAM lap and ran CI beside
it, then started `make pnr` and ran the other checks beside those two in
groups. CI runs of other work shared the machine until about 23:00, and
every check passed (`make release` printed "passed" for all eleven). The
candidate differs from ec898e1 by the header test's reset change (review
R36), the CI time changes of `runs/ci-time/record.md`, the fix of the
planted R30 stage in `make test` (8b96345), one refactor of the case
generator whose cases regenerate byte for byte, documents and run records.

| Check | Result | Time |
|---|---|---|
| CI (`.ci/run`, `make test`, empty HOME) | 48 passed, 0 failed, the planted R30 fault caught (46 checks failed on it) | 696 s |
| `make pnr`, four seeds | every seed passed: clk_dp 85.00 (committed seed 2), 82.01, 87.76 and 83.98 MHz on seeds 2, 1, 3 and 4, no hold violation, all 16 crossings within budget, bitstream of seed 2 packed; the figures and picture of the trial of the same flow key, run 19 (`runs/pnr/19-reset-sinks/record.md`), to the digit; router1 2,002 to 2,397 s | 3,862 s |
| `make ooc`, eight units on two seeds | every unit meets its target on both seeds; the header test 117.69 / 112.63 MHz (`runs/ooc/record.md`) | 399 s |
| `make coverage` | 92.8 % of the RTL's line points, 876 of 944, 33 runs (`runs/coverage/record.md`) | 225 s |
| `make four-state` | 75 passed, 0 failed, no control output unknown after reset | 555 s |
| `make model` | three Murphi models clean, every negative edit caught | 124 s |
| `make tb-full-rate` | 22,006 passed, 0 failed, worst decision 131.5 us, link 83.38 % of 600 Mb/s (`runs/full-length/rate.md`) | 242 s |
| `make tb-full-mixed` | 10,968 passed, 0 failed, worst decision 66.4 us, capture at 40.016 MB/s with no overrun (`runs/full-length/mixed.md`) | 376 s |
| `make tb-full-sdram` | 70,101 passed, 0 failed: more than one lap of the 32 MB buffer at 40.00 MB/s, replay across the wrap and the seam bit-exact, worst decision 42.6 us (`runs/full-length/sdram.md`) | 5,405 s |
| `make tb-reacq-full` | 2,705 passed, 0 failed, worst carrier 16.19 ms (`runs/reacq/record.md`) | 308 s |
| `make netlist-smoke` | 626 passed, 0 failed on the netlist of 23e9bb5 (synthesis d03a3cec40cb40c4) | 2,856 s, of which 2,544 s to build and 295 s to run |

CI's top-level runs gave the figures of ec898e1 to the digit: 463.6 us
worst decision latency in the queue-load run, 162.7 us for coinciding
headers, 120.0 us in latency-k35, irq_n 0.941 us after a stopped clock,
3.405 us after a 1 % slow clock and 6.530 us after a 0.5 % fast one, 4 of
4 planted link errors counted, and the race-margin run's closest commit at
R - 43,096 cycles.

`git diff 1c6cc93 23e9bb5 -- constraints rtl/io flow/pnr.sh` prints
nothing, so the LPF, the PLL settings and the place-and-route flow are
those of release 1.0.

The model's acquisition campaign is not a stage of `make release`. Its
35-entry figures come from `runs/model-perf/12-modcod-35.md`, run on the
model of 69b00d5. `model/acq` of 23e9bb5 differs from it by case writers,
one new function for a carrier enabled over a span of counts and the
refactor above, none of which the campaign calls.

## Candidate ec898e1

The first candidate did not close, because `make pnr` routed one seed of
four. Its record follows as it was written at its landing. The checks that
were still running then (three seeds of `make pnr`, the SDRAM lap and the
netlist smoke run) were stopped with the machine's session and have no
result.

`make release` (`flow/release.sh`) ran on a clean clone of the candidate
ec898e1 with an empty build folder, from 17:47 UTC on 2026-12-23, on the
15-core machine of the project. It started the SDRAM lap and ran CI beside
it, then started `make pnr` and ran the other checks beside those two in
groups. A trial place and route of the same netlist on four seeds (run 18)
ran beside the release run until 18:20, so the times below are not those of
an idle machine. This record was written at 20:26 UTC, before the run
ended, for the landing of the release 1.1 work; three checks had not
finished then.

| Check | Result | Time |
|---|---|---|
| CI (`.ci/run`, `make test`, empty HOME) | FAILED: 47 passed, 1 failed. Every stage that ran passed; stage tb-pll-fault did not run (see below). Synthesis 1,303 s | 1,402 s |
| `make pnr`, four seeds | still routing at 20:34 UTC on seeds 2, 1 and 4 (router1 about 5,400 s); seed 3 finished with the trial's figures, clk_dp 84.08 MHz, clk_sdram 120.76 MHz, no hold violation line, router1 5,308 s (run 18, `runs/pnr/18-release-1.1/record.md`), where seed 3 met every clock and seeds 2, 1 and 4 were stopped at the 9,000 s limit | not finished |
| `make ooc`, eight units on two seeds | every unit meets its target on both seeds (`runs/ooc/record.md`) | 1,022 s |
| `make coverage` | 92.8 % of the RTL's line points, 874 of 942, 33 runs (`runs/coverage/record.md`) | 387 s |
| `make four-state` | 75 passed, 0 failed, no control output unknown after reset | 2,370 s |
| `make model` | three Murphi models clean, every negative edit caught | 300 s |
| `make tb-full-rate` | passed, 22,006 checks: 10,655 packets and 40 decision words bit-exact at the pins, link 83.38 % of 600 Mb/s, worst decision 131.5 us (`runs/full-length/rate.md`) | 652 s |
| `make tb-full-mixed` | passed, 10,968 checks: worst decision 66.4 us, capture of carrier 0 at 40.02 MB/s with no overrun (`runs/full-length/mixed.md`) | 683 s |
| `make tb-full-sdram` | still running at 20:26 UTC (testbench built in 464 s, case written in 548 s); at 1c6cc93 the lap took 9,270 s | not finished |
| `make tb-reacq-full` | 2,705 passed, worst carrier 16.19 ms (`runs/reacq/record.md`) | 827 s |
| `make netlist-smoke` | still building the netlist simulation at 20:26 UTC; at 1c6cc93 the build took 4,519 s and the run 697 s | not finished |

CI's top-level runs, all at NUM_CODEWORDS 35 unless the case sets it, gave
the figures of the README's Met table: 463.6 us worst decision latency in
the queue-load run (R1 load), 162.7 us for coinciding headers, 120.0 us in
latency-k35, irq_n 0.941 us after a stopped clock, 3.405 us after a 1 %
slow clock and 6.530 us after a 0.5 % fast one, 4 of 4 planted link errors
counted, the enable run bit-exact with carrier 1 enabled again at exactly
count 76,000, the pll-repeat run with irq_n after every lock fall, and the
race-margin run's closest commit at R - 43,096 cycles.

## The failed CI check

The status list of `make test` named stage tb-pll-fault, the planted R30
fault at the pins, as failed, with no output of its own: the stage never
ran. The `tb` target listed it on a line above the definition of its
variable, and make expands a prerequisite list as it reads the line, so
the list held nothing for it. The stage had passed when it was run by name.
Commit 8b96345 sets the prerequisite below the variable and changes nothing
else. CI on a clean clone of 8b96345, run beside this release run's
synthesis, place and route, four-state build and SDRAM lap, gave 48
passed, 0 failed in 1,499 s, with "tb pll-fault: caught, 46 checks failed".
Its synthesis took 1,421 s.

## Unchanged from release 1.0

`git diff 1c6cc93 ec898e1 -- constraints rtl/io flow/pnr.sh` prints
nothing, so the LPF, the PLL settings and the place-and-route flow are
those of release 1.0. The RTL differs by the kept enable copies in the core,
the register block's next-value output of the carrier enables, the reset
value and clip minimum of NUM_CODEWORDS, VERSION 0x00010002, and the
generated tables of the 35-entry MODCOD table.

## Not run

The model's acquisition campaign is not a stage of `make release`. Its
35-entry figures come from `runs/model-perf/12-modcod-35.md`, run on the
model of 69b00d5. `model/acq` of ec898e1 differs from it only by case
writers and one new function for a carrier enabled over a span of counts
(`system.run_span`), which the campaign does not call.
