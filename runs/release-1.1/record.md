# Release 1.1 checks

## Candidate ec898e1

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
