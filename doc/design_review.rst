==========================================================
ehime-acq Four-Carrier Frame Acquisition: Design Review
==========================================================

.. sectnum::

Findings
========

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it and recomputing its
budgets. A second review of the plan added R13 to R17, the model check
of the link protocol added R18, and the review of the symbol path plan,
with the same method, added R19 to R29. Each row gives the failing case, its
severity, the fix now in the design and the test or run that covers it. The
status column says whether that test exists and passes at the commit named
in the README.

.. table:: Table 1. Review findings

   ====  ============================================  ========  ============================================  ========================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run                               Status
   ====  ============================================  ========  ============================================  ========================================  ==================================
   R1    A window filled from the SOF delay line       serious   Header samples already received are copied    Top-level latency, latency-k35,           Passes: worst 463.6 us at the pins
         completed 512 symbols after its header, so a            from a 2,048-sample ring, the rest is         full-load and queue-load runs, measured   at ec898e1 (queue-load, 19 of 24
         1.25 Msym/s carrier behind 24 windows at K =            written live, and the queue is ordered by     at the pins; header-test unit drain of    buffers busy, 14 queued ahead of
         35 was decided after 1,223 us.                          the header's last sample.                     24 windows.                               the slow one); 24 windows drain in
                                                                                                                                                         769 us at K = 35.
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
         model counts samples, so stalls moved the               last sample count plus 40,000 in the RTL and  exact per carrier; search unit cases      prediction and the symbol path,
         derotator update.                                       the model.                                    with random result delays.                whose packets these runs compare.
   R6    A 0.5 % fast ADC clock slipped a 32-entry     serious   512-entry FIFO, slip is a clock fault,        Top-level clock-fast run: the ADC clock   Passes: flagged 6.1 us after the
         FIFO forever.                                           release needs +-50 ppm over 1 ms with no      fast by 0.5 % for 2 ms, then correct.     error starts, released 0.996 ms
                                                                 slip.                                                                                   after it ends, no slip, words
                                                                                                                                                         bit-exact in both epochs.
   R7    FIFOs straddling two independently reset      serious   One reset per ADC FIFO on both sides; the     Each domain reset alone in mid-traffic    Passes. After a link reset the cut
         domains sent stale bytes and replayed                   link's word queue keeps its slot pointers     with an access right after (FIFO, ADC,    symbol packet can follow waiting
         samples.                                                through a link reset and resends a cut word   SPI and link unit tests; top-level        words and other carriers' packets,
                                                                 whole.                                        reset-dp, reset-link, link-resets,        which the Interface document does
                                                                                                               reset-spi, sdram-resets).                 not allow (open). At a clk_dp
                                                                                                                                                         reset the cut capture burst has
                                                                                                                                                         DQM high from the first word the
                                                                                                                                                         capture FIFO no longer supplies.
   R8    Replay across a capture gap had wrong         serious   Seam table with address, epoch, count and     Top-level sdram-seam run: a clock stop    Passes: a header of each epoch
         counts.                                                 rate; replay flushes acquisition at each      ends segment 0, epoch 1 starts segment    replayed bit-exact in epoch and
                                                                 seam.                                         1, the replay from page 0 passes the      count, REPLAY_SEAMS 1, both seam
                                                                                                               seam.                                     entries as the model. The replayed
                                                                                                                                                         flag is not set by the image and
                                                                                                                                                         not checked.
   R9    A predicted window and a detection of the     moderate  A detection near a pending prediction is      Top-level tracking run, 20 frames with    Passes: one decision word per
         same header opened two windows.                         merged into a protected window; no window     merges.                                   frame.
                                                                 can lie within 2 samples of a candidate.
   R10   Dumps every 4 symbols overran the two         moderate  S is a power of two from 8 to 1,024.          Header-test unit case at S = 8, lane      Passes; the assertion fires at S =
         squaring multipliers.                                                                                 assertion.                                4.
   R11   A full-page read from column 300 wrapped      moderate  Replay starts are page-aligned.               Top-level sdram-page run: replay from     Passes: the replayed word bit-
         inside the row.                                                                                       page 3, tags C + 768 D, AGC restarted     exact, the replayed flag not
                                                                                                               at the page; sdram-replay from page 0.    checked.
   R12   The ring and the product history need four    moderate  Four DP16KD per carrier for the search,       Utilization of the full place and route.  Passes: 4 per carrier for the ring
         RAMs per carrier and the history port load              history split by segment parity.                                                        and history. The record queue and
         was at its limit.                                                                                                                               pending metrics take 6 more per
                                                                                                                                                         carrier since 0cae9d5.
   R13   A short frame's payload left before its       serious   Each carrier's symbols are delayed in block   Top-level short-frames run: frames of     Passes: 527 packets on their
         decision took effect, so the derotator used             RAM by 1 ms plus one header, and the state    5,120 symbols at 5 Msym/s acquired and    frame's grid, one grid move, every
         the previous frame's state.                             applies at the frame's first symbol.          tracked, packets bit-exact, on their      frame's symbol 1,024 sent.
                                                                                                               frame's grid, symbol 1,024 of every
                                                                                                               frame sent.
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
   R19   Coasting over a payload at -10 dB cannot      serious   The loop tracks header and pilot symbols      Model symbol-loop campaign at -10 and     Measured: 6.5 and 7.0 degrees RMS
         hold the phase: even a header estimate at               only and coasts on payload data; the decoder  +15 dB, pilot and plain frames.           in steady state at -10 dB, 40 to
         the Cramer-Rao bound drifts 4.0 rad RMS over            refines the phase after despreading, as the                                             69 degrees in a first frame.
         16,384 symbols.                                         specification states.
   R20   A loop started at phi = 0 hangs up near pi:   moderate  A re-initialising lock starts from a feed-    Model run of 10,000 headers started at    Passes bit-exact; 7 of 10,000
         2 to 15 % of headers still more than 0.5 rad            forward phase over header symbols 0 to 63,    pi - 0.01; symbol unit cases.             headers still more than 0.5 rad
         off at symbol 1,023.                                    read from the symbol delay.                                                             off.
   R21   The +-5 ppm symbol clock moves a tracked      serious   A lock of the other sample parity moves the   Symbol unit case sym_rules (grid move);   Passes. Fractional timing is left
         header one sample every 100,000 symbols, and            grid at the next packet boundary; a           top-level tracking run.                   to the decoder (0.99 dB at -10
         the plan treated that as a re-acquisition.              protected lock keeps the loop, and nothing                                              dB).
                                                                 is discarded.
   R22   A false lock in the middle of a tracked       moderate  An unprotected lock before the end of the     Symbol unit cases sym_rules and           Passes.
         frame reset the loop and moved the grid.                current frame is ignored and counted in       sym_queue.
                                                                 LOCKS_IGNORED.
   R23   A lock left over from before a disable never  serious   The queue is flushed at disable and epoch     Symbol unit bench, disable and clock-     Passes.
         matched a delayed sample and blocked the                start, a stale head is dropped and counted,   fault runs.
         lock queue.                                             and a lock arriving at a full queue of 8 is
                                                                 counted.
   R24   The symbol path needs 56 block RAMs, not the  moderate  The budget is stated in the specification:    Utilization of the full place and route.  58 DP16KD (54 in the symbol path,
         plan's 24, near a crossbar that is already              48 for the delays, 4 packet buffers, 4 for                                              4 link packet buffers) of the
         tight.                                                  tables.                                                                                 image's 182 of 208 at 3b9ca2f,
                                                                                                                                                         after the area stage in the out-
                                                                                                                                                         of-context record.
   R25   The packet buffer's reset and resend rules    moderate  Pointers are never reset, a clk_dp reset      Murphi model of the link packets; link    Passes; eight rules removed in
         were undefined; a link reset just after a               empties the buffers by handshake, a cut       unit bench; top-level reset-link run.     turn each fail the model.
         packet could repeat it.                                 packet is resent whole, and the far end
                                                                 drops a packet whose count is not above the
                                                                 last.
   R26   The plan's pilot blocks were not in the       moderate  The frozen MODCOD table's pilot field and     Model tests of the generator against the  Passes.
         frozen frame definition.                                frame lengths count 36 pilots per 1,476       table.
                                                                 payload symbols; the layout is stated in the
                                                                 specification and the generator inserts
                                                                 them.
   R27   The 16-cycle loop interlock assumed a fixed   minor     The specification states the 14-cycle         Symbol unit bench with +-1-cycle jitter   Passes; closest spacing 14 cycles.
         cadence; FIFO read jitter brings two symbols            minimum and a two-symbol update latency; the  and four carriers aligned.
         of one carrier 14 cycles apart.                         RTL asserts the interlock.
   R28   At a clock fault the symbols in the delay     minor     Stated in the specification; the far end      Symbol unit bench clock-fault run; top-   Passes.
         are never sent while their decision words               discards pending old-epoch decisions at the   level clock-stop run.
         are.                                                    new-epoch status word.
   R29   The phase detector's gain scales with         minor     Fixed shifts tuned for the default            Model symbol-loop campaign at -10, +15    Passes: 0.6 and 1.3 degrees RMS in
         AGC_TARGET and with Es/N0, 3.3 times over               AGC_TARGET, with the dependency stated.       and +20 dB on the same draws, which       steady state at +20 dB, no slip. A
         the operating range.                                                                                  fails when a figure gets worse at a       timing floor of about 0.6 and 1.6
                                                                                                               higher Es/N0.                             degrees limits the gain above +15
                                                                                                                                                         dB.
   R30   PLL B loses lock again while PLL_LOSS.PLL_B   minor     IRQ_STATUS.PLL_A_LOSS and PLL_B_LOSS are      SPI register unit bench,                  Passes. On the RTL before the fix
         is still set from an earlier loss whose                 raised on every recorded fall of the          repeated_loss_checks: IRQ_ENABLE set,     it failed with the clear in the
         IRQ_STATUS bit the host has cleared.                    synchronized lock, and still at the end of a  the first loss cleared in IRQ_STATUS      loss cycle or 1 to 3 cycles after
         PLL_LOSS does not rise, so                              clk_dp reset while the PLL_LOSS bit is 1.     only, the clear of PLL_LOSS placed from   it (IRQ_STATUS 0, irq never set),
         IRQ_STATUS.PLL_B_LOSS stays clear and irq_n             The Interface document gives the outcome of   three cycles before to three cycles       for both PLLs. Planted fault in CI
         stays high. A loss that reaches the bit in              a clear that meets a loss and of a repeated   after the cycle in which the second loss  (stage tb-pll-fault): the
         the cycle of the host's clear of PLL_LOSS is            loss.                                         reaches the bit, for PLL B and PLL A.     interrupt only where PLL_LOSS
         kept with no interrupt, and one that reaches                                                          Top-level pll-repeat run: irq_n, STATUS   rises fails pll-repeat at irq_n,
         it up to three cycles before that clear is                                                            and PLL_LOSS at the pins for 36 losses    46 checks.
         erased by it.                                                                                         of PLL B and 8 of PLL A.
   R31   A locked window decided in time is released   minor     The full-queue count in DROPS is gated with   Release race unit bench, restart passes:  Passes: DROPS unchanged for R + 1
         in cycle R with four predictions pending,               the restart in the release apply step (R +    decision at offset -1, the four           and R + 2, one higher for R + 3,
         and the carrier's ENABLE is cleared so that             2), as release_halted gates it for a restart  prediction slots written full in cycle    slots empty after each restart. On
         the restart falls in cycle R + 2. The                   in R or R + 1.                                R, ENABLE low for one cycle so that the   the RTL before the fix R + 2
         specification makes no prediction for a                                                               restart is in R + 1, R + 2 or R + 3.      counted a drop (9 to 10). Planted
         restart in cycles R to R + 2, but DROPS                                                                                                         fault in CI (drops, race unit):
         counts one for the full prediction queue.                                                                                                       the count without the restart gate
         The same restart in cycle R + 1 leaves DROPS                                                                                                    fails the restart pass at R + 2
         unchanged.                                                                                                                                      (DROPS 9 to 10).
   R32   The symbol path's enable is registered and    minor     A sample in the cycle the enable falls is     Top-level sdram-resets run, which         Passes: sdram-resets bit-exact
         acts one cycle late, and a check asserted               written and then discarded by the carrier's   reaches the fall, and the check in every  with the sample met at the replay
         that no channel sample meets a change of it.            clear in the next cycle, so the symbol        top-level run.                            start; no run meets a rise.
         A replay start is not aligned to the                    output does not change. A rise meets no
         samples, and with the matched filter's input            sample, because the channelizer restarts at
         register added the sdram-resets run met a               an enable and a replay ends with its samples
         live sample leaving the AGC in the cycle the            drained. The check now fails only when a
         replay began.                                           sample meets a rise.
   R33   Every seed's worst path ran from one          minor     Kept per-unit copies of the enable loaded     The new enable run, the equality          Passes: enable run bit-exact, 829
         carrier's enable flop to the clock enables              from the register's next value.               assertion in every run, and place and     checks, disable at count 70,385
         of its search's held sample register (11.22                                                           route.                                    and enable at 76,000 as the case
         to 11.99 ns in run 17).                                                                                                                         assumes. The assertion held in
                                                                                                                                                         that run and through the clk_dp
                                                                                                                                                         resets of the reset-dp run. Place
                                                                                                                                                         and route, run 18 trial: seed 3
                                                                                                                                                         at 84.08 MHz, no enable net among
                                                                                                                                                         the 25 latest clk_dp arrivals;
                                                                                                                                                         seeds 2, 1 and 4 stopped at the
                                                                                                                                                         limit; all four routed in run 19.
   R34   No top-level run committed a decision near    minor     The race-margin run measures the distance     Top-level race-margin run, and the race   Passes: closest commit R - 43,096
         its buffer's release. LATE_DECISIONS was 0              from each commit to R at the queue load with  unit bench for R - 3 to R + 1.            cycles, LATE 0 as the model
         in every run, so the check of each verdict              K = 36. It fails when the closest commit is                                             counts, 44 s. The boundary stays a
         against its decision word never met the                 under 16,000 or over 46,000 cycles before R.                                            known issue.
         cycles R - 3 to R + 1 at the pins.                      The boundary itself is out of reach of every
                                                                 register setting in range, because 24
                                                                 windows of 20 jobs commit at least about
                                                                 16,400 cycles before R.
   R35   The R30 and R31 checks had no planted fault   minor     A top-level run makes repeated losses of      Top-level pll-repeat run; stage           Passes: irq_n 65 to 75 ns after
         in CI, and the repeated-loss check read the             both PLLs through the PLL model and reads     tb-pll-fault, a copy of acq_regs with     every fall of PLL B's LOCK, 1,263
         register block's irq, not irq_n at the pins.            irq_n, STATUS and PLL_LOSS at the pins, with  the interrupt only where PLL_LOSS rises;  checks. Both planted faults
         A return of either fault, or a fault between            PLL_LOSS cleared next to a loss. Each fix     fault drops of the race unit.             caught. The PLL A losses alone do
         irq and the pin, would pass CI.                         gets a planted fault that runs in CI.                                                   not catch the R30 fault.
   R36   Router1 stopped converging on three of four   minor     The ring takes no reset, the first dump of a  Header-test unit bench with its reset     Passes: make test 48/0, both bad
         seeds of the release 1.1 netlist (run 18).              pass adding to zero in place of the ring,     scenario, top-level reset-pass run and    inputs caught in the unit bench,
         It kept re-routing the lanes' and the header            and the counters take a kept reset copy.      stage tb-ring-fault (R38), every          and the ring fault in reset-pass
         test's reset trees, 323 and 439 sinks,                  2,700 LSR sinks leave those nets.             top-level run, and place and route on     since R38. Run 19: every seed
         mostly LSR pins of the lanes' metric rings                                                            four seeds.                               routed, clk_dp 82.01 to 87.76 MHz,
         and of the decision's counters.                                                                                                                 router1 1,873 to 2,192 s.
   R37   Each seed of run 19 had its worst clk_dp      minor     Kept copies loaded from each register's next  Equality assertion per copy in every      Passes: nets above 300 sinks 41 to
         path from one flop to far loads over more               value: the read's carrier select (4), the     unit case and top-level run, each seen    4, make test 48/0. Run 20: both
         than 9.6 ns of routing (11.39 to 12.19 ns),             replay's clock fault, each lane's dump and    to fail on a planted copy fault, make     seeds routed, clk_dp 81.71 and
         and 41 clk_dp nets had over 300 sinks, the              stage 9 valid (4) and ring shift (2), the     test, and place and route of seeds 2      89.55 MHz, no hold violation. The
         largest the register read's carrier select              ingest carrier (4) and the metric lane.       and 1 (run 20).                           worst paths are now carrier 3's
         (740) and the lanes' dumps (403 CE pins).               rst_dp and three nets driven by LUTs keep                                               window control (12.24 ns) and its
                                                                 over 300 sinks. The carrier 3 paths of                                                  release return (11.17 ns). Seeds 3
                                                                 seeds 3 and 4 are not large nets and are                                                and 4 not run.
                                                                 left.
   R38   The planted ring fault of R36 failed only     minor     The reset-pass run resets clk_dp at symbol    Top-level reset-pass run; stage           Passes: reset at symbol 452 of a
         the header-test unit bench, because no                  448 of the first header-test pass with two    tb-ring-fault.                            pass, all 8 rings partial, 4
         top-level reset landed while a pass was                 windows queued behind it, checks that state                                             windows queued, 3 behind the pass,
         under way. The reset-dp run resets clk_dp               at the reset, and runs the case again                                                   1,177 checks. The ring fault fails
         with a word on the link, when the header                bit-exact. CI plants the ring fault in a                                                it on carrier 0's first word after
         test is idle, and the faulty lane passed it             copy of the lane.                                                                       the restart (1 check). With
         and reset-link.                                                                                                                                 top_coincide it passed.
   R39   Loop start, first review. The first text      major     The start closes on its count only, and       Model tests of the start (pi/2-BPSK       Passes: campaign (run 14) lost
         disagreed with itself on when gear 6 runs,              pi/2-BPSK frames are re-acquired and          frames do not close it), sym_start_bpsk   none of 500 on every type but
         and gear 6 pulls in only about 1,000 to                 averaged like the others, with gear 6 from    unit case, loop start campaign.           uniform-9216 (1); sym_start_bpsk
         1,250 units within one payload, so closing              the mean. One rule for gear 6 in the                                                    bit-exact.
         the start after one plain pi/2-BPSK frame               specification.
         lost 0.9 to 3.4 % of carriers opening with
         code word 1, 3 or 5.
   R40   Gear 6 at (14, 2) on every plain pi/2-BPSK    major     Gear 6 is (14, 1) and runs on tracked frames  Model test of gear 6 on 17,408-symbol     Passes: loop runs 7.4 degrees
         payload raised the steady-state error of                of code words 5 and 7 only.                   frames, loop runs (Table 15 of the        plain steady state against 7.1 for
         code words 1 and 3 by 15 to 17 %, above 1.1                                                           performance document), campaign.          release 1.1; uniform 17,408 frames
         times the release 1.1 figure.                                                                                                                   7.9.
   R41   Six averaged headers leave about 306 units    major     Eight headers. The campaign with six lost 2   Loop start campaign, uniform-9216 stream  Passes: eight headers lost 1 of
         RMS, within 3.3 standard deviations of the              of 500 (bound 1.25 %).                        type.                                     500 (95 % bound 0.95 %).
         9,216-symbol limit, and the header's own
         noise lowers the limit. The review's model
         lost 0.9 % of QPSK 9,216-symbol carriers.
   R42   At +15 and +20 dB the mean kept the first     major     The start opens only when the feed-forward    Model tests of the gate at its boundary,  Passes: +15 and +20 dB loop runs
         header's handover bias (315 of 3,391 units),            sum is weak, \|S| below 12,500, so strong     strong-header unit case, loop runs at     equal release 1.1 within 0.1
         so steady state rose 16 to 30 % where                   headers run as in release 1.1.                +15 and +20 dB.                           degree; gate boundary tests.
         release 1.1 removes it within frames.
   R43   Frame 8, where steady state begins, is among  major     None beyond the choice of eight headers. The  Loop runs (Table 15) and campaign steady  Listed miss: campaign steady state
         the first tracked frames after the start, so            rise is measured and listed.                  state per stream type, beside release     7.7 to 8.4 degrees, 10 to 24 %
         the mean's residual error raises the steady-                                                          1.1.                                      above release 1.1's kept carriers;
         state error of 6,485-symbol and pilot frames                                                                                                    loop runs within 8 %.
         by 10 to 15 % in the review's model.
   R44   A protected false or side-peak lock in the    minor     None. Listed as a known issue with the rate   sym_start_false unit case checks the      Open: known issue.
         start re-acquires, and its header frequency             of such locks (6 side-peak locks in 10,080    rule, not the loss.
         (2,500 to 6,300 units RMS) enters the mean.             frames at -10 dB).
         The review's model lost 38 to 44 % of such
         starts.
   R45   After an early close, a side-peak lock        minor     Gone with R39: only the count closes the      Model tests of the start.                 Passes: model tests.
         before symbol 1,032 could close the start               start.
         with k = 0 and track with the handover
         error.
   R46   A protected lock after a frame without a      minor     None. Listed. A decision is never late        Not tested.                               Open: known issue, not tested.
         lock closes the start and tracks across two             within the specification's loads, so such a
         frames, whose limit is 2^23 / (2L - 1,024),             frame needs a missed prediction.
         482 units at 9,216 symbols.
   R47   Eight frames at 1.25 Msym/s take 59 ms at     minor     The specification and the performance         tb-reacq-full reports the phase-held      Listed: held phase at 1.25 Msym/s
         9,216 symbols and 111 ms at 17,408, beyond              document give the arithmetic, and the README  time, campaign hold times per rate.       and -10 dB, median 37 to 83 ms;
         the 50 ms reacquisition bound if that bound             lists it.                                                                               reacquisition case 22.9 ms at +3
         means a held phase.                                                                                                                             dB.
   R48   Loop start, review of the revision. A strong  major     Every re-initialising lock ends the start     Model test of a strong re-initialisation  Passes: model test of a strong re-
         re-initialisation left the start's state                under way and clears k, and only frames of    in mid-start, unit case.                  initialisation in a start;
         undefined in the text, so a weak start                  an open start are averaged.                                                             sym_start_bpsk carrier 2.
         followed by an epoch start or rule 4 with a
         strong header could average headers from
         before the step.
   R49   The gate's level does not follow AGC_TARGET.  major     None. The specification states that the       Not tested at other AGC_TARGET values.    Open: known issue.
         At 16,384 about one weak header in six skips            level holds for the default 4,096, and the
         the start, and below about 2,400 every                  README lists it.
         header opens one.
   R50   The text placed the gate's upper end at +5    minor     Text corrected: none from +10 dB on, the      Document only.                            Text corrected.
         dB and argued from a quarter of the smallest            timing dependence and the 9,216-symbol
         limit. The start still opens up to about +8             limit.
         dB when the on-time sample is a quarter
         symbol off.
   R51   The start section read as if gear 6 ran on    minor     Text corrected: plain entries (code words 5   Model test of gear 6 on 17,408-symbol     Passes: model test; text
         the pilot 17,408-symbol entries too, and it             and 7) only, usable from about the third      frames (pilot entries 4 and 6 have        corrected.
         said that a pi/2-BPSK payload is usable                 header.                                       none).
         before the start closes, while gear 6 loses
         up to 16 % of first-header payloads.
   R52   Kept frequency on rule 4. A start that        serious   Trust needs two tracked headers and a         Model tests of trust after the settle     Model candidate only; RTL not
         closes 7,848 units off (an aliased block                tracked header within 45 degrees of its       header and of a poor tracked header; run  written.
         estimate) leaves the carrier trusted, and               feed-forward phase; a tracked header beyond   19.
         every later rule 4 lock within 24,576 units             that clears it.
         keeps the wrong f, so it stays lost for the
         epoch.
   R53   The held verdict covered code words 0 to 3    serious   Every type's held figures are reported at     Loop campaign tables (runs 18 and 19).    Reported; other types not judged.
         at -10 dB only (9 of 39 lines); 13 lines of             both Es/N0. The held target is that of code
         other types have a 95th percentile above 50             words 0 to 3; the 50 ms reacquisition of the
         ms or carriers never held.                              requirements is met by the decisions.
   R54   The pilot block estimate of a residual of     serious   A block estimate beyond a quarter turn is     Model test of a step beyond a quarter     Model candidate only.
         +4,500 units wraps in a 21-bit D_f and moves            dropped before the multiply, so D_f stays     turn; width assertion.
         the mean the wrong way, so the start closes             within 21 bits.
         about 7,300 units off.
   R55   The start's weight W passes 23 (a 16-weight   serious   W saturates at 23 and an estimate enters      Model test of block sums and W            Model candidate only.
         estimate at W = 7, late protected locks) and            with the weight that is left.                 saturating.
         wraps in 5 bits, past the reciprocal table.
   R56   A block sum of (131,071, 0) normalises to     serious   The normalised inputs saturate to 17 bits in  Model test of the CORDIC input after      Model candidate only.
         65,536, past the 17-bit CORDIC input, and               every block estimate and in the payload       rounding.
         reads as half a turn.                                   correction.
   R57   The pilot estimate's spread at -10 dB is      major     Weights from the simulated estimator          Run 19, both weightings on the same       Open: choice between the
         larger than the proposal's high-SNR figures             (review-fixed, 2); review-fixed-w8 keeps 8,   draws.                                    weightings.
         (330 against 235 units RMS for five blocks),            because weight 2 misses the pilot medians at
         so its weights were too large.                          1.25 and 5 Msym/s.
   R58   A noise block estimate (wrong MODCOD, side    major     The quarter-turn step bound drops about half  Run 19.                                   Model candidate only.
         peak) moves the mean anywhere in its range,             of them; the note states the share left.
         about 1e-3 of acquisitions.
   R59   The payload correction's reference angle was  major     Reference b(n) j^n from header symbol 0; no   Model tests of a kept frame and of a      Model candidate only.
         unspecified, and a kept side-peak lock with             correction on a kept rule 4 frame or on a     block beyond the bound.
         an odd offset drives the phase to 57                    block beyond 45 degrees.
         degrees.
   R60   A retune or a switch between the ADC and      major     Those events clear the grid, trust and start  Not tested: the model's derotator has no  Open: not tested.
         replay changes the carrier frequency inside             state as a carrier disable does.              retune inside a run; an RTL unit case is
         an epoch with trust kept.                                                                             needed.
   R61   A true lock inside a kept false frame was     major     After a kept rule 4 lock, an unprotected      Model test of a lock inside a kept false  Model candidate only.
         ignored, losing up to 17,408 symbols.                   lock before the frame's end is taken by rule  frame.
                                                                 4.
   R62   The payload correction's shares were derived  major     Text corrected; the shares 1/(5 + j) are      Document only.                            Open: derived shares not run.
         without the +1 term (1/(7.30 + j) and                   kept, and the derived shares were not run.
         1/(5.55 + j), not 1/(6.3 + j)).
   R63   Widths at positive full scale: the squared    minor     X_j saturates to 18 bits; widths asserted in  Model test of block sums saturating.      Model candidate only.
         product needs 25 bits, X_j reaches 131,072,             the model and restated.
         the phase product needs two multiplier
         passes, and D was given two widths.
   R64   Near AGC_TARGET 65,535 the 9-bit rails clip   minor     The start is specified for AGC_TARGET 1,024   No loop run at another AGC_TARGET.        Open: not run.
         and the scaled gate opens on most headers up            to 16,384; excess starts cost time, not
         to +3 dB.                                               carriers.
   R65   A reacquisition time was computed with a 5    minor     Text corrected.                               Document only.                            Text corrected.
         Msym/s header at 1.25 Msym/s (15.4 ms, not
         14.85 ms).
   R66   The payload correction's worst case on a      minor     Text corrected: 42 and 23 degrees with the    Document only.                            Text corrected.
         wrong MODCOD was understated (84 and 46                 block bound.
         degrees, not 40).
   ====  ============================================  ========  ============================================  ========================================  ==================================

