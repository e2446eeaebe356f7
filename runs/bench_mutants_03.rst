===============================================
Bench mutants 03: the tile's own design bench
===============================================

1. Run
======

The tile's design now names its own testbench ``bdm_tile_tb`` instead of
the top's bench ``bdm_tb`` placed as ``dut.u_tile0``. The bench gains
three runs and keeps its six, so it has nine. The function checks ran
with
``signoff run signoff/bdm_tile.toml --only design,bench,mutants,coverage --out build/tile_bench/mut -j 4``
at commit ``1244e8c``, and the gate-level and power checks with
``signoff run signoff/bdm_tile.toml --only gatesim,power --out build/tile_bench/gate -j 4``
on the tile's layout databases in ``build/bdm_tile``, which were built
from the current RTL and not rebuilt for this run. The figures before
are those of the clean-checkout run signoff_clean_02 at commit
``5347edf``, which draws the same 30 and 20 mutants.

2. Cause and fix
================

Only the design's own bench counts at a release, and the top's bench
alone caught 24 of the tile's 30 mutants (80%) and 19 of 20 in control.
The tile's testbench caught the rest, but only as an extra bench. Its
design bench lacked a workload that the power check could take, a
threshold sweep and stale-sample cases, which the top's bench carried.

The new runs compute every record and flag from the Starflower-BDM
Specification, sections 2 to 5, with the bench's reference arithmetic.
They are listed in the following table.

==============  =============================================================
Run             Stimulus
==============  =============================================================
workload        300 new pixels back to back at dwell 4, uniform samples,
                random offsets, Tcode 192, ``rec_ready`` high. Prints
                ``FIGURE pixels_per_kcycle`` over pixels 20 to 280 and
                fails below 500 records per 1000 cycles (Specification,
                section 7.3).
thresholds      Ten segments at Tcode 1 to 4095 and dwell 4 to 13 over
                beamlets graded in SNR, then six leading-one ladder
                segments at dwell 4, 32 and 64 with Tcode near half and
                twice the beamlets' SNR. Fails unless both lanes show every
                leading-one position from 0 to 17 within one octave above
                and below the limit.
stale           Deep offsets (delay 16 to 31 frames) written right after
                every reset, with the sample stream running through the
                reset. Each reset ends either in the cycle of a frame's
                ``smp_first`` or in the cycle before it. Fails unless the
                run has at least three pixels for each reset that read
                samples from before the first frame written.
==============  =============================================================

The tile writes from the first ``smp_first`` that its port register takes
after its registered reset has risen (Specification, section 2.2, and
Interface Specification, section 2), so a frame must start at least one
cycle after the cycle in which ``rst_n`` is driven high. Earlier frames
read as 0.

Two faults of the bench showed on the way. Two random draws in one
expression were ordered differently by Verilator and by the simulator, so
the two drew different stimulus. Every draw now has its own statement,
and the nine runs print the same summary lines in both. This changes the
stimulus of the six earlier runs in Verilator. The bench also required
``scan_out`` to be 0, which holds only in the RTL. On the final netlist
the layout stitches a chain into it, and the first gate-level run failed
on it alone:

::

   FAIL  gatesim      10 of 18 items passed, 70 s
           fail final/test=stale: fails from seed1, seed2, seed3, ones: BENCH FAIL 40 errors,
           first: scan_out is 10, not 00

``scan_out`` is now left unchecked (commit ``1244e8c``). No mutant of the
draw lies on its tie.

3. Result
=========

Both bars are met by the design's bench alone.

::

   PASS  bench        12 of 12 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 85 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 168 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The figures before and after are compared in the following table.

========================================  ============  ============
Figure                                    ``5347edf``   ``1244e8c``
========================================  ============  ============
design bench                              ``bdm_tb``    ``bdm_tile_tb``
all modules, design bench alone           80%           90%
control, design bench alone               95%           100%
all modules, both benches                 27 of 30      27 of 30
control, both benches                     20 of 20      20 of 20
lines, design bench alone                 not given     99.6%
branches, design bench alone              not given     98.8%
design bench runs                         12            9
========================================  ============  ============

