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
`flow/ooc_chan.sh`. They are repeated below with `make ooc`.

## Area stage

The whole image did not place at 84.5 % COMB (run 05 of the place and route
records), so each unit was made smaller without a change at its ports: wide
synchronous-read memories and the channelizer's delay lines moved from
distributed RAM to block RAM, constant compares became bit tests, and
duplicated arithmetic was shared. Every unit's own testbench and the 30
top-level runs passed after each change. The table gives each unit from a
hierarchical synthesis (`synth_ecp5 -noflatten`), before at e838c23 and
after at 3b9ca2f, with COMB counted as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4,
since each distributed RAM of 16 x 4 bits takes four COMB bels.

| Unit | COMB before | COMB after | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| Header test | 21,210 | 19,632 | 136 -> 0 | 7 -> 19 | 22 |
| Carrier searches, four | 19,872 | 17,219 | 464 -> 196 | 40 -> 64 | 16 |
| Channelizers, four | 11,032 | 7,796 | 384 -> 0 | 8 -> 36 | 48 |
| Symbol path | 8,999 | 7,560 | 172 -> 96 | 52 -> 54 | 4 |
| SDRAM capture and replay | 3,798 | 3,087 | 11 | 3 | 0 -> 2 |
| Registers, SPI, clock monitor | 3,561 | 3,321 | 0 | 0 | 0 |
| Link | 1,824 | 1,817 | 0 | 5 | 0 |
| I/O, ADC input, core | 360 | 360 | 0 | 1 | 0 |
| Total | 70,656 | 60,792 | 1,167 -> 303 | 116 -> 182 | 90 -> 92 |

After packing, nextpnr counts 60,851 TRELLIS_COMB (72.8 %) and 303
TRELLIS_RAMW against 70,695 and 1,119 before.

