=====================================
Hand-off 05: views of release 2.0
=====================================

1. Run
======

``make handoff-grade`` ran in the clean checkout of commit ``8ad9cd8``
right after its release run (Clean sign-off 06). It runs the rules of
``make handoff`` on the two grade levels (``build/bdm_tile_160``,
``build/bdm_top_160``) and their whole sign-off runs, with the grade's
functional constraints and its flat timing held to 6.25 ns, under
``build/handoff_grade``, and then writes the abstract of the 1.2 top from
its routed database to compare the pins. It took 26 s and ended HANDOFF
PASS.

2. Seen
=======

::

   FLAT TIMING PASS
   READBACK PASS
   doc/tables/bdm_tile_pins_2_0.csv: as built
   HANDOFF PASS
   PINS SAME bdm_top: 329 pins and 395 shapes in build/handoff_grade/bdm_top/views/bdm_top.lef
     against build/handoff_grade/release_1_2/views/bdm_top.lef

The manifest lists 43 files with their sizes and hashes: GDS, DEF and
database, netlist with and without supplies, SPEF at three corners and the
SDC of both modes for each level, the LEF abstracts and the Liberty views
at three corners. Each layout, netlist and parasitics file matched the
hash that its sign-off run recorded, and each GDS the hashes of its merge
step. The top's abstract keeps every pin of release 1.2 at the same
position, with the same direction, use and shapes, so the grade drops into
the chip floorplan of 1.2. The flat timing of the hand-off gave the
figures of Clean sign-off 06.

3. Views
========

The shortest and longest clock paths of the top's views at the lowest
input slew are given in the following table, in ns. The shortest ``clk``
path is a queue SRAM's clock pin, which leads its captures by design.

======  ========  ========  =========  =========
Corner  clk, min  clk, max  aclk, min  aclk, max
======  ========  ========  =========  =========
slow    0.829     1.722     1.641      1.652
typ     0.535     1.091     1.033      1.040
fast    0.371     0.730     0.702      0.707
======  ========  ========  =========  =========

4. Not checked
==============

No chip-level place and route has read the views. The views' arcs were
not compared with those of 1.2, whose clock and port timing differ by
design.
