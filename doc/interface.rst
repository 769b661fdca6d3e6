=========================================================
ehime-acq Four-Carrier Frame Acquisition: Interface
=========================================================

.. sectnum::

Design
======

The image has four external interfaces besides its clocks and reset. The ADC
delivers one complex 12-bit sample per 40 MHz clock over LVDS. The host reads
and writes 32-bit registers over SPI and watches an interrupt pin. The decoder
link carries decision words, status words and symbol packets as a byte stream
over LVDS with a frame strobe and a forwarded clock. An SDR SDRAM stores one
carrier's channel samples for replay.

Behind the ports the logic runs in five clock domains (clk_adc, clk_dp,
clk_sdram, clk_link and the SPI clock). Each domain has its own reset, and
Section 3 states what a reset of each domain alone does at the ports. Pin
numbers and banks are given in the Pin and Bank Plan, and the PLL settings and
reset sequencing in the Clock and Reset Plan.

Ports
=====

The top-level ports are listed in the table below. A differential port is
named by its P side, and its N side is the complementary pin of the same pair.
Every data input and output, and rst_n, passes through a register in its I/O
cell. The clock inputs and spi_cs_n act as clocks or asynchronous resets and
are not registered. Figures marked (A) are assumptions about the parts on the
board.

.. table:: Table 1. Top-level ports

   ==================  ====  ============  ========  =================================================
   Port                Dir   Standard      Width     Function
   ==================  ====  ============  ========  =================================================
   adc_clk             in    LVDS25        1 pair    ADC clock, 40 MHz, 100 ohm termination on chip
   adc_data[11:0]      in    LVDS25        12 pairs  ADC data, I and Q by double data rate (Section 7)
   link_clk            out   LVDS25        1 pair    forwarded link clock, 75 MHz
   link_data[7:0]      out   LVDS25        8 pairs   link byte (Section 6)
   link_fs             out   LVDS25        1 pair    link frame strobe
   ref_clk             in    LVCMOS33      1         25 MHz reference for both PLLs
   rst_n               in    LVCMOS33      1         chip reset, active low, sampled on ref_clk
   spi_sclk            in    LVCMOS33      1         SPI clock from the host, up to 25 MHz
   spi_cs_n            in    LVCMOS33      1         SPI chip select, active low
   spi_mosi            in    LVCMOS33      1         SPI data from the host
   spi_miso            out   LVCMOS33      1         SPI data to the host, high impedance while
                                                     spi_cs_n is high
   irq_n               out   LVCMOS33      1         interrupt, active low, level, push-pull
   sdram_clk           out   LVCMOS33      1         SDRAM clock, 100 MHz
   sdram_cke           out   LVCMOS33      1         SDRAM clock enable
   sdram_cs_n          out   LVCMOS33      1         SDRAM chip select
   sdram_ras_n         out   LVCMOS33      1         SDRAM row address strobe
   sdram_cas_n         out   LVCMOS33      1         SDRAM column address strobe
   sdram_we_n          out   LVCMOS33      1         SDRAM write enable
   sdram_ba[1:0]       out   LVCMOS33      2         SDRAM bank address
   sdram_a[12:0]       out   LVCMOS33      13        SDRAM row and column address
   sdram_dqm[1:0]      out   LVCMOS33      2         SDRAM byte masks
   sdram_dq[15:0]      io    LVCMOS33      16        SDRAM data
   ==================  ====  ============  ========  =================================================

The SDRAM ports number 39 pins. The device is a 256 Mbit, 16-bit SDR SDRAM
with 4 banks of 8,192 rows and 512 columns, used at 100 MHz.

Clocks and Resets
=================

Clock domains
-------------

The following table gives the domain behind each interface.

.. table:: Table 2. Clock domains seen at the ports

   ==========  ==========  ============================  =========================
   Domain      Frequency   Source                        Ports
   ==========  ==========  ============================  =========================
   clk_adc     40 MHz      adc_clk                       adc_data
   clk_dp      80 MHz      PLL A from ref_clk            none (registers, irq_n)
   clk_sdram   100 MHz     PLL A from ref_clk            sdram_*
   clk_link    75 MHz      PLL B from ref_clk            link_*
   SPI         <= 25 MHz   spi_sclk                      spi_miso, spi_mosi
   ==========  ==========  ============================  =========================

The registers and irq_n belong to clk_dp. The SPI shift logic exchanges each
request with clk_dp through a toggle handshake (Section 4.4).

Reset pin
---------

A low level on rst_n resets every domain, the SPI handshake state and the
register file. The pin is sampled by an input register on the rising edge of
ref_clk, so these resets follow it up to one reference period (40 ns) later,
and only while ref_clk runs. rst_n must stay low for at least 80 ns, two
reference periods, so that at least one reference edge samples it low. Each
domain reset is asserted while the sampled level is low and released
synchronously to its own clock after that clock is running, in the order given
by the Clock and Reset Plan. The host must keep spi_cs_n high while rst_n is
low and for 40 ns after it rises, until the sampled level has released the SPI
handshake state. A transaction made while rst_n is low returns a status byte
with bit 0 set and has no other effect, and it is not reported as dropped.

Reset of one domain
-------------------

A domain can also be reset alone. A loss of lock of PLL A resets clk_dp and
clk_sdram, a loss of lock of PLL B resets clk_link, and a clock fault holds the
ADC path in reset. The SPI shift logic is reset whenever spi_cs_n is high. No
port accepts a transfer while the logic behind it is in reset. The table below
gives what each reset does at the ports.

.. table:: Table 3. Reset of one domain alone

   ==========  ==================================================================
   Domain      Effect at the ports
   ==========  ==================================================================
   clk_dp      Every register except PLL_LOSS returns to its default, so every
               carrier is disabled and irq_n is released. The sample count and the epoch
               return to 0 and the ADC FIFO is cleared on both sides. An SPI
               request that finds clk_dp in reset is dropped and reported, and a
               request pending when clk_dp leaves reset is discarded and
               reported. On the link, the packet in progress, or one that starts
               within 3 clk_link cycles of the reset, is completed, the words
               and symbol packets still queued are discarded and the link then
               idles.
   clk_link    link_data goes to 0xFF with link_fs high from the first clk_link
               edge after the reset is asserted, the abort marker, which can
               cut a packet short. Decision and status
               words wait in their queue and symbol packets in their buffers.
               A symbol packet that completes while seven packets of its
               carrier wait is dropped whole and counted in LINK_DROPS. After
               the release the link waits 4 cycles, then sends the waiting
               words first and then the symbol packets, each carrier's cut
               packet again from its first byte ahead of that carrier's later
               packets.
   clk_adc     No ADC sample is written to the ADC FIFO and the FIFO is cleared
               on both sides. The ADC path is reset alone only by the clock
               monitor after a clock fault, and its release starts a new epoch
               whose sample count begins at 0 (Section 7).
   SPI         The shift logic is reset while spi_cs_n is high, so every
               transaction starts at its first bit. A transaction that ends
               before its format is complete is dropped and reported.
   ==========  ==================================================================

Host Interface
==============

Transactions
------------

The host interface is an SPI slave in mode 0 (SCLK idles low, both sides
sample on the rising edge and change on the falling edge), most significant
bit first. Each transaction reaches one 32-bit register at a 15-bit word
address. Bit 7 of the first byte selects a read (1) or a write (0).

