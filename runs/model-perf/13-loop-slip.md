# Phase loop slips on plain frames at -10 dB

Commands, from `model/`, at commit 0d51f50 with the model unchanged:

    python3 -m perf.loop_slip --jobs 4 --out <build>/loop-slip
    python3 -m perf.loop_slip --part frames

The first runs all three parts in 88 s wall on 4 workers. The second gives
the per-frame table of the carrier that slipped in run 12 in about 4 s.
`perf.loop_slip` prints figures only and has no verdict. The fix
experiments at the end were made with a scratch copy of the derotator
class and are not part of the commit.

## Cause

On a plain frame the loop updates only on the 1,024 header symbols and
coasts on the payload with the frequency word f. The phase error that f
leaves at the end of the payload is seen at the next header, and the
tracking gear turns it into a frequency correction of the same sign. The
loop sees that error only modulo one turn. While the drift over the
payload stays under half a turn, the correction has the right sign. Above
half a turn the wrapped error has the wrong sign and f moves away from the
carrier. The frame-to-frame loop therefore captures a frequency error only
within

    |f error| < 2^23 / (L(k) - 1,024) omega units

which is 2,048, 1,536, 1,024 and 512 for frames of 5,120, 6,485, 9,216 and
17,408 symbols. Outside that range the loop settles near a whole number of
turns per frame (2^24 / L(k), 1,820 units at 9,216 symbols), where the
headers look locked while the payload turns through a full cycle. With
frames of one length this false lock is stable. With mixed lengths no alias
fits every frame and f wanders, which gives the slips of run 12.

The loop enters that state after a re-initialisation, from the frequency
that the acquisition header leaves. At -10 dB that error is 750 to 860
omega units RMS over 48 noise draws, against a Cramer-Rao bound of 631 for
1,024 symbols, so it is often above the capture range of the first frame.
The carrier of seed 1013 left -1,217 after its first header, and its first
frame is 9,216 symbols long (QPSK 4/9). The payload drift was 0.59 turn,
the next header met -0.374 turn instead of +0.626, and f went from -1,217
to -1,455. Lines of the per-frame table:

    frame  code  length  payload_deg  slips  start_turn  end_turn  f_error  payload_turns
        0    11    9216        122.8      1      -0.014    +0.061    -1217          -0.59
        1    11    9216        117.1      1      -0.374    -0.001    -1455          -0.71
        2    21    6485        109.6      1      -0.290    -0.002    -1648          -0.54
        3    13    9216        105.2      1      -0.465    -0.011    -2000          -0.98
        8    15    9216        101.1     14      +0.468    -0.377    -1940          -0.95
       23    23    6485        120.2      1      +0.041    +0.030    -1986          -0.65

Every frame's header ends within 0.1 turn of the carrier except frame 8,
as run 12 found, while f stays 1,217 to 2,828 units off. The carrier's
frequency error of -0.168 % of the symbol rate has no part in it. The
handover omega is exact, and seed 1021 has the same frequency error and
the same first MODCOD without a slip.

## Evidence

The following experiments were run, each on the bit-exact model with the
campaign's stimulus. The first row and the next table come from
`perf.loop_slip`. The other rows came from scratch scripts built on the
same carrier run with the frequency error, timing or noise draw set, and
those scripts are not in the commit.

| Experiment | Result |
|---|---|
| Header in the tracking gear, frequency error set, one MODCOD per carrier, +20 and -10 dB | Loses lock between 976 and 1,082 units at 9,216 symbols, 491 and 599 at 17,408, 1,944 and 2,051 at 5,120 (at +20 dB). Lost runs end at 1,813, 963 and 3,259 units, one turn per frame. -10 dB gives the same limits within the noise. |
| Seed 1013, 48 noise draws, own MODCODs | 15 of 48 lose lock. All 14 draws whose first-frame drift reached 0.5 turn lost it (two of them in 5 of 16 steady frames only), and one more at 0.42 turn in 6 of 16. The other 33 held at 3.6 to 9.1 degrees. |
| 12 plain campaign carriers | Predicted first-frame drift 0.03 to 0.36 turn on all but seed 1013 (0.53) |
| Frequency error swept from -0.2 % to +0.2 % (9 values, 24 noise draws each) | Frequency error after the header 645 to 985 RMS, 3 to 11 carriers of 24 lost, with no trend in sign or size. The 11 at +0.2 % is the largest of nine points that average 5.1. |
| Bias without noise (+60 dB), timing 0 to +-0.4 symbol | Frequency error after the header within 37 units, so no systematic offset |
| Mean of the frequency error after the header, 96 draws on 3 seeds | -36 to +181 units, within 2.1 standard errors of zero |

