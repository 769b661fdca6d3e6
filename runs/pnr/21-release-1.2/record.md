# Place and route of release 1.2

`make pnr` ran as a stage of `make release` on the candidate b075a4c, from
a clean clone with an empty build folder (flow key 68a172e46b64aaa2,
synthesis key 6983c1aa65657ea8, nextpnr-ecp5 0.11.1, `--placer static
--router router1`, the committed LPF and floorplan, seeds 2, 1, 3 and 4 side
by side). The netlist adds the loop start to the symbol path and the kept
copies of run 20 to the header test, the register file and the SDRAM
replay. `placement.png` is seed 2, and `excerpts.txt` holds the flow's
figures quoted here and the list of `flow/fanout.py` after synthesis.

## Result

| Seed | Flow | Router1 | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 19 clk_dp |
|---|---|---|---|---|---|---|---|---|
| 2 | 3,511 s | 2,590 s | 80.54 | 131.18 | 156.69 | 150.31 | 73.19 | 85.00 |
| 1 | 3,590 s | 2,722 s | 89.18 | 129.28 | 153.99 | 204.29 | 69.03 | 82.01 |
| 3 | 3,331 s | 2,391 s | 81.57 | 129.30 | 130.60 | 161.84 | 71.48 | 87.76 |
| 4 | 3,224 s | 2,273 s | 81.74 | 133.92 | 138.93 | 175.62 | 68.54 | 83.98 |

Every seed routed with no hold violation and every crossing within its
budget (largest clk_sdram to clk_dp, 6.31 to 6.85 ns of 12.50 ns), the flow
reported "seeds passing: 2 1 3 4 of 2 1 3 4" and packed the bitstream of
seed 2. The stage took 4,141 s with a synthesis of 522 s. The device holds
63,180 COMB cells (75.5 %), 59,827 flops (71.5 %), 182 DP16KD and 92
MULT18X18D, against 61,552, 59,099, 182 and 92 in run 19.

The worst clk_dp paths:

    seed 2  12.42 ns (routing 10.58)  carrier 3 reject_any -> window control fill
    seed 1  11.21 ns (routing  8.85)  carrier 3 key_position -> window control cancel_mask
    seed 3  12.26 ns (routing  9.16, 21 logic)  symbol path carrier 2 grid offset -> loop_update
    seed 4  12.23 ns (routing  9.08, 23 logic)  symbol path carrier 2 grid offset -> loop_update

The register read and the clock monitor's hold, worst on two seeds of run
19, are gone from the worst paths (review R37), and the synthesized
netlist has 4 clk_dp nets above 300 sinks against 41 (rst_dp and three
nets driven by LUTs, as in run 20). Carrier 3's window control, worst on
seeds 3 and 4 of run 19, now limits seeds 2 and 1. On seeds 3 and 4 the
limit is the symbol path's grid: the frame index of the grid offset feeds
the update term, which now also tests the payload range of gear 6 (n of
1,032 and above), over 21 to 23 levels of logic. The committed seed 2 meets
80 MHz by 0.08 ns, the smallest margin of the four, against 0.31 ns in run
19.

## Not checked

The release run shared the machine with the acquisition campaign (run 15)
and the release's other checks. The grid path was not shortened, and the
window control paths were left as in run 20. The bitstream was not loaded on
a board.
