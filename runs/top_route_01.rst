===================================
Top route: south channel overflow
===================================

1. Run
======

The top's routing stage (``flow/top_route.tcl``) first ran by
``make route-top`` at commit ``6186c4b`` with the top's clock stage and
routing script not yet committed, on the tile views written at 05:14. It
took the tile's global-route adjustments over unchanged: 0.65 on Metal2,
0.50 on Metal3 and 0.15 from Metal4 to TopMetal1. Before global routing
the stage puts an ``sg13g2_antennanp`` in the arm row beside each of the
tile input pins and beside each cell input that a tile output drives (589
diodes, 257 of them at cell inputs).

2. Seen
=======

Global routing ended with overflow against the adjusted capacity, though
every gcell edge still had free tracks:

::

   [INFO GRT-9010] 914 gcell edges exceed the adjusted capacity by 3118 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           80112         32195           40.19%             0 /  6 / 2764
   Metal3          149620         55786           37.29%             3 /  0 / 72
   Metal4          194442         49570           25.49%             0 /  1 / 234

Of the 3,118 tracks, 2,976 lay on vertical edges in the south channel. The
detailed route still ended with no router marker and no antenna
violation.

3. Diagnosis and fix
====================

The south channel carries 126 ports on Metal2 and Metal4 and the two
clocks on TopMetal1, and it is 83 tracks wide on each of Metal2 and
Metal4. The Metal2 adjustment, which keeps room for pin access among the
tile's cells, left 29 Metal2 tracks in a channel that holds no cell, so
the ports' wires up the channel overflowed along its whole length.

A region adjustment only cuts capacity further, so the layer adjustment
of Metal2 is now 0 and a region over the arm cuts Metal2 by 0.65 there
alone. The remaining overflow lay around the two western queue macros,
where the sample bus and the macros' own pins share the 63 um between
them. Trials at global route, on the same placement, gave the following
overflow against the adjusted capacity.

===========================================  ================  ==========
Adjustments                                  overflow          setup WNS
===========================================  ================  ==========
Metal2 0.65, Metal3 0.50, above 0.15         3,118 tracks      1.039 ns
Metal2 0.30, Metal3 0.50, above 0.15         189 tracks        1.005 ns
Metal2 0.30, Metal3 0.30, above 0.15         162 tracks        0.920 ns
Metal2 0 and 0.65 in the arm, as tile        149 tracks        1.028 ns
as above, Metal3 0.40, TopMetal1 0           36 tracks         1.042 ns
as above, Metal3 0.30, TopMetal1 0           29 tracks         0.971 ns
as above, Metal3 0.30, Metal4-5 0.10         14 tracks         0.955 ns
===========================================  ================  ==========

The flow takes the fifth line. It gives the best setup slack of the
trials. Lowering the adjustments further moved the last overflow around
the western queue macros and cost slack without removing it.

4. Figures
==========

The following table gives the flow's figures of the first route and of
the route with the new adjustments at commit ``475c3a8``, on the tile
views rewritten at 05:43. Slack is from the extracted detailed route.

==========================  ================  ================
Figure                      first route       ``475c3a8``
==========================  ================  ================
global route overflow       3,118 tracks      19 tracks
gcell edges over            914               16
tracks over the real        0                 0
capacity
router markers              0                 0
antenna violations          0                 0
setup WNS, slow / fast      1.020 / 2.555 ns  1.065 / 2.494 ns
hold WNS, slow / fast       0.222 / 0.100 ns  0.315 / 0.105 ns
==========================  ================  ================

5. Open and unchecked
=====================

The overflow against the adjusted capacity is not zero. The rest lies
beside the western queue macros, and removing it needs a wider gap
between them or another place for the sample bus. The flow's
electrical report lists up to seven nets at a fanout of 9, each of which
drives a tile pin and carries one of the diodes. Sign-off leaves the
diodes out of the fanout and passed the check. The kit's antenna deck,
in the stricter form that counts the metal behind a tile pin, was not run
on the top's GDS.
