==================================================
Power sign-off 01: record runs of release 2.1
==================================================

1. Run
======

Both levels of release 2.1 went through ``signoff run --record -j 4`` on
the layouts of lp_layout_01: the tile at commit ``423ce62`` (its layout is
unchanged since, and the record row was committed as ``b640ba6``) and the
top at commit ``39df8e5`` (its rows committed as the commit after it).
The project's own checks ran on the same layouts at commit ``39df8e5``.

2. Verdicts
===========

=================  ============  ==============================================
Level              Verdict       Open
=================  ============  ==============================================
bdm_tile_160lp     SIGNOFF PASS  none, 29 passed
bdm_top_160lp      SIGNOFF OPEN  mutation score, 23 of 30 caught (26 needed)
=================  ============  ==============================================

The figures beside those of the 2.0 release run are given below.

=================================  ======================  ====================
Figure                             2.0 (signoff_clean_06)  2.1 (this run)
=================================  ======================  ====================
tile ``power_mw``                  52.56 mW                42.13 mW (-19.8%)
top ``power_mw``                   245.17 mW               185.11 mW (-24.5%)
top's own logic                    34.91 mW                16.59 mW (-52.5%)
tile setup / hold                  +0.386 / +0.079 ns      +0.150 / +0.065 ns
top setup / hold                   +0.533 / +0.128 ns      +0.323 / +0.044 ns
tile clock latency, slow           1.224 ns                1.943 ns
IR drop, tile / top                0.040 / 0.072%          0.047 / 0.330%
cells, tile synthesized / final    16,808 / 21,017         16,821 / 21,088
cells, top synthesized / final     15,855 / 20,691         11,835 / 17,449
=================================  ======================  ====================

The top synthesizes to 4,020 cells fewer than 2.0, because its gated
registers need no hold multiplexer. Its IR drop grew although its power
fell, which the run does not explain further. It stays far inside 1.0%.

3. Power by unit
================

The tile by unit and by kind, from the instance power of both runs
(``scripts/power_table.py`` and ``scripts/power_compare.py``)::

   ==================  ======  ======  ======
   Unit                2.0 mW  2.1 mW  Change
   ==================  ======  ======  ======
   u_deskew            12.85   12.91   +0.06 
   u_accumulator       8.78    8.18    -0.60 
   u_snr               8.07    2.13    -5.94 
   clock tree          7.42    5.98    -1.45 
   u_finish            3.30    2.04    -1.26 
   u_reader.u_divider  3.27    2.07    -1.20 
   u_window            2.68    2.67    -0.01 
   u_reader            1.51    1.49    -0.02 
   (no unit)           1.42    1.36    -0.07 
   u_pixel_control     1.41    1.43    +0.02 
   ports               0.84    0.86    +0.02 
   u_registers         0.82    0.80    -0.02 
   spares              0.20    0.22    +0.02 
   total               52.56   42.13   -10.43
   ==================  ======  ======  ======

   ======  ==============  ==============  ======
   Kind    2.0 mW (cells)  2.1 mW (cells)  Change
   ======  ==============  ==============  ======
   free    20.70 (2342)    8.80 (953)      -11.90
   gated   5.37 (2176)     9.93 (3568)     +4.56 
   clock   7.63 (1215)     6.30 (974)      -1.34 
   macro   12.91 (3)       12.91 (3)       -0.01 
   repair  0.69 (802)      0.69 (1018)     +0.00 
   logic   5.26 (14482)    3.50 (14575)    -1.75 
   ======  ==============  ==============  ======

