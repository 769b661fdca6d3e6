# ehime-acq

Four-carrier frame-acquisition image for a very-low-SNR satellite terminal
board, in SystemVerilog, on an LFE5U-85F-8BG554C (speed grade 8). Each of four
carriers (5, 2.5 or 1.25 Msym/s) is channelized from one 40 Msps complex ADC
stream, its frame headers are found by a start-of-frame search, tested against
every code word of the MODCOD table at four frequency bins, and each lock leaves
as a decision word on the LVDS decoder link. The Python model in `model/` is the
reference for every arithmetic step, and the RTL matches it bit for bit.

## Test command

```
bash .ci/run
```

This is what CI runs. It checks the tools, installs pytest and numpy, and runs
`make test`: Verilator lint of the whole RTL, the model's pytest suite, the unit
testbenches, the self-checking top-level testbench (15 runs), yosys synthesis of
the whole design, nextpnr-ecp5 packing for the device with the I/O check, and the
planted-bug check. It closes with a line `N passed, M failed`.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route on seeds 2 (committed), 1, 3 and 4, figures, placement picture and bitstream |
| `make model-perf` | the model's acquisition campaign (about 36 minutes on 8 cores) |
| `make model` | the Murphi model of the link's decision-word queue (needs the Debian package rumur) |
| `make coverage` | the top-level runs with line coverage, 90 % of the RTL's line points required |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | frame, arithmetic of every unit, candidate rules, decision, link, clock loss |
| `doc/interface.rst` | ports, SPI transactions, register map, link packets, resets |
| `doc/microarchitecture.rst` | units and the ports between them |
| `doc/pin_plan.rst` | pins and banks, derived from the Trellis database |
| `doc/clock_reset_plan.rst` | PLLs, domains, crossings, resets, clock-loss timing |
| `doc/performance.rst` | the model's acquisition figures |
| `doc/test_plan.rst` | what each test shows and where it runs |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

Run records are in `runs/`.

## Status

Figures below name the run and commit that made them. The RTL, the source
list and the LPF have not changed since ea4f244, so the place-and-route
figures of that commit hold for this one.

### Met

| Target | Figure | Run |
|---|---|---|
| At least 99 % correct MODCOD decisions over 10,000 frames at -10 dB | 99.95 % (10,075 of 10,080), 95 % lower bound 99.90 % | `runs/model-perf/05-full.md`: model of 4f2156a with the register defaults of cee4161 |
| Under one false lock per 1,000 noise-only windows | 0 in 30,368 windows, 95 % upper bound 9.9e-5 | same |
| True position among the three candidates, cold start | 2,800 of 2,800 | same |
| Cold-start first-frame success | 99.89 % (2,797 of 2,800) | same |
| Reacquisition within 50 ms after a clock return at 1.25 Msym/s (model, 1 ms validation assumed) | largest 17.1 ms of 1,600 carriers | same |
| False candidates below 0.5 per ms per carrier at 5 Msym/s on noise | 0.30 per ms | same |
| RTL bit-exact to the model | every decision word of the 15 top-level runs, every unit case | `.ci/run` at c737edf |
| Decision within 1 ms, header's last ADC sample to the word's last link byte | worst 162 us (full-load case, K = 35, 16 of 24 buffers busy); 24 windows drain in 769 us at K = 35 in the header-test unit | top-level testbench at 1d4b91f, header-test unit at a22cd4c |
| Every port on its pin and I/O standard, registered in its I/O cell | 69 ports pass `flow/check_io.py` after packing | `.ci/run` at c737edf |
| Planted bugs caught | 4 of 4 (one in the LPF) | `.ci/run` at c737edf |
| Out-of-context timing a third above 80 MHz (107 MHz) | channelizer 150.6 / 149.7 MHz, carrier search 121.0 / 121.3 MHz (seeds 1 / 2) | `runs/ooc/record.md`, a22cd4c |
| CI time | 569 s for `.ci/run` on a clean clone | c737edf |
| Testbench line coverage of the RTL at least 90 % | 91.0 % of Verilator line points (465 of 511) | `runs/coverage/record.md`, 40cea5c |
| Every clock met on the committed seed and on one other | clk_dp 92.20 MHz on seed 2 (committed) and 92.75 MHz on seed 3; clk_link, clk_sdram, adc_clk and spi_sclk with wide margins | `runs/pnr/03-closed/record.md`, ea4f244 |
| Clock crossings bounded in the routed delays | every crossing within one period of its receiving clock, largest 3.90 ns | same |
| Utilization of the full image | 54,600 LUT (65.3 %), 49,057 FF, 57 DP16KD, 80 MULT18X18D | same |

### Open

| Target | Best figure | Run |
|---|---|---|
| Every seed routes and meets 80 MHz | seeds 1 and 4 did not finish routing (about 130,000 and 156,000 arcs left after 1,600 s, placement estimates 63.9 and 54.1 MHz) | `runs/pnr/03-closed/record.md`, ea4f244 |
| Header test out of context at 107 MHz on both seeds | 104.30 MHz on seed 1, 115.46 MHz on seed 2 | `runs/ooc/record.md`, a22cd4c (before the symbol-address fix) |
| Hold timing | not analysed: nextpnr-ecp5 0.11.1 prints no hold analysis | |

## Known issues

| Item | State and reason |
|---|---|
| Hold timing | not checked: nextpnr-ecp5 0.11.1 prints no hold analysis |
| External interface timing budgets (ADC, link, SDRAM, SPI pins) | not written; the SPI turnaround is derived in the interface document, the others need the parts' data sheets |
| Per-carrier order of decision words | the header test sends words in decision order; a window opened late from the ring that completes after a later window of the same carrier is decided would send its word second, while the model orders by the header's last sample. No case has shown it |
| Derotator and symbol packets | not built; the rule that each frame is derotated with its own decision from its first symbol (1 ms plus one header of delay in block RAM) is in the specification |
| Clock monitor (stopped clock within 1.1 us, 0.5 % error within 10 us, continuous +-50 ppm check, FIFO slip as a fault) | not built; the timing is in the clock and reset plan and the clock-fault rule is in the specification and the model. The ADC path is never held and no status word reports a clock event |
| SDRAM capture and replay | not built; its pins are real and registered in their I/O cells, the DQ inputs are readable through the SDRAM_DQ register. Its replay protocol is to be model-checked before its RTL |
| Icarus four-state run | not run: Icarus 13 does not accept the unpacked array parameters of the generated package |
| Netlist smoke test, release runs from a clean checkout | not run yet |
| SOF threshold resolution | the threshold arithmetic rounds A times eta to about 1/256 of eta's range, so SOF_THRESHOLD acts in steps of about 256 (1000 acts as 1024) |
| Side-peak locks at -10 dB | 4 in 12,880 headers in the campaign: an SOF side peak one segment from the header, at 0.26 to 0.31 of the header's M, survives the overlap rule's quarter test |
| Locks on payload above +20 dB | 1 to 2 in 240 frames in the model at +20 and +30 dB with the default SOF threshold |
| Area against the customer's estimates | channelizer about 2,800 LUT4 and 12 multipliers per carrier (estimate 2,200 and 10), carrier search about 5,200 per carrier; the window buffers use 24 DP16KD, not 48, because only on-time samples are kept |
