====================================================
Compact layout 01: both levels of 3.0 at 6.25 ns
====================================================

1. Run
======

``make GRADE=compact grade-tile grade-top`` laid out both levels of release
3.0 from the 2.1 RTL with the latch patch (``eco/area_recovery.patch``) in
the outlines that ``scripts/outline.py`` gives from the 3.0 netlists
(Specification, section 15.5), with the 2.1 constraints and settings and
those of ``flow/grade_compact.tcl``. The tile takes about 20 s from
synthesis to its views on 4 threads and the top about 50 s after it, so
every round below was judged on the routed layout. Each round's sign-off
was a whole ``signoff run`` into its own folder (``cp_tile_so1`` and
``cp_top_so1``). The rounds ran on the working tree between commits
``8e06b84`` and ``9312e53``, which holds their result. Two rounds ran at
the tile and five at the top, the third at commit ``f628f58``, the fourth
at ``682e9af`` and the fifth at ``924c2d2``.

2. Area and power
=================

The tile's cells as sized fell from 406,280 um^2 to 332,171 um^2 and its
routed cells without fill from 462,749 um^2 to 382,211 um^2. The top's own
cells are those of 2.1, and its routed cells without fill rose from
358,201 um^2 to 362,620 um^2 with the taller arm. The figures are given in
the following table, from ``scripts/area_table.py`` on the final netlists
and from the first sign-off of each level.

===============================  ==========  ==========
Figure                           2.1         3.0
===============================  ==========  ==========
tile die                         1,138,601   1,002,478
tile cells as sized              406,280     332,171
tile cells routed, without fill  462,749     382,211
tile flops, latches              4,521, 0    2,469, 2,048
tile power on the workload       42.13 mW    39.86 mW
top die                          5,828,067   5,276,362
top cells routed, without fill   358,201     362,620
===============================  ==========  ==========

The tile draws 5.4% less than in 2.1. A latch's clock pin and internal
power are below a flop's, and the tile's clock tree is shallower, since
2,048 of its clock sinks moved behind the latch write gates: the SRAM
capture registers sit at 1.34 ns of the tree against 2.07 ns in 2.1.

3. Rounds
=========

Tile round 1. The flow's timing saw -2.041 ns of setup on 56 endpoints,
every one from ``test_mode`` to the test enable of a latch write gate. The
gate takes its enables at the falling edge, so the port's input budget of
3.75 ns left nothing in half a cycle. ``test_mode`` is 0 in functional mode,
and the sign-off holds it there by case analysis, but the flow's
constraints left it free.

Tile round 2. The flow reads the sign-off's functional case analysis
(setting ``case_analysis``), and the tile met timing in its first
sign-off: every check passed but the record, with setup 0.000 ns and hold
+0.063 ns. The setup figure is that of a latch that borrows 6 ps of the
3.05 ns it may borrow, and the worst path through a latch keeps 1.344 ns.
The utilization was 56.0% as sized and 61.2% as routed.

Top round 1. The top routed with no overflow and met setup (+0.439 ns)
and hold (+0.092 ns) in its first sign-off, whose power, IR, DRC, LVS and
levels checks could not run without the tile's run in its usual folder.
The SRAM lead check failed at the top: the low mask and position macros
led their captures by 0.708 ns to 0.868 ns, over the window's 0.85 ns,
because their captures spread over 0.16 ns in the taller arm.

Top round 2. The top aims its queue macros 0.60 ns ahead (setting
``top_sram_clock_advance``) instead of the 2.1 tile's 0.70 ns, and every
macro then led its captures by 0.556 ns to 0.728 ns. Setup in the flow
rose to +0.543 ns and hold at the fast corner was +0.078 ns.

Top round 3. The record run of round 2 met every check of the top but its
mutation score and the goal on its own logic, 17.19 mW against 16.9 mW.
The power tables of the 2.1 and 3.0 runs (``scripts/power_table.py``)
put the rise in the clock tree (+0.55 mW) and in the repair buffers
(+0.26 mW). The free register tree holds 275 buffers with a latency of
1.49 ns to 1.63 ns, against 213 and 1.25 ns to 1.37 ns in 2.1, in the
taller and narrower arm. Each attempt below was laid out in its own
folder and judged by ``signoff run --only power,slack,goals``.

