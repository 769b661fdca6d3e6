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

This is what CI runs. It checks the tools, installs pytest, numpy and ccache, and runs
`make test`: Verilator lint of the whole RTL, the model's pytest suite, the unit
testbenches (with their own planted faults), the self-checking top-level
testbench (33 runs), the check of the hand-off documents against the LPF,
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

### Release 1.1

Release 1.1 grows the MODCOD table to 35 entries (32APSK 3/4, 4/5 and 5/6 on
code words 32 to 34), so NUM_CODEWORDS resets to 35 and VERSION reads
0x00010002, on the pins, LPF and PLL settings of release 1.0. Its release
candidate is commit ec898e1. `make release` ran every release check on it
from a clean clone with an empty build folder, starting at 17:47 UTC on
2026-12-23 (`runs/release-1.1/record.md`). CI failed one check there: the stage with the planted R30 fault at the pins was left out of `make test` by a Makefile ordering fault, fixed at 8b96345, whose CI passed (48 passed, 0 failed). The out-of-context runs, the four-state run, the Murphi models, coverage and the rate, mixed and reacquisition full-length runs passed. The SDRAM lap, the netlist smoke run and `make pnr` were still running when this README landed. Closure of the committed seed is not shown (Open). The figures
below come from that run unless the row names another run and says why.
The commits after ec898e1 change the Makefile's `tb` target (so that
`make test` runs the planted PLL loss fault), one refactor of the case
generator whose cases regenerate byte for byte, documents and run records.

#### Met

| Target | Figure | Run |
|---|---|---|
| At least 99 % correct MODCOD decisions over 10,000 frames at -10 dB, 35 entries | 99.94 % (10,074 of 10,080), 95 % lower bound 99.88 %; 841 of 842 frames on the new entries; verdict computed by the campaign | `runs/model-perf/12-modcod-35.md`, model of 69b00d5, whose arithmetic is that of ec898e1 |
| Under one false lock per 1,000 noise-only windows | 0 in 32,744 windows, 95 % upper bound 9.2e-5 | same |
| Under one lock per 1,000 payload windows at the highest operating Es/N0 (+20 dB) | 0 in 5,155 windows, 95 % upper bound 5.8e-4 | same |
| Cold-start first-frame success, judged against the 99 % bar | 99.86 % (2,796 of 2,800) | same |
| Reacquisition within 50 ms after a clock return at 1.25 Msym/s | model: largest 17.1 ms of 1,600 carriers; RTL at the pins: 16.19 ms worst of four carriers | model as above; `tb-reacq-full` in the release run, `runs/reacq/record.md` |
| RTL bit-exact to the model at 35 entries | every decision word and symbol packet of the 33 top-level runs, the three full-length runs and every unit case | release run |
| Decision within 1 ms at 35 entries, header's last ADC sample to the word's last link byte | R1 load (queue-load, 19 of 24 buffers busy, 14 windows queued ahead of the slow one): 463.6 us; coinciding headers of four carriers: 162.7 us; 131.5 us worst over ten coinciding headers of four 5 Msym/s carriers of 17,408 symbols. The specification's worst case at 35 entries is 793 us with every buffer complete, 207 us of reserve | release run (CI, `tb-full-rate`); Specification, Header test load at 35 entries |
| Stopped ADC clock flagged within 10 us | 0.94 us from the last edge to irq_n | release run (clock-stop) |
| Clock 0.5 % or more off frequency flagged within 10 us | 1 % slow in 3.4 us, 0.5 % fast in 6.5 us, at irq_n | release run (clock-slow, clock-fast) |
| Four carriers at 5 Msym/s, longest frames, headers coinciding, ten frames each | 40 decision words, 10,655 packets bit-exact, none dropped, link 83.38 % busy at the pins (500.3 Mb/s of 600 Mb/s), ADC FIFO at most 2 of 512, worst decision 131.5 us | `runs/full-length/rate.md`, `tb-full-rate` in the release run |
| Mixed rates at -10 dB for 50 ms with the SDRAM capturing | carriers at 5, 2.5, 1.25 and 5 Msym/s at -10 dB for 51 ms, every word and packet bit-exact, worst decision 66.4 us, capture of carrier 0 at 40.02 MB/s with no overrun, SDRAM 39.8 MB/s of 140 MB/s usable | `runs/full-length/mixed.md`, `tb-full-mixed` in the release run |
| No symbol packet dropped outside a link reset; drops counted | LINK_DROPS equal to the packets missing at the far end in the link-reset runs, 0 elsewhere | release run |
| Far-end counter of the link test counts planted errors | exactly 4 of 4 planted on the pins | release run (link-errors) |
| PLL lock status readable, with sticky loss bits and interrupts | STATUS lock levels and PLL_LOSS in the reset-dp and reset-link runs; irq_n at the pins 65 to 75 ns after every one of 36 PLL B lock falls and after every PLL A loss, with PLL_LOSS cleared from 100 ns before to 100 ns after a fall (pll-repeat) | release run |
| Same pins and clocks as release 1.0 | `git diff 1c6cc93 ec898e1 -- constraints/ehime_acq.lpf rtl/io/acq_io.sv` is empty, so the LPF and the PLL settings are unchanged | `runs/pnr/18-release-1.1/record.md` |
| Out-of-context timing a third above each clock (107 MHz for clk_dp) | every unit on both seeds: channelizer 129.1 / 134.6, carrier search 137.4 / 129.0, header test 113.0 / 124.6, symbol path 126.9 / 133.6, link 162.4 / 157.3, clock monitor 163.4 / 163.4, SDRAM capture and replay 124.8 / 121.3 MHz; clk_sdram 139.8 / 138.6 (replay) and 235.0 / 264.4 (controller) MHz, clk_link 196.9 / 194.4 MHz | `runs/ooc/record.md`, release run |
| Protocols model-checked before their RTL | link word queue, link symbol packets, SDRAM capture and replay: clean, and each rule removed in turn fails | `make model` in the release run |
| External interface timing budgets, assumed figures marked | ADC, link, SPI and SDRAM budgets, every margin positive | `doc/interface.rst` |
| Short four-state run shows no unknown control output after reset | 75 checks of the control outputs, none unknown (Icarus, every flop without a declared initial value unknown at start) | release run |
| Testbench line coverage of the RTL at least 90 % | 92.8 % of Verilator line points (874 of 942), 33 runs | `runs/coverage/record.md`, release run |
| Every port on its pin and I/O standard, registered in its I/O cell | 69 ports pass `flow/check_io.py` after packing | release run (CI) |
| Hand-off documents match the LPF, the device and the RTL | pin plan (69 pins), ports and 50 registers of the interface | release run (CI, doc-check) |
| Planted bugs caught | 4 of 4 (one in the LPF), each unit bench's own planted faults, the planted R31 fault of the race unit and, at 8b96345, the planted R30 fault of the pll-repeat run | release run (CI); CI at 8b96345 |

