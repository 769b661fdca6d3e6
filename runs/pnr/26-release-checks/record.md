# Place and route of 1ce5236 in the release checks

This is the `make pnr` stage of the release checks of commit 1ce5236
(`runs/release-checks-1ce5236/record.md`). Against run 24 the RTL differs
only in the reset of the replay presenter's page register, and the flow
adds the routed checks of the PLL lock crossings and of the SCLK paths
between opposite edges (run 25), with an 18 ns budget for a falling-edge
SCLK receiver of a crossing. The LPF, the floorplan, the PLL settings and
the nextpnr options are unchanged. The run used flow key 8c72646d31f3a1ba
and synthesis key 7472f8165eab277d, with nextpnr-ecp5 0.11.1,
`--placer static --router router1` and seeds 2, 1, 3 and 4 side by side,
beside the SDRAM lap, the netlist smoke build, coverage and the mixed-rate
run. `placement.png` is seed 2, and `excerpts.txt` holds the flow's figures.

## Result

The table below gives each seed's maximum frequency in MHz and its routed
lock and SCLK figures in ns.

| Seed | Flow | Router1 | clk_dp (80) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Worst LOCK | Worst SCLK edge pair |
|---|---|---|---|---|---|---|---|---|---|
| 2 | 4,373 s | 3,258 s | 87.24 | 123.49 | 156.30 | 171.50 | 65.09 | 6.07 | 3.04 |
| 1 | 5,563 s | 4,404 s | 88.33 | 121.42 | 132.98 | 160.75 | 64.74 | 6.15 | 3.04 |
| 3 | 5,138 s | 4,110 s | 88.59 | 105.04 | 149.90 | 176.99 | 72.55 | 6.10 | 3.04 |
| 4 | 5,175 s | 4,187 s | 89.20 | 127.53 | 142.71 | 185.98 | 65.30 | 6.14 | 3.02 |

Every seed meets every clock with no hold violation, every crossing within
its budget, every PLL lock within one period of each receiving clock and
every opposite-edge SCLK path within 17.8 ns, so the flow reported "seeds
passing: 2 1 3 4 of 2 1 3 4" and packed the bitstream of seed 2. clk_dp has
1.04 ns of slack on the committed seed (1.20 ns in run 24).

Synthesis counts 36,263 LUT4 and 60,217 flops (36,246 and 60,217 in run
24), and seed 2 places 63,529 COMB cells (76.0 %). The worst clk_dp paths
are again routing between units:

    seed 2  11.46 ns (routing  9.99,  6 logic)  spi request_address -> regs read_data
    seed 1  11.32 ns (routing  9.74,  5 logic)  carrier 1 buffers_free -> SDRAM replay presenter replay_restart
    seed 3  11.29 ns (routing  9.02, 13 logic)  SDRAM replay presenter carrier -> carrier 0 AGC apply_due
    seed 4  11.21 ns (routing  8.92, 13 logic)  SDRAM replay presenter carrier -> carrier 2 AGC apply_due

Router1 took 3,258 to 4,404 s, against 2,147 to 2,246 s in run 24 beside
lighter work; its remaining arcs fell at about the same rate per iteration,
so the difference is taken to be the load of the machine and was not
measured further.

## Not checked

The routed-delay model of the lock and SCLK checks leaves out block RAM,
multiplier and LUT RAM arcs (run 25). The clk_dp to MISO register crossing
is still held to 40 ns by `flow/crossings.py`, because nextpnr labels that
register's edge as rising (4.37 ns on seed 2).
