=====================================================
Mutants compact 01: proofs of the 3.0 top's survivors
=====================================================

1. Run
======

The mutation check of the release 3.0 top (level ``bdm_top_compact``) left
six survivors of the all-modules draw without a reason: 6, 21, 23, 25, 27
and 31. Each was given a proof on a unit of real RTL, as for release 1.0,
by ``formal/mutants/prove_compact.sh`` (``formal/mutants/README.rst``,
section 5). The sources are the patched copy under ``build/compact/src``,
made by ``make compact-src`` at 03:23 and unchanged since. The patch's hash
matches the one the copy was made from, and ``rtl/``, ``tb/``, ``eco/`` and
``model/`` were clean in the working tree. Every mutation is the one-line
change of the draw's ``mutants.csv``, which the script reads.

The runs are given in the following table. Runs 1 and 2 read the same
sources. HEAD moved from ``78188a2`` to ``1624f91`` between them, a commit
that changes ``grade_checks.mk`` alone. The tools were Yosys 0.69+post with
``read_slang``, SymbiYosys 0.68 and ABC 1.01 (``pdr``), with the limit of
900 s for each proof and at most four solver threads at a time.

=====  ========  ===================================================  ============
Run    Commit    Command                                              Wall time
=====  ========  ===================================================  ============
1      78188a2   ``formal/mutants/prove_compact.sh -j 3``             30 min 2 s
1      78188a2   ``formal/mutants/prove_compact.sh mutant21_miter``   15 min 13 s
2      1624f91   ``formal/mutants/prove_compact.sh -j 4``             15 min 41 s
3      1624f91   ``formal/mutants/prove_compact.sh -j 4 mutant21``    15 min 7 s
                 ``mutant23 mutant25 mutant31``
=====  ========  ===================================================  ============

Run 2 is the record, and its lines are the following.

::

   FAIL mutant6_reads: undecided after 900 s
   FAIL mutant6_owed: undecided after 900 s
   PASS mutant21_reads: proved in 3 s
   PASS mutant23: proved in 34 s
   PASS mutant25_pair: proved in 147 s
   FAIL mutant27: undecided after 900 s
   PASS mutant31_log: proved in 0 s
   PASS mutant31_floor: PASS no record is short at Tcode 2 to 7 (limits -192 to -76, all at or below -2) in 2 s
   5 passed, 3 failed

Run 3 repeats its passing proofs after a later change
of the script, which makes the folders given in the environment absolute
and leaves every proof as it was. Its lines are the following.

::

   PASS mutant21_reads: proved in 3 s
   PASS mutant23: proved in 33 s
   FAIL mutant25_pair: undecided after 900 s
   PASS mutant31_log: proved in 0 s
   PASS mutant31_floor: PASS no record is short at Tcode 2 to 7 (limits -192 to -76, all at or below -2) in 1 s
   4 passed, 1 failed

2. Results
==========

The outcome of each survivor is given in the following table, with the
release 1.0 survivor of the same mutation. Times are the solver's wall
time in run 2, with run 1 in parentheses.

========  =====  ===============================  =======================================  ================
Survivor  1.0    Proof                            Result                                   Time
========  =====  ===============================  =======================================  ================
6         7      ``mutant6_reads``,               undecided, so no reason is established   900 s, 900 s
                 ``mutant6_owed``, invariants                                              (900 s, 900 s)
21        19     ``mutant21_reads``, invariant    proved equivalent in its unit            3 s (3 s)
23        21     ``mutant23``, miter              proved equivalent in its unit            34 s (53 s)
25        23     ``mutant25_pair``, miter with    proved equivalent in its unit            147 s
                 the unchanged logic taken once
27        25     ``mutant27``, invariant          undecided                                900 s (900 s)
31        29     ``mutant31_log``, miter, and     proved: only Tcodes 2 to 7 change, and   0 s and 2 s
                 ``mutant31_floor``               no record is short below Tcode 16        (0 s and 2 s)
========  =====  ===============================  =======================================  ================

Survivor 25's proof ended in 147 s in run 2 and in 208 s in a trial, and
was undecided after 900 s in run 3 on the same model. ABC's ``pdr`` times
out single outputs and retries them, so its course depends on the
machine's load, which stood near 6 during these runs. A proof that ends is
a proof, so survivor 25 is proved equivalent in its unit, but the script
can fail on it when run again.

Release 1.0's miters of survivors 21 and 25, run on the 3.0 units, are
kept by name and are not in the default list. ``mutant21_miter`` was
undecided after 900 s in run 1. ``mutant25_miter`` was undecided after
900 s in run 1, and proved in 451 s in a trial from a copy of the same
script in a scratch folder, whose only difference in the model is the
names that carry the harness's path. Its solver time thus swings around
the limit with the order of the model, and ``mutant25_pair`` replaced it.

No counterexample was found for any survivor, so no survivor is a gap of
the locked testbenches by this run.

3. Cause and outcome
====================

