===========================================================
Patience 01: the mutation check with more time, 1.0 and 3.0
===========================================================

1. Run
======

The tops of releases 1.0 and 3.0 fail the sign-off on their mutation
score alone. The command counts a mutant that its own proof leaves
undecided after about a minute as a survivor, and its configuration key
``patience = N`` multiplies every tool's time-out. Both tops were given
``patience = 5`` (commit ``f750966``) and run with
``--only design,bench,mutants`` on 4 threads each, side by side, each in
its own folder. Release 1.0 was also run from a copy of its configuration
without the key, so that the two runs differ in it alone. The draws, the
designs, the benches and every ``[[inserted]]`` table are those of the
releases. The command was signoff 1.6d.

=======================  =================================================  ==============
Folder                   Command                                            Mutants check
=======================  =================================================  ==============
``trial_p5_top``         ``signoff run signoff/bdm_top.toml``               470 s
                         ``--only design,bench,mutants -j 4``
``trial_p1_top``         the same, on a copy without ``patience``           472 s
``trial_p5_compact``     ``signoff run signoff/bdm_top_compact.toml``       1,470 s
                         ``--only design,bench,mutants -j 4``
=======================  =================================================  ==============

2. Result
=========

Patience does not reach the mutant proofs. Each survivor's proof is run
under the same CPU limit with and without the key, and the set-aside
analysis keeps its limit too. The limits, counted over the ``.cmd`` files
of each folder's ``mutants/proofs``, are given in the following table.

==========================================  ============  ===========  ================
Proof                                       1.0, default  1.0, five    3.0, five (3.0
                                                                       release run)
==========================================  ============  ===========  ================
equivalence proof (``dprove``)              20 s CPU      20 s CPU     20 s (20 s)
set-aside analysis (``pdr``)                43 s CPU      43 s CPU     34 s (34 s)
==========================================  ============  ===========  ================

::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof7.blif; strash; miter proof.aig; ...; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=43 --core=0 yosys-abc -c 'read_blif spread19.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

Every survivor's proof log is empty: the solver is stopped at its limit
before it prints. The verdicts of every mutant are the same in all three
runs as in the release runs, in the following table.

=======  ===========  ====================================================  ==============
Top      Caught       Survivors                                             Control
=======  ===========  ====================================================  ==============
1.0      24 of 30     7, 19, 21, 23, 25, 29; 16 proved and 22 set aside     19 of 20 (102)
                      and redrawn, as without the key
3.0      22 of 30     6, 16, 18, 21, 23, 25, 27, 31; 11 and 24 set aside    18 of 20 (93,
                      and redrawn                                           101)
=======  ===========  ====================================================  ==============

Each survivor's outcome with the key is given in the following table.
The equivalence proof of every survivor was stopped at its 20 s of CPU
with no line printed. The set-aside analysis either found a change beyond
a RAM's idle pins, in the frame and time given, or was stopped at its
limit, after the last time it printed. Every survivor stays a survivor.

========  ========  ===========================================  ==========
Top       Survivor  Set-aside analysis                           Verdict
========  ========  ===========================================  ==========
1.0       7         stopped, last report at 25.5 s               survived
1.0       19        asserted in frame 8, 0.14 s                  survived
1.0       21        stopped, last report at 37.7 s               survived
1.0       23        stopped, last report at 28.1 s               survived
1.0       25        stopped, last report at 28.6 s               survived
1.0       29        stopped, last report at 34.2 s               survived
1.0       102       stopped, last report at 24.7 s               survived
3.0       6         stopped, last report at 27.5 s               survived
3.0       16        asserted in frame 0, 0.01 s                  survived
3.0       18        asserted in frame 4, 10.7 s                  survived
3.0       21        asserted in frame 12, 0.11 s                 survived
3.0       23        asserted in frame 9, 0.68 s                  survived
3.0       25        stopped, last report at 19.1 s               survived
3.0       27        stopped, last report at 20.2 s               survived
3.0       31        stopped, last report at 23.4 s               survived
3.0       93        asserted in frame 33, 4.97 s                 survived
3.0       101       stopped, last report at 29.9 s               survived
========  ========  ===========================================  ==========

Since the key moves no limit of the mutation check, it was not raised
again for any survivor, and it was not applied to the tops of 1.1, 1.2,
2.0 and 2.1, which keep their records. It stays in the configurations of
1.0 and 3.0, whose whole runs of release 3.1 use it. The project's own
proofs of the survivors are in mutants_top_01 and mutants_slot_owed_01.

3. Not checked
==============

The command's proof was not given more time by any other means. Whether a
longer proof would decide a survivor is not known from these runs. The
time-outs of the other checks were not compared with and without the key.