The review of four later changes to the architecture added R30 and R31. The
buffer-release verdict was worked through with commits from R - 3 to R + 1
and restarts from R - 1 to R + 3, the PLL lock status with losses before,
at and after a clear of PLL_LOSS, across the clk_dp reset that a loss of
PLL A causes and at the release of rst_chip, the SOF threshold with a
bit-level copy of its three multiplier passes against rnd(A^2 eta, 20) and
rnd(2 A^2 eta, 20) at the range limits of A and eta and over two million
random pairs, and the lock store with a write one cycle before, in and one
cycle after a claim. No fault was found in the threshold arithmetic or in
the lock store's forwarding.

R32 was found by the top-level sdram-resets run when the matched filter's
input register moved the channel samples by one clk_dp cycle.

R33 was found in the routed timing of run 17, not by a review of the plan.
Its fix changes nothing at the ports, because each copy equals the register
in every cycle.

R34 was found by working the header test's worst load against the release
time. The closest commit that the specification's ranges allow lies about
16,400 cycles before R, so the run bounds the distance rather than reaching
the boundary, which only the race unit bench reaches.

R35 concerns the tests of R30 and R31, not the design. Both fixes were in
the RTL and their tests had failed on the RTL before them, but neither
failure was repeated in CI, and the repeated-loss test stopped at the
register block's irq.

