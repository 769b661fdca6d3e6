# Full image after the area stage: places on every seed, routes on one, clk_dp at 63.8 MHz

`make pnr` at 164dcd2 (RTL of 3b9ca2f, synthesis key 1283cdc293d226d4),
nextpnr-ecp5 0.11.1 `--placer static --router router1` on seeds 2, 1, 3 and
4 side by side with the committed LPF and the flow's limit of 5,400 s, on a
machine also running CI, a netlist build and out-of-context runs. This is
the image of the area stage (out-of-context record): most distributed RAM
moved to block RAM and logic trimmed in every unit, with every port and
every top-level run unchanged. `placement.png` is seed 2, coloured by unit
(channelizer orange, carrier search light blue, lanes green, rest of the
header test dark blue, symbol path yellow, SDRAM brown, link vermilion,
registers pink).

## Figures

    TRELLIS_COMB     60851 of   83640 ( 72.8 %)     run 05: 70695 (84.5 %)
    TRELLIS_FF       58410 of   83640 ( 69.8 %)     run 05: 60228
    TRELLIS_RAMW       303 of   10455 (  2.9 %)     run 05:  1119
    DP16KD             182 of     208 ( 87.5 %)     run 05:   116
    MULT18X18D          92 of     156 ( 59.0 %)     run 05:    90

| Seed | Placement | Estimate after placement, clk_dp | Routing | Result |
|---|---|---|---|---|
| 2 | legal, SA refinement 768 s | 43.71 MHz | 3,458 s, complete | 4,732 s in all; clk_dp 63.78 MHz, missed |
| 1 | legal, SA 862 s | 45.08 MHz | 41,658 of 294,391 arcs left after 4,057 s | stopped at the limit |
| 3 | legal, SA 870 s | 54.51 MHz | 68,765 of 294,336 arcs left after 4,040 s | stopped at the limit |
| 4 | legal, SA 859 s | 52.41 MHz | 42,223 of 294,262 arcs left after 4,058 s | stopped at the limit |

Seed 2, routed:

| Clock | Target | Seed 2 |
|---|---|---|
| clk_dp | 80 MHz | 63.78 MHz, missed |
| clk_sdram | 100 MHz | 102.19 MHz |
| clk_link | 75 MHz | 167.00 MHz |
| adc_clk | 40 MHz | 208.33 MHz |
| spi_sclk | 25 MHz | 63.41 MHz |

Hold: no violation in seed 2's routed report. Crossings (`flow/crossings.py`):
every crossing of seed 2 is within its budget; the largest are clk_sdram to
clk_dp at 7.85 ns against 12.50 ns and clk_dp to clk_sdram at 5.33 ns against
10.00 ns. Seeds 1, 3 and 4 have no timing, hold or crossing figures.

Worst paths of seed 2:

    15.68 ns (routing 14.19, 6 logic) clk_dp
        from core.sdram_replay.presenter.carrier_state_TRELLIS_FF_Q_2
        to   core.symbol_path.g_carrier[1].carrier.offset_TRELLIS_FF_Q_6
     9.79 ns (routing  8.38, 4 logic) clk_sdram
        from core.sdram_replay.control_crossing.target_rst_TRELLIS_FF_Q
        to   core.sdram_replay.scheduler.write_lost_TRELLIS_FF_Q

    Info: [ -3178,  -1054) |+
    Info: [ -1054,   1070) |**+            (one * is 789 endpoints)

## Cause

The static placer now converges. Its COMB group starts at 72.75 % and its
block-RAM group at 87.50 %, and both legalise, where run 05 stalled with the
block-RAM overlap at 16 to 19 % behind 84.5 % COMB. An earlier synthesis of
the same stage, with only the channelizer and carrier search changed (77.5 %
COMB, 487 RAMW), also placed on two seeds run by hand. Its seed 1 reached
that run's own limit of 3,600 s with 83,816 arcs still to route, and seed 2
was stopped during routing to free the machine.

Routing is the new limit. router1 needs 3,458 s on seed 2 and about 4,500 s
or more on the others, so three seeds ran into the flow's limit. The worst
clk_dp path is a control path that crosses four units with no register: the
replay state of the SDRAM presenter sets the channelizer's replay_active,
which clears the symbol path's carrier, whose grid logic enables the offset
register. 14.19 of its 15.68 ns are routing, across the die, because the
symbol path's 48 delay RAMs sit in block-RAM rows all over the device and
pull its logic with them (the yellow in the picture). The slack histogram
has a few hundred endpoints between -3.2 and -1.1 ns and more just below
zero, so this path is the worst of several, not the only one.

## Next

Register the cross-unit controls at their receiving unit (replay_active and
the enables derived from it into the symbol path and the channelizers, and
the other control nets that leave one unit for another) and keep each
carrier's symbol-path logic near its own delay RAMs, then rerun. A shorter
route of the symbol path's logic should also shorten routing. The same
placements with router2 (seeds 3 and 4, run by hand beside this run) do
not help: after about 42 minutes of routing, seed 4 was at 22,591 overused
wires in its iteration 14 (100,385 in iteration 1, and no lower than 18,523
since iteration 11), and seed 3 at 35,990 in iteration 13, up from 27,016 in
iteration 9. Both were stopped there.

Not run: the bitstream of seed 2 was packed by the flow but the image does
not meet timing; no full-image result exists for the SDRAM write mask of
c9457d4, which came after this synthesis.
