=====================================================
Clean sign-off 05: release run of commit 179c816
=====================================================

1. Runs
=======

* ``signoff_record_05``: whole ``signoff run --record`` runs of
  ``bdm_tile_eco`` and ``bdm_top_eco2`` with ``-j 4`` in the working tree,
  on the layouts that the release run later rebuilt byte for byte. The
  renewed ``runs/signoff.csv`` was committed as ``df689c4``. The tile's
  run ended ``SIGNOFF PASS bdm_tile_eco: 30 passed`` and the top's
  ``SIGNOFF OPEN bdm_top_eco2 (not signed off): 30 passed; open:
  mutants``. Both ran the kit's extra DRC rules and found no marker.
* A first release run in a clean checkout of ``df689c4`` stopped at the
  1.2 top: the rewiring finder's input hash named the 1.2 netlist before
  make had built it, and the mask list and spare table hashes named the
  1.2 layout, so the three steps failed at once. The hashes now wait for
  those files (commit ``179c816``, which changes no input of the
  sign-off), and the run was stopped and started again.
* ``signoff_clean_05``: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
  in a clean checkout of ``179c816`` (empty build folder, 4 threads for
  the flow), followed by ``make handoff-eco2`` in the same checkout
  (Hand-off 04). It rebuilt both 1.0 layouts from the unchanged 1.0
  scripts and checked them against the release 1.0 DEFs, rebuilt both 1.1
  layouts and checked them against the DEFs of the clean 1.1 build, made
  the metal-only change of 1.2 and signed off both 1.2 levels.

2. Seen
=======

The steps of the release run and their times are given in the following
table.

================  ========  ==================================================
Step              Time      Result
================  ========  ==================================================
layout 1.0, tile  35 s      GDS and three timing views
layout 1.0, top   62 s      GDS
start check 1.0   0 s       both DEFs as in release 1.0 (sha256)
tile spares       9 s       spare stage, final views, GDS
top ECO 1.1       47 s      patch, route, final views, GDS
start check 1.1   0 s       both DEFs as in the clean 1.1 build (sha256)
top metal ECO     50 s      synthesis, rewiring, route, final views, GDS
mask list         11 s      Metal1, Via1, Metal2, Via2, Metal3, table unchanged
spare table       3 s       both levels pass, tables unchanged
sign-off, tile    397 s     SIGNOFF PASS, 31 passed
sign-off, top     735 s     SIGNOFF FAIL, 31 passed, mutants failed
flat timing       11 s      FLAT TIMING PASS
scan shift        2 s, 4 s  both levels pass, chains of 1.1
reset in X        2 s       1.2 RTL, 1.2 top netlist and tile netlist pass
targets           2 s       all six pass
strict antenna    504 s     no marker (ANTENNA STRICT PASS)
slack of change   3 s       tapped and gated nets before and after
================  ========  ==================================================

::

   SIGNOFF PASS bdm_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 732 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL bdm_top_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

``make signoff`` took 31 minutes. A release run fails on every open item,
so the top's pending mutation row turns its OPEN verdict into FAIL, as in
releases 1.0 and 1.1. Every recorded figure matched (the record check
passed 15 items on the tile and 16 on the top). The 1.2 top came out byte
for byte as the layout of the record runs, and the generated mask list
and spare tables came out as committed.

3. Figures
==========

The main figures of the release run are given in the following table.

=======================================  ===============  ===============
Figure                                   bdm_tile_eco     bdm_top_eco2
=======================================  ===============  ===============
setup slack, slow corner                 +0.951 ns        +0.286 ns
hold slack, slow corner                  +0.163 ns        +0.362 ns
setup slack, fast corner                 +2.004 ns        +2.503 ns
hold slack, fast corner                  +0.066 ns        +0.122 ns
setup slack, shift mode, slow corner     +13.188 ns       +13.392 ns
port skew                                0.048 ns         0.158 ns
power on the workload                    44.8 mW          209.7 mW
static IR drop                           0.042%           0.070%
mutants caught, all / control            27 of 30 / 20    24 of 30 / 19
                                         of 20            of 20
coverage, lines / branches               99.6% / 98.8%    99.2% / 97.5%
frozen: added / removed / resized /      312 / 0 / 0 / 0  0 / 0 / 0 / 0
moved cells
nets rerouted                            133              9
rescan latency, throughput               (tile bench)     14 cycles, 2,000
                                                          per 1,000 cycles
=======================================  ===============  ===============

The tile's frozen figures are those against the 1.0 tile, since its
configuration keeps the 1.1 start; the top's are against the 1.1 top.
Flat timing of the four tiles as netlists in the top gave +0.284 ns of
setup and +0.067 ns of hold in functional mode, and +13.392 ns and
+0.067 ns in shift mode. The worst outside share of a tile port was
4.131 ns of 4.379 ns (``rec_valid`` of ``u_tile3``), and the smallest hold
share 0.047 ns (``scan_out[1]`` of ``u_tile0``). The layout targets gave
tile utilization 55.9% as sized and 60.6% as routed, 39.84 um channels, an
aspect of 1.520, IR drop 0.04% and 0.07%, and tile port registers within
0.031 ns of their mean.

4. Not checked
==============

As in releases 1.0 and 1.1, a release run leaves out the kit's extra DRC
rules; the record runs ``signoff_record_05`` ran all of them on the same
layouts and found no marker. The kit's density rules were not run, and
the block is delivered unfilled.
