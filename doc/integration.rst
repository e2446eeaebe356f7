=================================
Starflower-BDM Integration Notes
=================================

Starflower-BDM is handed to the chip integrator as one hard block,
``bdm_top``, in IHP SG13G2. It runs its core at 137 MHz (``clk``, 7.299 ns)
and its AXI4-Lite register port at half that rate (``aclk``, 14.598 ns). It
takes the samples of 64 beamlets at its west edge, gives its pixel records
at its east edge and its scan position at its north edge, and is
controlled through the register port at its south edge. Inside it the
hardened partition ``bdm_tile`` is placed four times. Functions and cycle
timing are those of the Starflower-BDM Specification, and the ports are
those of the Starflower-BDM Interface Specification.

Sections 1 to 13 describe release 1.2 (Starflower-BDM Releases, section 6),
the 137 MHz grade, section 14 gives what differs in release 2.0, the
160 MHz grade of the same block, and section 15 what differs in release
2.1, the 160 MHz grade with clock gating.
In release 1.2 an accepted START also clears QUEUE_DROPS (section 12),
which is made in the top's metal alone. Three of its spare cells were
rewired and nine nets were routed again on Metal2 and Metal3, and no cell
was added, removed, resized or moved. The tile is that of release 1.1.
The outline, pins, pin order, scan chains, clock tree and register
addresses are those of release 1.1, which kept the outline, pins and pin
order of release 1.0, so sections 1 and 2 hold for all three releases.

Unless a table names another run, every figure below comes from the
hand-off build recorded as run ``handoff_04`` (``make handoff-eco2`` at
commit ``179c816``), whose files are listed in section 10. Figures that
only a whole sign-off run gives come from run ``signoff_clean_05``, the
whole sign-off of both levels in the same clean checkout just before the
hand-off, which gave the verdicts of section 13. The netlists and
parasitics handed over are those of that run, which read the DEF and GDS
of both levels as handed off.


1 Outline and Pins
==================

1.1 Outline
-----------

The block is a rectangle of 2,976.48 um by 1,958.04 um with its origin at
the lower left corner. The four tiles sit in two rows of two, with the
top's own logic in an arm between the rows (y = 808.92 um to 1,149.12 um)
and a channel of 39.84 um between the two tiles of each row. The
placements are given in the following table, in block coordinates (um).

========  ==========  ===========  =================  ==================  ========
Instance  Position    Orientation  Lower left         Upper right         Beamlets
========  ==========  ===========  =================  ==================  ========
u_tile0   north-west  R0           20.16, 1149.12     1468.32, 1935.36    0 to 15
u_tile1   north-east  MY           1508.16, 1149.12   2956.32, 1935.36    16 to 31
u_tile2   south-west  MX           20.16, 22.68       1468.32, 808.92     32 to 47
u_tile3   south-east  R180         1508.16, 22.68     2956.32, 808.92     48 to 63
========  ==========  ===========  =================  ==================  ========

1.2 Signal pins
---------------

The block has 327 signal pins, 178 inputs and 149 outputs, and the supply
pins ``VDD`` and ``VSS``. The signal pins are grouped by edge as given in
the following table, from the top's DEF and LEF abstract of ``handoff_04``.
The hand-off found all 329 pins with the shapes of release 1.1
(``top_pins.rpt``), which are those of release 1.0.
Positions are pin centres in block coordinates, and the pitch is the step
between neighbouring pins of one layer.

=======================================  ======  =====  ==============  ========  ======================
Ports                                    Edge    Count  Layer           Pitch     Span (um)
=======================================  ======  =====  ==============  ========  ======================
smp_valid, smp_first, smp_data           west    98     Metal3          2.94 um   y 836.22 to 1121.40
pix_valid, pix_ready, pix_keep,          east    68     Metal3          4.20 um   y 838.32 to 1119.72
pix_data
defl_valid, defl_kind, defl_x, defl_y    north   33     Metal4          0.96 um   x 1472.64 to 1503.36
s_axi_*, rst_n, aresetn, test_mode,      south   126    Metal2, Metal4  0.48 um   x 1473.12 to 1502.88
scan_en, scan_in, scan_out
clk, aclk                                south   2      TopMetal1       4.56 um   x 1485.92, 1490.48
=======================================  ======  =====  ==============  ========  ======================

The south group has 63 pins on Metal2 and 63 on Metal4, on the same
0.48 um tracks. The north and south groups lie in the channels between the
tiles, and the west and east groups on the ends of the arm. The exact pin
shapes are those of the LEF abstract.

1.3 Tile pins
-------------

Every one of the tile's 139 signal pins lies on its south edge on Metal4,
2.88 um apart, from ``test_mode`` at x = 961.44 um to ``clk`` at
x = 1,428.00 um in the tile's own frame. The orientations turn that edge
towards the arm, so the pins of ``u_tile0`` and ``u_tile1`` face south at
y = 1,149.48 um and those of ``u_tile2`` and ``u_tile3`` face north at
y = 808.56 um. The tile's supply pins are 24 ``VDD`` and 24 ``VSS``
straps on TopMetal1. These pins are inside the block and need no
connection from the chip.

Every tile pin in each placement is listed in ``doc/tables/bdm_tile_pins.csv``,
which ``scripts/pin_table.py`` generates from the final DEF of both levels
in ``handoff_04``. The script requires the top's wire of each connected pin
to end on the placed pin shape, and it found 133 pins connected in all
four placements. Its rows are those of release 1.1. The top leaves
``rec_data[28]`` and ``rec_data[29]`` of every tile and the ``flag_slot``
outputs of ``u_tile1`` to ``u_tile3`` open, and ``cfg_data[15:12]`` reach
only the antenna diodes inside the tile. The tile's port budgets, from its sign-off configuration, are given
in the following table. A share is counted from the mean clock arrival at
the tile's registers, and the smallest outside share is 0 ns.

=====  ======  ===========  ===========
Mode   Period  Outside      Inside
=====  ======  ===========  ===========
func   7.299   4.379 ns     2.920 ns
shift  40.0    24.000 ns    16.000 ns
=====  ======  ===========  ===========


2 Keep-outs and Routing Layers
==============================