MOSI is sampled by the input register of its I/O cell on the rising SCLK edge,
and the shift logic takes each bit on the falling edge that follows. SCLK
edges are numbered from 1 in each transaction, so MOSI bit n (from 0) is
sampled at rising edge n + 1 and taken at falling edge n + 1. MISO bit n
leaves the output register of its I/O cell at falling edge n, or when spi_cs_n
falls for bit 0, and the host samples it at rising edge n + 1. A bit counts
only when its falling edge has come, so SCLK must be low again before spi_cs_n
rises, as mode 0 requires.

.. table:: Table 4. Transaction format

   ======  ================  ==================  ===============================
   Byte    MOSI, write       MOSI, read          MISO
   ======  ================  ==================  ===============================
   0       0, address[14:8]  1, address[14:8]    status byte
   1       address[7:0]      address[7:0]        0x00
   2       data[31:24]       don't care          0x00 (read turnaround)
   3       data[23:16]       don't care          write 0x00, read data[31:24]
   4       data[15:8]        don't care          write 0x00, read data[23:16]
   5       data[7:0]         don't care          write 0x00, read data[15:8]
   6                         don't care          read data[7:0]
   ======  ================  ==================  ===============================

A write is 6 bytes long and a read 7 bytes. Bytes past the format are ignored
and return 0x00 on MISO. A write takes effect after falling edge 48, which
follows its last data bit. A read takes its value when its address byte is
complete at falling edge 16, and has its side effect (the COUNT latch of
Section 5.3) at that time even if the transaction is then cut short.

Status byte
-----------

The status byte is returned during byte 0 of every transaction. Its upper
nibble is a constant marker for checking the wiring.

.. table:: Table 5. Status byte

   ======  ======================  =================================================
   Bit     Name                    Meaning
   ======  ======================  =================================================
   7:4     MARKER                  always 0xA
   3       IRQ_PENDING             a bit of IRQ_STATUS is set, enabled or not
   2       CLOCK_FAULT             STATUS.CLOCK_FAULT
   1       DROPPED                 the previous transaction was dropped
   0       DP_RESET                clk_dp is in reset
   ======  ======================  =================================================

Bits 3, 2 and 0 are sampled at the first falling SCLK edge of the transaction,
and bit 7 is driven from the falling edge of spi_cs_n. The previous
transaction is the last one with at least one falling SCLK edge. It counts as
dropped when it ended before its format was complete, when its request was not
executed because clk_dp was in reset or left reset with the request pending,
or when it was a read whose data came too late (Section 4.3).

Timing
------

The following figures are required of the host. They keep the acknowledge of
each request ahead of the point where the SPI logic samples it.

.. table:: Table 6. Host timing

   ==========================================================  ========  ========
   Parameter                                                   Min       Max
   ==========================================================  ========  ========
   SCLK frequency                                                        25 MHz
   SCLK high and low time                                      18 ns
   spi_cs_n low to first rising SCLK edge                      20 ns
   Last falling SCLK edge to spi_cs_n high                     10 ns
   Falling SCLK edge to spi_cs_n low                           10 ns
   spi_cs_n high time                                          40 ns
   Last falling SCLK edge to first falling edge of the next
   transaction                                                 120 ns
   ==========================================================  ========  ========

The limit from a falling SCLK edge to spi_cs_n low also applies to SCLK pulses
sent to other devices, because the shift logic leaves reset when spi_cs_n
falls and a falling edge at that moment could be taken as the first edge of
the transaction.

A read request is issued at falling edge 16, after the last address bit, and
bit 31 of its data is loaded into the MISO output register at falling edge 24,
one byte later, for the host to sample at rising edge 25. The acknowledge of
the request passes two flops clocked on the falling SCLK edge, so it must
arrive by falling edge 22. The request leaves half an SCLK period after the
last address bit is sampled, but the acknowledge is sampled on falling edges
too, so the budget is six whole SCLK periods whatever the duty cycle, 240 ns
at 25 MHz or 19.2 clk_dp cycles. The clk_dp side needs at most 5 cycles
(62.5 ns): up to one cycle until the first synchronizer flop samples the request,
one for the second flop, one to capture the request and issue it, one for the
register read, and one to load the read data and toggle the acknowledge. This
leaves 14.2 cycles (177 ns) for the routed delay of the crossing. If the
acknowledge is late, the read returns 0x00000000 and is reported as dropped in
the next status byte.

The same 5 cycles set the gap between transactions in Table 6. A write is
issued at falling edge 48 and acknowledged at most 62.5 ns later, and the next
transaction samples the acknowledge at its first falling edge. A shorter gap
can make a write that was executed appear dropped, but never the reverse.

Requests and clk_dp
-------------------

Each complete request is passed to clk_dp with a toggle and is acknowledged
with a toggle back. The request's address and data are held stable in the SPI
domain until the next request. While clk_dp is in reset it follows the request
toggle without executing, so a request that arrives during the reset, or is
pending when the reset ends, is discarded, is never acknowledged, and is
reported by the next status byte. A request executed in the last cycle before
a clk_dp reset is acknowledged, and its effect is then cleared by the reset.
Two transactions are executed in the order in which they end.

SPI pin timing
--------------

MOSI is sampled by the input register of its I/O cell on the rising SCLK edge
and MISO leaves the output register of its I/O cell on the falling edge. Both
registers are clocked by SCLK from the PCLK pin A12 through one primary clock
buffer (DCCA), with no delay cell. The SCLK insertion delay therefore moves
the MOSI sampling point and the MISO launch later by the same amount. A bit
has at least the SCLK low time of Table 6 from the falling edge that launches
it to the rising edge that samples it, and the high time from that rising
edge to the next falling edge.

The figures of the host and the board are assumptions of this design. The
I/O register and buffer figures come from the Project Trellis timing database
for speed grade 8, whose three corners give the ranges shown. The routing
figures are those of nextpnr-ecp5 0.11.1 for the I/O ring routed alone.
nextpnr gives the primary clock network no delay and the database holds no
figure for it, so its delay from the DCCA to an I/O cell is taken as 0.5 to
3.0 ns, its duty-cycle error as 0.2 ns and its skew between the I/O cells of
one bank as 0.3 ns. These are typical figures for a primary clock network of
this class of device, not figures of the data sheet, and are marked part
class. The same sources apply to the link and ADC budgets (Sections 6.7 and
7.1). The budget is given in the following table.

