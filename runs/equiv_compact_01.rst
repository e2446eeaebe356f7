=====================================================================
Equivalence compact 01: release 3.0 units, and 2.1 gates as enables
=====================================================================

1. Run
======

Release 3.0 changes the storage of three tile units and nothing else, so
every other module of both levels must be the 2.1 module in effect. The
first part of this run proves that unit by unit against the 2.1 RTL. The
second part takes up the units of release 2.1 that the open-gate
comparison of Starflower-BDM Releases, section 4.6 could not prove, and
compares them with release 1.2 once more, with each library clock gate
read as the enable of its registers.

Four targets ran one after another on the sources of commit ``f2c67fa``,
whose RTL and patches are those of the 3.0 commit ``9312e53`` (area patch
sha256 ``2a53ba90…``, power patch sha256 ``d5c0d93c…``). The equivalence
checker and synthesis were the versions of Tools of the flow, section 1
(checker 0.14.0). Each proof had 4 threads and each unit a budget of
300 s, on the shared 15-core machine at a load of 8 to 10. The targets are
given in the following table.

=======================================  =========  =========  =============================
Target                                   Make exit  Wall time  Result
=======================================  =========  =========  =============================
``make equiv-compact-units``             2 (fails)  58 s       27 proved, 3 not proved,
                                                               2 new
``make equiv-compact-units-negative``    0          1.1 s      difference found
``make equiv-lp-gated``                  2 (fails)  397 s      7 proved, 6 differ,
                                                               1 undecided
``make equiv-lp-gated-negative``         0          1.5 s      difference found
=======================================  =========  =========  =============================

Both positive targets fail, as they must while a unit is not proved. Each
writes ``report.txt`` with one line a unit in ``build/equiv/compact_units``
and ``build/equiv/lp_gated``. ``make equiv-lp-units`` and its negative
case were run again with the extended script and gave the verdicts of
Starflower-BDM Releases, section 4.6.

2. Release 3.0 against release 2.1
==================================

Each unit is synthesized from the 3.0 sources, and the netlist is proved
against the 3.0 RTL and then against the 2.1 RTL, registers paired by name.
The kit's clock gates and latches stay the cells they are on both sides.
Every unit ran through the checker, also the 27 whose source text is the
same in both releases, and none came near its budget (the longest took
10 s). ``bdm_tile`` is compared with the three redesigned units as black
boxes and ``bdm_top`` with its four tiles as black boxes, so each proves
its own logic. The control rule was off for ``bdm_tile``, ``bdm_top`` and
``bdm_reset_control``, whose resets or clocks it cannot follow.

The results are given in the following table, by source folder. The last
column holds the result of section 3 for the units that the 2.1 patch
changed and is empty for the others.

======================  ======  ===========  ============  =================
Unit                    Folder  Source       3.0 vs 2.1    2.1 vs 1.2, gated
======================  ======  ===========  ============  =================
``bdm_clock_gate``      common  same         proved
``bdm_sram_2p_256x16``  common  same         proved
``bdm_sram_2p_256x32``  common  same         proved
``bdm_sync2``           common  same         proved
``bdm_latch_gate``      common  new          not compared
``bdm_latch_word``      common  new          not compared
``bdm_deskew_lane``     tile    same         proved
``bdm_log2``            tile    same         proved
``bdm_log2_normalize``  tile    same         proved
``bdm_log2_table``      tile    same         proved
``bdm_mean_divider``    tile    same         proved        differs
``bdm_pixel_control``   tile    same         proved        proved
``bdm_snr_lane``        tile    same         proved        proved
``bdm_tile``            tile    same         proved        differs
``bdm_tile_registers``  tile    same         proved
``bdm_window``          tile    same         proved
``bdm_accumulator``     tile    latch array  not proved    proved
``bdm_finish``          tile    latch array  not proved    differs
``bdm_record_reader``   tile    latch array  not proved    undecided
``bdm_axi_slave``       top     same         proved
``bdm_delay_line``      top     same         proved        proved
``bdm_merge``           top     same         proved        differs
``bdm_output_skid``     top     same         proved
``bdm_pixel_engine``    top     same         proved        differs
``bdm_reduction``       top     same         proved
``bdm_register_file``   top     same         proved        proved
``bdm_rescan_queue``    top     same         proved
``bdm_reset_control``   top     same         proved
``bdm_sample_stage``    top     same         proved
``bdm_scan_generator``  top     same         proved        proved
``bdm_slot_table``      top     same         proved        proved
``bdm_top``             top     same         proved        differs
======================  ======  ===========  ============  =================