The top's own power in the same way::

   ===========================  ======  ======  ======
   Unit                         2.0 mW  2.1 mW  Change
   ===========================  ======  ======  ======
   u_engine.u_scan              10.80   1.39    -9.41 
   clock tree                   8.27    4.21    -4.06 
   u_engine.u_merge             4.59    1.75    -2.84 
   (no unit)                    2.49    2.04    -0.46 
   u_register_file              2.06    0.11    -1.96 
   u_engine.u_queue             1.66    1.69    +0.02 
   u_engine.u_output            1.51    1.56    +0.05 
   u_samples_west               1.25    1.54    +0.28 
   u_samples_centre             1.21    1.21    +0.00 
   u_engine.u_reduction         0.47    0.47    +0.00 
   u_axi_slave                  0.38    0.38    +0.00 
   spares                       0.15    0.18    +0.03 
   u_reset_control              0.02    0.02    +0.00 
   u_engine                     0.01    0.02    +0.00 
   u_reset_control.u_core_sync  0.01    0.01    +0.00 
   u_reset_control.u_axi_sync   0.01    0.01    +0.00 
   antennas                     0.00    0.00    +0.00 
   total                        34.91   16.59   -18.32
   ===========================  ======  ======  ======

   ======  ==============  ==============  ======
   Kind    2.0 mW (cells)  2.1 mW (cells)  Change
   ======  ==============  ==============  ======
   free    23.52 (3365)    8.48 (1042)     -15.04
   gated   0.00 (0)        1.04 (2342)     +1.04 
   clock   8.27 (533)      4.42 (805)      -3.84 
   macro   0.00 (7)        0.00 (7)        +0.00 
   repair  2.25 (3521)     1.75 (3405)     -0.50 
   logic   0.88 (13272)    0.89 (9855)     +0.01 
   ======  ==============  ==============  ======

Each gate's enable duty on the workload is given by ``make
gate-duty-lp``: 0.246 for the accumulator results and the SNR stages,
0.492 for the mean divider and the finish pipeline, 0.002 for the slot
table and the delay line, 0.12 for record buffer entries 1 to 3 and 0.64
for entry 0 of tiles 0 and 1, and 0.031 or less for the rest. 79% of the
tile's registers and 69% of the top's are behind a gate.

4. Mutants
==========

The tile catches 28 of 30 over all modules with one set aside (bar 26)
and 19 of 20 in control. The top catches 23 of 30 and 18 of 20 in control
with 3 proved. The survivors of releases 1.0 to 2.0 (7, 19, 21, 23, 25 and
29 of the top's draw) stay for the reasons of bench_mutants_04. The new
survivors all hold a clock gate open: 96 in the tile's control draw (the
reset term of the finish stage-3 gate), and 16, 93 and 101 at the top
(the reset term of an SNR stage-2 gate, ``tag_final[5]`` stuck in the
final-read condition, and the reset term of a register file gate). No port
shows them, so the locked benches cannot catch them. ``make gate-duty-lp``
fails on each, run on a copy with the mutant applied to every instance of
its module::

   mutant 93   GATE DUTY FAIL: 10 problems, g_lane[*].u_accumulator.u_result_gate
   mutant 101  GATE DUTY FAIL: 1 problems, u_register_file.g_cfg[2].u_gate
   mutant 16   GATE DUTY FAIL: 10 problems, g_lane[*].u_snr.g_stage_gate[2].u_gate

The sign-off does not count that check, so the top's score is listed as
pending.

5. Own checks
=============

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
flat timing, four placements               func +0.045 / +0.015 ns, shift +13.417 /
                                           +0.015 ns; largest outside share 3.542 ns
                                           (``u_tile1``), closest hold 0.040 ns
scan shift, 8 chains                       SCAN SHIFT PASS, 0 faults
four-state reset, RTL and top netlist      RESET X PASS, no unknown control output
                                           in 888 cycles
layout targets                             TARGETS PASS; tile port registers 0.12 ns
                                           from their top partners
SRAM clock lead                            0.505 to 0.787 ns, SRAM LEAD PASS
strict antenna, top GDS                    0 markers, ANTENNA STRICT PASS
spares                                     tile 363 in 33 clusters, top 297 in 27,
                                           every logic cell within 139.9 um
clock gate duty                            GATE DUTY PASS, 554 gates; the negative
                                           case fails as it must
=========================================  ==========================================

6. Not run
==========

The kit's density rules were not run. The typical corner was not timed
flat. The held-open survivors were run through the duty check as module
edits, not as the sign-off's single-instance mutants.