.. table:: Table 7. SPI pin budget at 25 MHz (ns)

   ============================================================  ==========  =========  ==========  =========  ==============
   Term                                                          MOSI setup  MOSI hold  MISO setup  MISO hold  Source
   ============================================================  ==========  =========  ==========  =========  ==============
   SCLK low or high time                                              18.00      18.00       18.00      18.00  Table 6
   Host MOSI output after the falling edge, 10 max, 0 min            -10.00       0.00                         (A) host
   Host MISO setup and hold                                                                  -5.00      -5.00  (A) host
   Board, SCLK to MOSI mismatch 0.2, each trace 0.3 to 1.0            -0.20      -0.20       -2.00      +0.60  (A) board
   LVCMOS33 input buffers, 0.921 to 0.970                             -0.05      -0.05       -0.97      +0.92  Trellis
   Routing, SCLK pad to DCCA 0.25, register 0.05 in, 0.10 out         +0.20      -0.20       -0.35      +0.35  nextpnr
   Primary clock network, 0.5 to 3.0                                  +0.50      -3.00       -3.00      +0.50  (A) part class
   Input register setup and hold, output register clock to out        -0.32      -0.26       -1.02      +1.02  Trellis
   LVCMOS33 output buffer, 1.819 to 2.193                                                    -2.19      +1.82  Trellis
   Default slew into the host's load, 0 to 1.0                                               -1.00       0.00  (A) board
   Margin                                                              8.13      14.29        2.47      18.21
   ============================================================  ==========  =========  ==========  =========  ==============

MISO setup at the host has the smallest margin. It gains 2 ns at a 50 %
SCLK duty cycle, and stays positive for a primary clock delay up to 5.4 ns.
The first bit of a transaction leaves no register. It is driven when spi_cs_n
enables the MISO buffer, through the chip select input buffer (0.97 ns),
0.84 ns of fabric routing in the I/O ring routed alone, and the buffer's
output enable (2.54 ns, Trellis). With the board and host figures above it
meets the host's setup with 7.65 ns to spare at the 20 ns from spi_cs_n low
to the first rising edge that Table 6 requires. The routing of the full image
can lengthen the fabric path. The handshake with clk_dp behind these pins is
budgeted in Section 4.3.

The I/O check of the Pin and Bank Plan fails when either register is not
clocked from A12 through one primary clock buffer or uses a delay cell, and
when the MISO buffer is not enabled by the spi_cs_n pad directly.

Registers
=========

Register map
------------

All registers are 32 bits. Addresses not listed read as 0 and ignore writes,
and so do the bits not listed. Writes to read-only registers are ignored.
Defaults apply after every clk_dp reset and come from the design's parameter
package. PLL_LOSS is the one exception. It is cleared by the chip reset
(rst_n) and by the host, and keeps its value through a clk_dp reset. The
global registers are listed first.

.. table:: Table 8. Global registers

   =======  ==============  ======  ===========  ============================================
   Address  Name            Access  Default      Contents
   =======  ==============  ======  ===========  ============================================
   0x000    ID              RO      0x45414351   ASCII "EACQ"
   0x001    VERSION         RO      0x00010003   [31:16] major, [15:0] minor
   0x002    CONTROL         RW      0x00000000   [0] LINK_TEST, [1] IRQ_ENABLE
   0x003    STATUS          RO                   see Table 10
   0x004    IRQ_STATUS      W1C     0x00000000   see Table 11
   0x005    EPOCH           RO      0x00000000   [7:0] current epoch
   0x006    COUNT_LO        RO      0x00000000   [31:0] sample count, latches COUNT_HI
   0x007    COUNT_HI        RO      0x00000000   [15:0] sample count [47:32], as latched
   0x008    PLL_LOSS        W1C     0x00000000   [0] PLL_A, [1] PLL_B, see Section 5.5.
                                                 Not changed by a clk_dp reset
   0x010    NUM_CODEWORDS   RW      35           [5:0] code words tested, 32 to 36
   0x011    DUMP_LOG2       RW      7            [3:0] log2 of the dump length, 3 to 10
   0x012    BIN_SPACING     RW      4096         [23:0] bin spacing, turns x 2^24 per symbol
   0x013    HDR_THRESHOLD   RW      22000        [15:0] header decision threshold
   0x014    DECISIONS       RO      0            windows decided in time, all carriers
   0x015    LATE_DECISIONS  RO      0            decisions discarded as late, all carriers
   0x016    LINK_DROPS      RO      0            symbol packets dropped by the link
   0x100    SDRAM_DQ        RO                   [15:0] SDRAM DQ pins as sampled, for board checks
   =======  ==============  ======  ===========  ============================================

Each carrier c (0 to 3) has a block of registers at 0x020 + 0x10 x c, listed
below by offset.

.. table:: Table 9. Carrier registers, offset from 0x020 + 0x10 x c

   ======  ==============  ======  ===========  ============================================
   Offset  Name            Access  Default      Contents
   ======  ==============  ======  ===========  ============================================
   0x0     CTRL            RW      0x00000000   [0] ENABLE, [2:1] RATE (0, 1, 2 = 5, 2.5,
                                                1.25 Msym/s)
   0x1     FTW             RW      0x00000000   [31:0] NCO frequency word
   0x2     AGC             RW      0x10001000   [15:0] AGC target, [31:16] initial gain
   0x3     SOF_THRESHOLD   RW      1000         [15:0] SOF threshold eta on the scale
                                                M x 2^20 / A^2. One unit moves the
                                                threshold by A^2 / 2^20 (16 at A =
                                                4,096), see Specification, Threshold
                                                and peak
   0x4     CANDIDATES      RO      0            SOF candidates found
   0x5     DROPS           RO      0            candidates dropped
   0x6     MERGES          RO      0            candidates merged into a window
   0x7     OVERLAPS        RO      0            overlap rejections and cancellations
   0x8     LOCKS           RO      0            windows locked
   0x9     REJECTS         RO      0            windows decided without lock
   0xA     LATE            RO      0            decisions discarded as late
   0xB     LOCKS_IGNORED   RO      0            locks discarded by the symbol path, see
                                                Specification, Locks
   ======  ==============  ======  ===========  ============================================

Counters count the events that the specification's candidate, buffer and
decision rules name. They are cleared only by a clk_dp reset and wrap modulo
2^32. A carrier's LOCKS and REJECTS add up to its share of DECISIONS, and the
LATE counters add up to LATE_DECISIONS. A window whose buffer is released
counts once, in LOCKS or REJECTS if its decision was made before the release
and in LATE if it was not. A late decision sends no decision word. The
specification's buffer release rules give the cycle that separates the two.

Status and interrupt registers
------------------------------

STATUS shows levels that are present now. Its bits are listed below.

.. table:: Table 10. STATUS

   ======  ==============  ==============================================================
   Bit     Name            Meaning
   ======  ==============  ==============================================================
   0       CLOCK_FAULT     an ADC clock fault is flagged and the ADC path is held in reset,
                           until the release after validation
   1       SLIP            the ADC FIFO lost a sample in the current epoch
   2       LINK_RESET      clk_link is in reset
   3       LINK_TEST       the link is sending the test counter
   4       PLL_A_LOCKED    PLL A is locked
   5       PLL_B_LOCKED    PLL B is locked
   ======  ==============  ==============================================================

IRQ_STATUS holds events. A bit is set by its event and cleared by writing 1 to
it, and writing 0 leaves it unchanged. The bits are listed below.

.. table:: Table 11. IRQ_STATUS

   ======  ==============  ==============================================================
   Bit     Name            Set when
   ======  ==============  ==============================================================
   0       CLOCK_FAULT     a clock fault is flagged, once per fault
   1       EPOCH_START     an epoch starts, after a clk_dp reset or after the release from
                           a clock fault
   2       LATE_DECISION   LATE_DECISIONS increments
   3       LINK_DROP       LINK_DROPS increments
   4       PLL_A_LOSS      a fall of LOCK of PLL A is recorded in PLL_LOSS.PLL_A, also while
                           that bit is already 1, or a clk_dp reset ends while it is 1
   5       PLL_B_LOSS      a fall of LOCK of PLL B is recorded in PLL_LOSS.PLL_B, also while
                           that bit is already 1, or a clk_dp reset ends while it is 1
   ======  ==============  ==============================================================

