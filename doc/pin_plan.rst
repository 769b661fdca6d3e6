===========================================================
ehime-acq Four-Carrier Frame Acquisition: Pin and Bank Plan
===========================================================

.. sectnum::

Design
======

The image uses 92 of the 259 user pins of the LFE5U-85F-8BG554C. The ADC
enters on the left side and the decoder link leaves on the right side, both
as LVDS at a bank VCCIO of 2.5 V. The SDRAM and the host sit on the two top
banks at 3.3 V. Every data port is registered in its own I/O cell, and
``acq_io`` holds those registers together with the PLLs and the domain
resets. The only pins without an I/O register are the three clock inputs and
the SPI chip select, which must act while SCLK is stopped.

The pin assignment is derived by ``flow/pins.py`` from the Project Trellis
database of the device, which gives the package pins, their banks, pairs and
special functions, and the configuration options of every I/O site. The
script writes ``constraints/ehime_acq.lpf``, so the constraint file is never
edited by hand. ``flow/pins.py --check`` fails when the committed file
differs from the plan.

Banks
-----

The banks are used as follows. A/B pairs are the pairs whose A pin is the
true side of a differential pair. Free pins are left unconnected by the
image.

.. table:: Table 1. Banks

   ====  ======  =====  ====  =========  ===========  ====  ====  ==========================================
   Bank  Side    VCCIO  Pins  A/B pairs  LVDS output  Used  Free  Use
   ====  ======  =====  ====  =========  ===========  ====  ====  ==========================================
   0     top     3.3 V  32    16         0            7     25    reference clock, reset, SPI, interrupt
   1     top     3.3 V  40    20         0            39    1     SDRAM, A24 kept free
   2     right   2.5 V  32    8          8            0     32    spare
   3     right   2.5 V  48    12         12           20    28    decoder link, 10 pairs
   4     bottom  3.3 V  14    7          0            0     14    unused
   6     left    2.5 V  48    12         12           14    34    ADC clock and 6 data pairs
   7     left    2.5 V  32    8          8            12    20    ADC, 6 data pairs
   8     bottom  3.3 V  13    6          0            0     13    configuration
   All                  259   89         40           92    167
   ====  ======  =====  ====  =========  ===========  ====  ====  ==========================================

The used pins add up as follows. The ADC takes 13 pairs (12 data and the
clock), 26 pins in banks 6 and 7. The link takes 10 pairs (8 data, frame
strobe and clock), 20 pins in bank 3. The SDRAM takes 39 pins (16 DQ, 13
address, 2 bank address, 2 DQM, clock, CKE, CS_N, RAS_N, CAS_N and WE_N), which
leaves one pin of bank 1. The host takes 7 pins: reference clock, reset,
four SPI pins and the interrupt. Bank 2 is a spare 2.5 V bank with 8 further
LVDS output pairs. The VCCIO of banks 4 and 8 is set by the board; no port of
the image sits there.

Device facts
------------

The assignment depends on the following facts of the device database, which
also gives the bank counts of Table 1.

.. table:: Table 2. I/O site capabilities (tile configuration options)

   =======================  ===========  ==========  ==============
   Site                     LVDS output  LVDS input  100 ohm across
   =======================  ===========  ==========  ==============
   Left and right, PIO A    yes          yes         yes
   Left and right, PIO C    no           yes         yes
   Left and right, B and D  no           no          no
   Top and bottom, any PIO  no           no          no
   =======================  ===========  ==========  ==============

True LVDS output drivers therefore exist only on the A pins of banks 2, 3, 6
and 7, 40 pairs in all. nextpnr-ecp5 accepts a differential port on a PIO C
site and, in a packed design, on any site, so these rules are checked by
``flow/check_io.py`` (Section 8) and not left to the tools.

Four pins with special functions set the clocking.

* A2 in bank 0 is ULC_GPLL1T_IN, the dedicated reference input of the
  upper-left PLL. nextpnr routes it to that PLL's CLKI through the PLL's
  reference selector, without general routing. It is not a PCLK pin.
