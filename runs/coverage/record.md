# Line coverage of the RTL by the top-level testbench

`make coverage` at commit 40cea5c: the top-level testbench built by
Verilator 5.046 with `--coverage-line`, the 15 runs of `make test`, merged
with verilator_coverage and counted by `flow/coverage.py` over the files of
`flow/sources.f`. Verilator counts a line point per statement block and
branch, not per source line; a point counts as reached when any instance of
it was. All 15 runs passed. The unit testbenches are not included.

    RTL total: 465 of 511 line points, 91.0 %   (target 90 %)

Per file:

    file                                      points     hit  percent
    rtl/generated/acq_pkg.sv                       -       -  package
    rtl/sof/acq_sof_pkg.sv                         -       -  package
    rtl/generated/acq_code_rom.sv                  2       2   100.0%
    rtl/generated/acq_mix_rom.sv                   2       2   100.0%
    rtl/chan/acq_chan_agc.sv                      28      24    85.7%
    rtl/chan/acq_chan_halfband.sv                 20      17    85.0%
    rtl/chan/acq_chan_matched.sv                  29      26    89.7%
    rtl/chan/acq_channelizer.sv                   15      12    80.0%
    rtl/hdr/acq_hdr_crossbar.sv                   13      12    92.3%
    rtl/hdr/acq_hdr_decision.sv                   17      17   100.0%
    rtl/hdr/acq_hdr_lane.sv                       36      29    80.6%
    rtl/hdr/acq_header_test.sv                    76      75    98.7%
    rtl/infra/acq_adc_input.sv                     5       5   100.0%
    rtl/infra/acq_async_fifo.sv                   13      13   100.0%
    rtl/infra/acq_crc8.sv                          2       2   100.0%
    rtl/infra/acq_link.sv                         29      28    96.6%
    rtl/infra/acq_regs.sv                         42      40    95.2%
    rtl/infra/acq_spi.sv                          21      20    95.2%
    rtl/io/acq_io.sv                               0       0     none
    rtl/io/acq_reset_sync.sv                       2       2   100.0%
    rtl/sof/acq_carrier_search.sv                  6       6   100.0%
    rtl/sof/acq_sof_cordic.sv                      3       3   100.0%
    rtl/sof/acq_sof_correlator.sv                 16       6    37.5%
    rtl/sof/acq_sof_detector.sv                   46      44    95.7%
    rtl/sof/acq_sof_ram_sdp.sv                     1       1   100.0%
    rtl/sof/acq_sof_ram_tdp.sv                     2       2   100.0%
    rtl/sof/acq_sof_ring.sv                        1       1   100.0%
    rtl/sof/acq_window_control.sv                 66      59    89.4%
    rtl/sof/acq_window_store.sv                   12      11    91.7%
    rtl/core/acq_core.sv                           6       6   100.0%
    rtl/core/ehime_acq_top.sv                      0       0     none
    RTL total: 465 of 511 line points, 91.0 %

The lowest file is the SOF correlator, whose unreached points are constant
functions that Verilator evaluates at elaboration, not logic. The unreached
points of the lanes (80.6 %) and of the channelizer (80.0 %) were not
examined one by one; rate 1 (2.5 Msym/s) appears in no top-level case.

## Second stage, 30 runs

`make coverage` at commit 0718148 (RTL of 7b1372e), with the 30 top-level
runs of that commit, the build given `-Wno-UNOPTFLAT` because the coverage
instrumentation makes Verilator report the SDRAM scheduler's command
handshake as a combinational loop (a simulation-speed warning; the normal
build does not report it). Every run passed.

    RTL total: 808 of 880 line points, 91.8 %   (target 90 %)

