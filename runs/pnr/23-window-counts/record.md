# Place and route of main after the SDRAM crossing copies and the scan's key test

Run 22 (c2282d0) met clk_dp on every seed with 1.85 ns of slack on the
committed seed 2, but seed 2 missed clk_sdram on the SDRAM notice crossing.
Two changes followed before this run: each single-bit synchronizer of the
SDRAM replay feeds one local flop (0a28f71), and the window control forms
the weakest window's key test in the scan (c0ef53c). Neither had been placed
in the whole image. This run places and routes the RTL of 5abffa4, which is
unchanged at 7a412f2, with `make pnr` (flow key 58216347bf0f2cf6, synthesis
key c182fc57c6a80ba6, nextpnr-ecp5 0.11.1, `--placer static --router
router1`, the committed LPF and floorplan, seeds 2, 1, 3 and 4 side by side
on an otherwise idle machine). `placement.png` is seed 2, and
`excerpts.txt` holds the flow's figures and the worst clk_dp path of each
seed hop by hop.

## Result

The table below gives each seed's maximum frequency in MHz.

| Seed | Flow | Router1 | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 22 clk_dp |
|---|---|---|---|---|---|---|---|---|
| 2 | 3,728 s | 2,932 s | 78.99, missed | 116.59 | 156.96 | 174.55 | 64.17 | 93.86 |
| 1 | 3,528 s | 2,510 s | 75.19, missed | 132.43 | 147.60 | 174.37 | 64.85 | 96.49 |
| 3 | 3,983 s | 2,927 s | 73.05, missed | 113.64 | 140.92 | 161.45 | 66.26 | 93.78 |
| 4 | 4,018 s | 3,213 s | 75.30, missed | 128.45 | 155.52 | 164.66 | 69.23 | 92.53 |

clk_sdram is met on every seed, so the local synchronizer copies did what
they were for. clk_dp misses 80 MHz on all four seeds, so no seed passes and
the image on main does not close. No seed has a hold violation, and every
crossing is within its budget.

## Cause

On every seed the worst clk_dp path runs from carrier 0's cancel_mask to
its rules_plan register in the window control, 12.66 ns on seed 2 and
13.30 ns on seed 1, of which 10.19 and 10.94 ns are routing, over 9 to 11
logic levels. The cone counts the cancel mask twice (the free buffers after
the cancels and the filling buffers left), picks the lowest free buffer and
decodes the open mask from it. Synthesis built part of it from PFUMX and
L6MUX21 cells, and the placer put those 20 to 25 columns from the rest of
the cone, so the path crosses the die twice:

    routing   1.43 ns  to [7, 38]   ...rules_plan_TRELLIS_FF_Q_17_DI_..._L6MUX21_...
    routing   1.93 ns  to [28, 26]  ...rules_plan_TRELLIS_FF_Q_17_DI_LUT4_Z
    routing   1.95 ns  to [7, 40]   ..._L6MUX21_...
    routing   1.74 ns  to [20, 25]  core.carriers[0].search.control.rules_plan_TRELLIS_FF_Q_10

In run 22 this cone was not among the worst paths, and the rule plan's
worst path was the 36-bit metric compare (10.36 ns), which c0ef53c moved
into the scan. Why the placer now spreads the counting cone was not found;
the run shows only that it does on every seed.

## Fix

The counts that the rules test are kept with the scan (Microarchitecture,
Rule sequencer), so the prepare step reads them from flops. Run 24 places
that RTL.
