# Acquisition campaign at 35 MODCOD entries

Commands, from `model/`. The run used the model and campaign of commit
69b00d5 (model clean), the first with the 35-entry table. The verdicts were
computed afterwards from the run's files by the campaign of e51d90b:

    python3 -m perf.campaign --jobs 6 --out <build>/model-perf
    python3 -m perf.campaign --rescore --out <build>/model-perf

The run took 3,260 s wall and 19,518 CPU-s on 6 workers, on a machine whose
load stood between 9 and 27 during the run, against 3,540 s and 14,323 CPU-s
on 8 workers for run 11. The summary is `12-modcod-35-summary.txt`, the
output of `--rescore`, which repeats the run's own summary with the verdict
lines added.

## Change

The MODCOD table grew from 32 to 35 entries (32APSK 3/4, 4/5 and 5/6 on code
words 32 to 34), and NUM_CODEWORDS now resets to 35. The campaign draws
every frame's MODCOD uniformly over `params.CODE_WORDS` entries, takes frame
lengths and modulations from the table, and leaves NUM_CODEWORDS at its
default, so it runs at 35 entries without a change to its stimulus. In this
run 842 of the 10,080 frames at -10 dB carry code words 32 to 34 (289, 285
and 268), with payload from the generator's 32APSK constellation, and every
window was tested against 35 code words. The seeds are those of run 11. A
code word draw now has 35 outcomes, so every stream with frames differs from
run 11. The noise-only streams draw no code word and are the same, with the
same windows.

The campaign now judges every target in code, and a target whose part of
the run is missing, ran at another Es/N0 or holds fewer trials than its bar
fails. The cold-start first frames had no verdict before. No document gives
them a figure of their own. Every frame of a stream is scored, the first one
included (Performance, Conditions), and the 99 % MODCOD bar holds for all of
them, so the first frames are judged against 99 % on their own. A sixth
verdict checks that all 35 code words were drawn and that the model's
header test ran at NUM_CODEWORDS 35.

The requirement reads that the model "shows at least 99 %" correct
decisions over 10,000 frames. That fixes a sample and a share of it to
reach, so the verdict takes the measured rate over at least 10,000 frames,
and the 95 % lower bound is printed beside it. Judged on the lower bound,
10,080 frames would need 9,996 correct (99.17 %) instead of 9,980, which is
a stricter bar than the one written. Here both are above 99 %. The lock bars
give no sample, so they stay judged on the 95 % upper bound.

## Figures

Lines of the summary:

    all       10080 frames   10074 correct  99.94 %    >= 99.88 %    extra_lock=6
    by modulation: pi/2-BPSK 0-7 2439 of 2439, QPSK 8-17 2927 of 2930, 8PSK 18-25 2177 of 2179, 16APSK 26-31 1690 of 1690, 32APSK 32-34 841 of 842
    Target modcod         met    10074 of 10080 correct, 99.94 %, 95 % lower bound 99.88 % (bar: measured rate >= 99.00 % over >= 10000 frames at -10.0 dB)
    Target code_words     met    35 drawn, 0 missing, 0 beyond the table, NUM_CODEWORDS 35 (bar: all 35 code words drawn, NUM_CODEWORDS 35)
    Target false_lock     met    0 locks in 32744 windows, 95 % upper bound 9.15e-05 (bar: 95 % upper bound < 1e-03 per window)
    Target payload_lock   met    0 locks in 5155 windows, 95 % upper bound 5.81e-04 (bar: 95 % upper bound < 1e-03 per window)
    Target reacquisition  met    0 of 1600 carriers over the limit, slowest 17.1 ms (bar: no carrier over 50 ms, >= 1600 carriers)
    Target cold_start     met    2796 of 2800 correct, 99.86 %, 95 % lower bound 99.67 % (bar: measured rate >= 99.00 % over >= 2800 first frames)

The table sets the 35-entry figures beside those of run 11 at 32 entries.

