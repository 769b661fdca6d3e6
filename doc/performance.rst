=================================================================
ehime-acq Four-Carrier Frame Acquisition: Acquisition Performance
=================================================================

.. sectnum::

Design
======

Acquisition performance is set by four register defaults of the bit-exact
model and by the fixed sizes of the search. The SOF search proposes
candidate positions whose normalized differential metric passes
SOF_THRESHOLD. Each candidate that finds a filling slot and a free buffer
becomes a 1,024-symbol window, which the header test correlates with every
code word at four frequency bins around the coarse estimate, in coherent
dumps of S = 2^DUMP_LOG2 symbols. The window locks when its best metric
passes HDR_THRESHOLD and its energy floor and line sum pass their fixed
tests (specification, Header test). The defaults below meet every
acquisition target of the requirements at Es/N0 = -10 dB, and the payload
lock bar at +20 dB, the highest operating point.

.. table:: Table 1. Acquisition register defaults

   ===============  =======  ======================================================
   Register         Default  Reason
   ===============  =======  ======================================================
   SOF_THRESHOLD    1000     0.30 false candidates per ms on noise, 4 of 14,080
                             headers below it
   DUMP_LOG2        7        S = 128 gives the widest gap between the weakest header
                             and the strongest noise window (Section 5)
   BIN_SPACING      4096     residual after the coarse estimate is 1.6 spacings rms
   HDR_THRESHOLD    22000    most margin to the headers among the thresholds with
                             the fewest failures, 0.32 dB above 30,368 noise windows
   ===============  =======  ======================================================

Metrics are quoted on the scale of their register. The SOF level of position
t is ``M(t) * 2^20 / A(t)^2``, and the header metric of a window is
``16 * m * 4^max(0, L - 4) / E``, so a position or window passes when its
level reaches the register value.

Conditions
==========

All figures come from the whole bit-exact chain: 12-bit ADC samples from the
model's generator, the channelizer, the SOF search with its candidate and
buffer rules, and the header test with its decision. Each ADC stream holds
four carriers at -15, -5, +5 and +15 MHz with white noise over the ADC band.
The generator's pulse shaper is replaced by a table of 4,096 phases per
symbol with linear interpolation, which differs from the generator's own
by less than -140 dB of the signal and runs about 15 times faster.

.. table:: Table 2. Signal conditions of the runs

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Es/N0                          -10 dB on every carrier
   MODCOD                         uniform over the 35 entries, new draw per frame
   Carrier frequency error        uniform over +-0.2 % of the symbol rate
   Symbol timing                  uniform over +-0.5 symbol
   Symbol clock offset            uniform over +-5 ppm
   Carrier phase                  uniform
   Payload                        random symbols of the MODCOD's modulation
                                  (32APSK for entries 32 to 34), pilot blocks
                                  of +1 where the MODCOD has them
   ADC level                      12 dB below full scale, rms per rail
   =============================  ==============================================

The runs quoted here drew from the 32 entries of release 1.0 and tested
K = 32 code words. The 35-entry table at its default of K = 35 has not been
run through them.

A frame is decided correctly when exactly one lock falls nearest to its
header, and that lock names the header's code word and a first symbol
within one symbol period of the true one. A header without a lock, a lock
with a wrong code word or position, and a second lock anywhere nearer to this
header than to any other all count as failures. Every frame of a stream is
scored, the first one included. A cold start enables a carrier between 520
and 17,408 symbols ahead of its first header. Bounds are one-sided
Clopper-Pearson bounds at 95 %.

Results
=======

The campaign ran at the defaults of Table 1 with the 35-entry table, and gave
the counts below (run 12, ``runs/model-perf/12-modcod-35.md``, model of
69b00d5). Each target's verdict is computed by the campaign (Section 10).
Run 15 repeated it on the stimulus of release 1.2, whose pi/2-BPSK payload is
rotated from the frame's symbol 0, and met every target with 10,073 of
10,080 frames correct at -10 dB, no false or payload lock, the slowest
reacquisition at 17.1 ms and 2,796 of 2,800 cold starts
(``runs/model-perf/15-campaign-1.2.md``).

.. table:: Table 3. Acquisition targets

   ====================================  ==============  ===================  ===========  =======
   Figure                                Result          Count                95 % bound   Verdict
   ====================================  ==============  ===================  ===========  =======
   Correct MODCOD decisions, -10 dB      99.94 %         10,074 of 10,080     >= 99.88 %   met
   Same, 5 Msym/s                        99.94 %         8,059 of 8,064       >= 99.87 %
   Same, 2.5 Msym/s                      99.90 %         1,007 of 1,008       >= 99.53 %
   Same, 1.25 Msym/s                     100 %           1,008 of 1,008       >= 99.70 %
   Same, 32APSK (entries 32 to 34)       99.88 %         841 of 842           >= 99.44 %
   False locks per noise-only window     0               0 of 32,744          <= 9.2e-5    met
   Locks per payload window, +20 dB      0               0 of 5,155           <= 5.8e-4    met
   True position among the candidates    99.96 %         2,799 of 2,800       >= 99.83 %
   Cold-start first frame correct        99.86 %         2,796 of 2,800       >= 99.67 %   met
   Carriers reacquired within 50 ms      100 %           1,600 of 1,600       >= 99.81 %   met
   False candidates on noise, 5 Msym/s   0.30 per ms     105,200 carrier-ms
   ====================================  ==============  ===================  ===========  =======

