# Payload locks at high Es/N0: energy floor and line tests

Commands, from `model/` (seed 1 unless noted):

    python3 -m perf.campaign --frames 0 --cold 0 --noise-ms 0 --reacquisition 0 \
        --high-frames 2400 --jobs 6 --out ../build/perf/high20
    python3 -m perf.campaign --cold 0 --reacquisition 0 --noise-ms 12000 --jobs 5 \
        --out ../build/perf/part

The first command was run twice, with the header test of 09b646d and with the
floor and line tests. Trace runs outside the campaign (the campaign's streams
at +20, +30 and -10 dB, 24 to 250 streams each, every window's dump powers,
eighth energies and line sum kept) found the cause. Commit 09b646d, dirty in
`model/acq/header.py`, `model/perf` and `model/tests`, and in `model/acq`
files outside this work: the generator now inserts pilot blocks, so the
streams differ from those of runs 04 and 05.

## Cause

Run 04's three locks, and all 17 locks of a 960-frame trace at +30 dB, were
windows that hold the end of a carrier: they start 100 to 330 symbols
before the end of the last frame of the stream, after which only noise
30 dB down follows. Their energy sits in the first one to three 128-symbol
eighths (0.001 to 0.08 of the mean eighth in the others). The metric is
normalized by the energy of the whole window, so with one or two dumps
carrying it, its tail is that of a chi-square of two to four degrees of
freedom, and about one such window in 25 passed 22,000. Code words did not
matter (all 32 within 0.2 % of each other when the energy was in the SOF
field).

With the pilot-bearing streams a second cause showed at +20 dB: 6 locks in
6,110 windows inside payload, nearly all in pi/2-BPSK frames. After the pi/2
rotation such payload lies on a line, and the coarse frequency of the SOF
search (any pi/2-BPSK signal gives it) aligns the bins with it. The metric
then has eight real degrees of freedom instead of sixteen, and its 0.1 %
point moves from about 17,500 (noise at -10 dB) to about 21,000. QPSK, 8PSK
and 16APSK payload stayed below 17,300.

## Fix

The decision gains two tests on the window's on-time samples, computed per
crossbar port while the lanes run (specification, Header test, Decision):
every eighth must hold E/16 (floor), and a window whose line sum C reaches
E/2 must pass four times HDR_THRESHOLD. Headers at -10 dB had at least 0.65
of the mean eighth and C at most 0.38 E. Headers with 2 C >= E (+3 dB and
up) had metrics of 245,000 or more, eleven times the threshold.

| +20 dB part, 2,400 frames        | Before          | After           |
|----------------------------------|-----------------|-----------------|
| End-of-carrier windows, locks    | 10 of 605       | 0 of 599        |
| Within 1,100 symbols of a header | 1 of 548        | 0 of 547        |
| Other payload windows            | 1 of 4,329      | 0 of 4,328      |
| All payload windows, 95 % bound  | <= 3.5e-3       | <= 5.5e-4       |
| Frames correct                   | 2,390           | 2,400           |

    before: Highest operating point, Es/N0 20.0 dB: 2390 of 2400 frames correct (99.58 %), payload windows 5482, locks 12, rate 2.19e-03, 95 % upper bound 3.54e-03
    after:  Highest operating point, Es/N0 20.0 dB: 2400 of 2400 frames correct (100.00 %), payload windows 5474, locks 0, rate 0.00e+00, 95 % upper bound 5.47e-04

## -10 dB

The second command ran the -10 dB frames of the full campaign (same seeds),
12,000 carrier-ms of noise and the +20 dB part, in 629 s on 5 workers, at
commit 9a1fb6c dirty in the files above. Every target it covers was met, and
the frame outcomes are those of run 05 one for one.

| Figure                          | Run 05 (before)            | With the tests              |
|---------------------------------|----------------------------|-----------------------------|
| Correct MODCOD, -10 dB          | 10,075 of 10,080 (99.95 %) | 10,075 of 10,080 (99.95 %)  |
| Failures                        | 1 no window, 2 rejected, 2 extra | the same                |
| Noise windows, false locks      | 0 of 30,368                | 0 of 3,152 (<= 9.5e-4)      |
| Payload windows at +20 dB       | not run                    | 0 of 5,229 (<= 5.7e-4)      |

    all       10080 frames   10075 correct  99.95 %    >= 99.90 %    missed_no_window=1 missed_rejected=2 extra_lock=2
    Highest operating point, Es/N0 20.0 dB: 2400 of 2400 frames correct (100.00 %), payload windows 5229, locks 0, rate 0.00e+00, 95 % upper bound 5.73e-04
    Noise only: 3152 windows, 0 false locks, rate 0.00e+00, 95 % upper bound 9.50e-04
    Target modcod         met
    Target false_lock     met
    Target payload_lock   met

The two extra locks are the SOF sidelobe windows of run 05. They are flat and
below the line, so the tests leave them.

## Not run or failed

The full campaign (`python3 -m perf.campaign --jobs 6`) was started once
with the fix and did not finish: the host ran out of memory after 3,314 s
and 1,525 of 1,582 tasks, one worker was killed, and the pool waited for its
task. The campaign now replaces its workers every 20 tasks. Cold starts and
reacquisition were therefore not run with the new tests, and the noise
windows were run on 12,000 carrier-ms instead of 120,000. The candidate rate
at +20 dB is 14.8 per ms and 10,527 candidates found no buffer in the 2,400
frames, with no header lost; the pool was not studied at that rate.