The top's LEF abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5,
TopMetal1 and TopMetal2 over the whole outline, so the chip may route no
signal over the block on any layer. The tiles' abstracts block Metal1 to
TopMetal1 over each tile, the arm and channels carry the top's signals on
Metal2 to TopMetal1, and TopMetal2 holds the top's supply straps across
the whole outline. The abstract holds no keep-out beyond the outline.
Its signal pins lie on the outline, and the chip's wires reach them from
outside.


3 Clocks
========

3.1 Sources
-----------

Both clocks come from one source outside the block, divided and phase
aligned, so that every rising edge of ``aclk`` is a rising edge of
``clk``. Each is delivered as a clock of its own at its pin, and the block
builds its own tree for each from there. The paths between the two clocks
are timed as synchronous paths, with a setup uncertainty of 0.22 ns and a
hold uncertainty of 0.05 ns, and any skew between the two pins must come
out of that margin. The clocks are given in the following table.

=====  ===========  ============  ===========================  ======================
Clock  func period  shift period  Pin                          Domain
=====  ===========  ============  ===========================  ======================
clk    7.299 ns     40 ns         x = 1,485.92 um, TopMetal1   core and tiles
aclk   14.598 ns    40 ns         x = 1,490.48 um, TopMetal1   AXI4-Lite slave
=====  ===========  ============  ===========================  ======================

3.2 Insertion delay and skew
----------------------------

The top's timing views give the block's clock tree as the shortest and
longest path from each clock pin to the top's own sequential cells. The values at
a rising edge and the lowest input slew (0 ns) are given in the following
table, in ns, from the views of ``handoff_04``. The chip's timing tool
reads the full tables over the input slew from the views.

======  ===========  ===========  ========  ============  ============  =========
Corner  clk, min     clk, max     clk skew  aclk, min     aclk, max     aclk skew
======  ===========  ===========  ========  ============  ============  =========
slow    2.008        2.286        0.278     2.119         2.127         0.007
typ     1.271        1.448        0.176     1.336         1.341         0.005
fast    0.860        0.977        0.117     0.904         0.908         0.004
======  ===========  ===========  ========  ============  ============  =========

The shortest ``aclk`` path is up to 1 ps longer than in release 1.1
(``handoff_03``: 2.119, 1.335 and 0.903 ns), because one of the wires
routed in release 1.2 runs beside a net of the ``aclk`` tree and adds to
its capacitance. The ``clk`` figures are those of release 1.1.

The tiles' registers are clocked through the tiles' own trees, which the
top's tree matches to its own registers. The mean clock arrival at the
registers, timed flat with the pin driven by an ``sg13g2_buf_2``, is given
in the following table in ns (flat timing of ``handoff_04``). The
figures are those of release 1.1.

======  =====  =======  =======  =======  =======
Corner  top    u_tile0  u_tile1  u_tile2  u_tile3
======  =====  =======  =======  =======  =======
slow    2.611  2.552    2.551    2.555    2.554
fast    1.053  1.023    1.022    1.024    1.024
======  =====  =======  =======  =======  =======

3.3 Port timing
---------------

The block's constraints give each port a share of the period outside the
block, counted from the mean clock arrival at the block's own registers
(``-reference_pin`` on a register clock pin) and not from the clock pin.
The chip must therefore add the insertion delay of section 3.2 to its own
clock arrival at the pin when it budgets these paths. The largest shares
are given in the following table, and the smallest share of every port is
0 ns.

===========================================  =====  ============  ============
Ports                                        Clock  func          shift
===========================================  =====  ============  ============
smp_valid, smp_first, smp_data               clk    2.9 ns        24.0 ns
pix_ready, pix_valid, pix_data, pix_keep     clk    3.3 ns        24.0 ns
defl_*                                       clk    4.0 ns        24.0 ns
rst_n, scan_in, scan_out                     clk    1.460 ns      8.0 ns
test_mode, scan_en                           clk    1.460 ns      held at 1
aresetn                                      aclk   2.920 ns      8.0 ns
s_axi_*                                      aclk   7.3 ns        24.0 ns
===========================================  =====  ============  ============

Every input of the timing views was written without a driving cell, and
every output sees 10 fF in the constraints.


4 Timing of the Block
=====================

The block was timed flat, with the four tiles as netlists and the
parasitics of both levels, in both modes at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). The worst slacks are given in
the following table, in ns, from the flat timing of ``handoff_04``.

======  ==========  =========  ==========  =========
Mode    slow setup  slow hold  fast setup  fast hold
======  ==========  =========  ==========  =========
func    0.284       0.163      2.391       0.067
shift   13.392      0.163      14.867      0.067
======  ==========  =========  ==========  =========

The worst functional setup path is the one that release 1.2 changed, from
``u_axi_slave.request_addr[8]`` through the register decode and the spare
AND2 of the high-lane clear to ``u_register_file.queue_drops[4]``. The
functional setup slack of release 1.1 was 0.572 ns (``handoff_03``), and
section 13 describes the loss. The other figures are those of release
1.1, and the shift-mode setup differs by 1 ps.

Every tile port held its budget in all four placements. The worst
functional-mode outside shares of each placement are given in the
following table, in ns. They are those of release 1.1.

=========  ===========  ========  ========  ==========  ===========
Instance   Orientation  In setup  In hold   Out setup   Out hold
=========  ===========  ========  ========  ==========  ===========
u_tile0    R0           4.087     0.123     3.915       0.047
u_tile1    MY           4.063     0.113     3.591       0.059
u_tile2    MX           4.009     0.108     4.006       0.048
u_tile3    R180         4.096     0.112     4.131       0.082
=========  ===========  ========  ========  ==========  ===========

The closest setup share is ``rec_valid`` of ``u_tile3``, 0.248 ns under
the budget, and the closest hold share is ``scan_out[1]`` of ``u_tile0``,
0.047 ns above zero. The flat timing report of the hand-off holds the
worst paths captured by each clock and the worst path through each tile
port group (section 10).


5 Resets
========

The block has two active-low resets, ``rst_n`` for the core and the tiles
and ``aresetn`` for the AXI4-Lite slave. In functional mode each is
sampled by a two-stage synchronizer on its own clock with no asynchronous
clear, so it asserts and releases on clock edges. Each must be held low
for at least 4 cycles of its own clock with both clocks running.

