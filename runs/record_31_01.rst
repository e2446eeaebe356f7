================================================
Record 31 01: whole runs of the 1.0 and 3.0 tops
================================================

1. Run
======

Release 3.1 changes the configurations of two levels, ``bdm_top`` (the
1.0 top) and ``bdm_top_compact`` (the 3.0 top), by ``patience = 5``
alone (patience_01). Both went through a whole ``signoff run --record``
on 4 threads at commit ``d0f6716``, side by side, in the main working
copy. The 1.0 top's levels check read a whole run of ``bdm_tile`` on the
same GDS and RTL, made just before it (SIGNOFF PASS, 30 passed). The 1.0
layouts were rebuilt for these runs and ``make check-start`` held both
DEFs to the release 1.0 sha256. The 3.0 layouts were those of the 3.0
release, whose DEFs ``make check-compact`` holds to ``0cb1fe15...`` and
``b01d00ce...``, and the 3.0 tile's whole run of that build stood for
its levels check. The testbenches did not change.

2. Verdict
==========

The verdicts are given in the following table.

==================  ============  =============================================  ========
Level               Verdict       Open                                           Time
==================  ============  =============================================  ========
bdm_top (1.0)       SIGNOFF OPEN  mutation score 24 of 30 (26 needed), 19 of 20  18 min
                                  in control; 29 checks passed
bdm_top_compact     SIGNOFF OPEN  mutation score 22 of 30 (26 needed), 18 of 20  39 min
(3.0)                             in control; 29 checks passed, goals 5 of 5
==================  ============  =============================================  ========

::

   OPEN  mutants      1 of 2 items passed, 1098 s
   SIGNOFF OPEN bdm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 2309 s
   SIGNOFF OPEN bdm_top_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, and the file did
not change: 14 figures of the 1.0 top and 15 of the 3.0 top equal the
rows of the earlier records. The draws and every mutant's verdict are
those of patience_01 and of the release runs. The main figures are given
in the following table.

==========================  ================  ================
Figure                      bdm_top (1.0)     bdm_top_compact
==========================  ================  ================
setup slack, slow           +0.970 ns         +0.527 ns
hold slack, fast            +0.061 ns         +0.084 ns
power with four tiles       208.80 mW         175.63 mW
own power                                     16.18 mW
static IR drop              0.070%            0.066%
lines / branches covered    98.8% / 96.7%     99.2% / 97.5%
mutants, all / control      80% / 95%         73.3% / 90%
==========================  ================  ================

3. Not checked
==============

The tops of 1.1, 1.2, 2.0 and 2.1 were not run again, since their
configurations and benches did not change and the key moves no limit of
the mutation check.
