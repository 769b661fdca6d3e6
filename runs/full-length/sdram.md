# SDRAM capture for more than one lap, replay across a seam and the wrap

`make tb-full-sdram` at b5fbb2b, outside CI, on a machine with a load
average of 2 to 40 on 15 cores. The model wrote the case in 823 s (4.3 GB at
most), and the simulation took 9,222 s (2 h 34 min) for 843 ms of simulated
time, at 4.3 GB at most.

## Case

`cases.full_sdram_case` writes `top_full_sdram` to the build folder. Carrier
0 alone at 5 Msym/s and 3 dB, frames of 17,408 symbols (MODCODs 4 to 7 in
turn), is captured from count 0. The ADC clock stops for 20 us after count
33,538,048 (0.838 s), which ends segment 0 at page 32,752, and epoch 1 brings
140,000 samples with one header at count 10,000, silent from count 20,000.
Segment 1 starts at page 32,752, so the second lap begins 16 pages into it,
inside the window of its header. At count 32,000 of epoch 1 the host starts
a replay from page 32,700 (captured 0.838 s before), which passes a header
of segment 0, the seam and the header of segment 1 across the wrap, and
stops it once REPLAY_PAGE reaches 32,790. Capture ends at page 32,889, 121
pages into the second lap. The run uses `+sdram=replay +clock_event=stop
+clock_event_us=20 +watermarks +capture_mbps=40`.

The model expects 244 decision words (242 live and 2 replayed), 65,248
symbol packets of epoch 0, two seam entries, CAUSE HOST and one seam passed,
and 12 words read back at the end from pages 221, 32,751, 32,768 (stored at
index 0, the second lap) and 32,888.

## Speed

The simulation was timed on short cases first. The sdram-seam run (4.2 ms of
one carrier with capture and replay) took 37 s on a quiet machine and 53 s
under load, 8.6 to 12.6 s per simulated millisecond, and four carriers do
not run slower per millisecond, because every unit of the image is clocked
whether its carrier is enabled or not. The lap therefore needs 2 to 3 hours.
A build of the same testbench with `--threads 3` ran sdram-seam in 322 s
against 53 s single-threaded, so it was not used. The case was not
shortened.

## Result

    adc_clk stopped for 20.0 us after sample 33538049
    replay from page 32700 at sample 32005
    replay stopped by the host at page 32790, 2310.4 us after its start
    SDRAM at the part's pins from 0.0 to 843193.5 us: writes 39.94 MB/s, reads 0.11 MB/s, together 40.05 MB/s, peak 80.19 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.001 MB/s from 240.0 to 843180.9 us, 16838656 words, 1027.7 us of it with the ADC path held
    SDRAM: 107944 refreshes, interval 12970.0 ns at most, lag 4852.5 ns at most
    worst decision latency 29.8 us
    carrier 0: first decision word of the new epoch 1.494 ms after the clock's return
    67715 passed, 0 failed

All 244 decision words (242 live, and the 2 replayed words with the
replayed flag, one from each side of the seam, the second from the header
across the wrap) and all 65,248 symbol packets of epoch 0 were bit-exact and
in order. Both seam entries, CAUSE HOST, REPLAY_SEAMS 1, no overrun and no
seam dropped matched the model, and the 12 words read back at the end,
among them page 32,768 stored at index 0, matched the capture. Capture wrote
16,838,656 words, more than the 16,777,216 of the buffer, at 40.00 MB/s
while the ADC path ran. The peak over 1 ms was 80.19 MB/s, capture and
replay together, against the 140 MB/s usable. The part saw 107,944
refreshes in 843 ms, 8,390 per 64 ms on average, with no interval above
12.97 us.

The high-water marks are given in the following table.

| Buffer | Mark | Depth |
|---|---|---|
| ADC FIFO (samples) | 2 | 512 |
| SOF record FIFO, carrier 0 | 1 | 16 |
| window buffers, carrier 0 | 5 | 6 |
| header test decision queue | 1 | 32 |
| lock store, carrier 0 | 1 | 8 |
| link word queue (slots) | 1 | 16 |
| symbol packet buffer, carrier 0 (slots) | 2 | 8 |
| capture FIFO (samples) | 257 | 512 (limit 508) |
| capture page FIFO | 1 | 16 (limit 12) |
| replay FIFO (samples) | 464 | 512 |

## Not checked

The replay covers 90 pages around the seam and the wrap, not a whole lap.
Only 12 of the 16.8 million captured words are read back through the host
port, and the other captured words are checked only through the replayed
windows. Refresh is checked by its largest interval at the part's pins and
by the count of refreshes over the run, not in each 64 ms window.

## Release 1.0

