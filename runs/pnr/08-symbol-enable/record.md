# Symbol-path enable registered: clk_dp from 63.8 to 76.9 MHz on seed 2

`make pnr PNR_SEEDS="2 3"` on the RTL of afa23fd (synthesis key
a013553d7d4f95ac), nextpnr-ecp5 0.11.1 `--placer static --router router1`,
the committed LPF and the flow's limit of 5,400 s, on a machine also running
CI. Only the committed seed and one other were run, to finish within the
session. The one change against run 07 is in the core: the enable of the
symbol path (`carrier_enable & ~replay_active`) passes one register before
it reaches the carriers. It acts a cycle late, and an assertion in the core
shows that this cycle never carries a channel sample; the 30 top-level runs
pass bit-exact with it. `placement.png` is seed 2, coloured as in run 07.

## Figures

    TRELLIS_COMB     60743 of   83640 ( 72.6 %)
    DP16KD             182 of     208 ( 87.5 %)

| Clock | Target | Run 07, seed 2 | Run 08, seed 2 |
|---|---|---|---|
| clk_dp | 80 MHz | 63.78 MHz | 76.89 MHz, missed |
| clk_sdram | 100 MHz | 102.19 MHz | 124.22 MHz |
| clk_link | 75 MHz | 167.00 MHz | 144.97 MHz |
| adc_clk | 40 MHz | 208.33 MHz | 208.42 MHz |
| spi_sclk | 25 MHz | 63.41 MHz | 65.31 MHz |

Seed 2 placed (SA refinement 746 s) and routed (router1 3,200 s), 4,412 s in
all. Hold: no violation in its routed report. Crossings: every one within
budget, the largest clk_dp to clk_sdram at 7.05 ns against 10.00 ns. Seed 3
placed with an estimate of 52.60 MHz for clk_dp and was stopped at the
flow's limit of 5,400 s with 30,929 arcs still to route after 4,138 s of
routing; `flow/pnr.sh` reports both seeds as failed.

    13.01 ns (routing 10.92, 10 logic) clk_dp
        from core.carriers[3].search.control.release_valid_TRELLIS_FF_Q
        to   core.carriers[0].search.control.decided_TRELLIS_FF_Q

    Info: [  -505,   1486) |+          (one * is 766 endpoints)

## Cause and next step

The registered enable removed run 07's worst path and shortened routing
(3,200 s against 3,458 s). What is left is close: the slack histogram's
lowest bucket starts at -0.5 ns and holds fewer than 766 endpoints, and the
worst path runs from one carrier's release to another carrier's decision
flag through the header test, 10.9 of 13.0 ns routing. The next step is that release
and result traffic between the carrier searches and the header test, which
crosses the die without a register, and a second seed that routes within
the limit.
