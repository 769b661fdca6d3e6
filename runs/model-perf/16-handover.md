# Handover error of the whole model

Command, from `model/` at commit 776e669 with the model clean:

    python3 -m perf.handover --jobs 6 --out <build>/handover

The run took 3,303 s wall on 6 workers (17,935 s of processing in the
jobs), on a machine shared with other builds (load average 13 to 30). It
writes `model/perf/data/handover.json`, and `handover_summary.txt`, `handover_summary.json` and `handover_records.json`
(every lock, clock return and derotator run) in the output folder. The
lines quoted below come from `handover_summary.txt`. An earlier run of the
same frame streams with 25 clock returns per rate (model of b686939) gave
the same lock figures to the unit, and its file was committed as a partial
one at 3a8cbd8.

## Method

The frame streams are those of the acquisition campaign (`perf.campaign`)
on its own seeds: the 147 streams of four carriers with 24 frames at
5 Msym/s (12 and 6 at the lower rates) and the 700 cold-start streams, run
through the channelizer, the search and the header test. The same seeds run
again at -3 dB, so each point holds 10,464, 1,808 and 1,808 headers at 5,
2.5 and 1.25 Msym/s. At -10 dB the frame streams give 10,073 of 10,080
frames correct with 7 extra locks, and the cold starts 2,796 of 2,800 first
frames, as run 15 did.

Every lock is compared with the header nearest to it. It is correct when
its first symbol lies within one symbol of the header's and it names the
header's code word. Its omega error is the lock's omega (omega0 plus the
bin offset) less the carrier's frequency after the mixer, as
`symbol_loop.true_phase` turns it, in omega units wrapped to 24 bits. The
bound is `symbol_loop.worst_handover`, half a bin (2,048) plus the offset of
a 5 ppm ADC clock error at the band edge: 2,384, 2,720 and 3,391 at the
three rates. Note that the stimulus draws its 5 ppm on the symbol clock
only and draws the carrier frequency directly, so no lock error in these
runs comes from a clock offset.

