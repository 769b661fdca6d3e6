===============================================
ehime-acq Four-Carrier Frame Acquisition: Units
===============================================

.. sectnum::

Hierarchy
=========

The top level ``ehime_acq_top`` holds the I/O ring, the clocks and resets,
and the core units listed below. Every unit in clk_dp takes an active-high
synchronous reset ``rst`` and a one-cycle ``epoch_restart`` pulse that clears
its datapath state at the start of an epoch. Widths come from ``acq_pkg``.

The core gives the large units their own registered copies of ``rst_dp`` and
of ``epoch_restart``, so that no single control register drives logic spread
over the die. A reset copy leaves reset one cycle after ``rst_dp``. A restart
copy is loaded from ``epoch_restart_next``, the next value of the ADC input's
own register, so every copy pulses in the same cycle as ``epoch_restart``,
which an assertion in the core checks. Each channelizer, each carrier search,
each carrier of the symbol path, the symbol path's lock queue and the SDRAM
replay take one restart copy. Synthesis would merge the copies, so the flow
marks them keep.

Control registers with several hundred loads have kept copies as well, each
loaded from the same next value as its register and so equal to it in every
cycle it is read: the register file's carrier select (four, from the SPI
block's ``request_address_next``), the SDRAM replay's clock fault (from the
clock monitor's ``hold_next``), each lane's dump and stage 9 valid (one per
pair of code words) and ring shift (one per half of the ring), and the
header test's ingest carrier (four) and metric lane. The Test Plan
(Copies of control nets) gives the argument and the assertion of each.

.. table:: Table 1. Units and their owners' files

   ========================  ================================  ===========
   Module                    Role                              Count
   ========================  ================================  ===========
   ehime_acq_top             pins, clocks, resets, core        1
   acq_io                    I/O cells, PLLs                   1
   acq_reset_sync            reset of one domain               5
   acq_adc_input             ADC FIFO, sample count, epoch     1
   acq_channelizer           NCO, mixer, half-bands, RRC, AGC  4
   acq_carrier_search        SOF, ring, slots, six buffers     4
   acq_header_test           scheduler, lanes, decision        1
   acq_link                  decision queue, FIFO, packer      1
   acq_spi                   SPI slave, request to clk_dp      1
   acq_regs                  register file and counters        1
   ========================  ================================  ===========

Sample stream
=============

``acq_adc_input`` presents one ADC sample per strobe, at most every second
clk_dp cycle. All four channelizers take the same strobe.

.. table:: Table 2. ADC sample stream (clk_dp)

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   sample_valid    1      one ADC sample, never two cycles in a row
   sample_i        12     signed
   sample_q        12     signed
   sample_count    48     count of this sample in the epoch
   epoch           8      current epoch
   epoch_restart   1      one-cycle pulse before count 0 of a new epoch
   ==============  =====  ==================================================

Each channelizer presents its channel samples on the same kind of strobe. At
rate code 0 two strobes are at least 8 cycles apart, at code 1 at least 16
and at code 2 at least 32.

.. table:: Table 3. Channel sample stream (clk_dp), per carrier

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   chan_valid      1      one channel sample
   chan_i          9      signed, AGC output v
   chan_q          9      signed
   chan_tag        48     count of the ADC sample that completed it
   chan_wide_i     16     matched-filter output r, for capture
   chan_wide_q     16     signed
   ==============  =====  ==================================================

Channelizer configuration
-------------------------

``acq_channelizer`` ports: clk, rst, epoch_restart, the sample stream of
Table 2 (without epoch), ``enable``, ``rate[1:0]``, ``ftw[31:0]``,
``agc_target[15:0]``, ``agc_gain[15:0]`` and the channel stream of Table 3.
The NCO runs whatever ``enable`` is. Clearing ``enable`` clears the filter
and AGC state. The first sample with ``enable`` set is the stage index 0 of
every stage.

The matched filter's input (sample, flags and tag) is registered in the
channelizer, because the floorplan can put the matched filter's block RAMs
far from the half-bands that feed it. The register adds one clk_dp cycle and
no sample of delay.

Carrier search
==============

``acq_carrier_search`` takes one channel stream and the carrier's
``enable``, ``rate[1:0]``, ``sof_threshold[15:0]`` and ``epoch[7:0]``. It
owns the window buffers of its carrier (six buffers of 1,024 x 18 bits,
on-time window sample 2n at address n, bits [17:9] I and [8:0] Q).

Window records
--------------

A window that completes is announced for one cycle. The scheduler keeps the
record.

.. table:: Table 4. Window complete event

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   done_valid      1      a window is complete
   done_buffer     3      buffer 0 .. 5
   done_tag_last   48     tag of window sample 2047, the queue key
   done_first      48     count of the frame's first symbol
   done_omega      24     omega0
   done_theta      16     theta
   done_metric     36     M at the window position
   done_energy     27     E
   done_protected  1      predicted window
   done_epoch      8      epoch of the window
   ==============  =====  ==================================================

Lane read port
--------------

The header test drives one symbol address for all buffers of all carriers.
Each carrier returns the six buffers' words of on-time sample 2n two cycles
later (RAM and output register).

.. table:: Table 5. Lane read port

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   read_symbol     10     symbol n, shared by every buffer
   read_data       6x18   buffer words of sample 2n, two cycles later
   ==============  =====  ==================================================

Decision return
---------------

The header test returns each window's result to its carrier. The carrier
applies it at the window's effect count (Specification, Windows).

.. table:: Table 6. Decision return, per carrier

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   result_valid    1      one window decided
   result_buffer   3      buffer
   result_lock     1      lock
   result_code     6      code word index
   release_valid   1      buffer released (carrier out)
   release_buffer  3      buffer
   verdict_valid   1      verdict on a released buffer (carrier out)
   verdict_buffer  3      buffer
   verdict_late    1      released before it was decided
   ==============  =====  ==================================================

A buffer is released at its window's effect count, or after a clock fault
when the window's result arrives. The scheduler removes a released buffer's
jobs if they are still queued and never reads a buffer after its release.

The carrier search registers the result on arrival and applies it one
cycle after the header test's commit, because the header test sends it from
across the die in the commit cycle itself. The header test commits no result
in or after the cycle in which it sees the release. The window control
therefore loads the release in the step that chooses the buffer, so that
``release_valid`` is high in the next cycle (R). It frees the buffer at the
end of cycle R, reads the span in cycle R + 1 and the decided flag in cycle
R + 2. Every result committed before cycle R has then reached the window
records, and none can follow. The verdict leaves in cycle R + 3
(Specification, Buffer release and prediction).
A release takes four steps of the window control's sequencer, and the
record queue absorbs them.

Once the release has gone out, a restart does not stop the sequence. The
header test has dropped the window by then, so an orphan would never be
freed. The verdict is given and counted as usual, and no prediction is
made.

The header test decodes the release against all its windows, its lanes and
its decision in the cycle it arrives. It therefore takes a second copy of
``release_valid`` and ``release_buffer`` (``release_copy_valid``,
``release_copy_buffer``), loaded from the same values in the carrier's window
control and kept apart by the flow, so that the copy is placed by the header
test and the long route from the carrier ends at a register. The carrier's
own pair is left for the testbenches, and the verdict feeds the core's
late-decision counter. Assertions in the window control check that the two
pairs never differ and that each release has its verdict three cycles later,
or in the same cycle for an orphan.

Rule sequencer
--------------

The window control takes the next record from its queue in the last step of
the current one, so a sample without events takes two cycles. The pop
therefore decides from registered inputs only. The queue keeps a registered
non-empty flag beside its fill count, the candidate's threshold test is
registered from the record in work and the free-buffer count, and each
prediction's due test is registered from its due position and the sample
index. Each registered test is read at least one cycle after its inputs last
changed, because the pop, the release apply step and every buffer change lie
at least one step before the candidate, predict and due scan steps that read
them. The pop loads only the record fields that the fill step reads, and the
fill step loads the rest from the queue's head word, which still holds the
popped record. Simulation assertions compare each registered test with its
direct form in the steps that read it, the head word with the popped record
in the fill step, and the record in work with the popped record in every
later step.

The buffer scan forms the key's offsets to the window and to the prediction
in view, both overlap tests of their metrics and the test of the window's
metric against the key's, in the cycle that reads the records, so the next
cycle only combines them. The last test is kept with the weakest window,
and the replacement rule reads that bit instead of comparing the two
36-bit metrics in the prepare step. The counts that the rules test (the
free buffers after a candidate's cancels, the lowest of them, the filling
buffers left and the number of cancels) are kept with the scan as well.
They are loaded from the buffer states when the scan is cleared, and each
new cancel of a candidate's scan steps them, so the prepare step reads them
from flops instead of counting the cancel mask (run 23 missed clk_dp on
that count). The rules are decided in the prepare step and applied from
registers in the rule step. No buffer opens, closes or is released from the
clear of the scan to the rule step, so nothing that the rules read changes
before they are applied. Simulation assertions compare the registered key
tests with their direct form in every compare cycle of the scan, the
weakest window's key test and the counts with their direct form in the
prepare step, and the registered rules with the rules applied to the
records in every rule step.

Clock fault
-----------

The clock monitor holds the ADC path at a clock fault and pulses
``fault_drain`` once every channel sample of the old epoch has been
presented. The carrier search takes no channel sample from then until the
restart. It applies the Specification's clock-fault rules as soon as the
last sample has left its schedule, its record queue and its rule sequencer.
That wait depends on the queue and is made inside the search, so the pulse
needs no margin for the search pipeline.

At that point every filling window is dropped and its ring copy cancelled,
and pending predictions are cleared. Candidates not yet decided need samples
that never come, and the restart clears them. Every complete window becomes
an orphan. It stays queued in the header test, is decided under its own
epoch and is released, never late and with no prediction, when its result
arrives, or at once if the result came before the fault. Since a result is
sent only after every job of its window has been collected, the release
always follows the last read of the buffer, and the header test handles it
as any other release. Nothing is counted at the fault.

.. table:: Table 7. Clock fault ports (clk_dp), per carrier

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   fault_drain     1      pulse, every channel sample of the epoch presented
   buffers_free    1      no buffer busy and no fault rules waiting
   ==============  =====  ==================================================

``epoch_restart`` then starts the search as at enable. The release from the
fault, and with it the restart, waits until every carrier reports
``buffers_free``, so no orphan crosses into the new epoch. A restart that comes earlier, or a cleared
``enable``, keeps the orphans in the same way.

Header test
===========

``acq_header_test`` takes the four carriers' window events and read data,
the configuration ``num_codewords[5:0]``, ``dump_log2[3:0]``,
``bin_spacing[23:0]`` and ``hdr_threshold[15:0]``, and gives the decision
returns and decision words. A decision word leaves as the 31 bytes of the
Specification's decision word without the CRC, byte 0 in bits [247:240].

.. table:: Table 8. Decision word stream (clk_dp)

   ==============  =====  ==================================================
   Signal          Width  Meaning
   ==============  =====  ==================================================
   word_valid      1      a decision word is offered
   word_ready      1      the link queue takes it
   word_bytes      248    bytes 0 .. 30
   ==============  =====  ==================================================

Passes run back to back, 1,024 cycles each. Every window holds a multiple of
four jobs and a pass takes eight, so one pass reads at most two windows. The
crossbar therefore has two read ports rather than a select per lane: each
port picks one of six buffers per carrier, then one of four carriers, and
each lane picks one of the two ports, every stage registered. The symbol
address is not cleared when a pass is committed, because a pass ends at 1,023
and wraps to 0 and an idle sequencer rests at 0, and a simulation assertion
checks this at every commit.

Counters per carrier, LOCKS and REJECTS, are kept here and read by
``acq_regs``.

Each lane sums the eight words' squared dumps of a pass in a ring of eight
43-bit registers. The first dump of a pass (symbol ``2^dump_log2 - 1``) adds
to zero in place of the ring, so the ring has no reset and a pass never sees
what an earlier or an interrupted pass left. Every pass runs from symbol 0 to
1,023, and the earlier design cleared the ring by reset and by pushing zeros
after the last dump, so the ring entered every first dump at zero and the
metrics are the same. The decision's counters (LOCKS, REJECTS and the
sequence numbers) take their own registered reset copy, kept apart by the
flow. The copy clears them one cycle after ``rst``, which changes no value
after the first cycle of a reset, because they only count the flags
``counted_lock`` and ``counted_reject`` that ``rst`` clears. A simulation
assertion checks that the counters are zero in the cycle the copy adds. The
two changes take 2,700 synchronous-reset sinks off the lanes' and the header
test's reset nets, whose trees router1 kept re-routing (record of place and
route run 19).

