==================================================
Hand-off 01: views of both levels for integration
==================================================

1. Run
======

``make handoff`` ran at commit ``12e8530`` in a fresh clone with an empty
hand-off folder. The clone's build folder linked the layout and sign-off
folders of both levels and a new, empty ``build/handoff``. The commands
were:

::

   signoff run signoff/bdm_top.toml --only slack --out build/handoff/so_top -j 4
   make handoff HANDOFF_TOP_RUN=build/handoff/so_top
   make handoff-negative HANDOFF_TOP_RUN=build/handoff/so_top
   make pin-table HANDOFF_TOP_RUN=build/handoff/so_top

The tile's netlist, parasitics and constraints came from the whole sign-off
run in ``build/signoff/bdm_tile``, which read the same tile DEF and GDS and
the tile's constraints of ``3243bdd``, and ended FAIL on its record check
alone (one recorded figure not measured). The top's came from a sign-off
run of the timing check alone, since the whole top run in
``build/signoff/bdm_top`` was of an older top layout. The layout tool ran
on 4 threads, one session at a time.

2. Steps
========

The steps and their times are given in the following table. The whole
``make handoff`` took 25 s, and a second call with nothing changed 1.6 s,
which rewrote only the manifest.

==============================================  =======  ==============================================
Step                                            Time     Result
==============================================  =======  ==============================================
top timing check (before make handoff)          39 s     PASS, setup +0.970 ns, hold +0.061 ns
copies, record checks, database against DEF,    3 s      DEF, views and SDC as the runs recorded, GDS
constraints                                              as merged, databases write back their DEF
pin table                                       1 s      133 tile pins connected in all placements
flat timing, four sessions                      13 s     FLAT TIMING PASS, with path reports
top views, three sessions                       6 s      three Liberty views and the LEF abstract
read-back                                       3 s      READBACK PASS, both GDS open with their top
make handoff-negative                           \-       four of four fail, as they must
==============================================  =======  ==============================================

The times are taken from the written files' times, and the negative cases
were not timed.

3. Cause and Fix
================

The first call in the clone, with both default sign-off runs, stopped on
the tile's constraints:

::

   HANDOFF FAIL: constraints/bdm_tile.func.sdc is not the constraints/bdm_tile.func.sdc
   that the sign-off run in build/signoff/bdm_tile read (sha256 bd2e790c..., recorded 06a65ad1...)

The tile's whole run then in place predated commit ``3243bdd``, which
changed the tile's functional constraints and added a second file for that
mode. A development call a few minutes earlier had stopped on the top:

::

   HANDOFF FAIL: build/handoff/bdm_top/layout/final.def is not the build/bdm_top/final.def
   that the sign-off run in build/handoff/so_top read (sha256 6615c9e8..., recorded e479b2dc...)

The top had been rebuilt between the timing check and the copies. The top
was checked again on the new layout, and the hand-off passed once a new
whole tile run was in place. The hand-off first took each mode's
constraints from the sign-off configuration, which would have handed over
a file that the run never read, so it now takes them from the run's own
timing scripts (``12e8530``).

4. Files
========

The hand-off holds 377 MB: 172 MB for the tile, 200 MB for the top and
6 MB of flat timing reports. The largest files of each level are given in
the following table, in bytes, from ``build/handoff/manifest.rpt``, which
lists all 43 delivered files with their hashes.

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
sdc/LEVEL.func.sdc           4,298         5,048
===========================  ============  ============

Some lines of the read-back report:

::

   bdm_top    LEF BLOCK, 2976.48 by 1958.04 um, 329 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   bdm_top    Liberty bdm_top_slow.lib         327 signal pins
   bdm_top    DEF bdm_top, 50344 instances, tiles u_tile0, u_tile1, u_tile2, u_tile3, 329 pins
   READBACK PASS
   build/handoff/bdm_top/layout/final.gds: top cell bdm_top, 658 cells, 2976.48 by 1958.04 um, 38 layers

The layouts' own chain reports gave the chain lengths of the integration
notes:

