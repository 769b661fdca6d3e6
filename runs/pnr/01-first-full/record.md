# First full place and route

The first place and route of the whole image, run to see where the device
fills and which paths set the clock, before the header test was final.

- Netlist: yosys synth_ecp5 (default options) of the working tree after
  commit b8c5e2e, with the channelizer, carrier search and header-test RTL of
  that hour not yet committed. The SPI unit was the rising-edge version.
- nextpnr-ecp5 0.11.1: `--85k --package CABGA554 --speed 8 --placer static
  --seed 1`, LPF of b8c5e2e. Placement 454 s, routing 702 s, synthesis 548 s.
- The picture `placement.png` colours cells by unit: channelizer orange,
  carrier search light blue, lanes green, rest of the header test dark blue,
  link red-orange, registers pink, ADC input grey.

## Figures

    TRELLIS_COMB     53592 of   83640 ( 64.1 %)
    TRELLIS_FF       47586 of   83640 ( 56.9 %)
    TRELLIS_RAMW       896 of   10455 (  8.6 %)
    DP16KD              57 of     208 ( 27.4 %)
    MULT18X18D          80 of     156 ( 51.3 %)
    EHXPLLL              2 of       4 ( 50.0 %)
    TRELLIS_IO          69 of     365 ( 18.9 %)

    ERROR: Max frequency for clock '$glbnet$clk_dp': 72.46 MHz (FAIL at 80.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_link': 123.30 MHz (PASS at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_sdram': 312.60 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$adc_clk$TRELLIS_IO_IN': 261.03 MHz (PASS at 40.00 MHz)
    Info: Max frequency for clock '$glbnet$spi_sclk$TRELLIS_IO_IN': 72.57 MHz (PASS at 25.00 MHz)

    13.80 ns (routing 12.19, 7 logic) clk_dp -> clk_dp
        from core.carriers[1].search.control.release_valid_TRELLIS_FF_Q
        to   core.header_test.slot_bin[2]_TRELLIS_FF_Q

## Cause and fix

clk_dp missed 80 MHz by 1.3 ns. The worst path is 88 % routing: a buffer
release from one carrier's search runs unregistered into the header test's
job slots, across the die from the search buffers (bottom left) to the lanes
(right). The release is not urgent, since the scheduler only has to stop
reading a buffer before it is refilled, so it is registered at the header
test's input. An attempt before this one stopped in packing, because the
reset pin fed both its I/O register and fabric logic; the SPI unit now takes
the sampled pin. After this run the I/O check also flagged the SDRAM DQ input
registers, which synthesis had removed because nothing read them; they now
feed the SDRAM_DQ register.

Not checked in this run: hold (nextpnr-ecp5 0.11.1 prints no hold
analysis), the other seeds, and the bitstream.

## Note of 2026-12-21: hold

The statement above that nextpnr-ecp5 0.11.1 prints no hold analysis is
wrong. nextpnr analyses hold in its routed timing report, but prints the
count line and the violating paths only when there is at least one
violation, so a clean log has no hold line at all. The log of this run,
read again with the hold check now in `flow/pnr_report.py`, reaches the
routed timing report and holds no hold violation. The scope of nextpnr's
hold analysis is given in the record of run 04.