R36 was found in the routing of run 18, not by a review of the plan. The
seeds that R33's place and route left open routed in run 19. The ring's
change keeps every metric, because each pass runs from symbol 0 to 1,023 and
the ring entered every first dump at zero before it, and the counters' reset
copy changes no value after the first cycle of a reset.

R37 was found in the routed timing of run 19, not by a review of the plan.
Its fix changes nothing at the ports, because each copy equals its register
in every cycle in which it is read.

R38 concerns the test of R36, not the design. The ring's fault had been
planted in the header-test unit bench only, and the same copy of the lane
passed the reset-dp and reset-link runs, because no top-level run reset
clk_dp while a pass was under way. The reset-pass run also needs a case
whose first window after the restart locks and is tested in the first pass,
because only a locked window's metric reaches the link. With top_coincide,
whose first window is a rejected decoy, the faulty lane passed it.

R39 to R47 come from the review of the loop start (Specification, Start of
the loop) against the requirements and its first text, and R48 to R51 from
the review of the revised text. Both reviews worked lock sequences through
the rules and recomputed the figures with loop models of their own, whose
loss rates are quoted in the rows. The fixes were then judged on the
bit-exact model's campaign (``runs/model-perf/14-loop-start.md``), which
drew no protected false locks, no frame without a lock before a protected
one, and no AGC_TARGET other than the default, so R44, R46 and R49 stand as
known issues.

R52 to R66 come from the review of the release 1.3 loop start proposal (block
frequency estimates into a weighted mean, a kept frequency on rule 4 inside
an epoch and a phase correction from the squared payload of tracked code
words 1 and 3) against the requirements and its design note, before any RTL.
The review worked lock sequences and the arithmetic's extremes through the
rules with scripts of its own. Its fixes are in the model's candidate loops
(review-fixed and review-fixed-w8) and were run on the same draws as the
proposal (``runs/model-perf/19-review-fixes.md``). The image still runs the
release 1.2 loop, so no row of R52 to R66 has an RTL test yet.