Clock returns use the campaign's reacquisition harness (four carriers, 1 ms
of validation, 49 ms observed, every epoch starting at a random point of a
random frame) on the campaign's 400 seeds at each rate and Es/N0, 1,600
carriers each. First headers in the derotator use the carriers of
`perf.symbol_loop` with locks from the truth: 100 runs at each of 15
handover errors from -30,000 to +30,000, and 50 runs with the first lock
moved 32 or 64 symbols either way and no handover error. 600 single
carriers per Es/N0 ran through the whole model with the symbol path
(3 frames each, the campaign's lead) for the same figure from real locks.

## Result

The magnitude of the omega error of the correct locks was the following.

| Es/N0 | Rate, Msym/s | Locks | 50 % | 90 % | 99 % | 99.9 % | Largest | RMS | Beyond the bound |
|---|---|---|---|---|---|---|---|---|---|
| -10 dB | 5    | 10,463 | 3,762 | 9,461 | 15,405 | 21,585 | 35,932 | 5,759 | 7,009 (67.0 %) |
| -10 dB | 2.5  | 1,808  | 3,612 | 9,432 | 14,783 | 19,207 | 32,196 | 5,731 | 1,142 (63.2 %) |
| -10 dB | 1.25 | 1,808  | 3,708 | 9,314 | 15,842 | 23,048 | 33,706 | 5,851 | 971 (53.7 %) |
| -3 dB  | 5    | 10,464 | 2,543 | 6,106 | 8,471  | 10,139 | 10,950 | 3,636 | 5,536 (52.9 %) |
| -3 dB  | 2.5  | 1,808  | 2,695 | 6,080 | 8,314  | 9,260  | 9,903  | 3,702 | 895 (49.5 %) |
| -3 dB  | 1.25 | 1,808  | 2,508 | 6,060 | 8,464  | 9,460  | 9,621  | 3,595 | 641 (35.5 %) |

The error does not depend on the rate, because the header test works on
symbols, and the share beyond the bound falls with the rate only because
the bound rises. Unprotected locks, protected locks and the first locks of
cold starts have the same spread within chance (5,701, 5,800 and 5,765 RMS
at -10 dB and 5 Msym/s). The first correct lock after a clock return, which
re-initialises the loop, gives 5,847, 5,557 and 5,812 RMS at -10 dB and
3,572, 3,596 and 3,601 at -3 dB. The 99.9 % points of the two lower rates
rest on the two largest of 1,808 locks.

The loop start campaign of release 1.2 (run 14) drew its handover errors
uniformly up to the bound. Against the measurement:

| Figure | Run 14, drawn | This run, -10 dB | This run, -3 dB |
|---|---|---|---|
| Largest error, 5 / 2.5 / 1.25 Msym/s | 2,384 / 2,720 / 3,391 | 35,932 / 32,196 / 33,706 | 10,950 / 9,903 / 9,621 |
| RMS error | 1,376 / 1,570 / 1,958 | 5,759 / 5,731 / 5,851 | 3,636 / 3,702 / 3,595 |
| Locks beyond the bound | none | 54 to 67 % | 35 to 53 % |
| Protected false locks per frame | none drawn | 0 in 14,080 (95 % bound 2.1e-4) | 0 in 14,080 (2.1e-4) |
| Side-peak locks per frame | none drawn | 11 in 14,080 (7.8e-4, bound 1.3e-3) | 0 in 14,080 |

## Causes

Every correct lock beyond the bound has one of two causes, both in the
header test's bins (Specification, Lane arithmetic and Decision). Either
the bin chosen is not the one nearest the truth (wrong bin), or the coarse
estimate lies more than two spacings off, so that even the nearest bin is
beyond half a bin (coarse). No correct lock beyond the bound had the
nearest bin and a coarse estimate within reach, and no lock at a header
named a wrong code word.

| Es/N0 | Rate, Msym/s | Beyond | Wrong bin | Coarse |
|---|---|---|---|---|
| -10 dB | 5    | 7,009 | 5,217 | 1,792 |
| -10 dB | 2.5  | 1,142 | 857   | 285   |
| -10 dB | 1.25 | 971   | 701   | 270   |
| -3 dB  | 5    | 5,536 | 5,535 | 1     |
| -3 dB  | 2.5  | 895   | 895   | 0     |
| -3 dB  | 1.25 | 641   | 641   | 0     |

The bins cannot resolve their own spacing. Across one dump of 128 symbols
a frequency error of 2,048 units costs the signal 0.08 % of its metric and
6,144 units 0.72 %, while the four metrics of the decided code word differ
by a median of 3.0 % at -10 dB and 1.5 % at -3 dB (largest less smallest,
over the largest). The noise therefore picks the bin. The nearest bin was
chosen in 40 % of the locks at -10 dB, against 25 % for a random choice, and
in 41 % at -3 dB, where the outer bins lose enough to be chosen in 27 % of
the locks only and the inner two split nearly evenly. The bins were sized
to keep the header's metric across the coarse residual (Performance,
Header Test), and for that they work. As a frequency for the derotator
their omega is worse than omega0 alone at -3 dB and hardly better at
-10 dB:

    by |coarse error|, all rates: locks, nearest bin chosen, coarse RMS, lock RMS
    -10 dB  0-2048         3893  0.30    1158    4326
            2048-4096      3321  0.31    3123    4641
            4096-8192      4362  0.42    5993    5441
            8192-16384     2275  0.62   11127    7908
            16384-99999     228  0.86   20461   15175
    -3 dB   0-2048        10630  0.40    1076    3603
            2048-4096      3114  0.44    2807    3706
            4096-8192       335  0.33    4853    4124

The coarse estimate (Specification, Coarse frequency) leaves 6,375 RMS at
-10 dB (Performance, Header Test, gives 6,450) and 1,792 at -3 dB, and its
tail grows as the SOF level falls, from 3,672 RMS above an SOF level of
16,000 to 11,133 below 2,000. A protected window opened by a prediction
alone carries the omega0 of the window that made it (Specification, Buffer
release and prediction), but at -10 dB only 112 of 7,831 protected locks
did so, and the others merged with a candidate of their own. The largest
error of the run (+42,076 coarse, frame 18 of stream 400189) is the
candidate's own estimate, and the same frame gives the largest at -3 dB.