Link
====

``acq_link`` takes the decision word stream in clk_dp, a ``test_mode`` level
from the registers, and gives ``link_data[7:0]`` and ``link_fs`` in clk_link
to the I/O ring. It appends the CRC-8. It holds decision and status words in
their own queue ahead of symbol packets.

Registers
=========

``acq_spi`` turns SPI transactions into single-cycle requests in clk_dp:
``request_write``, ``request_read``, ``request_address[14:0]``,
``request_data[31:0]``, and returns ``read_data[31:0]`` within the one-byte
turnaround. It also gives ``request_address_next[14:0]``, the value that
``request_address`` takes at the next edge, from which the register file
loads its copies of the carrier select. ``acq_regs`` decodes the register map of the interface document
and drives every configuration port.

``acq_regs`` also takes the two PLL lock outputs (``pll_a_locked``,
``pll_b_locked``) unsynchronized from the I/O ring through the core, and the
sampled reset pin (``rst_chip``), which alone clears PLL_LOSS. The
synchronizers and the reasons for that reset are given in the Clock and
Reset Plan (PLLs, Lock).

SDRAM capture and replay
========================

``acq_sdram_replay`` implements the Specification's SDRAM capture and replay
section. It holds capture, the seam table, the presenter and the host side of
the word access in clk_dp, and the burst scheduler and the SDRAM controller in
clk_sdram. Each step of the Murphi model of that section is one register
update of one domain here, in the same order, and the eleven rules that the
Specification's table of removed rules names are the ones the unit testbench
removes one at a time.

