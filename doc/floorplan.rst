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

Every figure in this document is that of run Top route 02, the routed and
extracted layout of the top built by the layout scripts of this revision on
the tile rebuilt from the frozen outline, unless it names another run.
Figures of the sign-off, the flat timing and the IR-drop analysis come from
Clean sign-off 03 (run ``signoff_clean_03``), the whole sign-off of commit
``eef9520`` in a clean checkout, and say so. That run rebuilt both levels
from their sources and gave the same DEF files as Top route 02 and its
tile.

.. figure:: images/bdm_top_routed.png
   :width: 100%

   The routed top of Top route 02, drawn from its final database by ``make
   image-top``, with the tiles as their outlines and the queue SRAMs and the
   arm's units labelled.


1 Die and Tiles
===============

1.1 Die
-------

The outline is frozen at the one that the tile's 56% utilization gave at
RTL freeze (Starflower-BDM Specification, section 12.1). The tile is
1,448.16 um by 786.24 um and the die 2,976.48 um by 1,958.04 um (1.52 to
1). The floorplans of both levels take their die from these figures, so a
later netlist moves the utilization and not the outline.

The channel and the arm take what the tiles leave. With a margin of
20.16 um (42 sites) at the sides, the channel between the tiles of a row is
2,976.48 - 2 x 20.16 - 2 x 1,448.16 = 39.84 um, or 83 sites of 0.48 um,
which keeps it within the specification's 40 um. With a margin of 22.68 um
(6 rows) at the top and bottom, the arm is 1,958.04 - 2 x 22.68 -
2 x 786.24 = 340.20 um, or 90 rows of 3.78 um. The tile height is 208 whole
rows, so the tiles' tracks and pins fall on the top's tracks in every
orientation. The floorplan stage fails if the tile outline leaves a
channel or an arm that is not a whole number of sites or rows.

1.2 Tile placements
-------------------

The tiles are placed as given in the following table, in die coordinates
(um).

========  ==========  ===========  =================  ==================
Instance  Position    Orientation  Lower left         Upper right
========  ==========  ===========  =================  ==================
u_tile0   north-west  R0           20.16, 1149.12     1468.32, 1935.36
u_tile1   north-east  MY           1508.16, 1149.12   2956.32, 1935.36
u_tile2   south-west  MX           20.16, 22.68       1468.32, 808.92
u_tile3   south-east  R180         1508.16, 22.68     2956.32, 808.92
========  ==========  ===========  =================  ==================

The tile abstract blocks Metal1 to TopMetal1 over the whole outline, which
keeps every top signal off the tiles. The floorplan stage fails if the
abstract leaves any of these layers open. Only the top's TopMetal2 supply
straps cross a tile.


2 Arm
=====

2.1 Contents
------------

The arm is 2,936.16 um long and 340.20 um (90 rows) high, from y =
808.92 um to y = 1149.12 um. Its placement rows keep two rows from each
tile edge, so 86 rows carry cells. A rail on the tile edge would lie half
on the tile abstract, and the TopMetal1 straps stop short of the tiles, so
the next rail would get no via. The band also keeps room for the top's
wires into the tile pins. The channels and margins have no rows.

.. figure:: images/bdm_top_arm.png
   :width: 100%

   The arm of Top route 02 at twice the scale, drawn from the final
   database by ``make image-top``.

The units lie along the arm as given in the following table, as the median
and the 10% to 90% range of their cell centres in x (um), in the placed
database of Top route 02.

=========================  ===========  ==============
Unit                       Median x     10% to 90% x
=========================  ===========  ==============
west sample register       200          148 to 264
rescan queue control       1,039        315 to 2,347
register file              1,235        1,134 to 1,790
centre sample register     1,265        1,202 to 1,764
AXI4-Lite slave            1,421        1,311 to 1,481
reset control              1,526        1,498 to 1,535
reduction                  1,545        1,329 to 1,758
scan generator             1,547        863 to 1,960
merge                      2,361        1,671 to 2,734
output skid buffer         2,622        2,343 to 2,842
=========================  ===========  ==============

The placer puts the sample register at the west end, beside the low mask
SRAM, the reduction, register file and slave at the centre and the merge
and its skid buffer at the east end from the pin positions alone. The
queue control spreads between its three SRAMs, and the scan generator's
delay line lies west of the centre (median x = 866 um). The centre sample
register has two wires from point to point, so its place along the arm
changes no wire length, and unguided it sat beside the west register. Its
data flops are therefore fenced in two regions of 80 um by 60 um on the
arm's centre line, centred on the sample pins of the two western tiles
(x = 1,233.60 um) and of the two eastern tiles (x = 1,742.88 um). No other
unit has a region or guide.

2.2 Queue macros
----------------

The three RM_IHPSG13_2P_256x32 macros of the rescan queue sit on the arm
edges outside the span of the four tiles' pins (x = 981.5 um to
1,995.0 um). Their pins are on one long edge, which faces the arm's centre
line: R0 on the north edge, MX on the south edge. The placements are given
in the following table (um).

