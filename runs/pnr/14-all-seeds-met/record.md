# Every clock met on all four seeds

`make pnr` (flow key b9621f4902f98299) on the RTL of a82b9bc, synthesis key
c775f658975e0a82, nextpnr-ecp5 0.11.1 `--placer static --router router1`,
the committed LPF and floorplan, seeds 2 (committed), 1, 3 and 4 side by
side on a 15-core machine that also ran the four seeds of run 13, two test
suites, a CI run and the four seeds of the next run. `placement.png` is seed
2, coloured as in run 07; `excerpts.txt` holds the log and summary lines
quoted here.

## Figures

    TRELLIS_COMB     60812 of   83640 ( 72.7 %)
    TRELLIS_FF       58536 of   83640 ( 70.0 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The RTL differs from that of run 13 (bed925c) by the capture's register
stage on the selected carrier's stream (7388ff4) and the presenter's
registered carrier-loss flag (a82b9bc). The table sets the two runs side by
side.

| Seed | Final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 13 clk_dp / clk_sdram |
|---|---|---|---|---|---|---|---|
| 2 | 599,343 | 5,181 s | 6,564 s | 88.72 | 113.20 | no violation | 86.40 / 102.92 |
| 1 | 604,359 | 5,591 s | 6,886 s | 81.27 | 118.86 | no violation | 80.19 / 119.13 |
| 3 | 598,311 | 5,968 s | 7,146 s | 84.22 | 127.21 | no violation | 79.26, missed / 134.32 |
| 4 | 602,551 | 5,356 s | 6,770 s | 86.85 | 135.15 | no violation | 85.91 / 93.79, missed |

`make pnr` reports "seeds passing: 2 1 3 4 of 2 1 3 4". Every clock is met
on every seed: clk_link at 145.9 to 161.6 MHz, adc_clk at 171.7 to 193.5
MHz and spi_sclk at 64.4 to 71.6 MHz besides the two above. No log has a
"Hold/min time violations" line. All 16 clock crossings of every seed are
within one period of the receiving clock, the largest being clk_sdram to
clk_dp 7.19 ns (seed 3, budget 12.50 ns) and clk_dp to clk_sdram 5.59 ns
(seed 3, budget 10.00 ns). Every seed finished within the flow's limit of
9,000 s.

## What changed the result

The capture carrier selection, the worst clk_dp path of seed 3 in run 13
(12.62 ns), no longer appears among the pins above 10.5 ns on any seed.
clk_sdram on seed 4 rose from 93.79 to 135.15 MHz without a clk_sdram
change in the RTL. Its worst path in run 13 started at the control
crossing's acknowledge flop, which sat at X93/Y71, 66 rows from the
scheduler it feeds; this placement does not repeat here, and the
handshake change of 810e920 removes the pull on that flop from the
clk_dp side for the next run.

## What still limits

- clk_dp on seed 1 (12.30 ns, 0.20 ns of slack) is carrier 0's
  channelizer: the second half-band's tail_first flop at X21/Y59 drives the
  matched filter's input decode at X64 to X77, Y20 to Y33, whose clock
  enable for the job count reaches X50/Y85. Routing is 10.88 ns of it.
  The same unit has 176 pins above 10.5 ns on this seed.
- Seeds 2 to 4 have their worst clk_dp paths (11.27 to 11.87 ns) in the
  carrier searches' window control.

## Not checked

The out-of-context timing of the changed units was not rerun. The
channelizer path of seed 1 has no fix yet.