The frame counts include the first frame of every stream (588 cold starts).
Every one of the 35 code words was drawn at -10 dB, from 236 to 324 frames
each. The candidate figure is the rate of SOF peaks at the threshold on one
carrier, and Section 6 gives the limit that it must meet. With 32 entries
(run 11, model of 4e58d31) the same campaign decided 10,075 of 10,080 frames
and 2,797 of 2,800 first frames correctly.

The ten failures among the 12,880 scored headers (the frames and the first
frames of the cold starts) have two causes. Nine were second locks. The six
among the frames came from SOF sidelobe windows one to four segments (32 to
128 symbols) from the header, whose SOF level was 0.25 to 0.35 of the
header's, so the overlap rule kept them, and whose metric passed
HDR_THRESHOLD by at most 7 %. The campaign keeps no window records of the
cold starts, so the position of their three second locks was not seen. One
cold start found an SOF level of 973 at its header, so no window opened. No
header was rejected, no window at a header chose a wrong code word, and the
smallest margin of the true code word over the best wrong one was 3,268.

SOF Threshold
=============

The SOF level of a header at -10 dB has a 0.1 % quantile of 1,344 and a
median of 6,705. The rate of noise peaks about halves for every 100 of
threshold, while headers are lost only below 1,000. The table gives the
peaks per ms of one 5 Msym/s carrier on noise (105,200 carrier-ms) and the
headers below each level (14,080 headers).

.. table:: Table 4. SOF threshold against noise peaks and header losses

   =============  ===================  ======================
   SOF_THRESHOLD  Noise peaks per ms   Headers below, of 14,080
   =============  ===================  ======================
   700            3.05                 1
   800            1.35                 1
   900            0.62                 3
   1000           0.30                 4
   1200           0.071                8
   1400           0.019                18
   2000           0.0005               97
   =============  ===================  ======================

The threshold is applied as ``rnd(A^2 * eta, 20)`` (Specification,
Threshold and peak), so a register value acts on the scale of this table.
The earlier arithmetic, ``rnd(A * eta, 20) * A``, resolved the register in
steps of 2^20 / A, so 1000 acted as 857 to 1143 over the range of A. With
the new one the false candidates on noise rose from 0.275 to 0.296 per ms,
as this table predicts for 1000.

Header Test
===========

The coarse frequency estimate leaves a residual of 6,450 rms and at most
39,800 (turns x 2^24 per symbol), that is 1.6 and 9.7 bin spacings. With the
outer bins at 1.5 spacings, a dump of 128 symbols keeps 80 % of its power
at the largest residual, while 512 symbols lose most of the header in the
tail. All code words share the SOF field, so a wrong code word's metric
carries half of the header's signal and only the code word field separates
them.

The table compares dump lengths on windows cut outside the search, at the
SOF peak of 1,024 headers, at 1,352 sidelobe peaks of SOF level 1000 or more
within two windows of a header, and at 76,291 SOF peaks on noise or payload.

.. table:: Table 5. Header metric against dump length

   ===  =======  =============  ==============  ==============  =================
   S    Spacing  Header, 0.1 %  Header, median  Noise, largest  Sidelobe, largest
   ===  =======  =============  ==============  ==============  =================
   32   4096     9,233          13,326          8,472           12,397
   64   4096     15,462         23,309          12,123          19,138
   128  4096     27,151         43,035          18,273          22,130
   256  2048     40,066         81,605          28,053          34,238
   512  1024     22,953         153,780         46,741          50,743
   ===  =======  =============  ==============  ==============  =================

At S = 64 no threshold separates the headers from their sidelobe windows,
and the best one (14000) decided 98.9 % of 816 frames correctly. At S = 128
the recorded windows of the 10,080 frames give these counts at each
threshold, ignoring the predictions that a changed decision would start.

.. table:: Table 6. Windows on the wrong side of HDR_THRESHOLD, S = 128

   =============  =============  ======================  =======================
   HDR_THRESHOLD  Headers below  Other windows           Noise windows
                  (of 10,079)    at or above (of 7,675)  at or above (of 30,368)
   =============  =============  ======================  =======================
   20000          0              17                      1
   21000          0              8                       0
   22000          2              2                       0
   23000          3              1                       0
   24000          4              0                       0
   =============  =============  ======================  =======================

