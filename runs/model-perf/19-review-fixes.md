# Loop start: fixes from the design review of the proposal

Commands, from `model/`, on the final handover file (`perf/data/handover.json`,
57ecbf8), both Es/N0 points, rates in turn, each on 3 workers while the
other loop used the other 3:

    python3 -m perf.loop_start --jobs 3 --runs 150 --rates 0 1 2 \
        --streams codes-0to3 uniform-cw1 uniform-cw3 pilots uniform-9216 \
        --methods keep-trim-settle --verdict keep-trim-settle --out <build>/kts150       # 1,070 s
    python3 -m perf.loop_start --jobs 3 --runs 48 --rates 0 1 2 \
        --streams uniform-5120 uniform-6485 uniform-17408 first-5120 first-6485 first-9216 first-17408 mixed \
        --methods keep-trim-settle --verdict keep-trim-settle --out <build>/kts48        # 1,150 s
    (the same two with --methods review-fixed --verdict review-fixed)              # 1,052 s and 1,147 s
    python3 -m perf.loop_start --tables <run 18 base150, base48, final150> \
        <the four summaries of this run> --methods release mean-bpsk keep-trim-settle review-fixed \
        --verdict review-fixed

`review-fixed` ran the model of c8f398a. Its 48-draw part started after a
change of `Derotator.angle_of` into `cordic_input` and `angle_of`, which
gives the same values. `19-review-fixes/*.json` are the summaries, and
`tables.md` is what `--tables` prints from them and from run 18's
summaries, with the verdict lines of `review-fixed`.

What was reused: run 18's `final150` drew from the same final handover file
with the same harness, and its `keep-trim-settle` figures equal those of
`kts150` on its four types in every field but the start count (counted
differently before 0cfe813), so its release 1.1 column stands on the same
draws for codes-0to3, uniform-cw1, uniform-cw3 and pilots. Release 1.1 on
uniform-9216 and on the eight 48-draw types, and release 1.2 on every type,
come from run 18's `base150` and `base48`, which drew first-decision times
from the partial handover file of 3a8cbd8. They were not run again for lack
of time. The steady-state bars of those types rest on those draws.

## Cause

The design review of the proposal of run 18 (`keep-trim-settle`) showed
fifteen faults with failing cases. Four were loss mechanisms: a carrier
with a wrong f became trusted at its closing lock and kept that f at every
later missed header (seed 801,307 of run 18's `codes500`, where a code word
3 estimate aliased to -3,927 units), the pilot step wrapped in 21 bits, W
overflowed its 5 bits and its R table, and the rounding of the
normalisation overflowed the 17-bit CORDIC input. The pilot weights rested
on a high-SNR formula, and several rules were not specified fully enough to
build (reference angle of the payload correction, retune events, a true
lock inside a kept false frame, widths at full scale).

## Fix

Candidate `review-fixed` is `keep-trim-settle` with these changes, each
switched by its own field of `LoopStart` so that both loops stay in the
model: a block estimate or a block correction whose angle exceeds a quarter
turn is dropped; the CORDIC inputs, X_j and W saturate at their widths; a
carrier is trusted only from its second tracked header (after the settle
header) and only while its tracked headers meet the loop within 45 degrees
of their feed-forward phase; a kept rule 4 frame gets no payload
correction; an unprotected lock inside a kept frame is taken by rule 4; and
the pilot estimates weigh 2 (9,396 and 17,408 symbols) and nothing (6,593),
from 20,000 trials of the read-ahead estimator at -11 dB (430 and 804
units RMS, 2.4 % and 11.0 % beyond 1,024):

    import numpy as np
    rng = np.random.default_rng(1)
    for blocks in (3, 5, 10):
        for esn0 in (-10, -11):
            sigma = np.sqrt(36 / 10 ** (esn0 / 10) / 2)
            x = 36 + rng.normal(0, sigma, (20000, blocks)) + 1j * rng.normal(0, sigma, (20000, blocks))
            d = (x[:, 1:] * np.conj(x[:, :-1])).sum(1)
            error = np.angle(d) / (2 * np.pi * 1512) * 2 ** 24
            print(blocks, esn0, np.sqrt(np.mean(error ** 2)), 750 ** 2 / np.mean(error ** 2))

`review-fixed-w8` (ed70b0a) is `review-fixed` with the pilot weights of
`keep-trim-settle`, to separate the cost of the new weights.

