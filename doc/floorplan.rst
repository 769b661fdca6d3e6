=========================================================
ehime-acq Four-Carrier Frame Acquisition: Floorplan
=========================================================

.. sectnum::

Design
======

The image is placed by the static placer of nextpnr-ecp5 with every block
RAM and multiplier on a fixed site and all other logic free. The
LFE5U-85F has 208 DP16KD sites in four rows (Y 22, 46, 70 and 82) and 156
MULT18X18D sites in three rows (Y 10, 34 and 58), 52 in each row. The image
uses 182 block RAMs (87.5 %) and 92 multipliers (59.0 %). Placed freely,
the placer spreads the block RAMs over the die and then moves them onto
their rows in one legalisation step, which added 53 to 78 % to the
wirelength and stalled the router (record of run 11). The fixed sites make
the placement repeatable from seed to seed, and every seed of runs 12 to 17
routed within the flow's time limit.

The placement below is that of seed 2, the committed seed, in run 17, the
release run, on the RTL of the release commit 1c6cc93 (synthesis key
9f10a5d897d95983). Run 17 meets clk_dp on all four seeds, at 87.28 MHz on
the committed seed and at 89.09, 86.85 and 83.40 MHz on seeds 1, 3 and 4.
Every other clock is met on all four seeds, no seed has a hold violation,
and the slowest seed took 6,369 s against the flow's limit of 9,000 s. Each
dot is one placed cell, coloured by unit, with X to the right and Y
downwards. The ADC pins are on the left edge, the link pins on the right
edge, and the SDRAM and host pins on the top edge.

.. figure:: ../runs/pnr/17-release-1.0/placement.png

   Figure 1. Placement of run 17, seed 2

The tables of this document are those of run 17. The netlist of the 35-entry
table (ec898e1, synthesis key 944f7fe8f945aa78) adds the kept enable copies
and changes the table constants, with the same block RAMs and multipliers
on the same sites, two of them by rank. Its trial place and route (run 18)
routed seed 3 only, at 84.08 MHz for clk_dp, with the worst path inside
carrier 3's window control, and stopped seeds 2, 1 and 4 at the flow's limit
of 9,000 s while router1 still had arcs to route. The netlist of e1fb7d5
(synthesis key d03a3cec40cb40c4) takes the reset off the lanes' metric rings
and gives the decision's counters a reset copy, again with the same block
RAMs and multipliers on the same sites. Its place and route (run 19) routed
all four seeds, clk_dp 82.01 to 87.76 MHz. The netlist of 191c46c
(synthesis key 0749ea39f211f5bc) adds kept copies of the large clk_dp
control registers, with the same block RAMs and multipliers on the same
sites. Its trial place and route (run 20) routed seeds 2 and 1 at 81.71
and 89.55 MHz for clk_dp, with the worst paths inside carrier 3's window
control and its decision return. Seeds 3 and 4 were not run. The
placement of each unit in runs 18 to 20 was not tabulated.

The colours of Figure 1 are assigned by ``flow/placement_png.py`` as
follows.

.. table:: Table 1. Colours of the placement picture

   ===========  ==============  =====================================
   Colour       Unit            Cells in run 17
   ===========  ==============  =====================================
   orange       channelizers    22,698
   light blue   carrier search  30,262
   green        lanes           27,793
   dark blue    header test     10,122, not counting the lanes
   yellow       symbol path     14,255
   vermilion    link            3,314
   pink         registers, SPI  1,430
   grey         ADC input       398
   brown        SDRAM           5,384
   black        other           5,310
   ===========  ==============  =====================================

Placement by Unit
=================

Each unit is placed as listed below. X and Y give the tiles that hold the
middle 80 % of the unit's cells in run 17, seed 2, and the rows give the
number of the unit's block RAMs and multipliers on each row of sites.

