=============================================
Top metal ECO 01: START clears QUEUE_DROPS
=============================================

1. Run
======

Release 1.2 makes the START clear of QUEUE_DROPS (Interface
Specification, section 4.2) in metal alone, on the top's routed 1.1
database. ``make eco2-top`` runs ``scripts/metal_eco.py`` and the stages
``flow/top_metal_eco.tcl`` (rewire), ``flow/top_metal_route.tcl`` (route
the touched nets beside held wires), ``scripts/splice_def.py`` and
``flow/top_metal_load.tcl`` (read the routed nets back), then
``flow/top_finish.tcl`` and the GDS merge with the 1.1 tile. The whole
chain takes 22 s on 4 threads. The figures below come from the stage
scripts as committed in ``aa176d4`` (the MUX2 trial of section 5 from the
working tree before it), and the sign-off figures from run ``signoff run
signoff/bdm_top_eco2.toml --out build/so12/top -j 4`` on the same layout,
which the record and release runs rebuilt byte for byte.

2. Start
========

No sha256 of the release 1.1 layouts had been recorded. A clean clone of
the release commit ``c1d2b18`` was built with ``make finish-tile
views-tile finish-top check-start spares-tile eco-top`` and gave the DEFs
in the following table. The build of the current main gives the same
bytes, and ``make check-start-eco`` now holds the 1.2 start to them, as
``make check-start`` holds the 1.1 start to release 1.0.

=================================  ====================================================================
DEF                                sha256
=================================  ====================================================================
``build/bdm_top_eco/final.def``    ``45c5687ae601bce1f57dfbb64e5a8a206bb1e95f18fc53eeacfe1c824229df16``
``build/bdm_tile_eco/final.def``   ``788f86410a86b04cc2294d867ff1845200d471095909104fe30172e60747541b``
=================================  ====================================================================

3. Rewiring
===========

The 1.1 and 1.2 netlists differ at the 16 data inputs of
``queue_drops``, and the only new input of their cones is the ``start``
flop's Q. The finder tried every net of those cones in the 1.1 layout's
own netlist as ``x | s`` and ``x & ~s``, alone and in pairs, and one pair
gives the new netlist on every sink:

::

   sinks changed         16
   new cone inputs       pin:u_register_file.start$_DFF_PP0_/Q
   candidate nets        359 in 359 gates
   gatings that fix every sink 1
     gating   u_register_file._0104_ & ~s, u_register_file._0582_ & ~s

Both nets are NAND3 outputs, the complements of the two lane clears, so
each needs ``x & ~s``. The start flop's Q (net ``_0613_``) is the tap,
since it gives the change a whole cycle and already runs within 30 um of
the register file. The spares come from the clusters nearest the register
file, ``c07`` about 110 um west and ``c10`` about 130 um east. Every
placement was priced by its wire, the wire on a gated net counting twice.
The NOR2 forms on the complements (options 1 to 6) left the complement's
own inverter on the old net and simulated different from the new
netlist, so option 7 was taken.

===========================  ================  ===========================================
Spare                        Input             Drives
===========================  ================  ===========================================
``spare_c10_inv_0``          ``_0613_``        B of both AND2s
``spare_c07_and2_0``         ``_0104_``        the 7 loads of ``_0104_`` (low lane)
``spare_c10_and2_0``         ``_0582_``        the 2 loads of ``_0582_`` (high lane)
===========================  ================  ===========================================

The change takes three gates. Of the top's 225 spares 222 are left: 23
AND2, 24 INV and 25 of every other kind, flops included.

4. Route
========

Nine nets are touched: the two gated nets, the tap, the three new
outputs and the three tie nets that lost a spare input. In a scratch
session read from the rewired DEF, every other net becomes a special net
holding its own shapes, so that the router cannot move it, and the nine
are routed on Metal2 and Metal3 alone. Their wiring is then spliced into
the rewired DEF.

