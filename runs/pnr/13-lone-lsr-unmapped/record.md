# Every clock met on seeds 2 and 1 with the lone resets unmapped

`make pnr` (flow key 5b2b537a5d146220) on the RTL of bed925c, synthesis
key 77c3a4c27a575331 (two-pass synthesis, 219 lone synchronous resets
turned into data logic), nextpnr-ecp5 0.11.1 `--placer static --router
router1`, the committed LPF and floorplan, seeds 2 (committed), 1, 3 and 4
side by side on a 15-core machine that also ran two test suites and the
synthesis of the next run. `placement.png` is seed 2, coloured as in run 07;
`excerpts.txt` holds the log and summary lines quoted here.

## Figures

    TRELLIS_COMB     60737 of   83640 ( 72.6 %)
    TRELLIS_FF       58445 of   83640 ( 69.9 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The table compares each seed with run 12 (RTL of 665e7d9), whose clk_sdram
was missed on every seed.

| Seed | Final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 12 clk_dp / clk_sdram |
|---|---|---|---|---|---|---|---|
| 2 | 606,595 | 5,261 s | 6,698 s | 86.40 | 102.92 | no violation | 81.15 / 73.69 |
| 1 | 605,183 | 5,364 s | 6,831 s | 80.19 | 119.13 | no violation | 75.51 / 90.06 |
| 3 | 608,783 | 4,889 s | 6,275 s | 79.26, missed | 134.32 | no violation | 78.67 / 75.13 |
| 4 | 601,120 | 5,115 s | 6,580 s | 85.91 | 93.79, missed | no violation | 80.31 / 72.93 |

Seeds 2 and 1 meet every clock with no hold violation (no "Hold/min time
violations" line in any log), which is the release condition. Every seed
routed within the flow's limit of 9,000 s. clk_link (148.1 to 170.0 MHz),
adc_clk and spi_sclk are met on every seed. All 16 clock crossings of every
seed are within one period of the receiving clock, the largest being
clk_sdram to clk_dp 5.65 ns (seed 4, budget 12.50 ns) and clk_dp to
clk_sdram 5.54 ns (seed 1, budget 10.00 ns).

## What the reset unmapping changed

`flow/lsr_groups.py` on the routed netlists finds 4 flops left alone in
their LSR group (204 in run 12), none more than 20 tiles from its logic on
any seed. The scheduler's notice_waiting flop, 13.57 ns on seed 2 of run 12,
is no longer among the worst paths, and clk_sdram gains 21 to 59 MHz on
every seed.

## What still limits

- clk_sdram on seed 4 (10.66 ns) and on seed 2 (9.72 ns, met by 0.28 ns)
  starts at the control crossing's acknowledge flop, a clk_sdram flop that
  also drives the clk_dp synchronizer. It sits at X93/Y71 on seed 4 and
  X94/Y53 on seed 2, while the scheduler it feeds is at X103 to X121, Y3 to
  Y6: 4.31 ns and 3.55 ns of routing on the first net. The rest of the path
  is the scheduler's accept and the controller's write-ready carry chain.
- clk_dp on seed 3 (12.62 ns) and seed 2's worst clk_dp path (11.57 ns)
  are the capture carrier selection, from the register block's capture
  carrier to the capture's open_entry.
- clk_dp on seed 1 (12.47 ns, met by 0.03 ns) is carrier 0's channelizer,
  from the second half-band's rate flop through the matched filter's job
  trigger to the step flop, with cells spread from Y7 to Y47 around the
  filter's fixed block RAM.

## Changes after this run

- 7388ff4: the capture registers the selected carrier's stream and the
  inputs that order it. The replay unit's planted fault S8 had been caught
  only by a lucky step of its stop sweep, so its run now holds the stop at
  the crossing until the overwrite report meets it.
- a82b9bc: the presenter registers its carrier-loss flag from the copy
  (seed 2's worst clk_dp path of run 12), and the replay unit has a carrier
  run with a planted fault.
- 810e920: the handshake's acknowledge crosses from a copy one destination cycle
  later, so the flop that the destination's logic reads is not pulled
  towards the other clock's logic.

## Not checked

The out-of-context timing of the changed units was not rerun. The
channelizer path of seed 1 has no fix yet.
