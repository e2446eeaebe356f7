========================
Starflower-BDM Floorplan
========================

The top level ``bdm_top`` is a die of four ``bdm_tile`` partitions in two
rows of two, with the top's own logic in an arm between the rows. Each tile
turns its pin edge towards the arm and its south-east pin corner, which
holds the flag, command, clock and reset pins, towards the die centre, so
the rescan loop closes there. The samples enter at the west end of the arm
and the pixels leave at its east end. The position port leaves through the
channel between the two northern tiles, and the register port, the clocks,
the resets and the test ports enter through the channel between the two
southern tiles. The top routes signals on Metal2 to TopMetal1 and runs no
net over a tile.

Every figure in this document comes from one run of the top's flow through
placement, called the reference run below: ``make place-top`` with the
layout scripts of this revision, on the top's synthesized netlist and on
the abstract and slow timing view written from the tile's placed database
(tile outline 1446.72 um by 786.24 um, 16,707 cells at 55.8% utilization).
Figures that rest on the tile's abstract or on estimated parasitics are
estimates. The layout is shown in ``images/bdm_top_placed.png``.

.. figure:: images/bdm_top_placed.png
   :width: 100%

   The placed top of the reference run, drawn from its DEF with the tile
   abstract. The tiles are drawn as their outlines.


1 Die and Tiles
===============

1.1 Die
-------

The die follows from the tile outline. Two tiles and the channel between
them are 2 x 1446.72 + 39.84 = 2933.28 um wide, and two tiles and the arm
are 2 x 786.24 + 340.20 = 1912.68 um high. With a margin of 20.16 um at the
sides and 22.68 um at the top and bottom, the die is 2973.60 um by
1958.04 um (1.52 to 1). The margins and the channel are whole sites of
0.48 um, and the margins and the arm are whole rows of 3.78 um, so the
tiles' tracks and pins fall on the top's tracks in every orientation. The
channel is 83 sites wide, which keeps it within the specification's 40 um.

The specification sized the die at about 2,780 um by 1,830 um from a
planned tile of 1,350 um by 725 um. The synthesized tile at the same 56%
utilization is 7% wider and 8% taller, and the die grows with it.

1.2 Tile placements
-------------------

The tiles are found as the instances of ``bdm_tile`` and placed as given in
the following table, in die coordinates (um).

========  ==========  ===========  =================  ==================
Instance  Position    Orientation  Lower left         Upper right
========  ==========  ===========  =================  ==================
u_tile0   north-west  R0           20.16, 1149.12     1466.88, 1935.36
u_tile1   north-east  MY           1506.72, 1149.12   2953.44, 1935.36
u_tile2   south-west  MX           20.16, 22.68       1466.88, 808.92
u_tile3   south-east  R180         1506.72, 22.68     2953.44, 808.92
========  ==========  ===========  =================  ==================

The tile abstract blocks Metal1 to TopMetal1 over the whole outline, which
keeps every top signal off the tiles. The floorplan stage fails if the
abstract leaves any of these layers open. Only the top's TopMetal2 supply
straps cross a tile.


2 Arm
=====

2.1 Contents
------------

The arm is 2933.28 um long and 340.20 um (90 rows) high, from y = 808.92 um
to y = 1149.12 um. Its placement rows keep two rows from each tile edge, so
86 rows carry cells. A rail on the tile edge would lie half on the tile
abstract, and the TopMetal1 straps stop short of the tiles, so the next
rail would get no via. The band also keeps room for the top's wires into
the tile pins. The channels and margins have no rows, and no cell is placed
on a tile or in a channel.

The units lie along the arm as given in the following table, as the median
and the 10% to 90% range of their cell centres in x (um), after placement
in the reference run.

=========================  ===========  ==============
Unit                       Median x     10% to 90% x
=========================  ===========  ==============
west sample register       111          90 to 150
rescan queue control       1,110        422 to 2,347
centre sample register     1,263        1,201 to 1,768
register file              1,326        1,175 to 1,797
AXI4-Lite slave            1,458        1,378 to 1,500
reset control              1,536        1,519 to 1,544
reduction                  1,542        1,366 to 1,654
scan generator             1,609        287 to 2,054
merge                      2,356        1,108 to 2,700
output skid buffer         2,740        2,453 to 2,846
=========================  ===========  ==============

