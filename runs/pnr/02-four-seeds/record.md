# Whole image on four seeds

`make pnr` at commit 19ef80d (RTL of a22cd4c): yosys synth_ecp5 in 374 s,
then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --placer static`
with the committed LPF on seeds 1 to 4 side by side. Seed 1 took 1,700 s
(placement 459 s, routing 683 s), the others 1,787 to 2,101 s on a loaded
machine. The picture `placement.png` is seed 1, coloured by unit as in run 01.
The bitstream of seed 1 packed.

## Figures

Utilization (the same netlist on every seed):

    TRELLIS_COMB     54571 of   83640 ( 65.2 %)
    TRELLIS_FF       49051 of   83640 ( 58.6 %)
    TRELLIS_RAMW       936 of   10455 (  9.0 %)
    DP16KD              57 of     208 ( 27.4 %)
    MULT18X18D          80 of     156 ( 51.3 %)
    EHXPLLL              2 of       4 ( 50.0 %)
    TRELLIS_IO          69 of     365 ( 18.9 %)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 MHz | 70.05 | 74.74 | 76.83 | 75.34 |
| clk_link | 75 MHz | 136.31 | 139.51 | 131.61 | 129.33 |
| clk_sdram | 100 MHz | 291.63 | 322.27 | 333.67 | 312.60 |
| adc_clk | 40 MHz | 180.28 | 225.12 | 218.20 | 185.98 |
| spi_sclk | 25 MHz | 73.24 | 78.31 | 66.12 | 74.73 |

Worst clk_dp path, the same on all four seeds:

    14.28 ns (routing 10.76, 43 logic)  seed 1
        from core.carriers[0].search.control.release_valid_TRELLIS_FF_Q
        to   core.count_decisions_TRELLIS_FF_Q_31

## Cause and fix

The decision counter of the core added the population count of the four
carriers' decision returns straight into a 32-bit carry chain. The returns
come out of the header test late in the cycle (a result is withheld when its
buffer is released in the same cycle) and cross the die to the counter, so
the path is a long route followed by 32 carry steps. The counter now adds
registered steps. In the same change the shared symbol address of the window
RAMs no longer depends on the pass commit (the worst path of the header test
out of context on seed 1). Both fixes go into run 03.

Not checked: hold. nextpnr-ecp5 0.11.1 prints no hold analysis at all, so
no hold figure exists for this run. The routed delays of the clock crossings were printed by nextpnr
(for example clk_dp to adc_clk 4.21 ns in run 01) but are not yet bounded
against a budget.

## Note of 2026-12-21: hold

The statement above that nextpnr-ecp5 0.11.1 prints no hold analysis is
wrong. nextpnr analyses hold in its routed timing report, but prints the
count line and the violating paths only when there is at least one
violation, so a clean log has no hold line at all. The logs of all four
seeds of this run, read again with the hold check now in
`flow/pnr_report.py`, reach the routed timing report and hold no hold
violation. The scope of nextpnr's hold analysis is given in the record of
run 04.