The two resets are independent, and they may be released in either order.
The slave's READY outputs stay low until both have ended, so the first
transfer waits for the later one. READY rises at the third ``aclk`` edge
that samples the later reset high, and the first handshake that READY
allows is performed normally. The tiles write their first frame at the
first frame with P_f >= b + 4, where b is the first cycle with ``rst_n``
high.

A core reset alone stops the scan and empties the block but leaves the
slave running. The core reset follows its synchronizer by two more
``clk`` cycles, so that the slave's READY outputs are already low before
any core register clears, and a transfer held when a core reset begins is
answered with SLVERR. An AXI reset alone leaves the core and the scan
running. The Interface Specification, section 6 gives the port cycles of
each.


6 Test Mode and Scan
====================

In test mode (``test_mode`` = 1) the core reset and the reset of every
tile are the ``rst_n`` pin itself and the AXI reset is the ``aresetn`` pin
itself. The synchronizers, the core reset's two delay registers and the
tiles' reset port registers are bypassed, so a shift through them never
pulses a reset. Both reset pins must be held high during a shift. In shift
mode ``test_mode`` and ``scan_en`` are held at 1 and both clocks run at
25 MHz (40 ns) and shift together.

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chain c passes first through chain c mod 2 of tile c / 2 and then through a
share of the top's own registers. Release 1.1 put its 64 new registers
into chains 1, 4, 5 and 6, 16 each (Floorplan, section 9.3), so the
longest chain is 2,670 bits. Release 1.2 moved no register and kept every
chain. The chains are given in the following table, from the chain reports
of the 1.1 layouts (``handoff_03``). The scan shift simulation of the 1.2
netlists in ``signoff_clean_05`` shifted every chain at these lengths with
no mismatch.

=====  ========  ==========  =========  ======  ==========
Chain  Tile      Tile flops  Top flops  Length  Clocks
=====  ========  ==========  =========  ======  ==========
0      u_tile0   2,244       409        2,653   clk
1      u_tile0   2,244       426        2,670   clk
2      u_tile1   2,244       410        2,654   clk
3      u_tile1   2,244       410        2,654   clk
4      u_tile2   2,244       425        2,669   clk
5      u_tile2   2,244       426        2,670   clk, aclk
6      u_tile3   2,244       425        2,669   clk
7      u_tile3   2,244       410        2,654   clk
=====  ========  ==========  =========  ======  ==========

Chain 5 passes once from ``clk`` registers to ``aclk`` registers, through
the lockup latch ``scan_lockup_5_1`` (``sg13g2_dllrq_1``). The latch is
transparent while ``clk`` is low, so the capturing ``aclk`` register may
be clocked later than the launching ``clk`` register. The latch adds no
bit to the chain. ``scan_en`` reaches the top's registers and the
tiles' ``scan_en`` pins through a buffer tree rooted at the mouth of the
south channel. The scan outputs are tied low in the RTL and carry the
chains only in the layout, so a simulation of the RTL sees 0 at
``scan_out``.

6.1 Clock gates under scan, releases 1.0 to 3.0
-----------------------------------------------

In releases 1.0 to 3.0 every clock gate takes ``test_mode`` as its test
enable: the tile's gates of every release (in its accumulator, register, record reader and finish
units), the gates that release 2.1 added in the tile and at the top, and
the latch write gates of 3.0. A test program holds ``test_mode`` high
through shift and capture alike, so every gate is open in every capture
cycle. No scan pattern therefore reaches the logic that makes a gate's
enable, since the enable never decides whether a register is clocked
under test. In 3.0 no scan pattern reaches the word selection of the
tile's latch arrays either, whose 2,048 latches are on no chain. This is
a limitation of every release, and most of all of 2.1 and 3.0, which gate
most registers. The usual practice drives a gate's test enable from the
scan enable, so that the gates are forced open only while the chains
shift and the functional enables act in capture. No release up to 3.0
does so, and 3.1 changes nothing in them. Release 3.2 does (section 6.2).

A chip-level test program for releases 1.0 to 3.0 must add, beside the scan
patterns, functional patterns run with ``test_mode`` at 0 after a reset,
which

- load each gated group and then hold it for at least one cycle with its
  load condition false, and compare at the ports what the group feeds
  (the records, the configuration read back over AXI, the rescan
  commands), so that an enable stuck open or stuck closed changes an
  output;
- in 3.0, write every word of each tile's four latch arrays through the
  accumulation of a pixel and read it back through the record output,
  with data that differ from word to word, so that a word selection fault
  or a latch stuck in either state changes a record.

The testbenches hold the sequences from which such patterns can be
built, but no fault grading of those patterns has been run.

6.2 Clock gates under scan, release 3.2
---------------------------------------

In release 3.2 every clock gate and latch write gate of both levels takes
``scan_en`` as its test enable (Specification, section 16). A test
program keeps ``test_mode`` at 1 through shift and capture, as before,
and the gates are then open while the chains shift and follow their
functional enables in capture. The tester cycle is the shift period of
40 ns, with ``clk`` and ``aclk`` rising at its start and falling at
20 ns. The program must keep to the following timing.

=============================  ================================================
Item                           Rule
=============================  ================================================
``scan_en``, ``scan_in``       change within 8.0 ns after the rising edge at
                               the top's pins
last shift cycle               ``scan_en`` at 1, so that every latch word is
                               written with that cycle's write data
capture                        ``scan_en`` falls within 8.0 ns after the last
                               shift edge, before the falling edge
capture pulses                 at least three, so that a word written in one
                               capture cycle is read in a later one
unload                         ``scan_en`` rises within 8.0 ns after the last
                               capture edge
=============================  ================================================