#### Open

| Target | State |
|---|---|
| Every clock and hold met on the committed seed and one other, crossings bounded, bitstream packed (`make pnr`) | not shown at ec898e1. The release run's `make pnr` was still routing when this README landed: at 20:26 UTC router1 had run about 4,950 s on every seed, and seed 3 had finished with the trial's figures (clk_dp 84.08 MHz, clk_sdram 120.76 MHz, no hold violation, router1 5,308 s), as nextpnr repeats for one netlist and seed. The trial of the same netlist (run 18, identical flow key, and nextpnr repeats exactly for one netlist and seed) routed seed 3 in 8,752 s with every clock met (clk_dp 84.08 MHz, clk_sdram 120.76 MHz), no hold violation, all 16 crossings bounded, and its bitstream packed by hand; it stopped the committed seed 2 and seeds 1 and 4 at the flow's limit of 9,000 s with 11,301 to 20,682 wires still overused, on a machine with a load average of up to 27. Router1 needs more iterations on this netlist than in run 17; the cause was not isolated (`runs/pnr/18-release-1.1/record.md`) |
| CI within 20 minutes | not shown for release 1.1: 1,402 s in the release run at ec898e1 (which also failed its check, below) and 1,499 s at 8b96345 (48 passed, 0 failed), both on a loaded machine; no idle measurement. After the release, CI took 492 s at 1ab7461 (48 passed, 0 failed) at a median load average of 11.2, against 828 s at 35e80f0 at 25.7 (`runs/ci-time/record.md`) |
| CI passes at the release commit | the release run's CI at ec898e1 gave 47 passed, 1 failed: stage tb-pll-fault, the planted R30 fault at the pins, was not run, because the `tb` target named it on a line above its variable's definition and make expands a prerequisite list as it reads it. Fixed at 8b96345 (Makefile only), whose CI passed with the fault caught (46 checks failed on it) |
| SDRAM capture for more than one lap of 32 MB, then replay across the wrap and a seam, at 35 entries | not shown at ec898e1: the release run's SDRAM lap (about 2.5 hours) was still running when this README landed. Release 1.0's lap at 1c6cc93 passed (`runs/full-length/sdram.md`); the capture and replay RTL is unchanged since, and the short SDRAM runs of CI passed at ec898e1 |
| Smoke test on the synthesized netlist | not shown at ec898e1: the release run's netlist build was still running when this README landed (617 passed, 0 failed on the netlist of 1c6cc93) |

