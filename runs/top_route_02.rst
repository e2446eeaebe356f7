=====================================
Top route 02: queue macro gap overflow
=====================================

1. Run
======

The top's layout ran by ``make finish-top image-top`` at commit ``bc4c233``,
on the tile rebuilt from the frozen outline at the same commit. The
experiments of section 4 ran the placement, clock tree and first global
route of the top with one setting changed each, outside the repository's
build folder, and were judged at global route.

2. Seen
=======

Every earlier run of the top ended global routing with overflow (3,118,
19, 48 and 274 tracks, then 111 at commit ``5347edf``). At ``5347edf`` the
overflow lay on horizontal edges between the two western queue SRAMs and
over the low mask SRAM:

::

   Metal3          178371         58119           32.58%             3 /  0 / 61
   Metal5          301655         97264           32.24%             2 /  0 / 32
   Total           829922        240307           28.96%             5 /  2 / 111
   [INFO GRT-9011] Tightest area (446.4, 907.2) (475.2, 936.0) um: 110% of what detailed routing can fill

The congested gcells lay at x = 790 um to 920 um and y = 943 um to
1,008 um, inside the 63 um gap between the position SRAM (north edge of
the arm) and the low mask SRAM (south edge), both at x = 258.24 um to
961.07 um. Their pin rows face each other across that gap, which also
held 1,477 cells (578 of the queue, 376 of the scan generator). Every
wire of both pin rows and of those cells left the gap at its east end.
Metal3 is the only horizontal layer there below the SRAMs' Metal5 straps,
and it was held back by 0.40.

3. Fix
======

The position SRAM now sits at the west end of the arm (x = 30.24 um to
733.07 um), so the gap is 475 um long instead of 703 um and its mouth
opens onto the free rows above the east end of the low mask SRAM. Metal3
is held back by 0.15 instead of 0.40, and Metal2 in the arm by 0.40
instead of 0.65. The global route then ends with one track over on one
gcell edge, at the position SRAM's south-east corner:

::

   Metal2          170760         35123           20.57%             0 /  0 /  0
   Metal3          252684         61284           24.25%             0 /  0 /  0
   Metal4          194758         45564           23.40%             0 /  1 /  1
   Total           949949        237106           24.96%             0 /  1 /  1
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Detailed routing ends with no violation, and the final slow-corner setup
slack is +0.978 ns against +0.862 ns.

4. Attempts
===========

The attempts are given in the following table, with the overflow of the
first global route after the clock tree.

=====================================================  ==========
Change from ``5347edf``                                 Overflow
=====================================================  ==========
none                                                   111
Metal3 held back by 0.15, then 0.0, in the gap only    151, 411
placement blockage over the gap, 30% to 100%           3,278 to 3,340
Metal3 at 0.30, then 0.20, everywhere                  52, 28
placement density 0.55, 0.75, 0.85                     78, 24, 45
density 0.55, 0.75, 0.85 with Metal3 at 0.25           16, 10, 31
position SRAM at the arm's west end                    23
and Metal3 at 0.25, arm Metal2 at 0.65                 14
and Metal3 at 0.15, arm Metal2 at 0.50                 5
and Metal3 at 0.15, arm Metal2 at 0.40 (chosen)        1
the same, with Metal4 at 0.05 or 0.10                  6, 4
the same, position SRAM at x = 24.00 or 20.16 um       3, 2
the same, macro halo of 15 or 20 um                    10, 5
the same, 100 congestion rounds                        1
=====================================================  ==========

The blockage took the queue's own cells out of the gap beside their pins,
which moved the congestion to the gap's west end. Region adjustments in
the router cut the capacity further instead of raising it. The last track
sits where the gcell above the corner is mostly covered by the SRAM, and
the changes that moved the corner moved the overflow elsewhere in the
same range.

5. Open
=======

One track over on one gcell edge stays open. The router reports a free
track on every edge, and detailed routing ends clean.