The placer put the sample registers at the west end, the reduction,
register file and slave at the centre and the merge and its skid buffer at
the east end from the pin positions alone. The merge reaches towards the
centre only with its queue of group descriptors, which the scan generator
fills. The centre sample register has two wires
from point to point, so its place along the arm changes no wire length, and
unguided it sat beside the west register. Its data flops are therefore
fenced in two regions of 80 um by 60 um in the middle of the arm, centred
on the sample pins of the two western tiles (x = 1232.16 um) and of the two
eastern tiles (x = 1741.44 um). No other unit has a region or guide.

2.2 Queue macros
----------------

The three RM_IHPSG13_2P_256x32 macros of the rescan queue sit on the arm
edges outside the span of the four tiles' pin windows (x = 980.1 um to
1993.5 um), 20 um clear of it. Their pins are on one long edge, which faces
the arm's centre line: R0 on the north edge, MX on the south edge. The
placements are given in the following table (um).

===========  ==========  ===========  ================  ================
Macro        Arm edge    Orientation  Lower left        Upper right
===========  ==========  ===========  ================  ================
u_position   north       R0           256.80, 1009.26   959.63, 1146.23
u_mask_low   south       MX           256.80, 808.92    959.63, 945.89
u_mask_high  south       MX           2013.60, 808.92   2716.43, 945.89
===========  ==========  ===========  ================  ================

This leaves 236.6 um at the west end for the sample registers and the
sample bus, and 63.4 um between the two western macros for the wires along
the arm. Rows are cut 10 um around each macro. Each read data pin drives
its capture flop alone, and the flop is put in the first row beside the
pin after global placement. In the reference run the capture flops lie
18 um from their pins on average and never more than 30 um, with no buffer
between.

2.3 Cells and utilization
-------------------------

The synthesized top holds 15,334 standard cells, the three queue macros and
the four tiles. Its cells by unit are given in the following table, with
the area as synthesized, before the scan flops replace the plain ones.

===================================================  ======  ============
Unit                                                 Cells   Area (um2)
===================================================  ======  ============
scan generator, of which                             7,752   135,351
  slot table                                         4,154   74,468
  delay line                                         1,380   27,546
merge                                                3,076   55,172
output skid buffer                                   1,177   16,253
register file                                        1,071   19,153
rescan queue control                                 902     18,097
pixel engine, joining logic                          484     4,351
AXI4-Lite slave                                      339     6,995
reduction                                            145     4,057
west sample register                                 98      4,801
centre sample register                               98      4,801
reset control                                        11      423
top level, ties and joining logic                    181     1,437
Total                                                15,334  270,891
===================================================  ======  ============

The top is 28% above the 12,000 cells of the plan, mostly in the slot table
and the merge, which hold their state in flops. The arm's area use is given
in the following table.

=========================================  ============
Figure                                     Value
=========================================  ============
arm area                                   997,902 um2
queue macro area                           288,800 um2
row area (86 rows, less macro halos)       647,309 um2
cells at the floorplan, scan flops         15,334
cell area at the floorplan, scan flops     318,297 um2
arm utilization at the floorplan           60.8%
row utilization at the floorplan           49.2%
cells after placement and repair           18,507
row utilization after placement            53.4%
=========================================  ============


3 Pins and Channels
===================

3.1 Pin placement
-----------------

The ports are placed by group as given in the following table. The pitch
is the step between neighbouring pins of one layer.

======================================  =============  =====  ==============  ========
Ports                                   Edge           Count  Layer           Pitch
======================================  =============  =====  ==============  ========
smp_valid, smp_first, smp_data          west, arm      98     Metal3          2.94 um
pix_valid, pix_ready, pix_keep,         east, arm      68     Metal3          4.20 um
pix_data
defl_valid, defl_kind, defl_x, defl_y   north channel  33     Metal4          0.96 um
s_axi_*, rst_n, aresetn, test_mode,     south channel  126    Metal2, Metal4  0.48 um
scan_en, scan_in, scan_out
clk, aclk                               south channel  2      TopMetal1       4.56 um
======================================  =============  =====  ==============  ========

