# Four carriers at 5 Msym/s, longest frames, coinciding headers

`make tb-full-rate` at b5fbb2b, outside CI, on a machine with a load
average of 30 to 40 on 15 cores. The model wrote the case in 98 s and the
simulation took 750 s for 35.6 ms of simulated time.

## Case

`cases.full_rate_case` writes `top_full_rate` to the build folder. Four
carriers at 5 Msym/s and 3 dB, centres -15, -5, 5 and 15 MHz, each with 11
frames of 17,408 symbols (MODCODs 4 to 7 in turn) whose headers end within
three symbols of each other. The vector holds 1,421,024 samples (35.5 ms) at
40 Msps. The run uses `+symbol_grid +link_occupancy_min=0.83 +watermarks`.

## Result

    link at the pins from 1654.3 to 35624.7 us: 500.3 Mb/s (83.38 % of 600 Mb/s), peak 518.1 Mb/s over 100 us
    symbol grid: 10616 packets on their frame's grid, 4 frames whose symbol 1024 leaves after the vector
    worst decision latency 105.9 us
    link load from 1654.3 to 35624.7 us: 83.38 % of the clk_link cycles, 10655 packets (40 decision words), 8001 of them back to back
    21607 passed, 0 failed

All 44 decision words (11 per carrier, each the header's own MODCOD) and
all 10,620 symbol packets were bit-exact and in order, and none was
dropped (LINK_DROPS 0, no packet missing at the end). The slip flag stayed
clear. The worst decision latency at the pins was 105.9 us against 1 ms.
The link carried 500.3 Mb/s of its 600 Mb/s while every carrier streamed,
which is the symbol load of four carriers (4 x 5 Msym/s x 200 bytes per 64
symbols) plus the decision words.

The high-water marks are given in the following table. No buffer came
near its limit.

| Buffer | Mark | Depth |
|---|---|---|
| ADC FIFO (samples) | 2 | 512 |
| SOF record FIFO, each carrier | 1 | 16 |
| window buffers, each carrier | 5 | 6 |
| header test decision queue | 1 | 32 |
| lock store, each carrier | 1 | 8 |
| link word queue (slots) | 1 | 16 |
| symbol packet buffer, each carrier (slots) | 2 | 8 |
| capture, page and replay FIFOs | 0 | 512, 16, 512 |

## Not checked

The carriers sit at 3 dB, so every header locked and the run does not
show the load of false candidates at -10 dB (the mixed run does). The
decision queue held at most one window, because the coinciding headers
reach the header test a few symbols apart. Capture was off. The window
buffers reached 5 of 6 on every carrier, which is normal use and only
reported.

## Release 1.0

`make tb-full-rate` on the release commit ccad5b0, as a stage of `make release`
from a clean clone with an empty build folder. The run's own summary lines
and high-water marks follow.

    link at the pins from 1658.9 to 35629.4 us: 500.3 Mb/s (83.38 % of 600 Mb/s), peak 518.1 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 35629.4 us: writes 0.00 MB/s, reads 0.00 MB/s, together 0.00 MB/s, peak 0.00 MB/s over 1 ms, of 140 MB/s usable
    symbol grid: 10616 packets on their frame's grid, 4 frames whose symbol 1024 leaves after the vector
    SDRAM: 4542 refreshes, interval 7910.0 ns at most, lag 27.5 ns at most
    worst decision latency 105.9 us
    link load from 1658.9 to 35629.4 us: 83.38 % of the clk_link cycles, 10655 packets (40 decision words), 8001 of them back to back
    21997 passed, 0 failed

    ADC FIFO (samples)                           2     of 512   at 103.8 us
    SOF record FIFO, carrier 0                   1     of 16    at 104.8 us
    SOF record FIFO, carrier 1                   1     of 16    at 104.8 us
    SOF record FIFO, carrier 2                   1     of 16    at 104.8 us
    SOF record FIFO, carrier 3                   1     of 16    at 104.8 us
    window buffers, carrier 0                    5     of 6     at 3933.2 us
    window buffers, carrier 1                    5     of 6     at 21328.7 us
    window buffers, carrier 2                    5     of 6     at 3920.8 us
    window buffers, carrier 3                    5     of 6     at 10884.3 us
    header test decision queue                   1     of 32    at 638.1 us
    lock store, carrier 0                        1     of 8     at 638.5 us
    lock store, carrier 1                        1     of 8     at 664.0 us
    lock store, carrier 2                        1     of 8     at 689.6 us
    lock store, carrier 3                        1     of 8     at 715.2 us
    link word queue (slots)                      1     of 16    at 104.0 us
    symbol packet buffer, carrier 0 (slots)      2     of 8     at 1648.2 us
    symbol packet buffer, carrier 1 (slots)      2     of 8     at 1648.5 us
    symbol packet buffer, carrier 2 (slots)      2     of 8     at 1648.7 us
    symbol packet buffer, carrier 3 (slots)      2     of 8     at 1649.0 us
    capture FIFO (samples)                       0     of 512
    capture page FIFO                            0     of 16
    replay FIFO (samples)                        0     of 512

The run passed with every check, the same result as the run above on the
earlier RTL, in 535 s for the whole target.

## Release 1.0, second candidate

`make tb-full-rate` on the release commit 1c6cc93, as a stage of
`make release` from a clean clone with an empty build folder, 563 s with the
case written and the testbench built. The summary lines are the same as at
ccad5b0 to the last digit.

    link at the pins from 1658.9 to 35629.4 us: 500.3 Mb/s (83.38 % of 600 Mb/s), peak 518.1 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 35629.4 us: writes 0.00 MB/s, reads 0.00 MB/s, together 0.00 MB/s, peak 0.00 MB/s over 1 ms, of 140 MB/s usable
    symbol grid: 10616 packets on their frame's grid, 4 frames whose symbol 1024 leaves after the vector
    SDRAM: 4542 refreshes, interval 7910.0 ns at most, lag 27.5 ns at most
    worst decision latency 105.9 us
    link load from 1658.9 to 35629.4 us: 83.38 % of the clk_link cycles, 10655 packets (40 decision words), 8001 of them back to back
    21997 passed, 0 failed

Every high-water mark is the same as at ccad5b0. The header test's decision
queue, the lock stores and carrier 0's symbol packet buffer reach theirs up
to 0.1 us later, because the matched filter's input register delays each
channel sample by one clk_dp cycle.

## Release 1.1

`make tb-full-rate` on the release 1.1 candidate ec898e1, as a stage of
`make release` from a clean clone with an empty build folder, at the new
NUM_CODEWORDS default of 35. The case and its frames (MODCODs 4 to 7) are
those of release 1.0, so only the header test's load per window changed,
from 16 to 20 jobs. The run took 585 s, the case written.

    link at the pins from 1658.9 to 35629.4 us: 500.3 Mb/s (83.38 % of 600 Mb/s), peak 515.8 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 35629.4 us: writes 0.00 MB/s, reads 0.00 MB/s, together 0.00 MB/s, peak 0.00 MB/s over 1 ms, of 140 MB/s usable
    symbol grid: 10616 packets on their frame's grid, 4 frames whose symbol 1024 leaves after the vector
    SDRAM: 4569 refreshes, interval 7910.0 ns at most, lag 27.5 ns at most
    worst decision latency 131.5 us
    link load from 1658.9 to 35629.4 us: 83.38 % of the clk_link cycles, 10655 packets (40 decision words), 8001 of them back to back
    22006 passed, 0 failed

Every decision word and symbol packet was bit-exact, none was dropped, and
the link carried the same 83.38 % of its 600 Mb/s. The worst decision
latency rose from 105.9 us to 131.5 us with the 25 % more jobs per window,
against the bound of 1 ms. Every buffer's high-water mark is that of
release 1.0, and the decision queue and the lock stores reached theirs
about 13 us later (decision queue 1 of 32 at 650.8 us instead of 638.1
us). The peak link load over 100 us fell from 518.1 to 515.8 Mb/s. The count of checks rose from 21,997 to
22,006 with the checks added to the testbench for this release.

## Release 1.1, second candidate

`make tb-full-rate` on the candidate 23e9bb5, as a stage of `make release`
from a clean clone, 242 s with the case written. Every summary line quoted
above for ec898e1 is in its log unchanged: 22,006 passed, 0 failed, worst
decision latency 131.5 us, link 83.38 % of 600 Mb/s.
