# Commit distance to the buffer release at the queue load

`make tb-race-margin` with the testbench, case and Makefile of commit 1a156e9 (run
`race-margin`, case `top_race_margin`, `+release_margin_min=16000
+release_margin_max=46000 +seed=37`), in CI's set of top-level runs. The
simulation took 44 s on one core of a shared machine, beside two other
runs, after a testbench build of 199 s.

## Case

The queue-load construction at K = 36: three 5 Msym/s carriers whose first
header predicts the second while five SOF decoys take the other buffers, and
a 1.25 Msym/s header with code word 34 that ends at count 66,079. The model
puts 19 of 24 buffers busy and 14 windows queued ahead of the slow one when
it completes, and its lane schedule estimate gives that window the smallest
margin, 21,232 ADC counts (42,464 cycles), before its effect count.

## Result

    release margin: 22 releases at the effect count after a commit, 0 without, 9 orphans
      carrier 3 buffer 0 committed in cycle R - 43096
      carrier 2 buffer 5 committed in cycle R - 44749
      carrier 1 buffer 5 committed in cycle R - 47788
      carrier 0 buffer 5 committed in cycle R - 49805
    worst decision latency 463.6 us
    575 passed, 0 failed

Every decision word and symbol packet was bit-exact, and LATE_DECISIONS and
each carrier's LATE read 0 over SPI, as the model counts.

## Cause and fix

The first version of the monitor took the distance at every release. The
case ends with the ADC clock stopped, and the nine windows still queued at
the clock fault are released as orphans once their decisions arrive, a few
cycles after the commit. The run failed its own lower bound:

    FAIL closest commit R - 4, the header test bound is R - 16000

An orphan's verdict comes in its release cycle, so the monitor now pairs
each release with its verdict and leaves those out.

| Monitor | Releases measured | Closest commit | Outcome |
|---|---|---|---|
| every release | 31 | R - 4 (orphan) | 1 failed |
| releases at the effect count | 22, 9 orphans left out | R - 43,096 | passed |

## Planted bounds

`+release_margin_max=16000` failed with "the run must reach R - 16000", and
`+release_margin_min=50000` with "the header test bound is R - 50000", one
failed check each, on the testbench of 0cac3ea. Both bounds given to the
clock-stop case, whose windows are all released as orphans at the stop,
failed with "no committed decision reached its release". The netlist build,
which leaves the monitor out, was checked with a Verilator lint of the RTL
under NETLIST_SIM only, not run.

## Other top-level runs

All 31 runs of `make tb` were run with the testbench of 1a156e9, three at a
time, in 437 s. 29 passed. Two failed, with the same checks on a build of
69b00d5 without this change, so neither comes from it:

    clock-stop  FAIL carrier 0 LOCKS 3 and REJECTS 1, the model has 3 and 4  (and carriers 1 to 3)
    reset-dp    FAIL write issued -120 ns from lock:     executed, reported dropped  (and -75 ns)

The clock-stop case is one of those not yet written again at the default
of K = 35.
