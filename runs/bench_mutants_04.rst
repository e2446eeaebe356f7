=============================================
Bench mutants 04: the top's surviving mutants
=============================================

1. Run
======

The top's mutation check ran with
``signoff run signoff/bdm_top.toml --only design,bench,mutants --out build/top_bench/mut -j 4``
at commit ``4da1b9f`` and again at ``4cd9ff5``, which adds the unit proofs
of ``formal/mutants/`` and leaves the RTL, the testbench and the draw as
they were. Each run took 7 min. The proofs ran with
``formal/mutants/prove.sh NAME`` and the equivalence check of the mutated
top with ``make mutant-equiv-21``.

2. Seen
=======

Both runs caught 24 of 30 mutants over all modules and 19 of 20 in control
logic, with the same survivors.

::

   OPEN  mutants      1 of 2 items passed, 416 s
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   survivor 7 (all): rtl/top/bdm_merge.sv:209: u_engine.u_merge.position_clear stuck at 1 ...
   survivor 19 (all): rtl/tile/bdm_window.sv:36: 'merge_request || reader_request' stuck at 1 ...
   survivor 21 (all): rtl/tile/bdm_tile.sv:84: u_tile3.cfg_valid_port stuck at 1
   survivor 23 (all): rtl/top/bdm_reduction.sv:27: u_tile3.u_pixel_control.flag_valid stuck at 1 ...
   survivor 25 (all): rtl/top/bdm_pixel_engine.sv:213: 'queue_level == 9'd0' stuck at 1 ...
   survivor 29 (all): rtl/tile/bdm_log2_normalize.sv:25: ...u_threshold_log.u_normalize.value[3] stuck at 1 ...
   survivor 102 (control): rtl/top/bdm_slot_table.sv:140: u_engine.u_scan.u_slot_table.deliver stuck at 1 ...

3. Cause and outcome
====================

Each survivor was worked again from the Starflower-BDM Specification and
the reference model, looking for a legal input that reaches the condition
under which the mutant differs. None was found, so no testbench run was
added or changed. Where a proof was possible, it was made on the smallest
unit of real RTL that holds the mutant, as ``formal/mutants/README.rst``
describes, with the unit's constraints stated there.

**29, lg of Tcode 2 to 7.** The mutant gives these codes a limit of -256
instead of -192 to -76. ``snr_floor.py`` takes, for every dwell from 4 to 64
and every sum, the largest variance that samples of 0 to 4095 allow (as
many full-scale samples as the sum holds, one remainder, the rest 0). The
lowest level L of any new or replay record is -2 (D = 45, S = 527), so the
lowest Tcode that can mark a record short is 16. Small alternating codes
give far higher levels. A merged record follows only a beamlet that was
short in its new record under the same threshold, so no record is short at
Tcode 2 to 7 in either version. Proved.

**21, tile 3's register-bus valid held on.** The top's per-tile address and
data registers are cleared by the same core reset as the tile, one cycle
earlier, and the tile's port registers clear to address 0 and data 0, which
is offset 0's reset value. A write to another tile leaves tile 3's held
pair unchanged, and tile 3 only rewrites the value it holds. The miter of
the register file and tile 3 compares tile 3's offsets, threshold and dwell
terms in every cycle and is proved in 231 s. Its first form failed in two
ways that the top excludes, and both are now stated constraints: with
``test_mode`` raised for one cycle every offset gate opens and both designs
load the bus, after which the mutant rewrites one offset; and a core reset
that falls between clock edges cleared the register file but not the tile.
The harness now drives the core reset from a register, as the reset
control does, and holds ``test_mode`` at 0.

**23, the reduction's flag-valid term of tile 3.** The tiles' flag strobes
come from their pixel controls, whose inputs are one sample stream, one
command bus, one reset and a dwell written only by broadcast. The miter of
the register file, tiles 0 and 3 and the reduction, with every tile's lane
results cut and the mask compared only in a cycle with ``reduction_valid``,
is proved in 298 s. Tiles 1 and 2 are given tile 0's strobe, which the
same proof shows for tile 3 and which holds for them because they differ
from it only in their register-bus index.