Both bounds of every row count from the mean clock arrival at the
block's registers, as in section 3.3, so these ports change no earlier
than that arrival after the rising edge at the pins and at most 8.0 ns
after it (12.0 ns at a tile's pin for ``scan_en``). Section 16.4 gives
the arrival, which 3.2 keeps from 3.0.

If ``scan_en`` falls while ``clk`` is low, after the falling edge that
follows the last shift edge, every latch word is written once more in
that low phase, and the word selection acts only from the second capture
pulse.

The scan capture check of the routed netlists detects, with 512 random
loads and three capture pulses, 162 of the tile's 194 enable faults and
106 of the top's 138 (run dft_eco_01). The faults left are listed in the
Specification, section 16.7. A test program for 3.2 must still add:

- deterministic patterns, or the functional patterns of section 6.1, for
  the record reader's pixel FIFO gates, the slot table and merge
  descriptor gates and the register file's configuration, control and
  beamlet enable gates;
- functional patterns that write every word of each tile's four latch
  arrays and read it back through the record output, with data that
  differ from word to word, since the latch cells are on no chain and a
  capture reads only the words that its registers load.

The register file's drop counter gate stuck open is untestable, since the
counter's next value then equals its value.


7 Power Grid
============

The block's supply pins are its TopMetal2 straps, 32 for ``VDD`` and 32
for ``VSS``, running east to west over the whole block from
x = 5.56 um to 2,970.92 um. Each strap is 10 um wide, a ``VSS`` and a
``VDD`` strap are 5 um apart, and the pairs repeat every 60 um. The ring
in the block's margin adds one side of 4.8 um on TopMetal2 to each net at
the north and south edges. The chip's supply grid must join these
straps.

Inside, the top carries TopMetal1 straps in the arm, and its TopMetal2
straps drop vias onto the tiles' TopMetal1 straps. The static IR drop
limit of 3% per rail is split between the levels, since their drops add:
1.0% is the top's and 2.0% the tiles'. The sign-off IR analysis of the top
feeds each supply net over the full length of all its TopMetal2 straps
and counts the tiles as drawing no current there. Each tile's own
analysis feeds it over its 24 TopMetal1 straps of each net and carries
the tile's drop. The drops measured in ``signoff_clean_05`` are given in
the following table. They are those of release 1.1.

======  ======  ========
Level   Share   Measured
======  ======  ========
top     1.0%    0.070%
tile    2.0%    0.042%
======  ======  ========

The drop of the chip's own grid up to the TopMetal2 straps is not in these
figures, since the analysis assumes the supply at the straps.


8 Antennas
==========

The top's LEF abstract gives the antenna figures of every signal pin
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the partial metal areas
inside the block, oxide model ``OXIDE1``). Of the 178 inputs, 2 have a
diode on their net inside the block, and 173 give the gate area they
reach. The five inputs that reach no gate (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and ``s_axi_wdata[31]``) give none. Every output
gives the diffusion area of its driver. The chip's antenna check must
count its own wire to each pin against these figures and add a diode
beside any input pin whose wire breaks the ratio.

Inside the block, each of the tile's 83 inputs has a diode at its pin, and
the top adds one in the arm beside each tile input pin and beside each
cell input that a tile output drives (596 diodes, kept by the release 1.1
ECO and by release 1.2). The block's own antenna check, which counts every
gate as unprotected below the metal at which a diode joins its net, found
no marker on the top's GDS (``signoff_clean_05``).


9 Density and Fill
==================

The block is delivered unfilled. Its rows hold standard fill cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), but no fill shapes were drawn on
any layer, and the kit's density rules were not run on either level. The
chip's fill step must therefore cover the block. It may draw fill over
the block on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2,
kept at the kit's fill spacing from the block's shapes. The block's parasitics and timing were extracted without fill, so
the chip's timing must be run again on its own extraction after fill.

From release 1.1 both levels carry spare cells for metal-only changes,
tied low and with open outputs, whose positions are listed in
``doc/tables/spares.csv`` (Starflower-BDM Floorplan, section 8). Release
1.2 used 3 of the top's 225 spares (one INV and two AND2 in clusters
``c07`` and ``c10``), so 222 are left (23 AND2, 24 INV and 25 of each
other kind), and the tile's 234 spares are all unused (Floorplan,
section 10). ``doc/tables/spares_1_2.csv`` lists every spare and tie cell
of release 1.2 with its state (``spare``, ``used`` or ``tie``). After the
change, clusters ``c07`` and ``c10`` hold no unused AND2 and ``c10`` no
unused INV (``doc/tables/spare_reach_1_2.csv``).


10 Hand-off Files
=================

``make handoff-eco2`` builds every view below in ``build/handoff_eco2``
from the final databases of the 1.2 top and the 1.1 tile and from the
netlists and parasitics of each level's sign-off run
(``build/signoff/bdm_tile_eco`` and ``build/signoff/bdm_top_eco2``). It
runs the rules of ``make handoff``, as ``make handoff-eco`` does for
release 1.1 in ``build/handoff_eco``. It stops if a sign-off run read
another DEF or other constraints than the hand-off holds, or if a GDS was
merged from another DEF. It writes the abstract and the slow timing view
of the 1.1 top from the 1.1 database into ``start/views`` and compares the
two abstracts (``top_pins.rpt``). The delivered files are listed with
their size and SHA-256 hash in ``manifest.rpt``, 43 files in
``handoff_04``. Those of each level are given in the following table,
where ``LEVEL`` is ``bdm_top`` or ``bdm_tile``.

=====================================================  ============================================
File                                                   Use
=====================================================  ============================================
``LEVEL/layout/final.def``                             placed and routed layout, portable
``LEVEL/layout/final.odb``                             the same layout as the flow's database
``LEVEL/layout/final.gds``                             layout, the top's with the tiles and SRAMs
                                                       merged
``LEVEL/layout/final.v``                               gate-level netlist, for timing and simulation
``LEVEL/layout/final.pg.v``                            the same netlist with supply pins, for LVS
``LEVEL/parasitics/slow_1p08V_125C.spef``              parasitics at the slow corner (maximum RC)
``LEVEL/parasitics/typ_1p20V_25C.spef``                parasitics at the typical corner
``LEVEL/parasitics/fast_1p32V_m40C.spef``              parasitics at the fast corner (minimum RC)
``LEVEL/views/LEVEL.lef``                              LEF abstract, for placement and routing
``LEVEL/views/LEVEL_slow.lib``, ``_typ``, ``_fast``    timing views, one corner a session
``LEVEL/sdc/LEVEL.func.sdc``, ``LEVEL.shift.sdc``      constraints of each mode as sign-off read them
``LEVEL/sdc/LEVEL.MODE.CORNER.sdc``                    the same, written back by sign-off with the
                                                       port delays resolved