===========  ==========  ===========  ================  ================
Macro        Arm edge    Orientation  Lower left        Upper right
===========  ==========  ===========  ================  ================
u_position   north       R0           30.24, 1009.26    733.07, 1146.23
u_mask_low   south       MX           258.24, 808.92    961.07, 945.89
u_mask_high  south       MX           2015.04, 808.92   2717.87, 945.89
===========  ==========  ===========  ================  ================

The two mask macros keep 20 um from the span of the tile pins. The position
macro sits at the west end of the arm, 10 um inside it, because the two
west macros face each other across a gap of 63.37 um. With both beside the
pin span, every wire of both pin rows and of the cells in the gap left it
at its east end, and global routing overflowed there by 111 tracks (61 on
Metal3, 32 on Metal5). With the position macro at the west end, the gap is
475 um long instead of 703 um, and its mouth lies 228 um further west and
opens onto the free rows above the east end of the low mask macro. The
sample register takes the 238 um left beside the low mask macro.

Metal3 is the only horizontal layer in the gap below the macros' Metal5
straps. The global router holds it back by 0.15 instead of 0.40, and
Metal2 in the arm by 0.40 instead of 0.65. The global route then ends with
one track over on one gcell edge, at the position macro's south-east
corner, where the router reports a free track, and detailed routing ends
with no violation (Top route 02).

Rows are cut 10 um around each macro. Each read data pin drives its
capture flop alone, and the flop is put in the first row beside the pin
after global placement, with no buffer allowed on the wire.

2.3 Cells and utilization
-------------------------

The synthesized top holds 15,376 standard cells, the three queue macros and
the four tiles. Its cells by unit are given in the following table, with
the area as synthesized, before the scan flops replace the plain ones.

===================================================  ======  ============
Unit                                                 Cells   Area (um2)
===================================================  ======  ============
scan generator                                       7,706   134,754
merge                                                3,135   55,443
output skid buffer                                   1,131   16,114
register file                                        1,087   19,273
rescan queue control                                 935     18,353
pixel engine, joining logic                          470     4,375
AXI4-Lite slave                                      383     7,842
reduction                                            145     4,055
west sample register                                 98      4,801
centre sample register                               98      4,805
reset control                                        11      423
top level, ties and joining logic                    177     1,397
Total                                                15,376  271,635
===================================================  ======  ============

The arm's area use is given in the following table. The final count is
that of ``scripts/cell_counts.py``, without filler cells.

=========================================  ============
Figure                                     Value
=========================================  ============
arm area                                   998,882 um2
queue macro area                           288,800 um2
row area (86 rows, less macro halos)       648,245 um2
cell area at the floorplan, scan flops     319,198 um2
arm utilization at the floorplan           60.9%
row utilization at the floorplan           49.2%
cells after placement and repair           18,699
row utilization after placement            53.6%
cells in the final database                20,137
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
centre line (``clk`` at x = 1,485.92 um, ``aclk`` at x = 1,490.48 um), so
the clock trunk runs straight up the channel.

3.2 Channel capacity
--------------------

Capacities are counted as in the Starflower-BDM Specification, section
12.5, as the floor of the free edge over the track pitch for each layer
that runs across the edge: 0.48 um on Metal2 and Metal4, 0.42 um on Metal3
and Metal5 and 2.28 um on TopMetal1. The counts are given in the following
table.

=======================  =========  ==============  ===============  =======  =====
Edge or channel          Free edge  Layers          Tracks           Signals  Use
=======================  =========  ==============  ===============  =======  =====
south channel            39.84 um   Metal2, Metal4  83 + 83 = 166    126      76%
                                    TopMetal1       17               2
north channel            39.84 um   Metal2, Metal4  83 + 83 = 166    33       20%
west edge of the arm     340.20 um  Metal3, Metal5  810 + 810        98       6%
east edge of the arm     340.20 um  Metal3, Metal5  810 + 810        68       4%
gap between the west     63.37 um   Metal3, Metal5  150 + 150        98       33%
queue macros
tile pin window          540.4 um   Metal2, Metal4  1,125 + 1,125    139      6%
=======================  =========  ==============  ===============  =======  =====