irq_n is driven low while CONTROL.IRQ_ENABLE is 1 and any bit of IRQ_STATUS is
set. It changes 2 clk_dp cycles after the event or the write that changes
IRQ_STATUS, plus the delay of its output register.

Sample count
------------

COUNT is the number of ADC samples of the current epoch read from the ADC FIFO
so far, which is also the count of the next sample. A read of COUNT_LO returns
bits [31:0] and copies bits [47:32] of the same value into COUNT_HI, so
reading COUNT_LO and then COUNT_HI gives one consistent 48-bit value. A read
of COUNT_HI without a previous read of COUNT_LO returns the value latched by
the last COUNT_LO read (0 after a clk_dp reset).

Write rules
-----------

A write to a field with a limited range is clipped to the range: a value above
the maximum is stored as the maximum and a value below the minimum as the
minimum (NUM_CODEWORDS 40 is stored as 36, DUMP_LOG2 0 as 3, RATE 3 as 2).
The whole 32-bit value written is compared with the range (0x41 written to
NUM_CODEWORDS is stored as 36). Reads return the stored value. The table
below gives the outcome wherever a write can meet the logic that uses the
register, or another request.

.. table:: Table 12. Outcome of concurrent requests

   ==========================================  ==========================================================
   Case                                        Outcome
   ==========================================  ==========================================================
   CTRL written while ENABLE is 1              ENABLE takes the written value and RATE keeps its value.
                                               RATE can change only while ENABLE is 0 before the write,
                                               so a new rate is set by clearing ENABLE and then writing
                                               ENABLE and RATE together.
   CTRL.ENABLE cleared                         the carrier's filters, AGC and search are cleared at once,
                                               and windows still filling are dropped. Complete windows
                                               already queued are still decided, count in LOCKS or
                                               REJECTS and send their decision words, and their buffers
                                               are freed with no prediction and no lock for the symbol
                                               path, except that a decision made after the carrier is
                                               enabled again passes its lock, which the symbol path
                                               discards and counts in LOCKS_IGNORED
   FTW written while the carrier runs          the NCO adds the new word from the first ADC sample
                                               presented after the register changes
   AGC written while the carrier runs          the target is read at the end of each AGC block, so it sets
                                               the gain computed from the block in which the write lands.
                                               The initial gain applies at the next enable
   SOF_THRESHOLD written while running         applies to each channel sample whose threshold is formed
                                               after the register changes. The threshold is formed 10
                                               clk_dp cycles after the sample enters the search, so a
                                               sample that entered up to 10 cycles before the change can
                                               take the new value
   Header test registers written while         a window uses the values present when its first job is
   windows are queued                          scheduled, for all its jobs and its decision
   Counter read while it increments            the value before or after the increment, never a mix
   Decision made as its buffer is released     a decision committed before the cycle of the release is
                                               applied with the span of its own code word, sends its
                                               decision word if it locks and counts in LOCKS or REJECTS.
                                               One due in the release cycle or later is discarded,
                                               sends no word and counts in LATE and LATE_DECISIONS
   COUNT_HI read without COUNT_LO              the value latched by the last COUNT_LO read
   IRQ_STATUS bit cleared as its event occurs  the bit stays set, so no event is lost
   PLL_LOSS bit cleared as a new loss of its   the bit stays set, so the new loss is kept, and its
   PLL is recorded                             IRQ_STATUS bit is set one cycle later
   PLL loses lock again while its PLL_LOSS     the bit stays set and its IRQ_STATUS bit is set again one
   bit is still set                            cycle later, also when the host has cleared it meanwhile
   PLL_LOSS bit cleared while its PLL is       the bit clears and stays clear until the next fall of LOCK,
   still unlocked                              and STATUS gives the level
   PLL A loses lock                            clk_dp is reset. PLL_LOSS.PLL_A is set during the reset and
                                               kept, and IRQ_STATUS.PLL_A_LOSS reads 1 from the second
                                               cycle after it
   PLL B loses lock during a clk_dp reset      PLL_LOSS.PLL_B is set during the reset, and
                                               IRQ_STATUS.PLL_B_LOSS reads 1 from the second cycle after it
   Either PLL loses lock while rst_n is low    not recorded, PLL_LOSS is held at 0 by the chip reset
   Read during a loss of lock of PLL A         dropped and reported in the next status byte
   Read of STATUS or PLL_LOSS during a loss    STATUS shows PLL_B_LOCKED 0 and LINK_RESET 1, and PLL_LOSS
   of lock of PLL B                            shows PLL_B once 4 cycles have passed since LOCK fell
   Both PLLs lose lock together                both PLL_LOSS bits are set
   CONTROL.LINK_TEST changed                   takes effect at the next packet boundary of the link
   Two transactions back to back               executed in order, each complete before the next starts
   Request during a clk_dp reset               dropped and reported in the next status byte
   ==========================================  ==========================================================

PLL lock
--------

The LOCK output of each PLL is synchronized into clk_dp by two flops and shown
as STATUS.PLL_A_LOCKED and STATUS.PLL_B_LOCKED. Each fall of a synchronized
lock sets its bit of PLL_LOSS. The bit stays set until the host writes 1 to
it or rst_n is asserted, and writing 0 leaves it unchanged. A PLL_LOSS bit is
set at most 4 clk_dp cycles after LOCK falls, and a lock loss shorter than
two clk_dp cycles can be missed.

A loss of lock of PLL A resets clk_dp (Section 3.3), so no request is
executed during it, and a read made then is dropped and reported in the next
status byte. PLL_LOSS.PLL_A is set while clk_dp is held in reset and survives
that reset. STATUS.PLL_A_LOCKED therefore reads 1 in every executed read, and
the loss is seen afterwards in PLL_LOSS.PLL_A and in IRQ_STATUS.PLL_A_LOSS,
which reads 1 from the second clk_dp cycle after the reset ends. Because the
reset also clears CONTROL.IRQ_ENABLE, irq_n stays high until the host enables
the interrupt again. The status byte shows the pending bit in IRQ_PENDING.

A loss of lock of PLL B resets clk_link only. During the loss STATUS shows
PLL_B_LOCKED at 0 and LINK_RESET at 1, and PLL_LOSS.PLL_B and
IRQ_STATUS.PLL_B_LOSS are set, the latter one cycle after the former.

A rise of LOCK sets nothing. A fall of LOCK while rst_n is low is not
recorded, and neither is the initial lock after configuration or after the
chip reset.

Decoder Link
============

Signalling
----------

The link sends one byte per clk_link cycle on link_data[7:0] with the frame
strobe link_fs, single data rate at 75 MHz. link_data and link_fs change at
the falling edge of link_clk, so the receiver samples them at its rising
edge. link_fs is high on the first byte of each packet. Between packets
link_data is 0x00 and link_fs is low. Multi-byte fields are big-endian.

Packets
-------