Capture and seam table
----------------------

``acq_sdram_capture`` takes the live matched-filter stream of the carrier
that CAPTURE_CTRL selects. The stream leaves each channelizer ahead of its
replay multiplexer (``live_*`` of ``acq_channelizer_replay``), so capture goes
on while the carrier replays. A segment opens at the first sample taken while
CAPTURE_CTRL.ENABLE, the carrier's ENABLE and INIT_DONE are set, and it closes
when either enable is cleared, at ``fault_drain``, at ``epoch_restart``, at a
sample that starts a new run of the channelizer, and when the capture FIFO is
full. Segments are therefore never empty. Samples enter the capture FIFO as
{I, Q}. Every whole page, and a segment's last page once its close is in the
table, enters a page queue of 16 entries as {page count, samples}. Capture
treats the FIFO as full while the page queue holds 13 entries.

The seam table is one DP16KD of 512 x 36, entry n mod 128 at words
4 (n mod 128) to 4 (n mod 128) + 3, laid out as in the table below.

.. table:: Table 9. Seam table words

   ====  ======================================================================
   Word  Bits
   ====  ======================================================================
   0     [35:0] COUNT[35:0]
   1     [35:24] COUNT[47:36], [23:0] START[23:0]
   2     [35:28] START[31:24], [27:20] EPOCH, [19:18] RATE, [17:16] CARRIER,
         [15] CLOSED, [14:6] LAST
   3     [31:0] END
   ====  ======================================================================