Every unit was then placed and routed alone with `make ooc` (one script,
`flow/ooc.sh`, taking the unit's top and clocks) on the RTL of 3b9ca2f,
seeds 1 and 2, at a third above each clock. It replaces the unit scripts
named in the tables above, which ran the same yosys and nextpnr commands
and are no longer in the tree.

| Unit | Clock, target | Seed 1 | Seed 2 | Before the area stage |
|---|---|---|---|---|
| Channelizer, one | clk_dp 107 MHz | 136.13 | 136.72 | 150.56 / 149.72 |
| Carrier search, one | clk_dp 107 MHz | 124.63 | 130.11 | 117.56 / 119.36 |
| Header test | clk_dp 107 MHz | 108.92 | 126.95 | 124.5 / 128.4 |
| Symbol path | clk_dp 107 MHz | 134.12 | 133.32 | 129.43 / 132.70 |
| Link | clk_dp 107 MHz | 162.39 | 157.33 | 162.4 / 157.3 |
| Link | clk_link 100 MHz | 196.85 | 194.36 | 196.9 / 194.4 |
| Clock monitor | clk_dp 107 MHz | 155.84 | 156.37 | 146.8 / 142.3 |
| Clock monitor | clk_adc 53 MHz | 736.38 | 711.24 | |
| SDRAM controller | clk_sdram 133 MHz | 241.25 | 239.75 | 213.6 / 216.0 |
| SDRAM capture and replay | clk_dp 107 MHz | 119.08 | 118.01 | 127.2 / 129.4 |
| SDRAM capture and replay | clk_sdram 133 MHz | 134.66 | 141.74 | 134.0 / 139.4 |

Every unit meets its target on both seeds. The header test's seed 1 is
1.9 MHz above it, and its worst paths are in the planner's pick and assign
logic, about 70 % routing. The channelizer lost about 14 MHz: its worst path
now starts at a block RAM output (4.26 ns clock to output) into the matched
filter's pre-adder. The SDRAM unit's clk_dp path runs from the start-page
subtraction through a multiplier to the start offset, 8.4 ns. The SDRAM
write mask of c9457d4 came after these runs: at that commit the controller
gave 235.0 / 264.4 MHz and the capture and replay unit 118.5 / 119.2 MHz
(clk_dp) and 145.2 / 151.8 MHz (clk_sdram), with the same script.

Weaknesses of this stage: several of the moves rest on simulation
assertions, not proofs (block RAM read-write collisions in the header test's
tables, non-overlapping jobs in the channelizer's filters); a read-write
collision in the symbol path's shared lock store is argued to be harmless
(the colliding estimate is dropped) but not asserted.

The two units changed by the release and restart copies of bb7ee09 were
placed and routed again with `make ooc-carrier-search ooc-symbol-path` on
the RTL of 5261164, on a machine also running four place-and-route seeds
of the whole image.

| Unit | Clock, target | Seed 1 | Seed 2 | RTL of 3b9ca2f |
|---|---|---|---|---|
| Carrier search, one | clk_dp 107 MHz | 121.58 | 128.53 | 124.63 / 130.11 |
| Symbol path | clk_dp 107 MHz | 122.56 | 128.97 | 134.12 / 133.32 |

Both still meet their target on both seeds. Out of context the copies have
nothing to be placed near, so these runs show only that the units did not
lose their margin; the gain is expected in the whole image.

## Lock store forwarding

A lock written to the lock store in the cycle that the estimator claims the
same entry gave no defined block RAM read. The symbol path now registers
the address match and the written data beside the block RAM and selects
them for that read, which adds a 2:1 select of 72 bits after the RAM
output. The unit was placed and routed with `make ooc-symbol-path` on the
RTL of 2835a82, and the RTL of c9f10c5 was run again with `flow/ooc.sh
acq_symbol_path <folder> clk=107` for the comparison, both on a machine
with a load average of about 30.

| RTL | LUT4 | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| c9f10c5, before | 7,187 | 6,506 | 54 | 4 | 122.56 MHz | 128.97 MHz |
| 2835a82, forwarding | 7,420 | 6,549 | 54 | 4 | 136.93 MHz | 129.57 MHz |

The worst path is the same loop path on both commits and both seeds, and
the select is not on it:

    c9f10c5     seed 1  8.16 ns (routing 5.34)  carrier offset -> loop_update
    2835a82     seed 1  7.30 ns (routing 4.63)  carrier offset -> loop_update
    2835a82     seed 2  7.72 ns (routing 5.04)  carrier offset -> loop_update

The gain on seed 1 is placement noise, not an effect of the change. The
slack of the paths through the new select was not extracted, and the unit
was not placed with the rest of the image.

## Release 1.0

`make ooc` ran every unit on the release commit ccad5b0 as a stage of
`make release`, from a clean clone with an empty build folder, three units
at a time, on a machine that also ran the whole image's place and route
(four seeds), CI and the SDRAM lap. The carrier search, the header test,
the symbol path and the SDRAM capture and replay changed since the table
above (release verdict, SOF threshold in three multiplier passes, lock
store forwarding, the SDRAM handshake and capture register stages). The
figures below are the routed ones. Cells are counted from the seed 1 log.

| Unit | Clock, target | LUT4 | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| Channelizer, one | clk_dp 107 MHz | 1,863 | 3,693 | 9 | 12 | 136.13 | 136.72 |
| Carrier search, one | clk_dp 107 MHz | 4,351 | 3,383 | 16 | 4 | 124.30 | 125.69 |
| Header test | clk_dp 107 MHz | 19,227 | 19,979 | 43 | 22 | 113.03 | 124.56 |
| Symbol path | clk_dp 107 MHz | 7,420 | 6,549 | 54 | 4 | 136.93 | 129.57 |
| Link | clk_dp 107 MHz | 1,411 | 795 | 5 | 0 | 162.39 | 157.33 |
| Link | clk_link 100 MHz | | | | | 196.85 | 194.36 |
| Clock monitor | clk_dp 107 MHz | 478 | 506 | 0 | 0 | 163.40 | 163.37 |
| Clock monitor | clk_adc 53 MHz | | | | | 737.46 | 702.25 |
| SDRAM controller | clk_sdram 133 MHz | 181 | 126 | 0 | 0 | 235.02 | 264.41 |
| SDRAM capture and replay | clk_dp 107 MHz | 2,843 | 2,457 | 3 | 2 | 124.77 | 121.29 |
| SDRAM capture and replay | clk_sdram 133 MHz | | | | | 139.78 | 138.58 |

Every unit meets its target on both seeds, and `make ooc` exited 0 after
836 s. The header test's seed 1 is now 6.0 MHz above 107 MHz (1.9 MHz at
3b9ca2f). The carrier search lost about 4 MHz against 5261164, within its spread
between seeds. Its worst paths on both seeds are in the window control, as
in the whole image. The cross-clock paths are not timed out of
context; the full place and route bounds them.

## Release 1.0, second candidate

`make ooc` ran every unit on the release commit 1c6cc93 as a stage of
`make release`, from a clean clone with an empty build folder, three units
at a time, beside the whole image's place and route (four seeds) and the
SDRAM lap. The channelizer (matched filter input register, AGC apply flag)
and the carrier search (window control popping on registered tests) changed
since the section above. The other six units have the same RTL as at
ccad5b0, and their figures are the same to the last digit. Cells are counted
from the seed 1 log.

| Unit | Clock, target | LUT4 | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 | ccad5b0, seeds 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| Channelizer, one | clk_dp 107 MHz | 1,885 | 3,779 | 9 | 12 | 129.10 | 134.63 | 136.13 / 136.72 |
| Carrier search, one | clk_dp 107 MHz | 4,262 | 3,389 | 16 | 4 | 140.21 | 131.68 | 124.30 / 125.69 |
| Header test | clk_dp 107 MHz | 19,227 | 19,979 | 43 | 22 | 113.03 | 124.56 | 113.03 / 124.56 |
| Symbol path | clk_dp 107 MHz | 7,420 | 6,549 | 54 | 4 | 136.93 | 129.57 | 136.93 / 129.57 |
| Link | clk_dp 107 MHz | 1,411 | 795 | 5 | 0 | 162.39 | 157.33 | 162.39 / 157.33 |
| Link | clk_link 100 MHz | | | | | 196.85 | 194.36 | 196.85 / 194.36 |
| Clock monitor | clk_dp 107 MHz | 478 | 506 | 0 | 0 | 163.40 | 163.37 | 163.40 / 163.37 |
| Clock monitor | clk_adc 53 MHz | | | | | 737.46 | 702.25 | 737.46 / 702.25 |
| SDRAM controller | clk_sdram 133 MHz | 181 | 126 | 0 | 0 | 235.02 | 264.41 | 235.02 / 264.41 |
| SDRAM capture and replay | clk_dp 107 MHz | 2,843 | 2,457 | 3 | 2 | 124.77 | 121.29 | 124.77 / 121.29 |
| SDRAM capture and replay | clk_sdram 133 MHz | | | | | 139.78 | 138.58 | 139.78 / 138.58 |

Every unit meets its target on both seeds, and `make ooc` exited 0 after
851 s. The carrier search has 89 LUT4 fewer than at ccad5b0 and the
channelizer 22 more, with 6 and 86 flops more. The carrier search gained
16 and 6 MHz, because the pop of the window control's record queue now
decides from registered tests. The channelizer lost 7 and 2 MHz out of
context; its worst paths were not examined. Runs of the two changed units
made by hand before the release run, on the RTL of a4cae8c, gave the same
figures to the last digit.
## Release 1.1

`make ooc` ran every unit on the release 1.1 candidate ec898e1 as a stage of
`make release`, from a clean clone with an empty build folder, three units
at a time, beside the whole image's synthesis and the SDRAM lap. The RTL of
every unit is that of 1c6cc93 except for the generated tables that the
35-entry MODCOD table changes: the frame lengths of entries 32 to 35, read
by the carrier search, and their pilot block counts, read by the symbol
path. The enable copies are in the core, outside every unit. The other six
units give the same figures to the last digit as at 1c6cc93.

| Unit | Clock, target | Seed 1 | Seed 2 | 1c6cc93, seeds 1 / 2 |
|---|---|---|---|---|
| Channelizer, one | clk_dp 107 MHz | 129.10 | 134.63 | 129.10 / 134.63 |
| Carrier search, one | clk_dp 107 MHz | 137.40 | 129.03 | 140.21 / 131.68 |
| Header test | clk_dp 107 MHz | 113.03 | 124.56 | 113.03 / 124.56 |
| Symbol path | clk_dp 107 MHz | 126.89 | 133.55 | 136.93 / 129.57 |
| Link | clk_dp 107 MHz | 162.39 | 157.33 | 162.39 / 157.33 |
| Link | clk_link 100 MHz | 196.85 | 194.36 | 196.85 / 194.36 |
| Clock monitor | clk_dp 107 MHz | 163.40 | 163.37 | 163.40 / 163.37 |
| Clock monitor | clk_adc 53 MHz | 737.46 | 702.25 | 737.46 / 702.25 |
| SDRAM controller | clk_sdram 133 MHz | 235.02 | 264.41 | 235.02 / 264.41 |
| SDRAM capture and replay | clk_dp 107 MHz | 124.77 | 121.29 | 124.77 / 121.29 |
| SDRAM capture and replay | clk_sdram 133 MHz | 139.78 | 138.58 | 139.78 / 138.58 |

Every unit meets its target on both seeds, and `make ooc` exited 0 after
1,022 s. The carrier search (4,589 COMB cells, 3,389 flops in the seed 1
log) and the symbol path (7,823 COMB cells, 6,549 flops) moved by 3 to 10
MHz with their changed constants, within their spread between seeds; their
worst paths were not examined. The header test, whose load grows with the
table, has the same RTL and meets 107 MHz by 6.0 MHz on seed 1.

## Release 1.1, second candidate

`make ooc` on the candidate 23e9bb5, as a stage of `make release` from a
clean clone with an empty build folder, beside the release run's other
stages, 399 s. The header test's RTL changed (the lanes' metric ring
without reset, the decision counters' reset copy), and so did its figures.
Every other unit gave the figures of ec898e1 to the last digit.

| Unit | Clock, target | Seed 1 | Seed 2 | ec898e1, seeds 1 / 2 |
|---|---|---|---|---|
| Header test | clk_dp 107 MHz | 117.69 | 112.63 | 113.03 / 124.56 |

The header test has 20,775 COMB cells and 20,027 flops in its seed 1 log
and meets 107 MHz on both seeds, by 5.6 MHz on seed 2. Its worst paths were
not examined.

## Loop start and gear 6

The symbol path gained the loop start (re-acquisition, the running mean of
the header frequencies formed serially in each carrier) and the decided
payload error of gear 6. `make BUILD=<folder> ooc-symbol-path` placed and
routed it on seeds 1 and 2 at 107 MHz, before the change (42cde9b, run from
an export of that commit), with the first version (afe8bda) and after a
rework (ac9c7d4). The machine was shared, with a load of 11 to 18. The
first version and the rework passed `tb/unit/sym/run.sh` bit-exact on the
regenerated sym cases before their runs.

| RTL | LUT4 | COMB | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 42cde9b, before | 7,385 | 7,823 | 6,549 | 54 | 4 | 126.89 MHz | 133.55 MHz |
| afe8bda, first version | 8,780 | 9,314 | 7,465 | 54 | 4 | 119.72 MHz | 117.74 MHz |
| ac9c7d4, rework | 8,405 | 8,907 | 7,045 | 54 | 4 | 125.31 MHz | 124.05 MHz |

The first version added about 350 LUT4 and 230 flops per carrier. Of these,
a second 32-bit subtractor and register formed theta << 16 - M beside the
existing theta << 16 - omega << 8, so that a re-acquiring lock could choose
either when applied, and the new mean had a register of its own. The rework
loads theta << 16 and lets the first symbol's phase sum leave out f when
that symbol is the lock's own sample, which removes both subtractors and
64 flops per carrier, and it leaves the new mean in the partial sum of the
multiplier. The mean uses no multiplier block.

Worst paths of the rework:

    seed 1  7.98 ns (routing 4.84, 3.13 logic)  grid offset -> frame index -> pilot test -> loop_update
    seed 2  8.06 ns (routing 5.05, 3.01 logic)  grid offset -> frame index -> loop_update

Both are the grid path that was worst on seed 1 in the first symbol path
runs above, now with the gear 6 test of the frame index (n >= 1,032) in the
update term. The worst
paths of the first version and of 42cde9b were not examined beyond their
start points (tail count on seed 1 of 42cde9b).

## Control net copies

`make ooc-header-test` and `make ooc-clock-monitor` on the RTL of 191c46c,
the two units with the copies of place and route run 20 that have an
out-of-context target, beside that run's tests. The register file and the
SPI block have none.

| Unit | Clock, target | Seed 1 | Seed 2 | 23e9bb5, seeds 1 / 2 |
|---|---|---|---|---|
| Header test | clk_dp 107 MHz | 112.01 | 114.47 | 117.69 / 112.63 |
| Clock monitor | clk_dp 107 MHz | 166.11 | 168.58 | 163.40 / 163.37 |
| Clock monitor | clk_adc 53 MHz | 711.24 | 737.46 | 737.46 / 702.25 |

Both units meet their targets on both seeds, the header test by 5.0 MHz on
seed 1. These figures do not show the copies in the header test.
`flow/ooc.sh` does not apply the image's keep list, so synthesis merged the
lanes' dump, valid and ring shift copies and the ingest carrier copies back
into their sources (20,797 COMB cells and 20,031 flops in the seed 1 log,
against 20,775 and 20,027 at 23e9bb5), and each lane's dump still has 403
CE pins there. In the same netlist one LUT output drives the accumulator
enables of all eight lanes, 3,072 CE pins, which the image's keep list
prevents. Earlier out-of-context netlists of the header test were not
checked for this. The clock monitor's figures include its new next-hold
output.

## Revised loop start

The symbol path was brought to the revised loop start: eight averaged
headers, the start closed on the count only, gear 6 at (14, 1) on tracked
code 5 and 7 frames, and a start opened only by a weak feed-forward sum.
The estimator squares |S_I| and |S_Q| serially while its CORDIC turns and
sends a weak bit to each carrier's lock queue. `make BUILD=<folder>
ooc-symbol-path` placed and routed the unit on seeds 1 and 2 at 107 MHz,
before the change (64cb8cd, run from an export of that commit) and after it
(30a0ab8). The machine was shared, with a load of 11 to 15.

| RTL | LUT4 | COMB | FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 64cb8cd, before | 8,405 | 8,907 | 7,045 | 54 | 4 | 125.31 MHz | 124.05 MHz |
| 30a0ab8, after | 8,763 | 9,293 | 7,193 | 54 | 4 | 120.28 MHz | 127.67 MHz |

The change adds 358 LUT4 and 148 flops. The gate uses no multiplier block,
so the unit keeps the 4 MULT18X18D of the engine. The figures of 64cb8cd
equal those of ac9c7d4 above to the last digit.

Worst paths after the change:

    seed 1  8.31 ns (routing 6.33, 1.99 logic)  carrier 1 queue tail -> lock store write forwarding
    seed 2  7.83 ns (routing 5.99, 1.84 logic)  carrier 0 queue tail -> lock store address

Neither path passes through the start gate or the loop start registers.
Both start at a queue tail count that is routed across the unit.

## Keep list, grid tests and window rules

Out-of-context runs of 2026-12-24 on the RTL of c2282d0, with
`make BUILD=<folder> ooc` (two units at a time, seeds 1 and 2) on a machine
shared with other work (load average 17 to 29).

`flow/ooc.sh` now applies the image's keep list. The Makefile gives it
SYNTH_KEEP and the unit's instance in the image and in its top (for the
header test, core.header_test and header_test in the wrapper), and every
entry under that instance is moved to the unit's own path, checked with
`select -assert-any` and marked keep after elaboration, as in the image.
Entries of other units are left out. A misspelt entry of the header test
(`g_lane*.lane_unit.dump_pairs`) stopped the run with "keep entry
w:header_test.g_lane*.lane_unit.dump_pairs matches nothing in the unit".
Nine entries apply to the header test, one to the carrier search (its
release copy) and none to the other six units. The script also writes
`flow/fanout.py`'s list of each clock's nets above 300 sinks.

The header test's netlist before the keep list had 30 clk nets above 300
sink pins, among them one LUT that drove the accumulator enables of all
eight lanes (3,072 CE pins), the eight lanes' dumps (403 CE pins each),
eight LUTs of 384 LSR pins and the two ingest carrier bits (637 and 421
pins). With the keep list two are left, as in the image's netlist:

| Net | Driver | Sink pins |
|---|---|---|
| header_test.commit | LUT4 | 399 (CE 381) |
| header_test launch_alive LUT net | LUT4 | 307 (CE 306) |

The symbol path's grid now keeps the frame index in a register and its
tests a cycle ahead, and the window control decides its rules in the
prepare step and forms the scan's key tests as it reads the records
(record of place and route run 22). Structural logic depth, counting LUT4,
PFUMX and each CCU2C once, was taken from the synthesized netlists of the
unit before (1a9bf3f, with the new `flow/ooc.sh`) and after by a short
script that is not part of the repository.

| Registers | Before | After |
|---|---|---|
| symbol path loop_update | 16 levels from offset | 4 levels |
| registered tests of the frame index | | 9 levels from frame_index |
| window control cancel_mask, reject_any | 20 levels from key_metric | 5 levels from view_offset |
| window control fill counters | 8 levels from slots_taken | 7 levels, their own increment |
| window control rule plan | | 25 levels from weakest_metric |

The table below gives every unit's figures after the change.

| Unit | Clock, target | LUT4 | FF | Seed 1 | Seed 2 | Before, seeds 1 / 2 |
|---|---|---|---|---|---|---|
| Channelizer, one | clk_dp 107 MHz | 1,885 | 3,779 | 129.10 | 134.63 | 129.10 / 134.63 |
| Carrier search, one | clk_dp 107 MHz | 4,401 | 3,426 | 126.68 | 132.07 | 137.40 / 129.03 |
| Header test | clk_dp 107 MHz | 19,715 | 20,186 | 108.46 | 121.40 | 112.01 / 114.47 |
| Symbol path | clk_dp 107 MHz | 8,927 | 7,285 | 126.52 | 121.74 | 120.28 / 127.67 |
| Link | clk_dp 107 MHz | | | 162.39 | 157.33 | 162.39 / 157.33 |
| Link | clk_link 100 MHz | | | 196.85 | 194.36 | 196.85 / 194.36 |
| Clock monitor | clk_dp 107 MHz | | | 166.11 | 168.58 | 166.11 / 168.58 |
| Clock monitor | clk_adc 53 MHz | | | 711.24 | 737.46 | 711.24 / 737.46 |
| SDRAM controller | clk_sdram 133 MHz | | | 235.02 | 264.41 | 235.02 / 264.41 |
| SDRAM capture and replay | clk_dp 107 MHz | | | 124.77 | 121.29 | 124.77 / 121.29 |
| SDRAM capture and replay | clk_sdram 133 MHz | | | 139.78 | 138.58 | 139.78 / 138.58 |

Every unit meets its target on both seeds, and `make ooc` exited 0 after
680 s. The before column is the last figure of each unit in this record
(the header test without the keep list at 191c46c, the symbol path at
30a0ab8), and for the carrier search a run of 1a9bf3f with the new script,
which gives the figures of release 1.1 to the last digit. The units with no
keep entry and no change give their earlier figures to the last digit. The
header test meets 107 MHz by 1.45 MHz on seed 1 with the image's copies in
place. The carrier search lost 10.7 MHz on seed 1 and gained 3.0 MHz on
seed 2, and its worst paths (look to chosen_theta on seed 1, 7.89 ns, and
weakest_metric through the metric compare to the rule plan on seed 2, 7.57
ns) are local. The symbol path's worst paths no longer pass through the
grid: a queue tail to the lock store address (seed 1, 7.90 ns) and the
head match to the reset of offset_odd (seed 2, 8.21 ns).

Each new assertion was seen to fail on a planted fault in a copy of the
RTL: the applied lock's load of the grid tests removed (every sym unit run
failed with "registered tests of frame index 0 apart from their direct
form"), the rules decided in every scan step instead of the prepare step
(the search_fill runs failed with "rules decided in the prepare step apart
from their direct form"), and the scan's offset taken from the previous
buffer in view (the search_merge runs failed with "registered key tests of
buffer 1 apart from their direct form"). A plan decided one step early, in
the last scan step, passed all 30 search unit runs. Only the compare of the
last buffer lands in that step, so presumably no rule of those cases
depends on buffer 5, but this was not checked, and the fault was not run in
the top-level testbench. The unit cases therefore do not show that the
assertion catches a plan one cycle early.

Not checked: the out-of-context flow still synthesizes in one pass and
leaves out the image's marking of lone synchronous resets
(`flow/srst_singletons.py`), so the netlists differ from the image's in
that respect.

## SDRAM crossing copies and the weakest window's key test

Out-of-context runs of 2026-12-24 on the RTL of c0ef53c, with
`make BUILD=<folder> ooc-sdram-replay ooc-sdram-ctrl ooc-carrier-search`
(one unit at a time, seeds 1 and 2) on a machine shared with other work.
No full place and route was made.

Place and route run 22 missed clk_sdram on the committed seed in the SDRAM
notice crossing: the placer put `acknowledge_sync` 41 rows from its source
and its loads, and the synchronizer's last flop drove nine logic levels into
the scheduler's samples_left after that hop. Every single-bit synchronizer
of the SDRAM replay unit now loads one flop of its own clock, and only that
copy drives logic (Clock and Reset Plan, Synchronizer outputs). The changed
crossings are listed below.

| Crossing | Synchronizer's last flop | Copy read by logic | Added latency |
|---|---|---|---|
| control, notice and host handshakes, request | `request_sync` | `request_seen` | one target cycle |
| control, notice and host handshakes, acknowledge | `acknowledge_sync` | `acknowledge_seen` | one source cycle |
| INIT_DONE into clk_dp | `init_sync` | `init_seen` | 12.5 ns |
| clk_dp link reset seen in clk_sdram | `dp_seen_sync` | `dp_seen` | 10 ns |

In the synthesized unit every one of these `_sync` flops has exactly one
load, the DI pin of its copy (fan-out listed from the unit's netlist by a
short script that is not part of the repository). The Gray pointer
synchronizers of the unit's three `acq_async_fifo` instances were not
changed. A copy of both pointers was tried, and the infra unit testbench
(ADC input: "ERROR epoch 8 expected 0") and the SDRAM replay unit runs s3
and dp_reset ("replayed sample 212 of page 2 was never captured") failed
with it, so it was withdrawn. Their dependence on the pointer latency was
not traced. On seed 2 the unit's latest clk_sdram path now starts at the
capture FIFO's synchronized write pointer and ends at the scheduler's
capture_ready (6.68 ns at 133 MHz), the same kind of path as the one that
failed in run 22. The crossings outside the SDRAM replay were not changed.

The window control's rule plan compared the weakest window's 36-bit metric
with the key's in the prepare step, 25 logic levels and 10.36 to 10.57 ns
in run 22. That test is now formed as each record is read, beside the
overlap tests, and kept with the weakest window, so the plan reads one bit.
The deepest cone into the rule plan is 16 levels from cancel_mask (LUT4,
PFUMX and each CCU2C counted once, by a short script that is not part of
the repository and was not run on the netlist before the change). The
compare into the weakest window's registers and into the new bit is 19
levels, as the existing compare of view_metric with weakest_metric was.

| Unit | Clock, target | Seed 1 | Seed 2 | Before, seeds 1 / 2 |
|---|---|---|---|---|
| Carrier search, one | clk_dp 107 MHz | 124.12 | 114.09 | 126.68 / 132.07 |
| SDRAM controller | clk_sdram 133 MHz | 235.02 | 264.41 | 235.02 / 264.41 |
| SDRAM capture and replay | clk_dp 107 MHz | 128.77 | 121.54 | 124.77 / 121.29 |
| SDRAM capture and replay | clk_sdram 133 MHz | 149.59 | 149.54 | 139.78 / 138.58 |

Every unit meets its target on both seeds. The carrier search has 4,341
LUT4 and 3,428 flops. Its latest path on both seeds is now cancel_mask to
the rule plan (8.06 ns on seed 1 and 8.77 ns on seed 2, of which 5.28 and
5.99 ns are routing), and seed 2 lost 18 MHz against the run before the
change. The SDRAM controller is unchanged and gives its earlier figures to
the last digit.

Assertions and unit cases, each seen to fail on a planted fault in a copy
of the RTL:

    early plan (rules_plan loaded in STEP_SCAN_LAST instead of STEP_RULES_PREPARE)
      search_last_buffer  6 of 6 runs FAIL  "rules decided in the prepare step apart
                                             from their direct form in step STEP_CANDIDATE_RULES"
      other 10 cases      60 of 60 runs PASS
    view_below_key formed from the previous buffer's metric
      search_fill, search_last_buffer, search_reserve  18 of 18 FAIL
                                            "registered key tests of buffer 1 apart from their direct form"
    weakest_below_key never loaded
      search_fill, search_last_buffer, search_reserve  18 of 18 FAIL
                                            "weakest window's key test apart from its direct form, buffer 0"

The new case, search_last_buffer (rate 1, 0 dB, SOF threshold 250), is
written by the model's case generator, which checks that buffer 5 alone
rejects at least one candidate (it rejects 15). Buffer 5 opens only for a
prediction while buffers 0 to 4 hold windows, and as a predicted window it
is protected, so it can decide a rule only by an overlap reject or by
meeting a prediction. The early plan was caught by the rule assertion
before any vector differed, so whether the vectors alone would catch it was
not seen.

The SDRAM unit, the SDRAM replay unit (15 runs and 16 planted faults) and
the carrier search unit (66 case runs, 2 threshold runs and 8 planted
faults) passed on the new RTL, and `make model` found no error in the three
Murphi models, with every negative edit caught. The Murphi models treat a
handshake as one message and hold no synchronizer depth, so they show only
that the protocol is unchanged, not the added latency. In the top-level
sdram-host run BUSY lasted 3.46 us at most (3.42 us in the Test Plan's run
before the change), against the 6 us of the Interface document.

`make -k -j8 JOBS=3 test` on the RTL of a11d375 passed lint, doc-check, the
model tests (194), the eight unit stages, the 35 top-level runs, both
planted testbench faults and the RTL rows of the planted bugs. Synthesis
stopped at its statistics after 1,167 s because the machine's disk was full
(the netlist was written short), so packing and the constraint rows of the
planted bugs did not run in that pass. A second `make test` with space
freed synthesized the image in 770 s (36,376 LUT4 and 60,165 flops against
36,378 and 60,149 in run 22, 16 flops more for the copies and the two new
test bits per carrier), packed it, caught the constraint row, and `make
status` then gave 51 stages passed and none failed.

Not checked: place and route of the image, so the fix of the run 22 miss is
argued and not measured, the netlist smoke run with the changed wrapper
expressions, and the crossings outside the SDRAM replay whose
synchronizers still drive logic (Clock and Reset Plan, Synchronizer
outputs).

## Buffer counts kept with the scan

Out-of-context run of 2026-12-25 on the RTL that keeps the rules' buffer
counts with the scan (Microarchitecture, Rule sequencer), with
`make ooc-carrier-search` (seeds 1 and 2) beside the four seeds of place
and route run 24. Run 23 had missed clk_dp on all four seeds on carrier 0's
cancel_mask to rules_plan (`runs/pnr/23-window-counts/record.md`).

| Unit | Seed 1 | Seed 2 | Before (c0ef53c) |
|---|---|---|---|
| carrier search, clk at 107 MHz | 139.61 MHz | 138.56 MHz | 124.12 / 114.09 MHz |

The carrier search unit (every case run and its 8 planted faults), the race
unit and the 35 top-level runs passed on this RTL with the new assertion
built in. The assertion compares the kept counts with their direct form in
every prepare step. Each of three planted faults in a copy of the window
control failed the carrier search unit on it, first in search_fault_fill
and in 47 assertion reports each: the filling count not stepped down at a
cancel, the lowest free buffer taken with the compare reversed, and the
free count not stepped up at a cancel. Synthesis of the image counts 36,246
LUT4 and 60,217 flops against 36,376 and 60,165.
