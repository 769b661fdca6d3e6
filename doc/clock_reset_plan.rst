==============================================================
ehime-acq Four-Carrier Frame Acquisition: Clock and Reset Plan
==============================================================

.. sectnum::

Design
======

The image runs in five clock domains and uses a sixth clock, the buffered
25 MHz reference, for two small jobs. The datapath clock and the SDRAM clock
come from PLL A and the link clock from PLL B, both locked to the board's
25 MHz reference, to which the ADC's synthesizer is also locked. The ADC
clock and SPI SCLK come from their pins. Every signal that passes between
two domains goes through one of the crossings of Section 5, and no path
between two domains is timed as synchronous. Each domain has its own reset,
asserted asynchronously and released synchronously to its clock.

Domains
-------

The clocks are listed below. All six are on primary clock networks, six of
the 16 that the device offers.

.. table:: Table 1. Clock domains

   =========  ==================================================  =========  ================================================
   Clock      Source                                              Frequency  Users
   =========  ==================================================  =========  ================================================
   clk_adc    ADC clock pair on PCLKT6_1 (H3), dedicated PCLK     40 MHz     ADC IDDRX1F capture, ADC FIFO write side
   clk_dp     PLL A CLKOP                                         80 MHz     datapath, registers, clock monitor, irq_n
   clk_sdram  PLL A CLKOS                                         100 MHz    SDRAM controller and pins
   clk_link   PLL B CLKOP                                         75 MHz     link packer and pins
   spi_sclk   host, PCLKT0_0 (A12), dedicated PCLK                25 MHz     SPI shift logic, MOSI and MISO registers
   clk_ref    reference pin A2 through a DCCA                     25 MHz     PLL B reference, reset pin register
   =========  ==================================================  =========  ================================================

spi_sclk runs only inside an SPI transaction. Its 25 MHz is the highest rate
the host may use, and the LPF constrains it at that rate.

The ADC capture adds a fixed delay of one clk_adc cycle. The I bit valid at
rising edge k and the Q bit of the following falling edge appear together on
adc_i and adc_q after rising edge k + 1, so the first fabric register takes
the sample at edge k + 2. This follows the definition of IDDRX1F, which the
testbench's model shares, and is not confirmed on silicon (Pin and Bank Plan,
ADC capture).

PLLs
====

Settings
--------

Both PLLs use internal feedback, so no feedback clock is routed through the
fabric and no crossing relies on the phase of a PLL output. The frequencies
follow from

.. code-block:: text

   f_PFD = f_IN / CLKI_DIV
   f_VCO = f_PFD * CLKFB_DIV * (divider of the output used for feedback)
   f_OUT = f_VCO / (divider of that output)

The settings and their results are given below.

.. table:: Table 2. PLL settings

   =====  ===========  =======  ========  =====  ========  =========  =====  ================================
   PLL    Site         Input    CLKI_DIV  f_PFD  Feedback  CLKFB_DIV  f_VCO  Outputs
   =====  ===========  =======  ========  =====  ========  =========  =====  ================================
   A      upper left   pin A2   1         25     CLKOS     4          400    CLKOP / 5 = 80, CLKOS / 4 = 100
   B      lower right  clk_ref  1         25     CLKOP     3          600    CLKOP / 8 = 75
   =====  ===========  =======  ========  =====  ========  =========  =====  ================================

Frequencies are in MHz. The feedback of PLL A is taken from the 100 MHz
output (FEEDBK_PATH INT_OS), so that the phase detector compares 25 MHz with
100 / 4 = 25 MHz. Taking it from the 80 MHz output instead would need
CLKI_DIV = 5 and CLKFB_DIV = 16 and run the phase detector at 5 MHz. PLL B
compares 25 MHz with 75 / 3 = 25 MHz. The coarse phase of each output is its
divider less one and the fine phase is 0. nextpnr derives 80.0, 100.0 and
75.0 MHz from the 25 MHz constraint of the reference pin.

