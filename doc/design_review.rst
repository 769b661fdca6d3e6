==========================================================
ehime-acq Four-Carrier Frame Acquisition: Design Review
==========================================================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. A second review of the plan added R13 to R17, and the model check
of the link protocol added R18. Each row gives the failing case, its
severity, the fix now in the design and the test or run that covers it. The
status column says whether that test exists and passes at the commit named
in the README.

.. table:: Table 1. Review findings

   ====  ============================================  ========  ============================================  ========================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run                               Status
   ====  ============================================  ========  ============================================  ========================================  ==================================
   R1    A window filled from the SOF delay line       serious   Header samples already received are copied    Top-level latency, latency-k35 and full-  Passes: worst 162 us at the pins
         completed 512 symbols after its header, so a            from a 2,048-sample ring, the rest is         load runs, measured at the pins; header-  (full load, 16 of 24 buffers
         1.25 Msym/s carrier behind 24 windows at K =            written live, and the queue is ordered by     test unit drain of 24 windows.            busy); 24 windows drain in 769 us
         35 was decided after 1,223 us.                          the header's last sample.                                                               at K = 35.
   R2    Fifteen complex products per position need    serious   p(t) is formed once per position and stored,  Carrier-search unit cases at rate 0 with  Passes: bit-exact; 121 MHz against
         45 to 60 real multiplies in 8 cycles at 5               and the 15 stored products are summed under   samples 8 cycles apart, bit-exact; out-   107 MHz.
         Msym/s.                                                 the cover signs.                              of-context timing.
   R3    The clock monitor's divided clock was held    serious   The divider is outside the clock-loss reset.  Top-level clock-stop and reacq runs: ADC  Passes: released 1.0003 ms after
         in the ADC reset after a loss, so no carrier                                                          clock stopped and restarted, every        the clock returns, first words
         was ever reacquired.                                                                                  carrier reacquired in the new epoch;      1.37 to 2.41 ms after it; 15.6 to
                                                                                                               make tb-reacq-full with the longest       16.2 ms with the longest waits at
                                                                                                               waits, outside CI.                        1.25 Msym/s (outside CI).
   R4    SPI reset release on SCLK lost command bits;  serious   Shift logic reset while chip select is high,  SPI unit test with the real I/O ring      Passes.
         reads could not be served; a write during a             one-byte read turnaround, status byte first,  (first transaction after each reset,
         clk_dp reset executed after release.                    pending request discarded at clk_dp reset     write during clk_dp reset); top-level
                                                                 release.                                      reset-spi and reset-dp runs.
   R5    Decisions took effect at a cycle while the    serious   Every decision takes effect at the header's   Top-level drift and stall runs, bit-      Passes for buffer release and
         model counts samples, so stalls moved the               last sample count plus 40,000 in the RTL and  exact per carrier; search unit cases      prediction; the derotator is not
         derotator update.                                       the model.                                    with random result delays.                built.
   R6    A 0.5 % fast ADC clock slipped a 32-entry     serious   512-entry FIFO, slip is a clock fault,        Top-level clock-fast run: the ADC clock   Passes: flagged 6.1 us after the
         FIFO forever.                                           release needs +-50 ppm over 1 ms with no      fast by 0.5 % for 2 ms, then correct.     error starts, released 0.996 ms
                                                                 slip.                                                                                   after it ends, no slip, words
                                                                                                                                                         bit-exact in both epochs.
   R7    FIFOs straddling two independently reset      serious   One reset per ADC FIFO on both sides; the     Each domain reset alone in mid-traffic    Passes.
         domains sent stale bytes and replayed                   link's word queue keeps its slot pointers     with an access right after (FIFO, ADC,
         samples.                                                through a link reset and resends a cut word   SPI and link unit tests; top-level
                                                                 whole.                                        reset-dp, reset-link, reset-spi).
   R8    Replay across a capture gap had wrong         serious   Seam table with address, epoch, count and     Capture across a clock loss and replay    Not built (SDRAM).
         counts.                                                 rate; replay flushes acquisition at each      across the seam.
                                                                 seam.
   R9    A predicted window and a detection of the     moderate  A detection near a pending prediction is      Top-level tracking run, 20 frames with    Passes: one decision word per
         same header opened two windows.                         merged into a protected window; no window     merges.                                   frame.
                                                                 can lie within 2 samples of a candidate.
   R10   Dumps every 4 symbols overran the two         moderate  S is a power of two from 8 to 1,024.          Header-test unit case at S = 8, lane      Passes; the assertion fires at S =
         squaring multipliers.                                                                                 assertion.                                4.
   R11   A full-page read from column 300 wrapped      moderate  Replay starts are page-aligned.               Replay from a nonzero page.               Not built (SDRAM).
         inside the row.
   R12   The ring and the product history need four    moderate  Four DP16KD per carrier for the search,       Utilization of the full place and route.  Passes: 4 per carrier (see the run
         RAMs per carrier and the history port load              history split by segment parity.                                                        records).
         was at its limit.
   R13   A short frame's payload left before its       serious   Each carrier's symbols are delayed in block   Derotator test with the shortest frame    Not built (derotator); the rule is
         decision took effect, so the derotator used             RAM by 1 ms plus one header, and the state    at 5 Msym/s.                              in the specification.
         the previous frame's state.                             applies at the frame's first symbol.
   R14   Clock loss stopped the count that pending     serious   Filling windows are discarded, complete       Model tests of a fault between a header   Passes: filling window discarded,
         decisions and busy buffers wait for.                    windows are decided under the old epoch and   and its effect count and with three       queued windows decided in the old
                                                                 freed by their results without prediction,    windows filling; top-level clock-stop     epoch, no late decision, LOCKS and
                                                                 then the new epoch starts once every buffer   run with a header window filling and      REJECTS equal the model's.
                                                                 is free.                                      three headers queued.
   R15   Six false candidates could hold every buffer  serious   One buffer is reserved for predicted windows  Search unit reserve case; model campaign  Passes: 0.30 false candidates per
         for 1 ms and a real header was dropped.                 and the SOF threshold doubles while two or    on noise at -10 dB.                       ms at the default threshold.
                                                                 fewer buffers are free; a false-candidate
                                                                 limit of 0.5 per ms at 5 Msym/s.
   R16   A side peak 64 symbols from the true start    moderate  A candidate below a quarter of an             Top-level high-SNR run (+10 dB, S = 32);  Passes: one word per header. At
         could lock a second window of the same frame            overlapping rival's M is rejected, or         search unit cases with overlaps.          -10 dB, 4 side-peak locks in
         at high SNR.                                            cancels a weaker filling rival.                                                         12,880 headers remain (README,
                                                                                                                                                         Known issues).
   R17   A synthesizer 1 % off frequency was not       serious   The divided clock's edges are timed in 80     Top-level clock-slow run: the ADC clock   Passes: flagged 3.4 us after the
         flagged within 10 us.                                   MHz cycles with a 0.5 % limit, and the +-50   slow by 1 % for 5 ms, then correct.       error starts, released 1.0014 ms
                                                                 ppm check runs continuously.                                                            after it ends.
   R18   A link reset just after a decision word       moderate  Slot queue kept through link resets, abort    Murphi model of the queue (fails without  Passes.
         could cut it or repeat it, and a cut packet             marker while the link is in reset, repeats    each fix); top-level reset-link run.
         padded with idle bytes passes CRC-8 one time            dropped by sequence number, status word at
         in 256.                                                 each epoch start.
   ====  ============================================  ========  ============================================  ========================================  ==================================