``LEVEL/sdc/inputs.rpt``                               hash of each constraint file, as the sign-off
                                                       run read it
``tables/bdm_tile_pins.csv``                           tile pins in every placement, with budgets
=====================================================  ============================================

The hand-off folder also holds the reports of its own checks, which the
manifest does not list or hash. They are given in the following table.

=====================================================  ============================================
File                                                   Use
=====================================================  ============================================
``manifest.rpt``                                       the files above with size and hash, the
                                                       hashes that the sign-off runs and the GDS
                                                       merge recorded, and the checks' verdicts
``flat/flat_timing.rpt``                               flat timing and tile port shares, judged
``flat/MODE_CORNER/reports/paths_clocks.rpt``          worst paths captured by each clock
``flat/MODE_CORNER/reports/paths_ports.rpt``           worst path through each tile port group
``checks/readback.rpt``                                abstracts and views read back, GDS opened
``top_pins.rpt``                                       top's pins against those of the 1.1 abstract
``start/views/bdm_top.lef``, ``bdm_top_slow.lib``      abstract and slow timing view of the 1.1
                                                       top, for comparison
=====================================================  ============================================

The constraints source the sign-off command's port budget helper
(``at_mean_arrival``), which the resolved files written back by sign-off
do not need. The functional mode of each level reads two files, the second
of which holds ``test_mode`` at 0. The timing views were written from the
functional constraints with ``test_mode`` left free, so they also carry
the test-mode paths.


11 Register Crossing
====================

The AXI4-Lite slave runs on ``aclk`` and the registers on ``clk``. A
transfer crosses by a toggled request and acknowledge, with the fixed
timing given in the following table. E0 is the edge of the transfer's last
handshake, or, for a read held behind a write, the edge of that write's B
handshake.

=================================  =============================================
Edge                               Event
=================================  =============================================
E0                                 last handshake of the transfer
E1 (next ``aclk`` edge)            the slave toggles its request
``clk`` cycle ending at E2         the core performs the access and toggles its
                                   acknowledge
E3                                 BVALID or RVALID is loaded, visible after E3
=================================  =============================================

The slave serves one transfer at a time, and a write held together with a
read goes first, also when W comes after AR. There is no asynchronous
crossing.


12 Usage Rules
==============

The register map is that of the Interface Specification, section 4.1. It
is given in the following table with the release that last changed each
register's behaviour.

=============  =================  ==================  =======================================
Address        Register           Access              Last changed
=============  =================  ==================  =======================================
0x000          COMMAND            W                   1.2: an accepted START also clears
                                                      QUEUE_DROPS
0x004          STATUS             R                   1.0
0x008 to 01C   DWELL to REVISIT   RW, idle only       1.0
0x020          QUEUE_DROPS        R, write clears     1.2: cleared by an accepted START
0x024 + 4t     BEAMLET_ENABLE[t]  RW, idle only       1.1: new, reset 0xFFFF
0x100 + 4g     OFFSET[g]          W, idle only        1.0
=============  =================  ==================  =======================================

Software and the sample source must keep the rules in the following
table. The block answers a register write that breaks rules 1 to 4 with
SLVERR and changes nothing. It cannot check the others.

====  ========================================================  ==========================================
No.   Rule                                                      Reference
====  ========================================================  ==========================================
1     Write DWELL, SETTLE, ORIGIN, SIZE, THRESHOLD, REVISIT,    Specification, section 9.3
      BEAMLET_ENABLE and OFFSET only while STATUS.IDLE is 1,
      and after STOP wait for IDLE before programming the next
      scan.
2     Write START only while IDLE is 1, with x0 + width and     Interface Specification, section 3.2
      y0 + height at most 32768.
3     Keep DWELL within 4 to 64 frames.                         Interface Specification, section 4.1
4     START and STOP written together act as STOP alone.        Interface Specification, section 4.2
5     Write START at least two frames after the last OFFSET     Specification, section 2.2
      write, so that the first pixel uses the new offsets on
      both samples.
6     Set SETTLE (0 to 63 frames) to at least the largest       Specification, section 6.2
      offset, rounded up to whole frames, plus the detection
      path.
7     Send ``smp_first`` on every eighth cycle with             Specification, section 2.1
      ``smp_valid``.
8     Hold every AXI VALID low while ``aresetn`` is low.        Interface Specification, section 6.2
9     Clear QUEUE_DROPS with WSTRB[1:0] both set. One lane      Interface Specification, section 4.2
      clears its own byte alone. From release 1.2 an accepted
      START also clears it, so read the count of a scan before
      the next START.
====  ========================================================  ==========================================

A THRESHOLD of 0 turns the rescan off, and a REVISIT budget of 0 sends
every rescan request to the queue for replay at the line end. From
release 1.1, BEAMLET_ENABLE[t] at 0x024 + 4t (t = 0 to 3) takes beamlets
16t to 16t + 15 out of the rescan decision when their bits are 0, while
their records are delivered as before. All four reset to 0xFFFF, so
software written for release 1.0 sees its behaviour unchanged as long as
it does not access 0x024 to 0x030, which 1.0 answered with SLVERR
(Interface Specification, section 4.1).

From release 1.2, an accepted START clears QUEUE_DROPS at the edge that
ends the core cycle after the one in which START is performed, so the
count read at the end of a scan holds that scan's drops alone. Software
that cleared the count before each START sees no difference, and a refused
START or a write of START with STOP leaves the count as it was (Interface
Specification, section 4.2).


13 Open Items
=============

The items below bear on integration. The Starflower-BDM Design Review,
section 3 lists the open items of verification.

- The top is not signed off. Its whole sign-off run in
  ``signoff_clean_05``, run as a release, caught 24 of 30 mutants where
  the bar of 85% needs 26, and it failed on that check alone, as in
  releases 1.0 and 1.1. The six surviving mutants are those of 1.0 and
  1.1. The tile's run in the same checkout ended SIGNOFF PASS. The top's
  verdict was:

  ::

     SIGNOFF FAIL bdm_top_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

