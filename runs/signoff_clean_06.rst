=====================================================
Clean sign-off 06: release run of commit 8ad9cd8
=====================================================

1. Runs
=======

* ``grade_signoff_01``: whole ``signoff run --record`` runs of
  ``bdm_tile_160`` and ``bdm_top_160`` with ``-j 4`` in the working tree,
  on the layouts that the release run later rebuilt byte for byte. The
  renewed ``runs/signoff.csv`` was committed as ``fa4db31``. The release
  commit ``8ad9cd8`` adds the picture of the routed top and changes no
  input of the sign-off.
* ``signoff_clean_06``: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
  in a clean clone of ``8ad9cd8`` (empty build folder, 4 threads for the
  flow), followed by ``make handoff-grade`` in the same checkout (Hand-off
  05). It rebuilt the 1.0, 1.1 and 1.2 layouts from their unchanged
  scripts and held their five DEFs to the recorded sha256, built both
  levels of the 160 MHz grade, and signed off and checked both grade
  levels.

2. Seen
=======

The steps of the release run and their times are given in the following
table.

=================  ========  =================================================
Step               Time      Result
=================  ========  =================================================
layout 1.0, tile   34 s      GDS and three timing views
layout 1.0, top    61 s      GDS
start check 1.0    0 s       both DEFs as in release 1.0 (sha256)
tile spares 1.1    10 s      spare stage, final views, GDS
top ECO 1.1        44 s      patch, route, final views, GDS
start check 1.1    1 s       both DEFs as in the clean 1.1 build (sha256)
top metal ECO 1.2  45 s      synthesis, rewiring, route, final views, GDS
release check 1.2  0 s       the top's DEF as in the clean 1.2 build (sha256)
mask list 1.2      11 s      table unchanged
spare table 1.2    3 s       both levels pass, tables unchanged
grade tile         34 s      synthesis to GDS and three timing views
grade top          48 s      synthesis to GDS
SRAM lead          2 s       SRAM LEAD PASS at both levels
spare table 2.0    3 s       both levels pass, tables unchanged
sign-off, tile     383 s     SIGNOFF PASS, 29 passed
sign-off, top      705 s     SIGNOFF FAIL, 29 passed, mutants failed
flat timing        12 s      FLAT TIMING PASS
scan shift         5 s       8 chains of 2,661 or 2,662 flops, no fault
reset in X         2 s       grade RTL and 2.0 top and tile netlists pass
targets            1 s       all six pass
strict antenna     508 s     no marker (ANTENNA STRICT PASS)
=================  ========  =================================================

::

   SIGNOFF PASS bdm_tile_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 702 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL bdm_top_160 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``make signoff`` took 32 minutes. A release run fails on every open item,
so the top's pending mutation row turns its OPEN verdict into FAIL, as in
releases 1.0 to 1.2. Every recorded figure matched (the record check
passed 15 items on the tile and 16 on the top). Both grade DEFs came out
byte for byte as those of the record runs (tile
``8c69111d...``, top ``05008d88...``), and the generated spare tables as
committed.

3. Figures
==========

The main figures of the release run are given in the following table.

=======================================  ===============  ===============
Figure                                   bdm_tile_160     bdm_top_160
=======================================  ===============  ===============
setup slack, slow corner                 +0.386 ns        +0.533 ns
hold slack, slow corner                  +0.211 ns        +0.380 ns
setup slack, fast corner                 +1.590 ns        +1.572 ns
hold slack, fast corner                  +0.079 ns        +0.128 ns
power on the workload                    52.6 mW          245.2 mW
IR drop                                  0.040%           0.072%
coverage, lines / branches               99.6 / 98.8%     99.2 / 97.5%
mutants, all / control                   27 / 20          24 / 19
=======================================  ===============  ===============

Flat timing across both levels gave +0.385 / +0.211 ns (func slow, setup
/ hold), +1.529 / +0.066 ns (func fast) and +13.502 / +0.066 ns (shift),
with every tile port within its 3.75 ns budget in all four placements and
``rec_valid`` of ``u_tile3`` the closest, at 3.699 ns. The target check
gave the tile's port registers within 0.065 ns of their mean insertion of
1.082 ns, and the tile port registers 0.145 ns to 0.158 ns ahead of their
top partners.

4. Not run
==========

The release run leaves out the kit's extra DRC rules, which the record
runs ran on the same layouts. The sign-off's lock check had nothing to
compare in the clean clone. The kit's density rules were not run.