The south channel remains the tightest edge. The signals counted in the
gap between the west queue macros are the sample bus alone, which must
pass there, while the rest of the arm's traffic may also cross the macros
on TopMetal1. The tile pin window is the tile's south edge less the de-skew
buffers and the room beside them and beside the corner, as the tile's
floorplan leaves it (x = 887.8 um to 1,428.2 um in the tile's frame). A
TopMetal1 wire needs 1.64 um of width and 1.64 um of space, so only 12
TopMetal1 wires fit in the channel.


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
holds only that connection (2,496 vias). The top draws no other shape over
a tile. The TopMetal1 straps are offset by 54.08 um, so that the channel
between the tiles of a row falls in the middle of the 48 um gap between two
pairs, which leaves the channels to signals. The straps over a row of
tiles meet the arm's grid at the ring, whose TopMetal1 sides run beside the
tiles, so each supply net checks as one grid. The queue macros' supply
pins (VDD!, VDDARRAY! and VSS!) run north-south on Metal4, where Metal5
straps cross them and join the TopMetal1 straps above.

The power stage fails if a supply pin is on no net, if a top shape other
than TopMetal2 lies over a tile or in a channel, or if no via joins the
tiles. Of the 3% static IR-drop limit, 1.0% is the top's. The static
analysis of Clean sign-off 03 gives the top 0.070% and the tile 0.042%.


5 Clock
=======

5.1 Trunk
---------

The clock enters at the south edge and reaches the four tile clock pins at
the die centre. The tile clock pins lie 40.08 um on either side of the
die's centre line and 170.46 um above and below the arm's centre line, as
given in the following table with their arrival.

========  ==================  ==============  ==============
Instance  Clock pin (um)      Arrival, slow   Arrival, fast
========  ==================  ==============  ==============
u_tile0   1448.16, 1149.48    0.866 ns        0.353 ns
u_tile1   1528.32, 1149.48    0.865 ns        0.353 ns
u_tile2   1448.16, 808.56     0.867 ns        0.354 ns
u_tile3   1528.32, 808.56     0.867 ns        0.353 ns
========  ==================  ==============  ==============

``clk`` enters at a buffer in the arm's lowest row at the mouth of the
south channel, which feeds the tile split and the top's own tree. The split
on the arm's centre line drives one buffer beside each tile clock pin, so
the four pins see equal wires and stages and lie 0.002 ns apart at the slow
corner. The top's registers hang below a root that six delay buffers put
behind the mouth, so that the mean arrival of the top's registers, 2.571 ns
at the slow corner, follows the tile's registers, at 0.866 + 1.634 =
2.501 ns (tile pin arrival and tile insertion delay), by 0.070 ns. At the
fast corner the offset is 0.030 ns. ``aclk`` has its own root behind twelve
delay buffers, and its registers' mean is 2.544 ns at the slow corner.

5.2 Skew
--------

The final clock report of the layout flow takes the spread of the clock
arrival over the ``clk`` registers, with the macros' clock pins left out,
and for Top route 02 it gives 0.211 ns at the slow corner and 0.088 ns at
the fast one. The ``aclk`` registers lie within 0.008 ns of each other and
inside the ``clk`` range. The sign-off's clocks check takes the spread over
the same 3,165 pins at the slow corner, and its port skew is the largest
distance of a register's arrival from the mean. The figures of Clean
sign-off 03 are given in the following table.

=====================  ==========  ==========
Figure                 bdm_top     bdm_tile
=====================  ==========  ==========
clock skew             0.228 ns    0.092 ns
port skew              0.133 ns    0.048 ns
mean clock arrival     2.588 ns    1.785 ns
=====================  ==========  ==========

The top's arrivals in the sign-off run from 2.494 ns to 2.722 ns, against
2.487 ns to 2.698 ns in the flow's report. The sign-off times its own
extraction, whose slow corner scales the kit's nominal capacitance by
1.12, while the flow's report uses the nominal extraction. The register
farthest from the mean is ``u_samples_west.out_data[33]``, at the late
end.

The arrivals along the tree are given in the following table, for the
3,165 ``clk`` register pins (3,164 scan flops and the lockup latch) at the
slow corner. They were read at each stage's output from the final netlist
and its extracted parasitics with OpenSTA, which reproduces the figures of
the final clock report. The latch lies inside the range of the flops.

===================================  =======  ================  ========
Stage                                Buffers  Arrival (ns)      Spread
===================================  =======  ================  ========
mouth, six delay buffers and root    8        0.527 to 1.261    0.000
first tree buffer                    1        1.409             0.000
tree levels 1 to 5                   23       1.588 to 2.207    0.062
last tree level                      58       2.338 to 2.464    0.126
leaf buffers and registers           397      2.487 to 2.698    0.211
===================================  =======  ================  ========

The root and trunk add no spread, because every top register is behind the
same mouth, delay buffers and root. They set only the registers' mean
against the tiles. The branch buffers that the clock tree stage adds under
a root with more than 8 leaves are not in this layout, because each root
drives a single tree buffer. The spread is therefore that of the tree
below the root, which covers the 2,936 um arm in eight levels. It is 0.062 ns at the fifth level and grows to 0.126 ns and
0.211 ns in the last two, whose stages range from 0.188 ns to 0.267 ns and
from 0.150 ns to 0.243 ns.

The queue SRAMs' clock pins are not in either figure, since macro pins are
left out. Each macro's pins are driven by a buffer of its capture flops'
leaf type, fed from the net that feeds that leaf and sized to the captures'
mean arrival. At the slow corner they arrive within 0.025 ns of their
captures' mean, as given in the following table, and 0.036 ns to 0.085 ns
after the mean of all ``clk`` registers.

===========  ==============  =====================  ====================
Macro        Clock pins      Captures, mean         Captures, range
===========  ==============  =====================  ====================
u_position   2.633 ns        2.641 ns               2.564 to 2.698 ns
u_mask_low   2.655 ns        2.630 ns               2.563 to 2.698 ns
u_mask_high  2.607 ns        2.585 ns               2.535 to 2.672 ns
===========  ==============  =====================  ====================

The clock tree stage's own report of these pins gives 2.13 ns to 2.15 ns,
because it is written before the root's delay buffers go in. The SRAMs'
clock buffers hang on three nets of the last tree level. Each of these nets
also runs about 160 um to 350 um to its macro's clock buffer and carries
0.053 pF to 0.061 pF of wire, the most of the 58 against a median of
0.027 pF. Their 168 registers arrive at 2.617 ns to 2.698 ns and hold the
late end of the spread. Without them the other 2,997 registers lie within
0.175 ns.

5.3 Hold at the tile ports
--------------------------

A path into a tile is launched by a top register and captured by a tile
port register, and a path out of a tile the other way round, so hold at
the tile ports depends on the top's port registers against the tile's
registers and not on the spread of the whole tree. The figures at the fast
corner, where hold is tightest, are given in the following table. The
register arrivals and slacks were read from the final netlist and its
extracted parasitics with the tile's fast timing view.

================================================  ===================
Figure                                            Value
================================================  ===================
tile registers (pin arrival and insertion)        1.051 ns
top registers launching into a tile (267)         1.052 to 1.112 ns
top registers capturing from a tile (580)         1.056 to 1.092 ns
all ``clk`` registers, mean                       1.081 ns
worst hold slack into a tile                      0.273 ns
worst hold slack out of a tile                    0.261 ns
================================================  ===================

A top register that is later than the tile's registers adds hold margin to
the paths into the tile and takes it from the paths out of the tile. The
launching registers are 0.001 ns to 0.061 ns late, which only adds margin.
The capturing registers are 0.005 ns to 0.041 ns late, which is what the
tree costs the paths out of the tiles. Neither the earliest nor the latest
register of the tree is among the port registers, whose spread is 0.059 ns
against 0.088 ns for all ``clk`` registers. The worst path into a tile
ends at ``cfg_addr[3]`` of ``u_tile1``, and the worst path out of a tile
runs from ``flag_short[5]`` of ``u_tile3`` to the reduction's mask
register. Both have more room than the top's worst hold path, at 0.078 ns.

The flat timing of Clean sign-off 03 gives hold shares of 0.107 ns and
more at the tile inputs and of 0.041 ns and more at the outputs. The
smallest are at ``scan_out[0]`` of ``u_tile1`` and ``scan_out[1]`` of
``u_tile3``, whose paths run from the tile's last chain flop to the first
top flop of the chain.


6 Scan Chains
=============

The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain c
passes through chain c mod 2 of tile c / 2, which the RTL already joins to
``scan_in[c]``, and then through a share of the top's own flops before
``scan_out[c]``. The top's flops are split at the median x and then at the
median y of each half, one quarter for the tile whose pins face it, and
each quarter is halved in x for the tile's two chains. Each share is walked
from the tile's ``scan_out`` pin to the nearest flop not yet taken, with
the core clock's flops ahead of the AXI clock's, so a chain changes clock
at most once. No chain ends on a synchroniser's first stage. The chains are
given in the following table.

=====  ========  ===========  =========  ======  ==========
Chain  Tile      Tile flops   Top flops  Total   Clocks
=====  ========  ===========  =========  ======  ==========
0      u_tile0   2,244        409        2,653   clk
1      u_tile0   2,244        410        2,654   clk
2      u_tile1   2,244        410        2,654   clk
3      u_tile1   2,244        410        2,654   clk
4      u_tile2   2,244        409        2,653   clk
5      u_tile2   2,244        410        2,654   clk, aclk
6      u_tile3   2,244        409        2,653   clk
7      u_tile3   2,244        410        2,654   clk
=====  ========  ===========  =========  ======  ==========

Chain 5 passes from ``clk`` to ``aclk`` through the lockup latch
``scan_lockup_5_1``, transparent while ``clk`` is low. In shift mode its
input keeps 0.410 ns of hold at the slow corner and 0.141 ns at the fast
one. ``scan_en`` reaches the top's scan enables and the tiles' ``scan_en``
pins through a buffer tree of fanout 8, rooted at the mouth of the south
channel.


7 Timing
========

The final database of Top route 02 is timed with the functional
constraints, 5% on-chip variation, the clock uncertainty, propagated clocks
and extracted parasitics, with the tiles by their timing views. The results
are given in the following table.

=====================================  ==========
Figure                                 Value
=====================================  ==========
setup WNS, slow corner                 +0.978 ns
setup TNS, slow corner                 0.000 ns
hold WNS, slow corner                  +0.205 ns
setup WNS, fast corner                 +2.429 ns
hold WNS, fast corner                  +0.078 ns
router DRC markers                     0
antenna violations                     0
diodes at the tile edges               596
=====================================  ==========

The routing stage's electrical report lists four nets at a fanout of 9
against the libraries' 8: three ``scan_en`` tree nets and one repair
buffer's net. Each holds eight loads and one of the diodes that the routing
stage puts beside every tile input, which the sign-off's fanout limit
leaves aside. Clean sign-off 03 gives the top +0.970 ns of setup slack
at the slow corner and +0.061 ns of hold slack at the fast corner.


8 Spare Cells
=============

From release 1.1 both levels carry spare cells for later metal-only
changes. They stand in clusters, and every cluster holds at least one cell
of each kind given in the following table, with every input tied low and
the output open.

=====  ==================  ======  ===========
Kind   Cell                Inputs  dont_touch
=====  ==================  ======  ===========
inv    sg13g2_inv_1        1       yes
buf    sg13g2_buf_2        1       yes
nand2  sg13g2_nand2_1      2       yes
nor2   sg13g2_nor2_1       2       yes
and2   sg13g2_and2_1       2       yes
or2    sg13g2_or2_1        2       yes
xor2   sg13g2_xor2_1       2       yes
mux2   sg13g2_mux2_1       3       yes
flop   sg13g2_sdfrbpq_1    5       no
=====  ==================  ======  ===========

The flop is the design's scan flop, so a change can also put it in a
chain. The 20 inputs of a cluster share three ``sg13g2_tielo`` cells of at
most eight loads each, which keeps them within the libraries' fanout limit
of 8. Spares are named ``spare_cNN_KIND_N`` and their tie cells
``spare_cNN_tie_N``. The flops carry no dont_touch, because the clock tree
builder stops on a flop that has it. A level must carry at least 200
spares and at least 1% of its final cells, counted without filler cells.
Every spare is listed with its cluster and position in
``doc/tables/spares.csv``, which ``make spare-table`` writes after it has
checked the count, the kinds of every cluster, the ties, the open outputs
and the distances below.

8.1 Cluster pattern
-------------------

A plain grid over the die would put most of the top's clusters on the
tiles, where the top has no rows. The clusters are therefore planned from
where the logic lies, which is every standard cell but fill, decap,
antenna and tap cells. The logic is counted in 10 um bins, and centres
are tried on a 20 um lattice. A lattice point may take a cluster if the
rows within 20 um of it hold 70 um of free sites, one piece of which is
long enough for the flop. A centre serves a bin if the bin's far corner
lies within 150 - 14 - 7 = 129 um of it, where 14 um is allowed for the
spread of the cluster's cells about the centre and 7 um is half the bin's
diagonal. Centres are chosen greedily, each the point that serves the most
bins not yet served. A last pass drops a centre whose bins the others
serve and replaces two centres by one where a single point serves every
bin that only they served. The spares are then put on the free sites
nearest their centre, the largest first, and legalized with every other
cell locked. They are left FIRM, so that a later legalization of the same
change works round them and does not move them out of their clusters.

The tile's logic fills its core around the three SRAMs, so its clusters
spread over the core about 200 um apart. The top's logic lies in the arm,
and its clusters follow the arm, mostly in two rows. Four of them (``c01``,
``c02``, ``c03`` and ``c05``) stand in the gap between the west queue
macros, because the gap's cells are more than 129 um from any free room
outside it. The
figures are given in the following table, from the release 1.1 layouts of
both levels: the tile's of run Tile spares 01 and the top's of run Top
ECO 01, whose spares went in with its functional ECO. A trial insertion
on the release 1.0 top had given 27 clusters and 243 spares.

================================  ===========  ===========
Figure                            bdm_tile     bdm_top
================================  ===========  ===========
final cells, spares included      20,665       21,904
spares needed                     207          220
clusters                          26           25
spares                            234          225
tie cells                         78           75
farthest spare from its centre    23.1 um      24.4 um
farthest logic from an inv        138.3 um     135.7 um
farthest logic from a buf         141.7 um     135.5 um
farthest logic from a nand2       138.5 um     135.2 um
farthest logic from a nor2        136.6 um     136.1 um
farthest logic from an and2       136.1 um     132.8 um
farthest logic from an or2        138.6 um     137.2 um
farthest logic from an xor2       136.7 um     139.6 um
farthest logic from a mux2        133.7 um     133.1 um
farthest logic from a flop        142.8 um     139.7 um
================================  ===========  ===========

.. figure:: images/bdm_tile_spares.png
   :width: 100%

   The tile of release 1.1 with its spare clusters highlighted and
   labelled, drawn from its final database by ``make
   doc/images/bdm_tile_spares.png`` (Tile spares 01).

.. figure:: images/bdm_top_spares.png
   :width: 100%

   The top of release 1.1 with its spare clusters highlighted and
   labelled, drawn from the ECO's final database by ``make
   doc/images/bdm_top_spares.png`` (Top ECO 01).

Some spares lie further from their centre than the 14 um allowed for,
where the rows are full, so the 150 um reach is judged on the placed
cells and not on the plan.

8.2 Clocking a spare flop
-------------------------

The spare flops are tied like the gates, so ``CLK``, ``D``, ``SCD``,
``SCE`` and ``RESET_B`` are all low and each flop is held in reset. A
metal-only change that uses one cuts its ``CLK`` from the tie net and
joins it to a leaf net of the clock tree with a free load, that is, with
fewer than 8 loads. The flops are not put on the tree from the start,
because that would change the released tree and its sign-off, take a free
load on a leaf whether a change needs it or not, and clock flops that do
nothing. A leaf net is counted as one that a buffer drives and that clocks
at least one of the design's flops, and it is near a cluster if one of its
cells lies within 50 um of the cluster's flop. The counts are given in the
following table.

=============================================  ===========  ===========
Figure                                         bdm_tile     bdm_top
=============================================  ===========  ===========
leaf nets                                      640          420
leaf nets at 8 loads                           283          402
clusters with a free leaf net near             24 of 26     4 of 25
free leaf nets near a cluster, median          5            0
=============================================  ===========  ===========

The top's figures are those of its ECO layout, whose new leaves for the
enable registers and the spare flops are counted among its leaf nets.

In the tile a trial joined the flop of each of the 24 clusters to its
nearest free leaf net, 3.9 um to 45.8 um away, and routed and extracted
the layout again (Tile spares 01). The registers of the joined leaves
arrived 2.3 ps to 11.5 ps later at the slow corner and 1.1 ps to 5.1 ps
later at the fast one, and each spare flop arrived within 0.5 ps of its
leaf's mean. No joined leaf holds the earliest or the latest register, so
the spread of all register arrivals stayed at 0.103 ns at the slow corner
and 0.041 ns at the fast one, and the worst setup and hold slack did not
move. A tile change therefore clocks its spare from the nearest free leaf
net and must check hold on the paths that that leaf launches. Clusters
``c00`` and ``c14`` have no free leaf within 50 um.

At the top most leaves are full. A metal-only change there would have to
split a full leaf with the cluster's spare buffer, which then drives some
of the leaf's registers and the spare flop, and those registers would come
one buffer delay later. The top's spare flops are therefore joined to the
tree by its functional ECO (section 9), while it builds its leaves. Each
spare flop whose nearest free load one level above the leaves lies within
100 um gets a leaf buffer of its own (``eco_spare_clk_*``), 18 of the 25,
and stays in reset by its tied ``RESET_B`` until a change uses it. The
other 7 stay tied, because their leaf wires of 137 um to 426 um would set
the skew: with all 25 on the tree the spread of the register arrivals rose
from 0.229 ns to 0.299 ns at the slow corner, and with the 18 it is
0.232 ns (Top ECO 01). A change that uses one of those 7 joins its ``CLK``
to the nearest clocked spare flop's leaf net, which has 7 free loads.


9 Release 1.1 ECO of the Top
============================

Release 1.1 adds the four ``BEAMLET_ENABLE`` registers and the rescan
mask behind the reduction register (Starflower-BDM Specification, section
6.4) as a functional ECO of the routed 1.0 top. The start is the top's
database of release 1.0, rebuilt by ``make finish-top`` from the unchanged
1.0 scripts on the 1.0 tile views, whose DEF ``make check-start`` holds
to the sha256 of the release 1.0 run. Every start cell that the patch
keeps stays in place, and the pins, their order and the outline are
unchanged, which the sign-off's ``[frozen]`` check holds against that DEF.
The figures of this section are those of run Top ECO 01 unless they name
another.

9.1 Placement of the patch
--------------------------

The patch copies 823 gates of the 1.1 netlist and adds the 64 enable
registers, and it removes 358 gates of the 1.0 cones that no register
reads any more. Each new cell is first put at the mean of the cells it
connects to, weighted by net size, and then legalized with every start
cell locked. The top's rows are 69% full, and fuller around the register
file, so 68 new cells moved more than 12 rows, the farthest
(``beamlet_enable[17]``) 188 um. The enables are spread over 320 um by
270 um, with their mean 31 um east of the register file's and 168 um west
of the reduction registers', which their outputs reach.

9.2 Clock, reset and scan enable
--------------------------------

The register tree's leaves and the reset and scan-enable trees' leaves
are at the fanout limit of 8, so the new registers get leaf buffers of
their own, eight of each kind, each driving a group of eight registers
split by place.

- Clock: each leaf buffer (``sg13g2_buf_4``, as the tree's own leaves)
  hangs on the nearest net of the leaves' parent level (depth 15 from the
  root) that still has a free load, so the new registers pass through as
  many stages as the start's. Those nets lie 32 um to 201 um from the
  groups.
- Reset: the start's reset nets also carry the recovery paths of the start
  registers, so the eight reset leaves hang on a branch buffer of their
  own (``sg13g2_buf_8``) on the reset tree's root. A first layout that hung
  them on the start's nets left the recovery to
  ``u_engine.u_queue.position_capture[7]`` at +0.09 ns after repair.
- Scan enable: each leaf hangs on the nearest free load of the scan-enable
  tree at its leaves' parent level. ``scan_en`` is held at 0 in functional
  mode, and shift mode has 40 ns.

The spread of the register arrivals is 0.232 ns at the slow corner and
0.100 ns at the fast one, against 0.211 ns and 0.088 ns in Top route 02.

9.3 Scan chains
---------------

The 64 new registers go into the chains in groups of eight, each group
between the two neighbouring core registers of a chain that lie nearest
to it, and at most two groups a chain, so that no chain gets a scan wire
across the arm. Chains 1, 4, 5 and 6 took two groups each, as given in the
following table. The others are as in section 6.

=====  ========  ===========  =========  ======  ======================
Chain  Tile      Tile flops   Top flops  Total   Joined between
=====  ========  ===========  =========  ======  ======================
1      u_tile0   2,244        426        2,670   ``last_y`` registers
4      u_tile2   2,244        425        2,669   ``revisit_budget``,
                                                 ``width_m1``, ``origin_x``
5      u_tile2   2,244        426        2,670   ``origin_x``, ``start``,
                                                 ``height_m1``
6      u_tile3   2,244        425        2,669   ``slot_table.position``
                                                 registers
=====  ========  ===========  =========  ======  ======================

9.4 Routing and repair
----------------------

The nets whose pins changed lose their wires and are routed again by an
incremental global route and a detailed route, with the route stage's
layer adjustments of section 3.2. The router also moved some neighbouring
wires, 3,842 nets in all. Global routing ends with up to 8 gcell edges over
their adjusted capacity, all with free tracks, and the detailed route with
no violation and no antenna violation.

The estimates from the global routes read the new paths up to 1.1 ns
better than extraction, because the patch's cells sit on long wires of
the crowded arm. Timing is therefore repaired again on the extracted
wires, with every start cell locked and kept from sizing, until 0.55 ns of
setup slack is left in the flow's view, which took one round.



10 Release 1.2 Metal-Only Change of the Top
===========================================

Release 1.2 clears QUEUE_DROPS at every accepted START (Interface
Specification, section 4.2) by rewiring spare cells of the top's routed
1.1 layout. No cell is added, removed, resized or moved, and the tile is
that of release 1.1. ``make check-start-eco`` holds the start DEFs of both
levels to the sha256 of a clean build of the release 1.1 commit.

10.1 Gates and spares
---------------------

The change gates the two lane-clear nets of the register file with the
``start`` flop's Q. In the 1.1 netlist both are NAND3 outputs that carry
the complement of a lane clear, so each takes an AND2 with the inverted
start pulse. The nearest clusters to the register file are ``c07``, about
110 um west, and ``c10``, about 130 um east. The gates are given in the
following table.

=======================  ===========================  ==============================
Spare                    Inputs                       Output to
=======================  ===========================  ==============================
``spare_c10_inv_0``      ``start`` Q                  both AND2s
``spare_c07_and2_0``     low-lane clear, ``~start``   7 loads of the low-lane clear
``spare_c10_and2_0``     high-lane clear, ``~start``  2 loads of the high-lane clear
=======================  ===========================  ==============================

A finder (``scripts/metal_eco.py``) derives the gating from the netlists
of both releases, prices each way to build it from each cluster by its
wire, counting the wire on a gated net twice, and keeps the cheapest that
simulates equal to the new netlist. 222 of the 225 spares are left, among
them 23 AND2 and 24 INV. Clusters ``c07`` and ``c10`` have no unused AND2
any more, and ``c10`` no unused INV, so 1,095 logic cells of the register
file's area lie beyond 150 um of an unused AND2 and 63 beyond 150 um of an
unused INV, all within x = 986.9 um to 1,349.8 um and y = 818.4 um to
965.8 um. They are listed in ``doc/tables/spare_reach_1_2.csv``, and the
spares with their state in ``doc/tables/spares_1_2.csv``.

10.2 Routing
------------

Only the nine nets whose pins changed are routed again: the two gated
nets, the tap, the three new outputs and the three tie nets that lost a
spare input. The router moves neighbouring wires, so the route runs in a
scratch session in which every other net becomes a special net holding its
own shapes, patches included, and only the nine nets are routed, on Metal2
and Metal3 alone. Their wiring is then spliced into the rewired DEF. The
nine nets take 1,190 um of wire and 108 vias, and the masks Metal1, Via1,
Metal2, Via2 and Metal3 change (``doc/tables/masks_1_2.csv``). Via3 to
TopMetal2 and every base layer are held by the sign-off's ``[frozen]``
check.

.. figure:: images/bdm_top_eco2_change.png
   :width: 100%

   The nine rerouted nets of release 1.2 (highlighted) and the three
   spares that they join, drawn from the final database by ``make
   image-eco2`` (Top metal ECO 01).

10.3 Timing
-----------

The high-lane clear lies on the path from the AXI request address through
the register decode to the drop counter, which had 1.15 ns of slack in
release 1.1. Its NAND3 now drives 151 um of wire to the AND2 and the AND2
126 um back, so the top's worst setup slack falls from +0.573 ns to
+0.286 ns at the slow corner. Hold at the fast corner stays at +0.122 ns.
A metal-only change allows no repair, so the loss stands (Top metal ECO
01).


11 Release 2.0, the 160 MHz Grade
=================================

The 160 MHz grade keeps the floorplans of both levels: die, tile
placements, macro positions, pins, channels, power grids and scan chains
are made by the same scripts and come out as in release 1.2, and the top's
329 pins have the positions of 1.2 (Grade sign-off 01). The grade changes
the clock structure at the macros and at the top's roots, and places its
spare cells from the start.

11.1 SRAM clocks
----------------

Each macro's clock buffer is fed from the point of the ungated register
tree within 600 um whose arrival plus one buffer comes nearest to the mean
of the macro's capture registers less 0.70 ns. In the tile the trunk is
built of inverter pairs, so the feeding point may sit behind inverters
with an even count. The leads in the routed layouts are given in the
following table, in ns at the slow corner with extracted wires.

==========================================  ========  ========  ========
Macro                                       earliest  mean      latest
==========================================  ========  ========  ========
``g_lane[0].u_deskew.u_buffer.u_macro``     0.550     0.562     0.583
``g_lane[1].u_deskew.u_buffer.u_macro``     0.517     0.535     0.547
``u_window.u_window.u_macro``               0.668     0.682     0.700
``u_engine.u_queue.u_mask_high.u_macro``    0.674     0.723     0.756
``u_engine.u_queue.u_mask_low.u_macro``     0.738     0.799     0.832
``u_engine.u_queue.u_position.u_macro``     0.574     0.619     0.652
==========================================  ========  ========  ========

11.2 Top roots
--------------

The top aims its registers at the tile pins' arrival plus the tile's
longest clock path, because the tile's shortest path now ends at a leading
SRAM clock pin. It puts two buffers ahead of the ``clk`` root
(0.222 ns at the slow corner) and seven ahead of the ``aclk`` root
(0.687 ns). In flat timing the mean register arrival of the top is 2.078 ns
at the slow corner against 2.005 ns to 2.007 ns in the tiles, and 0.818 ns
at the fast corner against 0.845 ns to 0.847 ns.

11.3 Spare cells
----------------

The placement stage places the spare clusters on the legal placement,
before the clock tree, with one cell of each of the nine kinds of section
8, a second AND2 and a second inverter, every input tied low but the spare
flop's clock, which joins the tree. The tile has 30 clusters and 330
spares and the top 23 clusters and 253 spares, and every logic cell lies
within 145.0 um of an unused spare of every kind
(``doc/tables/spares_2_0.csv``, ``doc/tables/spare_reach_2_0.csv``).


12 Release 3.0, the Compact Derivative
======================================

Release 3.0 keeps the arrangement of both floorplans and the settings of
2.1 in outlines sized from the 3.0 netlists (Starflower-BDM Specification,
section 15.5). Every figure below is that of the 3.0 layouts of runs
compact_signoff_01 (tile) and compact_signoff_02 (top).

.. figure:: images/bdm_top_compact_routed.png
   :width: 100%

   The routed top of release 3.0, drawn from its final database by ``make
   GRADE=compact image-grade``, with the tiles as their outlines and the
   queue SRAMs and the arm's units labelled.

12.1 Tile
---------

The tile is 1,367.04 um by 733.32 um (2,848 sites by 194 rows) with a core
of 1,351.68 um by 718.20 um at 56.0% as sized and 61.2% as routed. The
macros sit as given in the following table, in the tile's frame.

===================================  ===========  ====================
Macro                                Orientation  Lower left (um)
===================================  ===========  ====================
``g_lane[0].u_deskew.u_buffer``      MX           (7.68, 7.56)
``g_lane[1].u_deskew.u_buffer``      MX           (447.84, 7.56)
``u_window.u_window``                R0           (656.16, 585.90)
===================================  ===========  ====================

The datapath band between the macro rows is 404 um high. The 139 signal
pins lie on Metal4 on the south edge at a pitch of 1.44 um, with the 2.1
groups and gaps, from x = 1,346.88 um westward to 1,113.60 um. The grid,
the scan chains (two of 1,220 flops, 2,048 fewer than in 2.1 since the
latch arrays are not scanned), the spare plan and the SRAM clock lead are
those of 2.1.

12.2 Die and arm
----------------

The die is 2,814.24 um by 1,874.88 um (1.50 to 1) with the margins of 2.1.
The channel between the tiles of a row is 39.84 um, and the arm is
362.88 um (96 rows) between y = 756.00 um and 1,118.88 um, 22.68 um taller
than in 2.1, because the narrower die would otherwise crowd the arm past
the 2.1 utilization. It holds 57.9% of its area with its cells as sized
and the queue macros. The tiles and queue macros sit as given in the
following table, in die coordinates (um).

========================================  ===========  ====================  ====================
Instance                                  Orientation  Lower left            Upper right
========================================  ===========  ====================  ====================
``u_tile0``                               R0           (20.16, 1,118.88)     (1,387.20, 1,852.20)
``u_tile1``                               MY           (1,427.04, 1,118.88)  (2,794.08, 1,852.20)
``u_tile2``                               MX           (20.16, 22.68)        (1,387.20, 756.00)
``u_tile3``                               R180         (1,427.04, 22.68)     (2,794.08, 756.00)
``u_engine.u_queue.u_position``           R0           (30.24, 979.02)       (733.07, 1,115.99)
``u_engine.u_queue.u_mask_low``           MX           (410.40, 756.00)      (1,113.23, 892.97)
``u_engine.u_queue.u_mask_high``          MX           (1,700.64, 756.00)    (2,403.47, 892.97)
========================================  ===========  ====================  ====================

The tiles' pins lie between x = 1,133.7 um and 1,680.6 um around the die
centre, and each queue macro keeps at least 20.06 um from them
(``scripts/check_floorplan.py``). Between the two west macros the arm
leaves 86.05 um for the sample signals. The top's grid is that of 2.1 on
the new die. The IR map of the 2.1 top (run ir_map_01) found no grid fault:
its worst node lies where the arm's rails are fed from one side, beside the
sample port cells. The 3.0 top's worst node lies at the same place, the
west end of the arm, at 0.066%. Its clock trees aim at a slew of 0.15 ns at
the slow corner (setting ``top_clock_max_slew``), and the free register
tree holds 194 buffers.

12.3 Spare cells
----------------

The tile has 29 clusters and 319 spares and the top 24 clusters and 264
spares, and every logic cell lies within 137.8 um of an unused spare of
every kind (``doc/tables/spares_3_0.csv``,
``doc/tables/spare_reach_3_0.csv``).
