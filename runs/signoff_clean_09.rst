=====================================================
Clean sign-off 09: release run of commit 1624f91
=====================================================

1. Runs
=======

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean clone of
``1624f91`` (tag ``v3.0``, empty build folder, 4 threads for the flow). It
rebuilt the 1.0, 1.1, 1.2, 2.0 and 2.1 layouts and held their nine DEFs to
the recorded sha256, and built, signed off and checked both 3.0 levels,
whose DEFs came out byte for byte as those of the record runs (tile
``0cb1fe15...``, compact_signoff_01; top ``b01d00ce...``,
compact_signoff_02). It took 76 minutes, and 30 of 31 steps passed. The
hand-off ran next in the same checkout (handoff_07).

This run replaces Clean sign-off 08, the run of the first 3.0 release
commit ``5389ee2``, whose top missed its own power goal. The two commits
differ in the top's clock tree slew aim, the run records and the hand-off
rules. A run of ``78188a2``, the commit before ``1624f91``, gave the same
DEFs, verdicts and figures in 83 minutes, and its hand-off stopped in its
flat timing without the functional case analysis (handoff_07).

2. Seen
=======

::

   SIGNOFF PASS bdm_tile_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL bdm_top_compact (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release run fails on every open item, so the top's one pending row, the
mutation score (22 of 30 caught, 26 needed), turns OPEN into FAIL. Every
recorded figure matched (the record check passed 15 items on the tile and
17 on the top), and the goals passed 5 of 5 on the top. The steps after
the sign-off passed: the floorplan check, flat timing (13 s), scan shift,
four-state reset, the layout targets, the strict antenna check (489 s,
0 markers), the clock gate duty check and the differential simulation
(260 s, 411 runs matching 2.1). The tile's sign-off took 1,012 s and the
top's 2,089 s.

3. Figures
==========

=======================================  =================  =================
Figure                                   bdm_tile_compact   bdm_top_compact
=======================================  =================  =================
die area                                 1,002,478 um^2     5,276,362 um^2
setup slack, slow corner                 0.000 ns (latch)   +0.527 ns
hold slack, fast corner                  +0.063 ns          +0.084 ns
power on the workload                    39.86 mW           175.63 mW
own power (without the tiles)                               16.18 mW
synthesized cells                        16,913             11,835
flat timing, func setup / hold                              0.000 / +0.063 ns
flat timing, shift setup / hold                             +13.461 / +0.063 ns
=======================================  =================  =================

The kit's density rules were not run.
