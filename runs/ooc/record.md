# Out-of-context timing of the units

Each unit was synthesized alone (yosys read_slang, synth_ecp5) and placed
and routed with nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 107`, on two seeds side by side. The
target is 107 MHz, a third above the 80 MHz clock, because a full device
takes that margin back. RTL of commit a22cd4c.

| Unit | Command | LUT4 / COMB | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| Channelizer, one carrier | `SEEDS="1 2" flow/ooc_chan.sh` | 2,795 LUT4 | 3,648 | 2 | 12 | 150.56 MHz | 149.72 MHz |
| Carrier search, one carrier | `tb/unit/sof/ooc.sh 1 2` | 5,232 COMB | 3,544 | 10 | 4 | 120.96 MHz | 121.34 MHz |
| Header test: lanes, crossbar, scheduler, decision, with 24 stand-in window RAMs | `make -C tb/unit/hdr ooc` | 20,922 COMB | 20,297 | 31 | 16 | 104.30 MHz (missed) | 115.46 MHz |

Worst paths:

    channelizer  seed 1  6.64 ns   matched-filter step -> distributed-RAM read -> second RAM write
    search       seed 1  8.27 ns (routing 6.23, 9 logic)  prediction scan -> chosen_position
    header test  seed 1  9.59 ns (routing 8.19, 4 logic)  pass_end -> read_symbol[9]
    header test  seed 2  8.66 ns (routing 6.56, 9 logic)  issued -> plan_port_window[8]

The header test meets 107 MHz on seed 2 only. On seed 1 its worst path is
the end of a pass resetting the shared symbol address, which fans out to
every window RAM; 85 % of it is routing. That path matters more on the full
device, where the window RAMs sit with their carriers' searches, so the
address is the first candidate for duplication or an extra register stage.

## Symbol path

`acq_symbol_path` (four delays, lock queues, grids and loops, the shared
engine and estimator) was synthesized and placed alone with
`BUILD=<folder> flow/ooc_sym.sh`, which runs the same yosys and nextpnr
commands as above on seeds 1 and 2 at 107 MHz. The RTL was run bit-exact on
the three sym cases before each run below, with the lock queue, the loop
and the grid unchanged in function between runs.

| Step | LUT4 | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| First version | 7,952 | 5,503 | 52 | 4 | 81.07 MHz | 84.99 MHz |
| Head lock in flops, head comparisons registered | 8,386 | 6,037 | 52 | 4 | 115.05 MHz | 120.60 MHz |
| Delay bank select and code bit registered | 8,609 | 6,498 | 52 | 4 | 119.02 MHz | 113.88 MHz |
| Head load no longer waits for the full check | 8,514 | 6,500 | 52 | 4 | 129.43 MHz | 132.70 MHz |

The first version compared each leaving sample's tag with the head lock read
from distributed RAM and applied the lock in the same cycle, so the RAM
read, a 48-bit compare, the lock rules and the enables of the loop state
made one path of 12.34 ns on seed 1. The head lock is now held in flops,
loaded from the entry behind it at each pop, and every comparison and lock
rule is registered, so a lock takes a cycle to compare and one to act. The
next worst paths started at block RAM outputs (4.26 ns clock to output):
the 12:1 bank select of the delay read and the selection of the code bit
from the 36-bit header word. Both are now registered first, which adds one
cycle to the delay read and none to the symbol, because the engine had
slack. The last step removed the full-queue check from the load of the
head lock, which a full queue can never meet.

Worst paths of the last run:

    seed 1  7.73 ns (routing 4.78, 26 logic)  grid offset -> frame index -> pilot test -> loop_update
    seed 2  7.54 ns (routing 5.92, 7 logic)   queue claim count -> estimator job selection

The loop itself never came near the worst paths. Its state update takes
two cycles per symbol, and a symbol's correction has two symbol spacings
(28 cycles less up to 3 of engine queueing) to return, against 17 used.
Both routed logs reach the timing report and print no hold violation.
Placement with the rest of the image was not run.

## Units built or changed in the second stage

Each unit below was placed and routed alone at 107 MHz for clk_dp (133 MHz
for clk_sdram, 100 MHz for clk_link) on two or more seeds with the unit's
own script, on the RTL of the commit named. The header test and the carrier
search are the units of the first table, after their changes.

| Unit | Command | RTL | Seed 1 | Seed 2 | More seeds |
|---|---|---|---|---|---|
| Carrier search with the clock-fault rules | `tb/unit/sof/ooc.sh 1 2 3 4` | 47c28cd | 117.56 MHz | 119.36 MHz | 118.62, 128.22 MHz |
| Header test with the floor and line tests | `make -C tb/unit/hdr ooc` | 729ab37 | 124.5 MHz | 128.4 MHz | |
| Link with four packet buffers, clk_dp / clk_link | by hand, no committed script | 160eafd | 162.4 / 196.9 MHz | 157.3 / 194.4 MHz | |
| Clock monitor | by hand, no committed script | ffff59e | 146.8 MHz | 142.3 MHz | 152.4 MHz |
| SDRAM controller, clk_sdram | `tb/unit/sdram/ooc.sh` | 1d1c5a6 | 213.6 MHz | 216.0 MHz | |
| SDRAM capture and replay with the controller, clk_dp / clk_sdram | `tb/unit/replay/ooc.sh` | 9a1fb6c | 127.2 / 134.0 MHz | 129.4 / 139.4 MHz | |

The header test's seed 1 figure of the first table (104.30 MHz) is replaced
by 124.5 MHz, so every unit now meets 107 MHz on every seed run. The
carrier search lost about 3 MHz on average against its first version, within
its spread between seeds; its worst paths are in the prediction scan, not
in the new fault logic. The reset copies and the replayed flag of 35e8d32
were not run out of context. The cross-clock paths of the link and of the
SDRAM units are not timed by nextpnr; they are bounded by the crossing
check of the full place and route.
The link and clock-monitor runs were made by hand with the pattern of
`flow/ooc_chan.sh`; no script for them is committed, so those two figures
cannot be rebuilt by one command.