`make tb-full-sdram` on the release commit ccad5b0, as a stage of `make release`
from a clean clone with an empty build folder. The run's own summary lines
and high-water marks follow.

    replay from page 32700 at sample 32005
    replay stopped by the host at page 32790, 2310.4 us after its start
    link at the pins from 3493.2 to 843185.8 us: 124.4 Mb/s (20.73 % of 600 Mb/s), peak 130.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 843185.8 us: writes 39.94 MB/s, reads 0.11 MB/s, together 40.05 MB/s, peak 79.87 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.001 MB/s from 232.3 to 843173.2 us, 16838656 words, 1027.7 us of it with the ADC path held
    SDRAM: 107944 refreshes, interval 12970.0 ns at most, lag 5015.0 ns at most
    worst decision latency 29.8 us
    link load from 3493.2 to 838657.3 us: 20.85 % of the clk_link cycles, 65487 packets (240 decision words), 240 of them back to back
    70092 passed, 0 failed

    ADC FIFO (samples)                           2     of 512   at 206.1 us
    SOF record FIFO, carrier 0                   1     of 16    at 207.1 us
    SOF record FIFO, carrier 1                   0     of 16
    SOF record FIFO, carrier 2                   0     of 16
    SOF record FIFO, carrier 3                   0     of 16
    window buffers, carrier 0                    5     of 6     at 5775.5 us
    window buffers, carrier 1                    0     of 6
    window buffers, carrier 2                    0     of 6
    window buffers, carrier 3                    0     of 6
    header test decision queue                   1     of 32    at 863.8 us
    lock store, carrier 0                        1     of 8     at 2480.7 us
    lock store, carrier 1                        0     of 8
    lock store, carrier 2                        0     of 8
    lock store, carrier 3                        0     of 8
    link word queue (slots)                      1     of 16    at 206.3 us
    symbol packet buffer, carrier 0 (slots)      2     of 8     at 3490.5 us
    symbol packet buffer, carrier 1 (slots)      0     of 8
    symbol packet buffer, carrier 2 (slots)      0     of 8
    symbol packet buffer, carrier 3 (slots)      0     of 8
    capture FIFO (samples)                       257   of 512   at 5505.9 us
    capture page FIFO                            1     of 16    at 232.2 us
    replay FIFO (samples)                        464   of 512   at 841827.0 us

The run passed with every check (70,092 passed, 0 failed), in 9,805 s for
the whole target, case included. Capture wrote 16,838,656 words at 40.00
MB/s, more than one lap of the 32 MB buffer, with 107,944 refreshes at
intervals of 12.97 us at most, and the replay from page 32,700 crossed the
wrap and the seam, bit-exact against the model. The SDRAM pins carried
40.05 MB/s on average and 79.87 MB/s at the peak millisecond, of the 140
MB/s usable.

## Release 1.0, second candidate

`make tb-full-sdram` on the release commit 1c6cc93, as the first stage of
`make release` from a clean clone with an empty build folder, 9,270 s for
the whole target (461 s to write the case, 240 s to build, 8,565 s of
simulation). The run's own summary lines follow.

    replay from page 32700 at sample 32005
    replay stopped by the host at page 32790, 2310.4 us after its start
    link at the pins from 3493.2 to 843185.8 us: 124.4 Mb/s (20.73 % of 600 Mb/s), peak 130.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 843185.8 us: writes 39.94 MB/s, reads 0.11 MB/s, together 40.05 MB/s, peak 79.87 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.001 MB/s from 232.3 to 843173.2 us, 16838656 words, 1027.7 us of it with the ADC path held
    SDRAM: 107944 refreshes, interval 12970.0 ns at most, lag 5025.0 ns at most
    worst decision latency 29.8 us
    link load from 3493.2 to 838657.3 us: 20.85 % of the clk_link cycles, 65487 packets (240 decision words), 240 of them back to back
    70092 passed, 0 failed

The run passed with every check, bit-exact through the wrap and the seam.
Every summary figure and every high-water level is that of ccad5b0, except
the largest refresh lag (5,025.0 ns against 5,015.0 ns) and the times at
which carrier 0's window buffers and the capture FIFO reached their peaks
(5,775.6 us against 5,775.5 us, and 5,045.1 us against 5,505.9 us for the
same 257 samples). The matched filter's input register delays each live
sample by one clk_dp cycle, which moves the capture writes against the
refreshes.

## Release 1.1

`make tb-full-sdram` on the release 1.1 candidate 23e9bb5, as the first
stage of `make release` from a clean clone with an empty build folder, at
the new NUM_CODEWORDS default of 35, 5,405 s for the whole target (326 s to
build, 240 s to write the case, 4,835 s of simulation). The run's own
summary lines follow.

    replay from page 32700 at sample 32005
    replay stopped by the host at page 32790, 2310.4 us after its start
    link at the pins from 3493.2 to 843185.8 us: 124.4 Mb/s (20.73 % of 600 Mb/s), peak 130.6 Mb/s over 100 us
    SDRAM at the part's pins from 0.0 to 843185.8 us: writes 39.94 MB/s, reads 0.11 MB/s, together 40.05 MB/s, peak 79.87 MB/s over 1 ms, of 140 MB/s usable
    capture writes 40.001 MB/s from 232.3 to 843173.2 us, 16838656 words, 1027.7 us of it with the ADC path held
    SDRAM: 107971 refreshes, interval 12970.0 ns at most, lag 5025.0 ns at most
    worst decision latency 42.6 us
    link load from 3493.2 to 838657.3 us: 20.85 % of the clk_link cycles, 65487 packets (240 decision words), 240 of them back to back
    70101 passed, 0 failed

The run passed with every check, bit-exact through the wrap and the seam.
The capture, the replay and the link figures are those of 1c6cc93. The
worst decision latency rose from 29.8 to 42.6 us with 20 jobs per window
instead of 16, against the bound of 1 ms. The SDRAM made 27 refreshes more,
about 210 us, as in the mixed run, because the end-of-run counter check now
waits 200 us for DECISIONS to hold still. The checks rose from 70,092 to
70,101 with those added to the testbench for this release.