* H3 in bank 6 is PCLKT6_1, the true side of the A/B pair H3/J3. It takes
  the ADC clock to a primary clock buffer on the dedicated PCLK path. The
  other bank 6 PCLK input (PCLKT6_0, H2/H1) is a C/D pair.
* A12 in bank 0 is PCLKT0_0 and takes SPI SCLK to a primary clock buffer on
  the dedicated PCLK path.
* A24 in bank 1 is URC_GPLL1T_IN, the dedicated input of the upper-right
  PLL. It is the one pin of bank 1 left free, so that the reference can later
  be given to the second PLL on a dedicated input (Clock and Reset Plan,
  PLLs).

Assignment rules
----------------

``flow/pins.py`` applies these rules, in this order.

1. The reference clock takes the only PLL reference input of bank 0 (A2).
   SCLK takes PCLKT0_0 (A12). The other five host pins take the plain pins
   of bank 0 nearest to SCLK: chip select, MOSI, MISO, interrupt, reset.
2. The SDRAM takes every pin of bank 1 except its PLL reference input, in
   column order, following the signal order of the usual 54-pin TSOP
   package: DQ0 to DQ7, DQML, WE_N, CAS_N, RAS_N, CS_N, BA0, BA1, A10, A0 to
   A9, A11, A12, CKE, CLK, DQMH, DQ8 to DQ15.
3. The ADC clock takes PCLKT6_1. The 12 data pairs take the terminated LVDS
   input A/B pairs of banks 6 and 7 nearest to it by row, bit 0 at the top.
   PLL reference inputs are excluded. PCLK and VREF pins are allowed, so
   bits 4, 5 and 6 sit on clock-capable pins and bit 8's complement is
   VREF1_6, which is a plain I/O while no referenced standard is used in the
   bank.
4. The link takes the true LVDS output pairs of bank 3 that carry no PCLK
   function, which are exactly 10. They are used in row order for D0 to D3,
   CLK, FS and D4 to D7, so the forwarded clock sits in the middle of the
   group. The two PCLK pairs of bank 3 stay free for a clock input.

The script stops with an error whenever a rule finds fewer pins than it
needs.

Pins
====

Every top-level pin is listed below. Only the true side of a differential
pair is a port, as nextpnr-ecp5 expects, and the complement is given under
Pair. The I/O cell column names the register that must hold the port after
packing, with the meanings given in Table 4.