The model tests of `test_loop_start.py` (section "Review fixes", 17 cases)
check each rule. Each was seen to fail on a planted fault in a copy of the
model: `>=` for `>` in the step bound (3 cases fail), the payload
correction's bound removed (2), the CORDIC input saturation removed (1),
X_j saturation removed (1), WEIGHT_LIMIT 24 (1), no saturation of W on a
header (1), trust from the first tracked header (1), the quality test on
the signed offset without its magnitude (1), the payload correction on
kept frames (1), no re-timing (1), and a weight of 1 for 6,593-symbol pilot
frames (1).

## Findings

Every finding of the review and what was done with it is given below.

| # | Severity | Failing case | Disposition | Rule, test or run |
|---|---|---|---|---|
| 1 | high | A wrong f after the close is trusted and kept by every later rule 4 lock | Fixed in the model: trust needs two tracked headers (the settle header has run) and a tracked header within 45 degrees of its feed-forward phase, and a tracked header beyond that clears it. A carrier with a wrong f is then re-initialised only by its next rule 4 lock, which is listed as a weakness. | 2.7; `test_trust_after_the_settle_header`, `test_poor_tracked_header_clears_trust` |
| 2 | high | The held verdict covers 9 of 39 lines | Fixed in the note and this record: every type's held 95th percentile and never-held count at both Es/N0 are listed as figures, and the misses outside code words 0 to 3 at -10 dB and the pilot medians are reported, not judged. The requirement's 50 ms reacquisition is met by the decisions (Specification). | Note 6.6, tables below |
| 3 | high | Pilot D_f of +4,500 units wraps in 21 bits | Fixed in the model: a block estimate whose angle exceeds a quarter turn is dropped before the multiply, so D_f stays within 710,148 (21 bits, asserted). Without the bound it needs 22 bits, which the note says. | 2.4; `test_block_step_beyond_a_quarter_turn_is_dropped` |
| 4 | high | W passes 23 (16-weight estimate at W = 7, late protected locks) and wraps in 5 bits | Fixed in the model: W saturates at 23 and an estimate enters with the weight that is left. | 2.2; `test_block_sums_and_w_saturate` |
| 5 | high | D = (131,071, 0) normalises to 65,536, past the 17-bit CORDIC input | Fixed in the model: the normalised input saturates to 17 bits in 2.3, 2.4 and 2.8. | 2.3; `test_cordic_input_saturates_after_rounding` |
| 6 | medium | Pilot estimate figures optimistic, weights too large | Fixed in the note (the simulated figures, 20,000 trials, agree with the review). The model has both: `review-fixed` takes the variance rule's weights (2, none on 6,593), `review-fixed-w8` keeps 8. The first misses the pilot medians at 1.25 and 5 Msym/s, see the verdict. | 2.5; `test_pilot_weights_of_the_review_fix` |
| 7 | medium | A noise block estimate (wrong MODCOD, side peak) moves M up to the full range | Fixed in the model by the step bound (about half of such estimates are dropped), and the note gives the share that passes (about 10^-3 of acquisitions at most). | 2.3, 2.4, section 5 |
| 8 | medium | Reference angle of 2.8 unspecified; an odd-offset kept side peak drives the phase to 57 degrees | Fixed in the note (mapping b(n) j^n from header symbol 0, reference 0) and in the model: 2.8 is skipped on a kept rule 4 frame, and a block beyond 45 degrees of phase error is not corrected. | 2.8; `test_no_payload_correction_on_a_kept_frame`, `test_block_correction_beyond_a_quarter_turn_is_skipped` |
| 9 | medium | A retune or a live/replay switch changes the frequency with trust kept | Fixed in the note only: those events clear the grid, trust and start state as a carrier disable does. The model's derotator has no retune or replay event inside a run, so nothing was run; the RTL needs a unit case. | 2.7, section 3 |
| 10 | medium | A true lock inside a kept false frame is ignored | Fixed in the model: after a kept rule 4 lock, an unprotected lock before the frame's end is taken by rule 4. | 2.7; `test_lock_inside_a_kept_false_frame_retimes_the_grid` |
| 11 | medium | Shares derivation omits the +1 | Fixed in the note: 1/(7.30 + j) for code word 3 and 1/(5.55 + j) for code word 1. The share 1/(5 + j) is kept for the reasons given there; the derived shares were not run. | 2.8 |
| 12 | low | Widths at positive full scale (q 25 bits, X_j 131,072, two passes for 32 x 14, D 39 or 40) | Fixed in the model (X_j saturates to 18 bits, widths asserted) and in the note (q 24 and 25 bits, D 40 bits, n M two passes). | 2.3, section 4; `test_block_sums_and_w_saturate` |
| 13 | low | Gate near T = 65,535 opens too often | Fixed in the note: the start is specified for 1,024 <= T <= 16,384; T is not capped because the excess starts cost time and no carrier. No loop run at another T. | 2.1 |
| 14 | low | 15.4 ms should be 14.85 ms at 1.25 Msym/s | Fixed in the note. | A.1 |
| 15 | low | 40 degrees for a wrong MODCOD in 2.8 understates | Fixed in the note: 84 and 46 degrees without the bound, 42 and 23 with it. | Section 5 |