#### Known issues

| Item | State and reason |
|---|---|
| CI time | CI (`.ci/run`) took 1,402 s on the candidate ec898e1 in the release run, beside the SDRAM lap and a four-seed trial place and route, and 1,499 s at 8b96345 beside the release run's synthesis, place and route, four-state build and SDRAM lap; both are above the 20-minute aim, and no idle machine was measured for release 1.1 (Open). Synthesis, the longest chain, took 1,303 and 1,421 s there against 859 s idle at release 1.0, and its first pass spends about a third of its time in yosys's memory_libmap and a fifth in opt_merge. Since 1ab7461, Verilator's C++ goes through ccache, the planted-bug copies of the testbench build at normal priority and reuse the testbench's objects, and the replay unit runs four faults at a time. CI then took 492 s at a load of 11.2, of which synthesis and packing took 484 s, and every other chain ended by 326 s (Test Plan, Flow and CI). CI is now as long as synthesis, which these changes do not shorten |
| Release race reached only in its unit bench | the verdict rule (Specification, Buffer release and prediction) is checked at every commit cycle from R - 3 to R + 1 by the race unit bench, for carrier 0 and one buffer, and a restart in R + 1 to R + 3 with the four prediction slots full by its restart passes. No top-level run can commit a decision near its release: with every register within the specification's ranges, the worst header-test load (24 windows of 20 jobs) commits at least about 16,400 clk_dp cycles before R (Test Plan, Release margin at the top level), and the whole-chip model counts no late window, so LATE_DECISIONS is 0 in every run and the top-level check that a word leaves exactly when its decision was not late never meets the boundary. The race-margin run measures the closest approach at the pins, R - 43,096 cycles at the queue load with K = 36, and fails below R - 16,000 or above R - 46,000. A restart in R and an orphan's verdict were checked by probe benches only, and the counter latencies of the specification by reading the RTL |
| Tests of the repeated PLL loss and the DROPS gate | the restart passes write the four prediction slots into the window control's internals instead of filling them with real predictions, and both these passes and the unit bench's repeated-loss sweep reach internal signal names of the RTL. The top-level pll-repeat run checks irq_n at the pins for repeated losses of both PLLs, but it reads no RTL signal, so the cycle in which a PLL_LOSS clear next to a loss is executed is inferred from the outcome and from the planted fault, not read. Only its PLL B losses catch the R30 fault, because every PLL A loss resets clk_dp. Both fixes now have a planted fault in CI (review R35). The DROPS count for a restart in R + 3 is taken from the specification, and the model was not run on a restart case |
| Enable run alignment | the enable run needs a clock without wander, jitter or stall and no other SPI traffic between its two writes, so that the testbench can time the enable write to land at count 76,000; it fails, not passes, if that does not hold. It reads the channelizer's enable copy and the sample count to check the landing, and does not check carrier 1's DROPS, MERGES, OVERLAPS and LOCKS_IGNORED against the model |
| PLL A loss recorded only while clk_dp runs | PLL_LOSS.PLL_A is set by clk_dp logic while PLL A is unlocked and clk_dp is held in reset. The simulation model keeps its clocks running through a loss; what the device's PLL outputs do while unlocked has not been confirmed, and if clk_dp stops the loss is not recorded. A loss shorter than two clk_dp cycles can be missed. rst_chip is released into clk_dp and spi_sclk without a synchronizer, argued safe in the Clock and Reset Plan because every flop it clears sees its reset value at the release |
| Hold across clocks | nextpnr-ecp5 0.11.1 checks hold only within one clock, so the crossings rely on their synchronizers and the crossing budget; a clock made in LUTs would be related with the wrong sign (`make hold-demo`) |
| First frame after acquisition at -10 dB | the loop starts from the header test's bin and a 64-symbol phase estimate, so the first frame's payload phase error is 40 to 69 degrees RMS; steady state is 6.5 to 7 degrees. The decoder refines the phase and does fine timing, as the specification states |
| Fractional symbol timing | not corrected: the on-time sample can be a quarter symbol off, 0.99 dB of SINR at -10 dB. It also sets a floor under the loop's steady-state error above +15 dB, about 0.56 degrees on pilot frames and 1.6 on plain frames even at +60 dB, which grows with the timing offset (`runs/model-perf/10-symbol-loop-20db.md`); the cause given there, interference of neighbouring header symbols sampled off centre, is proposed, not isolated |
| Phase loop at -10 dB | in the loop campaign of the 35-entry draw one plain carrier of 24 (seed 1013, frequency error -0.168 % of the symbol rate) loses phase in every frame, 98 to 123 degrees RMS with 39 tracking slips, which raises the plain steady-state figure at -10 dB from 7.0 to 32.4 degrees; the other carriers give 7.1 degrees. The 32-entry model gives the same on those frames, so the draw found an existing weakness of the loop. The loop campaign compares each Es/N0 only with the next, so it does not flag it. Cause not analysed (`runs/model-perf/12-modcod-35.md`) |
| Link reset and cut packet order | after a link reset, waiting words leave before a symbol packet that the reset cut; the interface document states this order, each carrier's packets stay in order and nothing is lost |
| Side-peak locks at -10 dB | 6 extra locks in 10,080 frames in the 35-entry campaign (2 at 32 entries), all from SOF side-lobe windows 32 to 128 symbols from the header that pass HDR_THRESHOLD by at most 7 %; the rise is within chance (one-sided p = 0.14). Where the 3 cold-start second locks fell is not recorded (`runs/model-perf/12-modcod-35.md`) |
| Block RAM read-write collisions | the header test's tables and the channelizer's filter lines have no read-during-write guarantee and rest on simulation assertions that such a read is never used. The symbol path's lock store now forwards a write to a read of the same entry in the same cycle; the unit case sym_collide reaches that case (4 claimed collisions) with 12,000 false locks in one frame, about 3,000 times the header test's highest lock rate, and no image run reaches it. At that rate the unit bench also showed an assertion that a sample left the delay while the previous one waited at the head (with the default ready_max of 200), and up to 39 locks reaching a carrier during one estimate against the 8 that its 4-bit claim and head counts resolve; both are outside the specification's lock rate and were not analysed further |
| Acquisition campaign verdicts | the campaign judges every target in code, the cold-start first frames against the MODCOD bar of 99 %, which no document states for them separately. The MODCOD and cold-start verdicts test the measured rate, and the 95 % lower bound is printed beside it. With the new threshold arithmetic the candidate rate at +20 dB fell from 14.8 to 12.7 per ms, which is not explained; the SOF levels of two +20 dB streams rule out the levels themselves |
| Full-length runs, what they leave out | the four-carrier rate run is at 3 dB, not -10 dB; the mixed run enables capture 4,594 samples after count 0, because the testbench waits for the SDRAM's initialisation; the SDRAM lap replays 90 pages around the seam and the wrap and reads 12 captured words per run through the host port; its bandwidth counts data words at the pins, not ACTIVE, PRECHARGE or refresh cycles, and refresh is checked by its largest interval and by the run's average, not in every 64 ms window; link occupancy is reported, and checked against a floor only in the rate run (`runs/full-length/`) |
| Queue-load case at 35 entries | the slow carrier's code word 34 is now 32APSK 5/6 with pilots, which changed the ADC stream, so 14 windows (15 at release 1.0) are queued ahead of the slow one and its worst latency fell from 502.0 to 463.6 us; the specification's worst case at 35 entries, every buffer complete, is 793 us by arithmetic and is not reached by a top-level run |
| Header test out-of-context margin | seed 1 meets 107 MHz by 6.0 MHz at ec898e1 (RTL unchanged since 1c6cc93), with its worst paths in the planner's pick and assign logic |
| Floorplan after a netlist change | the floorplan resolves a renamed block RAM or multiplier by instance and rank (2 of 274 at ec898e1, as at 1c6cc93), so only a change of a unit's count needs `make floorplan` (about 75 minutes); release 1.1 did not need it. Two renamed blocks of one instance can swap sites; the timing effect of such a swap is not measured |
| Area against the customer's estimates | 61,271 COMB cells (73.3 %), 59,050 FF (70.6 %), 182 DP16KD (87.5 %) and 92 MULT18X18D in run 18 (ec898e1), against the customer's estimate of 53,400 LUTs (64 %) and 138 RAMs. The carrier searches and the header test are over their estimates, and the symbol path needs 54 DP16KD against 16 estimated, because both samples of each symbol are delayed 6,144 symbols |
| Full-image routing time | every seed of runs 12 to 17 routed within the flow's limit of 9,000 s (run 17: router1 4,414 to 4,827 s, flow 5,709 to 6,369 s). On the netlist of ec898e1 router1 needs more iterations: in the trial only seed 3 finished (8,752 s), and seeds 2, 1 and 4 were stopped at the limit at 678,000 to 706,000 iterations with 11,301 to 20,682 wires overused, where run 17 had converged; the cause was not isolated (`runs/pnr/18-release-1.1/record.md`) |
| Test benches that repeat code | the race unit bench and the threshold bench repeat the carrier-search bench's case loading and instantiation |
| Duplicates report | `duplicates --change` reports one shape-only match in the case generator, where two case writers end by writing their meta.json in the same way; no identical run of lines is left |
| Timing margins | on the one seed routed at ec898e1 (trial, seed 3) clk_dp meets 80 MHz with 0.61 ns of slack (84.08 MHz). The enable path that limited every seed of run 17 is gone; the worst path is now carrier 3's window control, from its registered reject test through the buffer choice and the live mask to the clock enables of the fill record (11.89 ns, 9.93 ns of it routing, spread from Y 9 to Y 42), then carrier 3's AGC apply flag (11.55 ns) (`runs/pnr/18-release-1.1/record.md`). The other three seeds have no timing report (Open). The replay unit's planted fault S8 is held at the crossing until the overwrite report meets it, so it no longer depends on a race window |


