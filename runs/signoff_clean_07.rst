=====================================================
Clean sign-off 07: release run of commit 7df541b
=====================================================

1. Runs
=======

* ``lp_signoff_01``: whole ``signoff run --record`` runs of
  ``bdm_tile_160lp`` and ``bdm_top_160lp`` with ``-j 4`` in the working
  tree, on the layouts that the release run later rebuilt byte for byte.
  Their rows of ``runs/signoff.csv`` were committed before the release
  commit ``7df541b``, which adds the CI steps of 2.1 and changes no input
  of the sign-off.
* ``signoff_clean_07``: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
  in a clean clone of ``7df541b`` (empty build folder, 4 threads for the
  flow), followed by ``make GRADE=160lp handoff-grade`` in the same
  checkout (Hand-off 06). It rebuilt the 1.0, 1.1, 1.2 and 2.0 layouts from
  their unchanged scripts and held their seven DEFs to the recorded
  sha256, signed off and checked both 2.0 levels again, and built, signed
  off and checked both 2.1 levels.

2. Seen
=======

The steps of the release run and their times are given in the following
table.

=================  ========  =================================================
Step               Time      Result
=================  ========  =================================================
layout 1.0         104 s     tile and top to GDS, tile views
start checks       0 s       five 1.x DEFs as released (sha256), with the
                             1.1 and 1.2 stages (114 s)
grade 2.0          83 s      both levels to GDS
sign-off, 2.0      1,161 s   tile SIGNOFF PASS; top SIGNOFF FAIL, mutants
2.0 own checks     508 s     flat timing, scan, reset, targets, strict
                             antenna pass
release check 2.0  0 s       both 2.0 DEFs as in ``48af798`` (sha256)
layout 2.1         86 s      both levels to GDS, tile views
SRAM lead, spares  4 s       SRAM LEAD PASS, both spare tables pass
sign-off, tile     399 s     SIGNOFF PASS, 29 passed
sign-off, top      751 s     SIGNOFF FAIL, 29 passed, mutants failed
flat timing        12 s      FLAT TIMING PASS
scan shift         4 s       8 chains, no fault
reset in X         1 s       2.1 RTL and top netlist pass
targets            2 s       all six pass
strict antenna     451 s     no marker (ANTENNA STRICT PASS)
gate duty          1 s       GATE DUTY PASS, 554 gates
=================  ========  =================================================

::

   SIGNOFF PASS bdm_tile_160lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 750 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL bdm_top_160lp (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``make signoff`` took 61 minutes and ended with 32 steps passed and the
two tops failed. A release run fails on every open item, so each top's
pending mutation row turns its OPEN verdict into FAIL. Every recorded
figure of 2.1 matched (the record check passed 15 items on the tile and
17 on the top), and both 2.1 DEFs came out byte for byte as those of the
record runs (tile ``4eb0bf6d...``, top ``f7a4ee90...``).

3. Figures
==========

The main figures of the release run are given in the following table.

=======================================  ===============  ===============
Figure                                   bdm_tile_160lp   bdm_top_160lp
=======================================  ===============  ===============
setup slack, slow corner                 +0.150 ns        +0.323 ns
hold slack, fast corner                  +0.065 ns        +0.044 ns
power on the workload                    42.13 mW         185.11 mW
own power (without the tiles)                             16.59 mW
IR drop                                  0.047%           0.330%
synthesized cells                        16,821           11,835
mutants, all / control                   28 / 19 of 20    23 / 18 of 20
=======================================  ===============  ===============

Flat timing across both levels gave func +0.045 / +0.015 ns and shift
+13.417 / +0.015 ns, and the largest outside share of a tile port is
3.542 ns of 3.75 ns (``u_tile1``). The SRAM leads are 0.505 ns to 0.787 ns.

4. Not run
==========

The release run leaves out the kit's extra DRC rules, which the record
runs passed on the same layouts, and the kit's density rules. ``make
equiv-lp-units`` is not part of the release run.
