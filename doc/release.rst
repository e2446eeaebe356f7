=========================
Starflower-BDM Releases
=========================

Four releases of Starflower-BDM have been made. Release 1.1 is the first
change of the released block, made on the layouts of release 1.0 so that
their closure, pins and placement are kept. Release 1.2 is the first change
made in metal alone, on the layouts of release 1.1. Release 2.0 is a faster
speed grade of release 1.2, at 160 MHz, laid out anew from the same RTL,
and release 1.2 stays the 137 MHz grade.

1 Release 2.0
=============

Release 2.0 of Starflower-BDM is commit ``8ad9cd8``. It is the 160 MHz
grade of release 1.2, with the function, registers, ports, memories and
outlines of 1.2, laid out anew from the 1.2 RTL at a core clock of 6.25 ns
and an AXI clock of 12.5 ns (Specification, section 13). Its levels are
the configurations ``signoff/bdm_tile_160.toml`` and
``signoff/bdm_top_160.toml``, with the specification's limits of the grade,
and the modules keep their names. The grade's constraints
(``constraints/bdm_tile_160.func.sdc``, ``constraints/bdm_top_160.func.sdc``)
and settings (``flow/grade_160.tcl``) are files of its own, read only when
a stage runs with ``GRADE=160``, and its layouts are built in
``build/bdm_tile_160`` and ``build/bdm_top_160`` (``make grade-tile
grade-top``). Releases 1.0 to 1.2 build from the same checkout with their
own scripts and constraints, and ``make check-start``, ``make
check-start-eco`` and ``make check-eco2`` hold their five DEFs to the
sha256 of clean builds of their release commits.

1.1 Changes
-----------

No RTL changed, since no path that the trial named needed it (run record
grade_trial_01), so the grade's netlists are compared with the 1.2 RTL
itself. The changes are given in the following table.

========================================  ==========================================================
Change                                    Reason
========================================  ==========================================================
``clk`` 6.25 ns, ``aclk`` 12.5 ns, port   the grade; the neighbours keep their timing in absolute
delays of 1.x in absolute time            time, so every inside share shrinks by 1.049 ns
                                          (2.098 ns on ``aclk``)
tile port budgets 3.75 ns outside         60% of the period, one set for all four placements
every SRAM clocked 0.25 ns to 0.85 ns     the read takes up to 5.85 ns of the 6.03 ns with the
ahead of its capture registers            derate, so a balanced capture misses (section 13.2)
top registers aimed at the tile's         a leading SRAM clock pin is now the tile's shortest
longest clock path                        clock path, which put the top 0.35 ns ahead of the
                                          tile's port registers (Design Review, finding 53)
spare clusters placed by the flow, each   the 1.2 change used an AND2 and an inverter and left
with a second AND2 and inverter, and      1,095 logic cells beyond 150 um of an unused AND2,
spare flops on the clock tree             and 7 of the top's spare flops were tied
========================================  ==========================================================

1.2 Layout
----------

The grade was laid out by the 1.x stages with the grade's settings, from
a trial of the 1.2 RTL at 6.25 ns on the 1.x flow (run record
grade_trial_01) and a plan per class of path that one review worked
through (Design Review, findings 47 to 60). The figures of the layouts are
given in the following table (grade_layout_01, grade_signoff_01).

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
cells, tile synthesized / final            16,808 / 21,017
cells, top synthesized / final             15,855 / 20,691
cells with four tiles, final               104,759
SRAM clock lead, every capture register    0.517 ns to 0.832 ns (window 0.25 to
                                           0.85 ns)
top root delays                            ``clk`` 2 stages, 0.222 ns; ``aclk`` 7
                                           stages, 0.687 ns
spares, tile                               330 in 30 clusters, 30 flops clocked
spares, top                                253 in 23 clusters, 23 flops clocked
farthest logic cell from a spare of        145.0 um
each kind
top pins against release 1.2               the same 329 pins, shapes and positions
=========================================  ==========================================

1.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
grade level with ``--record`` (grade_signoff_01) and committed as
``fa4db31``. The release commit ``8ad9cd8`` adds the picture of the
routed top and changes no input of the sign-off. ``make signoff`` with
``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of the release
commit (run ``signoff_clean_06``, ``runs/signoff_clean_06.rst``). It
rebuilt the 1.0, 1.1 and 1.2 layouts with the sha256 of all five DEFs
unchanged, built the grade, and signed off and checked both grade levels.
The verdicts are given in the following table.