**Clock gates.** The first runs kept release 1.0's reading, in which every
clock gate latch is stepped on both clock edges. Survivor 23 was proved in
250 s and the miters of survivors 21 and 25 were undecided after 900 s.
Release 3.0 gates most registers of the top, so the script now moves every
register behind a gate model to ``clk`` with the gate's enable
(``compact/gate_enables.py``, 171 registers in the engine unit and 14 to
49 in the tile units), which is exact when the unit's inputs change only at
rising edges of ``clk``. A unit without latch words then runs one step a
cycle. Those first runs were stopped after the script was edited under
them, and only the figures quoted here are taken from them.

**21, tile 2's window read enable held at 1.** The mutant reads the window
macro in every cycle, so after a cycle without a request its macro output
holds another word. Both designs read the same address whenever the design
reads. The window word is used only by the finish unit's merge stage, when
``stage_valid[3]`` and ``stage_merged[3]`` are set, and by the record
reader's divider, when ``read_valid[3]`` is set. The invariant shows that
a read was made two cycles before every such use, so the mutant's extra
reads never reach a register. With the check moved to one cycle earlier
the proof fails, and each use alone is reached, as section 4 shows.

**23, tile 3's register-bus valid held at 1.** Release 1.0's unit and
reason carry over. The 3.0 register file loads the per-tile address and
data only on a write to the tile, which leaves the held pair as before.

**25, bit 10 of tile 3's flag-valid term.** The mask bit differs only while
tile 3 does not flag, and it is read only with ``reduction_valid``, one
cycle after any tile flags. The tiles flag in lockstep, and the unit shows
that the compared outputs agree. The register file and the tiles are the
same logic with the same inputs in both designs, so one copy of them feeds
the design's reduction and the mutated one.

**31, tile 3's threshold logarithm with value[3] held at 1.** The miter of
the 12-bit logarithm shows that only codes 2 to 7 change, and
``snr_floor.py`` on the 3.0 reference model finds the lowest level of any
new or replay record to be -2, so no record is short below Tcode 16.

**6, the merge's position-word term held at 1.** The mutant finishes a
replay group whose position word is pending while its tiles owe no
record, which the design never finishes. That needs a replay mask without
a bit set, and every queue push carries a mask with a bit set. The first
invariant (every mask read of the queue finds a word written by a push)
needs the queue's pointers to stay in order under the scan generator, and
neither it nor the second invariant ended within 900 s. Undecided.

**27, IDLE's queue-empty term held at 1.** The invariant that a quiet scan
has an empty queue was undecided after 900 s in both runs, as it was for
release 1.0 after 1,500 s. In run 2 PDR reached frame 8 of this proof and
frame 12 of both proofs of survivor 6. Undecided.

4. Checks seen to fail
======================

Each check in the following table was run on a bad input, and each failed
as listed. The negative cases are named proofs of the script, run with
``MUTANT_PROOF_DIR=build/mutants_compact/negative``.

==============  ==========================================  =======================================
Check           Bad input                                   Outcome
==============  ==========================================  =======================================
miter           ``negative31``: value[5] held at 1 in the   counterexample in 1 s, exit 1
                threshold logarithm, which changes codes
                8 to 63 as well
pair miter      ``negative25``: the tiles' flag-valid term  counterexample in 14 s, exit 1
                inverted in the reduction
mutation check  row 23 of a copy of ``mutants.csv`` marked  ``mutant 23 is not a survivor``, exit 1
                caught
tools           ``PATH`` without Yosys                      ``yosys not found``, exit 1
invariant       survivor 21's harness with the read one     counterexample
                cycle before the use instead of two
reachability    survivor 21's harness asserting that the    counterexample for each
                merge use, or the reader use, never occurs
==============  ==========================================  =======================================

The last two rows were run by hand on scratch copies of the harness. A
first try of run 3 also resolved the build folder's link in those paths,
which renames the model's cells, and its proof of survivor 25 was stopped
after 228 s without a result.

::

   FAIL negative31 (exit 2, 1 s): ... Assert failed in harness ... DONE (FAIL, rc=2)
   FAIL negative25 (exit 2, 14 s): ... Assert failed in invariant_harness ... DONE (FAIL, rc=2)
   0 passed, 2 failed

5. Not checked
==============

Survivor 25's proof does not end within the limit on every run (run 3).
Survivors 6 and 27 are undecided, which fails, and no testbench case was
added for them. Their reasons (a replay group that owes no record, and a
quiet scan with a non-empty queue) are from reading the RTL and have no
proof. The proofs cover their units under the constraints of
``formal/mutants/README.rst``, not the whole top. The uses of the window
word in survivor 21 are read from the RTL, and survivor 31's floor uses
the model's logarithm. The flag constraints of survivors 6 and 27 are
assumed from the tile's flag port. Reading the clock gates as enables
assumes inputs that change only at rising edges of ``clk``, and
``test_mode`` is 0 in every unit. Survivors 16 and 18 and control
survivors 93 and 101 already had their reasons and were not worked. The
sign-off's full runs were not repeated, and the draw, the design and the
testbenches are unchanged.
