# Acquisition campaign with the SOF threshold rnd(A^2 eta, 20)

Command, from `model/`, at commit 4e58d31 (model clean), which holds the
threshold change of 35f5882:

    python3 -m perf.campaign --jobs 8 --out <build>/acq

It took 3,540 s wall and 14,323 CPU-s on 8 workers, on a machine whose load
stood between 17 and 41 during the run, against 2,252 s for run 09. The
summary is `11-sof-threshold-summary.txt`, written by
`model/perf/campaign.py`. The symbol-loop campaign was not run again,
because it takes its locks from the truth and never reads the SOF
threshold.

## Change

The threshold was `rnd(A * eta, 20) * A` and is now `rnd(A^2 * eta, 20)`.
The earlier form resolved SOF_THRESHOLD in steps of 2^20 / A, so a register
value of 1000 acted as 857 to 1143 over the levels A that the AGC gives
(3,251 to 5,020), and as 1024 at A = 4,096. The register now acts at 1000 on
the SOF level scale. The seeds and the generator are those of run 09, so the
ADC streams are the same and every difference below comes from the
threshold.

## Figures

Lines of the summary:

    all       10080 frames   10075 correct  99.95 %    >= 99.90 %    missed_rejected=3 extra_lock=2
    window at the true position: 588 of 588 first frames, 10080 of 10080 in all
    Highest operating point, Es/N0 20.0 dB: 2400 of 2400 frames correct (100.00 %), payload windows 5543, locks 0, rate 0.00e+00, 95 % upper bound 5.40e-04
    Noise only: 32744 windows, 0 false locks, rate 0.00e+00, 95 % upper bound 9.15e-05
    candidates 0.296 per ms over 105200 carrier-ms at 5 Msym/s, drops 17, most filling 3
    Reacquisition: 1600 carriers in 400 events, 0 carriers over 50 ms (95 % upper bound 1.87e-03), 0 events over 50 ms
    Cold start: 2797 of 2800 first frames correct (99.89 %, >= 99.72 %), window at the header 2800

The table compares every target figure with run 09.

| Target | Bar | Run 09 (d4c0fe3) | Run 11 (4e58d31) |
|---|---|---|---|
| Correct MODCOD at -10 dB | >= 99 % over >= 10,000 frames | 10,075 of 10,080 (99.95 %, >= 99.90 %) | 10,075 of 10,080 (99.95 %, >= 99.90 %) |
| False locks in noise-only windows | under 1 per 1,000 | 0 of 30,368 (upper bound 9.9e-5) | 0 of 32,744 (upper bound 9.2e-5) |
| Payload locks at +20 dB | under 1 per 1,000 | 0 of 5,221 (upper bound 5.7e-4) | 0 of 5,543 (upper bound 5.4e-4) |
| Cold-start first frames correct | first frame decided | 2,797 of 2,800 (99.89 %) | 2,797 of 2,800 (99.89 %) |
| Reacquisition, worst carrier | within 50 ms | 17.1 ms, none over 50 ms of 1,600 | 17.1 ms, none over 50 ms of 1,600 |
| False candidates per ms at 5 Msym/s | at most 0.5 | 0.275 | 0.296 |

Every target is met, with the same counts of correct frames as run 09.

## Differences

The -10 dB failures changed in kind but not in number. The first frame of
stream 400227 has an SOF level of 1,028. It opened no window under the
earlier arithmetic, and now opens one at the true position, whose header
metric of 20,056 is below HDR_THRESHOLD, so it is rejected. Every header
now has a window at its true position (10,080 of 10,080, against 10,079).

The lower effective threshold brings more noise candidates (0.296 per ms
against 0.275) and therefore more noise windows (32,744 against 30,368) and
stray windows at -10 dB (8,059 against 7,638), with no lock among them. The
rate sits on the campaign's own scan at 1000 (0.297 per ms). At +20 dB the
candidate rate fell from 14.8 to 12.7 per ms and the payload windows rose
from 5,221 to 5,543. The fall is not explained. The levels do not explain
it: the same count as `perf.sof_levels` on two +20 dB streams of four
5 Msym/s carriers (seeds 11 and 12, 1,073,964 positions) gave a median A of
4,089, and the earlier arithmetic acted as 1000 to 1050 on 80 % of the
positions (median 1025), so the old threshold was the higher one. A possible cause is that the extra windows hold buffers for
longer, so the doubled threshold applies more often, but the campaign does
not record the time spent under it at +20 dB.

## Not checked

The campaign issues verdicts for the MODCOD, noise, payload and
reacquisition targets only. The cold-start figure is printed without a
verdict and was read by hand. The MODCOD verdict tests the measured rate,
not its lower bound, which is also above 99 % here. The RTL was not run on
these streams, and the header figure of the performance document that
counts the headers meeting the doubled threshold (51 of 10,080) comes from
an earlier run and was not recounted.
