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
the placement repeatable from seed to seed, and every seed of runs 12 to 16
routed within the flow's time limit.

The placement below is that of seed 2, the committed seed, in run 16, the
release run, on the RTL of the release commit ccad5b0 (synthesis key
aedb3b16cf8e0913). Run 16 misses clk_dp on the committed seed (78.71 MHz
against 80 MHz) and on seeds 1 and 4 (74.56 and 78.19 MHz), and meets it
only on seed 3 (82.39 MHz). Every other clock is met on all four seeds,
and no seed has a hold violation. Each dot is one placed cell, coloured by
unit, with X to the right and Y downwards. The ADC pins are on the left
edge, the link pins on the right edge, and the SDRAM and host pins on the
top edge.

.. figure:: ../runs/pnr/16-release-1.0/placement.png

   Figure 1. Placement of run 16, seed 2

The colours of Figure 1 are assigned by ``flow/placement_png.py`` as
follows.

.. table:: Table 1. Colours of the placement picture

   ===========  ==============  =====================================
   Colour       Unit            Cells in run 16
   ===========  ==============  =====================================
   orange       channelizers    22,298
   light blue   carrier search  30,522
   green        lanes           27,792
   dark blue    header test     10,197, not counting the lanes
   yellow       symbol path     14,215
   vermilion    link            3,384
   pink         registers, SPI  1,330
   grey         ADC input       398
   brown        SDRAM           5,491
   black        other           5,206
   ===========  ==============  =====================================

Placement by Unit
=================

Each unit is placed as listed below. X and Y give the tiles that hold the
middle 80 % of the unit's cells in run 16, seed 2, and the rows give the
number of the unit's block RAMs and multipliers on each row of sites.

.. table:: Table 2. Placement and fixed sites by unit

   =============================  ======  =========  ========  ==================================  ==============================
   Unit                            Cells  X          Y         Block RAM rows (blocks)             Multiplier rows (blocks)
   =============================  ======  =========  ========  ==================================  ==============================
   core.adc_input                    370  4 to 89    65 to 69  Y70 (1)
   core.carriers[0].channelizer    5,569  6 to 81    7 to 66   Y22 (7), Y70 (2)                    Y10 (5), Y34 (4), Y58 (3)
   core.carriers[1].channelizer    5,570  23 to 71   3 to 41   Y22 (9)                             Y10 (10), Y34 (2)
   core.carriers[2].channelizer    5,554  22 to 57   6 to 43   Y22 (9)                             Y10 (5), Y34 (7)
   core.carriers[3].channelizer    5,605  5 to 67    4 to 49   Y22 (8), Y46 (1)                    Y10 (10), Y34 (2)
   core.carriers[0].search         7,623  15 to 99   24 to 64  Y22 (3), Y46 (11), Y70 (2)          Y34 (2), Y58 (2)
   core.carriers[1].search         7,610  18 to 64   69 to 92  Y70 (7), Y82 (9)                    Y58 (4)
   core.carriers[2].search         7,613  10 to 74   45 to 68  Y46 (11), Y70 (4), Y82 (1)          Y58 (4)
   core.carriers[3].search         7,672  13 to 70   7 to 64   Y22 (3), Y46 (11), Y70 (2)          Y34 (2), Y58 (2)
   core.header_test               10,188  35 to 118  45 to 77  Y22 (1), Y46 (3), Y70 (15)          Y58 (6)
   core.header_test.g_lane[0]      3,438  86 to 123  16 to 39                                      Y34 (2)
   core.header_test.g_lane[1]      3,434  35 to 113  26 to 41                                      Y34 (2)
   core.header_test.g_lane[2]      3,435  83 to 116  5 to 36                                       Y34 (2)
   core.header_test.g_lane[3]      3,524  78 to 120  44 to 60                                      Y58 (2)
   core.header_test.g_lane[4]      3,457  23 to 112  51 to 64                                      Y58 (2)
   core.header_test.g_lane[5]      3,434  28 to 101  43 to 79                                      Y58 (2)
   core.header_test.g_lane[6]      3,525  3 to 110   59 to 91                                      Y58 (2)
   core.header_test.g_lane[7]      3,537  2 to 101   25 to 56                                      Y34 (2)
   core.symbol_path                2,564  83 to 122  62 to 91  Y82 (6)                             Y58 (4)
   core.symbol_path.g_carrier[0]   2,913  56 to 118  69 to 91  Y22 (2), Y46 (6), Y70 (4)
   core.symbol_path.g_carrier[1]   2,913  64 to 106  81 to 92  Y82 (12)
   core.symbol_path.g_carrier[2]   2,909  60 to 114  78 to 92  Y82 (12)
   core.symbol_path.g_carrier[3]   2,915  61 to 116  71 to 92  Y46 (3), Y70 (9)
   core.link                       3,288  70 to 122  20 to 84  Y70 (4), Y82 (1)
   core.sdram_replay               5,381  91 to 120  3 to 27   Y22 (3)                             Y10 (2)
   core.regs                       1,068  66 to 102  8 to 50
   core.spi                          311  92 to 100  4 to 19
   core.clock_monitor                946  12 to 97   44 to 67
   core                              225  80 to 112  11 to 66
   io                                 75  64 to 116  0 to 7
   =============================  ======  =========  ========  ==================================  ==============================

