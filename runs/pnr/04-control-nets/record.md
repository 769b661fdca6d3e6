# Router1 stalls on two control nets

Seeds 1 and 4 of run 03 never finished routing. This run finds why, and
tries router2 on all four seeds. Every run here used the netlist of run 03
(yosys synth_ecp5 of the RTL of ea4f244, synthesis key 338094cb4a832f91), the
committed LPF and nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8
--placer static`, on a machine loaded by other jobs (load 17 to 27 on 15
cores). The static placer gives the same placement for the same seed: seed 4
again ends its placement at timing cost 937 and wirelength 380,246, as in
run 03. The picture `placement.png` is seed 1, coloured by unit as in run 01.
The lanes (green) are split between the top right and the bottom, and the
channelizer (orange) runs into the middle.

## Cause

In run 03, router1 on seed 1 handled batches of 1,000 arcs in 1 to 2 s up
to iteration 165,000. From there each batch took 9 to 523 s, 422 to 675 of
every 1,000 arcs needed rip-up, and 130,300 arcs stayed unrouted. Seed 4
behaved the same from iteration 133,000 with 156,300 arcs left.

Seed 1 was routed again with `--debug-router` and every routed arc and
every rip-up was counted per net. The counts below cover the seven batches
that took over 10 s: the four of the stall (iterations 166,000 to 169,000)
and three earlier ones slowed by the machine's load.

    arcs routed      4,376  rst_dp (4,532 sinks, 4,386 of them LSR pins)
                       831  lane CE net (3,072 CE pins, all eight lanes)
    rip-ups          2,436 made while routing rst_dp
                       134 made while routing the lane CE net
                        58 made while routing the next 23 nets together
    wires ripped       599 V06S, 510 V02S, 442 LSR, 255 H02E
    tiles            X84-X92 / Y60-Y78 (lanes 1, 4 and 6), X19-X31 / Y83

Router1 keeps tearing down and re-routing the trees of the clk_dp reset and
of one clock enable. Every trunk wire it loses puts hundreds of that net's
arcs back in the queue, so the queue stops draining. The clock enable is one
LUT, named after lane 1, that drives the CE pins of 3,072 flip-flops, 384 in
each of the eight lanes. The lanes' `stage_valid` pipelines are identical,
so synthesis keeps a single copy. Neither net is promoted to a global,
because nextpnr-ecp5 promotes only nets with clock pins.

With router2 the same placements route to zero overuse, so the device has
the wires. Overused wires by iteration:

| Seed | Iteration 1 | 10 | 20 | 40 | Zero at | Router2 time |
|---|---|---|---|---|---|---|
| 1 | 68,719 | 1,102 | 94 | 19 | 74 | 554 s |
| 2 | 68,992 | 1,131 | 147 | 39 | 156 | 739 s |
| 3 | 68,812 | 982 | 116 | 20 | 124 | 672 s |
| 4 | 69,250 | 1,092 | 83 | 16 | 66 | 510 s |

On seed 1 the last overuse to clear lies at Y44 to Y48, X18 to X47, the block
RAM row that holds all 24 window buffers and the crossbar's first stage
(42 % of the overuse at iteration 20). Fixing each carrier's ten search block
RAMs in its own quarter of that row (a pre-place script, not kept) did not
help router1: seed 1 stalled again at 196,000 arcs left. Seed 4 then routed
with router1 in 3,248 s, at 78.90 MHz for clk_dp.

## Router2 on four seeds

`flow/pnr.sh` with `--router router2`, seeds 2 (committed), 1, 3, 4:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 MHz | 74.87 | 74.02 | 73.17 | 65.75 |
| clk_link | 75 MHz | 126.01 | 119.75 | 131.61 | 118.71 |
| clk_sdram | 100 MHz | 231.91 | 208.99 | 219.78 | 184.06 |
| adc_clk | 40 MHz | 186.39 | 163.77 | 180.90 | 155.62 |
| spi_sclk | 25 MHz | 68.26 | 70.82 | 84.27 | 64.25 |
| Hold violations | 0 | 0 | 0 | 0 | 0 |
| Run time | 3,600 s | 2,424 s | 2,190 s | 2,353 s | 2,301 s |

Every seed routes, has no hold violation and keeps every clock crossing
within its budget (largest 4.18 ns, clk_dp to spi_sclk on seed 1), but
clk_dp misses 80 MHz on all four. On seeds 2 and 3 router1 reached 92.20 and
92.75 MHz, so router2 costs 17 to 20 MHz here. Its worst paths are 87 to
92 % routing:

    seed 2  13.36 ns (routing 12.24, 4 logic)
        from core.header_test.assign_next_TRELLIS_FF_Q_4
        to   core.header_test.slot_omega[0]_TRELLIS_FF_Q_22
    seed 4  15.21 ns (routing 13.90, 5 logic)
        from core.carriers[0].search.control.release_valid_TRELLIS_FF_Q
        to   core.carriers[0].search.control.decided_TRELLIS_FF_Q_5

With router2 and `--tmg-ripup` (run outside `flow/pnr.sh`), clk_dp reached
81.43 MHz on seed 1 (1,916 s, no hold violation, crossings within budget),
79.37 MHz on seed 2 and 79.16 MHz on seed 3. Seed 4 had not finished when
this record was written. The worst path of seed 1 runs from the rst_dp
flip-flop to a lane accumulator, 12.28 ns with 11.71 ns of routing.

`flow/pnr.sh` therefore keeps router1. The fix of the non-convergence
belongs in the RTL: a registered copy of rst_dp for each unit, and a clock
enable per lane, so that no fabric net has more than a few hundred sinks
spread over one unit. Synthesis merges identical reset flip-flops even when
their wires carry `keep`, so the copies need a primitive or a structural
difference.

## Hold

nextpnr-ecp5 0.11.1 analyses hold after routing. It prints a count line and
up to ten violating paths only when there is a violation, raises an error for
each, and then exits with status 1 unless `--timing-allow-fail` is given; a
clean log has no hold line. `flow/pnr_report.py` reads the result from the
log, fails on a violation and fails when the routed timing report is missing
or a hold line does not parse. The analysis covers paths within one clock,
with the global network's delay to each flip-flop. Clocks without a common
combinational driver, which includes every clock of this design, are not
checked against each other. A clock made in LUTs is related to its source by
the LUT cell delays alone and taken as early by that much. `make hold-demo`
shows this on a shift register whose third stage is clocked through eight
LUTs: nextpnr reports the path out of that stage (slack -2.89 ns, safe in the
device) and not the path into it.

## Not checked

Seed 4 with router2 and `--tmg-ripup` did not finish in time for this
record. The RTL changes above were not tried. The bitstream of seed 2 packed
with ecppack but was not loaded on a board. No seed of this run reached the
time limit of `flow/pnr.sh` (3,600 s); the limit was checked with a copy set
to 20 s, which stopped both of its seeds and reported them as failed.