## Result

Seed 801,307 (codes-0to3, 2.5 Msym/s, -10 dB), run alone through the
harness's job with every loop on the same draw (a scratch driver that
calls `perf.loop_start.job` for index 307 at rate code 1): release 1.1 and
`keep-trim-settle` lose it, release 1.2, `review-fixed` and
`review-fixed-w8` keep it. At -3 dB no loop loses it.

Each cell of the next two tables gives carriers lost (95 % upper bound),
steady-state error of the kept carriers in degrees, tracking slips per
million symbols, and the share of kept steady-state frames at or above 20
degrees RMS. The release columns come from run 18 as stated above.

### -10 dB

| Stream type | n | release 1.1 | release 1.2 | keep-trim-settle | review-fixed |
|---|---|---|---|---|---|
| codes-0to3 | 150 | 6 (7.74 %), 8.70, 8.88 | 0 (1.98 %), 7.83, 0.90 | 0 (1.98 %), 6.05, 0.00, 0.09 % | 0 (1.98 %), 6.04, 0.04, 0.09 % |
| first-17408 | 48 | 3 (15.37 %), 7.95, 18.77 | 0 (6.05 %), 8.24, 0.22 | 0 (6.05 %), 6.89, 0.00, 0.59 % | 0 (6.05 %), 6.90, 0.00, 0.44 % |
| first-5120 | 48 | 2 (12.54 %), 7.02, 10.00 | 0 (6.05 %), 8.43, 0.33 | 0 (6.05 %), 6.99, 0.54, 0.28 % | 0 (6.05 %), 7.02, 0.54, 0.43 % |
| first-6485 | 48 | 6 (23.19 %), 6.69, 22.22 | 0 (6.05 %), 7.47, 0.34 | 0 (6.05 %), 6.63, 0.56, 0.42 % | 0 (6.05 %), 6.71, 0.90, 0.42 % |
| first-9216 | 48 | 7 (25.65 %), 7.17, 25.76 | 0 (6.05 %), 8.36, 1.10 | 0 (6.05 %), 6.57, 1.21, 0.29 % | 0 (6.05 %), 6.65, 1.21, 0.44 % |
| mixed | 48 | 3 (15.37 %), 6.69, 13.36 | 0 (6.05 %), 8.18, 0.33 | 0 (6.05 %), 6.52, 0.11, 0.43 % | 0 (6.05 %), 6.52, 0.22, 0.43 % |
| pilots | 150 | 4 (6.00 %), 6.46, 3.40 | 0 (1.98 %), 7.73, 0.11 | 0 (1.98 %), 6.45, 0.00, 0.14 % | 0 (1.98 %), 6.49, 0.00, 0.14 % |
| uniform-17408 | 48 | 31 (76.02 %), 9.35, 44.47 | 0 (6.05 %), 7.85, 7.58 | 0 (6.05 %), 7.85, 0.00, 0.00 % | 0 (6.05 %), 7.85, 0.27, 0.00 % |
| uniform-5120 | 48 | 3 (15.37 %), 6.55, 13.00 | 0 (6.05 %), 8.24, 0.00 | 0 (6.05 %), 7.00, 0.00, 0.74 % | 0 (6.05 %), 7.01, 0.00, 0.74 % |
| uniform-6485 | 48 | 4 (18.06 %), 6.98, 13.19 | 0 (6.05 %), 9.26, 0.28 | 0 (6.05 %), 7.59, 0.43, 0.71 % | 0 (6.05 %), 7.59, 0.43, 0.71 % |
| uniform-9216 | 150 | 44 (36.06 %), 8.26, 32.17 | 0 (1.98 %), 8.64, 1.19 | 0 (1.98 %), 7.01, 0.55, 0.73 % | 0 (1.98 %), 7.02, 0.58, 0.73 % |
| uniform-cw1 | 150 | 13 (13.43 %), 6.30, 18.32 | 0 (1.98 %), 7.43, 0.00 | 0 (1.98 %), 5.54, 0.17, 0.00 % | 0 (1.98 %), 5.49, 0.06, 0.00 % |
| uniform-cw3 | 150 | 54 (42.95 %), 7.92, 40.72 | 0 (1.98 %), 7.93, 1.61 | 0 (1.98 %), 5.52, 0.00, 0.00 % | 0 (1.98 %), 5.49, 0.13, 0.00 % |

