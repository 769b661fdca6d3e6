# Reacquisition at 1.25 Msym/s with the longest waits

`make tb-reacq-full` on the working tree of 2026-12-21 over commit 9a1fb6c,
outside CI. The target writes the case `top_reacq_full` to the build folder
with `cases.reacq_full_case` of the model and runs the top-level testbench
on it with `+clock_event=stop +clock_event_us=20 +seed=23`. The whole
target took 12 minutes, of which the simulation took 255 s, on a machine
shared with other runs.

## Case

Four carriers at 1.25 Msym/s, 3 dB Es/N0, centres -15, -5, 5 and 15 MHz,
every frame of 17,408 symbols (MODCOD 4), SOF threshold 1,000 and the
default header-test settings. adc_clk stops for 20 us after count 4,000 of
the first epoch, which holds no header. The new epoch carries 1,960,000
samples (49 ms). The header of each carrier starts at the offset below from
count 0, so none is found: a header under way at count 0 is incomplete, and
one whose SOF peak comes before channel sample 2,048 is never a candidate.
Each carrier then waits one frame, 557,056 samples (13.93 ms), for its next
header.

| Carrier | First header from count 0 | Found | Next header from count 0 |
|---|---|---|---|
| 0 | -5,600 samples | no | 551,458 |
| 1 | 3 | no | 557,058 |
| 2 | 8,006 | no | 565,063 |
| 3 | 15,497 | no | 572,551 |

## Result

    clock event stop: irq_n 0.946 us after its start, release 1000.5 us after the clock's return
    epoch start: irq_n 0.070 us after the release of the clk_adc reset
    carrier 0: first decision word of the new epoch 15.644 ms after the clock's return
    carrier 1: first decision word of the new epoch 15.784 ms after the clock's return
    carrier 2: first decision word of the new epoch 15.984 ms after the clock's return
    carrier 3: first decision word of the new epoch 16.171 ms after the clock's return
    205 passed, 0 failed

Every carrier locked its first header received whole, and its two later
headers, 12 decision words in all, bit-exact against the model. The worst
time from the clock's return to a decision word is 16.17 ms against the
requirement's 50 ms. The return is the first rising edge of adc_clk after
the stop, and the time runs to the last byte of the word at the link pins.

| Step, carrier 3 | Planned (Clock and Reset Plan, Table 6) | Measured |
|---|---|---|
| return to count 0 | 1.10 ms | 1.00 ms |
| count 0 to the header's last sample | 14.75 ms | 15.13 ms |
| header's last sample to the word | 0.83 ms | 0.03 ms |
| total | 16.68 ms | 16.17 ms |

The plan counts a header under way at count 0 as the longest wait. A
header that starts up to 1,024 channel samples (16,384 ADC samples,
0.41 ms) after count 0 is also missed, because a candidate needs position
2,048 or later (Specification, Threshold and peak), so the wait can be
0.41 ms longer than the plan's 14.75 ms. Carrier 3 shows it: its missed
header started 15,497 samples after count 0. Three attempts then end by
about 45.0 ms instead of 44.5 ms, still inside 50 ms.

## Not checked

The run has one carrier frame length and one Es/N0, so every first attempt
locked. A run in which the first or second attempt fails was not made. The
symbol packets of the case were not compared, because the testbench does
not check symbol packets yet.

## Rerun after the area stage

The same target at a70a7b0 (RTL of c9457d4, after the area stage and the
SDRAM write mask), on a machine also running four place-and-route seeds.
The simulation took 461 s.

    clock event stop: irq_n 0.946 us after its start, release 1008.5 us after the clock's return
    carrier 0: first decision word of the new epoch 15.652 ms after the clock's return
    carrier 1: first decision word of the new epoch 15.792 ms after the clock's return
    carrier 2: first decision word of the new epoch 15.992 ms after the clock's return
    carrier 3: first decision word of the new epoch 16.179 ms after the clock's return
    2552 passed, 0 failed

Every time is within 8 us of the first run, and the worst is 16.18 ms. The
release comes 8 us later than before and the words follow it. The check
count grew with the symbol-packet checks that the testbench gained since
9a1fb6c.

## Rerun after the release and restart copies

The same target on the RTL of 5261164, on a machine also running four
place-and-route seeds. The four times, the release at 1008.5 us and the
2,552 checks are exactly those of the rerun above, as expected of copies
that pulse in the same cycle as the registers they copy.

## Release 1.0

`make tb-reacq-full` on the release commit ccad5b0, in the clean clone and
build folder of `make release`, after the release's CI stage, on a machine
also running the whole image's place and route and the SDRAM lap. The
simulation took 554 s.

    clock event stop: irq_n 0.943 us after its start, release 1008.5 us after the clock's return
    carrier 0: first decision word of the new epoch 15.652 ms after the clock's return
    carrier 1: first decision word of the new epoch 15.792 ms after the clock's return
    carrier 2: first decision word of the new epoch 15.992 ms after the clock's return
    carrier 3: first decision word of the new epoch 16.179 ms after the clock's return
    2696 passed, 0 failed

Every carrier again locked its first whole header of the new epoch, 16.18
ms at worst after the clock's return, against the bound of 50 ms. The count
of checks rose from 205 with the checks added to the testbench since
9a1fb6c.

## Release 1.0, second candidate

`make tb-reacq-full` on the release commit 1c6cc93, now a stage of
`make release`, in its clean clone and build folder, beside the whole
image's place and route, the SDRAM lap and the out-of-context runs. The
simulation took 661 s, 733 s with the case written.

    clock event stop: irq_n 0.943 us after its start, release 1008.5 us after the clock's return
    carrier 0: first decision word of the new epoch 15.652 ms after the clock's return
    carrier 1: first decision word of the new epoch 15.792 ms after the clock's return
    carrier 2: first decision word of the new epoch 15.992 ms after the clock's return
    carrier 3: first decision word of the new epoch 16.179 ms after the clock's return
    2696 passed, 0 failed

The four times and the count of checks are those of ccad5b0, so the one
clk_dp cycle that the matched filter's input register adds to each channel
sample moves no decision across a sample.

## Release 1.1

`make tb-reacq-full` on the release 1.1 candidate ec898e1, as a stage of
`make release` in its clean clone and build folder, at the new
NUM_CODEWORDS default of 35, beside the whole image's synthesis, the SDRAM
lap and the out-of-context runs. It took 827 s with the case written.

    clock event stop: irq_n 0.943 us after its start, release 1008.5 us after the clock's return
    carrier 0: first decision word of the new epoch 15.665 ms after the clock's return
    carrier 1: first decision word of the new epoch 15.805 ms after the clock's return
    carrier 2: first decision word of the new epoch 16.005 ms after the clock's return
    carrier 3: first decision word of the new epoch 16.192 ms after the clock's return
    2705 passed, 0 failed

Every carrier locked its first whole header of the new epoch, 16.19 ms at
worst after the clock's return, against the bound of 50 ms. Each first word
leaves 13 us later than at 1c6cc93, the longer test of a window at 35 code
words.

## Release 1.1, second candidate

`make tb-reacq-full` on the candidate 23e9bb5, as a stage of `make release`
from a clean clone, 308 s with the case written. The summary lines are those
quoted above for ec898e1, to the digit: 2,705 passed, 0 failed, carriers'
first words 15.665 to 16.192 ms after the clock's return.