Three packet types are sent. Decision and status words end with a CRC-8 with
polynomial 0x07, initial value 0x00, most significant bit first, no
reflection and no final inversion (the check value of the ASCII string
"123456789" is 0xF4). The decision word is the 32-byte word of the
specification's Link section, type 0xD0 + carrier, with its CRC over bytes 0
to 30. The status word reports clock events and is defined below.

.. table:: Table 13. Status word (16 bytes)

   ======  =============================================================
   Byte    Field
   ======  =============================================================
   0       0xE0
   1       flags: [0] clock fault flagged, [1] clock stopped, [2] edge
           timing or 1 ms window out of range, [3] ADC FIFO slip, [4] new
           epoch started
   2       epoch that the count belongs to
   3-8     sample count at the event: samples read in the epoch when
           the fault is flagged, 0 for a new epoch
   9-13    0x00
   14      status word sequence number, modulo 256
   15      CRC-8 over bytes 0 to 14
   ======  =============================================================

A fault word is queued one clk_dp cycle after the fault is flagged, and a
fault flagged by two checks in the same cycle sets both flags. A clk_adc
reset that the clock monitor did not cause is reported as a fault with flag
[0] alone. A new-epoch word follows every live decision word of the
previous epoch. Decision words of replayed samples carry their entry's epoch
and can follow it. Two status words can wait for the queue, and a third
event in that time sends no word, although its STATUS and IRQ_STATUS bits
are set.

A symbol packet carries 64 consecutive derotated symbols of one carrier, and
the carrier's packets follow its symbol grid without gaps. The count is that
of the packet's first symbol. A symbol packet has no CRC. The link packs
symbol packets as the specification's Symbol output section states.

.. table:: Table 14. Symbol packet (200 bytes)

   ==========  =========================================================
   Byte        Field
   ==========  =========================================================
   0           0xA0 + carrier
   1           epoch
   2-7         sample count of the first symbol of the packet
   8 + 3s      symbol s: I[11:4]
   9 + 3s      {I[3:0], Q[11:8]}
   10 + 3s     Q[7:0]
   ==========  =========================================================

Order and priority
------------------

Decision and status words share one queue of 16 words in clk_dp, and leave in
the order in which they enter it (a status word enters first when both are
offered in the same cycle). Each carrier has a buffer of 8 slots of 256 bytes
in one block RAM. A packet is written into its slot symbol by symbol as the
derotator presents it and enters the buffer with its last symbol, so the
buffer holds seven complete packets and the one being filled. A partial
packet is discarded, and not counted, when its carrier is disabled, at an
epoch start and at a clk_dp reset.

At each packet boundary a queued word is sent before any symbol packet, and
otherwise the carriers' packets are sent in turn, starting from the carrier
after the one sent last. The choice is registered, so a word that reaches
clk_link in the last two cycles before a boundary waits for the next one. A
decision word leaves as soon as it is made, and its place among the symbol
packets is free. When the queue is full, later decision words wait in the
header test.

Load and gaps
-------------

Packets leave back to back while another packet waits, with no idle byte
between them. An idle link sends the first byte of a packet nine clk_link
cycles after the packet's last byte is written in clk_dp. Two are for the
pointer synchronizer, two for the request and the registered choice, one to
start the packet, and four for the block RAM, its output register, the source
select and the output register.
Four carriers at 5 Msym/s load the link with 62.5 MB/s of symbol packets,
83.3 % of its 75 MB/s, and decision and status words add about 0.125 MB/s.

A carrier at 5 Msym/s completes a packet every 12.8 us, and the link sends
four packets in 10.7 us, so each carrier's buffer holds at most a few
packets. In the unit testbench, four carriers at 5 Msym/s with a burst of 16
decision words every 100 us kept the link busy 90.0 % of the time over 2 ms,
859 of 962 packets followed the previous one without a gap, and no carrier
had more than 2 packets waiting. Seven waiting packets hold 89.6 us of
symbols at 5 Msym/s, and a burst of 24 decision words takes 10.2 us.

Test mode
---------

While CONTROL.LINK_TEST is 1 the link carries a byte counter in place of
packets. The counter starts at 0x00 at a packet boundary, increments every
clk_link cycle, and link_fs is high whenever it is 0x00. When LINK_TEST is
cleared, the counter stops after a byte 0xFF and packets resume. The far end
counts every byte that differs from the expected value. Queued words wait
while the counter runs. Symbol packets wait in their buffers, and a packet
that completes while seven of its carrier wait is dropped and counted in
LINK_DROPS.

Link resets
-----------

A clk_link reset can cut a packet short, and the link restarts after it on a
packet boundary. While clk_link is in reset the link shows the abort marker,
link_fs high with link_data 0xFF, which is never a packet type. The far end
discards a packet in progress when link_fs rises inside it, and a packet whose
CRC fails. The queue and the buffers keep their packets through the reset.
After the release the link waits 4 cycles and then serves its sources in the
usual order, words first, so waiting words can leave before a symbol packet
that the reset cut. A cut packet is sent again from its first byte, ahead of
every later packet of its carrier. A packet
is retired three clk_link cycles after its last byte has left the packer,
once that byte has been at the pin for a whole cycle, and a reset before then
sends the packet twice. A repeated word carries the same sequence number and
a repeated symbol packet the same count, so the receiver discards a decision
word whose sequence number equals the last one it accepted for the carrier,
and a symbol packet whose count is not above the last one it accepted for the
carrier in the same epoch.

A symbol packet that completes while seven packets of its carrier wait is
dropped whole and counted in LINK_DROPS, which raises IRQ_STATUS.LINK_DROP.
The buffers fill only while the link is held in reset or on the test
counter, for longer than 89.6 us at 5 Msym/s, and a packet can still be
dropped within one packet time after either ends, until the link has sent
one packet of that carrier. The link then drains the backlog with the
16.7 % of its rate that the nominal load leaves free.

A clk_dp reset never cuts a packet short. It empties the queue and the
buffers by a handshake with clk_link once the packet in progress has been
retired, and no packet completes into a buffer until the handshake has
ended. Sequence numbers restart at 0 after a clk_dp reset, and a status word
with flag [4] (new epoch) precedes the first decision word and the first
symbol packet of every epoch, so the receiver forgets the last sequence
number and count it accepted when it sees that flag.

Link timing
-----------

Data, frame strobe and the forwarded clock leave ten ODDRX1F cells of bank 3,
all clocked by one clk_link net on its rising edge, with no delay cell. Data
and strobe change at the start of each bit and link_clk rises half a bit
later, so the receiver has half a bit, 6.67 ns, of setup and of hold at the
FPGA pins, less the skews between the ten outputs. The clock-to-output delay
of the cells and the clk_link insertion delay are common to all ten outputs
and cancel, and the phase of PLL B does not enter. The receiver and board
figures are assumptions of this design, and the FPGA figures have the sources
given in Section 4.5. The budget is given in the following table.