A sequencer moves the four words of one entry per operation, writes first,
so a read never returns an entry half written. An entry is written when its
segment opens, with CLOSED 0, and again when it closes. The close updates the
presenter's copy of the entry in the cycle of its last word, and the last
page is queued in the next cycle. VALID of SEAM_INFO is 1 when SEAM_HEAD is
above the index or at least 128.

Presenter
---------

``acq_sdram_presenter`` runs the replay of the host. A start first compares
the page with CAPTURE_FRONT and then reads the entries from the newest down,
until one starts at or before the page. Each entry is judged against the
capture state of the cycle in which it arrives, so a segment that opens or
closes during the search needs no restart. An accepted start sends the page
to clk_sdram and takes the carrier through its drain. The first replayed tag
is ``COUNT + ((P - START) << (10 + RATE))``, and each sample adds
``4 << RATE``. One sample is presented every ``8 << RATE`` cycles, and the
unused samples of a short last page are read out of the FIFO at one per
cycle and dropped.

The carrier is taken through the same drain on entry, at every seam and on
exit. The presenter holds the carrier's AGC input from live samples (entry)
or stops presenting (seam, exit), waits 16 cycles, pulses ``replay_drain``,
waits 4 cycles and then for ``buffers_free``, and pulses ``replay_restart``
before the next stream. The AGC takes 7 cycles from its input to
``chan_valid``, and the search itself waits for its own pipeline after the
pulse (Carrier search, Clock fault), so 16 cycles leave 9 cycles of margin.
``buffers_free`` is read from 4 cycles after the pulse, because the search
registers the drain twice before it clears that flag. The first sample of
each stream restarts the AGC as at enable. At a clock fault the presenter
stops and leaves the drain to ``fault_drain``, and the carrier returns to
live samples at ``epoch_restart``. A disabled carrier returns to them at once,
since its search is held clear.