Thresholds from 22000 to 24000 fail equally often. 22000 is the default
because it leaves the most margin to the headers, whose metric falls with
losses that the model leaves out (Section 9).

Noise windows passing SOF_THRESHOLD carry a higher header metric than
random windows, because the SOF field is part of every code word. Their
median is 11,099 and their 0.1 % quantile 17,471. An exponential fit to
the top 0.1 % puts the probability of a false lock at 4e-7 per noise window.

Buffer Pool
===========

A window holds its buffer from its opening to its effect count, 1,023
channel samples and 1 ms later, which is 1.10 ms at 5 Msym/s. Candidates
open a window only while at least two buffers are free, and meet twice the
threshold while two or fewer are free. With noise candidates arriving at rate r at the
threshold and r2 at twice the threshold, the buffers held by noise follow
the Erlang loss distribution

.. code-block:: text

   P(n) = P(0) * prod_k (r_k * 1.10 ms) / n!      r_k = r while 3 or more are free,
                                                  r2 while 2 are free, 0 below

A header is lost to the pool when it finds one buffer free or none, and
detected with the ratio Pd(2 eta) / Pd(eta) when it finds two. The table
gives that loss with 0, 1 and 2 buffers held by the carrier's own earlier
windows (the previous frame's window is still held for frames under 5,512
symbols at 5 Msym/s, and a sidelobe window can add one).

.. table:: Table 7. Header loss to the buffer pool, 5 Msym/s

   =============  ========  ========  ===========  ========  ========  ========
   SOF_THRESHOLD  r, /ms    r2, /ms   Mean noise   Loss, 0   Loss, 1   Loss, 2
                                      buffers
   =============  ========  ========  ===========  ========  ========  ========
   700            3.05      0.019     3.36         1.3e-3    2.4e-3    4.5e-3
   800            1.35      0.0055    1.49         1.7e-4    5.1e-4    1.3e-3
   1000           0.30      0.0005    0.33         2.3e-6    2.8e-5    2.6e-4
   =============  ========  ========  ===========  ========  ========  ========

The false-candidate rate of a carrier must therefore stay within this limit:

* r of at most 0.5 per ms at 5 Msym/s (0.55 buffers held by noise on
  average), and
* r2 of at most r / 100.

With two own windows held and Pd(2 eta) / Pd(eta) of 0.99, the limit keeps
the loss to the pool at 1.1e-3 per header, about a tenth of the frame error
budget, and below 2e-4 with one. The default of 700 breaks the limit six
times over. The lower rates meet it with more margin,
because their noise peaks per ms fall with the channel rate faster than the
hold time grows. A higher noise floor within the ADC band does not change r,
because the SOF metric is normalized by the input power.

The runs confirm the model. On noise, four buffers were busy 0.09 % of the
time and five never. In the -10 dB streams of run 12, five were busy 0.04 %
of the time and six never, and every header had a window at its true
position, so none was lost to the pool. An earlier run counted 51 of 10,080
headers that met the doubled threshold, and that count was not repeated.

Reacquisition
=============

After a clock return the model discards 40,000 samples for the 1 ms clock
validation and starts a new epoch on all four carriers at a random point of
their frames. The time to reacquire a carrier runs from the clock's return to
the effect count of its first correct lock, the window's last sample plus
1 ms.

.. table:: Table 8. Reacquisition time at 1.25 Msym/s, four carriers

   ==========================  =======  =======  =======  =======
   Carriers                    Median   90 %     99 %     Largest
   ==========================  =======  =======  =======  =======
   Each of 1,600               6.0 ms   10.3 ms  16.8 ms  17.1 ms
   Slowest of 4, 400 events    9.3 ms   16.0 ms  17.0 ms  17.1 ms
   ==========================  =======  =======  =======  =======

A carrier that misses a header waits at most one longest frame (13.9 ms) for
the next, so the first attempt ends by 17.1 ms and the third by 44.9 ms. The
50 ms bound fails only after three missed headers in a row, about 5e-10 at
the measured header loss of 8e-4 (10 of 12,880, run 12).

Above the Lowest Operating Point
================================

The highest operating point is Es/N0 = +20 dB, 6.4 dB above what 32APSK 5/6
frames, the highest entry of the table, need. The campaign runs 2,400 frames
there with the rates and MODCODs of the -10 dB frames, and every window that
is not within one symbol of a header counts as a payload window. That
includes the SOF sidelobe windows of headers and the windows at the end of a
carrier, where
the generated stream stops 96 symbols after the last frame. The bar is the
one for noise windows: a 95 % upper bound under one lock per 1,000 windows.