| Target | Bar | Run 11, 32 entries (4e58d31) | Run 12, 35 entries (69b00d5) | Verdict |
|---|---|---|---|---|
| Correct MODCOD at -10 dB | measured rate >= 99 % over >= 10,000 frames | 10,075 of 10,080 (99.95 %, >= 99.90 %) | 10,074 of 10,080 (99.94 %, >= 99.88 %) | met |
| Same, code words 32 to 34 | part of the row above | not drawn | 841 of 842 (99.88 %, >= 99.44 %) | |
| Code words drawn, NUM_CODEWORDS | all 35, 35 | 32, 32 | 35, 35 | met |
| False locks in noise-only windows | 95 % upper bound under 1 per 1,000 | 0 of 32,744 (<= 9.2e-5) | 0 of 32,744 (<= 9.2e-5) | met |
| Payload locks at +20 dB | 95 % upper bound under 1 per 1,000 | 0 of 5,543 (<= 5.4e-4) | 0 of 5,155 (<= 5.8e-4) | met |
| Reacquisition, worst carrier | none over 50 ms, >= 1,600 carriers | 17.1 ms, none of 1,600 | 17.1 ms, none of 1,600 | met |
| Cold-start first frames correct | measured rate >= 99 % over >= 2,800 | 2,797 of 2,800 (99.89 %, >= 99.72 %), no verdict | 2,796 of 2,800 (99.86 %, >= 99.67 %) | met |
| False candidates per ms at 5 Msym/s | at most 0.5 (Performance, Buffer Pool) | 0.296 | 0.296 | no verdict |

Every target is met at 35 entries.

## Differences

All six failures at -10 dB are second locks. Each came from an SOF sidelobe
window one to four segments (32 to 128 symbols) from its header, whose SOF
level was 0.25 to 0.35 of the header's, so the overlap rule kept it, and
whose metric passed HDR_THRESHOLD by 0.2 % to 7 % (22,053 to 23,630). The
code words of those locks were 4, 7, 11, 22, 23 and 31, none of them a new
entry, and one of the six headers was a 32APSK frame. Run 11 had two such
locks and three headers rejected below HDR_THRESHOLD. This time every header
had a window at its true position, none was rejected, no window at a header
chose a wrong code word, and the smallest margin of the true code word over
the best wrong one was 3,268 over the 12,880 scored headers (10,080 frames
and 2,800 first frames).

The rise from two second locks to six is within chance. Given eight in the
two runs, six or more in one of them has a one-sided probability of 0.14.
The new entries add three hypotheses to the 32 of each window, so the best
metric of a sidelobe or noise window, the largest over more code words, is
a little higher. The noise windows show it on the same streams: the median
of their best metric rose from 11,070 to 11,130 and the smallest from 3,355
to 4,223, while the largest stayed at 20,450, 0.32 dB below the threshold.
The stray windows at -10 dB reached 23,630 at most, against 23,130 in run 11.

Of the 2,800 cold starts, three failed by a second lock and one had an SOF
level of 973 at its header, below SOF_THRESHOLD, so no window opened. The
campaign keeps no window records of the cold starts, so where the three
second locks fell was not seen. At +20 dB all 2,400 frames were correct, 204 of them 32APSK, the
candidate rate was 12.97 per ms against 12.70, and no payload window locked.

## Symbol loop

The loop campaign ran after the acquisition run, from the same commit:

    python3 -m perf.symbol_loop --jobs 6 --out <build>/model-perf

It took 116 s and reported no degradation from one Es/N0 to the next. Its
draw of MODCODs now picks from 18 pilot and 17 plain entries, so its carriers
carry different frames from run 10, with the same seeds, timing, clock and
frequency errors. The table gives the payload phase error RMS in degrees,
pilot and plain frames.