.. table:: Table 2. Placement and fixed sites by unit

   =============================  ======  =========  ========  ==================================  ==============================
   Unit                            Cells  X          Y         Block RAM rows (blocks)             Multiplier rows (blocks)
   =============================  ======  =========  ========  ==================================  ==============================
   core.adc_input                    370  3 to 91    65 to 71  Y70 (1)
   core.carriers[0].channelizer    5,656  7 to 81    7 to 65   Y22 (7), Y70 (2)                    Y10 (5), Y34 (4), Y58 (3)
   core.carriers[1].channelizer    5,657  24 to 71   4 to 53   Y22 (9)                             Y10 (10), Y34 (2)
   core.carriers[2].channelizer    5,658  23 to 58   6 to 45   Y22 (9)                             Y10 (5), Y34 (7)
   core.carriers[3].channelizer    5,727  5 to 66    4 to 52   Y22 (8), Y46 (1)                    Y10 (10), Y34 (2)
   core.carriers[0].search         7,570  16 to 99   19 to 65  Y22 (3), Y46 (11), Y70 (2)          Y34 (2), Y58 (2)
   core.carriers[1].search         7,562  18 to 64   68 to 92  Y70 (7), Y82 (9)                    Y58 (4)
   core.carriers[2].search         7,558  8 to 75    45 to 68  Y46 (11), Y70 (4), Y82 (1)          Y58 (4)
   core.carriers[3].search         7,568  14 to 69   7 to 64   Y22 (3), Y46 (11), Y70 (2)          Y34 (2), Y58 (2)
   core.header_test               10,113  33 to 119  45 to 76  Y22 (1), Y46 (3), Y70 (15)          Y58 (6)
   core.header_test.g_lane[0]      3,443  81 to 120  29 to 40                                      Y34 (2)
   core.header_test.g_lane[1]      3,524  33 to 115  27 to 43                                      Y34 (2)
   core.header_test.g_lane[2]      3,442  79 to 121  11 to 36                                      Y34 (2)
   core.header_test.g_lane[3]      3,521  77 to 120  44 to 60                                      Y58 (2)
   core.header_test.g_lane[4]      3,453  24 to 110  51 to 63                                      Y58 (2)
   core.header_test.g_lane[5]      3,434  29 to 102  42 to 79                                      Y58 (2)
   core.header_test.g_lane[6]      3,433  3 to 111   59 to 91                                      Y58 (2)
   core.header_test.g_lane[7]      3,535  2 to 105   24 to 51                                      Y34 (2)
   core.symbol_path                2,539  83 to 123  61 to 91  Y82 (6)                             Y58 (4)
   core.symbol_path.g_carrier[0]   2,898  63 to 118  69 to 91  Y22 (2), Y46 (6), Y70 (4)
   core.symbol_path.g_carrier[1]   2,923  71 to 107  83 to 92  Y82 (12)
   core.symbol_path.g_carrier[2]   2,977  52 to 112  78 to 92  Y82 (12)
   core.symbol_path.g_carrier[3]   2,917  59 to 117  71 to 93  Y46 (3), Y70 (9)
   core.link                       3,277  70 to 122  16 to 81  Y70 (4), Y82 (1)
   core.sdram_replay               5,274  87 to 121  3 to 18   Y22 (3)                             Y10 (2)
   core.regs                       1,095  67 to 107  8 to 50
   core.spi                          325  90 to 99   4 to 14
   core.clock_monitor              1,019  11 to 99   41 to 68
   core                              228  82 to 111  9 to 67
   io                                 75  69 to 116  0 to 7
   =============================  ======  =========  ========  ==================================  ==============================

