# ehime-acq

Four-carrier frame-acquisition image for a very-low-SNR satellite terminal
board, in SystemVerilog, on an LFE5U-85F-8BG554C (speed grade 8). Each of four
carriers (5, 2.5 or 1.25 Msym/s) is channelized from one 40 Msps complex ADC
stream, its frame headers are found by a start-of-frame search and tested
against every code word of the MODCOD table at four frequency bins. Each lock
leaves as a decision word on the LVDS decoder link, and the carrier's symbols,
delayed by 1 ms plus one header and derotated with their own frame's decision
by a phase-tracking loop, leave in symbol packets. A clock monitor holds the
ADC path on a lost or off-frequency ADC clock and starts a new epoch after it
returns, and an SDR SDRAM records one carrier for replay into its acquisition
path. The Python model in `model/` is the reference for every arithmetic step,
and the RTL matches it bit for bit.

## Test command

```
bash .ci/run
```

This is what CI runs. It checks the tools, installs pytest and numpy, and runs
`make test`: Verilator lint of the whole RTL, the model's pytest suite, the unit
testbenches (with their own planted faults), the self-checking top-level
testbench (30 runs), the check of the hand-off documents against the LPF,
the device database and the RTL, yosys synthesis of the whole design (flops whose synchronous reset drives no other flop get that reset as logic), nextpnr-ecp5 packing
for the device with the I/O check and the floorplan check, and the planted-bug
check. It closes with a
line `N passed, M failed`.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route (router1) on seeds 2 (committed), 1, 3 and 4 with the block RAMs and multipliers on the fixed sites of `constraints/hard_blocks.txt`, at most 9,000 s per seed; clocks, hold, crossings, latest arrivals per pin, placement picture and bitstream |
| `make floorplan` | regenerates `constraints/hard_blocks.txt` from the synthesized netlist: eight free placements, then two rounds of four placements and a minimum-cost site assignment (about 75 minutes on 8 cores) |
| `make ooc` | each unit placed and routed alone on two seeds at a third above its clocks (`make ooc-<unit>` for one) |
| `make hold-demo` | a shift register with a skewed clock, on which the hold check of `make pnr` must fail |
| `make model-perf` | the model's acquisition campaign and the symbol-loop campaign (about 40 minutes on 8 cores) |
| `make model` | the Murphi models of the link's word queue, the link's symbol packets and SDRAM capture and replay (needs the Debian package rumur) |
| `make coverage` | the top-level runs with line coverage, 90 % of the RTL's line points required |
| `make tb-reacq-full` | reacquisition of four 1.25 Msym/s carriers after a clock stop, full length |
| `make netlist-smoke` | the smoke run on the synthesized netlist (about an hour to build) |
| `make four-state` | an Icarus run of the elaborated RTL with every flop without an initial value unknown at start, checking the control outputs after reset |
| `make tb-full-rate` | four carriers at 5 Msym/s with coinciding headers, longest frames, ten frames per carrier, with the buffer high-water marks and the link load at the pins |
| `make tb-full-mixed` | carriers at 5, 2.5, 1.25 and 5 Msym/s at -10 dB for over 50 ms while the SDRAM captures carrier 0 |
| `make tb-full-sdram` | SDRAM capture of one carrier at 40 MB/s for more than one lap of the 32 MB buffer, then a replay across the wrap and a seam |
| `make release` | every release check on a clean checkout: CI, `make pnr`, `make ooc`, coverage, the netlist smoke run, the four-state run, the Murphi models and the three full-length runs, with one line per check (`flow/release.sh`) |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | frame, arithmetic of every unit, candidate rules, decision, link, SDRAM capture and replay, symbol output, clock loss |
| `doc/interface.rst` | ports, SPI transactions, register map, link packets, SDRAM, resets, interface timing budgets |
| `doc/microarchitecture.rst` | units and the ports between them |
| `doc/pin_plan.rst` | pins and banks, derived from the Trellis database |
| `doc/clock_reset_plan.rst` | PLLs, domains, crossings, resets, clock monitor |
| `doc/floorplan.rst` | placement by unit, fixed block RAM and multiplier sites, utilization and worst paths by unit |
| `doc/performance.rst` | the model's acquisition and phase-tracking figures |
| `doc/test_plan.rst` | what each test shows and where it runs |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

Run records are in `runs/`.

## Status

Figures below name the run and commit that made them.

### Met

