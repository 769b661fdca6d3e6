# Clock monitor compare and result register: no seed routed within 9,000 s

`make pnr` on the RTL of c6863a2 (synthesis key 3f264c1dc2e6f599),
nextpnr-ecp5 0.11.1 `--placer static --router router1`, the committed LPF,
seeds 2 (committed), 1, 3 and 4 side by side with the flow's limit of
9,000 s. For its first half hour the machine also ran `.ci/run` and seed 3
of run 09. The changes against run 09 are the clock monitor's span compare,
made one cycle ahead and registered (exact, asserted), and the carrier
search's register on the header test's result, which applies a result one
cycle after the commit.

## Figures

Every seed placed (the placer's clk_dp estimates 56.83 to 63.22 MHz, in
the range of run 09) and every seed was stopped at the flow's limit with
arcs still unrouted, so no seed has a timing report, a hold result, a
crossing figure, a bitstream or a placement picture. nextpnr writes its
design only at the end, so no picture of these placements exists.

    seed 2: FAILED (stopped at the time limit of 9000 s; no timing report)
    seed 1: FAILED (stopped at the time limit of 9000 s; no timing report)
    seed 3: FAILED (stopped at the time limit of 9000 s; no timing report)
    seed 4: FAILED (stopped at the time limit of 9000 s; no timing report)
    seeds passing: none of 2 1 3 4

| Seed | Router1 at the stop | Arcs left (of about 294,000) |
|---|---|---|
| 2 | 7,801 s | 31,087 |
| 1 | 7,577 s | 40,858 |
| 3 | 7,631 s | 66,306 |
| 4 | 7,814 s | 88,532 |

## Routing time and placed wirelength

No seed of this run routed within the limit, against three of four in run
09 on nearly the same netlist. The final wirelength of the placer's
annealing tells the seeds apart. Every seed of run 09 at or below 642,000
routed in about 3,000 s of router1, the seeds near 675,000 took 3,828 s or
did not finish, and every seed of this run placed at 660,000 or more.

| Run, seed | Placed wirelength | Placer's clk_dp estimate | Router1 | Arcs left at the end |
|---|---|---|---|---|
| 09, 2 | 636,954 | 57.65 MHz | 3,111 s | 0 |
| 09, 1 | 642,167 | 61.33 MHz | 2,975 s | 0 |
| 09, 4 | 672,325 | 54.46 MHz | 3,828 s | 0 |
| 09, 3 | 677,606 | 55.44 MHz | 7,569 s, stopped | 49,179 |
| 10, 2 | 659,786 | 62.21 MHz | 7,801 s, stopped | 31,087 |
| 10, 1 | 687,072 | 56.83 MHz | 7,577 s, stopped | 40,858 |
| 10, 3 | 688,149 | 58.02 MHz | 7,631 s, stopped | 66,306 |
| 10, 4 | 698,780 | 63.22 MHz | 7,814 s, stopped | 88,532 |

The result register adds 44 flip-flops, which cannot by itself explain a
spread of about 10 % in wirelength, so the spread is taken as the static
placer's variation between seeds and netlists at 72.8 % COMB and 87.5 %
DP16KD. The remedy this points to is a placement that keeps the
wirelength low on every seed, by less logic or by constraints, not a longer
limit. No congestion map was made.

## Extra seeds

Seeds 5, 6 and 7 of the same netlist were started by hand with
`flow/pnr.sh` about 30 minutes before this run ended, beside its last
stretch, to look for a placement that routes. Seeds 5 and 6 placed at
718,324 and 702,731 and were stopped by hand early in routing, since no
placement that long has routed within the limit. Seed 7 placed at 646,693,
with a clk_dp estimate of 60.38 MHz. It was stopped by hand at the end of
the session with 21,417 arcs left after 3,373 s of router1. At the pace of
its last 1,000 s it would probably have finished within the flow's limit,
but it gives no timing figure.

## Not checked

The clock monitor and result changes have no routed result: the clk_dp
figure they were made for rests on run 09, where the clock monitor's path
was the only one over 12.5 ns on seeds 2 and 4 and the result path reached
12.38 ns on seed 4.