| Cause | Es/N0 | Rate | Stream, frame | Protected | Coarse error | Bin chosen / nearest (its error) | Lock error |
|---|---|---|---|---|---|---|---|
| wrong bin | -10 dB | 5    | 400039, 4  | 1 | -8,186 | 0 / 3 (-2,042) | -14,330 |
| wrong bin | -10 dB | 2.5  | 401977, 0  | 0 | +8,159 | 3 / 0 (+2,015) | +14,303 |
| wrong bin | -3 dB  | 5    | 400153, 1  | 1 | +4,806 | 3 / 0 (-1,338) | +10,950 |
| wrong bin | -3 dB  | 5    | 400073, 11 | 1 | +2,292 | 2 / 1 (+244)   | +4,340  |
| coarse    | -10 dB | 5    | 400189, 18 | 1 | +42,076 | 0 / 0 (+35,932) | +35,932 |
| coarse    | -10 dB | 1.25 | 400480, 5  | 1 | +39,850 | 0 / 0 (+33,706) | +33,706 |
| coarse    | -3 dB  | 5    | 400189, 18 | 1 | +9,012 | 0 / 0 (+2,868) | +2,868 |

Bins 0 to 3 sit at -1.5, -0.5, +0.5 and +1.5 spacings from omega0.

Side-peak locks are the only other locks. At -10 dB the frame and
cold-start streams gave 11, all unprotected, from -256 to +128 symbols of
their header in steps of 32, with omega errors of 2,009 to 128,983, because
the coarse estimate of a shifted SOF field is far off. Three were the first
lock of a cold start (-256, -32 and -32 symbols). At -3 dB there were none.

    rate 0 side_peak offset -64 symbols, omega error 128983, protected 0, metric 22668, code 4 for 11
    rate 0 side_peak offset 64 symbols, omega error 2009, protected 0, metric 22401, code 31 for 10
    rate 0 side_peak offset -32 symbols, omega error -60067, protected 0, metric 24413, code 23 for 33
    rate 1 side_peak offset -32 symbols, omega error 42451, protected 0, metric 22056, code 7 for 25
    rate 2 side_peak offset -32 symbols, omega error 40620, protected 0, metric 23646, code 15 for 15
    rate 2 side_peak offset -32 symbols, omega error -34771, protected 0, metric 22495, code 11 for 17
    rate 2 side_peak offset 128 symbols, omega error 92700, protected 0, metric 22101, code 24 for 29
    rate 0 side_peak offset -96 symbols, omega error -86144, protected 0, metric 22743, code 18 for 26
    rate 0 side_peak offset -256 symbols, omega error -45785, protected 0, metric 22620, code 0 for 23
    rate 0 side_peak offset -32 symbols, omega error 64814, protected 0, metric 23676, code 10 for 10
    rate 1 side_peak offset -32 symbols, omega error 11269, protected 0, metric 22188, code 7 for 9

After a clock return the picture differs. At -3 dB 51 of 4,800 carriers
(1.06 %, 95 % bound 1.34 %) locked on a side peak 32 to 448 symbols after a
header before their first correct lock, against 3 of 4,800 at -10 dB. In
every -3 dB case that header starts 58 to 496 symbols after the epoch start,
so its SOF peak lies before the first candidate position t = 2,048
(Specification, Threshold and peak). Only its side lobes after that
position become candidates, no open window rejects them by the overlap
rule, and at -3 dB a side lobe passes HDR_THRESHOLD. The campaign's frame
and cold-start streams place every first header at least 520 symbols after
enable, so they never meet this case. In a derotator run of one such epoch
(seed 101237, carrier 1, 5 Msym/s) the side-peak lock at symbol 708
re-initialised the loop on code word 29 (5,120 symbols), the correct lock
of the next header at symbol 5,572 fell inside that frame and was discarded
by rule 3, and the loop first ran on the true grid at symbol 10,692. In four
other cases looked at, the next correct lock re-initialised by rule 4.

No fault was found in the search or the header test. Both follow the
specification, and the errors above come from the specified bins, coarse
estimate and candidate start, so the model is unchanged.

## First header in the derotator

The acquisition gears leave about 8.5 % of the handover error at -10 dB and
9 % at -3 dB, plus noise. With locks from the truth, the frequency error
after the header (f at frame symbol 1,024 less the truth) was:

| Handover | -10 dB mean | RMS | Largest | -3 dB mean | RMS | Largest |
|---|---|---|---|---|---|---|
| -30,000 | -2,555 | 2,700 | -5,204 | -2,735 | 2,771 | -4,105 |
| -10,000 | -874   | 1,187 | -3,522 | -927   | 1,023 | -2,298 |
| 0       | -20    | 790   | -2,660 | -21    | 430   | -1,390 |
| +10,000 | 835    | 1,148 | 2,575  | 885    | 983   | 1,988  |
| +30,000 | 2,515  | 2,650 | 4,209  | 2,694  | 2,727 | 3,743  |

