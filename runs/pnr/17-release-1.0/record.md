# Release commit 1c6cc93: every clock met on all four seeds

`make pnr` (flow key 2c8bb153293786d7) on the release commit 1c6cc93,
synthesis key 9f10a5d897d95983, nextpnr-ecp5 0.11.1 `--placer static
--router router1`, the committed LPF and floorplan, seeds 2 (committed), 1,
3 and 4 side by side, as a stage of `make release` from a clean clone with
an empty build folder. The floorplan placed all 274 block RAMs and
multipliers, two header-test multipliers by rank after a rename, as in
run 16. `placement.png` is seed 2; `excerpts.txt` holds the log and summary
lines quoted here.

## Figures

    TRELLIS_COMB     61205 of   83640 ( 73.2 %)
    TRELLIS_FF       59042 of   83640 ( 70.6 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The RTL differs from that of run 16 (ccad5b0) by the three timing fixes
named in its record, the PLL loss interrupt on every fall and the DROPS
gate (235 COMB cells fewer, 368 flops more).

| Seed | Final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 16 clk_dp / clk_sdram |
|---|---|---|---|---|---|---|---|
| 2 | 589,385 | 4,446 s | 5,709 s | 87.28 | 125.06 | no violation | 78.71 missed / 129.89 |
| 1 | 590,445 | 4,827 s | 6,369 s | 89.09 | 128.14 | no violation | 74.56 missed / 128.21 |
| 3 | 596,033 | 4,414 s | 5,969 s | 86.85 | 141.08 | no violation | 82.39 / 130.02 |
| 4 | 596,343 | 4,759 s | 6,196 s | 83.40 | 130.86 | no violation | 78.19 missed / 136.78 |

`make pnr` reports "seeds passing: 2 1 3 4 of 2 1 3 4" and exited 0 after
7,516 s, synthesis included. Every seed routed within 6,369 s (limit
9,000 s), every other clock is met on every seed (clk_link 141.4 to 148.8
MHz, adc_clk 136.4 to 184.2 MHz, spi_sclk 62.8 to 68.7 MHz), no log has a
"Hold/min time violations" line, and all 16 clock crossings of every seed
are within one period of the receiving clock: clk_sdram to clk_dp 6.38 ns
at most (seed 2, budget 12.50 ns) and clk_dp to clk_sdram 5.29 ns (seed 3,
budget 10.00 ns). The bitstream of seed 2 packed.

A trial of the same netlist on seeds 2 and 1, run by hand from a clone of
a4cae8c before the release run (the commits between change no RTL that
synthesis reads), gave the same router iterations and the same figures on
both seeds, so placement and routing are repeatable for one netlist,
floorplan and seed.

## What changed

The paths that limited run 16 are gone from the top of the list.

| Unit | Run 16, worst seed | Run 17, same seed |
|---|---|---|
| carrier 0 channelizer (matched filter input) | 13.21 ns, seed 1 | 10.10 ns |
| carrier 0 search (window control index and current) | 12.70 ns, seed 2 | 10.93 ns |
| carrier 3 search (window control current) | 12.79 ns, seed 4 | 11.63 ns |

The window control's pop now decides from registered tests, so the due
compare against the sample index and the threshold test are no longer on
the enables of the index and current registers, and the pop loads 67 of the
record's 169 bits. The matched filter's input register gave the hop across
the die a cycle of its own, and the AGC's gain enable no longer waits for
the block position compare. The clk_dp pins above 11.0 ns fell from 147 to
421 per seed in run 16 to 19 to 56. The logic levels of the new paths were
not counted.

## What limits clk_dp now

The worst clk_dp path of every seed runs from carrier 2's enable flop in
the core to the clock enables of the carrier search's held sample register
(`held_tag`), through the search's clear and token logic:

    seed 2  11.46 ns (routing 10.34, 4 logic)  core.carriers[2].channelizer.enable -> carriers[2].search.held_tag
    seed 1  11.22 ns (routing 10.11, 4 logic)
    seed 3  11.51 ns (routing 10.40, 4 logic)
    seed 4  11.99 ns (routing 10.87, 4 logic)

The enable is one flop shared by the carrier's channelizer, search and
symbol path, so its route is long. The next units are the register block's
read data (11.82 ns, seed 4) and the other carrier searches' result return
(11.61 to 11.63 ns, seed 4). A copy of the carrier enable registered inside
each carrier search, as the restart already has, is the fix to make if a
later change needs more margin. It was not made for this release.

## Not checked

No seed was rerun. The latest arrival by unit is in the Floorplan document,
Worst Paths by Unit; the crossings were read from each seed's
`crossings.txt`.