.. table:: Table 10. Replay ports (clk_dp)

   ==================  =====  =====================================================
   Signal              Width  Meaning
   ==================  =====  =====================================================
   replay_active       4      carrier's AGC takes the replayed stream, live dropped
   replay_stream       4      search runs on replayed samples, from its restart
   replay_drain        4      pulse, ORed into the carrier's ``fault_drain``
   replay_restart      4      pulse, ORed into the search's ``epoch_restart``
   replay_valid        1      one replayed sample r
   replay_first        1      first sample of a stream, restarts the AGC
   replay_tag          48     count of the sample
   replay_i, replay_q  16     signed r
   replay_epoch        8      epoch of the stream, for the search while
                              ``replay_stream`` is set
   live_*              --     per carrier: valid, first, tag, 16-bit I and Q of r
   ==================  =====  =====================================================

Scheduler
---------

``acq_sdram_scheduler`` presents one command to the controller whenever the
controller is ready, so every command is taken in the cycle it is offered and
refresh keeps its priority inside the controller. A pending host access goes
first, and capture and replay bursts alternate when both are ready. A capture
burst is ready when the page queue's head and its samples are in the capture
FIFO. A replay burst is ready when the reader runs, its page is below the
completed count and the replay FIFO has room for a page beyond the reads in
flight. The burst conditions are registered, so they are one cycle old when a
command is taken. Commands are at least seven cycles apart, and no command is
taken in the two cycles after a start or stop is handled, so they always
describe the last command and the reader. The overwrite check of each capture
burst and the check of the start against the highest page whose write has
begun are those of the Specification. The stop and overwrite notices leave
only when the data of every read in flight is in the replay FIFO.

Crossings and resets
--------------------

The crossings are listed below.

.. table:: Table 11. Capture and replay crossings

   =================  ======================  ===================================================
   Direction          Signal                  Method
   =================  ======================  ===================================================
   clk_dp to sdram    samples                 ``acq_async_fifo``, 512 x 32, one DP16KD
   clk_dp to sdram    page queue              ``acq_async_fifo``, 16 x 41
   clk_dp to sdram    start and stop          request and acknowledge, 33 bits held
   clk_dp to sdram    host word access        request and acknowledge, 41 bits held, 16 returned
   sdram to clk_dp    replay samples          ``acq_async_fifo``, 512 x 32, one DP16KD
   sdram to clk_dp    stopped or overwritten  request and acknowledge, 1 bit held
   sdram to clk_dp    INIT_DONE               two flops
   sdram to clk_dp    SDRAM_RESET             ``acq_reset_sync`` set by rst_sdram
   =================  ======================  ===================================================