- Release 1.2 costs the top 0.286 ns of setup slack at the slow corner.
  Its sign-off gives +0.286 ns (``signoff_clean_05``) against +0.573 ns
  in release 1.1 (``signoff_clean_04``), and flat timing gives +0.284 ns
  (section 4). The worst path is the changed high-lane clear, from the AXI
  request address through the register decode to the drop counter. The
  nearest spare AND2 lies 151 um from the NAND3 that drives the clear, and
  a metal-only change allows no repair (Floorplan, section 10.3). Hold is
  +0.122 ns at the fast corner, as in release 1.1.
- The slower path runs between two registers of the block, so no port arc
  of the top's timing views carries it. The slow view's minimum period of
  ``clk`` rose from 6.615 ns to 6.696 ns. The hand-off holds the slow view
  of the 1.1 top beside those of 1.2 (section 10), and the two slow views
  were compared arc by arc. Pins, directions and pin capacitances are the
  same, but 107 of the 327 signal pins have an arc that moved, 62 of them
  by less than 1 ps. The new wires add capacitance to the nets that run
  beside them, among them the buffered net of ``s_axi_wdata[12]`` and a
  net of the ``aclk`` tree. The largest changes over each table are given
  in the following table, in ps, where a positive change takes margin
  from the chip.

  ===================  ==========================  ======
  Port                 Arc                         Change
  ===================  ==========================  ======
  s_axi_wdata[12]      setup to ``aclk``            +12.4
  s_axi_rdata[13]      clock to output, ``aclk``     +7.6
  test_mode, aresetn   setup to ``aclk``             +6.2
  s_axi_rdata[0]       clock to output, ``aclk``     +5.1
  scan_en              setup to ``aclk``             +4.4
  s_axi_wstrb[0]       hold to ``aclk``              +3.4
  s_axi_wdata[12]      hold to ``aclk``             -10.8
  scan_en              hold to ``clk``              -10.8
  ===================  ==========================  ======

  The hand-off holds no typical or fast view of the 1.1 top, so these
  figures cover the slow corner. The chip's timing must be run again with
  the views of release 1.2.
- The kit's density rules were not run on either level (section 9).
- At a release of over 10,000 cells the sign-off leaves out the kit's
  extra DRC rules, so ``signoff_clean_05`` ran 590 of the deck's 862 rules
  on each level. The whole runs that wrote the recorded sign-off figures
  (``signoff_record_05``) ran all 862 rules on the same DEF contents of
  both levels and found no marker.
- The two levels are extracted apart, so coupling between a tile's wires
  and the top's wires along its edge is not in the parasitics. Flat timing
  covers the slow and fast corners only.
- The LEF abstracts and timing views were read back into OpenROAD, but no
  chip-level place and route has used them.


14 Release 2.0, the 160 MHz Grade
=================================

Release 2.0 is the same block at a core clock of 160 MHz (``clk``,
6.25 ns) and an AXI clock of 80 MHz (``aclk``, 12.5 ns), laid out anew
from the 1.2 RTL (Starflower-BDM Releases, section 5). Function, registers,
ports, outline, pins and pin order, layers, grid and scan chains are those
of release 1.2, so sections 1, 2 and 5 to 12 hold for it too. The top's
abstract of 2.0 has the 329 pins of 1.2 at the same positions and with the
same shapes (``top_pins.rpt`` of the hand-off). Unless a table names
another run, the figures below come from the hand-off build recorded as
run ``handoff_05`` (``make handoff-grade`` at commit ``8ad9cd8``), after
the whole sign-off of both grade levels in the same clean checkout
(run ``signoff_clean_06``). Its files lie under ``build/handoff_grade/``
in the layout of section 10, with the grade's functional constraints.

14.1 Clocks and port timing
---------------------------

The clocks and port delays of the grade are given in the following table.
The port delays count from the mean clock arrival at the block's registers,
as in section 3.3, and the neighbours keep the absolute times of 1.x.

===========================================  =====  ============  ============
Ports                                        Clock  func          shift
===========================================  =====  ============  ============
clock period                                 clk    6.25 ns       40 ns
clock period                                 aclk   12.5 ns       40 ns
smp_valid, smp_first, smp_data               clk    2.9 ns        24.0 ns
pix_ready, pix_valid, pix_data, pix_keep     clk    3.3 ns        24.0 ns
defl_*                                       clk    4.0 ns        24.0 ns
rst_n, scan_in, scan_out                     clk    1.459 ns      8.0 ns
test_mode, scan_en                           clk    1.459 ns      held at 1
aresetn                                      aclk   2.919 ns      8.0 ns
s_axi_*                                      aclk   7.3 ns        24.0 ns
===========================================  =====  ============  ============

14.2 Insertion delay
--------------------

The shortest and longest clock paths of the top's 2.0 views at a rising
edge and the lowest input slew are given in the following table, in ns.
The shortest ``clk`` path now ends at a queue SRAM clock pin, which leads
the registers that capture its data by 0.57 ns to 0.83 ns at the slow
corner by design (Starflower-BDM Floorplan, section 11.1). The chip's
timing tool reads the full tables over the input slew from the views.

======  ===========  ===========  ============  ============
Corner  clk, min     clk, max     aclk, min     aclk, max
======  ===========  ===========  ============  ============
slow    0.829        1.722        1.641         1.652
typ     0.535        1.091        1.033         1.040
fast    0.371        0.730        0.702         0.707
======  ===========  ===========  ============  ============

The mean clock arrival at the registers, timed flat with the pin driven by
an ``sg13g2_buf_2``, is given in the following table in ns.

======  =====  =======  =======  =======  =======
Corner  top    u_tile0  u_tile1  u_tile2  u_tile3
======  =====  =======  =======  =======  =======
slow    2.078  2.006    2.005    2.007    2.005
fast    0.818  0.846    0.845    0.847    0.846
======  =====  =======  =======  =======  =======

14.3 Timing of the block
------------------------

The block timed flat, with the four tiles as netlists and the parasitics
of both levels, gave the worst slacks of the following table, in ns.

======  ==========  =========  ==========  =========
Mode    slow setup  slow hold  fast setup  fast hold
======  ==========  =========  ==========  =========
func    0.385       0.211      1.529       0.066
shift   13.502      0.211      14.923      0.066
======  ==========  =========  ==========  =========

