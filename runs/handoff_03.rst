=====================================
Hand-off 03: views of release 1.1
=====================================

1. Run
======

``make handoff-eco`` ran in the clean checkout ``clean05`` of commit
``c1d2b18`` right after its release run (Clean sign-off 04). It runs the
rules of ``make handoff`` on the ECO layouts (``build/bdm_tile_eco``,
``build/bdm_top_eco``) and their whole sign-off runs, under
``build/handoff_eco``, and then writes the abstract of the 1.0 top from
the start database of the ECO to compare the pins. It took 26 s and ended
HANDOFF PASS.

2. Seen
=======

::

   FLAT TIMING PASS
   READBACK PASS
   PINS SAME bdm_top: 329 pins and 395 shapes in build/handoff_eco/bdm_top/views/bdm_top.lef
     against build/handoff_eco/start/views/bdm_top.lef
   HANDOFF PASS

The manifest lists 43 files with their sizes and hashes. Each layout,
netlist and parasitics file matched the hash that its sign-off run
recorded, and each GDS the hashes of its merge step. The top's abstract
keeps every pin of release 1.0 with the same direction, use and shapes,
and the same size. The timing views of both levels were written anew, one
corner a session, and read back with 139 signal pins on the tile and 327
on the top.

The manifest noted that ``doc/tables/bdm_tile_pins.csv`` differed from
the new table. Only its two header lines differed, which name the
hand-off folder and the tile's 1.1 sign-off configuration as sources, and
the committed table was renewed from this run.

3. Not checked
==============

No chip-level place and route has used the views.