::

   chain 5  u_tile2    410 top flops  clocks aclk,clk   u_register_file.queue_drops\[13\]$_DFFE_PP0P_ -> u_axi_slave.request_wdata\[28\]$_DFFE_PP0P_
   lockup scan_lockup_5_1    chain 5  clk -> aclk  after u_register_file.response_data\[31\]$_DFFE_PP0P_  before u_axi_slave.request_wdata\[27\]$_DFFE_PP0P_
   chain 0   2244 flops  reset_port$_DFF_P_ -> u_finish.write_data\[31\]$_DFF_PP0_

5. Figures
==========

The flat timing of the hand-off is given beside that of Flat timing 02 in
the following table, as worst slack in ns.

==============  ==========  ==========  ==========  ===========
Session         setup, 02   setup, 01   hold, 02    hold, 01
==============  ==========  ==========  ==========  ===========
func, slow      0.862       0.950       0.165       0.165
func, fast      2.499       2.396       0.067       0.061
shift, slow     13.143      13.421      0.165       0.165
shift, fast     14.795      14.877      0.067       0.061
==============  ==========  ==========  ==========  ===========

The worst setup path now lies inside a tile (0.950 ns, as the worst tile
endpoint of Flat timing 02), since the rebuilt top's own worst path has
0.970 ns in its timing check. The largest tile port share is ``rec_valid`` of ``u_tile3``,
4.127 ns against 4.379 ns, and the smallest hold share ``scan_out`` of
``u_tile1`` and ``u_tile3``, 0.041 ns. The top's timing views give the
clock insertion from each clock pin to the top's sequential cells at the
lowest slew, in ns:

::

   slow  clk 2.004 to 2.256   aclk 2.094 to 2.102
   typ   clk 1.269 to 1.428   aclk 1.319 to 1.325
   fast  clk 0.858 to 0.962   aclk 0.894 to 0.898

6. Negative Cases
=================

``make handoff-negative`` fed each check a bad input, and each failed:

::

   HANDOFF FAIL: build/handoff/negative/out/bdm_tile/layout/final.def is not the build/bdm_tile/final.def that the sign-off run in build/handoff/negative/run read
   altered record: failed, as it must
   fault: the top DEF has 329 pins, its abstract 328
   abstract without a pin: failed, as it must
   tile GDS as the top: failed, as it must
   FLAT TIMING FAIL 1 faults: func_slow: 1 clock sections without a path
   clock paths missing: failed, as it must

The pin table's tests were run once with the script's wire check turned
off, and two of six failed (a wire beside the pin, an orientation read
wrongly), as they must. ``make flat-timing`` and
``make flat-timing-negative`` ran as before, without path reports, on the
netlists of the top layout that preceded the rebuild, and their three
negative cases failed as they must.

7. Not Checked
==============

- The top's layout was rebuilt at 19:20 from a working tree whose top
  floorplan script (md5 ``4b9d7455``, as the floorplan's hash file held it
  then) matches no commit. Its routing script is the one committed in
  ``bc4c233``, whose floorplan script differs (md5 ``69a2fae9``). The
  layout handed off is therefore not reproducible from a commit, and no
  whole sign-off run has judged it. Its DRC, LVS, IR drop and antenna
  figures in the integration notes are those of ``signoff_clean_02``.
- The timing check of the top read no GDS, so the top's GDS is held only
  against the GDS merge step's record of its DEF, tile GDS and tile
  abstract.
- The LEF abstracts and timing views were read back into OpenROAD and
  compared by pin, but no chip-level placement, routing or timing used
  them. The timing views were not compared with the flat timing.
- KLayout opened both GDS files and found their top cells, the tile and
  the SRAMs. No DRC or LVS ran on them in this run.
- The flat timing of the functional mode reads the first functional file
  alone, with ``test_mode`` free, as ``make flat-timing`` does, and times
  the slow and fast corners only.
- The constraints handed over source the sign-off command's helper. The
  resolved copies that sign-off wrote back were not read into another
  tool.
- The tools' table of steps does not list the hand-off steps yet.