.. table:: Table 15. Link budget at 75 MHz (ns)

   ==================================================================  ======  ======  ==============
   Term                                                                 Setup    Hold  Source
   ==================================================================  ======  ======  ==============
   Half bit                                                              6.67    6.67  clk_link
   Duty-cycle error of clk_link at the I/O cells                        -0.20   -0.20  (A) part class
   Clock skew between the I/O cells of bank 3                           -0.30   -0.30  (A) part class
   Spread of ODDRX1F 0.739 to 0.743 and LVDS buffer 0.957 to 0.959      -0.01   -0.01  Trellis
   Board mismatch, link_clk pair to each data pair                      -0.15   -0.15  (A) board
   Receiver setup and hold                                              -2.00   -2.00  (A) receiver
   Margin                                                                4.01    4.01
   ==================================================================  ======  ======  ==============

Setup and hold have the same margin because the rising edge sits in the
middle of the bit. A duty-cycle error moves that edge, taking from one side
what it gives to the other, and the table counts it against both. With the
other figures unchanged, the link works with a receiver that needs up to
6.0 ns of setup and of hold.

The I/O check of the Pin and Bank Plan fails when a link output uses a delay
cell, an inverted clock or a second clock net, when link_clk is not driven
with D0 = 0 and D1 = 1, and when a data or strobe cell has different D0 and
D1.

ADC Input
=========

The ADC presents one complex sample per adc_clk cycle in two's complement
(A). I[11:0] is valid at the rising edge of adc_clk and Q[11:0] at the falling
edge that follows, and the pair forms one sample (A). Each sample is
written into the ADC FIFO in clk_adc, and clk_dp reads one sample at a time,
at most every second cycle. The sample count numbers the samples read in the
epoch from 0.

After the ADC path leaves reset, sample 0 is the first sample written. At the
ADC FIFO, that is the sample presented to it at the third rising edge of
clk_adc after the edge that releases the clk_adc reset, when that reset is the
last of the ADC path's resets to be released. When the clk_dp reset or the
clock monitor's hold is released last, the release crosses into clk_adc
asynchronously, and sample 0 can fall one edge later. The I/O cells add a
fixed capture delay given in the Clock and Reset Plan. Every release of the
ADC path other than the first after a clk_dp reset starts a new epoch.

If the ADC FIFO is full when a sample is written, the sample is lost, and the
slip sets STATUS.SLIP and is handled as a clock fault. The FIFO holds 512
samples.

ADC timing
----------

Each data pair is captured by an IDDRX1F in its I/O cell, with no delay cell,
clocked by adc_clk from the PCLK pin H3 through one primary clock buffer. The
ADC is assumed to place its clock edges in the middle of the bits (A), so at
80 Mb/s per pair each bit offers 6.25 ns on either side of the edge at the
pins. The LVDS input buffers of clock and data have the same delay, but the
clock reaches the IDDRX1F cells later than the data, by the primary clock
network delay and 0.20 ns of routing, which adds to setup and takes from hold.
The falling edge, which samples Q, also carries the duty-cycle error of
adc_clk and is the worse of the two edges. The ADC and board figures are
assumptions of this design, and the FPGA figures have the sources given in
Section 4.5. The budget is given in the following table.

.. table:: Table 16. ADC capture budget at the falling edge (ns)

   ==================================================================  ======  ======  ==============
   Term                                                                 Setup    Hold  Source
   ==================================================================  ======  ======  ==============
   Half bit at 80 Mb/s                                                   6.25    6.25  adc_clk
   ADC clock edge offset from the middle of the bit                     -0.60   -0.60  (A) ADC
   Board mismatch, adc_clk pair to each data pair                       -0.15   -0.15  (A) board
   Duty-cycle error of adc_clk at the falling edge                      -0.20   -0.20  (A) ADC
   Routing, PCLK pad to DCCA 0.25 less pad to IDDRX1F 0.05              +0.20   -0.20  nextpnr
   Primary clock network, 0.5 to 3.0                                    +0.50   -3.00  (A) part class
   IDDRX1F setup and hold                                               -0.31   -0.20  Trellis
   Margin                                                                5.69    1.90
   ==================================================================  ======  ======  ==============

The rising edge, which samples I, has 0.20 ns more on each side. Nothing
compensates the clock insertion delay, so the window sits late and the hold
margin at the falling edge is the smallest. It stays positive for a primary
clock delay below 4.9 ns, and with the other figures unchanged it reaches
zero at a bit time of 8.7 ns, 115 Mb/s per pair or a 57.5 MHz ADC clock. The
budget holds only for an ADC that centres its clock in the bit. An ADC that
changes its data at the clock edge would leave a setup margin of -0.56 ns at
the low end of the delay range.

Two changes would centre the window. A DELAYG in each data I/O cell that
delays the data by about 1.9 ns balances setup and hold at about 3.8 ns each,
and its setting must be derived from the delay step given in the data sheet.
Alternatively one of the two free PLLs, fed by adc_clk, can clock the
IDDRX1F cells with its output phase set to cancel the insertion delay. The
PLL then loses lock whenever the ADC clock fails, so the clock monitor would
have to watch the pin clock in its place (Clock and Reset Plan, Clock-loss
monitor).

The I/O check of the Pin and Bank Plan fails when a data input uses a delay
cell or its IDDRX1F is not clocked from H3 through one primary clock buffer,
so either change must update the check along with this budget.

SDRAM
=====

The SDRAM ports follow the SDR SDRAM command protocol at 100 MHz, with
sdram_clk forwarded from clk_sdram. Capture and replay, their registers
(0x101 to 0x125) and the rules that apply where accesses meet are given below
and in the specification's SDRAM capture and replay section. SDRAM_DQ (0x100)
shows the levels on sdram_dq as sampled by their input registers.

SDRAM timing
------------

The SDRAM controller runs in clk_sdram (10 ns) and keeps every bank closed
between commands. Each command of the native port opens its row with ACTIVE,
moves 1 to 512 words of that row in one full-page burst, stops the burst after
the last word and precharges the bank. Refresh therefore needs no extra
precharge, and the timing of a command never depends on the one before. The
figures of the part are assumptions typical of 256 Mbit SDR SDRAM of the -7E
and -6A speed bins, not taken from one vendor's data sheet, and each is marked
(A). The controller and the testbench's SDRAM model use the same figures.

.. table:: Table 17. Assumed SDRAM figures and controller cycles at 100 MHz

   ======================================  ===========================  ======  ====================================
   Figure                                  Value                        Cycles  Controller
   ======================================  ===========================  ======  ====================================
   Power-up wait with stable clock         100 us (A)                   20,000  waits 200 us, CKE high, no command
   ACTIVE to READ or WRITE, tRCD           18 ns (A)                    2
   PRECHARGE to ACTIVE or REFRESH, tRP     18 ns (A)                    2
   ACTIVE to PRECHARGE, tRAS               42 ns (A)                    5       a short burst is stopped by BURST
                                                                                TERMINATE and precharged at tRAS
   ACTIVE to ACTIVE, same bank, tRC        66 ns (A)                    7       met by tRAS and tRP, 5 + 2 cycles
   REFRESH to any command, tRFC            66 ns (A)                    7
   Last write word to PRECHARGE, tWR       15 ns (A)                    2
   Mode register set to command, tMRD      2 cycles (A)                 2
   CAS latency, CL                         3                            3       mode register 0x037: full page,
                                                                                sequential, CL 3, burst writes
   Access time from clock at CL 3, tAC     5.4 ns max (A)
   Output hold from clock, tOH             2.7 ns min (A)
   Output low-Z and high-Z from clock      1.0 ns min, 5.4 ns max (A)
   Input setup and hold, tIS and tIH       1.5 ns, 0.8 ns (A)
   Refresh                                 8,192 per 64 ms (A)          781     one refresh due every 7.81 us
   ======================================  ===========================  ======  ====================================