The checker could not pair the latch arrays of the three redesigned units
with the register arrays that they replace. With registers paired it left
976, 596 and 1,665 registers without a partner (accumulator, finish,
record reader) and then found a differing trace. Tried again with free
registers, it paired each 3.0 latch gate with the 2.1 register gate of the
same instance name and found their inputs unequal, because the clock is
inverted and the enable lacks the open-in-reset term of 2.1. Those are the
design's own changes, so these results show no difference of function,
and the three units are reported as not proved. Some lines of the report::

   bdm_accumulator      not proved     2 s  3.0 proved in 0 s, 2.1 differs in 1 s; ...
                                            with free registers differs in 1 s, ...
   bdm_tile             proved        10 s  3.0 proved in 4 s, 2.1 proved in 4 s; same source text;
                                            control rule off; boxes: bdm_accumulator bdm_finish bdm_record_reader
   bdm_top              proved         9 s  3.0 proved in 3 s, 2.1 proved in 4 s; same source text;
                                            control rule off; boxes: bdm_tile

3. Release 2.1 against release 1.2, gates read as enables
==========================================================

The 2.1 netlist of each unit is proved against the 2.1 RTL with the gates
as cells and registers paired. It is then proved against the 1.2 RTL with
the checker's reading in which a clock gate of the library stands for the
enable of the registers that it clocks. That reading cannot pair registers
by name, because the latch inside each gate has no 1.2 partner, so the
second proof takes free registers, with the 1.2 unit powering up in
whichever state serves. ``test_mode`` is held at 0 on both sides, or tied
in the netlist where only 2.1 has the port, and the lane enables that only
2.1 has (``result_enable``, ``stage_enable``) are held at 1.

The checker counts the enable reading among the settings that let
something off, and it names the reading in every pass, so such a pass
claims less than a proof of the gate as a cell. In its description the
gate may then be taken for the enable of the flops behind it. The gate is
not judged as a cell on a clock, so a glitch on the gated clock or a late
enable is outside the claim. A second let-off was needed and is named in
the same way. A clear or preset that ends at a clock edge is taken as
settled before it, so the edge at which the reset is released does not
count. Every reset of the core and the tiles is released by a register on
``clk`` (Starflower-BDM Specification, section 9.1), and the next edge is
timed at sign-off as a recovery path. Without that let-off the four top
units that it proves differ in the second frame, because a 2.1 gate is
open while the reset is asserted and the release edge loads the register
where 1.2 holds. The control rule stays on except for ``bdm_tile`` and
``bdm_top``.

The results are given in the following table.

======================  =========  ====================  ==========================================
Unit                    Verdict    Without edge let-off  Cause
======================  =========  ====================  ==========================================
``bdm_accumulator``     proved     proved                ``result_enable`` held at 1
``bdm_pixel_control``   proved     proved                ``final_valid`` off the comparison
``bdm_snr_lane``        proved     proved                ``stage_enable`` held at 1
``bdm_delay_line``      proved     differs, frame 2      reset release edge
``bdm_register_file``   proved     differs, frame 2      reset release edge
``bdm_scan_generator``  proved     differs, frame 2      reset release edge
``bdm_slot_table``      proved     differs, frame 2      reset release edge
``bdm_finish``          differs    not run               1.2 reloads on every cycle
``bdm_mean_divider``    differs    not run               1.2 reloads on every cycle
``bdm_tile``            differs    not run               window SRAM data pins in a cycle with
                                                         no write
``bdm_merge``           differs    not run               ``rec_valid`` outside ``record_due``
``bdm_pixel_engine``    differs    not run               ``rec_valid`` outside ``record_due``
``bdm_top``             differs    not run               not established
``bdm_record_reader``   undecided  not run               no answer in 244 s
======================  =========  ====================  ==========================================

