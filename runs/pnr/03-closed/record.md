# clk_dp closed on two seeds

`make pnr` at commit ea4f244: yosys synth_ecp5, then nextpnr-ecp5 0.11.1
`--85k --package CABGA554 --speed 8 --placer static` with the committed LPF
on seeds 1 to 4 side by side, on a machine also running CI. The two fixes of
run 02 are in: the decision counters add registered steps, and the shared
symbol address no longer depends on the pass commit. The picture
`placement.png` is seed 2, coloured by unit as in run 01 (channelizer
orange, carrier search light blue, lanes green, rest of the header test
dark blue). The bitstream of seed 2 packed with ecppack.

## Figures

    TRELLIS_COMB     54600 of   83640 ( 65.3 %)
    TRELLIS_FF       49057 of   83640 ( 58.7 %)
    TRELLIS_RAMW       936 of   10455 (  9.0 %)
    DP16KD              57 of     208 ( 27.4 %)
    MULT18X18D          80 of     156 ( 51.3 %)
    EHXPLLL              2 of       4 ( 50.0 %)
    TRELLIS_IO          69 of     365 ( 18.9 %)

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_dp | 80 MHz | 92.20 | 92.75 |
| clk_link | 75 MHz | 130.74 | 133.67 |
| clk_sdram | 100 MHz | 294.03 | 313.97 |
| adc_clk | 40 MHz | 191.46 | 194.29 |
| spi_sclk | 25 MHz | 73.41 | 86.82 |

Seed 2 took 1,612 s (placement 591 s, routing 666 s) and seed 3 1,638 s.
Seeds 1 and 4 did not finish routing. After placement their timing
estimates for clk_dp were 63.93 and 54.14 MHz. Their routers then stopped
converging: after about 1,600 s of routing, 130,311 (seed 1) and 156,302
(seed 4) of about 267,300 arcs were still unrouted and the count no longer
fell over the last ten minutes, so both runs were stopped at about 45
minutes each. They count as failed seeds.

Worst clk_dp paths:

    seed 2  10.85 ns (routing 9.35, 6 logic)
        from core.carriers[0].search.control.release_buffer_TRELLIS_FF_Q_1
        to   core.carriers[0].search.control.span[0]_TRELLIS_FF_Q_5
    seed 3  10.78 ns (routing 8.65, 8 logic)
        from core.carriers[0].channelizer.u_hb2.out_valid_TRELLIS_FF_Q
        to   core.carriers[0].channelizer.u_matched.step_TRELLIS_FF_Q_2

Clock crossings (`flow/crossings.py` on the routed log): on seeds 2 and 3
every crossing settles within one period of its receiving clock (half a
period for the falling-edge SPI logic). The largest are clk_dp to spi_sclk
at 3.49 ns (budget 40 ns) and clk_dp to adc_clk at 2.81 ns (budget 25 ns) on
seed 2, 3.90 ns and 3.59 ns on seed 3.

## Cause and fix

Removing the two paths of run 02 moved clk_dp from 70 to 77 MHz up to 92 MHz
on two seeds; the worst paths are now inside a carrier (its release logic,
and the channelizer's matched-filter sequencing) with 80 to 86 % routing, so
no single path sets the clock any more. Seed 2 becomes the committed seed,
chosen after this run, with seed 3 as the second seed that meets every
clock. Seeds 1 and 4 show that placement quality still varies widely between
seeds at 65 % fill; a stable margin needs the next run to look at the
search's release logic and the matched-filter sequencing, the two worst paths
above.

Not checked: hold (nextpnr-ecp5 0.11.1 prints no hold analysis).

## Note of 2026-12-21: hold

The statement above that nextpnr-ecp5 0.11.1 prints no hold analysis is
wrong. nextpnr analyses hold in its routed timing report, but prints the
count line and the violating paths only when there is at least one
violation, so a clean log has no hold line at all. The logs of seeds 2 and
3, read again with the hold check now in `flow/pnr_report.py`, reach the
routed timing report and hold no hold violation. Seeds 1 and 4 never
reached it, so they have no hold result. The scope of nextpnr's hold
analysis is given in the record of run 04.
