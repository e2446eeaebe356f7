==========================================
Top clock tree: trunk and tile insertion
==========================================

1. Runs
=======

The top's clock stage (``flow/top_cts.tcl``) was first run as a trial on
the placement rebuilt from synthesis at commit ``6186c4b``, with the
script not yet committed and the tile views written at 05:14. It was then
run by ``make cts-top`` at commit ``475c3a8`` on the same placement and on
the tile views rewritten at 05:43 from the tile's rerouted database. Both
runs build the same trunk. The runs differ only in how the tile's
insertion delay is read from its timing view.

2. Trunk
========

``clk`` enters on TopMetal1 at the foot of the south channel, which holds
no rows, so its first buffer (``clk_mouth``, ``sg13g2_buf_8``) stands in
the arm's lowest row at the channel's mouth. It feeds two branches:

* ``clk_tile_split`` on the arm's centre line drives a symmetric H to one
  ``sg13g2_buf_4`` beside each tile clock pin, so all four pins see the
  same wires and stages.
* ``clk_root`` four rows below the centre line is the root of the tree
  over the top's 3,164 registers, built by the tree builder with clusters
  of 8 and ``-max_skew 0.15``.

The whole top tree, not only the registers that exchange data with a
tile, is delayed behind ``clk_root`` until the top registers' mean arrival
is the tile pins' arrival plus the tile's insertion delay. Paths between
the tile partners and the other top registers then stay as balanced as
the tree makes them, and the port budgets, which count from the mean
arrival, move with it. ``aclk`` takes the same
form without the H, and its root is delayed until its 113 registers
meet clk's mean arrival, since the two clocks are timed together. The
queue SRAM clock pins hang on their capture registers' leaves, as in the
tile.

3. Diagnosis and fix
====================

The trial read the tile's insertion delay as the view's
``max_clock_tree_path`` at the pin's slew (1.715 ns at 0.065 ns). The
layout target check then found the top partners late against the tile's
port registers:

::

   PASS  clock skew at tile ports   tile port registers against the mean of their top
         partners: u_tile0 -0.206 ns, u_tile1 -0.210 ns, u_tile2 -0.208 ns, u_tile3 -0.209 ns
         (within 0.3 ns; tile insertion 1.665 ns)

The view's shortest and longest paths (1.52 ns and 1.68 ns at the lowest
slew) are 0.95 and 1.05 times a common 1.60 ns, the tile's early and late
derates, so the longest path is a late arrival and the trial aimed 5%
high. The stage now aims at the mean of the two paths, which is how the
port budgets take an arrival (midway between early and late). With the
same trunk this took one delay stage off the root (9 in place of 10).

4. Figures
==========

The following table gives the figures of the two runs after the tree and
repair, with wires estimated from the placement. "Top less tile" is the
top registers' mean arrival less the tile pins' arrival and insertion
delay, from the stage's own report.

===============================  ==================  ==================
Figure                           trial               ``475c3a8``
===============================  ==================  ==================
tile insertion aimed at, slow    1.715 ns            1.636 ns
delay stages, clk root           10                  9
delay stages, aclk root          14                  13
tile pin skew, slow              0.002 ns            0.001 ns
top less tile, slow              +0.060 ns           -0.021 ns
top less tile, fast              +0.043 ns           +0.004 ns
target check at tile ports       -0.21 ns            -0.09 ns, routed
setup WNS, slow / fast           1.064 / 2.397 ns    1.067 / 2.425 ns
hold WNS, slow / fast            0.183 / 0.101 ns    0.200 / 0.101 ns
===============================  ==================  ==================

In the trial the builder made 485 buffers for the core clock (latency 0.97
to 1.05 ns from its root, skew 83 ps, largest register slew 85 ps) and 23
for the AXI clock. It warned that the timer puts the core clock's
registers 1.1 ns apart over all paths and edges with derates, measured
before the root delays went in. The cause was not looked into. The trial's target check ran on its placement
parasitics, the other on the routed database with its extracted SPEF.

5. Not checked
==============

The tile's views were rewritten between the two runs, so the columns
differ by the tile as well. Flat timing across both levels was not run,
and the top is timed by the tile's views alone.
