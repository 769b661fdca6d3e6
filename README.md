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
testbench (31 runs), the check of the hand-off documents against the LPF,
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
| `make release` | every release check on a clean checkout: CI, `make pnr`, `make ooc`, coverage, the netlist smoke run, the four-state run, the Murphi models, the three full-length runs and the full-length reacquisition run, with one line per check (`flow/release.sh`) |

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

### Release 1.0

Release 1.0 is commit 1c6cc93. `make release` ran every release check on it
from a clean clone with an empty build folder, starting at 07:33 UTC on
2026-12-23, and every check passed (`runs/release-1.0/record.md`). CI ran
first, beside the SDRAM lap only, and took 1,060 s. `make pnr` met every
clock and hold on all four seeds, clk_dp at 83.40 to 89.09 MHz (run 17,
`runs/pnr/17-release-1.0/record.md`). The figures below come from that run
unless the row names another run and says why. The commits after 1c6cc93
change documents and run records only.

#### Met

| Target | Figure | Run |
|---|---|---|
| At least 99 % correct MODCOD decisions over 10,000 frames at -10 dB | 99.95 % (10,075 of 10,080), 95 % lower bound 99.90 % | `runs/model-perf/11-sof-threshold.md`, model of 4e58d31, whose arithmetic (`model/acq` less the case writers) is that of 1c6cc93 |
| Under one false lock per 1,000 noise-only windows | 0 in 32,744 windows, 95 % upper bound 9.2e-5 | same |
| Under one lock per 1,000 payload windows at the highest operating Es/N0 (+20 dB) | 0 in 5,543 windows, 95 % upper bound 5.4e-4 | same |
| Cold-start first-frame success | 99.89 % (2,797 of 2,800) | same |
| Reacquisition within 50 ms after a clock return at 1.25 Msym/s | model: largest 17.1 ms of 1,600 carriers; RTL at the pins: 16.18 ms worst of four carriers | model as above; `tb-reacq-full` in the release run, `runs/reacq/record.md` |
| RTL bit-exact to the model | every decision word and symbol packet of the 30 top-level runs, the three full-length runs and every unit case | release run |
| Decision within 1 ms, header's last ADC sample to the word's last link byte | worst 502.0 us in the queue-load run (R1 load at K = 35); 105.9 us worst over ten coinciding headers of four 5 Msym/s carriers of 17,408 symbols | release run (CI, `tb-full-rate`) |
| Stopped ADC clock flagged within 10 us | 0.94 us from the last edge to irq_n | release run (clock-stop) |
| Clock 0.5 % or more off frequency flagged within 10 us | 1 % slow in 3.4 us, 0.5 % fast in 6.5 us, at irq_n | release run (clock-slow, clock-fast) |
| Four carriers at 5 Msym/s, longest frames, headers coinciding, ten frames each | 40 decision words, 10,655 packets bit-exact, none dropped, link 83.38 % busy at the pins (500.3 Mb/s of 600 Mb/s), ADC FIFO at most 2 of 512 | `runs/full-length/rate.md`, `tb-full-rate` in the release run |
| Mixed rates at -10 dB for 50 ms with the SDRAM capturing | carriers at 5, 2.5, 1.25 and 5 Msym/s at -10 dB for 51 ms, every word and packet bit-exact, worst decision 55.9 us, capture of carrier 0 at 40.02 MB/s with no overrun, SDRAM 39.8 MB/s of 140 MB/s usable | `runs/full-length/mixed.md`, `tb-full-mixed` in the release run |
| SDRAM capture for more than one lap of 32 MB, then replay across the wrap and a seam | 16,838,656 words (33.7 MB) captured from carrier 0 at 40.00 MB/s over 0.84 s, 107,944 refreshes at 12.97 us at most, replay across the wrap and a seam bit-exact, SDRAM pins at 40.05 MB/s on average and 79.87 MB/s at the peak millisecond of 140 MB/s usable | `runs/full-length/sdram.md`, `tb-full-sdram` in the release run |
| No symbol packet dropped outside a link reset; drops counted | LINK_DROPS equal to the packets missing at the far end in the link-reset runs, 0 elsewhere | release run |
| Far-end counter of the link test counts planted errors | exactly 4 of 4 planted on the pins | release run (link-errors) |
| PLL lock status readable, with sticky loss bits and interrupts | STATUS lock levels, PLL_LOSS kept through the clk_dp reset of a PLL A loss, an interrupt on every recorded loss, in the reset-dp and reset-link runs and the register unit | release run |
| Every clock met on the committed seed and one other | all four seeds: clk_dp 87.28 MHz on the committed seed 2, 89.09 on seed 1, 86.85 on seed 3 and 83.40 on seed 4; clk_sdram 125.1 to 141.1, clk_link 141.4 to 148.8, adc_clk 136.4 to 184.2 and spi_sclk 62.8 to 68.7 MHz; every seed routed within 6,369 s of the 9,000 s limit | `runs/pnr/17-release-1.0/record.md` |
| No hold violation after routing, committed seed and one other | none on any of the four seeds (no "Hold/min time violations" line in any log) | same |
| Clock crossings listed and bounded in the routed delays | all 16 crossings of every seed within one period of the receiving clock; largest clk_sdram to clk_dp 6.38 ns (budget 12.50 ns, seed 2) and clk_dp to clk_sdram 5.29 ns (budget 10.00 ns, seed 3) | same |
| Bitstream packs | the routed seed 2 packs with ecppack | same |
| Out-of-context timing a third above each clock (107 MHz for clk_dp) | every unit on both seeds: channelizer 129.1 / 134.6, carrier search 140.2 / 131.7, header test 113.0 / 124.6, symbol path 136.9 / 129.6, link 162.4 / 157.3, clock monitor 163.4 / 163.4, SDRAM capture and replay 124.8 / 121.3 MHz; clk_sdram 139.8 / 138.6 (replay) and 235.0 / 264.4 (controller) MHz, clk_link 196.9 / 194.4 MHz | `runs/ooc/record.md`, release run |
| Protocols model-checked before their RTL | link word queue, link symbol packets, SDRAM capture and replay: clean, and each rule removed in turn fails | `make model` in the release run |
| External interface timing budgets, assumed figures marked | ADC, link, SPI and SDRAM budgets, every margin positive | `doc/interface.rst` |
| Short four-state run shows no unknown control output after reset | 75 checks of the control outputs, none unknown (Icarus, every flop without a declared initial value unknown at start) | release run |
| Testbench line coverage of the RTL at least 90 % | 92.8 % of Verilator line points (871 of 939), 30 runs | `runs/coverage/record.md`, release run |
| Smoke test on the synthesized netlist | 617 passed, 0 failed on the netlist of 1c6cc93 (synthesis 9f10a5d897d95983), 4,519 s to build and 697 s to run | release run |
| Phase-tracking loop figures up to +20 dB | steady state 0.64 degrees RMS (pilots) and 1.29 (plain) at +20 dB, no slip, no figure worse than at +15 dB; 6.5 degrees at -10 dB | `runs/model-perf/10-symbol-loop-20db.md`, loop model unchanged at 1c6cc93 |
| Every port on its pin and I/O standard, registered in its I/O cell | 69 ports pass `flow/check_io.py` after packing | release run (CI) |
| Hand-off documents match the LPF, the device and the RTL | pin plan (69 pins), ports and 50 registers of the interface | release run (CI, doc-check) |
| Planted bugs caught | 4 of 4 (one in the LPF), and each unit bench's own planted faults | release run (CI) |
| CI within 20 minutes | 1,060 s for `.ci/run` (44 passed, 0 failed) on the clean clone with an empty HOME, beside the SDRAM lap and a two-seed place and route; synthesis (978 s) then packing is its longest chain, with the planted-bug rows beside synthesis | release run |

