==========================================================
Mutants top 01: proofs of the top's survivors, 1.0 and 3.0
==========================================================

1. Run
======

The mutation check of both tops leaves survivors without a reason, because
the sign-off command's own proof runs at 20 s CPU and decides none. This
run makes survivor 25 of release 3.0 repeatable, carries the 3.0 proofs to
release 1.0 where the files are the same, and makes one more attempt at the
merge's position term (3.0's 6, 1.0's 7) and at the queue-empty term of
IDLE (3.0's 27, 1.0's 25). Every proof is run by
``formal/mutants/prove_compact.sh``, which now also takes ``-r 1.0`` for
the sources under ``rtl/`` (``formal/mutants/README.rst``, sections 5 and
6).

The 3.0 sources are the copy under ``build/compact/src`` made at 03:23.
The 3.0 draw is the ``mutants.csv`` of the 3.0 top in the release run of
3.0 (signoff_clean_09, commit ``1624f91``). The script takes a survivor
only from a draw with its verdicts, and the release run of 3.1
(signoff_clean_10), which began at 12:47 and spent 1,794 s on the 3.0 top
alone, had none for that top when runs 1 to 3 began. Its draw and
verdicts are the same as those of signoff_clean_09 (signoff_clean_10,
record_31_01). The 1.0 draw is the one of the sign-off trial of the 1.0 top with
``patience = 5`` in run patience_01, whose draw and verdicts are those of
the run without the key.
``rtl/``, ``tb/`` and ``model/`` were clean at ``f7df0b8``. The tools were
Yosys 0.69+post with ``read_slang``, SymbiYosys 0.68 and ABC (``pdr``), with
the limit of 900 s for each proof and at most four solver processes at a
time. Every run used the same script (MD5 ``50b02e70989c``). After the
runs, the script's banner line and the comments of both ``merge_owed.v``
were edited, and ``mutant6_merge``, ``mutant7_merge`` and their negative
cases were run again with the same outcome. The earlier invariant of
survivor 27, which the name ``mutant27`` no longer reaches, was renamed
``mutant27_quiet`` and was checked to build its model only.

The runs are given in the following table.

======  =========================================================  =========  ======
Run     Command                                                    Start      Wall
======  =========================================================  =========  ======
1       ``prove_compact.sh -j 4 mutant21 mutant23 mutant25``       13:03:23   54 s
        ``mutant31``
2       the same, at once after run 1                              13:04:21   44 s
1.0-1   ``prove_compact.sh -r 1.0 -j 4``                           13:05:05   27 s
1.0-2   the same, at once after run 1.0-1                          13:05:32   25 s
3       ``prove_compact.sh -j 3 mutant6 mutant27``                 13:06:02   911 s
N       ``prove_compact.sh -j 1 negative25_lockstep``              13:06:02   955 s
        ``negative25_reduction negative6_merge``
        ``negative27_spacing negative31 negative27_line``
N-1.0   ``prove_compact.sh -r 1.0 -j 3 negative19_reads``          13:22:24   10 s
        ``negative23_lockstep negative23_reduction negative29``
        ``negative7_merge``
======  =========================================================  =========  ======

The lines of runs 1 and 2 are the following.

::

   run 1                                              run 2
   PASS mutant21_reads: proved in 2 s                 PASS mutant21_reads: proved in 3 s
   PASS mutant23: proved in 38 s                      PASS mutant23: proved in 39 s
   PASS mutant25_lockstep: proved in 44 s             PASS mutant25_lockstep: proved in 32 s
   PASS mutant25_reduction: proved in 1 s             PASS mutant25_reduction: proved in 0 s
   PASS mutant31_log: proved in 1 s                   PASS mutant31_log: proved in 0 s
   PASS mutant31_floor: PASS no record is short ...   PASS mutant31_floor: PASS no record is short ...
   6 passed, 0 failed                                 6 passed, 0 failed

After these runs, release 1.0's earlier proof of survivor 21
(``formal/mutants/prove.sh mutant21``, the cfg_bus unit, 900 s limit) was
run twice in a row, each in its own folder given as an absolute path
(``MUTANT_PROOF_DIR``), beside the release run of 3.1. A relative folder
fails at once, since the script changes into it.

::

   PASS mutant21: proved in 268 s
   PASS mutant21: proved in 467 s

The lines of runs 1.0-1 and 1.0-2 are the following.

::

   run 1.0-1                                          run 1.0-2
   PASS mutant19_reads: proved in 1 s                 PASS mutant19_reads: proved in 1 s
   PASS mutant23_lockstep: proved in 25 s             PASS mutant23_lockstep: proved in 22 s
   PASS mutant23_reduction: proved in 0 s             PASS mutant23_reduction: proved in 0 s
   PASS mutant29_log: proved in 1 s                   PASS mutant29_log: proved in 0 s
   PASS mutant29_floor: PASS no record is short ...   PASS mutant29_floor: PASS no record is short ...
   5 passed, 0 failed                                 5 passed, 0 failed