Initialization starts when rst_sdram is released. The controller raises CKE,
deselects the part for 200 us, issues PRECHARGE ALL, two AUTO REFRESH commands
tRFC apart and LOAD MODE REGISTER, and asserts init_done two cycles later.
From then on one refresh falls due every 781 cycles. Refreshes that are owed
are issued before the next command is taken, and a command lasts at most 517
cycles, so at most one refresh is ever owed and each is issued within 5.2 us of
falling due. Any 64 ms then holds at least 8,192 refreshes.

The following table gives the command sequence of one burst of n words. Cycle
0 is the cycle in which the command is taken, and each figure is the clk_sdram
cycle in which the command is issued to the I/O registers. A read burst is
stopped by its PRECHARGE CL - 1 cycles before its last word leaves the part,
and a write burst by BURST TERMINATE in the cycle after its last word.

.. table:: Table 18. Command sequence of one burst

   ===========  ======  =============  ========  ===============  =========  ============
   Burst        ACTIVE  READ or WRITE  Words     BURST TERMINATE  PRECHARGE  Next command
   ===========  ======  =============  ========  ===============  =========  ============
   read n > 2   0       2              2 to n+1                   n+2        n+4
   read n < 3   0       2              2 to n+1  n+2              5          7
   write n > 1  0       2              2 to n+1  n+2              n+3        n+5
   write n = 1  0       2              2         3                5          7
   REFRESH                                                                   7
   ===========  ======  =============  ========  ===============  =========  ============

A full-page write therefore takes 517 cycles and a full-page read 516, and a
refresh costs 7 cycles every 781. Alternating full-page writes and reads move
1,024 words in 1,033 cycles, 198 MB/s before refresh and 196.5 MB/s with it,
against the 80 MB/s of capture and replay.

Controller port
~~~~~~~~~~~~~~~

The controller's native port is synchronous to clk_sdram. Its signals are
given in the following table.

.. table:: Table 19. Native port of the SDRAM controller

   ====================  =====  =====  ======================================================
   Signal                Dir.   Width  Meaning
   ====================  =====  =====  ======================================================
   init_done             out    1      initialization complete, high until rst_sdram
   command_valid         in     1      a command is presented
   command_ready         out    1      a command is taken in a cycle with both high. It
                                       does not depend on command_valid
   command_write         in     1      1 write, 0 read
   command_address       in     24     word address: [23:22] bank, [21:9] row, [8:0] column
   command_length        in     10     1 to 512 words, never past the end of the row
   write_ready           out    1      takes write_data in this cycle
   write_data            in     16     the next write word, valid whenever write_ready is high
   write_mask            in     1      with write_data: the word is not written (DQM high on
                                       its DQ cycle)
   read_valid            out    1      read_data holds the next read word
   read_data             out    16     read word, in order, with no back-pressure
   ====================  =====  =====  ======================================================

write_ready is high for exactly command_length consecutive cycles, starting 2
cycles after the write is taken, and write_data must be valid in each of them
with no wait, because the burst cannot pause. A user therefore issues a write
only when its buffer holds the whole burst, and reads it as a show-ahead FIFO
with write_ready as the read enable. read_valid is high for exactly
command_length consecutive cycles, starting 9 cycles after the read is taken
(CL + 6). Commands are executed in the order taken, so a read returns the data
of every earlier write.

Pin timing
~~~~~~~~~~

Every SDRAM pin is registered in its I/O cell in clk_sdram (Pin and Bank Plan,
SDRAM). The controller's own output registers feed those cells, so commands,
write data and the DQ output enable reach the pins together, two cycles after
the controller decides them. sdram_clk is clk_sdram inverted by its ODDRX1F,
so its rising edge falls half a period after the other pins change, as seen
through the same kind of I/O cell in the same bank. A copy in phase with
clk_sdram would leave no hold time at the part, because the commands leave
their registers on the same edge. The read data is captured by the DQ input
registers on the fourth rising clk_sdram edge after the edge that puts the
READ on the pins (CL + 1). The budget uses the FPGA and board figures below,
which are also assumptions.

.. table:: Table 20. Assumed FPGA and board figures

   =============================================================  ==================
   Figure                                                         Value
   =============================================================  ==================
   I/O register clock to pad, PLL clock, LVCMOS33 fast slew       3.0 to 5.0 ns (A)
   Skew between the SDRAM outputs of bank 1                       0.4 ns (A)
   clk_sdram duty-cycle error                                     0.25 ns (A)
   Trace, FPGA to SDRAM, each way                                 0.4 to 0.6 ns (A)
   Trace mismatch, clock to other SDRAM pins                      0.1 ns (A)
   Input register setup and hold at the pad, PLL clock            0.7 ns, 0.8 ns (A)
   =============================================================  ==================

Commands and write data arrive half a period, 5 ns, ahead of the sdram_clk
edge that samples them, less the output skew, the duty-cycle error and the
trace mismatch. For the read, the round trip R is the clock-to-pad delay of
sdram_clk plus both traces, 3.8 to 6.2 ns. The first word leaves the part
tAC after the sdram_clk edge CL - 1 cycles after the READ and is held until
tOH after the next edge. The capture edge comes 4 periods after the FPGA edge
that launched the READ and the part's edge half a period plus R after that
launch, so the capture needs R at most 3T/2 - tAC - setup - duty error and
at least T/2 - tOH + hold + duty error.

.. table:: Table 21. SDRAM interface budget

   ============================  ====================================  ==========  =======  =====
   Path                          Available                             Required    Margin   Limit
   ============================  ====================================  ==========  =======  =====
   Command and write data setup  5.0 - 0.4 - 0.25 - 0.1 = 4.25 ns      1.5 ns      2.75 ns  tIS
   Command and write data hold   5.0 - 0.4 - 0.25 - 0.1 = 4.25 ns      0.8 ns      3.45 ns  tIH
   Read capture, setup           R <= 15 - 5.4 - 0.7 - 0.25 = 8.65 ns  R = 6.2 ns  2.45 ns  tAC
   Read capture, hold            R >= 5 - 2.7 + 0.8 + 0.25 = 3.35 ns   R = 3.8 ns  0.45 ns  tOH
   Read to write turnaround      write data at the part 40 - 5.75      DQ off      8.85 ns  tHZ
                                 = 34.25 ns after PRECHARGE            20 + 5.4
                                                                       = 25.4 ns
   ============================  ====================================  ==========  =======  =====

The hold of the read capture has the smallest margin, 0.45 ns, and rests on
the assumed minimum clock-to-pad delay of sdram_clk. If the device's figures
or the board leave less, a DELAYG in the DQ input path of the same I/O cell
moves the window later, or sdram_clk can come from a separate PLL A output
with its own phase.