.. table:: Table 3. Pins

   ============  ===  ====  ====  ========  ======  =========  =========  =============
   Port          Pin  Pair  Bank  Standard  Dir.    I/O cell   Clock      Pin function
   ============  ===  ====  ====  ========  ======  =========  =========  =============
   adc_clk       H3   J3    6     LVDS      input   CLOCK                 PCLKT6_1
   adc_data[0]   D2   E1    7     LVDS      input   IDDR       clk_adc
   adc_data[1]   F2   F1    7     LVDS      input   IDDR       clk_adc
   adc_data[2]   F5   F4    7     LVDS      input   IDDR       clk_adc
   adc_data[3]   J6   K6    7     LVDS      input   IDDR       clk_adc
   adc_data[4]   K5   J4    7     LVDS      input   IDDR       clk_adc    GR_PCLK7_1
   adc_data[5]   K4   L4    7     LVDS      input   IDDR       clk_adc    PCLKT7_1
   adc_data[6]   K2   J1    6     LVDS      input   IDDR       clk_adc    GR_PCLK6_0
   adc_data[7]   L2   M1    6     LVDS      input   IDDR       clk_adc
   adc_data[8]   N1   N2    6     LVDS      input   IDDR       clk_adc
   adc_data[9]   P4   P5    6     LVDS      input   IDDR       clk_adc
   adc_data[10]  R4   T5    6     LVDS      input   IDDR       clk_adc
   adc_data[11]  V4   U5    6     LVDS      input   IDDR       clk_adc
   link_clk      V23  U22   3     LVDS      output  ODDR       clk_link
   link_data[0]  L25  M26   3     LVDS      output  ODDR       clk_link
   link_data[1]  N26  N25   3     LVDS      output  ODDR       clk_link
   link_data[2]  P23  P22   3     LVDS      output  ODDR       clk_link
   link_data[3]  R23  T22   3     LVDS      output  ODDR       clk_link
   link_data[4]  T24  U24   3     LVDS      output  ODDR       clk_link
   link_data[5]  P25  P26   3     LVDS      output  ODDR       clk_link
   link_data[6]  V26  U25   3     LVDS      output  ODDR       clk_link
   link_data[7]  V24  W26   3     LVDS      output  ODDR       clk_link
   link_fs       W23  V21   3     LVDS      output  ODDR       clk_link
   sdram_a[0]    B17        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[1]    C17        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[2]    D17        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[3]    E17        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[4]    C18        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[5]    D18        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[6]    E19        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[7]    D19        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[8]    C19        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[9]    B19        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[10]   A17        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[11]   A18        1     LVCMOS33  output  OREG       clk_sdram
   sdram_a[12]   A19        1     LVCMOS33  output  OREG       clk_sdram
   sdram_ba[0]   C16        1     LVCMOS33  output  OREG       clk_sdram
   sdram_ba[1]   A16        1     LVCMOS33  output  OREG       clk_sdram
   sdram_cas_n   D16        1     LVCMOS33  output  OREG       clk_sdram
   sdram_cke     A21        1     LVCMOS33  output  OREG       clk_sdram
   sdram_clk     A22        1     LVCMOS33  output  ODDR       clk_sdram
   sdram_cs_n    B16        1     LVCMOS33  output  OREG       clk_sdram
   sdram_dq[0]   E13        1     LVCMOS33  inout   IOREG      clk_sdram  PCLKT1_1
   sdram_dq[1]   E14        1     LVCMOS33  inout   IOREG      clk_sdram  PCLKC1_1
   sdram_dq[2]   D13        1     LVCMOS33  inout   IOREG      clk_sdram  PCLKT1_0
   sdram_dq[3]   D14        1     LVCMOS33  inout   IOREG      clk_sdram  PCLKC1_0
   sdram_dq[4]   C13        1     LVCMOS33  inout   IOREG      clk_sdram  GR_PCLK1_0
   sdram_dq[5]   C14        1     LVCMOS33  inout   IOREG      clk_sdram  GR_PCLK1_1
   sdram_dq[6]   B13        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[7]   B14        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[8]   C21        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[9]   D21        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[10]  E21        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[11]  C22        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[12]  D22        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[13]  A23        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[14]  B23        1     LVCMOS33  inout   IOREG      clk_sdram
   sdram_dq[15]  A25        1     LVCMOS33  inout   IOREG      clk_sdram  URC_GPLL1C_IN
   sdram_dqm[0]  A14        1     LVCMOS33  output  OREG       clk_sdram
   sdram_dqm[1]  B21        1     LVCMOS33  output  OREG       clk_sdram
   sdram_ras_n   E16        1     LVCMOS33  output  OREG       clk_sdram
   sdram_we_n    A15        1     LVCMOS33  output  OREG       clk_sdram
   irq_n         B10        0     LVCMOS33  output  OREG       clk_dp
   ref_clk       A2         0     LVCMOS33  input   CLOCK                 ULC_GPLL1T_IN
   rst_n         E10        0     LVCMOS33  input   IREG       clk_ref
   spi_cs_n      A10        0     LVCMOS33  input   ASYNC
   spi_miso      C10        0     LVCMOS33  output  OREG_FALL  spi_sclk
   spi_mosi      A11        0     LVCMOS33  input   IREG       spi_sclk
   spi_sclk      A12        0     LVCMOS33  input   CLOCK                 PCLKT0_0
   ============  ===  ====  ====  ========  ======  =========  =========  =============

LVDS is the LPF name of the 2.5 V LVDS standard (LVDS25). The I/O cell kinds
are defined as follows. OFS1P3DX clears and OFS1P3BX
presets its register while its reset input is high.

