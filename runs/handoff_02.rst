======================================================
Hand-off 02: views of both levels from the release run
======================================================

1. Run
======

``make signoff`` ran with ``SIGNOFF_FLAGS=--release`` in a clean checkout
of commit ``eef9520`` with an empty build folder, and ``make handoff`` ran
right after it in the same checkout. The sign-off run is
``signoff_clean_03`` and the hand-off build ``handoff_02``. The commands
were:

::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

The hand-off took its netlists, parasitics and constraints from the whole
sign-off runs of both levels in ``build/signoff/bdm_tile`` and
``build/signoff/bdm_top``, its defaults. Both commands took 26 min 25 s
together, of which ``make handoff`` took 22 s.

2. Steps
========

The steps of ``make signoff`` and their times are given in Clean sign-off
03, section 2. All of them passed except the top's sign-off (section 3).

The steps of ``make handoff`` are given in the following table, with the
times taken from the written files' times.

==============================================  =======  ==============================================
Step                                            Time     Result
==============================================  =======  ==============================================
copies, record checks, database against DEF,    1 s      DEF, GDS, views and SDC as the runs recorded,
constraints                                              GDS as merged, databases write back their DEF
pin table                                       1 s      PIN TABLE PASS, 133 tile pins in all placements
flat timing, four sessions                      11 s     FLAT TIMING PASS, with path reports
top views, three sessions                       5 s      three Liberty views and the LEF abstract
read-back                                       3 s      READBACK PASS, both GDS open with their top
==============================================  =======  ==============================================

3. Seen
=======

The tile's run passed. The top's run failed on its mutation check alone,
with the score of Bench mutants 04. The runs that recorded the sign-off
figures at ``6e88317`` ended OPEN on the same score, and in this release
run it ended FAIL. The record check passed on both levels (15 and 16
items), and the lock check passed.

::

   SIGNOFF PASS bdm_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 678 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL bdm_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   failed: signoff_top
   signoff: 9 passed, 1 failed

The hand-off passed, and every copy matched what the runs recorded:

::

   sign-off runs: build/signoff/bdm_tile, build/signoff/bdm_top
   build/handoff/bdm_top/layout/final.gds: sha256 e316ef495844a75b4859713da2da3b1b7eef07594d86f79c7cf695f766083254, as read by the sign-off run in build/signoff/bdm_top
   FLAT TIMING PASS
   READBACK PASS
   doc/tables/bdm_tile_pins.csv: as built
   HANDOFF PASS

The top's whole run read the DEF and GDS of both levels that the hand-off
holds, so the top's layout as handed off has now been judged by a whole
sign-off run. That DEF (sha256 ``6615c9e8...``) is byte for byte the one
of Hand-off 01, which was built from a floorplan script that matched no
commit. The checkout rebuilt it from the committed scripts of
``eef9520``, so the layout is reproducible from that commit.

4. Files
========

The manifest lists 43 files of 388,952,749 bytes: 179,700,265 for the
tile, 209,225,597 for the top and 26,887 for the pin table. The flat
timing reports beside them hold 5,734,585 bytes. The largest files of each
level are given in the following table, in bytes, from
``build/handoff/manifest.rpt``.

===========================  ============  ============
File                         bdm_tile      bdm_top
===========================  ============  ============
layout/final.def             27,408,258    27,462,139
layout/final.odb             43,823,968    42,111,805
layout/final.gds             29,339,378    57,999,408
layout/final.v               4,253,856     3,569,362
layout/final.pg.v            4,864,665     4,173,811
parasitics, each corner      22,737,677    23,235,740
views/LEVEL.lef              62,706        172,361
views/LEVEL_slow.lib         448,522       1,051,198
sdc/LEVEL.func.sdc           4,299         5,049
===========================  ============  ============

Against Hand-off 01, the DEF, databases, netlists, views, abstracts, the
tile's constraints and the pin table have the same hashes. The GDS files
differ only in the time stamps of their library and cell records, and the
SPEF files only in their ``*DATE`` line. The top's two constraint files
of each mode are one byte longer and its ``inputs.rpt`` three, since they
name ``build/signoff/bdm_top`` instead of ``build/handoff/so_top`` as the
run that read them.

5. Figures
==========

The flat timing of the hand-off gives exactly the figures of Hand-off 01,
and the flat timing step of ``make signoff`` gives the same. The sign-off
figures that the Starflower-BDM Integration Notes and Floorplan quote are
beside those of Clean sign-off 02 in the following table. Clean sign-off
02 ran on the layouts before Top route 02.

============================  ===============  ===============
Figure                        sign-off 02      sign-off 03
============================  ===============  ===============
top setup slack, slow         0.862 ns         0.970 ns
top hold slack, fast          0.112 ns         0.061 ns
top clock skew, port skew     0.272, 0.179 ns  0.228, 0.133 ns
top static IR drop            0.057%           0.070%
tile setup slack, slow        0.039 ns         0.951 ns
tile hold slack, fast         0.066 ns         0.066 ns
tile clock skew, port skew    0.092, 0.048 ns  0.092, 0.048 ns
tile static IR drop           0.042%           0.042%
============================  ===============  ===============

The flat slacks are those of Hand-off 01: setup +0.950 ns at the slow
corner and hold +0.061 ns at the fast corner in functional mode. The
smallest tile port shares are 0.107 ns at the inputs and 0.041 ns at the
outputs (``scan_out[0]`` of ``u_tile1`` and ``scan_out[1]`` of
``u_tile3``).

6. Not Checked
==============

- The top is not signed off. Its mutation check fails with 24 of 30
  mutants caught, where 26 are needed. Survivors 21, 23 and 29 are proved
  by the unit proofs of Bench mutants 04, which the sign-off does not
  count, and 7, 19 and 25 stay open.
- The DRC of both runs ran 590 of the deck's 862 rules, because the
  sign-off leaves out the kit's extra rules at a release of over 10,000
  cells. The runs that recorded the sign-off figures at ``6e88317`` ran all
  862 rules on the same DEF and GDS contents of both levels and found no
  marker. The kit's density rules were not run on either level.
- ``make handoff-negative`` and ``make pin-table`` were not run. The
  negative cases last failed as they must in Hand-off 01, and the manifest
  found the committed pin table equal to the one built here.
- The LEF abstracts and timing views were read back into OpenROAD and
  compared by pin, but no chip-level placement, routing or timing used
  them. The timing views were not compared with the flat timing.
- The flat timing of the functional mode reads the first functional file
  alone, with ``test_mode`` free, and times the slow and fast corners only.
  The two levels are extracted apart, so coupling across a tile's edge is
  not in the parasitics.
- The constraints handed over source the sign-off command's helper. The
  resolved copies that sign-off wrote back were not read into another
  tool.