=============  ======================  ==============================================
Level          Verdict                 Open
=============  ======================  ==============================================
bdm_tile_160   SIGNOFF PASS            none
bdm_top_160    SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
=============  ======================  ==============================================

``bdm_top`` of release 2.0 is therefore not signed off, for the reason of
releases 1.0 to 1.2: the grade has the 1.2 RTL, and its surviving mutants
are those of 1.0. The timing of both grades is given in the following
table, from the release runs.

==================================  ========================  ========================
Figure                              1.2 (signoff_clean_05)    2.0 (signoff_clean_06)
==================================  ========================  ========================
core clock                          7.299 ns                  6.25 ns
tile setup / hold                   +0.951 / +0.066 ns        +0.386 / +0.079 ns
top setup / hold                    +0.286 / +0.122 ns        +0.533 / +0.128 ns
flat timing, func setup / hold      +0.284 / +0.067 ns        +0.385 / +0.066 ns
largest tile outside share          4.131 of 4.379 ns         3.699 of 3.75 ns
rescan latency                      14 cycles                 14 cycles
power on the workload, top          209.7 mW                  245.2 mW
IR drop, tile / top                 0.042 / 0.070%            0.040 / 0.072%
==================================  ========================  ========================

1.4 Hand-off views
------------------

``make handoff-grade`` ran in the same checkout after ``make signoff``
(run ``handoff_05``, ``runs/handoff_05.rst``) and built the views of
section 4.2 for both grade levels under ``build/handoff_grade/``, from the
grade's constraints. The top's abstract has the 329 pins of release 1.2
at the same positions (``top_pins.rpt``), and its timing views, insertion
delays and port shares are those of the Integration Notes, section 14.

1.5 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in releases 1.0 to 1.2.
* ``rec_valid`` of ``u_tile3`` keeps 0.051 ns of its 3.75 ns outside
  share.
* The top's views give a queue SRAM clock pin as the shortest ``clk``
  path, because the macros lead their captures by design.
* The release run leaves out the kit's extra DRC rules; the record runs
  ran them on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

2 Release 1.2
=============

Release 1.2 of Starflower-BDM is commit ``179c816``. It changes the
function of the top by one change request, made in metal alone on the
routed release 1.1 top from its spare cells. The tile is that of release
1.1. Both 1.1 layouts are built as release 1.1 builds them (``make
finish-tile views-tile finish-top spares-tile eco-top``), and ``make
check-start-eco`` holds their DEFs to the sha256 of a clean build of the
release 1.1 commit, beside ``make check-start`` for release 1.0. The RTL,
model and testbench changes are a second patch, ``eco/drops_clear.patch``,
which make applies after the 1.1 patch to a copy under ``build/eco2/src``.
The top of 1.2 has its own sign-off configuration
(``signoff/bdm_top_eco2.toml``) with the specification's limits and a
``[frozen]`` section against the 1.1 top's DEF, and the tile keeps
``signoff/bdm_tile_eco.toml``, whose extra bench now runs the 1.2 top and
testbench.

2.1 Change
----------

The change is given in the following table.

===================================  ====================================================
Change                               Reason
===================================  ====================================================
An accepted START clears both lanes  QUEUE_DROPS counted across scans until software
of QUEUE_DROPS, at the edge that     cleared it, so a count read after a scan could hold
ends the core cycle after the one    the drops of earlier scans when a clearing write was
in which START is performed          missed. The clear comes more than 8,192 cycles
                                     before the scan's first possible drop, so no drop of
                                     the new scan is lost (Interface Specification,
                                     section 4.2).
===================================  ====================================================

A refused START and a write with START and STOP clear nothing, and a write
to QUEUE_DROPS keeps its lane-wise clear. No other register, no port and
no target changes.

2.2 The metal-only ECO of the top
---------------------------------

The patched RTL was synthesized as the 1.1 top is, and that netlist is the
sign-off's ``files.synth``. The change was found in the 1.1 layout's own
netlist as the two lane-clear nets gated by the ``start`` flop's Q, built
from an inverter and two AND2s of clusters ``c07`` and ``c10``, and only
the nine touched nets were routed again, beside every other wire held
(``flow/top_metal_eco.tcl``, ``flow/top_metal_route.tcl``,
``runs/top_metal_eco_01.rst``; Floorplan, section 10). Its figures are
given in the following table.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
registers whose data input changed         16 (``queue_drops[15:0]``)
gates of the change                        3 (1 INV, 2 AND2)
spares used / left                         3 / 222 of 225 (23 AND2, 24 INV
                                           and 25 of every other kind left)
