# Release candidate ccad5b0: clk_dp missed on the committed seed

`make pnr` (flow key bcbad0240ef64008) on the release commit ccad5b0,
synthesis key aedb3b16cf8e0913, nextpnr-ecp5 0.11.1 `--placer static
--router router1`, the committed LPF and floorplan, seeds 2 (committed), 1,
3 and 4 side by side, as a stage of `make release` from a clean clone with
an empty build folder. The floorplan placed all 274 block RAMs and
multipliers, two header-test multipliers by rank after a rename.
`placement.png` is seed 2; `excerpts.txt` holds the log and summary lines
quoted here.

## Figures

    TRELLIS_COMB     61440 of   83640 ( 73.5 %)
    TRELLIS_FF       58674 of   83640 ( 70.2 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The RTL differs from that of run 15 (810e920) by the release verdict of the
window control, the SOF threshold in three multiplier passes, the PLL lock
status and the lock store forwarding: 694 COMB cells more.

| Seed | Final wirelength | Router1 | Flow | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 15 clk_dp / clk_sdram |
|---|---|---|---|---|---|---|---|
| 2 | 603,588 | 5,947 s | 7,553 s | 78.71 missed | 129.89 | no violation | 84.37 / 138.68 |
| 1 | 613,410 | 5,679 s | 7,399 s | 74.56 missed | 128.21 | no violation | 82.05 / 124.91 |
| 3 | 612,836 | 5,755 s | 7,316 s | 82.39 | 130.02 | no violation | 84.03 / 124.92 |
| 4 | 615,270 | 5,674 s | 7,286 s | 78.19 missed | 136.78 | no violation | 87.09 / 127.08 |

`make pnr` reports "seeds passing: 3 of 2 1 3 4" and fails, because the
committed seed missed clk_dp. Every seed routed within 7,553 s (limit
9,000 s), every other clock is met on every seed (clk_link 145.0 to 161.6
MHz, adc_clk 185.7 to 221.9 MHz, spi_sclk 62.3 to 70.6 MHz), no log has a
"Hold/min time violations" line, and all 16 clock crossings of every seed,
now with the chip reset's clear of PLL_LOSS (clk_ref to clk_dp), are within
one period of the receiving clock: clk_sdram to clk_dp 7.19 ns at most
(seed 1, budget 12.50 ns) and clk_dp to clk_sdram 5.93 ns (seed 4, budget
10.00 ns). The bitstream of seed 2 packed.

## What limits clk_dp

The worst clk_dp paths fall in two places, both named as thin margins after
run 15.

    seed 2  12.71 ns (routing 10.87, 8 logic)  carriers[0].search.control.index -> index
    seed 4  12.79 ns (routing 11.37, 6 logic)  carriers[3].search.control.few_free -> current
    seed 1  13.41 ns (routing 11.46, 7 logic)  carriers[0].channelizer.u_hb2.tail_first -> u_matched.step
    seed 3  12.14 ns (routing 10.18, 7 logic)  carriers[0].channelizer.u_hb2.tail_first -> u_matched.step

The window control of the carrier searches gained the release verdict's
wait step and the restart exception of the apply step. Its index and
current registers now take their enables through 6 to 8 logic levels,
against 4 in run 15, and their pins above 11.0 ns grew from 59 (seed 2,
run 15) to 229 (carriers 0 and 3 on seed 2). Out of context the carrier
search still reaches 124 MHz, so the loss comes from routing on the full
device, 10.9 to 11.4 ns of each path.

Carrier 0's channelizer passes the second half-band's output flags
(tail_first, out_valid) to the matched filter's input decode in the same
cycle. The floorplan puts that half-band's block RAMs at X13 to X15, Y 70
and the matched filter's at X78 to X84, Y 22, so the net crosses the die
(4.05 ns on seed 1 for one hop). Run 14 already had this path at 0.20 ns of
slack on seed 1.

## Fix to make

The two proposed fixes below add latency in clk_dp cycles only, never in
samples, so the model stays as it is:

- register the matched filter's input sample and flags in
  `acq_channelizer`, so that the cross-die hop has a cycle of its own, and
  clear that register with the filter's flush;
- take the window control's release and verdict decode off the enables of
  index and current, by registering the restart exception and the few_free
  test a cycle ahead. The cycle budget of the window control's steps has
  not yet been worked through for this change.

A floorplan regenerated from this netlist (`make floorplan`, about 75
minutes) would also bring carrier 0's channelizer block RAMs together, but
it treats the symptom and is left for after the RTL fixes.

## Not checked

No fix was made or placed in this run. The clk_dp figures of seeds that
missed are the routed ones with their own placement; no seed was rerun.