### -3 dB

| Stream type | n | release 1.1 | release 1.2 | keep-trim-settle | review-fixed |
|---|---|---|---|---|---|
| codes-0to3 | 150 | 0 (1.98 %), 4.46, 0.16 | 0 (1.98 %), 4.62, 0.00 | 0 (1.98 %), 3.52, 0.00, 0.00 % | 0 (1.98 %), 3.53, 0.00, 0.00 % |
| first-17408 | 48 | 0 (6.05 %), 4.39, 2.11 | 0 (6.05 %), 4.79, 0.00 | 0 (6.05 %), 4.14, 0.00, 0.00 % | 0 (6.05 %), 4.15, 0.00, 0.00 % |
| first-5120 | 48 | 0 (6.05 %), 4.26, 0.76 | 0 (6.05 %), 4.66, 0.00 | 0 (6.05 %), 4.13, 0.00, 0.00 % | 0 (6.05 %), 4.14, 0.00, 0.00 % |
| first-6485 | 48 | 1 (9.51 %), 4.15, 1.24 | 0 (6.05 %), 4.38, 0.00 | 0 (6.05 %), 3.99, 0.00, 0.00 % | 0 (6.05 %), 4.00, 0.23, 0.00 % |
| first-9216 | 48 | 0 (6.05 %), 5.16, 1.64 | 0 (6.05 %), 4.66, 0.00 | 0 (6.05 %), 4.01, 0.22, 0.00 % | 0 (6.05 %), 4.02, 0.22, 0.00 % |
| mixed | 48 | 1 (9.51 %), 4.00, 1.10 | 0 (6.05 %), 4.56, 0.00 | 0 (6.05 %), 3.84, 0.00, 0.00 % | 0 (6.05 %), 3.84, 0.00, 0.00 % |
| pilots | 150 | 0 (1.98 %), 3.88, 0.00 | 0 (1.98 %), 4.41, 0.00 | 0 (1.98 %), 3.88, 0.00, 0.00 % | 0 (1.98 %), 3.89, 0.00, 0.00 % |
| uniform-17408 | 48 | 22 (58.63 %), 5.67, 25.36 | 0 (6.05 %), 3.27, 0.00 | 0 (6.05 %), 3.27, 0.00, 0.00 % | 0 (6.05 %), 3.27, 0.00, 0.00 % |
| uniform-5120 | 48 | 0 (6.05 %), 4.10, 0.00 | 0 (6.05 %), 4.82, 0.00 | 0 (6.05 %), 4.17, 0.00, 0.00 % | 0 (6.05 %), 4.17, 0.00, 0.00 % |
| uniform-6485 | 48 | 0 (6.05 %), 4.59, 0.00 | 0 (6.05 %), 5.97, 0.00 | 0 (6.05 %), 4.98, 0.00, 0.00 % | 0 (6.05 %), 4.98, 0.00, 0.00 % |
| uniform-9216 | 150 | 13 (13.43 %), 4.48, 8.94 | 0 (1.98 %), 5.14, 0.00 | 0 (1.98 %), 4.27, 0.00, 0.00 % | 0 (1.98 %), 4.27, 0.00, 0.00 % |
| uniform-cw1 | 150 | 0 (1.98 %), 3.93, 0.00 | 0 (1.98 %), 4.37, 0.00 | 0 (1.98 %), 3.10, 0.00, 0.00 % | 0 (1.98 %), 3.10, 0.00, 0.00 % |
| uniform-cw3 | 150 | 11 (11.85 %), 4.62, 8.51 | 0 (1.98 %), 4.93, 0.00 | 0 (1.98 %), 3.02, 0.00, 0.00 % | 0 (1.98 %), 3.02, 0.00, 0.00 % |

The held phase from the clock's return, median / 95th percentile in ms,
with the carriers never held in parentheses, is given for every type below.
The held target of this release applies to code words 0 to 3 at -10 dB
(codes-0to3, uniform-cw1, uniform-cw3) and the pilot medians. The other
lines are not targets and are reported as they are. Release 1.1 is given
where it ran on the same draws (`final150`).