The ECP5 data sheet gives an input range of 8 to 400 MHz, an output range of
3.125 to 400 MHz and a VCO range of 400 to 800 MHz (sysCLOCK PLL Timing).
These figures were taken from a secondary source, and the data sheet itself
was not read for this document. nextpnr-ecp5 checks the same VCO range. Both
phase detectors run at the 25 MHz input frequency itself.

PLL A runs its VCO at 400 MHz, the lower end of its range. Its two outputs
need a VCO that both 80 and 100 MHz divide, so only 400 and 800 MHz are
possible, and 400 MHz was kept. One PLL cannot give both 80 and 75 MHz,
because the lowest VCO that both divide is their least common multiple,
1,200 MHz, above the 800 MHz limit.

The charge-pump and loop-filter settings (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are the values that Project
Trellis's ecppll writes. They were not derived for these divider settings,
and no PLL has been run on a board.

Reference routing
-----------------

The reference pin A2 is the dedicated input of the upper-left PLL
(ULC_GPLL1T_IN), so PLL A is placed there, and nextpnr routes the pin to its
CLKI through the PLL's reference selector. Only one PLL per corner exists, so
PLL B cannot use that path. A2 is not a PCLK pin either, so the reference
reaches a primary clock only through general routing: the pad drives a DCCA
in the left clock tile over about 50 rows of fabric wiring. That primary
clock (clk_ref) feeds the CLKI of PLL B in the lower-right corner and the
reset pin register. The fabric segment adds delay and some jitter to PLL B's
reference, which PLL B filters. The link it clocks is source-synchronous,
and no crossing depends on the phase between clk_link and clk_dp.

If the board can route the reference to a second pin, A24 (URC_GPLL1T_IN,
bank 1), kept free for this, gives PLL B a dedicated input on the upper-right
PLL. The DCCA would then be needed only for the reset register.

PLL placement is fixed by BEL attributes in ``acq_io``, because nextpnr would
otherwise give the corner nearest to the reference pin to whichever PLL comes
first by name.

Lock
----

The LOCK outputs leave ``acq_io`` unsynchronized as pll_a_locked and
pll_b_locked. They feed the domain resets (Section 3) and, through the core,
the register unit (``acq_regs``), which shows them to the host as the lock
levels, the sticky loss bits (PLL_LOSS) and two interrupt sources of the
Interface document (Registers, PLL lock).

In the register unit each lock passes two flops in clk_dp and a third flop
holds its previous value, so a fall sets the loss bit in the third clk_dp
cycle after LOCK falls, or the fourth when the first flop resolves late. A
loss shorter than two clk_dp periods can fall between two edges and is then
missed, although the domain resets still see it.

A loss of lock of PLL A resets clk_dp, and the registers take their defaults
at every clk_dp reset, so the loss record cannot live in a flop that rst_dp
clears. The synchronizer, the previous-value flop and PLL_LOSS therefore take
no rst_dp. PLL_LOSS and the previous-value flop are cleared asynchronously by
the sampled reset pin (rst_chip) alone, as the SPI acknowledge is. The
interrupt side is reset with clk_dp: its copy of PLL_LOSS restarts at 0, so
the first cycle after every clk_dp reset raises IRQ_STATUS.PLL_A_LOSS or
PLL_B_LOSS for each loss bit still set. This depends on clk_dp running while
PLL A is unlocked, which the testbench's PLL model does and the ECP5 PLL is
expected to do while it relocks. That behaviour has not been confirmed on
the device. If clk_dp stops for the whole loss, the fall of LOCK is never
sampled and PLL_LOSS.PLL_A stays clear, although clk_dp is still reset.

rst_chip is released without a synchronizer into clk_dp. At its release the
previous-value flop may load the lock late, which is harmless while the
synchronized lock is high, and PLL_LOSS can change only if a lock falls in
that same cycle, when either outcome is a correct record. A fall of LOCK
while rst_chip is asserted is not recorded, because the previous-value flop
is held at 0.

Resets
======

Every domain but spi_sclk has an ``acq_reset_sync``, a chain of two flops
that its source sets asynchronously and that shifts in zeros on the domain
clock. The
reset output is active high, asserts without a clock and is released on the
second rising edge of the domain clock after the source is released. The
number of stages is a parameter. The resets are generated in ``acq_io``.

The reset pin is sampled by an input register clocked by clk_ref, which
delays its assertion by at most one reference period (40 ns) plus routing.
That register starts at 0 on configuration, as do the locks, so every domain
is in reset from configuration until the reference runs, the PLLs lock and
the pin is high. A reference that stops leaves the reset pin without effect,
but it also unlocks both PLLs, which resets clk_dp, clk_sdram and clk_link.
The ADC FIFO is then held through rst_dp.

The sources and the effect of each reset alone are given below.

.. table:: Table 3. Domain resets

   =========  ==============================  ====================================================================
   Reset      Sources                         Effect of this reset alone
   =========  ==============================  ====================================================================
   rst_adc    reset pin, clock-loss hold      The ADC FIFO is held on both sides and no sample reaches clk_dp.
                                              The clock monitor treats a clk_adc reset that it did not cause as
                                              the specification's clock fault (Section 6).
   rst_dp     reset pin, PLL A lock           Clears the sample count, the epoch, every carrier and the ADC FIFO
                                              on both sides, and holds the SDRAM and link FIFOs on both sides.
                                              irq_n is held high by its I/O register. SPI transactions return a
                                              status byte that shows the reset, writes are dropped and reported,
                                              and a pending request is discarded at release.
   rst_sdram  reset pin, PLL A lock           The SDRAM pins are held at the idle command by their I/O registers
                                              (CKE low, CS_N, RAS_N, CAS_N, WE_N and DQM high, DQ not driven).
                                              Capture and replay stop, and their FIFOs are held on both sides.
   rst_link   reset pin, PLL B lock           link_data shows 0xFF with link_fs high, the abort marker, while the
                                              forwarded clock runs. The packer drops whole symbol
                                              packets and counts them, decision and status words wait in their
                                              queue, and the link restarts on a packet boundary.
   =========  ==============================  ====================================================================

rst_dp and rst_sdram share their sources, so in the board they assert
together, but each is a separate signal and the testbench can assert it
alone. Each asynchronous FIFO has one reset, the OR of the resets of its two
sides, synchronized into each side, so that both pointers are cleared while
both sides are held.

The SPI shift logic has no synchronizer. It is reset asynchronously while
spi_cs_n is high, inside the SPI unit, because SCLK runs only inside a
transaction and a synchronous release would spend its first edges. The SPI
unit's MISO output register, which sits in the I/O cell, is set by the same
chip select. The 20 ns that the Interface document requires from the falling
chip select to the first rising SCLK edge (Host Interface, Timing) is the
recovery time of both.

SPI clocking
============

SPI runs in mode 0. The host drives MOSI on the falling edge of SCLK and
samples MISO on the rising edge, and the image does the reverse. SCLK stops
after the last rising and falling edge of a transaction, so any register that
needs one more edge to present a bit would keep the last bit of the
transaction from the SPI unit.

MOSI is sampled by a single input register (IFS1P3DX) in its I/O cell on the
rising SCLK edge, the mode 0 sampling edge. The SPI unit's shift logic runs
on the falling edge, half an SCLK period later, when that register's output
is stable. In mode 0 every rising edge is followed by a falling edge before
chip select rises, so the last bit of a transaction is processed without a
further rising edge. An IDDRX1F was not used, because it presents a
rising-edge sample only at the next rising edge, which never comes after the
last bit. The path from the input register to the falling-edge logic has the
SCLK high time, 18 ns at the slowest host duty cycle.

MISO is launched by the SPI unit's falling-edge register, which is packed into
the I/O cell. The I/O cell inverts its own clock input (CLKOMUX INV), so the
register needs no inverted clock net. The bit loaded at falling edge k leaves
the pin after that edge and is sampled by the host on rising edge k + 1,
20 ns later at 25 MHz, less the SCLK insertion delay, the register's
clock-to-output delay and the board delay. The first bit of a transaction
must be on the pin before the first SCLK edge, when no falling edge has
loaded the register. The register is set while chip select is high, so that
bit is always 1, which is bit 7 of the status byte's constant marker. The
pin's output buffer is enabled by the chip select itself, without a
register, so MISO is at high impedance while chip select is high and drives
the marker bit from the falling chip select.

nextpnr-ecp5 packs these single-rate registers into the I/O cell. Yosys maps
IFS1P3DX, OFS1P3DX and OFS1P3BX, and any flop carrying the syn_useioff
attribute, to a TRELLIS_FF marked for the I/O cell, and nextpnr moves it into
the IOLOGIC or SIOLOGIC (mode IREG_OREG), or stops with an error. The MISO
register is written as a falling-edge flop with that attribute, because an
OFS1P3DX on an inverted SCLK would put a LUT in the clock path. The packed
design shows the input register of spi_mosi on the rising edge and the
output register of spi_miso on the inverted clock (Pin and Bank Plan, Checks).

Every path between opposite SCLK edges must arrive within 17.8 ns of its
launching edge, including the setup time of the register that receives it.
That is the 18 ns high or low time less the 0.2 ns duty-cycle error assumed
for the primary clock network (Interface, SPI pin timing). nextpnr cannot
check this. It allows such a path half the 40 ns period of the LPF's SCLK
constraint, and it times every I/O cell register on the rising edge whatever
the cell's clock inversion, so the path from the shift logic into the MISO
register is reported as falling to rising. The paths are therefore measured
in the routed design with the edge that each register uses in the device
(``flow/sclk_edges.py``).

Chip select is not registered. It must take effect while SCLK is stopped,
and clk_dp has no use for it, because requests reach clk_dp by the toggle
handshake of Section 5.

Clock crossings
===============

Every crossing of the image is listed below, and each one is built in the
RTL. At release each one is bounded in the routed delays.

.. table:: Table 4. Clock crossings

   ============  =================  ========================  ==========  ==========================================================================================================
   From          To                 Signal                    Status      Method
   ============  =================  ========================  ==========  ==========================================================================================================
   clk_adc       clk_dp             ADC samples               built       asynchronous FIFO, 512 entries in one DP16KD, Gray pointers, two-flop synchronizers, slip flagged
   clk_dp        clk_sdram          capture samples, control  built       asynchronous FIFO of 512 x 36 in one DP16KD, one reset for both sides, request and acknowledge handshakes with held data for control and word access
   clk_sdram     clk_dp             replay samples, status    built       asynchronous FIFO of 512 x 36 in one DP16KD, one reset for both sides, handshakes with held data for status
   clk_sdram     clk_dp             SDRAM DQ pins             built       two flops per bit into the SDRAM_DQ board-check register, not coherent
   clk_dp        clk_link           decision, status words    built       queue of 32-byte slots in one DP16KD, Gray slot pointers through two flops, slots never reset
   spi_sclk      clk_dp             register request          built       toggle request through two flops, data held stable
   clk_dp        spi_sclk           read data, acknowledge    built       toggle acknowledge, data held stable for the one-byte turnaround
   clk_adc       clk_dp             divided ADC clock         built       one signal through two flops, edges timed in clk_dp (clock monitor)
   clk_adc       clk_dp             rst_adc                   built       two flops, read by the clock monitor as a fault indication
   clk_dp        clk_adc            clock-loss hold           built       asynchronous assertion of rst_adc, synchronous release
   clk_ref       all but spi_sclk   sampled reset pin         built       asynchronous assertion of each domain reset, synchronous release
   PLL A lock    clk_dp, clk_sdram  pll_a_locked              built       asynchronous assertion, synchronous release, LOCK routed within 12.5 ns (clk_dp) and 10 ns (clk_sdram)
   PLL B lock    clk_link           pll_b_locked              built       asynchronous assertion, synchronous release, LOCK routed within 13.33 ns
   spi_cs_n pin  spi_sclk           chip select               built       asynchronous reset of the shift logic and set of the MISO register (SPI unit), MISO enable
   clk_dp        spi_sclk           reset and drop flags      built       two flops in spi_sclk, settled before the status bits are shifted out
   PLL locks     clk_dp             lock status, PLL_LOSS     built       two flops and a previous-value flop per lock in the register unit, none of them reset by rst_dp (Section 2.3), LOCK routed within 12.5 ns
   clk_ref       clk_dp             rst_chip                  built       asynchronous clear of the SPI acknowledge and of PLL_LOSS, released without a synchronizer (Section 2.3)
   clk_ref       spi_sclk           rst_chip                  built       asynchronous clear of the request toggle and the open-transaction flag, released while spi_sclk is stopped because spi_cs_n is held high
   ============  =================  ========================  ==========  ==========================================================================================================

Each asynchronous FIFO is reset as one unit (Section 3). Multi-bit values
that cross by handshake are held stable from the request until the
acknowledge, so only the one-bit toggles are synchronized.

The routed delay of a crossing, from its source to each flop that it
reaches in the receiving clock and including that flop's setup time, must be
within one period of the receiving clock, so that a synchronizer never
samples a value that is still in flight. A falling-edge receiver in spi_sclk
has 18 ns, the shortest SCLK high or low time. nextpnr reports the delay
between each pair of clocks, and ``flow/crossings.py`` compares it with this
budget. nextpnr does not time the ports of a PLL, so the lock crossings are
measured in the routed design (``flow/lock_crossings.py``). Each LOCK output is
followed through the OR gate in front of each reset synchronizer and
straight into lock_meta in the register unit, to every flop that it reaches.
The check fails unless each lock reaches a flop in every clock that Table 4
lists for it and in no other clock. The clk_dp period also bounds the loss
latency of Section 2.3, which counts clk_dp cycles from the fall of LOCK.

Synchronizer outputs
--------------------

In the SDRAM replay unit the last flop of every single-bit synchronizer has
a single load, a further flop of the same clock (the ``_seen`` copy), and
only that copy drives logic. The placer can put the
synchronizer's last flop far from both its source and the loads, as it did
with the notice crossing's ``acknowledge_sync`` in place and route run 22
(a 3.26 ns hop followed by nine logic levels into the scheduler). After the
copy such a hop is a plain flop-to-flop route inside one clock, which has
more than 6 ns of slack even at that length, and the copy itself is placed
by its loads. The crossing's own budget is unchanged: the routed delay into
the first flop must stay within one period of the receiving clock
(``flow/crossings.py``), and the new paths are timed as synchronous.

Each copy delays the value by one cycle of the receiving clock. The changed
crossings and their added latency are listed below.

.. table:: Table 5. Synchronizer outputs with a local copy

   =========================  ==========  ============================  ========================================================
   Crossing                   Receiver    Copy                          Added latency
   =========================  ==========  ============================  ========================================================
   handshake request          target      ``request_seen``              one target cycle to ``pending``
   handshake acknowledge      source      ``acknowledge_seen``          one source cycle to ``done``, the request's fall and idle
   INIT_DONE                  clk_dp      ``init_seen``                 12.5 ns to SDRAM_STATUS and to the capture's link ready
   clk_dp link reset seen     clk_sdram   ``dp_seen``                   10 ns to the release of the clk_sdram hold
   =========================  ==========  ============================  ========================================================

The handshakes are four-phase: the request rises, the acknowledge rises, the
request falls and the acknowledge falls, and each edge is acted on only once
the other side has seen the previous one. The order of the edges does not
depend on the synchronizer depth, so the extra flop lengthens a transfer by
two source and two target cycles and changes nothing else. Between clk_dp
and clk_sdram that is 45 ns per transfer. A host word access must clear BUSY
within 6 us (Interface, Capture and replay registers), and with the copies
BUSY lasted 3.46 us at most in the top-level sdram-host run (out-of-context
record, SDRAM crossing copies and the weakest window's key test). A start, a
stop and a notice wait for their acknowledge with no time limit of their
own. The held request data is loaded only while the source is idle, which
now also needs ``acknowledge_seen`` low, so it is still stable from the
request's rise until the target has let the request fall.

The Gray pointers of ``acq_async_fifo``, three of whose instances are in
the SDRAM replay unit, still feed the full and valid tests and the levels
directly. A copy of each pointer was tried and is not used, because the
ADC input's unit testbench and two reset runs of the SDRAM replay unit
testbench (a clk_sdram reset and a clk_dp reset during replay) then failed.
Their logic depends on the pointer latency in a way that is not yet
described here.

The other crossings of Table 4 also keep a synchronizer whose last flop
feeds logic directly: the SPI request toggle and status bits, whose timing
is counted in SCLK and clk_dp edges in the Interface document's SPI
turnaround, the PLL lock bits in the register unit, the clock monitor's
divided clock and rst_adc, the ADC slip flag, and the link's clear, test
mode and Gray slot pointers. None of them was the latest path of its clock
in place and route run 22.

Clock-loss monitor
==================

The clock monitor (``acq_clock_monitor``) watches the ADC clock from clk_dp,
holds the ADC path when the clock fails and releases it once the clock has
been validated. The synthesizer relocks at each beam handover, so a lost ADC
clock must be flagged within 10 us, and every carrier must be reacquired
within 50 ms of the clock's return without host action.

Divider
-------

A 4-bit counter in clk_adc divides the ADC clock by 16. Its top bit is the
divided clock, 2.5 MHz with a transition every 8 ADC cycles (200 ns). The
counter has no reset other than configuration, so it keeps running while the
ADC domain is held after a fault. The divided clock crosses into clk_dp
through two flops, a third flop marks its transitions and rising edges, and
a free-running 12-bit clk_dp counter stamps each rising edge.

Checks
------

Both clocks are locked to the same reference, so a correct ADC clock gives
exact nominal counts, less the quantization of at most one clk_dp cycle in
each measured interval. The monitor runs the checks below in clk_dp.

.. table:: Table 6. Clock-monitor checks

   ================  ==========================================  ===============================  ===============================
   Check             Measure                                     Fault when                       Flagged
   ================  ==========================================  ===============================  ===============================
   Stopped clock     clk_dp cycles since the last transition     80 cycles (1.0 us)               at most 83 cycles (1.04 us)
                     of the divided clock                                                         after the last ADC edge
   Edge timing       clk_dp cycles spanned by the last 20        outside 638 to 642 (nominal      within 21 divided periods and
                     divided periods, at each rising edge        640)                             3 cycles of the error starting
   Long-term         clk_dp cycles in each window of 2,500       outside 79,995 to 80,005         at the window's last edge,
                     divided periods (1 ms)                      (nominal 80,000)                 within 2 ms of the error
   FIFO slip         a sample written to the full ADC FIFO       any                              within 4 cycles
   ADC path reset    rst_adc through two flops, while the        any                              within 4 cycles
                     monitor neither holds nor releases the
                     path
   ================  ==========================================  ===============================  ===============================

The stopped-clock limit of 80 cycles is five times the 16 cycles between
transitions of a correct clock. The synchronizer adds up to three cycles, so
the hold rises at most 83 cycles, 1.04 us, after the last ADC edge, inside
the specification's 1.1 us. Until the first transition after a clk_dp reset
the limit is 80,000 cycles (1 ms), so an ADC clock that starts late after
power-up is not a fault, while one that has not started 1 ms after the reset
is.

A clock in error by e spans 640 (1 + e) cycles over 20 divided periods,
measured to within one cycle, so every slow or fast error beyond 0.47 %
(3 / 640) is flagged and a correct clock (639 to 641) never is. An error of
0.5 % is flagged within 21 divided periods of its start plus the
synchronizer, 8.5 us at 0.5 % slow, inside the specification's 10 us. Spans
are checked at rising edges only, so a clock that stops is reported by the
stop check and flagged as stopped. Below the stop limit, 20 periods span at
most 3,200 cycles, so the 12-bit stamps never wrap.

A window lasts 80,000 clk_dp cycles for a correct clock. Its limit of plus or
minus 5 cycles accepts every clock within 50 ppm (4 cycles plus 1 of
quantization) and rejects every clock beyond 75 ppm (6 / 80,000). The
windows follow each other without a gap, and the cycle count saturates, so a
slow clock fails at the window's last edge instead of wrapping.

The read side of the ADC FIFO takes at most one sample every second clk_dp
cycle, 40 Msps, so the FIFO runs nearly empty. A clock fast by e fills its
512 entries in about 512 / (e x 40 MHz), 170 ms at 75 ppm, long after a
window has flagged it, and a slow clock never slips the FIFO. A slip
therefore means a phase jump or a burst of extra edges, and is a fault in
its own right. A clk_adc reset that the monitor did not cause is also
handled as a clock fault, because it leaves a gap in the samples.

Tolerated wander
----------------

Wander and jitter of the ADC clock against the reference never raise a fault
while the clock's phase, jitter included, moves by at most 25 ns (2 clk_dp
cycles) over any 20 divided periods (8 us) and by at most 50 ns (4 cycles)
over any 2,500 (1 ms). A sine wander of amplitude A and period P moves the
phase by at most 2A abs(sin(pi T / P)) over a time T. The top-level drift run
(A = 25 ns, P = 300 us, jitter of plus or minus 0.4 ns) therefore moves it by
at most 5.0 ns over 8 us and 44.1 ns over 1 ms, inside both limits.

Fault and release
-----------------

A check that fires while the ADC path runs flags a clock fault. In the same
cycle the monitor asserts adc_hold, which asserts rst_adc and holds both
sides of the ADC FIFO at once, so no sample is written and none is read
from the next cycle on. The flag sets STATUS.CLOCK_FAULT and
IRQ_STATUS.CLOCK_FAULT, and the next cycle queues a status word with the
causes, the epoch and F, the number of samples read in the epoch. The
divider and the monitor keep running.

fault_drain is pulsed to every carrier search 128 cycles after the flag. The
last sample of the epoch reaches the channelizers in the flag cycle, its
channel sample leaves at most 73 cycles later at any rate (measured with the
channelizer alone), and the search's sample schedule ends 25 cycles after
that, which leaves 30 cycles of margin.

Every indication of a check restarts validation. The window in progress is
dropped, the next rising edge of the divided clock opens a new one and the
span check rearms after 20 new periods. An indication while the path is held
flags no new fault, sends no word and raises no interrupt. Validation passes
when a whole window meets the long-term limits with no indication, 1.0 ms
after the returning clock's first divided edge, which comes within 0.4 us.
The hold is released in the first cycle in which validation has passed,
fault_drain has been sent and every carrier reports buffers_free, so every
decision word of the old epoch is queued before the new epoch's status
word. The ADC domain then leaves reset, the FIFO's read side follows, and
the next sample read is count 0 of a new epoch, which raises
IRQ_STATUS.EPOCH_START and queues the new-epoch status word.

Two status words can wait for the link queue. A third event in that time
sends no word, which needs the queue stalled for a whole validation.

Reacquisition
-------------

The slowest case is a carrier at 1.25 Msym/s with the longest frame. Its
reacquisition time from the clock's return is built up below.

.. table:: Table 7. Reacquisition at 1.25 Msym/s

   ===============================================================  ========  ==========
   Step                                                             Time      Cumulative
   ===============================================================  ========  ==========
   Validation: one 1 ms window and the release of the ADC domain    1.10 ms   1.10 ms
   (budget 0.1 ms for window start, reset release and FIFO fill)
   Wait for the first header received whole after the restart:      14.75 ms  15.85 ms
   header 1,024 symbols (0.82 ms) plus the longest frame 17,408
   symbols (13.93 ms)
   Decision, header end at the ADC pins to decision word at the     0.83 ms   16.68 ms
   link pins (the specification's 1 ms bound, planned 833 us)
   Second attempt, one frame later                                  13.93 ms  30.61 ms
   Third attempt, one frame later                                   13.93 ms  44.54 ms
   ===============================================================  ========  ==========

Three attempts end by 44.5 ms, 5.5 ms inside the 50 ms bound. The header term
counts the header's own 0.82 ms, because a header already under way at the
restart is incomplete in the new epoch. The SOF search's warm-up of 2,048
channel samples (0.82 ms) and the first AGC update after 1,024 samples
(0.41 ms) both end within that header time.
