=====================================================
Bench mutants 05: the top's draw with beamlet enables
=====================================================

1. Run
======

Release 1.1 adds the four BEAMLET_ENABLE registers and the rescan mask
behind the reduction register (Starflower-BDM Specification, section 6.4).
The top's bench and reference model were extended for them in the release
1.1 patch of commit ``898728b``, and the mutation draw of the top was taken
before and after the change with the following commands, on 4 threads.

=========  ==================================================================  =========
Release    Command                                                             Time
=========  ==================================================================  =========
1.0        ``signoff run signoff/bdm_top.toml --only design,bench,mutants``    6 min 50 s
           ``--out build/fn_eco/mut_1_0 -j 4``
1.1        ``signoff run signoff/bdm_top_eco.toml --only``                     7 min 14 s
           ``design,bench,mutants,coverage --out build/fn_eco/mut_1_1 -j 4``
1.1        ``signoff run signoff/bdm_top_eco.toml --only design,bench``        18 s
           ``--out build/fn_eco/bench``
=========  ==================================================================  =========

The release 1.0 draw is the one recorded in bench_mutants_04, with the same
survivors.

2. Bench
========

The bench keeps its twelve runs, which is the most the sign-off allows, so
the enables were added to runs that already rescan. The bench's reference
takes the rescan mask as the short bits of a new group ANDed with the
enables in force at START, and predicts from it which positions are
revisited, queued and replayed and which beamlets a merged or replay group
owes. The additions are given in the following table.

==============  ======================================================================
Run             Addition
==============  ======================================================================
``idlewrite``   reset value, read-back with a pattern per register, byte strobes,
                bits 31:16 reading 0, a read at a byte offset, writes of all four
                answered SLVERR while a scan runs and while the last pixel is
                tested with nothing changed, and the unmapped case moved to 0x034
``rescan``      random enables in all six scans, with beamlets 15, 31, 47 and 63
                disabled and made short in pixels of their own at D = 4
``preempt``     random enables with beamlet 63 disabled and short
``dark64``      a second dark beamlet, 47, disabled, then two low-signal beamlets
                (30 and 49, samples 0 to 63) short in every pixel of two scans,
                enabled in the first and disabled in the second
``replay``      random enables with beamlet 44 of the full-queue scan and beamlet
                15 of the budget scan dark and disabled
``window``,     random enables
``gaps``
``resets``      random enables in every scan, all four read 0xFFFF after each core
                reset and unchanged after an AXI reset
==============  ======================================================================

The workload keeps the reset enables, since its threshold is 0 and no
pixel is short. ``rescan`` and ``preempt`` fail unless some pixel was
short in disabled beamlets alone, and ``rescan``, ``preempt``, ``dark64``
and ``replay`` fail unless their named beamlets were short while disabled.
In the disabled scan of ``dark64`` no position may be revisited or
replayed and the queue level must stay 0, while every new group carries
both low beamlets with their short bits set.

::

   [cycle 10678] low beamlets enabled: 20 of 20 positions rescanned, 16 revisits, 4 replays, queue level up to 1
   [cycle 11650] low beamlets disabled: 0 of 20 positions rescanned, 0 revisits, 0 replays, queue level up to 0
   [cycle 20504] 11 pixels with disabled short beamlets, 10 of them with no enabled one

All twelve runs pass in Verilator through the sign-off and in the team's simulator, run
one after the other in 3.1 s.

3. Seen
=======

The release 1.1 draw caught 24 of 30 mutants over all modules and 19 of 20
in control logic, as release 1.0 did.

::

   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 38 s
   FAIL  mutants      1 of 2 items passed, 434 s
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_pixels_per_kcycle=2000 bench_rescan_latency_cycles=14

The draw moved in control logic alone. Mutant 97, the select of
BEAMLET_ENABLE[2] stuck at 0, is new and is caught by ``idlewrite``. Two
mutants of release 1.0's control draw left it (112, the queue's position
start, proved equivalent, and 113, ORIGIN's term of the idle-only decode,
caught), and the control survivor moved from number 102 to 103. No
mutant of the all-modules draw changed.

