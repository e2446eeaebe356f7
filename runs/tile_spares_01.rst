================================================
Tile spares 01: spare cells in the released tile
================================================

1. Run
======

``make spares-tile`` read the released tile database
(``build/bdm_tile/final.odb`` of release 1.0, whose DEF ``make check-start``
holds to the release run's hash) and built ``build/bdm_tile_eco``: the
spare stage, the final stage from it, the GDS and the timing views of the
three corners. The spare stage's global and detailed routes took under
2 s. The layout was first built at commit ``737a34a`` and signed off twice
at ``1ae3524``, with ``-j 4`` into ``build/signoff/bdm_tile_eco``, first
plain and then with ``--record``. Commit ``495fcf6`` then left the spares
FIRM (section 6), which changes their placement status in the DEF and
nothing else, and a third, plain run signed that layout off.
``make spare-table SPARE_LEVELS=bdm_tile`` wrote the tile's rows of the
spare table.

The same procedures were tried on the released top in a scratch folder:
fillers removed, clusters planned and inserted, incremental global and
detailed route, fill, supply and antenna checks and the spare table on the
DEF written there. A second scratch session joined one spare flop of each
tile cluster to a clock leaf net, to measure what that does to the tree.
Neither session's script is kept in the repository.

2. Insertion
============

The tile got 26 clusters, 234 spares (one of each of the nine kinds in
every cluster) and 78 tie cells. The router closed the tie nets with no
marker and no antenna violation:

::

   plan_spare_clusters: 26 clusters cover 6219 logic bins within 128.92893218813452 um
   insert_spare_clusters: 312 cells in 26 clusters, 234 spares and 78 tie cells
   insert_spare_clusters: farthest spare 23.1 um from its centre
   router DRC markers                0
   antenna violations                0

The first version of the spare stage read the database without the timing
views and constraints. Its detailed route then moved the neighbours of the
new cells and ended with 5,856 markers, all between released nets. With
the views and the functional constraints read as in the routing stage,
the same insertion routed clean in three iterations (111 violations after
the first). The stage now reads them.

The first plans asked for 120 um of free sites within 20 um of a centre.
At the top no such point lies within reach of the cells in the gap between
the west queue macros, so the plan stopped there. At 60 um with no other
condition, one tile flop landed 160 um from the nearest logic, which
the spare table caught. The plan now asks for 70 um and one free piece as
long as a flop, which serves both levels.

The spare table passed on the tile:

::

   final cells                     20665
   spares needed                     207
   spares                            234
   farthest logic from buf         141.7 um
   farthest logic from flop        142.8 um
   PASS

3. Sign-off
===========

The plain run passed 30 checks and failed only the record, because
``runs/signoff.csv`` held no row for the level:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bdm_tile_eco: run once with --record, and commit it
   SIGNOFF FAIL bdm_tile_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The run with ``--record`` wrote the 13 figures and signed the tile off:

::

   PASS  frozen       7 of 7 items passed, 48 s
           note: logic: frozen.except allows 26 changes
           note: clock_tree: frozen.except allows 26 changes
   PASS  drc          3 of 3 items passed, 789 s
   SIGNOFF PASS bdm_tile_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The third run, on the layout with FIRM spares at commit ``495fcf6``,
compared its figures with the recorded ones and passed every check:

::

   PASS  frozen       7 of 7 items passed, 162 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bdm_tile_eco: 31 passed; not applicable: rebuilt, levels, faults

The DEF and GDS that it read have the following sha256 hashes, and the
top's sign-off reads this run's folder.

::

   788f86410a86b04cc2294d867ff1845200d471095909104fe30172e60747541b  final.def
   51c4f6b6b95676db9ef3e070ae854880e62d426ca96e73d1a52ecc3677c33f4a  final.gds

The [frozen] table keeps logic, pins, pin order, outline, placement and
the clock tree against the released DEF. The 26 changes that it allows
are the spare flops, which the logic and clock-tree comparisons count as
added registers and clock pins. Its figures, the same in all three runs,
are given in the following table.

================  =====
Figure            Value
================  =====
cells_added       312
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     133
================  =====

Of the 133 nets, 78 are the new tie nets and 55 are released nets whose
wires the router moved beside the new cells, three of them clock nets.

The recorded sign-off figures of release 1.0 (``runs/signoff.csv``, level
``bdm_tile``) and those of this run are given in the following table.

=======================  ============  ============
Figure                   Release 1.0   Tile spares 01
=======================  ============  ============
setup slack, slow        0.951 ns      0.951 ns
hold slack, fast         0.066 ns      0.066 ns
port skew, slow          0.048 ns      0.048 ns
power on the workload    44.836 mW     44.838 mW
cell area                453,836 um2   458,129 um2
wire length              946,466 um    948,927 um
timed endpoints          31,866        31,866
=======================  ============  ============

The spares add no timed endpoint, since every input is tied and no clock
reaches the spare flops.

4. Top trial
============

On the released top the plan gave 27 clusters, 243 spares and 81 tie
cells, and the route closed with no marker and no antenna violation. The
spare table passed, with 205 spares needed for 20,461 final cells and the
farthest logic 139.4 um from a flop. Three clusters stand in the gap
between the west queue macros or at its west end.

5. Clock leaves
===============

In the tile 283 of the 640 clock leaf nets hold 8 loads, and 24 of the 26
clusters have a leaf with a free load within 50 um of their flop (median
5). The join trial took the nearest such leaf for each of those 24 flops,
3.9 um to 45.8 um away, and routed clean. The joined leaves' registers
came 2.3 ps to 11.5 ps later at the slow corner and 1.1 ps to 5.1 ps at the
fast one. The spread of all register arrivals stayed at 1.654 ns to
1.757 ns at the slow corner and 0.706 ns to 0.746 ns at the fast one, and
the flow's worst setup and hold slack stayed at +0.115 ns and +0.075 ns.

In the top's trial 394 of the 412 leaf nets hold 8 loads, and 23 of the
27 clusters have no leaf with a free load within 50 um.

6. Spares in the top's ECO
==========================

The top's functional ECO inserts its spares with the same procedures. The
spare table on its database as first built failed:

::

   spares                            225
   clusters                           25
   farthest logic from flop        185.6 um
   MISS a logic cell lies 185.6 um from the nearest flop, over 150 um
   FAIL

Four spare flops had left their clusters, by 30 um to 130 um (``c10``'s the
most). The ECO legalizes its patch after it has inserted the spares, and
again after its repair, and the spares were still PLACED, so the placer
moved them to make room. The procedures now leave every spare FIRM after
its own legalization. In a scratch session on the released top, 27 new
flops dropped on the spare flops were legalized with the rest held, and no
spare moved. The top's rows of the table wait for its ECO to be built again
with this change.

7. Left open
============

- The top's rows of the spare table and its picture wait for the top's
  functional ECO to be built again with the FIRM spares (section 6).
- The final stage's script gained its source-stage setting, so its content
  hash changed, and the next make of the released tile's final database
  runs that stage again. Run in a scratch folder on the released routed
  database with the default setting, it wrote the released DEF byte for
  byte (sha256
  ``26bf96c514b2e5d16ab10d67c42c2b4c0be1ceaaf24860baf15da97e4c1a27df``); the released folder itself was not
  written.
- The [frozen] table does not keep ``base_layers`` or any metal layer,
  since the spares and their tie nets add cells and wires.
- The join trial and the top trial ran from scratch scripts, and the join
  trial was timed in the flow's own extraction, not in sign-off.
- The kit's density rules were not run, as for release 1.0.