### Held, -10 dB

| Stream type @ Msym/s | n | release 1.1 | keep-trim-settle | review-fixed |
|---|---|---|---|---|
| codes-0to3 @ 5 | 50 | 8.5 / 33.3 (0) | 4.5 / 9.6 (0) | 4.9 / 10.6 (0) |
| codes-0to3 @ 2.5 | 50 | 14.8 / 74.7 (2) | 8.3 / 17.6 (0) | 9.6 / 19.2 (0) |
| codes-0to3 @ 1.25 | 50 | 27.1 / never (3) | 17.1 / 30.7 (0) | 18.8 / 34.3 (0) |
| first-17408 @ 5 | 16 | - | 7.4 / never (1) | 8.4 / never (1) |
| first-17408 @ 2.5 | 16 | - | 12.1 / 80.9 (0) | 12.1 / 22.8 (0) |
| first-17408 @ 1.25 | 16 | - | 26.3 / never (1) | 26.3 / never (1) |
| first-5120 @ 5 | 16 | - | 5.3 / 22.6 (0) | 8.1 / 22.6 (0) |
| first-5120 @ 2.5 | 16 | - | 15.2 / 27.7 (0) | 14.4 / 27.7 (0) |
| first-5120 @ 1.25 | 16 | - | 19.3 / never (1) | 33.0 / never (1) |
| first-6485 @ 5 | 16 | - | 5.5 / 18.0 (0) | 5.6 / 21.1 (0) |
| first-6485 @ 2.5 | 16 | - | 11.4 / 43.7 (0) | 18.9 / 43.7 (0) |
| first-6485 @ 1.25 | 16 | - | 30.1 / 129.3 (0) | 34.4 / 129.3 (0) |
| first-9216 @ 5 | 16 | - | 8.2 / 36.9 (0) | 8.6 / 36.9 (0) |
| first-9216 @ 2.5 | 16 | - | 12.4 / 71.8 (0) | 17.3 / 71.8 (0) |
| first-9216 @ 1.25 | 16 | - | 24.8 / 49.6 (0) | 36.7 / 70.7 (0) |
| mixed @ 5 | 16 | - | 5.7 / 31.9 (0) | 7.8 / 31.9 (0) |
| mixed @ 2.5 | 16 | - | 9.6 / 40.0 (0) | 17.3 / 40.0 (0) |
| mixed @ 1.25 | 16 | - | 20.8 / 32.4 (0) | 35.3 / 58.8 (0) |
| pilots @ 5 | 50 | 6.7 / 41.5 (0) | 4.1 / 10.8 (0) | 7.0 / 13.5 (0) |
| pilots @ 2.5 | 50 | 14.0 / 69.3 (1) | 7.9 / 19.7 (0) | 11.6 / 27.2 (0) |
| pilots @ 1.25 | 50 | 22.6 / 112.5 (2) | 14.5 / 30.8 (0) | 25.9 / 72.2 (0) |
| uniform-17408 @ 5 | 16 | - | 6.5 / 7.7 (0) | 6.5 / 11.2 (0) |
| uniform-17408 @ 2.5 | 16 | - | 12.5 / 20.1 (0) | 12.5 / 20.7 (0) |
| uniform-17408 @ 1.25 | 16 | - | 23.2 / 55.3 (0) | 23.2 / 55.3 (0) |
| uniform-5120 @ 5 | 16 | - | 9.1 / 19.7 (0) | 9.6 / 19.7 (0) |
| uniform-5120 @ 2.5 | 16 | - | 13.9 / 27.1 (0) | 13.9 / 27.1 (0) |
| uniform-5120 @ 1.25 | 16 | - | 37.6 / 76.9 (0) | 37.6 / 76.9 (0) |
| uniform-6485 @ 5 | 16 | - | 13.1 / 23.3 (0) | 13.1 / 23.3 (0) |
| uniform-6485 @ 2.5 | 16 | - | 25.8 / 48.0 (0) | 25.8 / 59.7 (0) |
| uniform-6485 @ 1.25 | 16 | - | 49.1 / 60.2 (0) | 49.1 / 60.2 (0) |
| uniform-9216 @ 5 | 50 | - | 17.2 / 41.9 (1) | 17.2 / 41.9 (1) |
| uniform-9216 @ 2.5 | 50 | - | 32.0 / 73.2 (1) | 32.0 / 73.2 (1) |
| uniform-9216 @ 1.25 | 50 | - | 65.8 / 127.3 (2) | 65.8 / 127.3 (2) |
| uniform-cw1 @ 5 | 50 | 6.7 / never (7) | 6.3 / 9.0 (0) | 6.3 / 9.6 (0) |
| uniform-cw1 @ 2.5 | 50 | 11.4 / never (5) | 10.5 / 17.5 (0) | 10.6 / 20.4 (0) |
| uniform-cw1 @ 1.25 | 50 | 20.2 / never (6) | 21.8 / 30.0 (0) | 21.8 / 30.0 (0) |
| uniform-cw3 @ 5 | 50 | 17.4 / never (20) | 4.8 / 6.7 (0) | 4.9 / 7.2 (0) |
| uniform-cw3 @ 2.5 | 50 | 17.0 / never (14) | 8.6 / 11.3 (0) | 8.6 / 12.9 (0) |
| uniform-cw3 @ 1.25 | 50 | 57.0 / never (15) | 16.3 / 26.4 (0) | 17.0 / 26.4 (0) |

