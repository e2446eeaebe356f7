==================================================
Power layout 01: both levels of 2.1 at 6.25 ns
==================================================

1. Run
======

``make GRADE=160lp grade-tile grade-top`` laid out both levels of release
2.1 from the 1.2 RTL with the power patch (``eco/power_recovery.patch``)
on the 2.0 floorplans, constraints and settings. The tile takes about
25 s from synthesis to its views on 4 threads and the top about 35 s after
it, so every idea below was judged on the routed layout. Power was judged
with the sign-off's own power check (``signoff run ... --only power``),
because the flow has no workload activity before the netlist is
simulated, and timing with ``--only slack,clocks``. Five rounds ran, at
commits ``5b0de97``, ``a499010``, ``02c56f2``, ``423ce62`` and
``3d211e5``.

2. Power
========

The first routed tile drew 42.45 mW on the workload against 52.56 mW in
2.0, inside the goal of 44.6 mW and the plan's bound of 43.8 mW at once,
and the first top's own logic 17.10 mW against 34.91 mW. The later rounds
changed the clock trees and the repair, not the gates. Their figures are
in lp_signoff_01.

3. Rounds
=========

Round 1 (``5b0de97``). The tile's sign-off setup was -0.136 ns on 9
endpoints, from ``dwell`` into the SNR lanes' ``count_digit``. Their gated
branch reached the captures 0.155 ns before the free branch reached
``dwell``, and timing repair had left a chain of ``buf_1`` cells on
``dwell``'s fanout. At the top the tree builder left every gated net
without a tree, because the top lists its own root nets, so a gate drove
56 registers directly with 2.57 ns from its clock pin. With ``test_mode``
held, the top's worst path missed by 0.442 ns into the queue's mask gate,
whose enable comes through the delay line and the queue pointers.

Round 2 (``a499010``). The gated nets were listed with the root nets, the
queue's held position and mask words went back to the free tree, and
setup was repaired after the tree with a margin of 0.30 ns. Both levels
then met setup (tile +0.113 ns, top +0.283 ns), but the builder had not
balanced the gated trees against the register tree, so the gated leaves
came 0.61 ns after the free ones (means 2.968 ns and 2.361 ns). The top
failed its port skew (0.585 ns against 0.5 ns) and its crossings check,
since a scan chain now ran from the core reset synchroniser's first stage
into a lockup latch. The tile's spare table found a logic cell 158 um from
an OR2, over the 150 um reach.

Round 3 (``02c56f2``). The top builds the gated trees first and the
register trees after them, which then allow for the time behind each gate.
Free and gated leaves came out at 3.027 ns and 3.037 ns mean, and the port
skew and crossings checks passed. Setup is repaired again on the global
routes. With 0.30 ns of margin at the top, the delay line into the slot
table's ``owed`` missed by 0.204 ns, and 0.50 ns brought it to +0.027 ns.
A margin of 0.50 ns in the tile made it worse (-0.335 ns), so the tile
keeps 0.30 ns. The tile's spare clusters are planned for 140 um, which
gives 33 clusters in place of 30. The SRAM lead check then failed on lane
0's macro, led by only 0.180 ns to 0.206 ns.

Round 4 (``423ce62``). The feeder of lane 0's SRAM clock buffer had the
right arrival, 0.056 ns off its aim, but lay far from the macro, and its
wire added 0.5 ns. The tile's feeders are now taken within 350 um. The
setting widens nothing else, and the tree and repair are as in round 3.
Both levels then passed their whole sign-off runs but the top's mutation
score, and flat timing failed: ``rec_valid`` of ``u_tile0`` took 3.768 ns
of its 3.75 ns outside share, one hold path missed by 0.028 ns at the fast
corner, and the target check found the tile's port registers 0.303 ns
ahead of their top partners (0.3 ns allowed). The top aimed its registers
at the tile view's longest clock path, 2.520 ns at the slow corner, which
now ends at a gated leaf, while the tile's port registers sit at 1.790 ns
on average.

Round 5 (``3d211e5``). Each tile view session also writes the mean clock
arrival at the tile's port registers (0.765 ns, 1.790 ns and 1.131 ns at
the fast, slow and typical corners, 127 registers), and the 2.1 top aims
at it. The port registers then sit 0.10 ns from their top partners.

The sign-off's slack at the slow corner over the rounds is given below.

=======  ==================  ==================  ==============================
Round    Tile setup / hold   Top setup / hold    Other checks
=======  ==================  ==================  ==============================
1        -0.136 / +0.063     flow -0.442         top gated nets without trees
2        +0.113 / +0.068     +0.283 / +0.085     top port skew 0.585 ns,
                                                 crossings, tile spares
3        +0.053 / +0.070     +0.027 / +0.087     lane 0 SRAM lead 0.180 ns
4        +0.150 / +0.065     +0.309 / +0.082     flat timing, tile port skew
                                                 0.303 ns
5        +0.150 / +0.065     +0.425 / +0.092     none
=======  ==================  ==================  ==============================

4. Checks on the final layouts
==============================

``make GRADE=160lp sram-lead-grade`` gives leads of 0.505 ns to 0.780 ns
over every capture register of the six macros::

   macro                                  clock pin  captures  mean   first  last
   g_lane[0].u_deskew.u_buffer.u_macro      1.397     2.079   0.682  0.661  0.692
   g_lane[1].u_deskew.u_buffer.u_macro      1.542     2.072   0.531  0.527  0.534
   u_window.u_window.u_macro                1.362     1.914   0.552  0.505  0.592
   u_engine.u_queue.u_mask_high.u_macro     2.357     3.035   0.679  0.613  0.707
   u_engine.u_queue.u_mask_low.u_macro      2.445     3.113   0.669  0.577  0.773
   u_engine.u_queue.u_position.u_macro      2.447     3.142   0.695  0.592  0.780
   SRAM LEAD PASS

Its negative case fails as it must. Every layout of releases 1.0 to 2.0
was built again after each change to the shared flow scripts and kept its
sha256 (``make check-start check-start-eco check-eco2 check-grade``).

5. Not done
===========

The gated trees raise the tile's clock latency from 1.224 ns to about
1.94 ns, since the builder balances every leaf with the deepest gated
branch, and the top's trunk carries delay buffers to meet the tile's
registers. That costs clock power at both levels, which no round tried to
win back. Useful skew on the tile's tree
(``-useful_skew 0.15``) was tried once and changed nothing.
