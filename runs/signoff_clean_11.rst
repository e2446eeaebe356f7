==================================================
Clean sign-off 11: release run of commit 431e994
==================================================

1. Runs
=======

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean clone of
``431e994`` (tag ``v3.2``, empty build folder, 4 threads for the flow and
4 for each sign-off run). It rebuilt the layouts of releases 1.0 to 3.0
and held all eleven DEFs to their recorded sha256, the two of 3.0 among
them (``make check-compact``: tile ``0cb1fe15...``, top ``b01d00ce...``),
and built both 3.2 levels on the 3.0 layouts. Beside the later layouts it
ran the whole sign-off of the 1.0 tile and then of the 1.0 top, and after
the 3.2 layouts that of the 3.2 tile and then of the 3.2 top, with the
project's checks of 3.2 beside them. The whole runs of 3.0 and the 3.0
checks that read them were left out, since the 3.0 DEFs are held to
their hashes. It took 76 minutes, from 19:10 to 20:26 UTC, and 44 of 46
steps passed. ``make handoff-dft top-pins-dft`` then ran in the same
checkout (handoff_08).

The 3.2 DEFs came out with the bytes of run dft_eco_01: tile
``aacb722d...``, top ``541b5f58...``.

2. Seen
=======

::

   SIGNOFF PASS bdm_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL bdm_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS bdm_tile_dft: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL bdm_top_dft (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 2311 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 4 set aside)

A release run fails on every open item, so each top's pending mutation
row turns OPEN into FAIL. Every recorded figure matched: the record check
passed 15 items on each tile and on the 3.2 top and 16 on the 1.0 top.
The frozen check passed at both 3.2 levels. The 3.2 tile caught 28 of 30
mutants with its own bench and 20 of 20 in control.

The project's checks of 3.2 passed: held wires (and their failure case),
the tile's equivalence with the patched RTL (and its failure against the
3.0 RTL), scan shift through 8 chains, four-state reset, the scan capture
check, the strict antenna check (676 s, no marker), the spare and mask
tables, the view comparison, the clock gate duty (554 gates), the six
layout targets and flat timing. The capture check's lines:

::

   SCAN CAPTURE PASS bdm_tile: 162 of 194 faults detected, 32 undetected, 0 of them not listed
   SCAN CAPTURE PASS bdm_top: 106 of 138 faults detected, 32 undetected, 0 of them not listed
   SCAN CAPTURE FAIL bdm_tile: 160 of 194 faults detected, 34 undetected, 2 of them not listed   (one gate on test_mode)
   SCAN CAPTURE FAIL bdm_tile: 0 of 194 faults detected, 194 undetected, 162 of them not listed  (3.0)
   SCAN CAPTURE FAIL bdm_top: 0 of 138 faults detected, 138 undetected, 106 of them not listed   (3.0)

The sign-offs took 519 s (1.0 tile), 923 s (1.0 top), 1,100 s (3.2 tile)
and 2,315 s (3.2 top).

3. Figures
==========

The figures of the four levels are given in the following table.

=================================  ============  ============  ================  ================
Figure                             bdm_tile      bdm_top       bdm_tile_dft      bdm_top_dft
=================================  ============  ============  ================  ================
setup slack, slow corner           +0.951 ns     +0.970 ns     0.000 ns (latch)  +0.527 ns
hold slack, fast corner            +0.066 ns     +0.061 ns     +0.063 ns         +0.084 ns
power on the workload              44.84 mW      208.80 mW     39.86 mW          175.64 mW
mutants, all / control             27 / 20       24 / 19       28 / 20           24 / 20
flat timing, func setup / hold                                                   0.000 / +0.063
flat timing, shift setup / hold                                                  +7.160 / +0.063
=================================  ============  ============  ================  ================

4. Not run
==========

The whole sign-off of the 3.0 levels and its flat timing, targets and
strict antenna check, whose DEFs the run held to their hashes. The
levels of 1.1 to 2.1 keep the sign-off of their own release runs.