.. table:: Table 4. I/O cell kinds

   =========  ==============================================================
   Kind       Register in the I/O cell
   =========  ==============================================================
   IDDR       IDDRX1F, both edges of the clock
   ODDR       ODDRX1F, both halves of the clock period
   IREG       input register (IFS1P3DX), rising edge
   OREG       output register (OFS1P3DX or OFS1P3BX), rising edge
   OREG_FALL  output register, falling edge (inverted I/O cell clock)
   IOREG      input, output and tristate registers, rising edge
   CLOCK      none, the pad drives a PLL or a primary clock buffer only
   ASYNC      none, asynchronous control input
   =========  ==============================================================

Every ADC input carries DIFFRESISTOR=100, the on-chip 100 ohm termination
across the pair. The SDRAM outputs use SLEWRATE=FAST. Reset and chip select
have pull-ups and SCLK a pull-down, so an unconnected host leaves the image in
reset with the SPI deselected. All other settings are the tool defaults. The
frequencies of the three clock pins are constrained in the LPF (25 MHz
reference, 40 MHz ADC clock, 25 MHz SCLK), and nextpnr derives the PLL
outputs from the reference.

Core-side ports
===============

``acq_io`` presents the following ports to the rest of the image. The
domain resets are generated inside ``acq_io`` (Clock and Reset Plan,
Resets), so the top level only distributes them. Outputs marked registered
change on the clock edge shown, a clock-to-output delay after it.

.. table:: Table 5. Core-side ports of acq_io

   =====================  =====  =====  =================  ========================================================
   Port                   Dir.   Width  Clock              Meaning
   =====================  =====  =====  =================  ========================================================
   clk_adc                out    1      (global)           ADC clock, 40 MHz, from adc_clk
   clk_dp                 out    1      (global)           80 MHz, PLL A CLKOP
   clk_sdram              out    1      (global)           100 MHz, PLL A CLKOS
   clk_link               out    1      (global)           75 MHz, PLL B CLKOP
   pll_a_locked           out    1      none               PLL A lock, not synchronized
   pll_b_locked           out    1      none               PLL B lock, not synchronized
   adc_hold               in     1      clk_dp             clock-loss hold, asserts rst_adc asynchronously
   rst_adc                out    1      clk_adc            active high, asynchronous assert, synchronous release
   rst_dp                 out    1      clk_dp             as rst_adc
   rst_sdram              out    1      clk_sdram          as rst_adc
   rst_link               out    1      clk_link           as rst_adc
   rst_chip               out    1      clk_ref            reset pin as registered, active high, for the SPI unit
   adc_i                  out    12     clk_adc, rising    bits sampled on the rising edge (IDDRX1F Q0), registered
   adc_q                  out    12     clk_adc, rising    bits sampled on the following falling edge (Q1), registered
   core_link_data         in     8      clk_link, rising   byte sent in the next clk_link period
   core_link_fs           in     1      clk_link, rising   frame strobe, sent with its byte
   core_spi_sclk          out    1      (global)           SCLK, the clock of the SPI shift logic
   core_spi_cs_n          out    1      none               chip select from the pin, not registered
   core_spi_mosi          out    1      spi_sclk, rising   MOSI bit sampled on the latest rising SCLK edge
   core_spi_miso          in     1      spi_sclk, falling  output of the SPI unit's MISO register, packed in the I/O cell
   core_irq               in     1      clk_dp, rising     interrupt request, active high; irq_n is its inverse
   core_sdram_cke         in     1      clk_sdram, rising  CKE for the next command cycle
   core_sdram_cs_n        in     1      clk_sdram, rising  CS_N
   core_sdram_ras_n       in     1      clk_sdram, rising  RAS_N
   core_sdram_cas_n       in     1      clk_sdram, rising  CAS_N
   core_sdram_we_n        in     1      clk_sdram, rising  WE_N
   core_sdram_a           in     13     clk_sdram, rising  address
   core_sdram_ba          in     2      clk_sdram, rising  bank address
   core_sdram_dqm         in     2      clk_sdram, rising  DQM, bit 1 for DQ15 to DQ8
   core_sdram_dq_out      in     16     clk_sdram, rising  write data
   core_sdram_dq_oe       in     1      clk_sdram, rising  drive DQ in the next cycle
   core_sdram_dq_in       out    16     clk_sdram, rising  DQ sampled on the rising edge, registered
   =====================  =====  =====  =================  ========================================================