Every FIFO and handshake of the unit is reset by the link reset, the OR of
rst_dp and a clk_sdram flag that rst_sdram sets and that clears only once
clk_dp's copy of the link reset is back in clk_sdram. Each domain takes the
link reset through its own ``acq_reset_sync``, so both sides are held
together and clk_dp sees every clk_sdram reset for at least two cycles. The
replay FIFO is also reset by clk_dp when a stop is acknowledged. The burst
engine of the scheduler is reset by rst_sdram alone, so a burst in progress
at a clk_dp reset runs to its end with its read data dropped. A write burst
keeps the words of every sample read from the capture FIFO before the reset,
and the scheduler marks both words of each later sample with the
controller's write mask. The controller drives DQM high in the cycle such a
word is on DQ, as the write DQM latency is 0, so those columns keep their
old contents. No replay can reach them, since the seam table is cleared by
the same reset.

Registers
---------

The SDRAM registers of the interface document (0x101 to 0x125) are held in
``acq_regs``. REPLAY_CTRL.ENABLE is set by a write of 1 while it is 0 and
STOPPING is 0, and is cleared by the host or when the replay stops or is
refused for any other cause. STOPPING stays set until the stop is
acknowledged and the carrier is back on live samples.

Verification
------------

``tb/unit/replay/run.sh`` builds the unit with ``acq_regs``, the controller and
the SDRAM model through registered pins, and runs 14 directed runs, three of
them with the buffer shortened to 8 pages. A scoreboard groups the samples
that capture takes by page and compares every replayed sample with the
captured one, count, epoch and value. The model loses its contents at a
clk_sdram reset. The runs are listed below. The same script plants 13 faults
one at a time: the rules of cases S1 to S4 and S6 to S11 removed, the wait
for ``buffers_free``, a wrong tag step and a lost ABORTED. Each must fail its
run with its own message.

.. table:: Table 12. Runs of the capture and replay testbench

   ==========  ===================================================================
   Run         Shows
   ==========  ===================================================================
   basic       replay from page 3 while capture goes on, stopped by the host
   host        40 word accesses among capture bursts and refreshes, read back
   seams       segments across capture toggles and a clock loss, CAUSE END
   s1 to s11   the Specification's cases S1 to S4 and S6 to S11, S5 by the
               model's refresh check in every run
   dp_reset    clk_dp reset in a write burst, first access and capture after it
   ==========  ===================================================================

Symbol path
===========

``acq_symbol_path`` implements the Specification's Symbol output section for
the four carriers. Each carrier has its own symbol delay, lock queue, grid
and loop state (``acq_sym_delay``, ``acq_sym_carrier``). One engine
(``acq_sym_engine``) derotates every symbol, forms the phase error and
applies the gear shifts, and one estimator (``acq_sym_estimate``) forms the
feed-forward phase of every queued lock. The unit uses 54 DP16KD (48 for
the delays, 2 for the lock store, 2 for its copy of the MIX table, 2 for the
header bits of the 36 code words from ``acq_code_rom``) and 4 MULT18X18D.

.. table:: Table 13. Symbol path ports (clk_dp)

   ====================  ======  ===================================================
   Signal                Width   Meaning
   ====================  ======  ===================================================
   epoch_restart         1       clears every carrier's delay, queue, grid and loop
   chan_valid            4       channel sample of carrier c (Table 3)
   chan_i, chan_q        4x9     signed v
   chan_tag              4x48    tag of the sample
   carrier_enable        4       carrier enabled, cleared state while low
   carrier_rate          4x2     rate code of the carrier
   word_valid            1       decision word offered, a lock on its rising edge
   word_bytes            248     decision word, byte 0 in [247:240] (Table 8)
   epoch                 8       current epoch
   symbol_valid          4       one symbol of carrier c
   symbol_i, symbol_q    4x12    signed y
   symbol_count          4x48    tag of the symbol's sample less the channel delay
   symbol_epoch          4x8     epoch
   symbol_first          4       first symbol of a 64-symbol packet
   count_locks_ignored   4x32    LOCKS_IGNORED of carrier c
   ====================  ======  ===================================================

