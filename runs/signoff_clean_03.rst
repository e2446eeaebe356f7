=====================================================
Clean sign-off 03: release run of commit eef9520
=====================================================

1. Runs
=======

Two clean checkouts were built with empty build folders, on 4 threads for
the flow.

* ``signoff_record_03``: ``make signoff`` at commit ``6e88317`` (checkout
  ``clean03``), then a whole ``signoff run --record`` of each level with
  ``-j 6``, because the sign-off command refuses ``--record`` together
  with ``--release``. The renewed ``runs/signoff.csv`` was committed as
  ``eef9520``, which differs from ``6e88317`` only in that file and in the
  floorplan document.
* ``signoff_clean_03``: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
  at commit ``eef9520`` (checkout ``clean04``), followed by ``make
  handoff`` in the same checkout (Hand-off 02). The checkout lies beside
  the lock, so the lock check compared the locked limits.

2. Seen
=======

The steps of the release run and their times are given in the following
table.

================  ========  ================================================
Step              Time      Result
================  ========  ================================================
layout, tile      32 s      GDS and three timing views
layout, top       59 s      GDS
sign-off, tile    369 s     SIGNOFF PASS, 30 passed
sign-off, top     680 s     SIGNOFF FAIL, 30 passed, mutants failed
flat timing       10 s      FLAT TIMING PASS
scan shift        2 s, 4 s  both levels pass
reset in X        0 s       RTL and tile netlist pass
targets           2 s       all six pass
strict antenna    405 s     no marker (ANTENNA STRICT PASS)
================  ========  ================================================

::

   SIGNOFF PASS bdm_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 678 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL bdm_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make signoff`` took 26 minutes and ``make handoff`` ended HANDOFF PASS
after it. The record runs ended ``SIGNOFF PASS bdm_tile: 29 passed`` and ``SIGNOFF
OPEN bdm_top (not signed off): 29 passed; open: mutants``. A release run
fails on every open item, so the top's pending mutation row turns its OPEN
verdict into FAIL. Every figure of the release run lay within 2% of the
record.

3. Figures
==========

The figures of both whole runs are given in the following table.

==============================  ========================  ====================
Figure                          bdm_tile                  bdm_top
==============================  ========================  ====================
setup slack, slow corner        0.951 ns                  0.970 ns
hold slack, fast corner         0.066 ns                  0.061 ns
clock skew, port skew           0.092, 0.048 ns           0.228, 0.133 ns
clock latency (mean)            1.785 ns                  2.588 ns
power on the workload           44.84 mW (own workload)   208.80 mW with tiles
static IR drop                  0.042%                    0.070%
cells, synthesized              16,808                    15,376
cells, final                    20,353                    20,137
die                             1448.16 x 786.24 um       2976.48 x 1958.04 um
die area (goal)                 1,138,601 um2 (1,138,700) 5,828,067 um2 (5,828,100)
DRC markers, LVS faults         0, 0                      0, 0
mutants caught                  27 of 30, 20 of 20        24 of 30, 19 of 20
coverage, lines and branches    99.6%, 98.8%              98.8%, 96.7%
==============================  ========================  ====================

The tile's worst setup path is now a data path, a de-skew SRAM read into
its capture register (+0.951 ns), since the functional mode holds
``test_mode`` at 0 at sign-off as the top does. Flat timing gives func
+0.950 / +0.061 ns and shift +13.421 / +0.061 ns, with the worst outside
share of a tile port at 4.127 ns of 4.379 ns (``rec_valid`` of u_tile3) and
the smallest hold share 0.041 ns (``scan_out`` of u_tile1 and u_tile3).

4. Not checked
==============

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules (``the kit's extra rules were not run: this is a
release of over 10,000 cells``), so the release run checked 590 of the
deck's 862 rules on each level. The record runs checked all 862 with no
marker on the same DEF and GDS contents. The kit's density rules were not
run on either level. No chip-level place
and route has used the hand-off views.