The nine runs take 2.4 s of simulation together in the sign-off bench
check (``rtl_simulation_s``), against the limit of 40 s. The mutation
check takes 168 s with both benches. All nine runs pass in the simulator
as well, on the RTL with the kit's SRAM models, and print the same
summary lines there as in Verilator. The simulator has no make target for
the tile's bench, so its command was taken from ``make print-RESET_X_SIMULATOR``.

The gate-level and power checks pass on the new bench.

::

   PASS  power        3 of 3 items passed, 79 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      18 of 18 items passed, 82 s
   total pass 44.84 mW on the run test=workload, mode func, corner typ_1p20V_25C

The tile's own workload gives 44.84 mW over 71.4 us, against 43.5 mW in
signoff_clean_02, where the tile ran inside the top's workload with
Tcode 0 and line ends between its pixels.

The sign-off accepts no instance key for an extra bench
(``unknown setting extra_bench[].instance``). The top's bench stays as an
extra bench without one, and a trial run showed its twelve runs built and
run against the mutated tile. Every placement of the tile then carries
the mutant. It catches no mutant that the tile's bench misses.

4. Survivors left
=================

The survivors are those of signoff_clean_02. The sign-off's proof left
all three undecided, so the reasons below rest on reading the RTL, and
the nine runs passing on each adds evidence but no proof.

* 1, lane 1's zero-sum flag stuck at 0. The short bit needs a nonzero
  variance, and a zero sum means that every sample of the dwell was 0, so
  the variance is 0 as well. A dwell of at most 64 keeps the 18-bit sum
  from wrapping. Only a dwell above 64, which the specification does not
  define, could wrap it, and the bench writes none.
* 11, the window's read data register without reset. It is loaded in
  every cycle, and the finish unit and the record reader use it only a
  fixed delay after their own reads, which start after the reset.
* 28, lane 1's high partial product without reset. It is loaded in every
  cycle from the interpolator, which is held at 0 during a reset, so it
  reaches its reset value at the first edge inside the reset. The
  registers it feeds are still in reset then, because a reset lasts at
  least four cycles (Interface Specification, section 6).

5. Bad input
============

Each new check was run once on a bad input in the simulator, and each
failed.

=====================================  ===========  =========================================
Bad input                              Run          First error
=====================================  ===========  =========================================
stale samples read from the buffer     stale        ``flag_short xxxx, expected 0000``
tile reset taken without its port      stale        ``flag_short 4822, expected 4002``
register
tile reset delayed by a second         stale        ``record 078500c2, expected 07850285``
register
commands on 97% of frames              workload     ``495 records per 1000 cycles, the steady
                                                    state at dwell 4 is 500``
ladder at Tcode 43 in both D = 4       thresholds   ``ladder of lane 0 missed leading-one
segments                                            positions: 3ff00 above the limit``
offset delays of 0 to 3 frames         stale        ``only 0 pixels reached back before the
                                                    first frame written``
=====================================  ===========  =========================================

The first three are scratch copies of the RTL, the others scratch copies
of the bench. With the port register bypassed, the resets run still
passes, so only the stale run covers the cycle in which the tile starts
writing.

6. Open and unchecked
=====================

* ``runs/signoff.csv`` holds the tile's figures from the top's bench
  (``bench_pixels_per_kcycle`` 2000, ``bench_rescan_latency_cycles`` 14,
  ``power_mw`` 43.5). The tile's bench gives 500 records per 1000 cycles,
  no rescan latency and 44.84 mW, so the record check of a whole tile run
  will fail until the file is renewed with ``--record``. The design's
  claimed figure is now 500, the rate of one tile.
* A whole tile run was not made, so the levels, goals and record checks
  were not run on the new bench.
* The layout databases were not rebuilt for this run, and the gate-level
  and power figures belong to the layout present in ``build/bdm_tile``.
* ``scan_out`` is no longer checked, so a tie of the RTL's scan outputs to
  1 would pass the bench.
* As before, no command arrives before the read cycle of slot 0, which
  leaves one branch of the pixel control uncovered, ``test_mode`` is held
  at 0, and no offset changes during a pixel.
* The thresholds run checks the leading-one positions of new pixels only.
  Revisits in that run merge sums of up to 19 bits, whose top positions
  are exercised but not required.
