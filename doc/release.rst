=========================
Starflower-BDM Releases
=========================

Two releases of Starflower-BDM have been made. Release 1.1 is the first
change of the released block, made on the layouts of release 1.0 so that
their closure, pins and placement are kept.

1 Release 1.1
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

1.1 Changes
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

1.2 The ECO of the top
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

1.3 Spare cells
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

1.4 Sign-off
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

1.5 Hand-off views
------------------

``make handoff-eco`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_03``, ``runs/handoff_03.rst``) and built the
views of section 2.2 under ``build/handoff_eco/``. The top's LEF abstract
keeps all 329 pins of release 1.0 with the same shapes. The Liberty views
of both levels were written anew from the 1.1 layouts.

1.6 Known limitations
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

2 Release 1.0
=============

Release 1.0 of Starflower-BDM is commit ``eef9520``. It holds the RTL of both
levels, frozen since commit ``76bb035`` with the one change of commit
``5347edf``, the layout scripts that build both levels from that RTL to
GDS, the constraints, the sign-off configurations with the specification's
locked limits, and the documents. The sign-off figures of this commit were
written to ``runs/signoff.csv`` by a whole run of each level with
``--record`` (run ``signoff_record_03``), and the release run then compared
every figure with them.

2.1 Sign-off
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

2.2 Hand-off views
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

2.3 Known limitations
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