#### Open

No target of release 1.0 is open.

#### Known issues

| Item | State and reason |
|---|---|
| Timing margins | clk_dp meets 80 MHz on all four seeds of run 17 with 0.51 ns of slack at worst (seed 4). Every seed's worst path runs from carrier 2's enable flop in the core to the clock enables of its carrier search's held sample register (11.22 to 11.99 ns), because that one flop feeds the carrier's channelizer, search and symbol path. A copy registered in each carrier search would shorten it; it was not made for this release. The register block's read data (11.82 ns) and the carrier searches' result return (11.63 ns) follow (`runs/pnr/17-release-1.0/record.md`). The replay unit's planted fault S8 is held at the crossing until the overwrite report meets it, so it no longer depends on a race window |
| CI time | 1,060 s in the release run, beside the SDRAM lap; an idle machine was not measured after the planted-bug rows moved beside synthesis. Synthesis alone takes 859 s idle and up to 1,429 s on a loaded machine, and its first pass spends about a third of its time in yosys's memory_libmap and a fifth in opt_merge on the flattened image, so CI over 20 minutes is possible on a busy machine |
| Release race reached only in its unit bench | the verdict rule (Specification, Buffer release and prediction) is checked at every commit cycle from R - 3 to R + 1 by the race unit bench, for carrier 0 and one buffer, and a restart in R + 1 to R + 3 with the four prediction slots full by its restart passes. No top-level run can commit a decision near its release: with every register within the specification's ranges, the worst header-test load (24 windows of 20 jobs) commits at least about 16,400 clk_dp cycles before R (Test Plan, Release margin at the top level), and the whole-chip model counts no late window, so LATE_DECISIONS is 0 in every run and the top-level check that a word leaves exactly when its decision was not late never meets the boundary. The race-margin run measures the closest approach at the pins, R - 43,096 cycles at the queue load with K = 36, and fails below R - 16,000 or above R - 46,000. A restart in R and an orphan's verdict were checked by probe benches only, and the counter latencies of the specification by reading the RTL |
| Tests of the repeated PLL loss and the DROPS gate | the restart passes write the four prediction slots into the window control's internals instead of filling them with real predictions, and both these passes and the unit bench's repeated-loss sweep reach internal signal names of the RTL. The top-level pll-repeat run checks irq_n at the pins for repeated losses of both PLLs, but it reads no RTL signal, so the cycle in which a PLL_LOSS clear next to a loss is executed is inferred from the outcome and from the planted fault, not read. Only its PLL B losses catch the R30 fault, because every PLL A loss resets clk_dp. Both fixes now have a planted fault in CI (review R35). The DROPS count for a restart in R + 3 is taken from the specification, and the model was not run on a restart case |
| PLL A loss recorded only while clk_dp runs | PLL_LOSS.PLL_A is set by clk_dp logic while PLL A is unlocked and clk_dp is held in reset. The simulation model keeps its clocks running through a loss; what the device's PLL outputs do while unlocked has not been confirmed, and if clk_dp stops the loss is not recorded. A loss shorter than two clk_dp cycles can be missed. rst_chip is released into clk_dp and spi_sclk without a synchronizer, argued safe in the Clock and Reset Plan because every flop it clears sees its reset value at the release |
| Hold across clocks | nextpnr-ecp5 0.11.1 checks hold only within one clock, so the crossings rely on their synchronizers and the crossing budget; a clock made in LUTs would be related with the wrong sign (`make hold-demo`) |
| First frame after acquisition at -10 dB | the loop starts from the header test's bin and a 64-symbol phase estimate, so the first frame's payload phase error is 40 to 69 degrees RMS; steady state is 6.5 to 7 degrees. The decoder refines the phase and does fine timing, as the specification states |
| Fractional symbol timing | not corrected: the on-time sample can be a quarter symbol off, 0.99 dB of SINR at -10 dB. It also sets a floor under the loop's steady-state error above +15 dB, about 0.56 degrees on pilot frames and 1.6 on plain frames even at +60 dB, which grows with the timing offset (`runs/model-perf/10-symbol-loop-20db.md`); the cause given there, interference of neighbouring header symbols sampled off centre, is proposed, not isolated |
| Link reset and cut packet order | after a link reset, waiting words leave before a symbol packet that the reset cut; the interface document states this order, each carrier's packets stay in order and nothing is lost |
| Side-peak locks at -10 dB | 2 extra locks in 10,080 frames in the campaign: an SOF side peak one segment from the header survives the overlap rule's quarter test |
| Block RAM read-write collisions | the header test's tables and the channelizer's filter lines have no read-during-write guarantee and rest on simulation assertions that such a read is never used. The symbol path's lock store now forwards a write to a read of the same entry in the same cycle; the unit case sym_collide reaches that case (4 claimed collisions) with 12,000 false locks in one frame, about 3,000 times the header test's highest lock rate, and no image run reaches it. At that rate the unit bench also showed an assertion that a sample left the delay while the previous one waited at the head (with the default ready_max of 200), and up to 39 locks reaching a carrier during one estimate against the 8 that its 4-bit claim and head counts resolve; both are outside the specification's lock rate and were not analysed further |
| Acquisition campaign verdicts | the campaign judges every target in code, the cold-start first frames against the MODCOD bar of 99 %, which no document states for them separately. The MODCOD and cold-start verdicts test the measured rate, and the 95 % lower bound is printed beside it. With the new threshold arithmetic the candidate rate at +20 dB fell from 14.8 to 12.7 per ms, which is not explained; the SOF levels of two +20 dB streams rule out the levels themselves |
| Full-length runs, what they leave out | the four-carrier rate run is at 3 dB, not -10 dB; the mixed run enables capture 4,594 samples after count 0, because the testbench waits for the SDRAM's initialisation; the SDRAM lap replays 90 pages around the seam and the wrap and reads 12 captured words per run through the host port; its bandwidth counts data words at the pins, not ACTIVE, PRECHARGE or refresh cycles, and refresh is checked by its largest interval and by the run's average, not in every 64 ms window; link occupancy is reported, and checked against a floor only in the rate run (`runs/full-length/`) |
| Header test out-of-context margin | seed 1 meets 107 MHz by 6.0 MHz at 1c6cc93, with its worst paths in the planner's pick and assign logic |
| Floorplan after a netlist change | the floorplan resolves a renamed block RAM or multiplier by instance and rank (2 of 274 at 1c6cc93), so only a change of a unit's count needs `make floorplan` (about 75 minutes). Two renamed blocks of one instance can swap sites; the timing effect of such a swap is not measured |
| Area against the customer's estimates | 61,205 COMB cells (73.2 %), 59,042 FF (70.6 %), 182 DP16KD (87.5 %) and 92 MULT18X18D in run 17 (1c6cc93), against the customer's estimate of 53,400 LUTs (64 %) and 138 RAMs. The carrier searches and the header test are over their estimates, and the symbol path needs 54 DP16KD against 16 estimated, because both samples of each symbol are delayed 6,144 symbols |
| Full-image routing time | with the committed floorplan of block RAM and multiplier sites every seed of runs 12 to 17 routed. In run 17 router1 took 4,414 to 4,827 s and the flow 5,709 to 6,369 s against the limit of 9,000 s (`runs/pnr/11-floorplan/record.md`, `runs/pnr/17-release-1.0/record.md`) |
| Top-level clock-stop run at K = 35 | fails at f2fe83d: REJECTS 1, 3, 2 and 0 against the model's 4, 5, 3 and 1, LOCKS equal. The testbench reads the counters once two DECISIONS reads about 10 us apart agree, shorter than one window's 32.5 us at K = 35. It passed at K = 32 and with a 1 ms wait before the read, in copies of the tree (Test Plan, Load of the latency cases) |
| Test benches that repeat code | the race unit bench and the threshold bench repeat the carrier-search bench's case loading and instantiation |

