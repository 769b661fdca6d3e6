# Lock crossings and SCLK edges in the routed delays

Two sign-off figures had no check behind them. nextpnr-ecp5 0.11.1 gives
every EHXPLLL port the timing class TMG_IGNORE, so no path from LOCK was
timed, and the crossing table of run 24 has 17 rows per seed with none
starting at a PLL. The LPF constrains spi_sclk at 25 MHz, so nextpnr allows
a path between opposite SCLK edges half of 40 ns, 20 ns, while the host's
shortest high or low time is 18 ns (Interface, Table 6). It also times every
I/O cell register on the rising edge whatever the cell's clock inversion, so
the path that it reports as falling to rising into the MISO register is in
fact falling to falling, and its critical-path list keeps only the worst
path per clock within one clock.

The flow now reloads each routed seed into a second nextpnr-ecp5 process
(`flow/routed_timing.py`, `--run`) and dumps the routed delay of every arc
with each cell's site and clock inversion. `flow/lock_crossings.py` follows
each LOCK through the OR gates of the reset synchronizers and into
lock_meta to every flop it reaches and bounds each arrival, setup included,
by one period of the receiving clock (Clock and Reset Plan, Table 4).
`flow/sclk_edges.py` follows every path from an spi_sclk register with the
edge each register uses in the device and bounds every opposite-edge path,
setup included, by 17.8 ns, the 18 ns high time less the 0.2 ns duty-cycle
error of the primary clock network. Each check compares its computed
arrivals and routing with nextpnr's report of the same seed and fails on a
difference, a missing net, clock or report section, or an unreadable delay.
`make pnr` fails a seed on either check.

This record applies the checks of commit 541dddd to the four routed seeds
of `make pnr` at 6df30df, the RTL of run 24, run again in a clean clone
(flow key 8b4657f7dd31b4ea, synthesis key 41b0ee14016cc3cd). That run gave
the same clock figures as run 24 on every seed (clk_dp 88.48, 86.96, 90.00
and 85.51 MHz on seeds 2, 1, 3 and 4), and its placement picture of seed 2
is byte for byte that of run 24 (`runs/pnr/24-window-counts-placed`), so it
is the same layout. `excerpts.txt` holds the checks' output.

## Result

The table below gives the worst routed delay from LOCK in each receiving
clock, and the worst opposite-edge SCLK path, in ns.

| Seed | PLL A to clk_dp (12.5) | PLL A to clk_sdram (10.0) | PLL B to clk_dp (12.5) | PLL B to clk_link (13.33) | SCLK rise to fall (17.8) |
|---|---|---|---|---|---|
| 2 | 5.18 | 4.29 | 5.60 | 6.34 | 2.77 |
| 1 | 5.09 | 4.10 | 5.32 | 6.15 | 2.60 |
| 3 | 5.65 | 4.90 | 4.74 | 6.00 | 2.75 |
| 4 | 4.17 | 3.97 | 5.26 | 5.86 | 2.80 |

Each lock reaches 8 flops in all, in the clocks that Table 4 lists and no
other. The four opposite-edge SCLK endpoints all start at the MOSI input
register, and no path runs from a falling to a rising SCLK edge. The reload
takes 77 to 87 s and 3.6 GB per seed, and each check about 7 s.

On the seed 2 files the checks failed as planted: LOCK routes 13 ns longer,
the LOCK net or the clk_sdram sinks removed, an unreadable delay, the worst
SCLK path lengthened to 19 ns, every SCLK register on one edge, and a
missing report. The stage routed-demo repeats ten such faults on a small
routed design in CI.

## Not checked

The arrival model covers LUTs, carry chains, flops and I/O cell registers.
Arcs through block RAM, multipliers and LUT RAM are not modelled, and 11,548
of the 135,353 endpoint arrivals of seed 2 were therefore not compared with
nextpnr's report; the other 124,335 agree within 1.5 ps. `flow/crossings.py`
still takes nextpnr's rising-edge label for the clk_dp to MISO register
crossing and holds it to 40 ns rather than 18 ns (3.34 ns on seed 2).
