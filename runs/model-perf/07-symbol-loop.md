# Phase-tracking loop figures

Command, from `model/`:

    python3 -m perf.symbol_loop --jobs 6 --out /var/cache/ehime-acq/work/derotator-model/perf

Commit 09b646d with the symbol path not yet committed (`model/acq/derotator.py`,
pilots in `model/acq/signal.py`). 174 s wall, 644 CPU-s on 6 workers. The
runs are described in the performance document (Phase-Tracking Loop).

## How the gears were found

The first loop had one wide gear over the acquisition header (phase shift
17, frequency shift 12) and a tracking gear of 13 and 4, started from
phi = 0. At -10 dB the payload error was a uniform phase (about 100 deg
RMS) in every frame. Two causes were found. The wide frequency shift let
the noise move f by about 16,000 omega units RMS, far more than the
handover error it had to remove. In tracking, the frequency correction per
frame is L(k) K2 / K1 of the phase error met at the next header, which was
10 to 34 with those shifts, so the frame-to-frame loop was unstable. A
difference of 14 between the tracking shifts (15 and 1) brings that gain to
0.31 to 1.06.

Pilots of value j^(n mod 4) moved the phase by about 8 deg at every pilot
block at +10 dB. Such a block is a tone at a quarter of the symbol rate, so
an on-time sample that is tau symbols off the centre turns it by 90 tau deg
(up to 22.5 deg). The pilots were changed to +1, whose phase the real
pulse response keeps. The same carrier then tracked within 1 to 4 deg.

The feed-forward start from header symbols 0 to 63 replaced phi = 0. Four
schedules of the header gears were compared on 12 carriers of 14 frames
and 36 to 60 acquisitions each; the one kept gives the lowest first-frame
error with random handover errors at +15 dB and matches the best at -10 dB.

| Header gears (p, i) from symbol 0 / 128 / 384 / 768 | -10 dB first frame, pilots / plain | +15 dB first frame, pilots / plain | f error after header, -10 / +15 dB |
|---|---|---|---|
| 18,6 / 17,8 / 16,7 / 15,5 | 32.7 / 66.0 deg | 5.8 / 35.9 deg | 795 / 325 |
| 18,8 / 17,9 / 16,7 / 15,6 (kept) | 34.2 / 62.0 deg | 3.7 / 22.1 deg | 785 / 193 |
| 18,8 / 17,9 / 16,8 / 15,6 | 45.4 / 71.8 deg | 3.3 / 19.4 deg | 1008 / 174 |

(60 acquisitions per row and Es/N0, handover error uniform within the
largest value.)

## Figures of the kept gears

    -10 dB pilots first 42.5 (12) worst 40.2 (60) steady 6.5 (192) worst-frame 22.9
    -10 dB plain  first 43.7 (12) worst 68.7 (60) steady 7.0 (192) worst-frame 21.6
    -10 dB tracking frames 552 4732363 slips 9 restarts 24
    -10 dB pull-in runs 120 not_settled 5 settled median 192 max 846 end phase 9.2 deg end f 802
    +15 dB pilots first 2.3 (12) worst 6.0 (60) steady 0.8 (192) worst-frame 2.1
    +15 dB plain  first 9.3 (12) worst 25.3 (60) steady 1.4 (192) worst-frame 4.5
    +15 dB tracking frames 552 4835055 slips 0 restarts 24
    +15 dB pull-in runs 120 not_settled 0 end phase 1.3 deg end f 286
    hang-up 10,000 headers: 7 off by more than 0.5 rad at symbol 1023, 900 starts off

The 9 tracking slips at -10 dB all fell in one frame, the one after an
acquisition that left a large frequency error. The first-frame figures at
handover error 0 rest on 12 frames per column and vary by about 10 deg
between runs of different gears.

## Not run

The locks come from the truth, not from the search, so the search's own
timing choice and omega are not part of these figures. No phase noise, no
AGC_TARGET other than 4,096, and only one carrier per stream. The loop was
not run at 2.5 and 1.25 Msym/s in the tracking runs (the pull-in runs cover
all three rates). The tests of `model/tests/test_derotator.py` were seen to
fail with the loop correction applied one symbol early, with pilots taken as
j^(n mod 4), and with the grid moved off a packet boundary.
