# Mixed rates at -10 dB with SDRAM capture

`make tb-full-mixed` at b5fbb2b, outside CI, on a machine with a load
average of 30 to 40 on 15 cores. The model wrote the case in 142 s and the
simulation took 877 s for 51.3 ms of simulated time.

## Case

`cases.full_mixed_case` writes `top_full_mixed` to the build folder.
Carriers at 5, 2.5, 1.25 and 5 Msym/s, all at -10 dB, with the spread
MODCODs 0 to 7 in turn, for 2,040,000 samples (51 ms). The run uses
`+watermarks +capture_carrier=0 +capture_mbps=40`. The testbench enables
capture of carrier 0 by SPI once INIT_DONE is set, at sample 4,594, and at
the end reads back 12 words of the segment's first, middle and last whole
pages through the host port against the model's channel stream.

## Result

    capture of carrier 0 enabled at sample 4594
    link at the pins from 19324.1 to 51099.1 us: 344.0 Mb/s (57.34 % of 600 Mb/s), peak 354.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 51099.1 us: writes 39.82 MB/s, reads 0.00 MB/s, together 39.82 MB/s, peak 40.26 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.016 MB/s from 239.7 to 51086.4 us, 1017344 words, 0.0 us of it with the ADC path held
    capture segment from channel sample 1143, pages 0 to 1988
    SDRAM: 6545 refreshes, interval 12970.0 ns at most, lag 5070.0 ns at most
    worst decision latency 55.9 us
    10751 passed, 0 failed

All 58 decision words (22, 11, 4 and 21) and all 10,238 symbol packets were
bit-exact and in order, and none was dropped. Every header decided was
decided on its own MODCOD. Carrier 2 has five headers in the vector, but
its first starts so early that its SOF peak comes before channel sample
2,048, where no candidate is taken (Specification, Threshold and peak), so
the model and the image both decide four. The worst latency was 55.9 us.

Capture wrote 40.02 MB/s at the SDRAM pins, one segment of 1,988 pages with
no overrun and no seam dropped, and the 12 words read back matched the
model. The refresh interval stayed at or below 12.97 us against the
controller's bound of 13.01 us.

The high-water marks are given in the following table.

| Buffer | Mark | Depth |
|---|---|---|
| ADC FIFO (samples) | 2 | 512 |
| SOF record FIFO, carriers 0 to 3 | 2, 1, 1, 2 | 16 |
| window buffers, carriers 0 to 3 | 4, 4, 3, 3 | 6 |
| header test decision queue | 1 | 32 |
| lock store, each carrier | 1 | 8 |
| link word queue (slots) | 1 | 16 |
| symbol packet buffer, each carrier (slots) | 2 | 8 |
| capture FIFO (samples) | 257 | 512 (limit 508) |
| capture page FIFO | 1 | 16 (limit 12) |

## Not checked

Capture starts 4,594 samples after count 0 and not with channel sample 0,
because INIT_DONE comes about 200 us after reset and the vector starts
before it. The words between the read-back pages were not compared. Only
12 of the 1,017,344 captured words were read. No replay was made in this
run. The link carried 57 % of its capacity, because carriers 1 and 2 are
slower, and the 5 Msym/s load is shown by the rate run.

## Release 1.0

`make tb-full-mixed` on the release commit ccad5b0, as a stage of `make release`
from a clean clone with an empty build folder. The run's own summary lines
and high-water marks follow.

    capture of carrier 0 enabled at sample 4594
    link at the pins from 19328.7 to 51103.8 us: 344.0 Mb/s (57.34 % of 600 Mb/s), peak 354.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 51103.8 us: writes 39.81 MB/s, reads 0.00 MB/s, together 39.81 MB/s, peak 40.26 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.016 MB/s from 244.3 to 51091.0 us, 1017344 words, 0.0 us of it with the ADC path held
    capture segment from channel sample 1143, pages 0 to 1988
    SDRAM: 6546 refreshes, interval 12970.0 ns at most, lag 4897.5 ns at most
    worst decision latency 55.9 us
    link load from 19328.7 to 51103.8 us: 57.34 % of the clk_link cycles, 6864 packets (38 decision words), 1895 of them back to back
    10959 passed, 0 failed

    ADC FIFO (samples)                           2     of 512   at 103.8 us
    SOF record FIFO, carrier 0                   2     of 16    at 1531.5 us
    SOF record FIFO, carrier 1                   1     of 16    at 105.1 us
    SOF record FIFO, carrier 2                   1     of 16    at 105.5 us
    SOF record FIFO, carrier 3                   2     of 16    at 6976.2 us
    window buffers, carrier 0                    4     of 6     at 3266.0 us
    window buffers, carrier 1                    4     of 6     at 49104.5 us
    window buffers, carrier 2                    3     of 6     at 40146.0 us
    window buffers, carrier 3                    5     of 6     at 20260.2 us
    header test decision queue                   1     of 32    at 558.1 us
    lock store, carrier 0                        1     of 8     at 558.5 us
    lock store, carrier 1                        1     of 8     at 825.7 us
    lock store, carrier 2                        1     of 8     at 15206.2 us
    lock store, carrier 3                        1     of 8     at 678.4 us
    link word queue (slots)                      1     of 16    at 104.0 us
    symbol packet buffer, carrier 0 (slots)      2     of 8     at 1568.2 us
    symbol packet buffer, carrier 1 (slots)      2     of 8     at 2872.4 us
    symbol packet buffer, carrier 2 (slots)      2     of 8     at 19326.7 us
    symbol packet buffer, carrier 3 (slots)      2     of 8     at 1688.2 us
    capture FIFO (samples)                       257   of 512   at 11457.1 us
    capture page FIFO                            1     of 16    at 244.2 us
    replay FIFO (samples)                        0     of 512