The SDRAM controller drives these ports. While clk_sdram is in reset the
output registers hold the idle command (CKE low, CS_N, RAS_N, CAS_N and WE_N
high, DQM high, DQ not driven).

ADC capture
===========

Each ADC data pair is captured by an IDDRX1F in its I/O cell, clocked by
clk_adc. The ADC is assumed to present the I bit of a sample around the
rising edge of its clock and the Q bit around the following falling edge,
centred in each case (A). Q0 of the IDDRX1F holds the bit sampled on the
rising edge and Q1 the bit sampled on the following falling edge. Both are
presented together on the next rising edge, so adc_i and adc_q of one sample
change together, registered in clk_adc, and no fabric register is added.
This pairing follows the definition of the primitive. The testbench's
behavioural model of IDDRX1F follows the same definition, so simulation
cannot confirm it, and the board test must (a swapped pairing would join the
Q bit of one sample to the I bit of the next).

At 40 MHz and two bits per clock period each bit lasts 12.5 ns, which leaves
6.25 ns on each side of a centred clock edge at the pins. The clock reaches
the IDDRX1F cells through the PCLK pin and a primary clock, and its insertion
delay moves the sampling point towards the end of the bit. No input delay
(DELAYG) is used. The capture budget is given in the Interface document
(ADC Input, ADC timing). If it needs a delay on the data, a DELAYG fits in
the same I/O cell.

Decoder link
============

Each link output is driven by an ODDRX1F in its I/O cell, clocked by
clk_link. An ODDRX1F sends D0 during the first half of each clock period and
D1 during the second half. Data and frame strobe carry the same bit on D0 and
D1, so they change once per period, at the start of the D0 half. The
forwarded clock has D0 = 0 and D1 = 1. It is low during the D0 half and high
during the D1 half, so link_clk is clk_link inverted and delayed by the same
path as the data.

The rising edge of link_clk therefore falls half a bit after each data
transition, and its falling edge coincides with the transitions. At 75 MHz a
bit lasts 13.33 ns, and the far end samples D and FS on the rising edge of
link_clk with 6.67 ns of setup and 6.67 ns of hold at the FPGA pins, less the
skews below. The relation needs only that D0 is sent before D1, as the
primitive defines, and not the latency of the ODDRX1F, because all ten
outputs use the same primitive, clock, bank and standard. The position of the rising edge follows the clk_link duty cycle,
and PLL B divides its VCO by 8, an even ratio.

The setup and hold left at the far end are reduced by the output skew
between the ten bank 3 pins, the duty-cycle error of clk_link, the board
trace mismatch (A) and the receiver's own setup and hold (A). The link
timing budget with those figures is given in the Interface document (Decoder
Link, Link timing).

From the first clk_link edge after rst_link rises, link_data shows 0xFF with
link_fs high, the abort marker, while the forwarded clock runs as long as
PLL B does.

SDRAM
=====

Every SDRAM pin is registered in its I/O cell in clk_sdram. Command,
address and DQM pins use output registers, DQ pins use input, output and
tristate registers in the same cell, and the clock uses an ODDRX1F with
D0 = 0 and D1 = 1. The SDRAM clock is therefore clk_sdram inverted, and its
rising edge falls 5 ns after the command and write-data transitions, in the
middle of the 10 ns cycle. This is the starting point of the controller's
timing budget, and a shifted clock from PLL A can replace it if the read
capture needs it.

While rst_sdram is high the I/O registers hold the idle state through their
asynchronous set and clear: CKE low, CS_N, RAS_N, CAS_N, WE_N and DQM high,
address and bank address 0, DQ not driven. This holds whatever the controller
does, and it is also the state at configuration.

Host interface
==============

The 25 MHz reference enters on A2 and reaches PLL A on its dedicated input.
The reset pin is sampled by an input register clocked by the reference, so
it is registered like every data port. SCLK enters on the PCLK pin A12. MOSI
is sampled by an input register on the rising SCLK edge and MISO is launched
by an output register on the falling edge, as SPI mode 0 requires. The
reasons for this choice of registers are given in the Clock and Reset Plan
(SPI clocking). MISO is at high impedance while chip select is high, because
its output buffer is enabled by chip select directly. Chip select is not
registered. The interrupt pin irq_n is active low, push-pull and registered
in clk_dp, and it is held high while rst_dp is high.

