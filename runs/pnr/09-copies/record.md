# Release and restart copies: clk_dp met on seed 1, 75 MHz on seeds 2 and 4

`make pnr` on the RTL of bb7ee09 (synthesis key 55edc3ae2fa7fea1),
nextpnr-ecp5 0.11.1 `--placer static --router router1`, the committed LPF,
seeds 2 (committed), 1, 3 and 4 side by side, with the flow's limit raised
to 9,000 s. The machine also ran the test suite, coverage, the four-state
run, the full reacquisition, the netlist smoke build and two out-of-context
runs during this run. `placement.png` is seed 2, coloured as in run 07.

Three changes against run 08, all cycle-exact:

- The header test takes its own copy of each carrier's release, loaded from
  the same values inside the carrier's window control.
- Each channelizer, carrier search and symbol-path carrier, the lock queue
  and the SDRAM replay take their own copy of epoch_restart, loaded from the
  ADC input's next value.
- The rst_dp copies of the four channelizers and the four carrier searches
  were one flip-flop each in every earlier netlist: synthesis folded the
  equal bits of the copy register, keep notwithstanding. Each copy now has
  a process of its own and the netlist holds four of each.

## Figures

    TRELLIS_COMB     60871 of   83640 ( 72.8 %)
    TRELLIS_FF       58435 of   83640 ( 69.9 %)
    DP16KD             182 of     208 ( 87.5 %)

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 80 MHz | 74.99, missed | 90.89 | not routed | 74.76, missed |
| clk_sdram | 100 MHz | 132.66 | 140.81 | | 108.38 |
| clk_link | 75 MHz | 135.14 | 134.63 | | 124.36 |
| adc_clk | 40 MHz | 192.86 | 198.49 | | 195.39 |
| spi_sclk | 25 MHz | 64.72 | 69.76 | | 68.86 |
| Hold violations | 0 | 0 | 0 | none reported | 0 |
| Largest crossing (budget) | | 5.31 ns (12.5) | 6.16 ns (12.5) | | 5.57 ns (12.5) |
| Router1 / total | | 3,111 / 4,538 s | 2,975 / 4,291 s | stopped at 7,569 / 9,001 s | 3,828 / 5,256 s |

Seed 1 meets every clock with no hold violation; its worst clk_dp path is
inside the ADC input, 11.00 ns. Seeds 2 and 4 miss clk_dp on one path
each, the same in both:

    13.34 ns (routing 10.26, 14 logic) clk_dp, seed 2
        from core.clock_monitor.stamps[4]_TRELLIS_FF_Q_5
        to   core.clock_monitor.window_open_TRELLIS_FF_Q (LSR)

The release path of run 08 is gone from the top of every seed. The latest
arrivals that nextpnr writes into report.json (`flow/arrivals.py`, setup
not included) give the next endpoints:

| Seed | Over 12.0 ns | Over 11.5 ns | Units over 11.5 ns |
|---|---|---|---|
| 2 | 1 | 9 | clock monitor 5, carrier searches' decision records 4 |
| 1 | 0 | 0 | |
| 4 | 11 | 141 | carrier 1's correlator 73 (from its restart copy), carrier 1's decision records 65, clock monitor 1 |

## Cause and fix

The clock monitor compares the span of the last 20 divided periods at a
rising edge and feeds the result through its fault, validation and hold
logic in the same cycle. Its stamps lie by the ADC pins and its hold logic
by the ADC input, so the compare's carry chain and three crossings of the
die share one cycle. The compare is now made one cycle ahead, from the next
stamp, and registered. The oldest stamp never moves in the cycle before a
rising edge and a reset in that cycle clears the span count, so the result
is the same in every cycle; an assertion checks it against the span of the
edge itself and fails when the early compare is off by one stamp.

The decision records of a carrier search took the header test's result in
the commit cycle, across the die, through the header test's commit logic
(12.38 ns on seed 4). The result is now registered at the carrier and
applied one cycle after the commit. A buffer released in the commit cycle
is no longer alive one cycle later and ignores it, and no result follows a
release that the header test has seen, so no result reaches a reopened
buffer. This moves the release race of the known issues by one cycle: a
result committed in the cycle before its buffer's release is now counted
late.

Both changes go into run 10. The correlator path of seed 4 (carrier 1's
restart copy through the search's clear into the sample memory's write
enable, 12.02 ns) is left as it is.

## Seed 3 and routing time

Seed 3 placed with an estimate of 55.44 MHz for clk_dp, like the others
(54.46 to 61.33 MHz), and was stopped at the flow's limit of 9,000 s with
49,179 of 293,836 arcs still to route after 7,569 s of router1. It cleared
arcs more slowly than seeds 1, 2 and 4 from the start (134,929 left after
2,008 s of routing, where seed 2 had 33,950) and its last batches of 1,000
arcs took 20 to 37 s each. So three of four seeds route within 9,000 s
and seed 3 does not; the raised limit let seed 4 finish (5,256 s), which
the old limit of 5,400 s would only just have allowed. No congestion map
of seed 3 was made in this run.

## Not checked

The flow's own summary of this run was not written: its make was stopped
by hand while seed 3 still ran, and `flow/pnr.sh` ended with it. The
figures above come from `flow/pnr_report.py`, `flow/crossings.py` and
`flow/arrivals.py`, run by hand on each seed's report and log as the flow
runs them. No placement picture or bitstream was made by the flow; the
picture here was made by hand from seed 2 with `flow/placement_png.py`.
The path estimate (`flow/path_estimate.py`) was used on run 08 to choose
the copies; its figures are estimates, 0.4 ns RMS against nextpnr's own
paths.
