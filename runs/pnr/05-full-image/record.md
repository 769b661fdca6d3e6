# Full image on four seeds: placement does not converge at 84.5 % COMB

`make pnr` at commit 7b1372e (synthesis key 4486241b4925e94a, yosys
`synth_ecp5` with the reset copies and lane registers kept), nextpnr-ecp5
0.11.1 `--placer static --router router1` on seeds 2, 1, 3 and 4 side by
side with the committed LPF, on a machine also running CI and testbenches.
This is the first place and route of the whole image: symbol path, link
packet buffers, clock monitor, SDRAM controller, capture and replay.

## Figures

    TRELLIS_COMB   70695 of 83640 (84 %)     run 03: 54600 (65 %)
    TRELLIS_FF     60228 of 83640 (72 %)     run 03: 49057
    TRELLIS_RAMW    1119 of 10455 (10 %)     run 03: 936
    DP16KD           116 of   208 (55 %)     run 03: 57
    MULT18X18D        90 of   156 (57 %)     run 03: 80
    TRELLIS_IO        69 of   365 (18 %)

| Seed | Placer | Time | State when stopped |
|---|---|---|---|
| 2, 1, 3, 4 | static | 2,651 s each | about 3,200 iterations, overlap COMB 7.7 to 8.1 %, RAM 16.4 to 19.0 %, no longer falling |
| 1 | heap | 1,219 s | first of the analytical placer's iterations done, legal wirelength 3,956,921 |
| 3 | heap | about 1,300 s | stopped in the first iteration to free the machine |

No seed placed, so no seed has a timing report, a hold result, a crossing
figure, a placement picture or a bitstream. The four static seeds were
stopped by hand at 2,651 s, before the flow's limit of 3,600 s, once the
overlap had stayed flat for about 1,500 iterations, and `flow/pnr.sh`
reported each as failed (exit 143, no timing report).

## Cause

The static placer spreads each group to a target density of 70 %. Its log
gives the COMB group a utilisation of 84.52 % before spacers, so it cannot
reach its target, and the overlap of COMB and RAM cells stops falling:

    group COMB pre-spacer utilisation 84.52% (target 70.00%)
    overlap: COMB=8.0%, FF=2.0%, RAM=19.0%, MUL=0.0%     (iteration 3,000 of seed 2)

The heap placer, tried on seeds 1 and 3 with the same netlist, spent 1,219 s
on its first iteration, at a pace that cannot end within the flow's hour.
The image grew by about 16,000 COMB cells over run 03, mostly the symbol
path (about 8,500 LUT4 and 52 DP16KD), the SDRAM units (about 3,600), the
link's packet buffers (about 750) and the header test's floor and line
tests (about 1,100). The customer's estimate for the whole image is 53,400
LUTs, 64 %.

## Next

The fix is less logic, not placer settings: the units over their estimates
are the channelizers, the carrier searches and the header test (see the
out-of-context record). A synthesis of the same RTL without wide-LUT muxes
(`synth_ecp5 -nowidelut`, key e5af928e1b94c96b) gave 38,800 LUT4 and 10,623
CCU2C against 38,609 and 10,620, so it frees nothing and the flow keeps the
default mapping. It was not placed.