| Target | Figure | Run |
|---|---|---|
| At least 99 % correct MODCOD decisions over 10,000 frames at -10 dB | 99.95 % (10,075 of 10,080), 95 % lower bound 99.90 % | `runs/model-perf/09-full.md`, d4c0fe3 |
| Under one false lock per 1,000 noise-only windows | 0 in 30,368 windows, 95 % upper bound 9.9e-5 | same |
| Under one lock per 1,000 payload windows at the highest operating Es/N0 (+20 dB) | 0 in 5,221 windows, 95 % upper bound 5.7e-4 | same |
| Cold-start first-frame success | 99.89 % (2,797 of 2,800) | same |
| Reacquisition within 50 ms after a clock return at 1.25 Msym/s | model: largest 17.1 ms of 1,600 carriers; RTL at the pins: 16.18 ms worst of four carriers | `runs/model-perf/09-full.md`, d4c0fe3; `runs/reacq/record.md`, RTL of 5261164 |
| RTL bit-exact to the model | every decision word and symbol packet of the 30 top-level runs, every unit case | `.ci/run` at c6863a2 |
| Decision within 1 ms, header's last ADC sample to the word's last link byte | worst 502 us (the R1 load at K = 35: every buffer the reserve allows holds a complete window when the 1.25 Msym/s header ends) | same (queue-load run) |
| Stopped ADC clock flagged within 10 us | 0.94 us from the last edge to irq_n | same (clock-stop run) |
| Clock 0.5 % or more off frequency flagged within 10 us | 1 % slow in 3.4 us, 0.5 % fast in 6.1 us, at irq_n | same (clock-slow, clock-fast) |
| Symbol packets of four carriers at 5 Msym/s with coinciding headers | every packet bit-exact, link 83.4 % busy at the pins, worst decision 106 us | same (link-load run) |
| No symbol packet dropped outside a link reset; drops counted | LINK_DROPS equal to the packets missing at the far end in the link-reset runs, 0 elsewhere | same |
| Far-end counter of the link test counts planted errors | exactly 4 of 4 planted on the pins | same (link-errors run) |
| Out-of-context timing a third above each clock (107 MHz for clk_dp) | every unit on both seeds: channelizer 136.1 / 136.7, carrier search 121.6 / 128.5, header test 108.9 / 127.0, symbol path 122.6 / 129.0, link 162.4 / 157.3, clock monitor 155.8 / 156.4, SDRAM capture and replay 119.1 / 118.0 MHz; clk_sdram 134.7 / 141.7 MHz, clk_link 196.9 / 194.4 MHz | `make ooc`, `runs/ooc/record.md`, RTL of 3b9ca2f (carrier search and symbol path 5261164) |
| Protocols model-checked before their RTL | link word queue, link symbol packets, SDRAM capture and replay: clean, and each rule removed in turn fails | `make model`, models of 160eafd |
| External interface timing budgets, assumed figures marked | ADC, link, SPI and SDRAM budgets, every margin positive | `doc/interface.rst` |
| Short four-state run shows no unknown control output after reset | 75 checks of the eleven control outputs, none unknown (Icarus, every flop without a declared initial value unknown at start) | `make four-state`, RTL of 5261164 |
| CI within 20 minutes | 1,174 s for `.ci/run` on a clean clone with an empty HOME, 42 stages passed, on a machine also routing four place-and-route seeds | `.ci/run` at a7f8679 |
| Planted bugs caught | 4 of 4 (one in the LPF), and each unit bench's own planted faults | same |
| Every port on its pin and I/O standard, registered in its I/O cell, in the cells the timing budgets assume | 69 ports pass `flow/check_io.py` after packing | same |
| Testbench line coverage of the RTL at least 90 % | 92.6 % of Verilator line points (845 of 913), 30 runs | `runs/coverage/record.md`, RTL of 5261164 |
| Phase-tracking loop figures | 6.5 degrees RMS on payload in steady state at -10 dB (pilots), pull-in of 115 of 120 worst handovers within the header | `runs/model-perf/07-symbol-loop.md`, `09-full.md` |
| Smoke test on the synthesized netlist | 610 passed, 0 failed on the netlist of the RTL placed in run 09 (that RTL plus a simulation-only assertion) | `make netlist-smoke`, synthesis 33693e01c5dee15a (RTL of 5261164) |
| Clock crossings listed and bounded in the routed delays | every crossing within one period of its receiving clock on all four seeds of run 15; largest clk_sdram to clk_dp 6.94 ns (budget 12.50 ns, seed 1) and clk_dp to clk_sdram 5.44 ns (budget 10.00 ns, seed 3) | `runs/pnr/15-handshake-copy/record.md`, RTL of 810e920 |
| No hold violation after routing, committed seed and one other | none on any of the four seeds of runs 13, 14 and 15 (no "Hold/min time violations" line in any log) | `runs/pnr/15-handshake-copy/record.md`, RTL of 810e920; runs 13 and 14 on bed925c and a82b9bc |
| Every clock met on the committed seed and one other, and every seed routes | every clock met on all four seeds of run 15: clk_dp 84.37, 82.05, 84.03 and 87.09 MHz and clk_sdram 138.68, 124.91, 124.92 and 127.08 MHz on seeds 2 (committed), 1, 3 and 4; flow 5,883 to 8,423 s (limit 9,000 s). Run 14 (a82b9bc) also met every clock on all four seeds | `runs/pnr/15-handshake-copy/record.md`, RTL of 810e920 |