cells added / removed / resized / moved    0 / 0 / 0 / 0 (sign-off
                                           ``[frozen]``)
nets rerouted                              9, on Metal2 and Metal3
masks changed                              Metal1, Via1, Metal2, Via2, Metal3
                                           (``doc/tables/masks_1_2.csv``)
layers held                                every base layer, Via3, Metal4,
                                           Via4, Metal5, TopVia1, TopMetal1,
                                           TopVia2, TopMetal2
=========================================  ==================================

The timing of the top before and after the change, from the sign-off runs
of both releases, is given in the following table.

==================================  ========================  ========================
Figure                              1.1 (signoff_clean_04)    1.2 (signoff_clean_05)
==================================  ========================  ========================
setup slack, slow corner            +0.573 ns                 +0.286 ns
hold slack, slow corner             +0.362 ns                 +0.362 ns
setup slack, fast corner            +2.503 ns                 +2.503 ns
hold slack, fast corner             +0.122 ns                 +0.122 ns
flat timing, func setup / hold      +0.572 / +0.067 ns        +0.284 / +0.067 ns
rescan latency                      14 cycles                 14 cycles
power on the workload               209.7 mW                  209.7 mW
==================================  ========================  ========================

The worst setup path of 1.2 is the path through the change, from the AXI
request address through the register decode and the high-lane clear to
the drop counter. It had 1.15 ns in 1.1. The nearest AND2 lies 151 um from
the NAND3 that drives the clear and 126 um from its loads, and a
metal-only change allows no repair, so setup misses the aim of staying
within 20 ps of release 1.1, and hold meets it. The scan chains are those
of 1.1, and the scan shift and four-state reset simulations of the 1.2
netlist pass.

2.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
level with ``--record`` (``signoff_record_05``) and committed as
``df689c4``. The release commit ``179c816`` follows it with a fix of three
make rules, which a clean build needed to run them in order, and changes
no input of the sign-off. ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of
the release commit (run ``signoff_clean_05``,
``runs/signoff_clean_05.rst``). The verdicts are given in the following
table.

=============  ======================  ==============================================
Level          Verdict                 Open
=============  ======================  ==============================================
bdm_tile_eco   SIGNOFF PASS            none
bdm_top_eco2   SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
=============  ======================  ==============================================

``bdm_top`` of release 1.2 is therefore not signed off, for the reason of
releases 1.0 and 1.1: its six surviving mutants are those of 1.0, and no
mutant is drawn in the changed lane clears (``runs/bench_mutants_06.rst``).
The ``[frozen]`` checks of both levels passed, at the top with base layers,
pins, pin order, outline, placement and clock tree kept and the layers
above Metal3 held.

2.4 Hand-off views
------------------

``make handoff-eco2`` ran in the same checkout after ``make signoff``
(run ``handoff_04``, ``runs/handoff_04.rst``) and built the views of
section 4.2 under ``build/handoff_eco2/``. The top's LEF abstract keeps
all 329 pins of release 1.1 with the same shapes, and the Liberty views of
the top were written anew from the 1.2 layout. Compared with the 1.1 slow
view, 107 of the top's 327 signal pins have an arc that moved, by at most
12.4 ps, because the new wires load the nets beside them (Integration
Notes, section 13).

2.5 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in releases 1.0 and 1.1.
* The top's worst setup slack fell from +0.573 ns to +0.286 ns with the
  change, because the nearest spares lie 110 um to 150 um from the lane
  clears.
* After the change, clusters ``c07`` and ``c10`` have no unused AND2 and
  ``c10`` no unused INV, so 1,095 logic cells near the register file lie
  beyond 150 um of an unused AND2 and 63 beyond 150 um of an unused INV
  (``doc/tables/spare_reach_1_2.csv``).
* 7 of the top's 25 spare flops are tied, because no free load of the
  clock tree lies within 100 um of them.
* The release run leaves out the kit's extra DRC rules; the record runs
  ran them on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

3 Release 1.1
=============

