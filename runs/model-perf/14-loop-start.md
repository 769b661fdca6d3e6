# Loop start on plain frames at -10 dB

Commands, from `model/`:

    python3 -m perf.loop_start --jobs 11 --runs 500 --out <build>/c1
    python3 -m perf.loop_start --jobs 10 --runs 500 --methods mean-bpsk --out <build>/c2
    python3 -m perf.loop_start --tables <summary> --methods ... --verdict ...

The first run used the model of 816da83 and took 3,100 s wall on 11
workers, with the helpers' builds and place and route sharing the machine.
It compared three loops on the same draws. The second ran the loop of the
specification, with eight headers, on the model of c35b27a. The draws are
those of the first run, so its figures sit beside the release 1.1 column
of the first. `14-loop-start/six-headers.json` and `eight-headers.json` are
the summaries and the `-tables.md` files the tables and verdicts that
`--tables` prints from them.

## Streams

Every stream type has 500 acquisitions at -10 dB, the rates 5, 2.5 and
1.25 Msym/s in turn (167, 167 and 166). Frequency error (up to 0.2 % of the
symbol rate), timing (within half a symbol), clock offset (5 ppm) and carrier
phase are drawn as in the acquisition campaign, and the handover error
uniformly up to the largest of the performance document for the rate
(2,384, 2,720, 3,391). Each acquisition runs 24 frames through the
channelizer and the derotator, with a lock from the truth on every header
except those missed. A header is missed with probability 1 %, and the lock
after it is unprotected, so it re-initialises by rule 4. The ten types are a
carrier with one plain MODCOD of each frame length throughout (drawn among
that length's plain entries), a first frame of each plain length followed by
the campaign's draw over all 35 entries, pilot entries only, and the
campaign's draw. A carrier is lost when its payload phase error over its
steady-state frames (from the eighth frame after a re-initialisation) is
above 45 degrees RMS.

## Methods compared

| Name | Loop |
|---|---|
| release | release 1.1: each re-initialisation acquires one header |
| mean | six headers averaged, no payload updates |
| mean-bpsk-6 | six headers averaged, gear 6 (14, 1) on acquired plain pi/2-BPSK frames and on every plain 17,408-symbol frame |
| mean-bpsk | as mean-bpsk-6 with eight headers, the loop of the specification |

## Result

Lost carriers, their 95 % upper bound, and steady-state payload error over
all carriers and over the carriers kept:

| Stream type | release | mean | mean-bpsk-6 | mean-bpsk |
|---|---|---|---|---|
| first-17408 | 26 (7.14 %), 22.9 / 7.5 | 0 (0.60 %), 7.1 | 0 (0.60 %), 6.9 | 0 (0.60 %), 7.9 |
| first-5120 | 12 (3.86 %), 16.7 / 7.7 | 0 (0.60 %), 7.3 | 0 (0.60 %), 7.0 | 0 (0.60 %), 8.2 |
| first-6485 | 27 (7.37 %), 25.4 / 7.7 | 0 (0.60 %), 7.3 | 0 (0.60 %), 6.9 | 0 (0.60 %), 7.9 |
| first-9216 | 42 (10.73 %), 29.9 / 8.6 | 0 (0.60 %), 7.1 | 0 (0.60 %), 6.9 | 0 (0.60 %), 8.1 |
| mixed | 12 (3.86 %), 15.2 / 7.3 | 0 (0.60 %), 7.2 | 0 (0.60 %), 6.9 | 0 (0.60 %), 8.0 |
| pilots | 5 (2.09 %), 9.8 / 6.5 | 0 (0.60 %), 6.7 | 0 (0.60 %), 6.7 | 0 (0.60 %), 7.7 |
| uniform-17408 | 247 (53.17 %), 74.1 / 9.1 | 62 (15.09 %), 37.5 | 0 (0.60 %), 7.9 | 0 (0.60 %), 7.9 |
| uniform-5120 | 13 (4.10 %), 20.0 / 6.7 | 0 (0.60 %), 6.9 | 0 (0.60 %), 6.9 | 0 (0.60 %), 7.7 |
| uniform-6485 | 25 (6.91 %), 26.8 / 6.8 | 0 (0.60 %), 7.1 | 0 (0.60 %), 7.1 | 0 (0.60 %), 8.4 |
| uniform-9216 | 109 (25.06 %), 50.9 / 7.8 | 2 (1.25 %), 10.2 | 2 (1.25 %), 10.2 | 1 (0.95 %), 10.0 |

The header mean alone removes the loss on every type except the plain
17,408-symbol frames, whose capture limit of 512 units lies within two
standard deviations of a six-header mean. Gear 6 on their pi/2-BPSK payload
removes it there. With six headers two QPSK carriers of 9,216-symbol frames
at 5 Msym/s were lost (code word 13, handover errors -2,321 and 273), an
upper bound of 1.25 %, so the specification takes eight. Eight lost one
(code word 13 at 5 Msym/s, bound 0.95 %), and every type meets the target.
Tracking slips fell from 15.2 per million symbols to 0.9 with six headers
and 0.9 with eight.

Eight headers cost steady-state error. Steady state begins at the eighth
frame after a re-initialisation, which is the first or second tracked frame
after an eight-header start, and those frames carry the residual error of
the mean until the frame-to-frame loop removes it. Over these draws, with
handover errors of up to 3,391 units and a fifth of the carriers
re-initialised in mid-stream, the steady-state error rose to 7.7 to 8.4
degrees, 10 to 24 % above release 1.1's kept carriers, against 0 to 6 %
with six headers. The loop runs of the performance document, with no
handover error, give 7.0 and 7.4 degrees on pilot and plain frames against
6.6 and 7.1 for release 1.1 on the same carriers (`perf.symbol_loop --loop`).

## Exploration before the run

Scratch runs of 32 acquisitions per type at 5 and 1.25 Msym/s, on the same
harness with the options then under trial, led to the methods above. They
are not in the commit, and their figures are indications only.

* Gear 6 at (15, 1) on 17,408-symbol frames slipped thousands of times until
  the decided error used the payload's own rotation, n mod 4 from the
  frame's symbol 0. The signal generator rotated pi/2-BPSK payload from the
  stream's first symbol, which is not the frame layout, and now rotates it
  from the frame's symbol 0.
* Gear 6 on every plain pi/2-BPSK payload raised the steady-state error of
  code words 1 and 3 from 6.5 and 7.2 to 8.0 and 8.1 degrees, so it runs on
  tracked frames of code words 5 and 7 only.
* Closing the start after one gear 6 frame lost 4 of 32 carriers of code
  word 5 at 1.25 Msym/s and 2 of 32 of code word 3, because gear 6 did not
  pull in errors of 1,400 to 2,400 units within one payload.
* Five headers lost 2 of 32 carriers of 9,216-symbol frames at 1.25 Msym/s.
  Seven and (14, 2) for gear 6 gave higher steady-state errors than six and
  (14, 1).

## Not checked

Locks came from the truth, not from the search and header test. In twelve
single-carrier runs of the whole model at -10 dB (scratch, not committed)
the header test's locks carried omega errors of up to 9,876 units, beyond
the largest handover error assumed here, and two of the twelve carriers
were lost by both loops after a first header that left -3,263 and -14,989
units. Protected false locks, which enter the mean, were not drawn. Only
-10 dB was run; +15 and +20 dB come from `perf.symbol_loop`.