No run of 1,500 per Es/N0 slipped a turn within the header. A straight
line through all of them is 0.085 H with 805 RMS about it at -10 dB and
0.091 H with 431 RMS at -3 dB. The 600 whole-model carriers per Es/N0 gave
0.086 H and 711 RMS, and 0.093 H and 399 RMS, with handovers up to 20,118
and 10,236.
A header left more than its handover only where the handover was below the
noise, in 41 and 39 of the carriers with handovers below 1,500.

With the first lock moved onto a side peak the known symbols no longer
match the received header, and the loop runs away from the carrier even
with no handover error:

| Lock moved | RMS after the header | Largest | Runs that slipped |
|---|---|---|---|
| -64 symbols | 8,769 | -20,745 | 31 of 50 |
| -32 symbols | 6,321 | 16,515  | 12 of 50 |
| +32 symbols | 7,000 | 14,570  | 12 of 50 |
| +64 symbols | 9,881 | 26,827  | 17 of 50 |

Frequency error every 128 header symbols, one run of each:

    lock on the header, handover 10,000 (seed 90000):  10000 8286 6294 5420 3163 3368 2788 1579 478
    lock moved -64 symbols, handover 0 (seed 90036):   0 -111 -12161 -21977 -21542 -19737 -20479 -20846 -20745

A first header therefore leaves more frequency error than its handover in
two ways: when the handover is smaller than the noise of the gears (about
800 RMS at -10 dB), and when its lock lies on a side peak. A handover of
9,876 leaving -14,989 fits the second and not the first, because with the
lock on the header no handover up to 30,000 left more than 5,204. The
scratch runs that showed it were not kept, so their case is not known.

## Reacquisition timing

Times from the clock's return (1 ms of validation included) to symbol 0 of
the first correct header and to its decision, taken at its effect count
(window sample 2047 plus 1 ms) as the campaign takes it, were:

| Rate, Msym/s | Header median | 95 % | Largest | Decision median | 90 % | 95 % | 99 % | Largest |
|---|---|---|---|---|---|---|---|---|
| 5    | 1.92 | 3.90  | 4.58  | 3.13 | 4.25  | 5.11  | 5.66  | 5.79  |
| 2.5  | 2.70 | 7.06  | 8.16  | 4.12 | 6.23  | 8.48  | 9.30  | 9.57  |
| 1.25 | 4.20 | 11.20 | 15.31 | 6.03 | 10.26 | 13.02 | 16.76 | 17.13 |

The figures hold at -10 and -3 dB alike. In every draw the first correct
lock lies on the same header at both points, and its window moves by at
most 0.4 us (one channel sample at 1.25 Msym/s).
No carrier went beyond 50 ms. At 1.25 Msym/s and -10 dB they repeat the
campaign's figures of run 15 (median 6.0 ms, largest 17.1 ms).

## Handover file

`model/perf/data/handover.json` is written by the command above and read by
`perf.handover.load()`, which refuses a file with a missing part. Keys of
Es/N0 are "-10" and "-3", keys of rate are the rate codes "0", "1" and "2".

| Key | Content |
|---|---|
| generator, model, units | command, commit of the model, units |
| handover | omega error of every correct lock, per Es/N0 and rate |
| false_locks | per Es/N0: locks that are not correct per frame, and each with rate, offset in symbols, omega error, protected and kind |
| first_decision_ms | per Es/N0 and rate: time of every carrier's first correct decision after a clock return |
| first_header_ms | the same for symbol 0 of that header |
| reacquisition_false_locks | per Es/N0: locks ahead of the first correct one per carrier, and each as in false_locks |

## Not checked

The scratch runs with a first header leaving -14,989 were not reproduced.
No run drew an ADC clock offset, so the part of the bound that allows for
it was neither used nor tested. Only -10 and -3 dB were run. The loss of
carriers after these locks was not measured here, and the whole-model
carriers ran three frames each. Decision times are the latest that the
specification allows, not the header test's schedule. The bins' lack of
resolution is shown by the dump arithmetic and the measured spread of the
four metrics, and no run tried another spacing, dump length or a frequency
estimate over the header. The side-peak locks after a clock return were
counted and five of them followed through the derotator; how often they
delay a held phase was not measured.