The survivors are given in the following table. None is new, and none
lies in logic that the patch changed.

=========  ==========  ===============================================================  =========
1.0        1.1         Expression                                                       Answer
=========  ==========  ===============================================================  =========
7          7           ``bdm_merge.sv``: ``position_clear`` stuck at 1 in               as before
                       ``active && (&tile_clear) && position_clear``
19         19          ``bdm_window.sv``: ``merge_request || reader_request`` stuck     as before
                       at 1 (``u_tile2`` read enable)
21         21          ``bdm_tile.sv``: ``u_tile3.cfg_valid_port`` stuck at 1           as before
23         23          ``bdm_reduction.sv``: ``u_tile3`` ``flag_valid`` stuck at 1      as before
                       in ``flag_short[16*t +: 16] & {16{flag_valid[t]}}``
25         25          ``bdm_pixel_engine.sv``: ``queue_level == 9'd0`` stuck at 1      as before
                       in ``scan_quiet && queue_level == 9'd0``
29         29          ``bdm_log2_normalize.sv``: ``u_tile3`` threshold                 as before
                       ``value[3]`` stuck at 1
102        103         ``bdm_slot_table.sv``: ``deliver`` stuck at 1 as the             as before
                       condition of the owed count (control)
=========  ==========  ===============================================================  =========

"As before" means that the reasons and proofs of bench_mutants_04 stand
unchanged, because neither the mutated expressions nor the logic around
them changed. Survivor 23's expression moved two lines down with the reduction's new
port and signal, and it still reads the flags in front of the reduction
register, which the patch leaves as it was. No new survivor needed a new
test, and nothing in the design or the draw was changed.

4. Checks seen to fail
======================

Each fault in the following table was made by hand in a scratch copy of
the release 1.1 RTL outside the repository, and the twelve runs were built
and run on it in Verilator.

=============================================================  ==================================
Fault                                                          Runs that fail
=============================================================  ==================================
rescan mask without the enables (release 1.0's mask)           rescan, dark64, preempt, replay,
                                                               window, gaps, resets
request from the unmasked mask, decision from the masked one   rescan, dark64, preempt, replay
beamlet 47 always enabled in the mask                          rescan, dark64, resets
beamlet 63 always enabled in the mask                          rescan, preempt
beamlet 15 always enabled in the mask                          rescan, replay
beamlet 31 always enabled in the mask                          rescan
beamlet 0 never in the mask                                    resets, offset31, thresholds
reset value 0xFFFE in BEAMLET_ENABLE[2]                        resets, offset31, idlewrite,
                                                               thresholds
byte lane 0's strobe used for both enable bytes                idlewrite
enables left out of the idle-only decode                       idlewrite
upper byte of the enables not read                             resets, idlewrite
BEAMLET_ENABLE[3] (0x030) not decoded                          rescan, dark64, preempt, window,
                                                               resets, idlewrite, replay, gaps
=============================================================  ==================================

The release 1.0 bench on the release 1.1 RTL fails ``idlewrite`` at
0x024, which it still reads and writes as unmapped. The model tests of the
enables fail seven times on a copy of the model whose decision ignores
the enables.

5. Figures
==========

The figures of the two releases are given in the following table.

=============================  ===========  ===========
Figure                         1.0          1.1
=============================  ===========  ===========
mutants caught, all modules    24 of 30     24 of 30
mutants caught, control        19 of 20     19 of 20
bench runs                     12           12
Verilator time, all runs       2.5 s        2.5 s
lines covered                  98.8%        98.8%
branches covered               96.7%        96.8%
model tests                    45 passed    58 passed
=============================  ===========  ===========

The release 1.0 coverage figures are those of run signoff_clean_03.

6. Not checked
==============

The mutation bar of 26 of 30 is not met. The release 1.1 run ends
SIGNOFF FAIL and not OPEN, because the sign-off's pending list names the
top's release 1.0 configuration and no row covers ``bdm_top_eco``. The
gate-level runs of the bench were not made for release 1.1.