Release 1.1 of Starflower-BDM is commit ``c1d2b18``. It changes the function of
the top by one change request and adds spare cells to both levels. Both
are made as ECOs on the release 1.0 layouts, which the unchanged 1.0 RTL
and layout scripts still build (``make finish-tile views-tile
finish-top``), and ``make check-start`` holds their DEFs to the sha256 of
the release 1.0 run. The RTL, model and testbench changes are the patch
``eco/beamlet_enable.patch``, which make applies to a copy of the frozen
sources under ``build/eco/src``. Each level of 1.1 has its own sign-off
configuration (``signoff/bdm_tile_eco.toml``, ``signoff/bdm_top_eco.toml``)
with the specification's limits and a ``[frozen]`` table against its 1.0
DEF.

3.1 Changes
-----------

The changes are given in the following table.

===================================  ====================================================
Change                               Reason
===================================  ====================================================
``BEAMLET_ENABLE[0]`` to ``[3]`` at  A blanked or failed beamlet gives a low SNR estimate
0x024 to 0x030, bits 15:0, idle      in every pixel, so in 1.0 each of its pixels asks for
only, reset 0xFFFF                   a rescan, spends the line's revisit budget and fills
                                     the queue. A disabled beamlet leaves the rescan
                                     decision and keeps its records (Specification,
                                     section 6.4; Interface Specification, section 4).
Rescan mask applied behind the       The nets driven by the tile pins, their antenna
reduction register, in cycle r + 1   diodes, the tile-port hold paths and budgets stay as
                                     released, and the loop keeps its 14 cycles.
Spare cells in both levels           Later changes can be made in metal only
                                     (Floorplan, section 8).
===================================  ====================================================

No port of either level changes. Sixteen enable bits a register keep the
write data within the bits that 1.0 already reads, so ``s_axi_wdata[31]``
still reaches no gate.

3.2 The ECO of the top
----------------------

The top's change was made on its routed 1.0 database. The 1.1 RTL was
synthesized as the 1.0 top is, the changed registers were found by
comparing the two netlists, and their fan-in cones were copied into the
database, reusing start nets only where a SAT proof showed them equal. The
dead gates were swept, the new cells placed around the locked start
cells, the changed nets routed again and the layout filled
(``flow/top_eco.tcl``, ``flow/top_eco_route.tcl``, runs/top_eco_01.rst).
Its figures are given in the following table.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
new registers                              64 (the four enable registers)
registers whose data input changed         118 pins (``decision_*``,
                                           ``response_data[15:0]``,
                                           ``response_error``)
gates copied / dead gates swept            823 / 358
cells added / removed / resized / moved    2,125 / 358 / 0 / 0 (sign-off
                                           ``[frozen]``, spares included)
nets rerouted                              3,778
leaf buffers added                         8 clock, 8 reset with one branch
                                           buffer, 8 scan enable, 18 for
                                           spare flops
chains grown                               1, 4, 5 and 6, by 16 each, to
                                           2,670, 2,669, 2,670 and 2,669
=========================================  ==================================

The timing of the top before and after the ECO, from the sign-off runs of
both releases, is given in the following table.

==================================  ========================  ========================
Figure                              1.0 (signoff_clean_03)    1.1 (signoff_clean_04)
==================================  ========================  ========================
setup slack, slow corner            +0.970 ns                 +0.573 ns
hold slack, slow corner             +0.237 ns                 +0.362 ns
setup slack, fast corner            +2.503 ns                 +2.503 ns
hold slack, fast corner             +0.061 ns                 +0.122 ns
clock skew                          0.228 ns                  0.254 ns
port skew                           0.133 ns                  0.158 ns
flat timing, func setup / hold      +0.950 / +0.061 ns        +0.572 / +0.067 ns
rescan latency                      14 cycles                 14 cycles
power on the workload               208.8 mW                  209.7 mW
==================================  ========================  ========================

The worst setup path after the ECO is a 1.0 path of the scan generator,
from the delay line's read pointer to the slot table, whose nets now also
drive the copied cones through reused start nets. The worst paths into
and out of the new registers have +0.96 ns and +1.65 ns in the flow's
extracted timing, and the block's worst hold path, +0.122 ns, runs along
scan chain 1 into an enable register.

3.3 Spare cells
---------------

Both levels carry spare inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2,
MUX2 and scan flops in clusters, tied low with open outputs, so that a
later change can be made in metal only. In the tile they went into free
sites of its routed 1.0 layout (``flow/tile_spares.tcl``), and at the top
with the ECO. They are given in the following table and listed in
``doc/tables/spares.csv`` (Floorplan, section 8).

========  ========  =======  ==========  =================================
Level     Clusters  Spares   Tie cells   Farthest logic from a kind
========  ========  =======  ==========  =================================
bdm_tile  26        234      78          142.8 um (flop)
bdm_top   25        225      75          139.7 um (flop)
========  ========  =======  ==========  =================================