The channelizers fill the upper left, mostly above the block RAM row at
Y 46, with most of their multipliers on the row at Y 10. The carrier
searches take the middle band, and three of them have 11 of their 16 block
RAMs on the row at Y 46. Carrier 1's search sits in the lower left instead.
The header test's tables hold 15 block RAMs of the row at Y 70, and the
lanes are spread over the middle of the die with their multipliers on the
rows at Y 34 and Y 58. The symbol path fills the lower right, with the
delay banks of carriers 1 and 2 on the bottom row at Y 82. The SDRAM unit
sits in the top right corner beside the bank 1 pins, and the link along the
right edge beside bank 3.

The rows are used as follows in run 16.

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

The synthesized netlist of the release commit ccad5b0 (synthesis key
aedb3b16cf8e0913, the netlist of run 16) holds the cells below.
``flow/utilization.py`` counts them by the unit that their name gives, and
its totals must agree with the yosys statistics of the same netlist. Cells
are named after a net that they drive or read, so a few cells at the edge
of a unit are counted in its neighbour. The lanes and the symbol path's
carriers are listed apart from the rest of their unit.

.. table:: Table 6. Cells by unit

   =============================  ======  ======  ======  ======  ==========
   Unit                             LUT4   CCU2C   Flops  DP16KD  MULT18X18D
   =============================  ======  ======  ======  ======  ==========
   core                               42      32     119       0           0
   core.adc_input                     98      38     195       1           0
   core.carriers[0].channelizer      951     502   3,593       9          12
   core.carriers[1].channelizer      952     502   3,593       9          12
   core.carriers[2].channelizer      954     493   3,593       9          12
   core.carriers[3].channelizer      951     484   3,665       9          12
   core.carriers[0].search         2,352     770   3,368      16           4
   core.carriers[1].search         2,339     770   3,368      16           4
   core.carriers[2].search         2,342     770   3,368      16           4
   core.carriers[3].search         2,397     770   3,372      16           4
   core.header_test                4,268     552   4,791      19           6
   core.header_test.g_lane[0]        980     333   1,790       0           2
   core.header_test.g_lane[1]        977     333   1,789       0           2
   core.header_test.g_lane[2]        978     333   1,789       0           2
   core.header_test.g_lane[3]        989     348   1,837       0           2
   core.header_test.g_lane[4]        998     333   1,791       0           2
   core.header_test.g_lane[5]        977     333   1,789       0           2
   core.header_test.g_lane[6]        979     333   1,878       0           2
   core.header_test.g_lane[7]        987     348   1,852       0           2
   core.symbol_path                1,141     175   1,063       6           4
   core.symbol_path.g_carrier[0]     810     276   1,371      12           0
   core.symbol_path.g_carrier[1]     810     276   1,371      12           0
   core.symbol_path.g_carrier[2]     804     276   1,373      12           0
   core.symbol_path.g_carrier[3]     812     276   1,371      12           0
   core.link                       2,375      56     796       5           0
   core.sdram_replay               1,904     475   2,445       3           2
   core.regs                         253      83     649       0           0
   core.spi                           87       3     219       0           0
   core.clock_monitor                338      75     458       0           0
   io                                 19       0      92       0           0
   Total                          34,864  10,348  58,748     182          92
   =============================  ======  ======  ======  ======  ==========

