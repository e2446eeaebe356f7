==================================================
Bench mutants 06: the top's draw with START clears
==================================================

1. Run
======

From release 1.2 an accepted START clears both lanes of QUEUE_DROPS, so
each scan's count starts at 0 (Starflower-BDM Interface Specification,
section 4.2). The register file takes the start pulse into both lane
clears, so the count is cleared at the edge that ends the core cycle after
the one in which START is performed. The top's bench, its reference and the
reference model were extended for it in the release 1.2 patch
(``eco/drops_clear.patch``). The figures come from the working tree on top
of commit ``b5eefbc``, whose patch was then committed unchanged as
``9e06eae``.

The commands are given in the following table. The draws ran one after the
other on 4 threads.

=========  ========================================================================  ==========
Release    Command                                                                   Time
=========  ========================================================================  ==========
1.1        ``signoff run signoff/bdm_top_eco.toml --only``                           7 min 36 s
           ``design,bench,mutants,coverage --out build/hb12/mut_1_1 -j 4``
1.2        ``signoff run signoff/bdm_top_eco2.toml --only``                          7 min 19 s
           ``design,bench,mutants,coverage --out build/hb12/mut_1_2 -j 4``
1.2        ``signoff run signoff/bdm_top_eco2.toml --only design,bench``             21 s
           ``--out build/hb12/bench``
1.2        ``PYTHONPATH=. python3 -m pytest -q -c /dev/null -p no:cacheprovider``    1.8 s
           ``tests/test_model.py``, in ``build/eco2/src``
=========  ========================================================================  ==========

2. Bench
========

The bench keeps its twelve runs, which is the most the sign-off allows.
Before this change every scan began with a write that cleared QUEUE_DROPS.
That write now carries no strobes and clears nothing, so the START alone
clears the count, while every run keeps its sequence of AXI accesses and
its timing. The eleven runs that drop no request print the same cycles as
with the release 1.1 bench. A drop counter in the bench's reference
package follows accepted STARTs, write clears by lane and the drops of each
scan, and every read of QUEUE_DROPS is compared with it.

The count-dependent cases went into ``replay``, the only run that fills
the queue. ``idlewrite`` keeps its refused STARTs, its START with STOP and
its QUEUE_DROPS write, which all meet a count of 0. The additions are given
in the following table.

==============  ======================================================================
Run             Addition
==============  ======================================================================
``replay``      first full queue widened from 300 to 560 positions, so that its 276
                drops (0x0114) fill both byte lanes
``replay``      a START refused for the raster, a START with STOP, a COMMAND write
                without WSTRB[0] and a QUEUE_DROPS write with WSTRB[3:2] alone each
                leave 0x0114
``replay``      a second full queue of 600 positions, started with no clearing write,
                reads 0 at the first read after START and 309 at its end
``replay``      a START refused while scanning, once at least 16 drops are counted,
                must not lower the count
``replay``      after the second scan, WSTRB[1] alone clears bits 15:8 and leaves
                0x0035, and WSTRB[0] alone then clears the rest
all runs        QUEUE_DROPS at the end of every scan against the reference, and at
                the first read after a START that follows a non-zero count
==============  ======================================================================

The following lines are from the ``replay`` run of the 1.2 bench.

::

   [cycle 26568] scan 1 done: 560 new groups, 0 revisits, 256 replays left, 276 drops
   [cycle 26608] QUEUE_DROPS 0x0114 after a START refused for the raster
   [cycle 26634] QUEUE_DROPS 0x0114 after START with STOP
   [cycle 26674] QUEUE_DROPS 0x0114 after writes without WSTRB[0]
   [cycle 26872] QUEUE_DROPS 0x0000 at the first read after START, 0x0114 before it
   [cycle 36272] QUEUE_DROPS 20, then 21 after a START refused while scanning
   [cycle 54410] scan 2 done: 600 new groups, 0 revisits, 257 replays left, 309 drops
   [cycle 54440] QUEUE_DROPS 0x0035 after a write with WSTRB[1] alone
   [cycle 54466] QUEUE_DROPS 0x0000 after a write with WSTRB[0] alone

All twelve runs pass in Verilator through the sign-off, in 3.1 s of
simulation (2.96 s with the release 1.1 bench on the same RTL). ``replay``
went from 0.41 s to 1.09 s. The team's simulator passes all twelve, run one
after the other in 3.3 s, and prints the same lines.

3. Seen
=======

Both draws caught 24 of 30 mutants over all modules and 19 of 20 in
control logic. The two draws hold the same 55 mutants with the same
verdicts, and only two lines of the register file moved (mutants 99 and
110, both caught). No mutant was drawn in the changed logic, that is the
lane clears or the drop counter, so the draw does not measure the new
checks. The faults of section 4 stand in for it.