### Open

| Target | Best figure | Run |
|---|---|---|
| Out-of-context timing of the units changed since the out-of-context record | the capture, presenter, handshake and correlator changes (bed925c to 810e920) were placed and routed only in the full image (runs 13 to 15); `make ooc` was not rerun on them | `runs/ooc/record.md`, RTL of 3b9ca2f |

## Known issues

| Item | State and reason |
|---|---|
| Hold across clocks | nextpnr-ecp5 0.11.1 checks hold only within one clock, so the crossings rely on their synchronizers and the crossing budget; a clock made in LUTs would be related with the wrong sign (`make hold-demo`) |
| First frame after acquisition at -10 dB | the loop starts from the header test's bin and a 64-symbol phase estimate, so the first frame's payload phase error is 40 to 69 degrees RMS; steady state is 6.5 to 7 degrees. The decoder refines the phase and does fine timing, as the specification states |
| Fractional symbol timing | not corrected: the on-time sample can be a quarter symbol off, 0.99 dB of SINR at -10 dB |
| Symbol loop at +20 dB | the loop campaign stops at +15 dB; its gains scale with Es/N0 |
| Link reset and cut packet order | after a link reset, waiting words leave before a symbol packet that the reset cut; the interface document states this order, each carrier's packets stay in order and nothing is lost |
| Release race at an effect count | the carrier registers a result and applies it one cycle after the header test's commit, and reads a buffer's span one cycle before its release. A decision committed two cycles before its buffer's release is applied in time, but its prediction takes the span of the buffer's previous window; one committed in the cycle before the release or in the release cycle is counted late while its word is still sent. Only reachable when the header test is overloaded |
| SOF threshold resolution | the threshold arithmetic rounds A times eta to about 1/256 of eta's range, so SOF_THRESHOLD acts in steps of about 256 (1000 acts as 1024) |
| Side-peak locks at -10 dB | 2 extra locks in 10,080 frames in the campaign: an SOF side peak one segment from the header survives the overlap rule's quarter test |
| PLL lock status register | not built; the PLL locks reset their domains but are not readable |
| Full-image routing time | cause found in run 11: the static placer spread the block RAMs freely and their legalisation added 53 to 78 % to the wirelength. With the committed floorplan of block RAM and multiplier sites every seed of runs 12 to 15 routed. In run 15 router1 took 4,342 to 6,828 s and the flow 5,883 to 8,423 s against the limit of 9,000 s; seed 4 finished 577 s inside it, with router1 1,472 s slower than on the same seed in run 14 at a similar wirelength (`runs/pnr/11-floorplan/record.md`, `runs/pnr/15-handshake-copy/record.md`, 810e920). A netlist change can move cells whose names the floorplan lists; the pack stage fails when a site no longer fits |
| Timing margins | the worst clk_dp paths of run 15 (11.48 to 12.19 ns, 0.31 ns of slack at worst on seed 1) are in the carrier searches' window control on seeds 2, 1 and 3 and in the register block's read data on seed 4. Carrier 0's channelizer, seed 1's worst path in run 14 (0.20 ns of slack), has no fix and keeps up to three pins above 11.0 ns. The replay unit's planted fault S8 had been caught only because one step of its stop sweep fell in the few-cycle window in which an overwrite report meets a stop; the s8 run now holds three stops at the crossing until the report meets them |
| Block RAM read-write collisions | the header test's tables, the channelizer's filter lines and the symbol path's shared lock store have no read-during-write guarantee, and all three rest on simulation assertions that such a read is never used. No bench has yet produced a lock-store read that meets its write in an estimate's claim cycle (the unit and top-level runs see 0 to 13 unclaimed ones), so the lock-store assertion has failed only on a planted fault. Dropping such an estimate also needs at most 8 locks queued on its carrier while the estimate runs; at most 2 have been seen |
| Header test out-of-context margin | seed 1 meets 107 MHz by 1.9 MHz, with its worst paths in the planner's pick and assign logic |
| SDRAM write-mask checks | the top-level sdram-resets check takes the words the capture FIFO supplied from the FIFO's own read port, not from an independent model, and the replay unit's mask check counts masked words without comparing data |
| Area against the customer's estimates | 60,851 COMB cells (72.8 %), 58,410 FF, 182 DP16KD (87.5 %) and 92 MULT18X18D in run 07, against the customer's estimate of 53,400 LUTs (64 %) and 138 RAMs. The area stage moved most distributed RAM into block RAM (1,119 RAMW down to 303) and took about 9,900 COMB cells out; the carrier searches and the header test are still over their estimates, and the symbol path needs 54 DP16KD against 16 estimated, because both samples of each symbol are delayed 6,144 symbols |
