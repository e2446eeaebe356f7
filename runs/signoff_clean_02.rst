=================================================
Clean sign-off 02: make signoff from a checkout
=================================================

1. Run
======

``make signoff`` ran with ``SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``5347edf``, with an empty build folder, on 4 threads for the flow
and ``-j 4`` for sign-off. Both levels were rebuilt from their RTL to GDS,
the tile's timing views written one corner a session, then the whole
``signoff run`` of the tile and of the top ran, followed by the project's
own checks. The clone lies outside the project's home, so the lock check
had nothing to compare and reads N/A there. It reads PASS in the working
tree.

2. Seen
=======

The steps and their times are given in the following table.

================  ========  ===========================================
Step              Time      Result
================  ========  ===========================================
layout, tile      54 s      GDS and three timing views
layout, top       78 s      GDS
sign-off, tile    866 s     SIGNOFF PASS, 27 passed
sign-off, top     1183 s    SIGNOFF OPEN, 28 passed, mutants open
flat timing       20 s      FLAT TIMING PASS (Flat timing 02)
scan shift        3 s, 4 s  both levels pass
reset in X        1 s       RTL and tile netlist pass
targets           2 s       failed on the IR split (section 3)
strict antenna    722 s     no marker (ANTENNA STRICT PASS)
================  ========  ===========================================

::

   SIGNOFF PASS bdm_tile: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1180 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN bdm_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   failed: signoff_top
   failed: targets
   signoff: 8 passed, 2 failed

The run took 49 minutes. ``make signoff`` counts the top's OPEN verdict as
a failed step, since only SIGNOFF PASS signs a level off.

3. Target check
===============

The target check stopped on the IR split with ``no ir_drop_pct figure``,
although both reports hold one. The sign-off command writes a check's
figure as a table with its value, and the check read only a bare number.
It now reads both forms (commit ``e966f20``), and on this run's reports
all six targets pass:

::

   PASS  partition utilization      55.9% of a 1432.80 x 771.12 um core as sized from synthesis (target 56% within 3 points), 60.2% as routed
   PASS  channel between tiles      u_tile0 to u_tile1 39.84 um, u_tile2 to u_tile3 39.84 um (at most 40 um, no overlap)
   PASS  outline aspect             1.520 for a 2976.48 x 1958.04 um die (1.4 to 1.6)
   PASS  IR-drop split              tile 0.04% (at most 2.0), top 0.06% (at most 1.0), sum 0.10% (at most 3)
   PASS  tile insertion delay       port registers 1.631 to 1.690 ns, mean 1.662 ns, 127 registers within 0.031 ns of the mean (at most 0.3)
   PASS  clock skew at tile ports   u_tile0 -0.078 ns, u_tile1 -0.061 ns, u_tile2 -0.077 ns, u_tile3 -0.066 ns (within 0.3 ns)

4. Figures
==========

The figures of both whole runs are given in the following table. Those
that the command records are in ``runs/signoff.csv``.

==============================  ====================  ====================
Figure                          bdm_tile              bdm_top
==============================  ====================  ====================
setup slack, slow corner        0.039 ns              0.862 ns
hold slack, fast corner         0.066 ns              0.112 ns
shift mode, setup and hold      13.187, 0.066 ns      13.142, 0.112 ns
clock skew, port skew           0.092, 0.048 ns       0.272, 0.179 ns
clock latency (mean)            1.785 ns              2.595 ns
power on the workload           43.50 mW              203.36 mW (tiles 174.01)
static IR drop                  0.042%                0.057%
cells, synthesis                16,808                15,376
cells, placed                   20,353                20,153 (77,384 both)
die                             1448.16 x 786.24 um   2976.48 x 1958.04 um
utilization as routed           60.2%                 \-
DRC markers, LVS faults         0, 0                  0, 0
mutants caught                  27 of 30, 20 of 20    24 of 30, 19 of 20
coverage, lines and branches    99.6%, 98.8%          98.8%, 96.7%
==============================  ====================  ====================

The tile's worst setup path runs from its ``test_mode`` port, at the full
budget of 4.379 ns outside, through the reset multiplexer to a clock
gate's enable, which the clock gates opened in reset brought in. Flat, the
same path keeps 0.950 ns or more inside every tile (Flat timing 02).

5. Not checked
==============

The kit's density rules were not run on either level. At a release only a
design's own bench counts, and the tile's design names the top's bench.