The table compares the +20 dB part run alone (seed 1) without and with the
floor and line tests. A window that holds the end of a carrier has its energy in its first
few dumps, so the metric, normalized by the energy of the whole window, has
the degrees of freedom of one or two dumps and passes the threshold by
chance. Payload in pi/2-BPSK at high Es/N0 lies on a line once the pi/2
rotation is removed, and the SOF search's coarse frequency (from the
differential product, which any pi/2-BPSK signal yields) aligns the bins
with it. Its metric then has half the degrees of freedom of noise and a
heavier tail. QPSK, 8PSK and 16APSK payload stayed below 17,300. 32APSK
payload was not part of those trace runs, and in run 12 no payload window
locked.

.. table:: Table 9. Payload windows and locks at +20 dB, 2,400 frames

   ===================================  ==================  ==================
   Windows                              Before the tests    With the tests
   ===================================  ==================  ==================
   Holding the end of a carrier         10 of 605           0 of 599
   Within 1,100 symbols of a header     1 of 548            0 of 547
   Other payload                        1 of 4,329          0 of 4,328
   All payload windows, 95 % bound      <= 3.5e-3           <= 5.5e-4
   Frames correct                       2,390 of 2,400      2,400 of 2,400
   ===================================  ==================  ==================

The floor test needs every 128-symbol eighth to hold E/16. Headers at
-10 dB had at least 0.65 of the mean eighth (10,000 headers), and the 52
end windows that had locked in trace runs at +20 and +30 dB at most 0.09. The line sum C was at most 0.38 E in
1,600 header windows at -10 dB and at least 0.89 E in 1,600 at +20 dB, and
every payload window at +3 dB to +20 dB whose metric reached 18,000 had
C >= 0.71 E. Headers with 2 C >= E had metrics of 245,000 or more (+3 dB),
eleven times the threshold, so the fourfold threshold costs them nothing.

The candidate rate at +20 dB is 12.7 per ms, forty times the rate on noise,
because pi/2-BPSK payload passes the SOF threshold often. In the 2,400
frames 10,564 candidates found no buffer, and no header was lost.

Limitations
===========

The clock monitor is not modelled, so the 1 ms validation is exactly 40,000
samples. The decision takes effect 1 ms after the header, and the earlier
moment at which the decision word leaves is not used. Reacquisition was run
at 1.25 Msym/s only. Frames at different rates were not mixed in one ADC
stream, and only white noise was applied, without adjacent-channel
interference, phase noise or a Doppler rate.

Running the Campaign
====================

``make model-perf`` runs the campaign from ``model/`` on eight processes and
exits with an error when a target is missed, the payload lock bar at +20 dB
included. The campaign computes each verdict from its own counts (Test Plan,
Acquisition campaign verdicts). A target whose part did not run, ran at
another Es/N0 or holds fewer trials than its bar needs counts as missed.
Run 12 took 54 min on six processes of a loaded 15-core machine (19,500
CPU-s). ``--smoke`` runs checks of the harness itself and a short run at the
register defaults in under a minute, and ``--rescore`` judges a finished run
again from its ``summary.json`` and ``records.json``.

The requirements ask the model to show at least 99 % correct MODCOD
decisions over 10,000 frames. That names a sample and a share of it to
reach, so the verdict takes the measured rate of a run of at least 10,000
frames, and the 95 % lower bound is printed beside it. Judged on the lower
bound, 10,080 frames would need 9,996 correct (99.17 %) instead of 9,980, a
stricter bar than the one written. The lock bars name no sample, so they are
judged on the 95 % upper bound, which needs at least 2,995 windows when none
locks.

No document gives a figure of its own for the first frame after a cold
start. Every frame of a stream is scored, the first one included (Section 2),
and the MODCOD bar holds for all of them, so the first frames of the
cold-start streams are judged against 99 % on their own, by the measured
rate, over at least the 2,800 first frames of the default plan. Every
carrier must be reacquired within 50 ms, so a single carrier over it is a
miss, with at least the 1,600 carriers of the default plan.

Phase-Tracking Loop
===================

The derotator's loop updates only on known symbols and coasts on payload
data, so its payload phase error grows with the distance from the last
header or pilot block and with the frequency error left by the loop. The
figures below give that error as the decoder will see it. No target is set
for them, because the decoder refines the phase on the payload.

Conditions of the loop runs
---------------------------

Each run generates one carrier at 5 MHz with the model's generator (table
shaper), the channelizer and the derotator of the specification, with the
gears of its Loop gears table. The locks do not come from the search. Each
header gets a lock on the channel sample nearest to its symbol 0, with
omega equal to the true frequency error plus a chosen handover error, and
every lock after the first is protected. Timing, clock offset, carrier phase
and frequency error are drawn as in Table 2. The residual phase error of a
symbol is the true carrier phase at its sample less the phi applied to it.
Every Es/N0 runs the same carriers, MODCODs and seeds, so the columns of the
tables below differ only in the noise.