#### Fixed for release 1.1

Each item below was found in the review of release 1.0 or while the table
grew, and was fixed in the RTL, the testbench or the model at ec898e1 with
the test that the test plan names.

| Item | Fix | Test |
|---|---|---|
| One enable flop per carrier fed the channelizer, the search and the symbol path across the die (review R33) | each channelizer and carrier search takes a kept copy of the carrier enable, loaded from the register's next value, so the copy changes in the same cycle as the register and no output moves | equality assertion in every run; the enable run disables carrier 1 at count 70,385 and enables it again at exactly 76,000 while three carriers stream, bit-exact; the enable path is gone from the latest clk_dp arrivals of the routed seed 3 (run 18) |
| Release race at the pins (review R34) | no register setting within the specification's ranges brings a commit nearer than about 16,400 clk_dp cycles to its release (Test Plan, Release margin at the top level), so the race-margin run measures the closest approach at the pins instead: R - 43,096 cycles at K = 36, failing below R - 16,000 or above R - 46,000 | race-margin run, with planted bounds that fail |
| R30 and R31 checks without a planted fault in CI (review R35) | the pll-repeat run reads irq_n, STATUS and PLL_LOSS at the pins over repeated losses of both PLLs; the race unit plants the R31 fault, and stage tb-pll-fault plants the R30 fault in a copy of the register block | tb-pll-fault: 46 checks failed on the fault; race unit fault drops: DROPS 9 to 10 at R + 2 |
| Acquisition campaign verdicts | the campaign judges every target in code, including cold start, and a missing or undersized group fails | `model/tests/test_campaign_verdicts.py`, 20 planted bad inputs |
| Counters read while a window was decided | the end-of-run counter check waits until DECISIONS has held still for 200 us, longer than one window's test at K = 36 (it read them once two reads 10 us apart agreed, which failed the clock-stop run at K = 35) | clock-stop run, 294 checks |
| NUM_CODEWORDS write trials at the new default | the reset-dp write trials use 32 to 34, so a dropped write no longer reads back as the default | reset-dp run; the old targets failed twice on the 35-word image |

### Release 1.0

Release 1.0 is commit 1c6cc93. `make release` ran every release check on it
and every check passed. Its figures, with those of the first candidate
ccad5b0, are kept in `runs/release-1.0/record.md` and the run records it
names (place and route run 17, `runs/pnr/17-release-1.0/record.md`).

