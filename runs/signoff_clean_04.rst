=====================================================
Clean sign-off 04: release run of commit c1d2b18
=====================================================

1. Runs
=======

* ``signoff_record_04``: whole ``signoff run --record`` runs of
  ``bdm_tile_eco`` and ``bdm_top_eco`` with ``-j 4`` in the working tree,
  on the layouts that the release run later rebuilt byte for byte. The
  renewed ``runs/signoff.csv`` was committed as ``c1d2b18``. The tile's
  run ended ``SIGNOFF PASS bdm_tile_eco: 30 passed`` and the top's
  ``SIGNOFF OPEN bdm_top_eco (not signed off): 30 passed; open: mutants``.
* ``signoff_clean_04``: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
  in a clean checkout of ``c1d2b18`` (checkout ``clean05``, empty build
  folder, 4 threads for the flow), followed by ``make handoff-eco`` in the
  same checkout (Hand-off 03). It rebuilt both 1.0 layouts from the
  unchanged 1.0 scripts, checked them against the release 1.0 DEFs, ran the
  tile's spare stage and the top's ECO, and signed off both 1.1 levels.

2. Seen
=======

The steps of the release run and their times are given in the following
table.

================  ========  ==================================================
Step              Time      Result
================  ========  ==================================================
layout 1.0, tile  33 s      GDS and three timing views
layout 1.0, top   62 s      GDS
start check       0 s       both DEFs as in release 1.0 (sha256)
tile spares       9 s       spare stage, final views, GDS
top ECO           46 s      patch, route, final views, GDS
frozen table      1 s       committed table matches the ECO
spare table       3 s       both levels pass, table unchanged
sign-off, tile    422 s     SIGNOFF PASS, 31 passed
sign-off, top     750 s     SIGNOFF FAIL, 31 passed, mutants failed
flat timing       12 s      FLAT TIMING PASS
scan shift        2 s, 5 s  both levels pass
reset in X        1 s       patched RTL and tile netlist pass
targets           2 s       all six pass
strict antenna    516 s     no marker (ANTENNA STRICT PASS)
================  ========  ==================================================

::

   SIGNOFF PASS bdm_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 747 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL bdm_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

``make signoff`` took 31 minutes. A release run fails on every open item,
so the top's pending mutation row turns its OPEN verdict into FAIL, as in
release 1.0. Every recorded figure matched (the record check passed 15
items on the tile and 16 on the top). Both ECO layouts came out byte for
byte as those of the record runs. The GDS files differ only in their
header's date.

3. Figures
==========

The main figures of the release run are given in the following table.

=======================================  ===============  ===============
Figure                                   bdm_tile_eco     bdm_top_eco
=======================================  ===============  ===============
setup slack, slow corner                 +0.951 ns        +0.573 ns
hold slack, slow corner                  +0.163 ns        +0.362 ns
setup slack, fast corner                 +2.004 ns        +2.503 ns
hold slack, fast corner                  +0.066 ns        +0.122 ns
setup slack, shift mode, slow corner     +13.188 ns       +13.393 ns
clock skew                               0.092 ns         0.254 ns
port skew                                0.048 ns         0.158 ns
power on the workload                    44.8 mW          209.7 mW
static IR drop                           0.042%           0.070%
mutants caught, all / control            27 of 30 / 20    24 of 30 / 19
                                         of 20            of 20
coverage, lines / branches               99.6% / 98.8%    98.8% / 96.8%
frozen: added / removed / resized /      312 / 0 / 0 / 0  2,125 / 358 /
moved cells                                               0 / 0
nets rerouted                            133              3,778
rescan latency, throughput               (tile bench)     14 cycles, 2,000
                                                          per 1,000 cycles
=======================================  ===============  ===============

Flat timing of the four tiles as netlists in the top gave +0.572 ns of
setup and +0.067 ns of hold in functional mode, and +13.393 ns and
+0.067 ns in shift mode. The worst outside share of a tile port was
4.131 ns of 4.379 ns (``rec_valid`` of ``u_tile3``), and the smallest hold
share 0.047 ns (``scan_out[1]`` of ``u_tile0``). The layout targets gave
tile utilization 55.9% as sized and 60.6% as routed, 39.84 um channels, an
aspect of 1.520, IR drop 0.04% and 0.07%, and tile port registers within
0.031 ns of their mean.

4. Not checked
==============

As in release 1.0, a release run leaves out the kit's extra DRC rules
(590 of 862 rules were run on each level); the record runs
``signoff_record_04`` ran all of them on the same layouts and found no
marker. The kit's density rules were not run, and the block is delivered
unfilled.