The largest handover error is half a bin spacing (2,048) plus the carrier
offset that a 5 ppm error of the ADC clock gives to a carrier at the band
edge (20 MHz x 5e-6 = 100 Hz). In omega units that is 100 Hz / Rs x 2^24:
336 at 5 Msym/s, 672 at 2.5 Msym/s and 1,343 at 1.25 Msym/s, so the
handover errors are 2,384, 2,720 and 3,391.

That bound assumes that the header test picks the bin nearest the carrier.
Measured on the acquisition campaign's streams (run 16), it does so in only
about 40 % of correct locks, because with 128-symbol dumps the right bin
leads the other three by under 1 % of the metric while noise spreads them
by a median of 3.0 % at -10 dB. The omega error of correct locks is
therefore about 5,750 units RMS at -10 dB (99.9 % point 19,207 to 23,048,
largest 35,932) and 3,640 at -3 dB, and 54 to 67 % of locks at -10 dB lie
beyond the bound above. The acquisition gears of the first header remove
about 91 % of it. The loop start campaign from run 17 on draws its
handover errors from this measured distribution, not from the bound.

The runs below are made at -10, +15 and +20 dB.

.. table:: Table 10. Loop runs per Es/N0

   ========================  ==================================================
   Run                       Content
   ========================  ==================================================
   Tracking                  24 carriers of 24 frames (pilot and plain MODCODs
                             in alternate carriers), handover error 0
   Worst handover            120 acquisitions, handover error of +- the largest
                             value at each rate, one frame measured
   Hang-up                   10,000 headers at symbol level, carrier phase
                             pi - 0.01, handover error +-2,384, -10 dB only
   ========================  ==================================================

A frame counts as steady state from the eighth frame after a
re-initialisation. A slip is a change of the unwrapped phase error by a
whole turn within a frame. The run fails when, from one Es/N0 to the next
higher one, the steady-state RMS error of pilot or plain frames rises by
more than 10 %, or the count of tracking slips, acquisition-frame slips or
headers not settled rises.

Loop results
------------

The payload phase error, RMS over the payload symbols of the frames named,
was the following.

.. table:: Table 11. Payload phase error RMS, degrees

   ===============================  =======  =======  =======  =======  =======  =======
   Frames                           -10 dB   -10 dB   +15 dB   +15 dB   +20 dB   +20 dB
                                    pilots   plain    pilots   plain    pilots   plain
   ===============================  =======  =======  =======  =======  =======  =======
   First frame, handover error 0    42.5     43.7     1.7      10.6     1.3      8.7
   First frame, largest handover    40.2     68.7     5.6      28.1     5.3      26.8
   Steady state                     6.5      7.0      0.8      1.4      0.6      1.3
   Worst steady-state frame         22.9     21.6     2.6      5.5      2.0      5.2
   ===============================  =======  =======  =======  =======  =======  =======

The first-frame rows hold 12 and 60 frames per column, the steady-state rows
192 frames. In steady state the error of plain frames grows along the
payload and that of pilot frames stays flat, as the next table shows by
1,024-symbol stretch of the payload (every second stretch shown).

.. table:: Table 12. Phase error RMS at -10 dB by payload symbol, degrees

   ==============================  =====  =====  =====  =====  =====  =====  =====  =====
   Stretch start (x 1,024)         0      2      4      6      8      10     12     14
   ==============================  =====  =====  =====  =====  =====  =====  =====  =====
   Steady state, pilots            5.9    6.4    6.6    6.9    6.5    6.2    6.4    5.7
   Steady state, plain             5.8    6.5    7.1    8.3    8.5    9.2    9.9    10.6
   First frame, plain              11.1   30.0   50.1   86.8
   ==============================  =====  =====  =====  =====  =====  =====  =====  =====

The figures of the acquisition header and of the hang-up run were these.

.. table:: Table 13. Pull-in and hang-up

   ==============================================  ===============  ===============  ===============
   Figure                                          -10 dB           +15 dB           +20 dB
   ==============================================  ===============  ===============  ===============
   Phase error at symbols 896-1,023, RMS           9.2 deg          1.4 deg          1.3 deg
   Frequency error after the header, RMS           802              280              274
   Header ending more than 20 deg off (64-symbol   5 of 120         0 of 120         0 of 120
   mean)
   Symbol from which the 64-symbol mean stays      192 / 846        63 / 63          63 / 63
   within 20 deg, median / max
   Slips in the acquisition frame                  15 (in 120)      0                0
   Slips in tracking frames                        9 in 4.73 M sym  0 in 4.73 M sym  0 in 4.73 M sym
   Hang-up, more than 0.5 rad off at symbol 1,023  7 of 10,000
   Feed-forward start more than 0.5 rad off        900 of 10,000
   ==============================================  ===============  ===============  ===============

