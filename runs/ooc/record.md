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