The west and east groups are centred on the arm and keep 20 um from the
tile edges. The channel groups keep at least 4.3 um from the tiles. In the
south channel consecutive ports alternate between Metal4 and Metal2 on the
same track. The clock ports sit on TopMetal1 on either side of the die's
centre line (``clk`` at x = 1485.92 um), so the clock trunk runs straight
up the channel.

3.2 Channel capacity
--------------------

Capacities are counted as in the pin-capacity model of "Piano: A
Multi-Constraint Pin Assignment-Aware Floorplanner", as the floor of the
free edge over the track pitch for each layer that runs across the edge.
Metal1 holds the cell rails and TopMetal2 the top grid, so neither is
counted. The pitches are those of the technology LEF that the flow reads:
0.48 um on Metal2 and Metal4, 0.42 um on Metal3 and Metal5 and 2.28 um on
TopMetal1. The counts are given in the following table.

=======================  =========  ==============  ===============  =======  =====
Edge or channel          Free edge  Layers          Tracks           Signals  Use
=======================  =========  ==============  ===============  =======  =====
south channel            39.84 um   Metal2, Metal4  83 + 83 = 166    126      76%
                                    TopMetal1       17               2
north channel            39.84 um   Metal2, Metal4  83 + 83 = 166    33       20%
west edge of the arm     340.20 um  Metal3, Metal5  810 + 810        98       6%
east edge of the arm     340.20 um  Metal3, Metal5  810 + 810        68       4%
arm between the west     63.37 um   Metal3, Metal5  150 + 150        98       33%
queue macros
tile pin window          538.9 um   Metal2, Metal4  1,122 + 1,122    139      6%
=======================  =========  ==============  ===============  =======  =====