Both floors end with ``at Tcode 2 to 7 (limits -192 to -76, all at or below
-2) in 1 s`` or ``2 s``. The lines of run 3 are the following.

::

   FAIL mutant6_reads: undecided after 900 s
   PASS mutant6_merge: proved in 0 s
   FAIL mutant6_loads: undecided after 900 s
   PASS mutant27_spacing: proved in 2 s
   FAIL mutant27_line: undecided after 900 s
   2 passed, 3 failed

2. Results
==========

The outcome of every survivor is given in the following table. Times are
the solver's wall time in the two runs, or in run 3 for the last attempts.

=====  =====  ============================  ===================================  ===================
3.0    1.0    Proof                         Result                               Time
=====  =====  ============================  ===================================  ===================
21     19     3.0: ``mutant21_reads``       proved equivalent in its unit,       3.0: 2 s, 3 s
              1.0: ``mutant19_reads``,      both releases                        1.0: 1 s, 1 s
              new
23     21     3.0: ``mutant23``             proved equivalent in its unit,       3.0: 38 s, 39 s
              1.0: ``prove.sh mutant21``    both releases                        1.0: 268 s, 467 s
25     23     3.0: ``mutant25_lockstep``,   proved equivalent in its unit,       3.0: 44 s + 1 s,
              ``mutant25_reduction``        both releases, twice in a row        32 s + 0 s
              1.0: ``mutant23_lockstep``,                                        1.0: 25 s + 0 s,
              ``mutant23_reduction``, new                                        22 s + 0 s
31     29     ``mutant31_log``, carried     proved: only Tcodes 2 to 7 change,   3.0: 1 s + 1 s,
              to 1.0 as ``mutant29_log``;   and no record is short there, both   0 s + 2 s
              each release's floor          releases                             1.0: 1 s + 2 s,
                                                                                 0 s + 2 s
6      7      3.0: ``mutant6_reads``,       undecided; 1.0's merge part proved   900 s, 0 s, 900 s
              ``mutant6_merge``,            (0 s), no engine part
              ``mutant6_loads``
27     25     3.0: ``mutant27_spacing``,    undecided; not written for 1.0       2 s, 900 s
              ``mutant27_line``
16     --     none                          not worked, no proof                 --
18     --     none                          not worked, no proof                 --
93     --     none (control)                not worked, no proof                 --
101    --     none (control)                not worked, no proof                 --
--     102    see Mutants slot owed 01      proved equivalent in its unit        8 s, 7 s
=====  =====  ============================  ===================================  ===================

No survivor was reached from the ports, and no counterexample to a
survivor's own property was found in its unit, so no survivor is a gap of
the testbenches by this run. The mutation check of both tops still fails.

3. Cause and outcome
====================

**25, bit 10 of tile 3's flag-valid term.** The earlier proof fed one copy
of the register file and tiles 0 and 3 into both reductions, and its
solver time swung between 147 s and more than 900 s with the machine's
load. The mutated bit differs only in a cycle in which another tile flags
and tile 3 does not. The proof is therefore split in two. The first part
shows on the register file and all four tiles, cut to the cone of their
flag strobes (561 register bits), that the strobes are all 0 or all 1 from
the first clock edge on. The second holds the flags of the design's and the
mutant's reductions to that lockstep and compares them as before. Both
runs ended proved, in 44 s and 32 s, and the lockstep now covers tiles 1
and 2, which the earlier unit tied to tile 0.

**Carried to 1.0.** Every file that each 3.0 proof reads was compared with
``rtl/``. The logarithm's three files are the same text, so
``mutant31_log`` runs unchanged on 1.0 as ``mutant29_log``. The floor reads
the reference model, whose ``__init__.py`` and ``bdm_model.py`` differ, so
1.0's floor uses 1.0's model, as ``prove.sh mutant29`` does. Every other
3.0 proof reads tile or engine files that differ (``bdm_tile.sv``,
``bdm_finish.sv``, ``bdm_record_reader.sv``, ``bdm_register_file.sv``,
``bdm_reduction.sv``, ``bdm_merge.sv``, ``bdm_pixel_engine.sv`` and
others), so 1.0's proofs of survivors 19 and 23 are new proofs of the same
method. For survivor 19, 1.0's merge registers and divider stage load in
every cycle, so the merge use is taken without its valid bit, which is a
stronger claim than 3.0's. Survivor 23's new proof holds bit 10 alone, as
the draw does, where ``prove.sh mutant23`` held all 16 bits.

**6 and 7, the merge's position term.** The merge alone now shows, in 0 s
on both releases, that the two finishing terms differ only after a replay
group has been loaded with no record owed. The remaining claim, that no
such group is loaded, still needs the mask words read back from the queue
macros. Both ``mutant6_reads`` and ``mutant6_loads`` were undecided after
900 s. Undecided, and the engine part was not written for 1.0.

