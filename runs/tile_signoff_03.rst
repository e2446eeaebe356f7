======================================
Tile sign-off 03: whole run, signed off
======================================

1. Run
======

The tile was rebuilt from its RTL to GDS and views (``make finish-tile
views-tile``, about four minutes on 4 threads) at commit ``1bb8179``, whose
tile flow and RTL are those of the RTL freeze. Two whole runs followed on
this layout, each with ``-j 4`` into ``build/signoff/bdm_tile``:

* the first at ``1bb8179``, with the top's testbench alone;
* the second at ``f17e050``, with the tile's own testbench added as an extra
  bench (Bench mutants 02) and with ``--record``.

2. Seen
=======

The first run passed 28 checks and left mutants open at 24 of 30. The
second passed every check:

::

   PASS  mutants      2 of 2 items passed, 907 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 824 s
   PASS  lvs          11 of 11 items passed, 312 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bdm_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The fourteen recorded figures equal those of the clean-checkout run of
``4c04d5c``, so ``runs/signoff.csv`` did not change.

3. Figures
==========

The main figures of the second run are given in the following table.

==============================  =====================================
Figure                          Value
==============================  =====================================
setup slack, slow corner        0.592 ns (reset recovery at a port flop)
hold slack, fast corner         0.068 ns
shift mode, setup and hold      13.672 ns and 0.068 ns
clock skew, port skew           0.126 ns, 0.072 ns
clock latency (mean)            1.793 ns
power on the workload           43.47 mW (clock 6.52 mW, SRAMs 10.96 mW)
static IR drop                  VSS 0.037%, VDD 0.032% (at most 2%)
mutants caught                  27 of 30, 20 of 20 in control
coverage                        99.6% of lines, 98.8% of branches
cells (synthesis, placed)       16,707 and 20,267
utilization as routed           60.1%
DRC markers, LVS faults         0 and 0
==============================  =====================================

4. Left open
============

At a release only the design's own bench counts, and the tile's design
still names the top's bench, which catches 24 of 30 (80%). The survivors 1,
11 and 27 change nothing at any tile port by the reasons in Bench mutants
02, which rest on reading the RTL and not on a proof. The density rules
of the kit's deck were not checked.
