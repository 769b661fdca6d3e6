# Why seeds stop routing, and a first floorplan of the block RAMs

Netlist of run 10 throughout: the RTL of c6863a2, synthesis key
3f264c1dc2e6f599, nextpnr-ecp5 0.11.1 `--placer static`, the committed LPF.
Runs outside the flow, in a scratch folder, then `make pnr` with the first
floorplan (flow key 1ae40c1fa19f7280).

## Diagnosis

Seeds 1 to 8 were placed without routing (`--no-route`), seeds 2 and 3 with
`--static-dump-density`; the placements of seeds 1 to 4 are those of run 10
(same wirelength at every annealing step). Router2 with `--router2-heatmap`
then routed the placement of seed 2 for 11 iterations and that of seed 4
for 4, from the placed netlists, with `--threads 2`; both were stopped by
hand. `flow/congestion.py` reads the dumps and heatmaps.

### The placer

The static placer spreads the block RAM group over the die as freely as the
logic. In the last density dump before it legalises the block RAMs and
multipliers, 68 of the group's 364 area units (19 %, seed 2) and 40 (11 %,
seed 3) lie within one row of the four block RAM rows (Y 22, 46, 70 and 82).
With 182 of the 208 DP16KD in use, legalisation then moves most block RAMs
several rows and along the rows, and the logic wired to them follows. That
one step adds 53 to 78 % to the placer's wirelength, and the final
wirelength after annealing follows it:

| Seed | HPWL before and after the block RAM legalisation | Logic legalisation | Final wirelength | Placer's clk_dp estimate |
|---|---|---|---|---|
| 8 | 435k to 664k (+52.8 %) | +133k | 644,222 | 51.00 MHz |
| 6 | 436k to 674k (+54.8 %) | +170k | 702,731 | 59.06 MHz |
| 7 | 428k to 680k (+58.9 %) | +129k | 646,568 | 60.38 MHz |
| 1 | 427k to 709k (+66.1 %) | +150k | 687,072 | 56.83 MHz |
| 2 | 415k to 691k (+66.4 %) | +137k | 659,786 | 62.21 MHz |
| 3 | 419k to 697k (+66.5 %) | +170k | 688,149 | 58.02 MHz |
| 4 | 415k to 730k (+76.0 %) | +144k | 698,780 | 63.22 MHz |
| 5 | 408k to 727k (+78.2 %) | +163k | 718,324 | 57.89 MHz |

### The router

Router2 on seed 2 went from 95,516 overused wires in its first iteration to
19,253 in its ninth and then rose again (20,040 and 20,465 in iterations
10 and 11); seed 4 followed the same curve (98,671; 62,858; 44,640; 34,823).
The heatmap of seed 2's ninth iteration (`congestion.png`: placement by
unit on the left, overuse per tile on the right) puts the overuse in a band
around the block RAM row at Y 46, X 69 to 93:

| Unit | Share of the congestion-weighted cells in the 300 most congested tiles | Share of all cells |
|---|---|---|
| carrier search window control | 43.6 % | 12.9 % |
| header test (not the lanes) | 19.7 % | 8.5 % |
| carrier search, other | 19.6 % | 12.0 % |
| header test lanes | 8.7 % | 23.1 % |
| symbol path | 2.4 % | 11.8 % |
| channelizers | 1.6 % | 18.5 % |

The overuse is spread over many nets of these units (window records, the
decision FIFO output, lane data); no single net carries more than 0.33 % of
it. The cause is the placement: the window controls of three carriers and
the header test's tables are pulled onto the crowded block RAM row at Y 46
by block RAMs that the legalisation put there.

## Fix: fixed block RAM and multiplier sites

`flow/floorplan.py` fixes every DP16KD and MULT18X18D on a site before
placement (a `BEL` attribute, which the static placer takes as fixed). This
run's floorplan was the sites of seed 8, the shortest of the eight free
placements. Placed with it, seeds 1 to 4 ended at 650,177, 640,472,
633,238 and 628,477, against 659,786 to 698,780 free, but the placer's
clk_dp estimate fell to 45.5 to 45.7 MHz, because seed 8's legalisation had
left some block RAMs and multipliers far from their logic (the symbol
path's carrier 0 delay banks 5 and 6 and lane 0's multipliers about 100
tiles away, in every seed). Router2 on the seed-2 placement with this
floorplan reached 13,744 overused wires at iteration 10 and rose to 16,303
by iteration 15; its heatmap moves the window control's share of the hot
tiles from 43.6 % to 7.3 %.

`make pnr` with this floorplan (router1): every seed placed, and each was
stopped by hand after 2,988 s in the flow (about 1,900 to 2,040 s of
routing) to free the machine for run 12, whose floorplan replaces this one:

| Seed | Arcs left at 950 s of routing | At the stop | Run 09 at 950 s (routed?) |
|---|---|---|---|
| 2 | 141,954 | 76,643 at 2,041 s | 95,862 (routed in 3,111 s) |
| 1 | 162,449 | 110,828 at 1,934 s | 80,739 (routed in 2,975 s) |
| 3 | 134,370 | 77,734 at 1,957 s | 175,679 (stopped at the limit) |
| 4 | 138,047 | 77,658 at 1,925 s | 102,766 (routed in 3,828 s) |

Router1 cleared arcs faster than on the free placements of run 10 (134k to
209k left at 950 s) but slower than on run 09's routed seeds. The picture
`placement.png` is seed 2 of this floorplan, drawn from the placement-only
run of the same inputs, since the flow writes a design only at its end.

## Second floorplan

`flow/floorplan.py optimize` gives each block RAM and multiplier the site of
its type with the least summed distance to the cells that it connects to
(nets of at most 20 pins) over four placements, as a minimum-cost
assignment. One round over the four placements above cut that sum from
1,312,542 to 1,171,988 for the block RAMs and from 302,048 to 264,718 for
the multipliers; the farthest block RAM came 50 instead of 73 tiles from
its logic. Placed with it, seeds 1 to 4 ended at 606,147, 618,229, 600,206
and 605,553 with estimates of 51.9 to 55.2 MHz. A second round over those
placements gives the committed floorplan (`flow/floorplan.sh` makes both
rounds from the free placements; `make floorplan`), which places seeds 1 to
4 at 606,900, 612,733, 608,228 and 622,305 (estimates 50.7 to 55.6 MHz).
Router1 on the first round's placements of seeds 2 and 3 (from the placed
netlists, with the clock constraints added by a pre-route script) had
121,430 and 102,464 arcs left after 934 s when it was stopped for run 12.

## Not checked

No seed of this run has a timing report. The free placements' router2 runs
were not let run to a finish or to the flow's limit.