18 of the top's 25 spare flops are clocked already, each by a leaf buffer
of its own, because nearly every leaf of the top is full.

3.4 Sign-off
------------

The figures of ``c1d2b18`` were written to ``runs/signoff.csv`` by a whole
run of each 1.1 level with ``--record`` (``signoff_record_04``). ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of
``c1d2b18`` (run ``signoff_clean_04``, ``runs/signoff_clean_04.rst``). The
verdicts are given in the following table.

============  ======================  ==============================================
Level         Verdict                 Open
============  ======================  ==============================================
bdm_tile_eco  SIGNOFF PASS            none
bdm_top_eco   SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
============  ======================  ==============================================

``bdm_top`` of release 1.1 is therefore not signed off, for the same
reason as release 1.0: its six surviving mutants are those of 1.0, and
the one mutant drawn in the changed logic is caught
(``runs/bench_mutants_05.rst``). The ``[frozen]`` checks of both levels
passed: pins, pin order, outline and placement at both levels, and also
logic and clock tree in the tile. The project's own checks of the same run
(flat timing in all four tile placements, scan shift and four-state reset
simulations, the layout targets and the strict antenna check of the top's
GDS) all passed.

3.5 Hand-off views
------------------

``make handoff-eco`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_03``, ``runs/handoff_03.rst``) and built the
views of section 4.2 under ``build/handoff_eco/``. The top's LEF abstract
keeps all 329 pins of release 1.0 with the same shapes. The Liberty views
of both levels were written anew from the 1.1 layouts.

3.6 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in release 1.0.
* Global routing of the ECO ended with up to 8 gcell edges over their
  adjusted capacity, all with free tracks. Detailed routing ends with no
  violation.
* 7 of the top's 25 spare flops are tied, because no free load of the
  clock tree lies within 100 um of them.
* The release run leaves out the kit's extra DRC rules; the record runs
  passed all 862 on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

4 Release 1.0
=============

Release 1.0 of Starflower-BDM is commit ``eef9520``. It holds the RTL of both
levels, frozen since commit ``76bb035`` with the one change of commit
``5347edf``, the layout scripts that build both levels from that RTL to
GDS, the constraints, the sign-off configurations with the specification's
locked limits, and the documents. The sign-off figures of this commit were
written to ``runs/signoff.csv`` by a whole run of each level with
``--record`` (run ``signoff_record_03``), and the release run then compared
every figure with them.

4.1 Sign-off
------------

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean checkout
of the release commit (run ``signoff_clean_03``, ``runs/signoff_clean_03.rst``).
The verdicts are given in the following table.

==========  ======================  ==============================================
Level       Verdict                 Open
==========  ======================  ==============================================
bdm_tile    SIGNOFF PASS            none
bdm_top     SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
==========  ======================  ==============================================

``bdm_top`` is therefore not signed off. The project's own checks of the
same run (flat timing in both modes and all four tile placements, scan
shift and four-state reset simulations, the six layout targets and the
strict antenna check of the top's GDS) all passed.

4.2 Hand-off views
------------------

``make handoff`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_02``, ``runs/handoff_02.rst``) and built the
following views under ``build/handoff/``, listed in its ``manifest.rpt``.

===============================  =============================================
View                             Contents
===============================  =============================================
layout databases                 final database and DEF of each level
GDS                              each level; the top's with the tiles and SRAMs merged
LEF abstracts                    tile and top
Liberty                          slow, typical and fast corner of each level
netlists                         final netlists with and without power pins
constraints                      SDC of each mode as the sign-off read it
parasitics                       SPEF of each level at the three corners
tile pin table                   ``doc/tables/bdm_tile_pins.csv`` (generated)
flat timing                      both modes at the slow and fast corners, worst paths by clock and tile port group
===============================  =============================================

The Starflower-BDM Integration Notes describe each view and how the chip
uses the block.

4.3 Known limitations
---------------------

* The top's mutation score is 24 of 30. Survivors 21, 23 and 29 are proved
  equivalent on units of the RTL, which the sign-off does not count, and 7,
  19 and 25 are unproved (``runs/bench_mutants_04.rst``).
* The top's global route ends one track over on one gcell edge at the
  position SRAM's corner. Detailed routing ends with no violation
  (``runs/top_route_02.rst``).
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does for a release of over 10,000 cells. The record runs passed
  them on the same layout.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.