The frequency left after the acquisition header is the main limit of the
first frame. At -10 dB it is 1.3 times the Cramer-Rao bound of 631 omega
units for 1,024 symbols. At +15 and +20 dB it is set by the slow integral
path, which removes about 90 % of the handover error within the header,
and not by the noise. The pilots then pull the phase back every 1,512
symbols. A plain frame cannot, so its first frame at -10 dB is close to a
random phase after 6,000 payload symbols. All 9 tracking slips at -10 dB
came from one carrier, in the frame after an acquisition whose frequency
error was large. The hang-up run shows that the feed-forward start removes
the hang-up at pi: the 7 headers still off at symbol 1,023 started far off
by noise.

Tables 11 to 13 come from run 10, at 32 entries. Run 12 repeated the loop
runs with MODCODs drawn from 35 entries, which gives other frames on the same
carriers. At +15 and +20 dB its steady-state figures, worst frames included,
stayed within 0.7 degrees of Table 11 and its first-frame figures within 3.5
degrees, without a slip. At -10 dB one plain carrier
of 24 (frequency error -0.168 % of the symbol rate, no frame of the new
entries) lost the phase in every frame, at 98 to 123 degrees RMS with all 39
tracking slips, which raised the steady-state error of plain frames to 32.4
degrees. The other plain carriers gave 7.1 degrees. The 32-entry model of
d08016d gives the same result on those frames, so this is a weakness of the
loop at -10 dB that the earlier draw did not meet
(``runs/model-perf/12-modcod-35.md``).

On a plain frame the loop corrects the frequency only at the next header,
where it sees the phase modulo one turn. It therefore pulls in a frequency
error only below 2^23 / (L - 1,024) omega units, which is 2,048, 1,536, 1,024
and 512 for frames of 5,120, 6,485, 9,216 and 17,408 symbols. The
acquisition header leaves 750 to 860 units RMS at -10 dB, so a first plain
frame often starts outside that range. The loop then settles near a whole
turn per frame, where the headers look locked while the payload turns
through a cycle. The carrier above left -1,217 units after its first header
ahead of a 9,216-symbol frame; its frequency error plays no part. Over the
plain MODCODs of the draw, about one plain acquisition in six at -10 dB ends
this way (``runs/model-perf/13-loop-slip.md``). Tables 11 to 13 describe
the loop of releases 1.0 and 1.1. The loop start of release 1.2, which
averages headers, follows below.

The shifts are fixed, so every loop gain scales with the detector gain,
3.3 times from -10 dB to +15 dB, 1 % more from +15 to +20 dB, and 2 times
for a 4 times larger AGC_TARGET. The AGC holds the total power, so the
signal amplitude goes as sqrt(rho / (1 + rho)) and hardly changes above
+15 dB.

Loop start
----------

The loop start (Specification, Start of the loop) re-acquires up to eight
headers after a re-initialisation whose header is weak and replaces f by
their running mean. Gear 6 follows the decided pi/2-BPSK payload of the
frames acquired in the start and of every plain 17,408-symbol frame. Two
other methods were compared with it on the same draws before it was chosen:
the header mean alone, and the mean of six headers with gear 6
(``runs/model-perf/14-loop-start.md``). The header mean alone lost 62 of 500
carriers with plain 17,408-symbol frames, and six headers lost 2 of 500
with 9,216-symbol QPSK frames.

The loop runs of Table 10, at 35 entries, gave the following with the loop
of this release and with that of release 1.1 on the same carriers and
noise.

.. table:: Table 15. Loop runs of release 1.2 beside release 1.1, degrees RMS

   ===============================  =============  =============  =============  =============
   Frames                           -10 dB pilots  -10 dB plain   +15 dB plain   +20 dB plain
   ===============================  =============  =============  =============  =============
   First frame, handover error 0    26.5 / 26.5    58.5 / 58.5    7.1 / 7.1      6.6 / 6.6
   First frame, largest handover    38.3 / 38.3    55.6 / 64.1    19.4 / 30.2    19.2 / 28.6
   Steady state                     7.0 / 6.6      7.4 / 32.4     1.4 / 1.4      1.3 / 1.3
   Worst steady-state frame         20.5 / 16.7    23.8 / 123.0   6.2 / 6.1      5.9 / 5.9
   Tracking slips (4.55 M symbols)  2 / 35 (all)                  0 / 0          0 / 0
   ===============================  =============  =============  =============  =============

Each cell gives release 1.2 first and release 1.1 second. The pilot frames
at +15 and +20 dB match release 1.1 to 0.1 degree (0.8 and 0.6 steady, 1.8
and 1.3 in the first frame). Release 1.1's plain steady state at -10 dB
holds the carrier that lost the phase in every frame (run 12). Without it
release 1.1 gave 7.1 degrees, and release 1.2's 7.4 degrees is 4 % above
that and 6 % above Table 11's 7.0. Its pilot frames, at 7.0 degrees, are
8 % above Table 11's 6.5. Both rises come from frames 8 and 9, which follow
the eighth averaged header and carry the mean's residual error until the
frame-to-frame loop removes it. At +15 and +20 dB no start opens and the
first plain frame gains from gear 6 on its pi/2-BPSK payload. The
acquisition frames at -10 dB slipped 30 times in 120 (14 in release 1.1),
in gear 6 pulling in on pi/2-BPSK payload.

