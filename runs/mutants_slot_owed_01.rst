=========================================================
Mutants slot owed 01: proof of release 1.0's survivor 102
=========================================================

1. Run
======

The mutation check of release 1.0 (level ``bdm_top``) left control
survivor 102, in which the slot table's owed count is written in every
cycle rather than only at delivery. The draw's netlist selects the next
value of ``owed`` with ``deliver`` ORed with the mutant's select, and the
write decode takes the slot count alone, so the mutant writes
``owed[slot_count]`` with ``deliver_owed`` in every cycle and leaves the
kind, source and position of a slot as they were. The survivor was given a
proof on a unit of real RTL by ``formal/mutants/slot_owed/prove.sh``, which
builds every proof under ``build/mutants_slot_owed/``. No testbench was
built for it, and no stimulus from the ports was tried.

The unit (``formal/mutants/slot_owed/slot_owed.sv``) joins the scan
generator, with its delay line and slot table, to the merge, as the pixel
engine does. The register outputs, the reduction, the rescan queue, the
tiles' record ports and the output skid's ready are free inputs, which
admits every sequence the rest of the engine can give and more. The engine
has no clock gate and no macro, so neither model is needed. The harness
drives the core reset from a register, as in the other proofs, and holds it
low for the first four clock edges.

The sources were ``rtl/`` at commit ``825e42c``, clean in the working tree.
The unit's files last changed in ``43fa54e``, before the draw was made. The
tools were Yosys 0.69+post with ``read_slang``, SymbiYosys 0.68 with Yices
2.7.0 (``smtbmc``, k-induction) and ABC 1.01 (``pdr``), with a limit of
900 s for each proof and at most three solver processes at a time.

2. Cause and outcome
====================

The mutant's extra writes go to the slot that the next delivery will take.
The merge reads an owed count only when it loads a group (``load``), and
only for the slot at the head of its descriptor FIFO. The FIFO holds the
slots just before the slot count, so the slot count is in it only when it
holds 16 entries. It never does, because a sixteenth entry would need a
delivery into the slot of the merge's current group, which is busy. An
abort steps the slot count back onto the newest slot, but the same edge
removes that slot's group from the FIFO, or ends the current group when
the FIFO is empty. Every slot that the mutant overwrites is therefore
delivered again, with the same value in both designs, before the merge can
load it.

The harness keeps the mutant's owed counts beside the design, written as
the draw's netlist writes them, and asserts that at every load the
mutant's count for the loaded slot equals the design's. The check alone was
undecided by PDR, so it is proved together with the lemmas of the
following table, all asserted as one property and proved by k-induction
with a depth of 10.

===============  ==============================================================
Lemma            Statement
===============  ==============================================================
owed at load     at every load the mutant's owed count of the loaded slot
                 equals the design's
FIFO count       the descriptor count is at most 15, and the write pointer is
                 the read pointer plus the count
FIFO order       the entry at position p of the FIFO holds slot
                 ``slot_count - count + p``
FIFO slots       every slot in the FIFO is busy, is not the slot of the group
                 completed in this cycle, and has the same owed count in both
current group    while the merge is active, its slot is busy, is not the
                 completed slot and is ``slot_count - count - 1``
===============  ==============================================================

The owed count is read only through ``group_owed``, and the merge takes
``group_owed`` only in its load branch. If the two counts agree at every
load, the design and the mutant take the same steps from reset, so their
ports agree. This last step is read from the RTL, not proved.

3. Results
==========

The record runs are the two runs of the default proof, one after the
other, with the same script and limit. Their lines are the following.

::

   PASS mutant102_induction: proved in 8 s
   1 passed, 0 failed
   PASS mutant102_induction: proved in 7 s
   1 passed, 0 failed

The outcome of every proof is given in the following table. The PDR runs
were trials with earlier versions of the script and harness, whose check
and lemmas were the ones given here, and they are kept by name in the
script.

=======================  ===================  ===============================  ===========
Proof                    Engine               Result                           Time
=======================  ===================  ===============================  ===========
``mutant102_induction``  ``smtbmc yices``,    proved equivalent in its unit,   8 s, 7 s
                         depth 10             twice
``mutant102``            ``abc pdr``          check alone, undecided           900 s
``mutant102_lemmas``     ``abc pdr``          lemmas as five assertions,       900 s
                                              undecided (3 outputs timed out)
``mutant102_lemmas``     ``abc pdr``          lemmas as one assertion,         900 s
                                              undecided at frame 19
=======================  ===================  ===============================  ===========

A k-induction trial on the five-assertion model, whose lemmas indexed the
arrays by variable shifts, did not finish its first induction step within
600 s. The lemmas now index every array by a constant, and the step takes
about 6 s.

4. Checks seen to fail
======================

Each check in the following table was run on a bad input with the final
script, and each failed as listed.

========================  ==================================================  ====================================
Proof                     Bad input                                           Outcome
========================  ==================================================  ====================================
``negative_induction``    lemmas, with the mutant's write moved to the        counterexample in the base case,
                          newest delivered slot                               2 s, exit 2
``negative_count``        lemmas, with the descriptor count limited to 1      counterexample in 11 s, exit 2
``negative_newest``       check alone, with the mutant's write moved to the   counterexample in 3 s, exit 2
                          newest delivered slot
``negative_always``       check alone, asserted in every cycle instead of     counterexample in 10 s, exit 2
                          only at a load
line check                a copy of the tree with line 140 of the slot        ``lines 140 and 143 are not the
                          table changed to ``end else begin``                 owed write of the draw``, exit 1
tools                     ``PATH`` without Yosys                              ``yosys not found``, exit 1
========================  ==================================================  ====================================

``negative_always`` shows that the mutant's counts do differ from the
design's in reachable states, so the check at a load is not met by chance.

::

   FAIL negative_induction (exit 2, 2 s): ... engine_0.basecase: ## 0:00:00 Assert failed in slot_owed_lemmas ... DONE (FAIL, rc=2)
   FAIL negative_count (exit 2, 11 s): ... Assert failed in slot_owed_lemmas ... DONE (FAIL, rc=2)
   FAIL negative_newest (exit 2, 3 s): ... Assert failed in slot_owed_harness ... DONE (FAIL, rc=2)
   FAIL negative_always (exit 2, 10 s): ... Assert failed in slot_owed_harness ... DONE (FAIL, rc=2)

5. Not checked
==============

The proof covers the unit with free inputs, not the whole top. That the
owed count reaches the ports only through the merge's load, and that the
mutant's write is the one the harness models, were read from the RTL and
from the draw's netlist, not proved. The proof was made by k-induction
with Yices, not by ABC's PDR as the other survivors' proofs were, and PDR
did not end on this survivor within the limit. No stimulus from the ports
was tried and no testbench case was added, since the mutant is equivalent
in its unit. The sign-off's mutation check was not run again, so
survivor 102 still counts as a survivor in the draw until the check takes
this proof, and the proof is not yet run by any other script. The draw,
the design and the testbenches are unchanged.
