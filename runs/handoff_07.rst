=====================================
Hand-off 07: views of release 3.0
=====================================

1. Run
======

``make GRADE=compact handoff-grade`` ran in the clean checkout of commit
``1624f91`` right after its release run (Clean sign-off 09). It runs the
rules of ``make handoff`` on the two 3.0 levels (``build/bdm_tile_compact``,
``build/bdm_top_compact``) and their whole sign-off runs, with the 2.0
functional constraints, the functional case analysis and the 3.0 settings,
and its flat timing held to 6.25 ns, under ``build/handoff_grade_compact``.
It then writes the abstract of the 2.1 top from its routed database and
holds the 3.0 top's pins to the names, layers and edges of 2.1. ``make
GRADE=compact pin-table-grade`` wrote the tile pin table in the same
checkout. The hand-off took under a minute and ended HANDOFF PASS.

A first hand-off, in the clean checkout of ``78188a2``, stopped in its
flat timing at -3.021 ns of setup: its rules read the functional
constraints without the case analysis, so ``test_mode`` was timed into the
tile's latch write gates in half a cycle. The grade's own flat timing, its
flow and its sign-off hold ``test_mode`` at 0 in functional mode, and
``1624f91`` passes the same file to the hand-off. The layouts and sign-off
runs of both checkouts are the same, byte for byte in their DEFs.

2. Seen
=======

::

   FLAT TIMING PASS
   READBACK PASS
   doc/tables/bdm_tile_pins_3_0.csv: differs from this layout, make pin-table renews it
   HANDOFF PASS
   PINS SAME EDGES bdm_top: 327 signal pins on the edges they had (north 33, east 68,
     south 128, west 98) and 2 supply pins in build/handoff_grade_compact/bdm_top/views/bdm_top.lef
     against build/handoff_grade_compact/release_2_1/views/bdm_top.lef, die 2814.24 by
     1874.88 um, was 2976.48 by 1958.04; 327 rows in build/handoff_grade_compact/tables/bdm_top_pins.csv
   doc/tables/bdm_top_pins_3_0.csv: 327 pins

The manifest lists the files with their sizes and hashes: GDS, DEF and
database, netlist with and without supplies, SPEF at three corners and the
SDC of both modes for each level, the LEF abstracts and the Liberty views
at three corners. The top's DEF is ``b01d00ce...`` and its GDS
``676adab2...``. The tile pin table of 3.0 was not yet committed, so
``make GRADE=compact pin-table-grade`` wrote it, and it was committed as
``doc/tables/bdm_tile_pins_3_0.csv``. The pin table (``doc/tables/bdm_top_pins_3_0.csv``) gives
every pin's position along its edge before and after. The pins move with
the smaller die, as given in the following table.

=====  ====  ===============
Edge   Pins  Moved by (um)
=====  ====  ===============
north  33    81.1
east   68    27.7 to 55.9
south  128   79.8 to 81.1
west   98    41.6
=====  ====  ===============

3. Views
========

The shortest and longest clock paths of the top's views at the lowest
input slew are given in the following table, in ns.

======  ========  ========  =========  =========
Corner  clk, min  clk, max  aclk, min  aclk, max
======  ========  ========  =========  =========
slow    1.013     1.806     1.656      1.701
typ     0.659     1.158     1.048      1.076
fast    0.450     0.787     0.719      0.738
======  ========  ========  =========  =========

Both ``clk`` paths are about 0.55 ns shorter than in 2.1 (handoff_06),
because the tile's port registers, at which the top aims, now sit at
1.19 ns of the tile's tree against 1.79 ns.

4. Not checked
==============

No chip-level place and route has read the views.
