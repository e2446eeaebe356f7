=====================================
Hand-off 06: views of release 2.1
=====================================

1. Run
======

``make GRADE=160lp handoff-grade`` ran in the clean checkout of commit
``7df541b`` right after its release run (Clean sign-off 07). It runs the
rules of ``make handoff`` on the two 2.1 levels (``build/bdm_tile_160lp``,
``build/bdm_top_160lp``) and their whole sign-off runs, with the 2.0
functional constraints and the 2.1 settings and its flat timing held to
6.25 ns, under ``build/handoff_grade_160lp``, and then writes the abstract
of the 2.0 top from its routed database to compare the pins. It took 26 s
and ended HANDOFF PASS.

2. Seen
=======

::

   FLAT TIMING PASS
   READBACK PASS
   doc/tables/bdm_tile_pins_2_1.csv: differs from this layout, make pin-table renews it
   HANDOFF PASS
   PINS SAME bdm_top: 329 pins and 395 shapes in build/handoff_grade_160lp/bdm_top/views/bdm_top.lef
     against build/handoff_grade_160lp/release_2_0/views/bdm_top.lef

The tile pin table of 2.1 was not yet committed, so ``make GRADE=160lp
pin-table-grade`` wrote it in the same checkout, and it was committed as
``doc/tables/bdm_tile_pins_2_1.csv``. The manifest lists the files with
their sizes and hashes: GDS, DEF and database, netlist with and without
supplies, SPEF at three corners and the SDC of both modes for each level,
the LEF abstracts and the Liberty views at three corners. The top's
abstract keeps every pin of release 2.0 at the same position, with the
same direction, use and shapes, so no pin position differs from 2.0.

3. Views
========

The shortest and longest clock paths of the top's views at the lowest
input slew are given in the following table, in ns.

======  ========  ========  =========  =========
Corner  clk, min  clk, max  aclk, min  aclk, max
======  ========  ========  =========  =========
slow    1.544     2.387     2.216      2.257
typ     0.977     1.510     1.395      1.420
fast    0.671     1.011     0.946      0.963
======  ========  ========  =========  =========

Both ``clk`` paths are about 0.7 ns longer than in 2.0, because the top
aims at the tile's port registers, which sit later in the gated tile's
deeper tree.

4. Not checked
==============

No chip-level place and route has read the views.