::

   1.1  OPEN  mutants      1 of 2 items passed, 455 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   1.2  FAIL  mutants      1 of 2 items passed, 439 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are given in the following table. None is new, so no test
was added for a survivor, and nothing in the design or the draw was
changed.

=========  ==========  ===============================================================
1.1        1.2         Expression
=========  ==========  ===============================================================
7          7           ``bdm_merge.sv:209``: ``position_clear`` stuck at 1 in
                       ``active && (&tile_clear) && position_clear``
19         19          ``bdm_window.sv:36``: ``merge_request || reader_request`` stuck
                       at 1 (``u_tile2`` read enable)
21         21          ``bdm_tile.sv:84``: ``u_tile3.cfg_valid_port`` stuck at 1
23         23          ``bdm_reduction.sv:29``: ``u_tile3`` ``flag_valid`` stuck at 1
                       in ``flag_short[16*t +: 16] & {16{flag_valid[t]}}``
25         25          ``bdm_pixel_engine.sv:215``: ``queue_level == 9'd0`` stuck at 1
                       in ``scan_quiet && queue_level == 9'd0``
29         29          ``bdm_log2_normalize.sv:25``: ``u_tile3`` threshold
                       ``value[3]`` stuck at 1
103        103         ``bdm_slot_table.sv:140``: ``deliver`` stuck at 1 as the
                       condition of the owed count (control)
=========  ==========  ===============================================================

The reasons recorded in bench_mutants_04 and bench_mutants_05 stand,
because none of these expressions or the logic around them changed.

4. Checks seen to fail
======================

Each fault in the following table was made in a scratch copy of the
release 1.2 register file under ``build/hb12/``, and the twelve runs were
built and run on it through the sign-off with a copy of the design file
that names it. In every case ``replay`` fails and the other eleven runs
pass.

==========================================  ====================================================
Fault                                       First message of ``replay``
==========================================  ====================================================
release 1.1 register file (no START clear)  QUEUE_DROPS reads 0x0114 at the first read after
                                            START, 0x0114 before it, expected 0x0000
every START write clears, refused or not    QUEUE_DROPS reads 0x0000 after a START refused for
                                            the raster, expected 0x0114
START with STOP clears                      QUEUE_DROPS reads 0x0000 after START with STOP,
                                            expected 0x0114
START refused for the raster clears         QUEUE_DROPS reads 0x0000 after a START refused for
                                            the raster, expected 0x0114
START refused while scanning clears         QUEUE_DROPS fell from 20 to 1 over a START refused
                                            while scanning
START clears bits 7:0 alone                 QUEUE_DROPS reads 0x0100 at the first read after
                                            START, 0x0114 before it, expected 0x0000
START clears bits 15:8 alone                QUEUE_DROPS reads 0x0014 at the first read after
                                            START, 0x0114 before it, expected 0x0000
WSTRB[0] and WSTRB[1] swapped in the clear  QUEUE_DROPS reads 0x0100 after a write with
                                            WSTRB[1] alone, expected 0x0035
==========================================  ====================================================

On the release 1.1 register file ``replay`` ends with three errors, the
other two being the second scan's count (585 for the expected 309, the two
scans added) and the lane clear (0x0049 for 0x0035). The team's simulator
gives the same three errors. The model tests fail twice on a copy of the
model whose START clears nothing, and six times on a copy that clears on
any START bit and loses a drop in the cycle of a write clear.

5. Figures
==========

The figures of the two draws are given in the following table.

=============================  ===========  ===========
Figure                         1.1          1.2
=============================  ===========  ===========
mutants caught, all modules    24 of 30     24 of 30
mutants caught, control        19 of 20     19 of 20
bench runs                     12           12
Verilator time, all runs       2.2 s        2.9 s
lines covered                  98.8%        99.2%
branches covered               96.8%        97.5%
model tests                    58 passed    70 passed
=============================  ===========  ===========

The times and coverage are those of the draws' own bench and coverage
steps.

6. Not checked
==============

The mutation bar of 26 of 30 is not met. The release 1.2 run ends SIGNOFF
FAIL and not OPEN, because the sign-off's pending list has no row for
``bdm_top_eco2``. No other seed was drawn.

The bench never sees a drop in the cycle of a write clear (the branch at
``bdm_register_file.sv:275`` stays uncovered), the count's stop at 0xFFFF,
or WSTRB[0] alone leaving a non-zero upper byte. These rules are checked
in the model tests only. That a drop never meets the START clear rests on
the queue being empty at START, as the Interface Specification derives,
and has no proof or bench assertion. A scan stopped with requests left
has no predicted count, and the bench fails such a scan rather than guess.
No run stops one. START with STOP is still written only while IDLE is 1.
The gate-level runs of the bench were not made for release 1.2.
