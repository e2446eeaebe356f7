=====================================================
Grade sign-off 01: recorded runs of the 160 MHz grade
=====================================================

1. Runs
=======

The layouts of grade_layout_01 (commit ``ed0660a``) went through the whole
sign-off of both grade levels, first plainly and then with ``--record``,
which wrote the levels' rows of ``runs/signoff.csv``::

   signoff run signoff/bdm_tile_160.toml --out build/signoff/bdm_tile_160 -j 4 --record
   signoff run signoff/bdm_top_160.toml  --out build/signoff/bdm_top_160  -j 4 --record

The tile's run took 11 minutes, the top's 16.5 minutes. The project's own
checks then ran on the same layouts and sign-off runs: ``make
flat-timing-grade scan-sim-grade reset-x-grade check-targets-grade
antenna-strict-grade sram-lead-grade spare-table-grade handoff-grade
equiv-grade-tile``.

2. Verdicts
===========

::

   SIGNOFF PASS bdm_tile_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bdm_top_160 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's one open item is its mutation score, 24 of 30 caught (80%,
against 85%) and 19 of 20 in control. The grade has the 1.2 RTL, and the
survivors are those of releases 1.0 to 1.2 (7, 19, 21, 23, 25 and 29, and
103 in control). The plain runs before the recorded ones gave the same
figures and failed only the ``record`` check, since ``runs/signoff.csv``
had no row for the grade yet, and at the top the ``levels`` check, which
reads the tile's verdict.

3. Figures
==========

The figures of the two recorded runs are given in the following table,
beside those of release 1.2 (signoff_clean_05).

=============================  ============  ============  ============  ============
Figure                         tile 2.0      top 2.0       tile 1.2      top 1.2
=============================  ============  ============  ============  ============
period, core clock             6.25 ns       6.25 ns       7.299 ns      7.299 ns
setup slack, slow corner       +0.386 ns     +0.533 ns     +0.951 ns     +0.286 ns
hold slack, slow corner        +0.211 ns     +0.380 ns
setup slack, fast corner       +1.590 ns     +1.572 ns
hold slack, fast corner        +0.079 ns     +0.128 ns     +0.066 ns     +0.122 ns
shift setup / hold             +13.325 /     +13.502 /
                               +0.079 ns     +0.128 ns
power on the workload          52.6 mW       245.2 mW      44.8 mW       209.7 mW
IR drop                        0.040%        0.072%        0.042%        0.070%
DRC and router markers         0             0             0             0
coverage, lines / branches     99.6 / 98.8%  99.2 / 97.5%
mutants, all / control         27 / 20 of    24 / 19 of    27 / 20 of    24 / 19 of
                               30 / 20       30 / 20       30 / 20       30 / 20
cells, synthesized / placed    16,808 /      15,855 /      16,808 /      15,921 /
                               21,017        20,691        20,665        21,904
rescan latency                               14 cycles                   14 cycles
=============================  ============  ============  ============  ============

The power rises by 17% at both levels, the ratio of the two clocks.

4. Own checks
=============

The project's checks on the same layouts gave the results in the following
table.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
flat timing            FLAT TIMING PASS. func slow +0.385 / +0.211 ns, func fast
                       +1.529 / +0.066 ns, shift slow +13.502 / +0.211 ns, shift
                       fast +14.923 / +0.066 ns (setup / hold)
tile outside shares    all within 3.75 ns in all four placements; the largest is
                       ``rec_valid`` of ``u_tile3``, 3.699 ns, and the smallest
                       hold share ``scan_out[0]`` of ``u_tile2``, 0.045 ns
register clock means   top 2.078 ns, tiles 2.005 to 2.007 ns (slow); top 0.818 ns,
                       tiles 0.845 to 0.847 ns (fast)
scan shift             SCAN SHIFT PASS, 8 chains of 2,661 or 2,662 flops through
                       the tiles, no mismatch and no unknown bit
reset in four states   RESET X PASS on the RTL and the top netlist, 888 cycles
layout targets         0 of 6 failed: utilization 55.8% as sized (60.5% routed),
                       channel 39.84 um, aspect 1.520
strict antenna         no marker in 31 rules on the top's GDS (9 min 26 s)
SRAM clock lead        SRAM LEAD PASS, 0.517 ns to 0.832 ns over every capture
                       register of all six macros
spare table            tile 330 spares in 30 clusters, top 253 in 23, every logic
                       cell within 145.0 um of an unused spare of every kind
placed equivalence     the placed grade tile equal to the RTL (equivalence check
                       exit 0, 938 compare points, spares in the netlist)
hand-off               HANDOFF PASS, PINS SAME: the top's 329 pins as in 1.2
=====================  ===========================================================

The closest tile port is ``rec_valid`` of ``u_tile3``, 0.051 ns under its
budget, where release 1.2 had 4.131 ns against 4.379 ns. The path runs from
the tile's record register over the south-east tile's pin window to the
merge's record registers at the centre.

5. Not checked
==============

The reset simulation's testbench fixes its clock at 7.299 ns, which a
zero-delay four-state run does not depend on. The kit's density rules were
not run. Flat timing covered the slow and fast corners, not the typical
one.