### Held, -3 dB

| Stream type @ Msym/s | n | release 1.1 | keep-trim-settle | review-fixed |
|---|---|---|---|---|
| codes-0to3 @ 5 | 50 | 5.5 / 31.3 (0) | 4.0 / 7.7 (0) | 4.3 / 8.1 (0) |
| codes-0to3 @ 2.5 | 50 | 10.4 / 75.0 (1) | 6.2 / 12.0 (0) | 7.4 / 20.3 (0) |
| codes-0to3 @ 1.25 | 50 | 14.8 / 107.5 (0) | 11.2 / 20.2 (0) | 13.9 / 29.7 (0) |
| first-17408 @ 5 | 16 | - | 6.6 / 8.6 (0) | 6.6 / 8.6 (0) |
| first-17408 @ 2.5 | 16 | - | 12.5 / 14.3 (0) | 12.5 / 17.6 (0) |
| first-17408 @ 1.25 | 16 | - | 22.1 / 33.1 (0) | 22.1 / 72.1 (0) |
| first-5120 @ 5 | 16 | - | 4.8 / 13.9 (0) | 4.8 / 13.9 (0) |
| first-5120 @ 2.5 | 16 | - | 10.0 / 23.8 (0) | 11.2 / 23.8 (0) |
| first-5120 @ 1.25 | 16 | - | 19.4 / 48.4 (0) | 20.1 / 48.4 (0) |
| first-6485 @ 5 | 16 | - | 4.5 / 9.3 (0) | 4.8 / 12.6 (0) |
| first-6485 @ 2.5 | 16 | - | 8.1 / 26.3 (0) | 17.0 / 30.9 (0) |
| first-6485 @ 1.25 | 16 | - | 12.5 / 45.7 (0) | 15.4 / 75.8 (0) |
| first-9216 @ 5 | 16 | - | 5.3 / 12.2 (0) | 5.3 / 12.2 (0) |
| first-9216 @ 2.5 | 16 | - | 7.7 / 23.1 (0) | 7.9 / 33.0 (0) |
| first-9216 @ 1.25 | 16 | - | 17.1 / 38.2 (0) | 19.4 / 70.6 (0) |
| mixed @ 5 | 16 | - | 3.5 / 11.3 (0) | 5.1 / 11.3 (0) |
| mixed @ 2.5 | 16 | - | 7.1 / 13.5 (0) | 7.1 / 23.2 (0) |
| mixed @ 1.25 | 16 | - | 10.4 / 29.6 (0) | 17.9 / 47.5 (0) |
| pilots @ 5 | 50 | 3.5 / 37.9 (0) | 3.1 / 5.8 (0) | 3.2 / 5.8 (0) |
| pilots @ 2.5 | 50 | 5.9 / 41.2 (0) | 4.9 / 7.3 (0) | 5.0 / 8.3 (0) |
| pilots @ 1.25 | 50 | 12.1 / 63.8 (0) | 9.7 / 16.8 (0) | 10.4 / 22.1 (0) |
| uniform-17408 @ 5 | 16 | - | 6.5 / 7.7 (0) | 6.5 / 7.7 (0) |
| uniform-17408 @ 2.5 | 16 | - | 11.3 / 16.6 (0) | 11.3 / 16.6 (0) |
| uniform-17408 @ 1.25 | 16 | - | 22.4 / 54.5 (0) | 22.4 / 54.5 (0) |
| uniform-5120 @ 5 | 16 | - | 4.8 / 17.3 (0) | 4.8 / 17.3 (0) |
| uniform-5120 @ 2.5 | 16 | - | 7.1 / 33.7 (0) | 7.1 / 33.7 (0) |
| uniform-5120 @ 1.25 | 16 | - | 23.4 / 43.8 (0) | 23.4 / 43.8 (0) |
| uniform-6485 @ 5 | 16 | - | 9.6 / 20.7 (0) | 9.6 / 20.7 (0) |
| uniform-6485 @ 2.5 | 16 | - | 20.2 / 48.8 (0) | 20.2 / 48.8 (0) |
| uniform-6485 @ 1.25 | 16 | - | 31.2 / 54.7 (0) | 31.2 / 54.7 (0) |
| uniform-9216 @ 5 | 50 | - | 10.5 / 18.7 (0) | 10.5 / 18.7 (0) |
| uniform-9216 @ 2.5 | 50 | - | 19.5 / 42.2 (0) | 19.5 / 46.1 (0) |
| uniform-9216 @ 1.25 | 50 | - | 45.1 / 82.2 (0) | 45.1 / 82.2 (0) |
| uniform-cw1 @ 5 | 50 | 4.1 / 12.7 (0) | 3.4 / 6.9 (0) | 3.4 / 6.9 (0) |
| uniform-cw1 @ 2.5 | 50 | 8.3 / 14.6 (0) | 7.0 / 10.9 (0) | 7.0 / 10.9 (0) |
| uniform-cw1 @ 1.25 | 50 | 12.4 / 74.0 (1) | 12.0 / 21.1 (0) | 12.0 / 21.1 (0) |
| uniform-cw3 @ 5 | 50 | 6.6 / never (7) | 4.7 / 5.9 (0) | 4.7 / 5.9 (0) |
| uniform-cw3 @ 2.5 | 50 | 12.0 / never (4) | 8.5 / 13.5 (0) | 8.5 / 13.5 (0) |
| uniform-cw3 @ 1.25 | 50 | 21.8 / 135.6 (1) | 15.1 / 24.2 (0) | 15.1 / 24.2 (0) |