Per file:

    file                                      points     hit  percent
    rtl/generated/acq_pkg.sv                       -       -  package
    rtl/generated/acq_sym_pkg.sv                   -       -  package
    rtl/sof/acq_sof_pkg.sv                         -       -  package
    rtl/sdram/acq_sdram_pkg.sv                     -       -  package
    rtl/generated/acq_code_rom.sv                  2       2   100.0%
    rtl/generated/acq_mix_rom.sv                   2       2   100.0%
    rtl/chan/acq_chan_agc.sv                      28      25    89.3%
    rtl/chan/acq_chan_halfband.sv                 20      17    85.0%
    rtl/chan/acq_chan_matched.sv                  29      26    89.7%
    rtl/chan/acq_channelizer.sv                   18      15    83.3%
    rtl/hdr/acq_hdr_crossbar.sv                   13      13   100.0%
    rtl/hdr/acq_hdr_decision.sv                   17      17   100.0%
    rtl/hdr/acq_hdr_lane.sv                       36      29    80.6%
    rtl/hdr/acq_header_test.sv                    83      82    98.8%
    rtl/infra/acq_adc_input.sv                     5       5   100.0%
    rtl/infra/acq_async_fifo.sv                   13      13   100.0%
    rtl/infra/acq_clock_monitor.sv                24      24   100.0%
    rtl/infra/acq_crc8.sv                          2       2   100.0%
    rtl/infra/acq_link.sv                         40      40   100.0%
    rtl/infra/acq_link_symbols.sv                 22      22   100.0%
    rtl/infra/acq_regs.sv                         76      72    94.7%
    rtl/infra/acq_spi.sv                          21      20    95.2%
    rtl/io/acq_io.sv                               0       0     none
    rtl/io/acq_reset_sync.sv                       2       2   100.0%
    rtl/sdram/acq_sdram_ctrl.sv                   34      31    91.2%
    rtl/sdram/acq_sdram_handshake.sv               7       7   100.0%
    rtl/sdram/acq_sdram_capture.sv                21      21   100.0%
    rtl/sdram/acq_sdram_presenter.sv              65      49    75.4%
    rtl/sdram/acq_sdram_scheduler.sv              32      30    93.8%
    rtl/sdram/acq_sdram_replay.sv                  8       8   100.0%
    rtl/sof/acq_carrier_search.sv                  9       9   100.0%
    rtl/sof/acq_sof_cordic.sv                      3       3   100.0%
    rtl/sof/acq_sof_correlator.sv                 16       6    37.5%
    rtl/sof/acq_sof_detector.sv                   46      44    95.7%
    rtl/sof/acq_sof_ram_sdp.sv                     1       1   100.0%
    rtl/sof/acq_sof_ram_tdp.sv                     2       2   100.0%
    rtl/sof/acq_sof_ring.sv                        1       1   100.0%
    rtl/sof/acq_window_control.sv                 68      62    91.2%
    rtl/sof/acq_window_store.sv                   12      11    91.7%
    rtl/sym/acq_sym_delay.sv                       9       8    88.9%
    rtl/sym/acq_sym_engine.sv                     21      18    85.7%
    rtl/sym/acq_sym_carrier.sv                    42      41    97.6%
    rtl/sym/acq_sym_estimate.sv                   17      16    94.1%
    rtl/sym/acq_symbol_path.sv                    10       9    90.0%
    rtl/core/acq_core.sv                           3       3   100.0%
    rtl/core/ehime_acq_top.sv                      0       0     none

## After the area stage

`make coverage` at a70a7b0 (RTL of c9457d4), the same 30 runs and build,
on a machine also running place and route. Every run passed.

    RTL total: 829 of 897 line points, 92.4 %   (target 90 %)

Per file, where the count changed from the second stage:

    file                                      points     hit  percent   second stage
    rtl/chan/acq_chan_agc.sv                      29      26    89.7%   25 of 28
    rtl/chan/acq_chan_halfband.sv                 31      31   100.0%   17 of 20
    rtl/chan/acq_chan_matched.sv                  29      29   100.0%   26 of 29
    rtl/hdr/acq_hdr_crossbar.sv                    9       9   100.0%   13 of 13
    rtl/hdr/acq_hdr_decision.sv                   18      18   100.0%   17 of 17
    rtl/hdr/acq_hdr_lane.sv                       38      31    81.6%   29 of 36
    rtl/hdr/acq_header_test.sv                   105     104    99.0%   82 of 83
    rtl/infra/acq_regs.sv                         38      34    89.5%   72 of 76
    rtl/sdram/acq_sdram_ctrl.sv                   36      33    91.7%   31 of 34
    rtl/sdram/acq_sdram_capture.sv                24      24   100.0%   21 of 21
    rtl/sdram/acq_sdram_presenter.sv              76      60    78.9%   49 of 65
    rtl/sof/acq_sof_cordic.sv                      5       5   100.0%   3 of 3
    rtl/sof/acq_sof_detector.sv                   39      37    94.9%   44 of 46
    rtl/sof/acq_window_control.sv                 73      65    89.0%   62 of 68
    rtl/sof/acq_window_store.sv                   13      12    92.3%   11 of 12
    rtl/sym/acq_sym_delay.sv                      12      11    91.7%   8 of 9
    rtl/sym/acq_sym_estimate.sv                   22      20    90.9%   16 of 17
    rtl/sym/acq_symbol_path.sv                     7       7   100.0%   9 of 10