Locks
-----

A lock is taken from the decision word when ``word_valid`` rises. Its
window-sample-0 tag is the word's first-symbol count plus the channel delay
of the carrier's current rate. A lock of another epoch, of a disabled
carrier or taken in the cycle of ``epoch_restart`` is dropped and not
counted. The queue of each carrier holds 8 locks in distributed RAM, with
the head lock copied into flops. Its read and write counts run modulo 16
and a flush moves the read count to the write count, so an estimate that
returns for a lock that has left is recognised by its count and dropped.

The estimator takes the first count and omega of a lock from the lock store
(32 x 72 bits, entry {carrier, slot}), which one write port fills as locks
are queued, since locks reach one carrier at a time. The estimator claims a
lock and presents its entry's address in the same cycle, and takes the read
one cycle later. The block RAM has no defined read when a write reaches the
same entry in that cycle, so the address match and the written data are
registered beside it and replace the read in the next cycle. A simulation
assertion compares every claimed read with a shadow copy of the store, and a
second one checks that a claim which met a write comes back as an estimate
that its carrier drops.

Each leaving sample is compared with the head lock in one cycle and acted
on in the next. A head lock older than the sample is popped and counted,
and the comparison is made again. A head lock of the sample's own tag is
applied by the rules of the Specification. Between samples, head locks
below the next sample's tag are popped in the same way, so a leaving sample
normally finds at most its own lock at the head.

Delay
-----

The delay is 12 block RAMs of 1,024 x 18 (I in [17:9]), addressed 0 to
12,287. The leaving sample is read at the write address in the cycle of
``chan_valid`` and the new sample is written there one cycle later. The
block RAM outputs are slow, so the bank select is made in two registered
stages (4:1, then 3:1), and the leaving sample and its tag (the written tag
less 12,288 D) are ready three cycles after ``chan_valid``. The estimator
reads the same port in every cycle without ``chan_valid``.

Loop
----

The loop runs in the form phi(n) = phi(n-1) + f(n-1) + P(n-2) and
f(n) = f(n-1) + I(n-2), which gives the same phases as the Specification's
recursion. The corrections of a carrier sit in two slots chosen by the
parity of the carrier's symbol number. A symbol reads and clears its slot
four cycles after its sample leaves the delay, and its own correction is
written to the same slot when the engine returns it. A lock that
re-initialises or re-acquires loads theta << 16 into the phase register and
f into the frequency register, where f is omega << 8, or M(k) for a lock
that re-acquires once k is at least 1. The first symbol after the lock adds
f to that phase only when it is frame symbol 1 (n1 = 1). Otherwise a hold
flag keeps f out of its sum, so frame symbol 0 is derotated by theta << 16.
The lock also clears both slots and advances a two-bit generation, and
corrections of the older generation still in the engine are dropped while
their symbols are output.

.. table:: Table 14. Symbol timing of one carrier (clk_dp cycles)

   ==============================================  =======
   Step                                            Cycle
   ==============================================  =======
   sample leaves the delay (``chan_valid`` + 3)    0
   head compared, lock applied                     1, 2
   grid step                                       3
   loop sums, engine request                       4 to 6
   engine grant, behind up to three carriers       6 to 9
   engine result (8-cycle pipeline)                14 to 17
   ``symbol_valid``                                25
   ==============================================  =======

The output is held to the fixed delay of the table, so the symbols of a
carrier keep the spacing of their samples (at least 14 cycles) however the
engine was shared.