| Figure | Run 10, -10 dB | Run 12, -10 dB | Run 10, +20 dB | Run 12, +20 dB |
|---|---|---|---|---|
| Steady state, pilots / plain | 6.52 / 7.01 | 6.64 / 32.41 | 0.64 / 1.29 | 0.63 / 1.26 |
| Worst steady-state frame | 22.91 / 21.57 | 16.73 / 123.02 | 1.96 / 5.23 | 2.00 / 5.90 |
| First frame, handover error 0 | 42.5 / 43.7 | 26.5 / 58.5 | 1.3 / 8.7 | 1.3 / 6.6 |
| First frame, largest handover | 40.2 / 68.7 | 38.3 / 64.2 | 5.3 / 26.8 | 5.5 / 28.6 |
| Headers not settled, acquisition slips | 5 of 120, 15 | 2 of 120, 14 | 0 of 120, 0 | 0 of 120, 0 |
| Tracking slips | 9 | 39 | 0 | 0 |

The +15 and +20 dB figures are close to run 10. At -10 dB one plain carrier
of the 24 (seed 1013, frequency error -0.168 % of the symbol rate) lost the
phase in every frame, 98 to 123 degrees RMS with one or more slips in 22 of
its 24 frames and all 39 tracking slips, while the mean error over the last
128 symbols of the header stayed within 0.1 turn in 23 of the 24. The other 11 plain carriers gave 7.1 degrees in steady
state (176 frames), as in run 10. That carrier holds no frame of the new
entries, and the derotator of d08016d (32 entries) gave the same 109.8
degrees and 40 slips on the same frames, so the new draw found an existing
weakness of the loop at -10 dB rather than one made by the table. The loop
campaign's own check compares Es/N0 points only, so it passed. The cause
was not analysed, and the performance document keeps the loop tables of
run 10.

## Verdicts seen to fail

`model/tests/test_campaign_verdicts.py` plants a bad input into a passing
summary for each target, and each fails its own target and no other (Test
Plan, Acquisition campaign verdicts). A short run of the final campaign
failed five targets for too few trials although every frame in it was
correct, and exited with status 1:

    python3 -m perf.campaign --jobs 6 --frames 96 --cold 20 --noise-ms 400 --reacquisition 4 --high-frames 96 --out <build>/tiny

    Target modcod         MISSED 168 of 168 correct, 100.00 %, 95 % lower bound 98.23 % (bar: measured rate >= 99.00 % over >= 10000 frames at -10.0 dB)
    Target code_words     met    35 drawn, 0 missing, 0 beyond the table, NUM_CODEWORDS 35 (bar: all 35 code words drawn, NUM_CODEWORDS 35)
    Target false_lock     MISSED 0 locks in 125 windows, 95 % upper bound 2.37e-02 (bar: 95 % upper bound < 1e-03 per window)
    Target payload_lock   MISSED 0 locks in 390 windows, 95 % upper bound 7.65e-03 (bar: 95 % upper bound < 1e-03 per window)
    Target reacquisition  MISSED 0 of 16 carriers over the limit, slowest 17.1 ms (bar: no carrier over 50 ms, >= 1600 carriers)
    Target cold_start     MISSED 28 of 28 correct, 100.00 %, 95 % lower bound 89.85 % (bar: measured rate >= 99.00 % over >= 2800 first frames)

`--smoke` still passes (8 of 8 frames, no false lock). The model's pytest
gave 109 passed and 1 failed: `test_cases_regenerate_identically` fails
because the cases in `tests/cases` were written at 32 code words and are not
yet regenerated at the new default. The header test's new check of its
35-word default failed, as it should, with NUM_CODEWORDS defaulting to 32
in a copy of the model.

## Not checked

The full-size run was made with the campaign of 69b00d5, and its verdicts
were computed by `--rescore` at e51d90b. Between the two commits the
campaign changed only in its summary and verdicts, so the stimulus and the
scoring are the same, but the final campaign was not run end to end at full
size. The RTL was not run on these streams. The false-candidate limit of the
buffer pool is printed without a verdict. The count of headers that met the
doubled SOF threshold, quoted in the performance document, was not
recounted.