The carrier search's correlator is unchanged at 6 of 16 points (37.5 %);
its uncovered points were not looked at in this run.

## Rerun after the release and restart copies

`make coverage` on the RTL of 5261164 (the kept release and restart copies
of bb7ee09 and the lock-store assertion), the same 30 runs, on a machine
also running four place-and-route seeds. Every run passed.

    RTL total: 845 of 913 line points, 92.6 %   (target 90 %)

The 16 new line points are in the core (9 against 3, its copy processes
and their check) and the symbol path (17 against 7, mostly its new
simulation-only checks), and every one is hit. Every other file has the
figures of the previous rerun.

## Release 1.0

`make coverage` on the release commit ccad5b0, as a stage of `make release`
from a clean clone, the 30 runs of `make test` with line coverage, on a
machine also running the whole image's place and route. Every run passed,
and the stage took 399 s.

    RTL total: 862 of 930 line points, 92.7 %   (target 90 %)

The files under 90 % are listed below, from the stage's log.

    file                                      points     hit  percent
    rtl/chan/acq_chan_agc.sv                    29      26    89.7%
    rtl/chan/acq_channelizer.sv                 18      15    83.3%
    rtl/hdr/acq_hdr_lane.sv                     38      31    81.6%
    rtl/sdram/acq_sdram_presenter.sv            78      62    79.5%
    rtl/sof/acq_sof_correlator.sv               16       6    37.5%
    rtl/sof/acq_window_control.sv               78      70    89.7%
    rtl/sym/acq_sym_engine.sv                   21      18    85.7%

The changes since 5261164 (release verdict, PLL lock status, threshold
passes, lock store forwarding, SDRAM register stages) added 17 line points.
The late verdict is not reached by any top-level run. The race unit bench
reaches it, and unit benches are not counted here.

## Release 1.0, second candidate

`make coverage` on the release commit 1c6cc93, as a stage of
`make release` from a clean clone, the 30 runs of `make test` with line
coverage, beside the whole image's place and route and the SDRAM lap. Every
run passed, and the stage took 379 s.

    RTL total: 871 of 939 line points, 92.8 %   (target 90 %)

The files under 90 % are listed below, from the stage's log.

    file                                      points     hit  percent
    rtl/chan/acq_channelizer.sv                   19      16    84.2%
    rtl/hdr/acq_hdr_lane.sv                       38      31    81.6%
    rtl/sdram/acq_sdram_presenter.sv              78      62    79.5%
    rtl/sof/acq_sof_correlator.sv                 16       6    37.5%
    rtl/sym/acq_sym_engine.sv                     21      18    85.7%

The changes since ccad5b0 added 9 line points and 9 hits, in the
channelizer (1), the AGC (1) and the window control (7). The window
control rose from 89.7 to 90.6 % and the AGC from 89.7 to 90.0 %. The PLL
interrupt on every fall adds no line point, and the register block stays
at 90.0 % (36 of 40). Every other file has the figures of ccad5b0.

## Release 1.1

`make coverage` on the release 1.1 candidate ec898e1, as a stage of
`make release` from a clean clone, the 33 runs of `make test` with line
coverage, beside the whole image's place and route, the SDRAM lap, the
netlist smoke build and the mixed full-length run. Every run passed, and
the stage took 387 s.

    RTL total: 874 of 942 line points, 92.8 %   (target 90 %)

The files under 90 % are those of 1c6cc93 with the same figures: the
channelizer (84.2 %), the header-test lane (81.6 %), the SDRAM presenter
(79.5 %), the SOF correlator (37.5 %) and the symbol engine (85.7 %). The
register block gained two line points, the next-value output of the
carrier enables, and both are hit (38 of 42, 90.5 %). The RTL as a whole
gained three line points and three hits. Which run first hits each point
was not recorded, so the share of the three new runs (enable, pll-repeat,
race-margin) is not known.

## Release 1.1, second candidate

`make coverage` on the candidate 23e9bb5, as a stage of `make release`
from a clean clone, the 33 runs of `make test` with line coverage, 225 s.
Every run passed.

    RTL total: 876 of 944 line points, 92.8 %   (target 90 %)

The header test's lane and decision changed: the ring lost its reset branch
and the counters gained their own block with a reset copy. The RTL as a
whole gained two line points and two hits.