Every tile port held its budget of 3.75 ns outside in all four
placements. The worst functional outside shares of each placement are
given in the following table, in ns.

=========  ===========  ========  ========  ==========  ===========
Instance   Orientation  In setup  In hold   Out setup   Out hold
=========  ===========  ========  ========  ==========  ===========
u_tile0    R0           3.240     0.071     3.672       0.054
u_tile1    MY           3.365     0.081     3.671       0.102
u_tile2    MX           3.390     0.064     3.418       0.045
u_tile3    R180         3.349     0.072     3.699       0.099
=========  ===========  ========  ========  ==========  ===========

The closest setup share is ``rec_valid`` of ``u_tile3``, 0.051 ns under
the budget, and the closest hold share ``scan_out[0]`` of ``u_tile2``,
0.045 ns above zero. The tile pin table of the grade is
``doc/tables/bdm_tile_pins_2_0.csv``.

14.4 Open items
---------------

- The top of 2.0 is not signed off, on its mutation score alone (24 of 30
  caught, 26 needed), as in releases 1.0 to 1.2. The tile of 2.0 is
  signed off.
- The slow view's shortest ``clk`` path is a queue SRAM's clock pin, so a
  tool that reads the block's insertion delay from the shortest path alone
  sees the macros, not the registers.
- The kit's density rules were not run, and the block is delivered
  unfilled. No chip-level place and route has used the 2.0 views.


15 Release 2.1, the 160 MHz Grade with Clock Gating
===================================================

Release 2.1 is release 2.0 with clock gates in front of register groups
that load only on valid cycles or are written rarely (Starflower-BDM
Releases, section 4). Function, registers, ports, outline, layers, grid,
clocks and port timing are those of 2.0, so section 14.1 holds for it.
Unless a table names another run, the figures below come from the hand-off
build recorded as run ``handoff_06`` (``make GRADE=160lp handoff-grade``
at commit ``7df541b``), after the whole sign-off of both levels in the
same clean checkout (run ``signoff_clean_07``). Its files lie under
``build/handoff_grade_160lp/`` in the layout of section 10.

15.1 Power
----------

The power of each level on the locked benches' workload at 6.25 ns, at the
typical corner, is given in the following table.

==============================  ==========  ==========
Figure                          2.0         2.1
==============================  ==========  ==========
tile                            52.56 mW    42.13 mW
top, its own logic              34.91 mW    16.59 mW
top with its four tiles         245.17 mW   185.11 mW
static IR drop, tile / top      0.040 /     0.047 /
                                0.072%      0.330%
==============================  ==========  ==========

The workload keeps the pixel pipeline busy. A block that scans less, or
idles, draws less in the gated groups, whose registers then hold, but the
free tree, the SRAMs' clocks and the de-skew reads run on every cycle.

15.2 Clock gates in reset and test mode
---------------------------------------

Every clock gate is the kit's latch-based gate with a test enable. Its
test enable is ``test_mode``, so with ``test_mode`` high every gate is
open, every register is clocked on every edge and the scan chains shift
and capture as in 2.0. Its enable is the group's load condition or the
inverted reset, so every gate is also open while the reset is asserted,
and a register of a gated group is cleared by the clock edges in reset as
well as by its asynchronous reset. After the reset the gates open only on
their loads. The four-state reset simulation of the 2.1 RTL and netlists
finds no unknown control output after either reset. The SRAM capture
registers and every port register stay on the free tree. Since the gates'
test enable is ``test_mode``, no scan pattern tests their enable logic;
section 6.1 gives what a test program must add.

15.3 Insertion delay
--------------------

The tile's clock now reaches its gated leaves later than its port
registers, because the gates sit early in the tree and their subtrees are
balanced with the free tree's deepest branch. The tile view's longest clock
path therefore no longer marks its registers, and the top aims at the
mean arrival at the tile's port registers, which each view session writes
beside the view (``bdm_tile_CORNER_port_registers.txt``). Those figures
are given in the following table in ns, beside the view's own paths at
its smallest input slew.

======  ==============  ==============  ==============
Corner  port registers  view, min path  view, max path
======  ==============  ==============  ==============
slow    1.790           1.094           2.520
typ     1.131
fast    0.765
======  ==============  ==============  ==============

A chip that places the tile itself must aim at the port registers'
figure, not at the view's longest path. The mean clock arrival at the
registers of the block, timed flat, is given in the following table in ns.

======  =====  =======  =======  =======  =======
Corner  top    u_tile0  u_tile1  u_tile2  u_tile3
======  =====  =======  =======  =======  =======
slow    2.723  2.725    2.724    2.723    2.722
fast    1.120  1.086    1.085    1.084    1.083
======  =====  =======  =======  =======  =======

15.4 Timing of the block
------------------------

The block timed flat, with the four tiles as netlists and the parasitics of
both levels, gave the worst slacks of the following table, in ns.

======  ==========  =========  ==========  =========
Mode    slow setup  slow hold  fast setup  fast hold
======  ==========  =========  ==========  =========
func    0.045       0.229      1.471       0.015
shift   13.417      0.229      14.888      0.015
======  ==========  =========  ==========  =========

Every tile port held its budget of 3.75 ns outside in all four
placements. The worst functional outside shares of each placement are
given in the following table, in ns.

=========  ===========  ========  ========  ==========  ===========
Instance   Orientation  In setup  In hold   Out setup   Out hold
=========  ===========  ========  ========  ==========  ===========
u_tile0    R0           3.350     0.113     3.382       0.040
u_tile1    MY           3.542     0.107     3.057       0.093
u_tile2    MX           2.848     0.109     3.462       0.050
u_tile3    R180         3.360     0.072     3.020       0.092
=========  ===========  ========  ========  ==========  ===========

``rec_valid``, the closest port of 2.0 at 0.051 ns under its budget in
``u_tile3``, now keeps at least 0.288 ns in every placement. The tile pin
table of 2.1 is
``doc/tables/bdm_tile_pins_2_1.csv``.

15.5 Open items
---------------

- The top of 2.1 is not signed off, on its mutation score alone (23 of 30
  caught, 26 needed). The tile of 2.1 is signed off.
