# Reset sinks taken off the header test's reset nets

Run 18 routed only seed 3 of the release 1.1 netlist (944f7fe8f945aa78):
seeds 2, 1 and 4 were stopped at the flow's 9,000 s limit with router1 still
re-routing. This run finds the nets that router1 kept re-routing, takes the
synchronous-reset sinks off them in the RTL of e1fb7d5, and places and routes
the new netlist with `make pnr` (flow key 6282f4edeb9b4c34, synthesis key
d03a3cec40cb40c4, nextpnr-ecp5 0.11.1, `--placer static --router router1`,
the committed LPF and floorplan, seeds 2, 1, 3 and 4 side by side).
`placement.png` is seed 2; `excerpts.txt` holds the flow's figures quoted
here.

## Cause

Seeds 2, 1 and 4 of the run 18 netlist were placed again and routed with
`--debug-router`, and each routed arc and each rip-up was counted per net.
The runs were stopped after 250,000 to 270,000 router iterations, long
before the point where run 18's seeds stopped converging, so the counts show
the early phase only. Over iterations 57,000 to about 160,000 of seed 1:

    arcs routed      876, 824, 575, 545, 454, 441, 331   seven lanes' rst_lane (323 sinks each)
                     768                                  rst_header_test (439 sinks)
    rip-ups          206, 99, 95, 74, 68, 67, 64          made while routing the lanes' rst_lane
                     101                                  made while routing rst_header_test
    wires ripped     4,692 H06E, 1,985 D, 1,188 H06W, 1,153 V06S, 480 LSR

Over iterations 230,000 to 270,000 of seed 2, rst_header_test (393 arcs)
and lane 0's rst_lane (230) were routed most often, and the ripped wires lay
in X30 to X80, Y30 to Y50, around the block RAM row of the window buffers.
301 of each lane's 323 reset sinks were the LSR pins of its metric ring
(seven of eight 43-bit registers), and 288 of the header test's 439 were the
LSR pins of the decision's counters (LOCKS, REJECTS and the sequence
numbers).

The run 18 netlist differs from that of run 17 only by the enable copies and
the table constants. Both have 188 nets of more than 100 sinks, and the
largest differ by a few sinks at most. The reset trees were as large in run
17, whose placements happened to route.

## Fix

The ring takes no reset: the first dump of a pass adds to zero in place of
the ring, so the ring never needs clearing, and the decision's counters take
a kept registered copy of the reset (e1fb7d5). Synthesis then has 15,566
synchronous-reset flops against 18,318. Each rst_lane drives 20 or 21 sinks,
the header test's reset 148 and the counters' copy 288 LSR pins. The
netlist grows by 309 LUT4 for the ring's zero select and by 49 flops.

## Result

| Seed | Flow | Router1 | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 18 clk_dp |
|---|---|---|---|---|---|---|---|---|
| 2 | 2,891 s | 2,053 s | 85.00 | 128.68 | 146.43 | 193.16 | 69.16 | stopped at 9,000 s |
| 1 | 3,123 s | 2,113 s | 82.01 | 130.55 | 157.38 | 205.17 | 67.57 | stopped at 9,000 s |
| 3 | 2,733 s | 1,873 s | 87.76 | 129.32 | 170.91 | 184.84 | 68.14 | 84.08 |
| 4 | 3,008 s | 2,192 s | 83.98 | 132.19 | 157.55 | 162.55 | 72.45 | stopped at 9,000 s |

Every seed routed with no hold violation and every crossing within one
period of the receiving clock (largest clk_sdram to clk_dp, 6.92 to
7.55 ns of 12.50 ns), and the flow reported "seeds passing: 2 1 3 4 of
2 1 3 4" and packed the bitstream of seed 2. The final placement
wirelength fell from 604,192 at the tenth iteration of the run 18 netlist on
seed 2 to 587,733.

clk_dp is limited by a different path on each seed, every one of them over
9.6 ns of routing:

    seed 2  11.77 ns  core.spi.request_address -> core.regs.read_data
    seed 1  12.19 ns  core.clock_monitor.hold -> core.sdram_replay.presenter.copy
    seed 3  11.39 ns  carrier 3 release_copy_buffer -> carrier 3 returned_valid
    seed 4  11.91 ns  carrier 3 reject_any -> carrier 3 window control fill

Run 18's record first read the last column of router1's progress lines as
overused wires. It is the number of arcs still to route, and that record now
says so.

## Release run

`make pnr` ran again as a stage of `make release` on the candidate 23e9bb5,
from a clean clone with an empty build folder. Its synthesis and flow keys
are those of this trial (d03a3cec40cb40c4, 6282f4edeb9b4c34), and every
seed gave the figures above to the digit, with the same placement picture.
Seeds 2, 1, 3 and 4 took 2,947, 3,383, 2,841 and 3,196 s (router1 2,130,
2,383, 2,002 and 2,397 s), and the stage 3,862 s with synthesis.

## Not checked

The trial shared the machine with a test suite and CI runs of other work
(load average 10 to 28), so its times are not those of an idle machine. The
debug runs were stopped before their stall, so the nets of the stall itself
were not counted, and router2 on the run 18 netlist, started beside them
with `--tmg-ripup` on seeds 2 and 1, was stopped at its tenth iteration with
12,370 and 13,970 wires overused. The bitstream was not loaded on a board.