The acquisition campaign of the loop runs 500 acquisitions of each stream
type at -10 dB, the rates 5, 2.5 and 1.25 Msym/s in turn, with handover
errors up to the largest of the rate and 1 % of headers missed, each
followed by a rule 4 re-initialisation. A carrier is lost when its
steady-state payload error is above 45 degrees RMS. The table gives the
carriers lost with the 95 % upper bound of the rate, and the steady-state
error in degrees RMS over every carrier, for release 1.1 also over the
carriers it kept. Uniform types carry one plain MODCOD of the length named,
first types a first frame of that length before the campaign's draw.

.. table:: Table 16. Loop start campaign at -10 dB, 500 acquisitions per type

   ==============  ================  ================  ================  ================
   Stream type     Lost, 1.1         Lost, 1.2         Steady, 1.1       Steady, 1.2
   ==============  ================  ================  ================  ================
   first-17408     26 (7.14 %)       0 (0.60 %)        22.9 (7.5)        7.9
   first-5120      12 (3.86 %)       0 (0.60 %)        16.7 (7.7)        8.2
   first-6485      27 (7.37 %)       0 (0.60 %)        25.4 (7.7)        7.9
   first-9216      42 (10.73 %)      0 (0.60 %)        29.9 (8.6)        8.1
   mixed           12 (3.86 %)       0 (0.60 %)        15.2 (7.3)        8.0
   pilots          5 (2.09 %)        0 (0.60 %)        9.8 (6.5)         7.7
   uniform-17408   247 (53.17 %)     0 (0.60 %)        74.1 (9.1)        7.9
   uniform-5120    13 (4.10 %)       0 (0.60 %)        20.0 (6.7)        7.7
   uniform-6485    25 (6.91 %)       0 (0.60 %)        26.8 (6.8)        8.4
   uniform-9216    109 (25.06 %)     1 (0.95 %)        50.9 (7.8)        10.0
   ==============  ================  ================  ================  ================

Every type meets the loss target of a 95 % bound below 1 %, the 9,216-symbol
frames by one carrier (code word 13 at 5 Msym/s). The steady-state error
rose to 7.7 to 8.4 degrees, 10.0 with the lost carrier, which is 10 to 24 %
above what release 1.1 gave on the carriers that it kept. Unlike the loop
runs of Table 15, these draws carry handover errors of up to 3,391 units and
re-initialise a fifth of the carriers in mid-stream, so frames 8 and 9 after
each start, which hold the residual error of the mean, weigh more. With six
headers the rise was 0 to 6 % and two carriers were lost
(``runs/model-perf/14-loop-start.md``).

The next table gives the time from the first lock until the phase is held
(the 64-symbol mean of the phase error within 20 degrees from there on),
median and 95 % point in ms, and the payload error over the first four
frames in degrees RMS.

.. table:: Table 17. Time to a held phase at -10 dB, ms

   ======================  ================  ================  ==================  ==================
   Stream type, Msym/s     Held, 1.1         Held, 1.2         First four, 1.1     First four, 1.2
   ======================  ================  ================  ==================  ==================
   first-17408 at 1.25     33 / 148          83 / 163          61.0                33.7
   first-17408 at 2.5      16 / 80           37 / 81           60.6                31.6
   first-17408 at 5        10 / 38           20 / 40           62.6                34.5
   first-5120 at 1.25      28 / 144          71 / 159          40.7                35.2
   first-5120 at 2.5       20 / 74           33 / 77           39.1                31.7
   first-5120 at 5         8 / 35            21 / 40           39.1                33.3
   first-6485 at 1.25      28 / 130          70 / 147          47.0                40.5
   first-6485 at 2.5       13 / 74           37 / 80           46.8                40.1
   first-6485 at 5         6 / 39            16 / 40           45.2                38.3
   first-9216 at 1.25      27 / 147          71 / 154          59.0                43.7
   first-9216 at 2.5       16 / 74           39 / 77           55.6                44.3
   first-9216 at 5         8 / 38            17 / 40           54.3                42.4
   mixed at 1.25           39 / 145          71 / 148          38.5                35.3
   mixed at 2.5            14 / 74           33 / 79           41.4                33.6
   mixed at 5              7 / 33            18 / 39           43.1                37.5
   pilots at 1.25          30 / 134          65 / 148          32.8                28.9
   pilots at 2.5           13 / 67           32 / 75           29.0                26.8
   pilots at 5             7 / 37            15 / 38           32.6                27.6
   uniform-17408 at 1.25   244 / 320         315 / 332         76.4                25.4
   uniform-17408 at 2.5    125 / 160         156 / 166         80.0                26.8
   uniform-17408 at 5      59 / 80           78 / 83           80.1                22.7
   uniform-5120 at 1.25    21 / 86           37 / 94           35.3                32.0
   uniform-5120 at 2.5     8 / 46            18 / 47           36.2                31.7
   uniform-5120 at 5       5 / 22            9 / 23            35.0                31.2
   uniform-6485 at 1.25    26 / 109          47 / 114          40.2                41.4
   uniform-6485 at 2.5     12 / 55           23 / 57           44.5                43.5
   uniform-6485 at 5       5 / 29            12 / 27           41.9                42.7
   uniform-9216 at 1.25    29 / 162          67 / 170          67.2                57.0
   uniform-9216 at 2.5     18 / 81           33 / 85           56.0                50.1
   uniform-9216 at 5       9 / 39            17 / 41           55.7                51.3
   ======================  ================  ================  ==================  ==================