## Pilot weights

`review-fixed-w8` ran codes-0to3 and pilots at 150 draws on the same draws
(`w8.json`, 498 s on 3 workers):

    python3 -m perf.loop_start --jobs 3 --runs 150 --rates 0 1 2 --streams codes-0to3 pilots \
        --methods review-fixed-w8 --verdict review-fixed-w8 --out <build>/w8

The held phase at -10 dB, median / 95th percentile in ms (never held), is
compared below.

| Stream type @ Msym/s | release 1.1 | keep-trim-settle | review-fixed | review-fixed-w8 |
|---|---|---|---|---|
| codes-0to3 @ 5 | 8.5 / 33.3 (0) | 4.5 / 9.6 (0) | 4.9 / 10.6 (0) | 4.6 / 10.6 (0) |
| codes-0to3 @ 2.5 | 14.8 / 74.7 (2) | 8.3 / 17.6 (0) | 9.6 / 19.2 (0) | 8.3 / 17.6 (0) |
| codes-0to3 @ 1.25 | 27.1 / never (3) | 17.1 / 30.7 (0) | 18.8 / 34.3 (0) | 17.8 / 32.2 (0) |
| pilots @ 5 | 6.7 / 41.5 (0) | 4.1 / 10.8 (0) | 7.0 / 13.5 (0) | 4.1 / 10.9 (0) |
| pilots @ 2.5 | 14.0 / 69.3 (1) | 7.9 / 19.7 (0) | 11.6 / 27.2 (0) | 7.9 / 22.8 (0) |
| pilots @ 1.25 | 22.6 / 112.5 (2) | 14.5 / 30.8 (0) | 25.9 / 72.2 (0) | 14.5 / 30.8 (0) |

It lost no carrier, and its steady states were 6.04 and 6.45 degrees at
-10 dB and 3.52 and 3.88 at -3 dB on codes-0to3 and pilots, those of
`keep-trim-settle` within 0.01 degree. On uniform-cw1, uniform-cw3 and
uniform-9216 it is `review-fixed`, since those streams carry no pilot
frame.

`w8b.json` (546 s on 3 workers) ran it on the 48-draw types with pilot
frames (`--runs 48 --streams mixed first-5120 first-6485 first-9216
first-17408`). It lost no carrier, its steady states and slips equal those
of `keep-trim-settle` to 0.01 degree (first-9216 at -10 dB keeps its 1.21
slips per million, first-6485 is at 0.56), and its held times are those of
`keep-trim-settle` but for mixed at 1.25 Msym/s and -10 dB (95th
percentile 58.8 against 32.4 ms, 16 draws) and first-9216 at 2.5 (median
13.4 against 12.4).

