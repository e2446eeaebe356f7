=========================================
Hand-off 08: release 3.2 views
=========================================

``make handoff-dft top-pins-dft`` ran in the clean checkout of ``431e994``
after its release run (signoff_clean_11), in 42 s. It wrote the GDS, LEF,
timing views at three corners, netlists, parasitics and constraints of
both 3.2 levels from the sign-off runs' layouts, the tile pin table, the
budgets and the flat timing report, read the views back and compared the
top's abstract with that of 3.0, written from the 3.0 database.

::

   FLAT TIMING PASS
   READBACK PASS
   doc/tables/bdm_tile_pins_3_2.csv: as built
   HANDOFF PASS
   PINS SAME bdm_top: 329 pins and 392 shapes in build/handoff_dft/bdm_top/views/bdm_top.lef against build/handoff_dft/release_3_0/views/bdm_top.lef

The manifest gives the tile DEF ``aacb722d...`` and GDS ``c5650ee4...``,
and the top DEF ``541b5f58...`` and GDS ``7cff4e34...``. The tile pin
table equals the committed ``doc/tables/bdm_tile_pins_3_2.csv``; its only
change from 3.0 is the shift share of ``scan_en``, 12 ns outside.
