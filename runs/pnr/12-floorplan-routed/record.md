# Every seed routed with the floorplan; clk_sdram missed on all four

`make pnr` (flow key 22f8f94208c4b510) on the RTL of 665e7d9, synthesis
key 3f264c1dc2e6f599 (the netlist of runs 10 and 11), nextpnr-ecp5 0.11.1
`--placer static --router router1`, the committed LPF and the committed
floorplan of the block RAMs and multipliers (second round of run 11), seeds
2 (committed), 1, 3 and 4 side by side on a 15-core machine that also ran
one test suite. `placement.png` is seed 2, coloured as in run 07;
`excerpts.txt` holds the log and summary lines quoted here.

## Figures

    TRELLIS_COMB     60878 of   83640 ( 72.8 %)
    TRELLIS_FF       58445 of   83640 ( 69.9 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

| Seed | Placer's final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold |
|---|---|---|---|---|---|---|
| 2 | 612,733 | 5,113 s | 6,296 s | 81.15 | 73.69, missed | no violation |
| 1 | 606,900 | 4,195 s | 5,338 s | 75.51, missed | 90.06, missed | no violation |
| 3 | 608,228 | 4,567 s | 5,624 s | 78.67, missed | 75.13, missed | no violation |
| 4 | 622,305 | 4,697 s | 5,651 s | 80.31 | 72.93, missed | no violation |

Every seed routed, within the flow's limit of 9,000 s, for the first time
since run 09, where one seed of four stopped at the limit, and run 10,
where all four did. The placements are those that run 11 predicted for
this floorplan (same final wirelength on every seed): the fixed block RAM
and multiplier sites make the placer's result, and with it router1's time,
repeatable from seed to seed. clk_link (150.3 to 158.9 MHz), adc_clk
(200.5 to 223.6 MHz) and spi_sclk (60.2 to 69.6 MHz) are met on every
seed. No seed has a hold violation in the routed report (nextpnr printed no
"Hold/min time violations" line). All 16 clock crossings of every seed are
within one period of the receiving clock; the largest are clk_sdram to
clk_dp 8.04 ns (budget 12.50 ns, seed 4) and clk_dp to clk_sdram 6.84 ns
(budget 10.00 ns, seed 4). No seed passes: the release needs every clock
met on seed 2 and one other.

## Why clk_sdram misses

The worst clk_sdram path of seeds 2, 3 and 4 runs from the scheduler's
notice_waiting flop back to itself through six LUTs: 13.57 ns on seed 2,
of which 11.96 ns is routing, because the flop sits at X71/Y54 while every
cell it connects to is at X109 to X122, Y2 to Y4 beside the SDRAM pins.
The scheduler's other far cells are flops too (write_lost, prefer_replay,
host_issued, host_data_held, samples_left), and each has an LSR net of its
own: synthesis makes a synchronous reset of any condition that loads a
constant, and on the ECP5 all flops of a logic tile share one clock and one
LSR net, so such a flop needs a tile with no other flop in it. At 70 % of
the flops in use those tiles lie away from the crowded units.
`flow/lsr_groups.py` measures each flop's distance from the cells on its
data nets, by the size of its clock and LSR group:

| LSR group | Flops | Median distance | 90th percentile | Over 20 tiles away (seeds 1, 2, 3, 4) |
|---|---|---|---|---|
| no LSR | 39,692 | 2 | 11 | 1,783 / 1,755 / 1,772 / 1,764 (4.4 to 4.5 %) |
| one flop | 204 | 4 to 6 | 26 to 34 | 34 / 39 / 34 / 34 (17 to 19 %) |
| 2 to 8 flops | 589 | 1 to 2 | 3 to 11 | 5 to 11 (1 to 2 %) |
| more than 8 flops | 17,844 | 1 to 2 | 7 to 10 | 535 / 567 / 509 / 581 (3 %) |

The ranges of the medians and percentiles span the four seeds'
routed netlists. Flops alone in their LSR group are four times as likely to end
far from their logic as any other flop, and the clk_sdram unit, small and
in a crowded corner, is where it costs a cycle.

## Why clk_dp misses on seeds 1 and 3

The worst clk_dp path of seeds 1, 3 and 4 starts at the capture carrier
register and goes through the selection of the captured carrier's stream,
whose LUTs lie at X58 to X59 between the four carriers, back to the
capture's open_entry at X103 to X109: 13.24 ns on seed 1 (11.76 ns
routing). Seed 2's worst clk_dp path (12.32 ns, met) is in the SDRAM
presenter. The carrier searches' window controls and correlators have
pins above 11 ns on every seed, below the period.

## Changes after this run

- Synthesis now stops before flop mapping, marks each synchronous-reset
  flop whose clock, reset and reset polarity no other flop shares
  (`flow/srst_singletons.py`; 219 of 18,296 such flops in the netlist of
  bed925c) and turns those resets into data logic with dffunmap before
  mapping the rest. LUT4 count 34,606 against 34,612, flops 58,609.
- The correlator's sample memory is written on every incoming sample, which
  takes the restart copy, clear and token logic out of its write enable
  (12.02 ns on seed 4 of run 09).
- A register stage for the captured carrier's stream was tried: it passed
  lint, the model, every top-level run and every unit except the SDRAM
  replay unit, whose planted fault S8 in the presenter it no longer caught.
  It was taken out again, and the capture path above stays open.

No place and route has been run on the netlist of these changes.

## Not checked

The out-of-context timing of the changed units was not rerun. The reason
why the capture register stage hides fault S8 was not found.