The run passed with every check, the same result as the run above on the
earlier RTL, in 726 s for the whole target.

## Release 1.0, second candidate

`make tb-full-mixed` on the release commit 1c6cc93, as a stage of
`make release` from a clean clone with an empty build folder, 683 s. Every
word and packet was bit-exact. The summary lines follow.

    capture of carrier 0 enabled at sample 4594
    link at the pins from 19328.8 to 51103.8 us: 344.0 Mb/s (57.34 % of 600 Mb/s), peak 354.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 51103.8 us: writes 39.81 MB/s, reads 0.00 MB/s, together 39.81 MB/s, peak 40.26 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.016 MB/s from 244.2 to 51090.9 us, 1017344 words, 0.0 us of it with the ADC path held
    capture segment from channel sample 1142, pages 0 to 1988
    SDRAM: 6546 refreshes, interval 12970.0 ns at most, lag 4807.5 ns at most
    worst decision latency 55.9 us
    link load from 19328.8 to 51103.8 us: 57.34 % of the clk_link cycles, 6864 packets (38 decision words), 1895 of them back to back
    10959 passed, 0 failed

The capture now starts from channel sample 1142 instead of 1143. The
capture is enabled by a register write at a fixed time, and the first live
sample after it is taken. The matched filter's input register delays each
live sample by one clk_dp cycle, so sample 1142 now arrives after the write.
The capture's start, the link's first packet and the capture FIFO's peak
move with it (the FIFO peaks at 257 samples as before, at 15604.2 us instead
of 11457.1 us), and the largest refresh lag is 4807.5 ns instead of
4897.5 ns. Every other summary figure and every high-water level is that
of ccad5b0, the decision queue's and carrier 0's packet buffer's reached
0.1 us later.

## Release 1.1

`make tb-full-mixed` on the release 1.1 candidate ec898e1, as a stage of
`make release` from a clean clone with an empty build folder, at the new
NUM_CODEWORDS default of 35, 683 s. Every word and packet was bit-exact.
The summary lines follow.

    capture of carrier 0 enabled at sample 4594
    link at the pins from 19328.8 to 51103.8 us: 344.0 Mb/s (57.34 % of 600 Mb/s), peak 354.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 51103.8 us: writes 39.81 MB/s, reads 0.00 MB/s, together 39.81 MB/s, peak 40.26 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.016 MB/s from 244.2 to 51090.9 us, 1017344 words, 0.0 us of it with the ADC path held
    capture segment from channel sample 1142, pages 0 to 1988
    SDRAM: 6573 refreshes, interval 12970.0 ns at most, lag 4807.5 ns at most
    worst decision latency 66.4 us
    link load from 19328.8 to 51103.8 us: 57.34 % of the clk_link cycles, 6864 packets (38 decision words), 1887 of them back to back
    10968 passed, 0 failed

The worst decision latency rose from 55.9 us to 66.4 us with 20 jobs per
window instead of 16, against the bound of 1 ms. The capture, its rate and
its start, the link's load and the count of words and packets are those of
1c6cc93. The SDRAM made 6,573 refreshes instead of 6,546, 27 refreshes or
about 210 us more, which matches the 200 us that the end-of-run counter
check now waits for DECISIONS to hold still. 1,887 packets went
back to back instead of 1,895. The checks rose from 10,959 to 10,968 with
those added to the testbench for this release.

## Release 1.1, second candidate

`make tb-full-mixed` on the candidate 23e9bb5, as a stage of `make release`
from a clean clone, 376 s. Every summary line quoted above for ec898e1 is in
its log unchanged: 10,968 passed, 0 failed, worst decision latency 66.4 us,
capture of carrier 0 at 40.016 MB/s with no overrun.
