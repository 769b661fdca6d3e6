# Symbol loop at +20 dB

Commands, from `model/`, with the campaign of commit 93e1921 (model unchanged
since d4c0fe3):

    python3 -m perf.symbol_loop --jobs 6 --out <build>/model-perf
    python3 -m perf.loop_floor --jobs 6 --out <build>/loop-floor

The loop campaign took 282 s wall and 772 CPU-s on 6 workers, and the
floor runs took 128 s wall and 401 CPU-s, both on a machine shared with other
runs. The acquisition campaign was not run for this record, because its
figures do not depend on the loop.

## First reading

The first +20 dB run added the point to the old campaign, which drew new
MODCODs for every Es/N0. Three figures came out worse than at +15 dB: plain
first frames after the largest handover error (25.3 to 33.0 deg), plain
first frames with no handover error (9.3 to 11.5 deg) and the worst plain
steady-state frame (4.5 to 6.1 deg). None of them was the loop. The error of
a plain first frame grows along the payload from the frequency left after
the header (286 and 288 omega units RMS at +15 and +20 dB), and the +20 dB
draw held longer frames: 9,512 symbols on average against 8,442. The
frequency error and the frame lengths predict 24.9 and 32.4 deg, against the
25.3 and 33.0 measured. The campaign now draws the carriers and MODCODs once
and runs them at every Es/N0, and it fails when a steady-state RMS figure
rises by more than 10 %, or a slip or pull-in failure count rises, from one
Es/N0 to the next. The -10 dB figures are unchanged by this, and the +15 dB
figures moved by the new draw.

## Figures

Lines of the run:

    -10 dB pilots first 42.5 (12) worst 40.2 (60) steady 6.52 (192) worst-frame 22.91
    -10 dB plain  first 43.7 (12) worst 68.7 (60) steady 7.01 (192) worst-frame 21.57
    -10 dB pull-in runs 120 not_settled 5 settled median 192 max 846 end phase 9.21 deg end f 802 slips 15
    +15 dB pilots first 1.7 (12) worst 5.6 (60) steady 0.82 (192) worst-frame 2.60
    +15 dB plain  first 10.6 (12) worst 28.1 (60) steady 1.42 (192) worst-frame 5.47
    +15 dB pull-in runs 120 not_settled 0 settled median 63 max 63 end phase 1.37 deg end f 280 slips 0
    +20 dB pilots first 1.3 (12) worst 5.3 (60) steady 0.64 (192) worst-frame 1.96
    +20 dB plain  first 8.7 (12) worst 26.8 (60) steady 1.29 (192) worst-frame 5.23
    +20 dB pull-in runs 120 not_settled 0 settled median 63 max 63 end phase 1.30 deg end f 274 slips 0
    tracking slips: 9 at -10 dB, 0 at +15 dB, 0 at +20 dB, each in 4,732,363 symbols
    hang-up 10000 headers: 7 off at symbol 1023, 900 starts off
    degradations []

The table compares run 09, the first reading and this run (payload phase
error RMS in degrees, pilot and plain frames).

| Figure | Run 09, +15 dB | First reading, +20 dB | Run 10, +15 dB | Run 10, +20 dB |
|---|---|---|---|---|
| Steady state, pilots / plain | 0.85 / 1.38 | 0.72 / 1.33 | 0.82 / 1.42 | 0.64 / 1.29 |
| Worst steady-state frame | 2.10 / 4.49 | 2.20 / 6.07 | 2.60 / 5.47 | 1.96 / 5.23 |
| First frame, handover error 0 | 2.3 / 9.3 | 1.4 / 11.5 | 1.7 / 10.6 | 1.3 / 8.7 |
| First frame, largest handover | 6.0 / 25.3 | 5.7 / 33.0 | 5.6 / 28.1 | 5.3 / 26.8 |
| Frequency after the header, RMS | 286 | 288 | 280 | 274 |
| Headers not settled, slips | 0 of 120, 0 | 0 of 120, 0 | 0 of 120, 0 | 0 of 120, 0 |

No figure is worse at +20 dB than at +15 dB on the same frames, and no slip
was seen above -10 dB. The detector gain rises by only 1 % from +15 to
+20 dB, because the AGC holds the total power and the signal amplitude goes
as sqrt(rho / (1 + rho)), so the loop runs at the same bandwidth at both points.

## Floors above +15 dB

The noise falls by 5 dB from +15 to +20 dB, which alone would take the
steady-state error down by 44 %. Pilot frames gained 22 % and plain frames
9 %. `perf.loop_floor` ran 12 carriers of 16 frames at fixed draws and
varied the Es/N0, the timing offset and the clock offset (steady-state RMS in
degrees, 48 frames per column).

| Es/N0 | Timing | Clock offset | Pilots | Plain | Worst plain frame |
|---|---|---|---|---|---|
| +15 dB | drawn | drawn | 0.89 | 1.83 | 7.03 |
| +20 dB | drawn | drawn | 0.69 | 1.69 | 6.48 |
| +60 dB | drawn | drawn | 0.56 | 1.60 | 5.77 |
| +15 dB | 0 | 0 | 0.64 | 0.62 | 1.52 |
| +20 dB | 0 | 0 | 0.36 | 0.35 | 0.84 |
| +60 dB | 0 | 0 | 0.02 | 0.04 | 0.14 |
| +60 dB | 0.05 symbol | 0 | 0.24 | 0.52 | 1.47 |
| +60 dB | 0.25 symbol | 0 | 1.19 | 2.55 | 7.31 |
| +60 dB | 0 | drawn | 0.78 | 1.79 | 6.25 |

With the on-time sample at the symbol centre the error falls with the noise
as it should. With a timing offset it stops near 0.56 deg (pilots) and
1.6 deg (plain) however high the Es/N0, and it grows in proportion to the
offset. The clock offset alone gives a floor of the same size, because it
moves the on-time sample across its whole range of +-0.25 symbol between
grid moves. The
proposed cause is intersymbol interference on the pi/2-BPSK header. Off the
symbol centre each neighbour adds a term turned by 90 deg, whose sum is set
by the fixed header bits, and the detector takes it for a phase error. A
plain frame keeps the bias left at the end of its header for the whole
payload. The pilot blocks of +1 carry no such term through the real pulse,
so they pull the phase back (the steady-state error of pilot frames falls
from 0.9 to 0.4 deg along the payload at +20 dB). This is the mechanism that
moved the j^(n mod 4) pilots in run 07, at a smaller size. The first frame
has a second floor, the frequency left after the acquisition header
(274 omega units RMS at +20 dB), which the slow integral path sets from the
handover error and not from the noise.

No change was made to the loop. The decoder refines phase and timing after
despreading, and the floors are below 1.3 deg RMS in steady state.

## Planted fault

`--inject gain` uses the tracking gear (18, 4), eight times the gain,
above +15 dB. A short run (`--esn0 15 20 --steady-runs 6 --pull-runs 12
--headers 20 --jobs 3`) exited with status 1:

    DEGRADED: pilots steady_rms_deg rises from 0.89 at +15 dB to 1.81 at +20 dB
    DEGRADED: plain steady_rms_deg rises from 1.51 at +15 dB to 4.73 at +20 dB
    symbol loop worse at a higher Es/N0 in 2 figures

The same short run without the fault passed.

## Not run

The locks still come from the truth, one carrier per stream, at 5 Msym/s in
the tracking runs. The floor runs did not vary the rate, the header code
word beyond the drawn MODCODs, or the roll-off. The ISI cause is a proposal
from the timing runs and was not isolated further, for example by a header
of all-ones symbols. The first-frame figures rest on 12 frames per column.