The grid keeps the frame index, (offset + 1) >> 1, in a register of its own
beside the offset, and registers the tests of the frame index (header,
frame length, pilot position, gear band and the mean's symbols) one cycle
ahead of the grid step that reads them. Their inputs change only in a grid
step, never in two cycles in a row, and at an applied lock, which always
comes in the cycle before a grid step and loads the tests of frame index 0
for the new code word. Simulation assertions compare the frame index with
the offset and the registered tests with their direct form in every grid
step of an active grid. The estimator takes about 5 cycles per header symbol and
about 350 cycles per lock, and the header test decides at most two windows
per 1,024-cycle pass, so estimates never queue behind each other for long.

Loop start
----------

Each carrier holds the state of the Specification's loop start in the
registers of Table 15. They change only when a lock is applied and at frame
symbol 1,032. A lock that tracks by rule 2 re-acquires when ``starting`` is
set and ``start_count`` is below START_HEADERS. Otherwise a tracking lock
clears ``starting``. A re-initialising lock clears ``start_count`` and loads
``starting`` and ``mean_due`` from the weak bit of its estimate, so a strong
header opens no start and its frame takes no mean. ``frame_decided`` is
PAYLOAD_DECIDED of the lock's code word when the lock re-initialises or
re-acquires and PAYLOAD_TRACKED when it tracks. Both tables are written by
the generator from the model's own payload rule, and the second holds code
words 5 and 7 only.

The estimator forms the weak bit while the CORDIC turns. A sum with \|S_I| or
\|S_Q| of START_LEVEL or more is strong. Otherwise both magnitudes fit 14
bits, and S_I^2 + S_Q^2 is accumulated in a 29-bit register, one multiplier
bit of each rail per cycle from the most significant, in 14 of the CORDIC's
16 cycles. The sum is then compared with START_LEVEL^2, which gives the
Specification's 36-bit compare without a multiplier block. The weak bit is
stored in the lock queue beside ``usable``.

.. table:: Table 15. Loop start registers of one carrier

   ====================  ======  ===================================================
   Register              Width   Meaning
   ====================  ======  ===================================================
   starting              1       the loop start is open
   start_count           4       k, headers in the mean
   mean_due              1       the current frame's header enters the mean
   frame_decided         1       the current frame's payload updates the loop in gear 6
   weak_sum              8       S of the queue entry's header is below START_LEVEL
   mean                  32      M(k), signed
   mean_difference       33      F - M(k), signed
   mean_reciprocal       16      R(k + 1), shifted right once per cycle
   mean_partial          34      partial product, then M(k + 1)
   ====================  ======  ===================================================

The mean is formed by a serial multiplier in each carrier, which uses no
multiplier block. When symbol 1,026 of a frame with ``mean_due`` enters the
loop, ``frequency_last`` holds f(1,025), which is F. In 16 cycles the
difference is added into the partial sum once per bit of R, least
significant bit first, and the sum is shifted right by one after each bit.
The partial sum is then floor((F - M) R / 2^16), and the last bit shifted
out is bit 15 of the product, which rounds it. A 17th cycle adds M, or
takes F itself when k is 0. In the second loop cycle of symbol 1,032 the
result replaces f(1,032) and is written to ``mean``, and ``start_count``
is incremented. The mean is ready 17 cycles after symbol 1,026 enters the
loop, at least 84 cycles before symbol 1,032 does. An applied lock abandons
a mean in progress, because a frame that ends before symbol 1,032 adds
nothing to the mean.

The decided error of gear 6 is formed in the engine without another stage.
A decided symbol is requested with turn n mod 4, no pilot flag and a
decided flag. In the cycle that saturates y, the sign of Re(y conj(j^turn))
is read from the sums before the saturation. y < 0 is the sum's sign bit
and y > 0 is a nonzero value above the rounding shift, so a zero real part
decides +1 as the Specification requires. The decision replaces the code
bit, and the correlation stage negates the rotated parts together as for a
header symbol with b = -1, so Im c carries the decision's sign.

Assertions
----------

Simulation assertions check, on the actual sample spacing, that a symbol's
slot holds no correction still in the engine when the symbol reads it, that
every result returns before its output cycle, that a sample never leaves
while the previous one is still at the head, that a re-initialising or
re-acquiring lock finds its estimate ready and formed while its header
symbols 0 to 63 were all in the delay, that the feed-forward sums fit 18
bits, that the start gate's sum of squares is complete when the angle is
ready, and that at symbol 1,032 the mean is ready and f has not changed
since symbol 1,025.