The channelizers fill the upper half of the die, and only carrier 0's
reaches down to its half-band block RAMs on the row at Y 70. Of their 48
multipliers, 30 are on the row at Y 10. The searches of carriers 0 and 3
share the upper half with them, while carrier 2's search lies below in the
middle left and carrier 1's in the lower left. Three searches have 11 of
their 16 block RAMs on the row at Y 46. The header test's tables hold 15
block RAMs of the row at Y 70, and each lane is spread along a band across
the die, with its multipliers on the rows at Y 34 and Y 58. The symbol path
fills the lower right, with the delay banks of carriers 1 and 2 on the
bottom row at Y 82. The SDRAM unit sits in the top right corner beside the
bank 1 pins, and the link along the right edge beside bank 3.

The rows are used as follows in run 17.

.. table:: Table 3. Use of the rows of block RAM and multiplier sites

   ======  ==========  =====  =====
   Row     Type        Used   Sites
   ======  ==========  =====  =====
   Y 22    DP16KD      45     52
   Y 46    DP16KD      46     52
   Y 70    DP16KD      50     52
   Y 82    DP16KD      41     52
   Y 10    MULT18X18D  32     52
   Y 34    MULT18X18D  27     52
   Y 58    MULT18X18D  33     52
   ======  ==========  =====  =====

Block RAM and Multiplier Sites
==============================

Derivation
----------

The sites are committed in ``constraints/hard_blocks.txt`` and made by
``make floorplan`` from the synthesized netlist in three steps.

1. Seeds 1 to 8 are placed without routing and without fixed sites. The
   sites of the seed with the shortest final wirelength are the first
   floorplan.
2. Seeds 1 to 4 are placed with the current floorplan.
3. ``flow/floorplan.py optimize`` gives each block RAM and multiplier the
   site of its type with the least summed distance to the cells that it
   connects to over those four placements, counting only nets of at most 20
   pins. The assignment is a minimum-cost matching of blocks to free sites
   (Hungarian method), made separately for each type.

Steps 2 and 3 are made twice. Placement is deterministic for one netlist,
floorplan and seed, so the same netlist gives the same floorplan. Each of
the three placement steps takes about 25 minutes on 8 free cores, about 75
minutes in all. The committed floorplan was made from the netlist of run 10
(synthesis key 3f264c1dc2e6f599) and is used unchanged since run 12.

File format
-----------

Each line of the floorplan gives one block its site. The columns are listed
below.

.. table:: Table 4. Columns of the floorplan file

   ========  ====================================================================
   Column    Contents
   ========  ====================================================================
   type      DP16KD or MULT18X18D
   site      BEL name (X89/Y46/EBR1, X69/Y58/MULT18_0)
   instance  hierarchical path of the instance that holds the block
   rank      position of the block among the blocks of its type in its instance,
             in the order of their names when the floorplan was made
   cell      name of the block within its instance when the floorplan was made
   ========  ====================================================================

A block RAM is named after its memory and its slice (memory.0.0), which the
RTL fixes. A multiplier is named after a net of its own instance, which
yosys picks (threshold_y_MULT18X18D_B9), and that name can change when the
logic around the multiplier changes.

Netlist Changes
===============

``flow/floorplan.py apply`` gives each block of a netlist its site before
placement, and the pack stage runs it on every synthesized netlist. The
blocks are matched unit by unit, where a unit is one of the instances of
Table 2.

1. Each unit must hold as many block RAMs and as many multipliers as the
   floorplan gives it. Otherwise the apply fails, naming the unit and both
   counts, and the floorplan must be regenerated.
2. A block whose instance and name are listed takes the listed site.
3. Where an instance has as many blocks left as sites, its blocks take those
   sites in the order of their ranks, the blocks being ordered by name as
   the ranks were. Each such block is reported with the site and the name
   that it replaces.
4. Blocks still left take the remaining sites of their unit in the same
   way, which covers a multiplier that synthesis named after a net of a
   neighbouring instance.

A change to the RTL that renames block RAMs or multipliers therefore keeps
the floorplan, and a change that adds or removes one needs ``make
floorplan`` (about 75 minutes on 8 cores) before ``make pnr``. A netlist in
which the threshold multipliers of all four carrier searches carry a new
name fails the apply of c9f10c5 with 8 problems, and the current apply puts
each of the four on its previous site.