- Flat hold keeps only 0.015 ns at the fast corner, from the ``smp_data``
  input into the west sample stage, at the port delays of section 14.1.
- The top's abstract of 2.1 has the 329 pins of 2.0 at the same positions
  and with the same shapes (``top_pins.rpt`` of the hand-off), so no pin
  position differs from 2.0. The top's views give ``clk`` insertion
  delays of 1.544 ns to 2.387 ns at the slow corner, about 0.7 ns more
  than in 2.0 (run record handoff_06).
- The kit's density rules were not run, and the block is delivered
  unfilled. No chip-level place and route has used the 2.1 views.



16 Release 3.0, the Compact Derivative
======================================

Release 3.0 is release 2.1 in smaller outlines (Starflower-BDM Releases,
section 2). Function, registers, ports, clocks, port timing, layers and
the grid's layers are those of 2.1, so section 14.1 holds for it, and
every port behaves as in 2.1 in every cycle. Unless a table names another
run, the figures below come from the hand-off build recorded as run
``handoff_07`` (``make GRADE=compact handoff-grade`` at commit
``1624f91``), after the whole sign-off of both levels in the same clean
checkout (run ``signoff_clean_09``). Its files lie under
``build/handoff_grade_compact/`` in the layout of section 10.

16.1 Outline and pins
---------------------

The top is 2,814.24 um by 1,874.88 um (5,276,362 um^2) and the tile
1,367.04 um by 733.32 um, with the tile placements of the Starflower-BDM
Floorplan, section 12.2. The top keeps its 327 signal pins and two supply
nets with the names, directions, layers and edges of 2.1. Every pin moves
with the smaller die, by 81.1 um on the north edge, 79.8 um to 81.1 um on
the south edge, 41.6 um on the west edge and 27.7 um to 55.9 um on the
east edge. ``doc/tables/bdm_top_pins_3_0.csv`` gives each pin's position
along its edge in 2.1 and 3.0. The tile's 139 signal pins stay on Metal4
on its south edge, at 1.44 um between x = 1,113.60 um and 1,346.88 um, and
``doc/tables/bdm_tile_pins_3_0.csv`` gives them in the tile's frame and in
every placement with their port budgets.

16.2 Power
----------

The power of each level on the locked benches' workload at 6.25 ns, at the
typical corner, is given in the following table.

==============================  ==========  ==========
Figure                          2.1         3.0
==============================  ==========  ==========
tile                            42.13 mW    39.86 mW
top, its own logic              16.59 mW    16.18 mW
top with its four tiles         185.11 mW   175.63 mW
static IR drop, tile / top      0.047 /     0.045 /
                                0.330%      0.066%
==============================  ==========  ==========

16.3 Latches in reset and test mode
-----------------------------------

The tile's four latch arrays (2,048 bits) are cleared by the reset, as the
registers they replace were, and are not on a scan chain. In test mode
every latch write gate is open while the clock is low, so each word
follows its data inputs. The chains lose 2,048 flops, no scan pattern
tests the latch words or their word selection, and a test program must
write and read them through the function (section 6.1).

16.4 Insertion delay
--------------------

The tile's clock reaches its port registers at the means of the following
table, in ns, which each view session writes beside the view. The top aims
its own registers at them.

======  ==============  ==============  ==============
Corner  port registers  view, min path  view, max path
======  ==============  ==============  ==============
slow    1.189           0.446           1.467
typ     0.763
fast    0.514
======  ==============  ==============  ==============

A chip that places the tile itself must aim at the port registers'
figure. The tile's latency fell from 1.79 ns in 2.1, since 2,048 of its
clock sinks moved behind the latch write gates. The mean clock arrival at
the registers of the block, timed flat, is given in the following table in
ns.

======  =====  =======  =======  =======  =======
Corner  top    u_tile0  u_tile1  u_tile2  u_tile3
======  =====  =======  =======  =======  =======
slow    2.156  2.150    2.152    2.153    2.152
fast    0.878  0.878    0.878    0.880    0.879
======  =====  =======  =======  =======  =======

The top's registers are clocked within 6 ps of the tiles' registers at
both corners. The top's own views give the clock paths of the following
table, in ns, at their lowest input slew.

======  ========  ========  =========  =========
Corner  clk, min  clk, max  aclk, min  aclk, max
======  ========  ========  =========  =========
slow    1.013     1.806     1.656      1.701
typ     0.659     1.158     1.048      1.076
fast    0.450     0.787     0.719      0.738
======  ========  ========  =========  =========

Both ``clk`` paths are about 0.55 ns shorter than in 2.1, with the tile's
port registers earlier in its tree.

16.5 Timing of the block
------------------------

The block timed flat gave the worst slacks of the following table, in ns.
The functional setup figure of 0.000 ns is that of a tile latch that
borrows 6 ps.

======  ==========  =========  ==========  =========
Mode    slow setup  slow hold  fast setup  fast hold
======  ==========  =========  ==========  =========
func    0.000       0.229      1.344       0.063
shift   13.461      0.229      14.923      0.063
======  ==========  =========  ==========  =========

Every tile port held its budget of 3.75 ns outside in all four
placements. The worst functional outside shares of each placement are
given in the following table, in ns.

=========  ===========  ========  ========  ==========  ===========
Instance   Orientation  In setup  In hold   Out setup   Out hold
=========  ===========  ========  ========  ==========  ===========
u_tile0    R0           3.477     0.081     2.625       0.074
u_tile1    MY           3.553     0.075     2.222       0.173
u_tile2    MX           3.501     0.087     2.415       0.136
u_tile3    R180         3.411     0.070     2.263       0.126
=========  ===========  ========  ========  ==========  ===========

The worst flat hold path, +0.063 ns, lies inside each tile, into its pixel
window SRAM. The tile pin table of 3.0 is
``doc/tables/bdm_tile_pins_3_0.csv``.

16.6 Open items
---------------

- The top of 3.0 is not signed off, on its mutation score (22 of 30
  caught, 26 needed). The tile of 3.0 is signed off.
- The latch words are tested only through their read paths.
- The kit's density rules were not run, and the block is delivered
  unfilled. No chip-level place and route has used the 3.0 views.