=====================================  ==========  =========  ========
Attempt                                Own logic   Setup      Hold
=====================================  ==========  =========  ========
round 2 (repair margin 0.50 ns)        17.185 mW   +0.266 ns  +0.073 ns
repair margin 0.30 ns                  17.125 mW   +0.396 ns  +0.050 ns
sizing down on the routes              17.113 mW   -0.108 ns  +0.083 ns
both                                   17.076 mW   +0.035 ns  +0.069 ns
both, register tree skew bound 0.30    17.076 mW   +0.035 ns  +0.069 ns
both, register tree skew bound 0.50    17.076 mW   +0.035 ns  +0.069 ns
=====================================  ==========  =========  ========

Sizing down alone missed setup on the delay line into the slot table, the
path that needed the 2.1 margin. The looser skew bound gave the same tree,
because the tree's skew (0.136 ns) was already inside 0.15 ns, so its depth
does not come from the bound. The record run of the margin of 0.30 ns with
the sizing (17.08 mW) then failed flat timing: ``rec_valid`` of ``u_tile0``,
``u_tile2`` and ``u_tile3`` took 4.319, 4.238 and 4.122 ns outside the tile
against the budget of 3.75 ns, and two scan outputs' hold shares were
0.003 ns to 0.020 ns short. The path from ``rec_valid`` to the merge's
record load is as in 2.1, a long wire and a chain of five or six ``buf_1``,
but the tile's port registers are now clocked 0.6 ns earlier, so the output
leaves earlier and the top, timed with the real views, saw 1.07 ns of slack
on a path that takes more than the budget.

Top round 4 (``682e9af``). The top bounds every path through a tile output
by a max delay of 4.45 ns, the budget, the uncertainty and the tile's own
0.48 ns from its port registers' clock to the pin (setting
``tile_output_max_delay``), and the scan outputs by a min delay of 0.40 ns
(``tile_scan_output_min_delay``). With the sizing the delay line into the
slot table missed setup again (-0.084 ns), so the sizing is left off.
Without it flat timing passes in all four placements and both modes, setup
is +0.458 ns and hold +0.085 ns, and the own logic draws 17.16 mW. The goal
stays a listed miss with that figure, limited by the register tree.

Top round 5 (``924c2d2``). The power table of round 4 put 4.97 mW of the
own logic's 17.16 mW in the clock trees and gates, 2.61 mW of it internal
power of the trees' own buffers. The tree builder, given no slew aim, took the
libraries' pace of 84 ps at the registers (its log says so) and drove
leaves of eight registers with ``buf_4`` (166 of the free tree's 275
buffers), ``buf_8`` and ``buf_16``, whose internal power is about twice
and four times that of a ``buf_2``. The sign-off allows 150 ps at the
typical corner. The top's trees now aim at 0.15 ns at the slow corner
(setting ``top_clock_max_slew``). A trial laid out in its own folder from
the same placement and judged by ``signoff run --only power,slack,goals``
gave 16.18 mW, setup +0.527 ns and hold +0.084 ns; one at 0.20 ns gave
16.08 mW with setup +0.423 ns and hold +0.066 ns, and was not taken,
since 0.15 ns keeps the typical slew further from its limit for 0.10 mW.
The results are given in the following table, from the record runs.

=====================================  ===========  ===========
Figure                                 round 4      round 5
=====================================  ===========  ===========
own logic                              17.16 mW     16.18 mW
clock tree cells, all trees            827          697
their power                            4.75 mW      3.88 mW
free register tree buffers             275          194
free tree buf_2 / buf_4 / buf_8        40/166/55    85/47/30
clock slew at registers, typical       -            94.4 ps
top registers less tile registers      +0.149 ns    +0.003 ns
setup / hold                           +0.458 /     +0.527 /
                                       +0.085 ns    +0.084 ns
=====================================  ===========  ===========

The goal is met with 0.72 mW to spare. The old tree also came out 0.149 ns
later than the tile registers it aims at, with no root delay left to take
out; the new one meets its aim within 3 ps. The record run of this round
is compact_signoff_02.

4. Paths by class
=================

The tile's worst setup classes at the slow corner (``flow/path_classes.tcl``
on the final databases) are given in the following table. The latch classes
are new, the others keep about their 2.1 figures.

=======================================  ========  ========
Class                                    2.1       3.0
=======================================  ========  ========
accumulator into its latches (borrow)    -         0.000
finish buffer head to window address     5.041     0.395
finish buffer head to reader grant       4.422     0.400
finish to finish                         1.000     0.482
record reader write gate enables         -         0.587
pixel control to accumulator gates       0.305     0.650
SRAM to window capture                   0.533     0.422
SRAM to de-skew capture                  0.345     0.659
registers to SNR lanes                   0.303     0.693
=======================================  ========  ========

5. Not checked here
===================

The rounds did not run the flat timing, the strict antenna check or the
hand-off. Those ran on the record layouts (compact_signoff_01).