Checks
======

``flow/check_io.py`` reads the LPF, the top-level port list of the yosys
netlist and the JSON that nextpnr-ecp5 writes after packing (or after
routing). It fails, with one line per problem, when:

* a top-level port has no LOCATE or no IO_TYPE, or the LPF constrains a port
  that the design does not have,
* a differential standard is placed on a pin that is not the A side of an A/B
  pair, or on a site without the needed LVDS driver or receiver,
* an LVDS output lies outside banks 2, 3, 6 and 7,
* one bank mixes standards of different VCCIO (2.5 V and 3.3 V),
* DIFFRESISTOR is set anywhere but on a differential input at a site that has
  the termination,
* the cell behind a pad is not an IOLOGIC or SIOLOGIC holding the register of
  Table 3, on the right clock edge,
* that register's clock, traced back through clock buffers and PLL dividers,
  is not the pin and frequency of the domain given in Table 3,
* a clock pin is neither a PCLK nor a PLL input, drives anything but a PLL
  input or a primary clock buffer, or has no FREQUENCY constraint,
* the PLL fed by a dedicated reference pin is not the PLL of that pin's
  corner,
* the packed location or settings of a pad differ from the LPF.

An unreadable input, an LPF statement it cannot parse, an unknown IOBUF
setting or a report without its utilization section stops it with exit code
2, which is never a pass.

Tables 1, 3 and 5 of this plan are compared with the device database, the
LPF and the ports of ``ehime_acq_top`` and ``acq_io`` by
``flow/check_docs.py`` in ``make test``, which fails on any difference.

The expected register of each port comes from the pin plan in
``flow/pins.py``, so a top-level port that the pin plan does not know is a
failure too. The check
was run with yosys 0.69 and nextpnr-ecp5 0.11.1 on ``acq_io`` inside a stub
core that loads every core-side output. The commands are those of the flow:

.. code-block:: text

   python3 flow/pins.py --check
   yosys -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
             read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
                        rtl/io/acq_reset_sync.sv rtl/io/acq_io.sv <top files> --top <top>; \
             synth_ecp5 -top <top> -json build/io/top.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/ehime_acq.lpf \
                --json build/io/top.json --pack-only \
                --write build/io/packed.json --report build/io/pack_report.json
   python3 flow/check_io.py --lpf constraints/ehime_acq.lpf --netlist build/io/top.json \
                --packed build/io/packed.json --report build/io/pack_report.json

The blackbox declarations are given to read_slang as a library file because
slang does not see the parameters of blackboxes loaded by read_verilog. The
check passed on the packed stub and on the stub routed with seeds 1 and 2.
It was then seen to fail on each of the planted faults below, all of which
nextpnr-ecp5 packed without an error.

.. table:: Table 6. Planted faults

   ==================================================  ======================================================
   Fault                                               Check result
   ==================================================  ======================================================
   IO_TYPE removed from sdram_cke                      no IO_TYPE in the LPF
   LOCATE and IOBUF for a port that does not exist     LPF entry for a port the design does not have
   link_data[0] moved to the B pin M26                 not the true side of an A/B pair, no LVDS driver
   link_fs moved to bank 0                             LVDS output outside banks 2, 3, 6, 7, and VCCIO conflict
   sdram_cke set to LVCMOS25 in bank 1                 VCCIO conflict in bank 1
   FREQUENCY of adc_clk removed                        clock input without a FREQUENCY constraint
   interrupt register moved to the fabric              irq_n holds no output register
   MISO register on the rising edge                    spi_miso output register on the wrong edge
   link data output without ODDRX1F                    link_data[7:0] hold no ODDRX1 register
   PLL A moved to the lower-left PLL                   A2 feeds a PLL other than its corner's
   CKE register clocked by clk_dp                      sdram_cke clocked at 80 MHz, expected clk_sdram
   ==================================================  ======================================================
