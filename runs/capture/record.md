# Plain carrier at -10 dB beyond release 1.1's capture

The top-level run `capture` (case `top_low_snr_capture`, written by
`model/acq/cases.py`) carries one QPSK carrier at 5 Msym/s and -10 dB
(frequency error -0.095 % of the symbol rate, timing 0.2 symbol, +3 ppm)
with ten plain 9,216-symbol frames (code words 9, 11, 13 and 15). The
locks come from the image's own search and header test, which decided all
ten headers correctly. The case's first header leaves -1,115 omega units
of frequency error, beyond the 1,024 units that a 9,216-symbol frame
captures.

## Result

`make test` on the content of b075a4c ran it in 119 s with 1,540 checks
passed and 0 failed: every decision word and symbol packet bit-exact at
the pins against the model, with the loop start of this release. The
release run's CI repeats it.

The model's payload phase error per frame, RMS in degrees, from the case's
`meta.json` (`loop_capture`, the same locks and stream run through both
loops):

| Frame | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| Release 1.2 | 119.8 | 87.2 | 84.4 | 54.0 | 52.2 | 36.6 | 14.3 | 10.3 | 4.4 |
| Release 1.1 | 119.8 | 117.2 | 114.0 | 112.2 | 110.8 | 110.8 | 110.1 | 110.2 | 110.2 |

Release 1.1's loop settles a whole turn per frame off and loses the carrier
for good. The loop start averages headers 0 to 7, and frame 8, the first in
steady state, is held at 4.4 degrees. Frame 9 is not complete in the case.

## Not checked

The case was chosen among 24 draws of frequency error and noise of the
same carrier plan for a first header beyond the limit with release 1.1
lost (scratch search, not committed). In twelve such draws of an eleven-frame
plan, two carriers whose first headers left -3,263 and -14,989 units
(lock omega errors of the header test up to 9,876 units) were lost by both
loops. The release 1.1 figures come from the model only: the RTL of release
1.1 was not run on this case.