The pack stage checks the apply as follows.

.. table:: Table 5. Floorplan checks of the pack stage

   =====================================================  ==================================
   Input                                                  Required result
   =====================================================  ==================================
   the synthesized netlist and the committed floorplan    every block on its site
   the committed floorplan without its first site         fails
   one multiplier renamed so that its name sorts first    passes, with that multiplier on
   in its instance (``--inject rename``)                  its own previous site
   one multiplier added to a unit (``--inject extra``)    fails on the unit's count
   =====================================================  ==================================

Utilization by Unit
===================

The synthesized netlist of the release commit 1c6cc93 (synthesis key
9f10a5d897d95983, the netlist of run 17) holds the cells below.
``flow/utilization.py`` counts them by the unit that their name gives, and
its totals must agree with the yosys statistics of the same netlist. Cells
are named after a net that they drive or read, so a few cells at the edge
of a unit are counted in its neighbour. The lanes and the symbol path's
carriers are listed apart from the rest of their unit.

.. table:: Table 6. Cells by unit

   =============================  ======  ======  ======  ======  ==========
   Unit                             LUT4   CCU2C   Flops  DP16KD  MULT18X18D
   =============================  ======  ======  ======  ======  ==========
   core                               45      32     119       0           0
   core.adc_input                     98      38     195       1           0
   core.carriers[0].channelizer      952     502   3,679       9          12
   core.carriers[1].channelizer      953     502   3,679       9          12
   core.carriers[2].channelizer      954     502   3,679       9          12
   core.carriers[3].channelizer      951     502   3,751       9          12
   core.carriers[0].search         2,289     772   3,374      16           4
   core.carriers[1].search         2,281     772   3,374      16           4
   core.carriers[2].search         2,277     772   3,374      16           4
   core.carriers[3].search         2,283     772   3,378      16           4
   core.header_test                4,193     552   4,791      19           6
   core.header_test.g_lane[0]        985     333   1,790       0           2
   core.header_test.g_lane[1]        978     333   1,878       0           2
   core.header_test.g_lane[2]        984     333   1,790       0           2
   core.header_test.g_lane[3]        985     348   1,838       0           2
   core.header_test.g_lane[4]        996     333   1,789       0           2
   core.header_test.g_lane[5]        977     333   1,789       0           2
   core.header_test.g_lane[6]        976     333   1,789       0           2
   core.header_test.g_lane[7]        985     348   1,852       0           2
   core.symbol_path                1,116     175   1,063       6           4
   core.symbol_path.g_carrier[0]     795     276   1,371      12           0
   core.symbol_path.g_carrier[1]     820     276   1,371      12           0
   core.symbol_path.g_carrier[2]     874     276   1,371      12           0
   core.symbol_path.g_carrier[3]     814     276   1,371      12           0
   core.link                       2,364      56     796       5           0
   core.sdram_replay               1,797     475   2,445       3           2
   core.regs                         282      83     647       0           0
   core.spi                          101       3     219       0           0
   core.clock_monitor                407      75     462       0           0
   io                                 19       0      92       0           0
   Total                          34,531  10,383  59,116     182          92
   =============================  ======  ======  ======  ======  ==========

A CCU2C holds two LUTs and their carry logic. After packing, run 17 uses
61,205 of the 83,640 logic cells (73.2 %) and 59,042 flops (70.6 %).

Worst Paths by Unit
===================

The latest arrival at any flop or block input of each unit, on the four
seeds of run 17, is listed below for clk_dp, whose period is 12.50 ns.
Arrivals are measured from the launching clock edge and exclude the setup
time of the input. The I/O registers and the unnamed carry cells are left
out. The last column names the input of the latest arrival over the four
seeds.