**27 and 25, IDLE's queue-empty term.** The invariant was strengthened
with the replays waiting in the delay line, which equal the queue's issued
and undelivered entries, and with further facts (section 5 of
``formal/mutants/README.rst``). A first try found a counterexample to the
fact that a scan that has ended keeps no unissued entry, in 10 s at step
15: the unit's flag constraint admits a second flag of the same pixel in
the cycle after its first, whose push lands after the scan's end. The
tiles never flag in two cycles in a row, which ``mutant27_spacing`` shows
in 2 s, and the earlier invariant of survivor 27 admitted that sequence as
well. With the spacing assumed, ``mutant27_line`` was undecided after 900
s. A trial with k-induction (SymbiYosys, ``smtbmc`` with Yices, depth 24)
stopped in turn on the pointer order, a settle latency of 0 with a filled
delay line, a push decision after the scan and a reduction with a request
for a slot that is not a new pixel. The first three were added to the
invariant, and the fourth was not resolved. Undecided, and not written for
1.0.

Neither survivor was reached from the ports. Both differences need a state
that the tiles' flag port does not give (a replay group that owes nothing,
or a queue entry left after the scan), so no directed stimulus was built.

4. Checks seen to fail
======================

Each check in the following table was run on a bad input, and each failed
as listed. The negative cases are named proofs of the script, run in runs
N and N-1.0.

==================  ============================================  =================================
Check               Bad input                                     Outcome
==================  ============================================  =================================
lockstep, 3.0       ``negative25_lockstep``: tile 3 takes its     counterexample in 21 s, exit 2
                    frame start from another input
lockstep, 1.0       ``negative23_lockstep``, the same             counterexample in 5 s, exit 2
reduction pair      ``negative25_reduction`` and                  counterexample in 0 s and 1 s
                    ``negative23_reduction``: the term inverted
merge part          ``negative6_merge`` and ``negative7_merge``:  counterexample in 1 s and 0 s
                    the harness without its assumption
flag spacing        ``negative27_spacing``: a pixel control that  counterexample in 13 s, exit 2
                    flags at every result
window reads, 1.0   ``negative19_reads``: the read one cycle      counterexample in 9 s, exit 2
                    before the use
window uses, 1.0    ``mutant19_reads``'s harness asserting that   counterexample at step 23 and
                    the merge use, or the reader use, never       at step 48
                    occurs
logarithm miter     ``negative31`` and ``negative29``: value[5]   counterexample in 0 s
                    held at 1
idle invariant      ``negative27_line``: revisits counted         undecided after 900 s with PDR;
                    instead of replays                            counterexample at step 13 in 2 s
                                                                  with a bounded check (depth 20)
release and draw    ``-r 1.0`` with the 3.0 draw; ``-r 2.0``;     ``mutant 19 is not a survivor``,
                    ``-r 1.0 mutant25``                           ``no release 2.0``, ``no proof
                                                                  named mutant25``, exit 1
==================  ============================================  =================================

The window uses and the bounded check of ``negative27_line`` were run by
hand on scratch copies of the harness and of the model. A first
``mutant27_line`` read the delay line's kinds in the wrong order, and its
counterexample came in 360 s.

::

   FAIL negative25_lockstep (exit 2, 21 s): ... Assert failed in flag_lockstep_harness ... DONE (FAIL, rc=2)
   FAIL negative25_reduction (exit 2, 0 s): ... Assert failed in reduction_pair_harness ... DONE (FAIL, rc=2)
   FAIL negative6_merge (exit 2, 1 s): ... Assert failed in merge_owed_harness ... DONE (FAIL, rc=2)
   FAIL negative27_spacing (exit 2, 13 s): ... Assert failed in flag_spacing_harness ... DONE (FAIL, rc=2)
   FAIL negative31 (exit 2, 0 s): ... Assert failed in harness ... DONE (FAIL, rc=2)
   FAIL negative27_line: undecided after 900 s
   0 passed, 6 failed

5. Not checked
==============

Survivors 6 and 27 of 3.0 and 7 and 25 of 1.0 are undecided, which fails,
and no testbench case was added for them. Their reasons are from the RTL
and have no proof. ``mutant27_line``'s negative case was not seen to fail
within the limit of its own proof, only under a bounded check. Survivors
16, 18, 93 and 101 of 3.0 were not worked, and 102 of 1.0 has its own
record (Mutants slot owed 01). The floors do
not read the draw, so they pass whatever ``mutants.csv`` is given. The
proofs cover their units under the constraints of
``formal/mutants/README.rst``, not the whole top. The flags' slot and kind
constraints are assumed from the tile's flag port, and the uses of the
window word in survivors 19 and 21 are read from the RTL. Reading the
clock gates as enables assumes inputs that change only at rising edges of
``clk``, and ``test_mode`` is 0 in every unit. ``prove.sh`` and 3.0's
default list were not run in full, the sign-off's full runs were not
repeated, and the design, the draws and the testbenches are unchanged.