The south channel remains the tightest edge. The signals counted between
the west queue macros are the sample bus alone, which must pass there,
while the rest of the arm's traffic may also cross the macros on Metal5
and TopMetal1. The tile pin window is the tile's south edge less the
de-skew buffers and 20 um beside them and beside the corner, as the tile's
floorplan leaves it (x = 887.8 um to 1426.7 um in the tile's frame).

These counts differ from the Starflower-BDM Specification, section 12.5,
for three reasons. The channel is 39.84 um, which still gives 83 tracks a
layer. The arm is 340.20 um and the tile window 538.9 um, both from the
synthesized tile. The TopMetal1 pitch is 2.28 um in the technology LEF of
the kit's OpenROAD platform, which the flow reads, so the count of 17
stands. Note that a TopMetal1 wire needs 1.64 um of width and 1.64 um of
space, so only 12 TopMetal1 wires fit in the channel.


4 Power Grid
============

The top carries its grid on TopMetal1 and TopMetal2, with Metal1 rails in
the arm, and joins the tiles from TopMetal2. The grid is given in the
following table.

===============  ============================  ========  ========  ========
Layer            Shapes                        Width     Gap       Pitch
===============  ============================  ========  ========  ========
Metal1           rails of the arm's rows       0.44 um
TopMetal1        VSS and VDD straps, arm only  4.00 um   4.00 um   60 um
TopMetal2        VDD and VSS straps, full die  10.00 um  5.00 um   60 um
TopMetal2 and    ring in the die margin        4.80 um   2.50 um
TopMetal1
Metal5           straps over each queue macro  2.20 um   2.00 um   16.80 um
===============  ============================  ========  ========  ========

The TopMetal2 straps are the top's supply pins. They run over the tiles and
drop vias onto the tiles' TopMetal1 supply pins through a macro grid that
holds only that connection (2,496 vias in the reference run). The top
draws no other shape over a tile. The TopMetal1 straps are offset so that
the channel between the tiles of a row falls in the middle of the 48 um gap
between two pairs, which leaves the channels to signals. The straps over a
row of tiles meet the arm's grid at the ring, whose TopMetal1 sides run
beside the tiles, so each supply net checks as one grid. The queue macros'
supply pins (VDD!, VDDARRAY! and VSS!) run north-south on Metal4, where
Metal5 straps cross them and join the TopMetal1 straps above.

The power stage fails if a supply pin is on no net, if a top shape other
than TopMetal2 lies over a tile or in a channel, or if no via joins the
tiles. Static IR drop is not yet analysed. Of the 3% limit, 1.0% is the
top's.


5 Clock Trunk
=============

The reference run predates the RTL change of the tile's clock gates
(Design Review, finding 32). The synthesized tile then has 16,808 cells,
its outline is 1448.16 um by 786.24 um at 55.9%, and the die is 2976.48 um
by 1958.04 um with the same margins, channel and arm. The tiles' inner
edges, and the tile clock pins with them, move to x = 1448.16 and
1528.32 um, and ``clk`` stays at x = 1485.92 um, within the channel. The
figures below are those of the reference run.

The clock enters at the south edge and reaches the four tile clock pins at
the die centre. The tile clock pins lie 40.08 um on either side of the
die's centre line and 170.46 um above and below the arm's centre line, as
given in the following table (um).

========  ==================
Instance  Clock pin
========  ==================
u_tile0   1446.72, 1149.48
u_tile1   1526.88, 1149.48
u_tile2   1446.72, 808.56
u_tile3   1526.88, 808.56
========  ==================

The ``clk`` port sits 0.88 um west of the centre line, so its trunk runs
978 um straight up the south channel on TopMetal1 to the die centre
(1486.80, 979.02), where a balanced H of 80.16 um by 340.92 um reaches the
four pins. The tree is built in the clock tree stage, not in the reference
run, whose clocks are ideal. The tile's timing views, written from the
routed tile, give its insertion delay (1.636 ns at the slow corner and
0.704 ns at the fast one in run ``top_signoff_02``), and the top's tree
delays its own registers to the tile pins' arrival plus that delay.


6 Scan Chains
=============

The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain c
passes through chain c mod 2 of tile c / 2, which the RTL already joins to
``scan_in[c]``, and then through a share of the top's own flops before
``scan_out[c]``. The top's flops are split at the median x and then at the
median y of each half, one quarter for the tile whose pins face it, and
each quarter is halved in x for the tile's two chains. Each share is walked
from the tile's ``scan_out`` pin to the nearest flop not yet taken, with the
core clock's flops ahead of the AXI clock's, so a chain changes clock at
most once. No chain ends on a synchroniser's first stage. The chains of the
reference run are given in the following table.

=====  ========  ===========  =========  ======  ==========
Chain  Tile      Tile flops   Top flops  Total   Clocks
=====  ========  ===========  =========  ======  ==========
0      u_tile0   2,244        408        2,652   clk
1      u_tile0   2,244        409        2,653   clk
2      u_tile1   2,244        408        2,652   clk
3      u_tile1   2,244        409        2,653   clk
4      u_tile2   2,244        408        2,652   clk
5      u_tile2   2,244        408        2,652   clk, aclk
6      u_tile3   2,244        408        2,652   clk
7      u_tile3   2,244        408        2,652   clk
=====  ========  ===========  =========  ======  ==========

``scan_en`` reaches the top's scan enables and the tiles' ``scan_en`` pins
through a buffer tree of fanout 8, rooted at the mouth of the south
channel. The chains have not yet been shifted in simulation.


7 Placed Timing
===============

The reference run is timed at the slow corner (1.08 V, 125 C) with the
functional constraints, 5% on-chip variation and the clock uncertainty,
on ideal clocks and placement parasitics, with the tiles by their slow
view. The results are given in the following table.

=======================  ==========  ==========
Figure                   Value       Target
=======================  ==========  ==========
setup WNS                +0.834 ns   -0.365 ns
setup TNS                0.000 ns
setup WNS, aclk          +2.91 ns
recovery WNS             +1.15 ns
hold WNS                 -0.261 ns
=======================  ==========  ==========

The worst setup paths run from the delay line's read pointer into the slot
table's owed counts in the scan generator, through the delivery decision
(5.88 ns of 6.71 ns). The rescan loop's top hops have room: a tile's flag
pins reach the reduction register with 4.98 ns to spare, and the pixel
command reaches the tiles with 5.80 ns. The paths to ``defl_*`` meet their
4.0 ns output budget with 1.98 ns to spare. The only hold misses are 15
write data inputs of the queue macros, which need up to 1.03 ns of hold and
are padded after the clock tree.