.. table:: Table 7. Latest clk_dp arrival by unit in run 17 (ns)

   =============================  ======  ======  ======  ======  =================================================
   Unit                           Seed 2  Seed 1  Seed 3  Seed 4  Latest input
   =============================  ======  ======  ======  ======  =================================================
   core.carriers[2].search         11.46   11.22   11.51   11.99  seed 4, held_tag_TRELLIS_FF_Q_39.CE
   core.regs                       10.79   10.66   11.26   11.82  seed 4, read_data_TRELLIS_FF_Q_6.DI
   core.carriers[0].search         10.93   10.94   10.88   11.63  seed 4, returned_valid_TRELLIS_FF_Q.DI
   core.carriers[3].search         10.93   11.10   10.88   11.63  seed 4, returned_valid_TRELLIS_FF_Q.DI
   core.carriers[1].search         11.45   11.13   10.84   11.61  seed 4, returned_valid_TRELLIS_FF_Q.DI
   core.symbol_path.g_carrier[2]   11.28   10.19   10.23    9.49  seed 2, carrier.locks_ignored_TRELLIS_FF_Q_1.DI
   core.symbol_path.g_carrier[1]   11.04   10.18   10.06   10.03  seed 2, carrier.locks_ignored_TRELLIS_FF_Q_30.DI
   core.sdram_replay               10.40    9.92   10.54   10.73  seed 4, presenter.replay_restart_TRELLIS_FF_Q.LSR
   core.symbol_path.g_carrier[3]   10.72   10.37    9.98    9.92  seed 2, carrier.locks_ignored_TRELLIS_FF_Q_1.DI
   core.header_test                10.53   10.50   10.48   10.61  seed 4, window_state_TRELLIS_FF_Q_3.DI
   core.symbol_path                10.24   10.59    9.82    9.22  seed 1, forward_valid_TRELLIS_FF_Q.M
   core.carriers[2].channelizer    10.42   10.27   10.05   10.59  seed 4, u_agc.apply_due_TRELLIS_FF_Q.DI
   core.header_test.g_lane[6]      10.40    9.86   10.22   10.14  seed 2, lane_unit.square_q_TRELLIS_FF_Q_8.M
   core.link                        9.50   10.38    9.41    9.40  seed 1, queue.0.0.DIA5
   core.carriers[1].channelizer     9.71    9.68    9.98   10.26  seed 4, u_agc.chan_i_TRELLIS_FF_Q_3.M
   core.carriers[3].channelizer    10.15   10.18   10.00   10.05  seed 1, u_agc.apply_due_TRELLIS_FF_Q.DI
   core.symbol_path.g_carrier[0]   10.01    9.38    9.44   10.13  seed 4, carrier.locks_ignored_TRELLIS_FF_Q_31.DI
   core.adc_input                  10.03   10.12    9.75    8.85  seed 1, fifo.rd_binary_TRELLIS_FF_Q_5.CE
   core.carriers[0].channelizer     9.53   10.10    9.21    9.90  seed 1, u_matched.step_TRELLIS_FF_Q_2.LSR
   core.header_test.g_lane[7]       9.32    9.68    9.29    9.18  seed 1, lane_unit.square_i_TRELLIS_FF_Q_4.M
   core.header_test.g_lane[1]       9.06    8.95    9.25    9.45  seed 4, lane_unit.square_i_TRELLIS_FF_Q_17.M
   core.clock_monitor               9.37    9.44    9.36    9.09  seed 1, head_TRELLIS_FF_Q_12.DI
   core.header_test.g_lane[2]       8.45    8.24    8.02    9.05  seed 4, lane_unit.best_value_TRELLIS_FF_Q_42.CE
   core                             8.80    8.33    8.06    8.85  seed 4, decided_step_TRELLIS_FF_Q.DI
   core.header_test.g_lane[5]       8.47    8.46    8.67    8.35  seed 3, lane_unit.square_q_TRELLIS_FF_Q_3.M
   core.header_test.g_lane[4]       8.36    8.23    8.63    8.25  seed 3, lane_unit.best_value_TRELLIS_FF_Q_9.CE
   core.header_test.g_lane[3]       7.19    8.27    7.79    8.13  seed 1, lane_unit.dump_TRELLIS_FF_Q.DI
   core.header_test.g_lane[0]       7.97    8.21    7.66    7.84  seed 1, lane_unit.acc_q[1]_TRELLIS_FF_Q_10.M
   core.spi                         3.85    3.21    3.25    4.34  seed 4, request_data_TRELLIS_FF_Q_6.CE
   =============================  ======  ======  ======  ======  =================================================