A CCU2C holds two LUTs and their carry logic. After packing, run 16 uses
61,440 of the 83,640 logic cells (73.5 %) and 58,674 flops (70.2 %).

Worst Paths by Unit
===================

The latest arrival at any flop or block input of each unit, on the four
seeds of run 16, is listed below for clk_dp, whose period is 12.50 ns.
Arrivals are measured from the launching clock edge and exclude the setup
time of the input. The last column names the input of the latest arrival
over the four seeds.

.. table:: Table 7. Latest clk_dp arrival by unit in run 16 (ns)

   =============================  ======  ======  ======  ======  =================================================
   Unit                           Seed 2  Seed 1  Seed 3  Seed 4  Latest input
   =============================  ======  ======  ======  ======  =================================================
   core.carriers[0].channelizer    12.44   13.21   12.10   10.59  seed 1, u_matched.job_count_TRELLIS_FF_Q_5.CE
   core.carriers[3].search         12.37   11.70   11.45   12.79  seed 4, control.current_TRELLIS_FF_Q_139.CE
   core.carriers[0].search         12.70   12.28   11.35   12.10  seed 2, control.index_TRELLIS_FF_Q_2.CE
   core.regs                       12.19   11.94   11.91   11.62  seed 2, read_data_TRELLIS_FF_Q_14.DI
   core.carriers[3].channelizer    10.62   11.46   10.89   11.73  seed 4, u_agc.gain_TRELLIS_FF_Q_7.CE
   core.carriers[2].channelizer    10.93   10.77   11.27   11.49  seed 4, u_agc.gain_TRELLIS_FF_Q_6.CE
   core.header_test                11.45   11.15   10.67   10.48  seed 2, window_state_TRELLIS_FF_Q_26.M
   core.carriers[1].search         11.01   11.31   10.62   10.68  seed 1, returned_valid_TRELLIS_FF_Q.DI
   core.carriers[2].search         10.99   11.27   11.03   11.07  seed 1, returned_valid_TRELLIS_FF_Q.DI
   core.carriers[1].channelizer    10.45   10.19   10.33   11.07  seed 4, u_agc.gain_TRELLIS_FF_Q_6.CE
   core.sdram_replay               10.40    9.75    9.94   10.83  seed 4, presenter.replay_restart_TRELLIS_FF_Q.LSR
   core.symbol_path.g_carrier[2]   10.19   10.70   10.08   10.05  seed 1, carrier.locks_ignored_TRELLIS_FF_Q_31.DI
   core.symbol_path.g_carrier[1]   10.20   10.25   10.22   10.32  seed 4, carrier.locks_ignored_TRELLIS_FF_Q_30.DI
   core.header_test.g_lane[3]       8.15   10.28    8.24    8.15  seed 1, lane_unit.best_value_TRELLIS_FF_Q_3.CE
   core.symbol_path.g_carrier[3]    9.98   10.14    9.43   10.21  seed 4, carrier.locks_ignored_TRELLIS_FF_Q_1.DI
   core.header_test.g_lane[6]       9.97   10.01    9.85    9.86  seed 1, lane_unit.square_q_TRELLIS_FF_Q_4.M
   core.clock_monitor               9.70    9.07    9.99    9.71  seed 3, head_TRELLIS_FF_Q_42.DI
   core.symbol_path.g_carrier[0]    9.41    9.79    9.96    9.97  seed 4, carrier.locks_ignored_TRELLIS_FF_Q_31.DI
   core.link                        9.81    9.92    9.38    9.36  seed 1, queue.0.0.DIA2
   core.adc_input                   9.80    9.52    9.82    9.48  seed 3, count_next_TRELLIS_FF_Q_4.CE
   core.header_test.g_lane[0]       9.75    9.69    9.76    9.52  seed 3, lane_unit.acc_q[1]_TRELLIS_FF_Q_23.M
   core.header_test.g_lane[7]       9.47    9.33    9.38    9.61  seed 4, lane_unit.square_i_TRELLIS_FF_Q_14.M
   core.header_test.g_lane[1]       8.77    9.05    9.01    9.55  seed 4, lane_unit.square_q_TRELLIS_FF_Q_2.M
   core                             8.69    8.97    8.65    9.24  seed 4, symbol_enable_TRELLIS_FF_Q_3.DI
   core.symbol_path                 8.72    9.15    8.93    8.79  seed 1, estimate.base_address_TRELLIS_FF_Q_11.M
   core.header_test.g_lane[2]       8.23    8.85    8.19    8.34  seed 1, lane_unit.ring[1]_TRELLIS_FF_Q_162.CE
   core.header_test.g_lane[5]       8.68    8.44    8.70    8.63  seed 3, lane_unit.square_i_TRELLIS_FF_Q_5.M
   core.header_test.g_lane[4]       8.27    8.36    7.97    8.50  seed 4, lane_unit.square_q_TRELLIS_FF_Q_32.M
   core.spi                         4.04    4.53    3.88    3.99  seed 1, request_write_TRELLIS_FF_Q.LSR
   =============================  ======  ======  ======  ======  =================================================

