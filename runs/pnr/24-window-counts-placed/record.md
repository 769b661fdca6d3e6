# Window control counts kept with the scan

Run 23 placed main (5abffa4) and missed clk_dp on all four seeds, at 73.05
to 78.99 MHz, on carrier 0's cancel_mask to rules_plan path, which counted
the cancel mask twice behind the last compare of the buffer scan and crossed
the die twice (`runs/pnr/23-window-counts/record.md`). The window control
now keeps those counts with the scan and the prepare step reads them from
flops (Microarchitecture, Rule sequencer). This run places and routes the
RTL of 71d1464 with `make pnr` (flow key 8b4657f7dd31b4ea, synthesis key
41b0ee14016cc3cd, nextpnr-ecp5 0.11.1, `--placer static --router router1`,
the committed LPF and floorplan, seeds 2, 1, 3 and 4 side by side beside
one out-of-context run and, in its last 20 minutes, a CI run). `placement.png`
is seed 2, and `excerpts.txt` holds the flow's figures.

## Result

The table below gives each seed's maximum frequency in MHz.

| Seed | Flow | Router1 | clk_dp (80 MHz) | clk_sdram (100) | clk_link (75) | adc_clk (40) | spi_sclk (25) | Run 23 clk_dp |
|---|---|---|---|---|---|---|---|---|
| 2 | 2,942 s | 2,147 s | 88.48 | 133.58 | 158.58 | 194.74 | 70.67 | 78.99 |
| 1 | 2,913 s | 2,246 s | 86.96 | 131.42 | 142.67 | 210.48 | 67.35 | 75.19 |
| 3 | 2,899 s | 2,218 s | 90.00 | 126.37 | 145.75 | 183.25 | 73.05 | 73.05 |
| 4 | 2,728 s | 2,227 s | 85.51 | 111.00 | 166.75 | 182.42 | 69.89 | 75.30 |

Every seed meets every clock with no hold violation and every crossing
within its budget, so the flow reported "seeds passing: 2 1 3 4 of 2 1 3 4"
and packed the bitstream of seed 2. clk_dp has 1.20 ns of slack on the
committed seed. The latest arrivals at the window control's registers over
all four carriers are listed below (setup not included).

| Registers | Run 23 | Run 24 |
|---|---|---|
| rules_plan | 12.66 to 13.69 ns | 7.37 to 8.43 ns |
| counts kept with the scan | | 8.92 to 9.34 ns |
| cancel_mask | 6.41 to 6.81 ns | 6.62 to 7.05 ns |

Synthesis counts 36,246 LUT4 and 60,217 flops against 36,376 and 60,165.
The worst clk_dp paths are now:

    seed 2  11.30 ns (routing  9.45, 8 logic)  carrier 1 release_copy_buffer -> carrier 3 returned_valid
    seed 1  11.50 ns (routing  9.65, 8 logic)  carrier 1 release_copy_buffer -> carrier 3 returned_valid
    seed 3  11.11 ns (routing  9.14, 8 logic)  spi request_address -> regs read_data
    seed 4  11.69 ns (routing 10.11, 5 logic)  carrier 1 buffers_free -> SDRAM replay presenter replay_restart

Each is mostly routing between units, with no common register.

## Not run

Beside `make pnr`, CI, `make ooc-carrier-search`, `make coverage` and
`make netlist-smoke` ran on this RTL. Coverage gives
911 of 979 line points (93.1 %), and 81 of 89 (91.0 %) in the window
control. The smoke run on the synthesized netlist passed 626 checks with
none failed. CI on a clean clone of f5660dc passed 52 stages in 458 s. The four-state run,
the full-length runs and `make ooc` for the other units were not run, so
this is not a release run.
