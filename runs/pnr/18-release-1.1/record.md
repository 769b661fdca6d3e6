# Release 1.1 candidate ec898e1: 35-entry table and enable copies

`make pnr` (flow key 9460ae99d858c07b) on the netlist of the release 1.1
candidate ec898e1, synthesis key 944f7fe8f945aa78, nextpnr-ecp5 0.11.1
`--placer static --router router1`, the committed LPF and floorplan, seeds
2 (committed), 1, 3 and 4 side by side. The same netlist was placed and
routed twice: once as a trial from the working tree of 69b00d5 (whose RTL
and flow are those of ec898e1, hence the same keys), started at 15:40 UTC
on a machine that also ran five engineering jobs and, from 17:47, the
release run, and once as a stage of `make release` from a clean clone with
an empty build folder. `placement.png` is seed 3 of the trial; `excerpts.txt`
holds the log and summary lines quoted here.

The LPF, the PLL settings in `rtl/io/acq_io.sv` and `flow/pnr.sh` are those
of release 1.0: `git diff 1c6cc93 ec898e1 -- constraints rtl/io flow/pnr.sh`
prints nothing. The floorplan placed all 274 block RAMs and multipliers,
two header-test multipliers by rank after a rename, as in run 17, so the
netlist did not need `make floorplan`.

## Figures

    TRELLIS_COMB     61271 of   83640 ( 73.3 %)
    TRELLIS_FF       59050 of   83640 ( 70.6 %)
    DP16KD             182 of     208 ( 87.5 %)
    MULT18X18D          92 of     156 ( 59.0 %)

The RTL differs from that of run 17 (1c6cc93) by the kept copies of each
carrier's enable in the core (8 flops), the register block's next-value
output, the NUM_CODEWORDS reset value and clip minimum, VERSION, and the
generated frame length and pilot tables of entries 32 to 35 (66 COMB cells
and 8 flops more).

The trial gave the following. nextpnr's placement and routing repeat
exactly for one netlist, floorplan and seed (run 17), so the release run's
figures for a seed that routes are these; its times are its own.

| Seed | Trial flow | Router1 | clk_dp (80 MHz) | clk_sdram (100 MHz) | Hold | Run 17 clk_dp |
|---|---|---|---|---|---|---|
| 2 | 9,001 s, stopped at the limit | 6,496 s at 695,000 iterations, 17,101 arcs left to route | no report | no report | no report | 87.28 |
| 1 | 9,001 s, stopped at the limit | 6,638 s at 678,000 iterations, 20,682 arcs left | no report | no report | no report | 89.09 |
| 3 | 8,752 s | 6,202 s | 84.08 | 120.76 | no violation | 86.85 |
| 4 | 9,001 s, stopped at the limit | 6,414 s at 706,000 iterations, 11,301 arcs left | no report | no report | no report | 83.40 |

On seed 3 every other clock is met (clk_link 155.06, adc_clk 161.47 and
spi_sclk 70.27 MHz), the log has no "Hold/min time violations" line, all 16
clock crossings are within one period of the receiving clock (clk_sdram to
clk_dp 7.25 ns of 12.50 ns, clk_dp to clk_sdram 5.74 ns of 10.00 ns), and
the flow reported "seeds passing: 3 of 2 1 3 4" and exited 1. The other
three seeds were stopped by the flow's limit of 9,000 s while router1 still
had 11,301 to 20,682 arcs left to route, at iteration counts where every seed of
run 17 had finished (685,000 to 697,000).

@@RELEASE_PNR@@

## What changed

The path that limited run 17 on every seed, carrier 2's enable flop to the
clock enables of its search's held sample register (11.22 to 11.99 ns), is
gone: each channelizer and search now takes a kept copy of the enable, and
no enable net is among the 25 latest clk_dp arrivals of seed 3 (11.52 to
11.89 ns). clk_dp on seed 3 is now limited by carrier 3's window control:
from its registered reject test through the buffer choice (vacant_spare,
open_buffer) and the live mask to the clock enables of the fill record
(11.89 ns, 9.93 ns of it routing). The path runs from (80,42) to (23,27),
(24,9) and back to (33,41), so carrier 3's window control is spread over
most of the die's height. The AGC's apply flag of carrier 3's channelizer
follows at 11.55 ns.

Router1 needed more iterations on this netlist than on that of run 17
(seed 3: 6,202 s on a machine with a load average of 5 to 27, against
4,414 s in run 17 beside the release run). The cause was not isolated: the
netlist differs only by the enable copies, the register block's next-value
output and the constants of the 35-entry table, and the wirelength after
placement is within 1 % of run 17's on every seed.

## Not checked

The trial ran beside the five engineering jobs of the table change for its
first hour (load average up to 27) and beside the release run afterwards,
so its times are not those of an idle machine, and the three seeds that it
stopped may route within the limit on a quieter machine. The bitstream was
packed by the flow only for a seed that passes, and the trial's passing seed
was not the committed one, so the flow packed no bitstream in the trial.
`ecppack --compress` run by hand on the routed seed 3 packed it (1,814,760
bytes, not kept).
