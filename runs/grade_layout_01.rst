=================================================
Grade layout 01: both levels closed at 6.25 ns
=================================================

1. Run
======

``make grade-tile grade-top`` laid out both levels of the 160 MHz grade from
the 1.2 RTL with the grade's constraints and settings
(``flow/grade_160.tcl``), at commit ``ed0660a``. The tile takes about a
minute from synthesis to its views on 4 threads, and the top about 35 s
after it. ``make sram-lead-grade`` then held the SRAM clocks of both routed
layouts to their window. The fixes below followed the classes of
grade_trial_01 and the review of the plan (Design Review, findings 52 to
60), each at its cause.

2. SRAM clock lead
==================

The trial's queue reads missed by 0.060 ns when the macros were balanced
with their captures, and the 1.x method found no free feeding net in the
tile's new tree. The macros are now fed from the ungated register tree,
within 600 um, at the point whose arrival plus one buffer comes nearest to
their captures' mean less 0.70 ns. The tile's trunk is built of inverter
pairs, so a feeding net may lie behind inverters with an even count. The
first version aimed the top's SRAMs and left the tile's within a reach of
300 um, which gave leads of 0.22 ns to 0.68 ns in the tile; a reach of
600 um brought every macro into the window. The routed leads with
extracted wires are given below::

   macro                                  clock pin  captures  mean   first  last
   g_lane[0].u_deskew.u_buffer.u_macro      0.626     1.189   0.562  0.550  0.583
   g_lane[1].u_deskew.u_buffer.u_macro      0.656     1.191   0.535  0.517  0.547
   u_window.u_window.u_macro                0.493     1.175   0.682  0.668  0.700
   u_engine.u_queue.u_mask_high.u_macro     1.435     2.158   0.723  0.674  0.756
   u_engine.u_queue.u_mask_low.u_macro      1.438     2.237   0.799  0.738  0.832
   u_engine.u_queue.u_position.u_macro      1.617     2.236   0.619  0.574  0.652
   SRAM LEAD PASS

``make sram-lead-grade-negative`` narrows the window to 0.9 ns to 1.0 ns
and fails as it must.

3. The top's clock against the tiles
====================================

The top delays its trees until its registers are clocked at the tile pins'
arrival plus the tile's insertion delay, which it took as the mean of the
tile view's shortest and longest clock paths. With a leading macro the
shortest path ends at the window SRAM's clock pin. The grade tile's slow
view gives 0.370 ns and 1.128 ns at its smallest slew, against 1.541 ns
and 1.645 ns in 1.x, so the top aimed 0.38 ns short of the tile's port
registers and added no root delay. With the longest path alone as the aim,
the top adds two stages (0.222 ns at the slow corner) to its ``clk`` root
and seven to ``aclk``. Paths into the tiles lose that time and paths out of
them gain it, as the top's timing of its tile pins shows after routing,
with the tile's own paths included by its view:

=====================================  =========  =========
Path (top's timing, slow corner)       before     after
=====================================  =========  =========
``u_tile1/flag_valid`` to reduction    +3.471 ns  +3.718 ns
``u_tile0/flag_valid`` to reduction    +3.936 ns  +4.139 ns
merge ``rec_ready[0]`` to the tile     +3.524 ns  +3.180 ns
centre samples to ``u_tile1``          +3.487 ns  +3.033 ns
=====================================  =========  =========

4. Paths by class after routing
===============================

The worst setup slack of each class in the routed layouts of the flow, with
extracted wires and ``test_mode`` held at 0, is given in the following
table beside the trial's figures at placement with ideal clocks.

==========================  ==============  ==============  ==============  ==============
Class                       tile, trial     tile, routed    top, trial      top, routed
==========================  ==============  ==============  ==============  ==============
SRAM reads                  +0.126          +0.546          +0.158          +0.653
SRAM inputs                 +4.159          +3.436          +3.372          +1.905
tile logic                  +0.075          +0.429
tile input ports            +1.057          +0.929
top logic                                                   +0.445          +0.614
pixel output                                                +0.848          +0.853
scan position                                               +0.572          +0.730
AXI                                                         +1.117          +1.095
rescan loop, R+11                                           +4.009          +3.718
==========================  ==============  ==============  ==============  ==============

The SRAM inputs lost the lead and the tile's input ports the registers'
later clock, and every class kept at least 0.43 ns. The flow's own summary
of the tile stays at -0.154 ns, on the reset recovery paths of the shift
mode's bypass, which the flow times with ``test_mode`` free.

5. Spares and cells
===================

``flow/place.tcl`` and ``flow/top_place.tcl`` place the spare clusters
after legalisation: 30 clusters and 330 spares in the tile, 23 clusters
and 253 spares at the top, each cluster with a second AND2 and a second
inverter. An earlier version of ``insert_spare_clusters`` stopped on the
first cluster with more than one cell of a kind, a path that 1.1 never
took. The cell counts of ``scripts/cell_counts.py`` are given below::

   stage           bdm_tile   bdm_top   placed design
   synthesized       16,808    15,855          83,087
   placed            16,808    15,855          83,087
   final             21,017    20,691         104,759

6. Not checked here
===================

Sign-off, flat timing and the hand-off views are in grade_signoff_01. The
flow's figures are estimates of its own extraction and do not stand in for
the sign-off's.
