# SDRAM capture for more than one lap, replay across a seam and the wrap

`make tb-full-sdram` at b5fbb2b, outside CI, started at 00:34 UTC on a
machine with a load average of 2 to 40 on 15 cores. The model wrote the case
in 823 s (4.3 GB at most). The simulation started at 00:48 and was still
running at 03:20, after 2 h 31 min of wall time and 2 h 29 min of CPU time,
at 737 MB resident. This record is written before its result.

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
whether its carrier is enabled or not. The lap therefore needs 2 to 3 hours, and under the load of this session it
needs more.
A build of the same testbench with `--threads 3` ran sdram-seam in 322 s
against 53 s single-threaded, so it was not used. The case was not
shortened.

## Result

None yet. The testbench prints nothing between the start of the vector and
the replay, and its output is buffered, so the log was still empty at 03:20.
A sample of the running process with perf showed it in the design's
evaluation (carrier searches, header lanes, channelizer) and the timing
scheduler, not in a testbench loop. The result, the high-water marks and the
SDRAM rates are to be added when the run ends, and the run is to be repeated
on the release commit.

## Not checked

The replay covers 90 pages around the seam and the wrap, not a whole lap.
Only 12 of the 16.8 million captured words are read back through the host
port, and the other captured words are checked only through the replayed
windows. Refresh is checked by its largest interval at the part's pins and
by the count of refreshes over the run, not in each 64 ms window.