#### Fixed for release 1.0

The known issues below were fixed in the RTL or the testbench of 1c6cc93,
each with the test that the test plan names.

| Item | Fix | Test |
|---|---|---|
| Release race at an effect count | a decision committed before its buffer's release cycle is applied with its own span and its word sent; one due in the release cycle or later is dropped, sends no word and is counted late (Specification, Buffer release and prediction) | race unit bench at every commit cycle from R - 3 to R + 1; verdict check in every top-level run; commit distance to R in the race-margin run |
| SOF threshold resolution | Thr = rnd(A^2 eta, 20), so every step of SOF_THRESHOLD moves the threshold wherever A >= 1,024 | threshold step pytest, unit sof cases search_step and search_step_next, full-range threshold bench |
| PLL lock status register | STATUS lock levels, the sticky W1C register PLL_LOSS kept through clk_dp resets, IRQ_STATUS sources | register unit bench with four planted faults; reset-dp and reset-link runs |
| Repeated PLL loss while PLL_LOSS is set (review R30) | IRQ_STATUS.PLL_A_LOSS and PLL_B_LOSS are raised on every recorded fall of the lock, also while the PLL_LOSS bit is still set | SPI register unit bench, repeated-loss sweep of the PLL_LOSS clear from three cycles before to three after the loss, for both PLLs; top-level pll-repeat run at irq_n, with the planted fault of stage tb-pll-fault |
| DROPS with a restart in the release apply step (review R31) | a full prediction queue is not counted in DROPS when a restart falls in the apply step, as for a restart one or two cycles earlier | race unit bench, restart passes at R + 1, R + 2 and R + 3, with the planted fault drops |
| SDRAM write-mask checks | the cut page is compared with the model's samples, and the replay unit compares data | sdram-resets run and the replay unit, each with a planted fault |
| Lock-store read meeting its write | the write is forwarded to a read of the same entry in the same cycle, and an assertion compares every claimed read with a shadow copy | unit sym case sym_collide |
| clk_dp missed on the committed seed (run 16) | the window control's pop decides from registered tests, the matched filter's input is registered, and the AGC's gain enable uses a kept flag | run 17 on all four seeds; an assertion for each registered test in every run (Test Plan, Registered tests) |
| Symbol path enable check (review R32) | a channel sample may meet a fall of the registered enable, where the carrier's clear discards it in the next cycle; the check now fails only when a sample meets a rise | sdram-resets run, which meets a fall, and the check in every top-level run |
| Symbol loop at +20 dB | the loop campaign runs to +20 dB on the same draws at every Es/N0 and fails if a figure gets worse | `runs/model-perf/10-symbol-loop-20db.md` |
| Floorplan renames | the floorplan resolves a renamed block by instance and rank | pack stage probes: a renamed multiplier keeps its site, a missing site and an added multiplier fail |