**25, IDLE's queue-empty term.** The scan is quiet only when the delay line
is empty, no revisit waits and no decision is pending. STOP truncates the
queue to the replays already issued, which stay in the delay line until
they are delivered or cancelled, and a cancel after STOP clears the queue.
The invariant that a quiet scan has an empty queue was run on the register
file and the pixel engine, with the tiles' flags held to their interface.
It stayed undecided after 1,500 s, and a first miter of the same unit after
1,500 s as well. Open.

**19, the window's read enable held on.** The finish unit reads the window
word only three stages after its own merge read, and the reader's divider
takes it only with its read valid, so the extra reads change nothing that
is used. The miter of one tile, with the lane results cut, was still
undecided after 3,000 s, with the clock gates stepped on both clock
edges. Open.

**7, the merge's position-word term.** The mutant differs only for a
replay group that owes no record. Every queue entry is pushed with a mask
that has a bit set, and the mask is read back from the queue macros at
delivery. A proof needs the macros' contents, which the unit models leave
free, so none was made. Open.

**102, the slot table's owed count written on every cycle** (control
draw). Not worked here. The control bar (14 of 20) is met without it.

4. Proofs
=========

The outcome of each proof is given in the following table.

========  ====================  ===============  ==========  ===========
Survivor  Unit                  Form             Result      Time
========  ====================  ===============  ==========  ===========
21        cfg_bus               miter            proved      231 s
23        flag_reduction        miter            proved      298 s
29        snr_floor.py          exhaustive       proved      1 s
25        scan_engine           invariant        undecided   1,500 s
19        tile_window           miter            undecided   3,000 s
7         none                                   open
========  ====================  ===============  ==========  ===========

::

   PASS mutant21: proved in 231 s
   PASS mutant23: proved in 298 s
   PASS mutant29: PASS no record is short at Tcode 2 to 7 (limits -192 to -76, all at or below -2) in 1 s
   FAIL mutant25: undecided after 1500 s
   FAIL mutant19: undecided after 3000 s

The team's equivalence check was tried first on the top with mutant 21.
It ends NOT-EQUIVALENT on a one-frame witness that starts from register
values no reset reaches, with 523 registers without a partner, so it cannot
decide a mutant whose registers agree only on the reachable states.
SymbiYosys with PDR stands in for it.

5. Checks seen to fail
======================

Each new check was run on a scratch copy outside the repository with a
fault that makes the mutant observable, as listed in the following table.

========  =================================================  ==================================
Check     Fault in the scratch copy                          Outcome
========  =================================================  ==================================
21        the register file keeps tile addresses and data    counterexample at step 13, 10 s
          over a core reset
23        DWELL is broadcast to tiles 0 to 2 only            counterexample at step 73, 230 s
29        the threshold limit offset is 128 instead of 256   FAIL, Tcode 4 to 7 can be short
25        STOP no longer truncates a push in its own cycle   undecided after 1,500 s
========  =================================================  ==================================

The invariant of survivor 25 decided neither the design nor the faulty
copy, so it is not a working check yet.

6. Figures
==========

The figures of both runs are given in the following table.

=============================  ===========  ===========
Figure                         ``4da1b9f``  ``4cd9ff5``
=============================  ===========  ===========
mutants caught, all modules    24 of 30     24 of 30
mutants caught, control        19 of 20     19 of 20
proved equivalent here         none         21, 23, 29
bench runs                     12           12
Verilator time, all runs       2.3 s        2.1 s
=============================  ===========  ===========

The mutation bar is not met. The sign-off command replaces a survivor only
on its own proof, so the three proved here still count as survivors, and
the check stays in the pending list with these figures.

7. Not checked
==============

The proofs cover their units under the constraints of
``formal/mutants/README.rst``, not the whole top. Survivors 7, 19 and 25
stay open. Survivor 102 of the control draw was not worked. The testbench
was not changed, so the tile's check was not run again.