No unit reaches the 12.50 ns period on any seed. The latest arrival is
11.99 ns, on seed 4, which leaves 0.51 ns of slack. On every seed clk_dp
is set by carrier 2's search, on the same path of 4 logic levels and 10.11
to 10.87 ns of routing. It starts at the enable flop of carrier 2's
channelizer and runs through the search's enable decode and the window
control's CORDIC clear to the search's clear and the first bit of the
sample schedule (token), which is the clock enable of the held sample
registers (held_tag). The enable flop and the decode are placed near X 77
to 92, Y 17 to 27, the CORDIC clear and the token logic near X 32 to 46,
Y 51 to 61, and the held_tag registers near X 96, Y 81 to 84. The two
hops between these places take 7.1 to 7.6 ns of each path.

The paths that set clk_dp in run 16 are no longer among the latest. The
window control's latest input arrives at 11.10 ns (seed 4), the matched
filters' at 10.10 ns (carrier 0, seed 1) and the AGC gain enables' at 8.90
ns. Seed 4 has four further units above 11.50 ns, the register block's read
data (11.82 ns) and the searches of carriers 0, 1 and 3, whose latest input
is the registered header-test result (returned_valid, 11.61 to 11.63 ns).
Carrier 2's result arrives at 11.79 ns on the same seed. The lanes stay
below 10.5 ns on every seed.

Apart from the I/O registers, the reset synchronizers and the clock
monitor's divider on clk_adc, the logic of each other clock lies in one
unit. The latest arrivals over the four seeds are listed below by the
clock edge that captures them.

.. table:: Table 8. Latest arrival of the other clocks in run 17 (ns)

   ==================  =================  =======  ===================================================
   Capturing edge      Unit               Arrival  Input (seed)
   ==================  =================  =======  ===================================================
   clk_sdram, rising   core.sdram_replay  8.00     controller.words_left_TRELLIS_FF_Q.DI (2)
   clk_link, rising    core.link          7.07     carrier[3].packets.base_TRELLIS_FF_Q.CE (4)
   spi_sclk, falling   core.spi           6.37     held_address_TRELLIS_FF_Q_1.CE (4)
   clk_adc, rising     core.adc_input     7.33     slip_adc_TRELLIS_FF_Q.CE (1)
   ==================  =================  =======  ===================================================

Figures
=======

The tables of this document are made by the commands below, so that a new
run changes only the figures and the picture. NETLIST is the synthesized
netlist of ``make synth``, RUN the folder of a ``make pnr`` run with one
folder per seed.

.. table:: Table 9. Commands of the figures

   ========  =====================================================================================
   Table     Command
   ========  =====================================================================================
   1, 2      ``flow/placement_png.py RUN/seed2/routed.json placement.png --regions``
   2, 3      ``flow/floorplan.py summary constraints/hard_blocks.txt``
   6         ``flow/utilization.py NETLIST --stat stat.txt --rst``
   7         ``flow/arrivals.py --by-unit RUN/seed{2,1,3,4}/report.json``
   8         the same with ``--event 'posedge $glbnet$clk_sdram'`` and the other clock edges
   ========  =====================================================================================

The placement figures of Table 2 count every cell that carries a unit's
name after packing. Cells that nextpnr inserts into carry chains carry no
unit name (4,195 in run 17) and are left out.