The finish unit and the mean divider reload their gated registers on
every cycle in 1.2, and 2.1 holds them while the gate is closed. A held
value reaches an output of the unit (``out_mean`` of the divider in the
third frame), although nothing reads it there. That is why both units
were proved with the gates open. The tile's difference is at the data
inputs of the window SRAM, which are compared at the macro's pins in every
cycle. In its trace the write enable is low in both designs from the reset
to the differing frame, and the 2.1 finish unit holds its last write data.

The merge gates each record entry on ``record_due`` and still selects the
load by ``rec_valid``. The 2.1 RTL asserts in simulation that a tile never
raises ``rec_valid`` outside ``record_due``. The checker takes no such
assumption, and the traces of the merge and the pixel engine raise
``rec_valid`` from the reset on while ``record_due`` is low. The top
differs at ``pix_data[10]`` in frame 32, with the tiles as black boxes
whose ``rec_valid`` is free. Its trace was not read, so its cause is not
established.

The record reader ended without an answer at 244 s of its 300 s, which is
not a pass. The same job was run once more outside the target with a
budget of 1,200 s and again ended without an answer, after 310 s, because
no relation between the registers was found, and the checker proposed
naming the reset. With the run started from two reset cycles (a further
let-off) the same job was proved in 225 s. That reading is not part of
the target, so the verdict stays undecided.

Four of the seven top units that section 2.6 of Starflower-BDM Releases
left unproved are therefore proved under these let-offs, and the enables
of their gates with them. The merge, the pixel engine and the top stay
unproved.

4. Negative cases
=================

Each negative target edits one line of a copy of a unit, runs the same
check on that unit alone, and passes only if the unit is reported as
different with exit 1. The edits are given in the following table.

=========================================  ======================  ==========================================
Target                                     Unit                    Edit
=========================================  ======================  ==========================================
``make equiv-compact-units-negative``      ``bdm_tile_registers``  ``threshold_zero`` set for a threshold of
                                                                   1 in place of 0
``make equiv-lp-gated-negative``           ``bdm_register_file``   ``enable_write`` of BEAMLET_ENABLE[t]
                                                                   reduced to ``write_ok``, so any register
                                                                   write loads it
=========================================  ======================  ==========================================

Both were found, at ``threshold_zero`` in frame 2 and at
``beamlet_enable[10]`` in frame 5. The register file is proved under the
same let-offs in section 3, so the second case tells the edit from the
reading::

   bdm_tile_registers   differs        0 s  3.0 proved in 0 s, 2.1 differs in 1 s; ...
   bdm_register_file    differs        1 s  2.1 proved in 0 s, 1.2 differs in 1 s; ...; 2.1 inputs held: test_mode=0

5. Not proved
=============

The following are outside what this run proves.

* The three redesigned units (accumulator, finish, record reader) are not
  proved equal to 2.1, and neither is the tile as a whole with its latch
  arrays. ``bdm_tile`` is proved only with those units as black boxes.
  The differential simulation of 3.0 against 2.1 (``make diff-sim``)
  compares the two releases at their ports. It is no proof, and it was
  not run here.
* The unchanged logic inside the redesigned units is not proved as part
  of them. The finish unit's two ``bdm_log2`` instances (19 and 8 bits)
  have widths that no proved unit instantiates.
* Each module is proved as its own top at its default parameters. Its
  other instances are proved only inside the units that contain them.
* The gated comparison leaves out test mode and scan, the gate as a cell
  on the clock, the edge at which a reset ends, and the registers behind
  the lane enables, which are judged as open. Its second proof is one way,
  from the 2.1 netlist to some 1.2 state.
* ``bdm_record_reader`` is undecided under the gated comparison. It was
  proved only outside the target, from a named reset.
* ``bdm_merge``, ``bdm_pixel_engine`` and ``bdm_top`` differ from 1.2
  under the gated comparison. The merge's ``rec_valid`` rule is checked
  only by the simulation assertion of the 2.1 RTL, and the cause at the
  top was not established.
* The control rule was off where stated, so pulses on clocks and resets
  there were not looked for.