The loss depends on the first frame's length. The next table gives seed
1013 with 48 noise draws, its first frame replaced and its frames 1 to 15
kept, so that later long frames can also lose or regain lock.

| First frame | Capture limit | f error RMS | Over the limit | Carriers lost | Slips |
|---|---|---|---|---|---|
| 5,120 (code 1) | 2,048 | 751 | 0 | 2 | 95 |
| 6,485 (code 25) | 1,536 | 820 | 2 | 5 | 140 |
| 9,216 (code 11) | 1,024 | 788 | 10 | 15 | 383 |
| 17,408 (code 7) | 512 | 855 | 29 | 7 | 288 |

A carrier counts as lost when its steady-state payload error is above 45
degrees RMS. The 17,408-symbol first frames mostly regain lock on the
shorter frames that follow, after slips. A carrier whose first frame is short can still lose lock on a later 17,408-symbol frame while f is settling. Weighted by the campaign's draw
of plain MODCODs, about one plain acquisition in six at -10 dB loses the
phase for good. Run 12 met one in 12. Pilot frames did not slip. By the
same argument a pilot block every 1,512 symbols gives them a range of
about 5,500 units, which was not run.

## Fix

Tuning the acquisition gears does not help. Smaller integral shifts in
the late stages left more of the early stages' noise (979 to 1,632 RMS, 18
to 26 carriers lost with a 9,216-symbol first frame), and the best variant
tried, (18, 8) / (17, 8) / (16, 6) / (15, 5), gave 747 RMS and 9 carriers
lost. Its pull-in with the largest handover error was not run. Even at
the Cramer-Rao bound, about one 9,216-symbol first frame in
nine and four 17,408-symbol frames in ten start outside the capture range,
so the header of one frame holds too little frequency information for a
plain carrier at -10 dB.

More headers must be combined before the frame-to-frame loop is trusted.
A scratch derotator re-acquired the first K headers after a
re-initialisation, each from the feed-forward start, and set f to the mean
of their results before the payload. The results, same draws as above,
are given in the next table.

| Case | K = 1 (model) | K = 2 | K = 4 |
|---|---|---|---|
| 9,216-symbol first frame, carriers lost of 48 | 15 | 2 | 0 |
| 9,216-symbol first frame, slips | 383 | 63 | 26 |
| 17,408-symbol first frame, carriers lost of 48 | 7 | 3 | 1 |
| 12 plain campaign carriers, steady state | 32.4 deg, 39 slips | | 7.0 deg, 2 slips |
| Seed 1013, steady state | 109.8 deg | | 5.8 deg |
| 12 plain campaign carriers, first four frames | 44.8 deg | | 53.6 deg |

With K = 4 the frequency error of the mean is 353 to 453 RMS, and the
first four frames after an acquisition carry first-frame errors. The RTL
would need the acquisition gears on tracked headers, a sum of four
frequency words and a count of re-acquired headers per carrier, and the
rule would apply to plain frames only. The image is frozen, so neither the
model nor the RTL was changed.

## Not checked

The averaging fix was run only in a scratch copy, on these carriers at
-10 dB. Its effect on pilot carriers, at +15 and +20 dB, on the pull-in
runs with the largest handover error and on the RTL's timing was not
measured. The loss rate of one in six is an estimate from one carrier's
parameters with 48 noise draws per first-frame length. Only 5 Msym/s was
run, with locks from the truth and not from the search. The gear variants
were compared on the 9,216-symbol first frame only.