## Verdicts

From `tables.md` (`review-fixed`; 26 loss lines of the 13 types at both
Es/N0 read MISSED by count only, none by a lost carrier):

    Target MISSED slips  -10 dB  first-6485     0.90 per million symbols, 8 in 8864146 (bar: <= 0.9)
    Target MISSED slips  -10 dB  first-9216     1.21 per million symbols, 11 in 9123103 (bar: <= 0.9)
    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 34.3 ms, 0 of 50 never held (bar: <= 50 ms)
    Target MISSED median -10 dB  pilots @ 5           held at 7.0 ms against 6.7 ms of release
    Target MISSED median -10 dB  pilots @ 1.25        held at 25.9 ms against 22.6 ms of release
    loop start: 30 targets missed

`keep-trim-settle` on the same tables misses 27 (the 26 loss lines and
first-9216's slips). `review-fixed-w8` (its own summary):

    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 32.2 ms, 0 of 50 never held (bar: <= 50 ms)

and its pilot medians are 14.5, 7.9 and 4.1 ms against 22.6, 14.0 and 6.7
of release 1.1 on the same draws (met; the harness prints "not run with
release" because release 1.1 is in another summary).

Before and after on the points that decided:

| Figure | keep-trim-settle | review-fixed | review-fixed-w8 |
|---|---|---|---|
| Seed 801,307 at -10 dB | lost | kept | kept |
| Lost, 1,134 acquisitions per Es/N0 | 0 | 0 | 0 of the 300 run |
| Largest steady-state change against keep-trim-settle | - | +0.08 degree (first-6485, -10 dB) | +0.00 |
| Held p95, codes-0to3 @ 1.25, -10 dB | 30.7 ms | 34.3 ms | 32.2 ms |
| Pilot median @ 1.25 / 2.5 / 5, -10 dB | 14.5 / 7.9 / 4.1 | 25.9 / 11.6 / 7.0 | 14.5 / 7.9 / 4.1 |
| Slip lines missed | 1 | 2 | 1 (first-9216) of the seven types run |

The recommendation is `review-fixed-w8`, with the pilot weight left as an
open choice: 8 meets the pilot medians and lost nothing here, 2 is what the
variance rule gives.

## Loss on code words 0 to 3 at 500

`rf500.json` (826 s on 3 workers):

    python3 -m perf.loop_start --jobs 3 --runs 500 --rates 0 1 2 --streams codes-0to3 \
        --methods review-fixed --verdict review-fixed --out <build>/rf500

    Target met    lost   -10 dB  codes-0to3     0 of 500 lost, 95 % upper bound 0.60 % (bar: < 1 % over >= 500)
    Target met    slips  -10 dB  codes-0to3     0.33 per million symbols, 27 in 81559140 (bar: <= 0.9)
    Target met    lost   -3 dB   codes-0to3     0 of 500 lost, 95 % upper bound 0.60 % (bar: < 1 % over >= 500)
    Target met    held   -10 dB  codes-0to3 @ 1.25    95 % point 36.3 ms, 0 of 166 never held (bar: <= 50 ms)

Steady state 6.04 degrees at -10 dB and 3.52 at -3 dB (no release 1.1
column on these draws, so the steady-state line is not judged). Run 18's
`codes500` of `keep-trim-settle` (1 lost, 1.01 slips per million) drew from
the partial handover file, so the two are not the same draws.

## Not checked or missed

* Loss: 150 or 48 acquisitions per type, so every loss line but
  codes-0to3 of `review-fixed` misses by count. `review-fixed-w8` was not
  run at 500.
* Slips: first-9216 (1.21) and first-6485 (0.90, over the bar by 8 in
  8.86 million symbols) at -10 dB with `review-fixed`.
* Release 1.1 on uniform-9216 and the 48-draw types, and release 1.2 on
  every type, were not run again on the final handover file (see above).
* The quality test's false-clear rate on good carriers was not counted
  (estimated at about 1 % of tracked headers at -10 dB), and re-initialising
  a carrier whose headers keep failing it was not modelled.
* Finding 9 (retune, replay switch) has no model event; finding 11's
  derived shares and finding 13's targets other than 4,096 were not run.
* The pilot-estimator trials use Gaussian noise on ideal blocks, not the
  channelizer.
* No whole-model run (search and header test), no RTL.
