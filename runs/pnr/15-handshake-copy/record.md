# The current RTL meets every clock on all four seeds

`make pnr` (flow key fa102345ef49e056) on the RTL of 810e920, synthesis key
f3f61ceb19b06d35, nextpnr-ecp5 0.11.1 `--placer static --router router1`,
the committed LPF and floorplan, seeds 2 (committed), 1, 3 and 4 side by
side on a 15-core machine that also ran run 14's routing and two CI runs.
`placement.png` is seed 2, coloured as in run 07; `excerpts.txt` holds the
log and summary lines quoted here.

## Figures

    TRELLIS_COMB     60746 of   83640 ( 72.6 %)
    TRELLIS_FF       58537 of   83640 ( 70.0 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The RTL differs from that of run 14 (a82b9bc) only in the SDRAM handshake,
whose acknowledge now crosses from a copy one destination cycle later. The
table sets the two runs side by side.

| Seed | Final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 14 clk_dp / clk_sdram |
|---|---|---|---|---|---|---|---|
| 2 | 608,235 | 5,242 s | 6,653 s | 84.37 | 138.68 | no violation | 88.72 / 113.20 |
| 1 | 597,585 | 4,342 s | 5,883 s | 82.05 | 124.91 | no violation | 81.27 / 118.86 |
| 3 | 599,251 | 4,809 s | 6,385 s | 84.03 | 124.92 | no violation | 84.22 / 127.21 |
| 4 | 609,522 | 6,828 s | 8,423 s | 87.09 | 127.08 | no violation | 86.85 / 135.15 |

`make pnr` reports "seeds passing: 2 1 3 4 of 2 1 3 4". Every seed meets
every clock with no "Hold/min time violations" line in its log: clk_link
at 156.2 to 174.4 MHz, adc_clk at 190.7 to 228.8 MHz and spi_sclk at 61.7
to 70.3 MHz besides the two above. All 16 clock crossings of every seed are
within one period of the receiving clock, the largest being clk_sdram to
clk_dp 6.94 ns (seed 1, budget 12.50 ns) and clk_dp to clk_sdram 5.44 ns
(seed 3, budget 10.00 ns). Seed 4 finished 577 s inside the flow's limit of
9,000 s; its router1 took 6,828 s, against 5,356 s for the same seed in run
14, at a similar final wirelength.

## What changed the result

The worst clk_sdram paths of the four seeds no longer start at the
control crossing's acknowledge flop. They start at the notice crossing's
launch flop (seed 2, 7.21 ns), the controller's word counter (seeds 1 and
4, 8.01 and 7.87 ns) and the notice crossing's acknowledge synchronizer
(seed 3, 8.01 ns), all local to the SDRAM corner, with 4.8 to 6.0 ns of
routing. clk_sdram is at 124.9 MHz or more on every seed, against 113.2
MHz at worst in run 14.

## What still limits

clk_dp is set by the carrier searches' window control on seeds 2, 1 and 3
(11.85 to 12.19 ns), from the control's current or few_free flop to the
clock enables of its index register, with 10.6 to 11.0 ns of routing and
four logic levels. Seed 4's worst clk_dp path (11.48 ns) is the register
block's read data from the SPI request address. The matched filters of the channelizers have at most
four pins above 11.0 ns on any seed (carrier 0's, the worst path of seed 1
in run 14, two on seed 2 and three on seed 4).

## Not checked

The out-of-context timing of the changed units was not rerun.