The testbench applies R as an output delay and a return delay between the I/O
ring and the SDRAM model, with ideal FPGA input registers and no duty-cycle
error, so the read window there is 2.3 ns < R < 9.6 ns. Every test passes
with R at 3.8 ns and at 6.2 ns, and fails with wrong read data at 2.2 ns and
at 9.7 ns.

Capture and replay registers
----------------------------

Capture, the seam table, replay and the host's word access to the buffer
are reached through the registers below. Their rules are given in the
specification (SDRAM capture and replay). Page numbers are the 32-bit page
count of the specification, and word addresses are linear in the buffer
(page index in [23:9], word in [8:0]).

.. table:: Table 22. SDRAM registers

   =======  ================  ======  ===========  ============================================
   Address  Name              Access  Default      Contents
   =======  ================  ======  ===========  ============================================
   0x101    SDRAM_STATUS      RO      0x00000000   [0] INIT_DONE, [1] SDRAM_RESET (clk_sdram in
                                                   reset), [2] CAPTURING (a segment is open),
                                                   [3] REPLAYING, [4] STOPPING, set until the
                                                   stop is acknowledged and the carrier is back
                                                   on live samples
   0x102    CAPTURE_CTRL      RW      0x00000000   [0] ENABLE, [2:1] CARRIER
   0x103    CAPTURE_FRONT     RO      0x00000000   page being filled, or the next page when none
                                                   is
   0x104    CAPTURE_OVERRUNS  RO      0            segments ended by a full capture FIFO
   0x105    SEAM_HEAD         RO      0            segments started since the last reset
   0x106    SEAM_DROPS        RO      0            seam entries lost to a full table
   0x108    REPLAY_CTRL       RW      0x00000000   [0] ENABLE
   0x109    REPLAY_START      RW      0x00000000   page count of the first page to replay
   0x10A    REPLAY_STATUS     RO      0x00000000   [3:0] CAUSE of the last stop or refusal
                                                   (Table 23), [4] REPLAYING, [5] STOPPING
   0x10B    REPLAY_PAGE       RO      0x00000000   page being presented
   0x10C    REPLAY_SEAMS      RO      0            seams passed since the replay started
   0x110    HOST_ADDR         RW      0x00000000   [23:0] word address
   0x111    HOST_WDATA        RW      0x00000000   [15:0] word to write
   0x112    HOST_CTRL         RW      0x00000000   write: [0] GO, [1] WRITE (1 write, 0 read).
                                                   read: [0] BUSY, [1] IGNORED, [2] ABORTED,
                                                   [3] WRITE as last issued
   0x113    HOST_RDATA        RO      0x00000000   [15:0] word of the last completed read
   0x120    SEAM_INDEX        RW      0x00000000   [6:0] entry to read, latches it into 0x121
                                                   to 0x125
   0x121    SEAM_COUNT_LO     RO      0x00000000   COUNT[31:0] of the latched entry
   0x122    SEAM_COUNT_HI     RO      0x00000000   [15:0] COUNT[47:32]
   0x123    SEAM_START        RO      0x00000000   START
   0x124    SEAM_END          RO      0x00000000   END, valid when CLOSED is set
   0x125    SEAM_INFO         RO      0x00000000   [7:0] EPOCH, [9:8] RATE, [11:10] CARRIER,
                                                   [20:12] LAST, [30] CLOSED, [31] VALID
   =======  ================  ======  ===========  ============================================

CAPTURE_CTRL.CARRIER can change only while ENABLE is 0 before the write, as
the carrier's RATE can. Writing SEAM_INDEX copies entry [6:0] into 0x121 to
0x125 in one cycle, so the five reads give one consistent entry even while
capture closes it. VALID is 0 for an index that holds no entry since the
last reset. A host access is posted. The host writes HOST_ADDR and, for a
write, HOST_WDATA, then writes HOST_CTRL with GO set. BUSY is set at once
and cleared within 6 us, when the word has been written or HOST_RDATA
loaded. A write to HOST_ADDR, HOST_WDATA or HOST_CTRL while BUSY is 1 is
ignored and sets IGNORED, and GO clears IGNORED and ABORTED.

The causes in REPLAY_STATUS are listed below. CAUSE keeps its value until the
next start, and a refused start leaves REPLAYING at 0.

.. table:: Table 23. Replay stop and refusal causes

   =====  ==================  ===============================================================
   CAUSE  Name                Reason
   =====  ==================  ===============================================================
   0      NONE                no replay has stopped or been refused since the last reset
   1      HOST                REPLAY_CTRL.ENABLE cleared
   2      END                 end of the recorded data, or a next segment of another carrier
                              or rate
   3      OVERWRITTEN         capture reached a page that the replay had not yet read
   4      SEAM_LOST           the next segment's entry was dropped from a full table
   5      NOT_FOUND           start refused, the page is not covered by an entry or is more
                              than 32,767 pages behind the capture front
   6      CARRIER             start refused, or replay stopped, because the entry's carrier is
                              disabled or runs at another rate
   7      CLOCK_FAULT         a clock fault was flagged
   8      SDRAM_RESET         clk_sdram was reset
   =====  ==================  ===============================================================

Collisions
----------

The table below gives the outcome wherever two requests can meet on the
buffer, the seam table or the controller.

.. table:: Table 24. Outcome of collisions on the SDRAM

   ============================================  ===============================================================
   Case                                          Outcome
   ============================================  ===============================================================
   Replay reaches the page that capture is       replay waits and presents each page once its write has
   filling                                       completed, so it follows capture one to two pages behind, with
                                                 correct counts
   Capture reaches a page that replay has not    the replay stops with OVERWRITTEN before the page is written,
   read                                          and no sample of the newer lap is presented
   Replay started on a page that capture         the start is refused with NOT_FOUND, or, if the front moves
   overwrites as the start is made               on before clk_sdram takes the start, the replay stops at once
                                                 with OVERWRITTEN
   Replay reaches a segment whose seam entry     the replay stops with SEAM_LOST, and SEAM_DROPS has counted
   was dropped                                   the entry
   Seam table full when a segment starts         the oldest entry is overwritten and counted in SEAM_DROPS, and
                                                 its pages can no longer be replayed
   Host reads a seam entry that capture is       the entry latched by the SEAM_INDEX write is read whole, and
   closing                                       the new END and LAST appear at the next SEAM_INDEX write
   REPLAY_CTRL.ENABLE set while STOPPING is 1    ignored, so the host waits for STOPPING to clear
   ENABLE cleared as the replay stops by itself  CAUSE shows the stop that came first, HOST if the clear came
                                                 first
   Host word access and a burst                  the access runs between two bursts, never inside one, and
                                                 after an owed refresh. Its order against a capture or replay
                                                 burst of the same page is free
   Host reads a word that capture writes         the old or the new sample, never a mix
   Host writes a word in the capture range       the word holds the host's value until capture next writes
                                                 its page, and a replay that reads the page before that
                                                 presents it
   HOST_ADDR, HOST_WDATA or HOST_CTRL written    ignored, IGNORED is set, and the access in flight uses the
   while BUSY                                    values written before its GO
   HOST_RDATA read while BUSY                    the word of the previous read
   Host access pending at a clk_sdram reset      dropped, BUSY clears and ABORTED is set
   Host access pending at a clk_dp reset         dropped with BUSY, and the registers return to their defaults
   ============================================  ===============================================================
