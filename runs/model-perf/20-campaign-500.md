# Loop campaign at 500 acquisitions per type, first part

Commands, from `model/`, on the final handover file of run 16 (model
776e669), both Es/N0 points, rates in turn:

    python3 -m perf.loop_start --jobs 8 --runs 500 --methods release --out <build>/r11
    python3 -m perf.loop_start --jobs 8 --runs 500 \
        --streams codes-0to3 uniform-cw1 uniform-cw3 pilots uniform-9216 \
        --methods review-fixed --verdict review-fixed --out <build>/rf
    python3 -m perf.loop_start --tables ../runs/model-perf/20-campaign-500/release-1.1.json \
        ../runs/model-perf/20-campaign-500/review-fixed.json --methods review-fixed release --verdict review-fixed

The first ran the model of 6ed5bca and took 65.5 minutes wall on 8 workers
(404 worker-minutes) for every one of the 13 stream types. The second ran
the model of ed70b0a (candidate review-fixed, run 19) and took 27.9 minutes
on 8 workers for five types. The draws depend only on the stream type, rate,
index, Es/N0 and the handover file, and the two commits draw them with the
same code, so both loops saw the same carriers, lock errors, missed headers,
false locks and first-decision times. `20-campaign-500/` holds the two
summaries and `tables.md`, which `--tables` prints from them. The machine
was shared with other model runs and unit builds (load 2 to 27).

## Result

Review-fixed lost no carrier of code words 0 to 3, of uniform code word 1
or of pilot streams at either Es/N0 (95 % bound 0.60 %), and one each of
uniform code word 3 and uniform 9,216-symbol frames at -10 dB (bound 0.95 %).
Release 1.1 lost 13 to 168 of 500 of these types at -10 dB.

| -10 dB | Lost (bound) | Steady all / kept | Bar (1.1 kept x 1.1) | Slips per Msym | Held p95 at 5 / 2.5 / 1.25 Msym/s |
|---|---|---|---|---|---|
| codes-0to3 | 0 (0.60 %) | 6.0 / 6.0 | 9.32 | 0.33 | 12.3 / 20.7 / 36.3 ms |
| uniform-cw1 | 0 (0.60 %) | 5.6 / 5.6 | 7.18 | 0.03 | 9.1 / 20.1 / 31.4 ms |
| uniform-cw3 | 1 (0.95 %) | 7.5 / 5.4 | 8.27 | 0.38 | 7.5 / 13.9 / 26.4 ms |
| pilots | 0 (0.60 %) | 6.6 / 6.6 | 7.36 | 0.03 | median 6.7 / 10.3 / 19.0 ms against 7.1 / 13.7 / 27.1 |
| uniform-9216 | 1 (0.95 %) | 8.9 / 7.3 | 8.48 | 1.25 | 36.5 / 62.0 / 120.5 ms, 6 never held |

Every held and pilot-median line is met. At -3 dB every line of the five
types is met. Two lines miss at -10 dB, both on uniform 9,216-symbol frames
(QPSK and pi/2-BPSK code word 3 draws among the plain 9,216-symbol
entries): the steady state over all carriers is 8.89 degrees against a bar
of 8.48, pulled up by the one lost carrier (the kept carriers give 7.3), and
1.25 tracking slips per million symbols against 0.9 (130 in 104 million
symbols). Run 19 at 150 acquisitions gave 0.55 slips per million on this
type, so the larger sample moved the figure above the bar. The cause of
these slips was not analysed.

## Not run

The eight other types (uniform 5,120, 6,485 and 17,408, the four first-frame
types and mixed) were not run with review-fixed at 500, nor was
review-fixed-w8 (the weighting that run 19 recommends for the pilot
medians; at 500 draws review-fixed met the medians with weight 2) or release
1.2. The whole-model run without truth locks was not made. The types and
the whole-model run remain for the campaign on the loop that the
specification adopts.