The first scratch route showed 21,692 markers, all on held nets, and the
extraction of its final database found a short of the new
``eco2_spare_c10_mux2_0`` with ``scan_en_tree_0_107_net``. The router's
patches (``RECT`` in the DEF) come only from the wire decoder, not from the
path walk, so the held shapes lacked them, and the router had run a new
wire over one. With the 21,882 patches held, the route ends with no marker.
The route of the
release layout has these figures:

::

   metal route: 21541 nets held as 380820 special shapes and 21882 patches
   Total wire length = 1190 um (Metal2 302 um, Metal3 887 um), 108 vias
   [INFO DRT-0199]   Number of violations = 0.

A check of the whole routed database (``detailed_route -check_only``)
reports no marker. The sign-off's ``frozen`` check passes with base
layers, pins, pin order, outline, placement and clock tree kept and Via3
to TopMetal2 held: 0 cells added, removed, resized or moved, 9 nets
rerouted. ``make mask-list-eco2`` finds five masks changed, Metal1, Via1,
Metal2, Via2 and Metal3 (``doc/tables/masks_1_2.csv``).

5. Timing
=========

The extracted slack through each tapped and gated net before and after is
given in the following table (``make slack-eco2``, func mode, the
layout tool's own extraction and timing, which reads about 0.1 ns better
than the sign-off).

==========================  ==========  ==========  ==========  ==========
Net                         Setup slow  Hold slow   Setup fast  Hold fast
==========================  ==========  ==========  ==========  ==========
``_0613_`` (tap), 1.1       3.109       0.474       5.442       0.165
``_0613_`` (tap), 1.2       2.816       0.730       5.329       0.257
``_0104_`` (low), 1.1       1.231       0.870       4.681       0.323
``_0104_`` (low), 1.2       0.840       1.211       4.524       0.459
``_0582_`` (high), 1.1      1.148       1.248       4.654       0.474
``_0582_`` (high), 1.2      0.493       1.740       4.398       0.675
whole design, 1.1           0.684       0.376       2.425       0.123
whole design, 1.2           0.493       0.376       2.425       0.123
==========================  ==========  ==========  ==========  ==========

A first placement put the high lane on the MUX2 of ``c10``, which gave
0.430 ns through ``_0582_``, since the MUX2 arc was 0.5 ns into that wire.
The AND2 with a shared inverter took it to 0.493 ns, and the finder now
prices a MUX2 at 400 um of gated wire.

At sign-off the top's worst setup slack is +0.286 ns at the slow corner
(1.1: +0.573 ns), and its worst hold slack +0.122 ns at the fast corner
(1.1: +0.122 ns). Hold stays within 20 ps; setup does not. The worst path
is the new high-lane clear:

::

   Startpoint: u_axi_slave.request_addr[8]$_DFFE_PP0P_
   Endpoint: u_register_file.queue_drops[4]$_DFFE_PP0P_
     u_register_file._1434_/Y (sg13g2_nand3_1)   0.479   (1.1: 0.253)
     spare_c10_and2_0/X (sg13g2_and2_1)           0.414   (new)
                                         0.2865   slack (MET)

The cause is distance. The nearest AND2 lies 151 um from the NAND3 that
drives ``_0582_`` and 126 um from its loads, so the NAND3 now drives
34 fF instead of 13 fF, and the AND2 adds its own delay into the return
wire. The path from the AXI request address through the register
decode to the drop counter had 1.15 ns, and keeps 0.29 ns. No cell may be
resized, moved or added in a metal-only change, so no repair was made.

6. Not checked
==============

The stage's simulation of the patched netlist against the new one uses
16,384 biased random vectors on the sinks that the patch reaches; the
proof is the sign-off's ``equiv`` check, which passes against the 1.2
netlist and the RTL. Antenna rules on the rerouted nets rest on the
layout tool's check (no violation) and the strict antenna check of the
release run.