Three units pass the 12.50 ns period, and one of them sets clk_dp on each
seed. On seeds 2 and 4 it is the window control of a carrier search
(carrier 0 at 12.70 ns and carrier 3 at 12.79 ns). The worst paths start
at the index flop (seed 2) and the few_free flop (seed 4), and end through
the FIFO pop logic (fifo_pop) on the clock enables of the index and current
registers. On seeds 1 and 3 it is carrier 0's channelizer. Its worst path
runs from the tail_first flop of the second half-band filter (u_hb2) to
the step register of the matched filter, and its latest inputs are the
clock enables of the matched filter's job counter (13.21 ns on seed 1 and
12.10 ns on seed 3). No input of seed 3 arrives later than 12.10 ns. The
register block's read data (12.19 ns on seed 2) is the only other unit
above 12.00 ns on any seed. The lanes stay below 10.3 ns on every seed.

Apart from the I/O registers, the reset synchronizers and the clock
monitor's divider on clk_adc, the logic of each other clock lies in one
unit. The latest arrivals over the four seeds are listed below by
launching clock edge.

.. table:: Table 8. Latest arrival of the other clocks in run 16 (ns)

   ==================  =================  =======  ===========================================================================================================================
   Launching edge      Unit               Arrival  Input (seed)
   ==================  =================  =======  ===========================================================================================================================
   clk_sdram, rising   core.sdram_replay  7.71     controller.words_left_TRELLIS_FF_Q.DI (1)
   clk_link, rising    core.link          6.89     carrier[0].packets.send_slot_TRELLIS_FF_Q_3.CE (3)
   spi_sclk, falling   core.spi           7.10     edge_number_LUT4_Z_2_C_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_B_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_24_A_TRELLIS_FF_Q.DI (4)
   clk_adc, rising     core.adc_input     5.39     slip_adc_TRELLIS_FF_Q.CE (3)
   ==================  =================  =======  ===========================================================================================================================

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
unit name (4,167 in run 16) and are left out.
