==================================================
Clean sign-off 10: release run of commit ee09ba7
==================================================

1. Runs
=======

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean clone of
``ee09ba7`` (tag ``v3.1``, empty build folder, 4 threads for the flow and
4 for each sign-off run). It rebuilt the layouts of releases 1.0 to 3.0
and held all eleven DEFs to their recorded sha256, the two of 3.0 among
them (``make check-compact``: tile ``0cb1fe15...``, top ``b01d00ce...``).
Beside the later layouts it ran the whole sign-off of the 1.0 tile and
then of the 1.0 top, and after them that of both 3.0 levels and the
project's own checks of 3.0. It took 65 minutes, from 12:47 to 13:52 UTC,
and 32 of 34 steps passed. No hand-off was run, since no view changed.

2. Seen
=======

::

   SIGNOFF PASS bdm_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL bdm_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS bdm_tile_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL bdm_top_compact (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 780 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  mutants      1 of 2 items passed, 1791 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 2 set aside)

A release run fails on every open item, so each top's pending mutation
row turns OPEN into FAIL. Both tops ran with ``patience = 5``, and their
draws and verdicts are those of record_31_01 and patience_01. Every
recorded figure matched: the record check passed 15 items on each tile,
16 on the 1.0 top and 17 on the 3.0 top. The goals passed 5 of 5 on the
3.0 top. The steps after the sign-off passed: the floorplan check, flat
timing, scan shift through 8 chains, four-state reset, the six layout
targets, the strict antenna check (452 s, no marker), the clock gate duty
check (554 gates) and the differential simulation (237 s, 411 runs
matching 2.1). The sign-offs took 422 s (1.0 tile), 782 s (1.0 top),
850 s (3.0 tile) and 1,794 s (3.0 top).

3. Figures
==========

The figures of the four levels are given in the following table.

=================================  ============  ============  ================  ================
Figure                             bdm_tile      bdm_top       bdm_tile_compact  bdm_top_compact
=================================  ============  ============  ================  ================
setup slack, slow corner           +0.951 ns     +0.970 ns     0.000 ns (latch)  +0.527 ns
hold slack, fast corner            +0.066 ns     +0.061 ns     +0.063 ns         +0.084 ns
power on the workload              44.84 mW      208.80 mW     39.86 mW          175.63 mW
placed cells                       20,353        20,137        21,130            17,108
mutants, all / control             27 / 20       24 / 19       27 / 19           22 / 18
flat timing, func setup / hold                                                   0.000 / +0.063
flat timing, shift setup / hold                                                  +13.461 / +0.063
=================================  ============  ============  ================  ================

The tiles' mutation figures are those of their own benches, which alone
count at a release. The kit's density rules were not run, and the
project's own checks of 1.0 (flat timing, scan shift, reset, targets) were
not repeated, since its layouts are byte for byte those of its release
run (signoff_clean_03).