The start delays the held phase by about eight frames: at 1.25 Msym/s the
median rose from 21 to 39 ms to 37 to 83 ms (244 and 315 ms on the uniform
17,408-symbol frames), beyond the 50 ms reacquisition bound on every type
but the uniform 5,120- and 6,485-symbol frames. The requirements' bound applies to the decisions, which the loop
does not change (Reacquisition), and a held phase within 50 ms of the
clock's return is met at 5 and 2.5 Msym/s only. At -10 dB the criterion
also fails late in a steady state whenever the loop's error strays past 20
degrees for a moment, so the 95 % points, and the medians of the
17,408-symbol types, are set by the end of the 24 frames rather than by the
start, and 2 to 58 acquisitions per type and rate never count as held
without being lost. The payload error of the first four frames fell on
every type but the uniform 6,485-symbol frames, which changed by at most 1.2
degrees, and by up to 54 degrees on the 17,408-symbol types, where gear 6
follows the pi/2-BPSK payload from the first header. The
full-length reacquisition case (four carriers at 1.25 Msym/s and +3 dB,
pilot frames, no start) held every carrier's phase 19.8 to 22.9 ms after the
clock's return.

Timing floor
------------

From +15 to +20 dB the noise falls by 5 dB, which alone would lower the
steady-state error by 44 %. Pilot frames gained 22 % and plain frames 9 %.
Above +15 dB the error is set by the offset of the on-time sample from the
symbol centre, which the nearest-sample lock leaves within +-0.25 symbol
and the clock offset moves across that range between grid moves. The next
table gives the steady-state error of 12 carriers of 16 frames (48 frames
per column) at fixed draws, with the timing and clock offsets drawn or set.

.. table:: Table 14. Steady-state phase error RMS against timing, degrees

   ======  ===========  ============  ======  ======  ==================
   Es/N0   Timing       Clock offset  Pilots  Plain   Worst plain frame
   ======  ===========  ============  ======  ======  ==================
   +15 dB  drawn        drawn         0.89    1.83    7.03
   +20 dB  drawn        drawn         0.69    1.69    6.48
   +60 dB  drawn        drawn         0.56    1.60    5.77
   +15 dB  0            0             0.64    0.62    1.52
   +20 dB  0            0             0.36    0.35    0.84
   +60 dB  0            0             0.02    0.04    0.14
   +60 dB  0.05 symbol  0             0.24    0.52    1.47
   +60 dB  0.25 symbol  0             1.19    2.55    7.31
   +60 dB  0            drawn         0.78    1.79    6.25
   ======  ===========  ============  ======  ======  ==================

The floor grows in proportion to the timing offset. The cause is thought to
be intersymbol interference on the pi/2-BPSK header. Off the symbol centre
each neighbouring symbol adds a term turned by 90 deg, whose sum depends on
the fixed header bits, and the detector reads it as a phase error. A plain
frame keeps the bias left at the end of its header over the whole payload.
Pilot blocks of +1 carry no such term through the real pulse and pull the
phase back, so the error of pilot frames at +20 dB falls from 0.9 deg after
the header to 0.4 deg at the end of the payload. This was not isolated
further, for example with a header of constant symbols. The floor stays
below 1.3 deg RMS in steady state, and fine timing is left to the decoder,
so the loop is unchanged.

The loop was not run at other AGC_TARGET values, with phase noise or with
locks from the search.

``cd model && python3 -m perf.symbol_loop --jobs 6 --out <folder>`` runs
Tables 11 to 13 in about 5 min on six processes and exits with an error when
a figure gets worse at a higher Es/N0. ``--inject gain`` plants a tracking
gear of (18, 4) above +15 dB, which the check must catch. ``make
model-perf`` runs it after the acquisition campaign. ``python3 -m
perf.loop_floor --jobs 6`` gives Table 14 in about 2 min.
