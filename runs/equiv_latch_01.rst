==============================================================
Equivalence latch 01: release 3.0 latch array units against 2.1
==============================================================

1. Run
======

The three units that the area patch turns into latch arrays
(``bdm_accumulator``, ``bdm_record_reader``, ``bdm_finish``) had been
checked only by the differential simulation, because the unit equivalence
check pairs registers and the latch words have none. This run proves each
3.0 unit equal to its 2.1 unit at its ports at every rising clock edge,
from reset, with the miters of ``formal/latch_units`` (design in its
README). ``test_mode`` is held at 0, the functional mode.

The run used commit ``f3dd1af`` with the build copies ``build/lp/src`` and
``build/compact/src`` as they stood, at the real sizes (``BEAMLETS`` = 16).
The tools were Yosys 0.69 (``read_slang``), SymbiYosys 0.68, Yices 2.7.0
and ABC 1.01. Two proofs ran side by side (``-j 2``, at most four solver
threads) beside other runs, at a load of about 5. The commands were:

::

  formal/latch_units/prove.sh -j 2
  formal/latch_units/prove.sh -j 2 --negative

2. Results
==========

The proofs and covers of the first command are given in the following
table. The times are wall times of each solver run. The whole command took
47 s and exited with 0.

==========================  ==========================  ========  ======
Check                       Method                      Result    Time
==========================  ==========================  ========  ======
``finish``                  k-induction, depth 8        proved    3 s
``finish_reach``            cover, ``complete_valid``   reached   6 s
``accumulator``             k-induction, depth 8        proved    4 s
``accumulator_reach``       cover, held sample and S    reached   6 s
``record_reader``           k-induction, depth 8        proved    16 s
``record_reader_reach``     cover, ``rec_valid``        reached   20 s
``slot_spacing``            PDR                         proved    1 s
``reader_grant``            PDR                         proved    0 s
==========================  ==========================  ========  ======

The script closed with these lines::

  PASS record_reader: proved in 16 s
  PASS record_reader_reach: reached every cover in 20 s
  PASS slot_spacing: proved in 1 s
  PASS reader_grant: proved in 0 s
  8 passed, 0 failed

Each miter log ends with
``summary: successful proof by k-induction`` and ``DONE (PASS, rc=0)``.
The covers were reached at step 18 (finish), step 10 (accumulator) and
step 36 (record reader).
The harness of the finish unit pairs 32 registers and 8 latch words, the
accumulator's 10 registers and 8 packed beamlet words, and the record
reader's 15 registers, 16 output entries and 16 pixel entries. No register
was left without a partner.

The accumulator proof assumes that a beamlet is not read under tags 1 and
FETCH in the cycle in which it is written, which ``slot_spacing`` proves on
``bdm_pixel_control``. The record reader assumes that the window grants
only a request, which ``reader_grant`` proves on ``bdm_window``, and that
fewer than 16 pixels wait when one completes, which is not proved here
(section 4).

3. Negative cases
=================

The second command ran two miters that compare the ports alone and must
fail. It took 5 s and exited with 1::

  FAIL finish_negative (exit 2, 3 s): ... Assert failed in finish_negative_miter:
    miter.v:294.7-294.57 ... step 6 DONE (FAIL, rc=2)
  FAIL accumulator_negative (exit 2, 4 s): ... Assert failed in
    accumulator_negative_miter: miter.v:187.7-187.53 ... step 8 DONE (FAIL, rc=2)
  0 passed, 2 failed

With ``bdm_latch_gate`` on the true clock, the finish unit's
``merge_address`` differs at step 6, the sample point after the third
rising edge and the first cycle out of reset (2.1 ``0x08``, 3.0 ``0x0e``),
because the word takes the data of the high phase after its write cycle.
Without the slot assumption, the accumulator's ``held_sample`` shows the
word being written at step 8 (3.0 ``0x400`` against 2.1 ``0x000``).

A third negative case, ``record_reader_negative``, drops the bound on
waiting pixels. Its counterexample must first fill the pixel FIFO with 16
completions, about 22 cycles with the reset and the first load. Run as
``LATCH_PROOF_LIMIT=900 prove.sh --negative record_reader_negative``, its
base case reached step 34 of 48 in 900 s without a result (exit 1,
undecided). A bounded search with ABC (``bmc3``, 60 steps) on an earlier
form of the model found none in 600 s. It stays runnable by name and is
not in the negative set. That the bound is needed is shown by the unit's
text only: with 16 pixels waiting, a completion writes the head entry that
a load reads in the same cycle.

4. Cause and fix
================

The first form of the miter compared only the ports and left the
invariant to PDR. It did not converge, and neither did ABC's register
correspondence followed by PDR. The harness now asserts the correspondence
of every register pair and of every latch word in the high phase, which
makes the miter inductive at a depth of 8 steps. The effect on the finish
unit is given in the following table.

============================================  ===========================
Miter of ``bdm_finish``                       Result
============================================  ===========================
ports only, ``abc pdr``                       undecided after 1,800 s,
                                              frame 51
ports only, ABC ``scorr`` then ``pdr``        undecided after 600 s,
                                              1,582 of 2,385 registers
                                              left after ``scorr``
ports and correspondence, k-induction         proved in 3 s
============================================  ===========================

5. Not checked
==============

* The bound of at most 15 waiting pixels when one completes rests on slot
  ownership at the top (Starflower-BDM Specification, section 6.3) and is
  assumed in the record reader proof.
* Test mode and scan were not checked. ``test_mode`` is 0 in every proof.
* Timing inside the half cycle (enable setup to the write gate, borrowing,
  hold at the closing edge) is left to static timing.
* The cells are the behavioural models of ``formal/latch_units/cells.sv``;
  glitches, X states and the reset's release inside a cycle are outside
  them.
* The link between each lemma and the unit input it supports is the
  direct connection in ``bdm_tile``, read from the RTL, not proved.
