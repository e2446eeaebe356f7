=====================================
Hand-off 04: views of release 1.2
=====================================

1. Run
======

``make handoff-eco2`` ran in the clean checkout of commit ``179c816`` right
after its release run (Clean sign-off 05). It runs the rules of ``make
handoff`` on the 1.1 tile (``build/bdm_tile_eco``) and the 1.2 top
(``build/bdm_top_eco2``) and their whole sign-off runs, under
``build/handoff_eco2``, and then writes the abstract of the 1.1 top from
the start database of the change to compare the pins. It took 27 s and
ended HANDOFF PASS.

2. Seen
=======

::

   FLAT TIMING PASS
   READBACK PASS
   PINS SAME bdm_top: 329 pins and 395 shapes in build/handoff_eco2/bdm_top/views/bdm_top.lef
     against build/handoff_eco2/start/views/bdm_top.lef
   HANDOFF PASS

The manifest lists 43 files with their sizes and hashes. Each layout,
netlist and parasitics file matched the hash that its sign-off run
recorded, and each GDS the hashes of its merge step. The top's abstract
keeps every pin of release 1.1 with the same direction, use and shapes,
and the same size. The timing views of both levels were written anew, one
corner a session, and read back with 139 signal pins on the tile and 327
on the top.

The top's 1.2 slow view was compared arc by arc with the 1.1 slow view
that the hand-off writes for the pin comparison. Pins and pin
capacitances are the same, and 107 of the 327 signal pins have an arc
that moved, 62 of them by under 1 ps and the most by 12.4 ps (setup of
``s_axi_wdata[12]``), because the new wires load the nets beside them
(Integration Notes, section 13).

The manifest noted that ``doc/tables/bdm_tile_pins.csv`` differed from
the new table. Only its header line differed, which names the hand-off
folder, and the committed table was renewed from this run.

3. Not checked
==============

No chip-level place and route has used the views. The typical and fast
views of the 1.1 top were not written by the hand-off, so the arc
comparison covers the slow corner.
