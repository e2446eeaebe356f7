========================================
Tile clock tree: buffer distance, SRAMs
========================================

1. Runs
=======

Trial clock trees were built on the tile's placed database, before the
clock tree stage was committed. The distance trials used the placement of
commit ``f697bc9``. The SRAM trial used the placement of commit ``23323d6``,
and its fix is in commits ``28582f4`` and ``0402f17``. Each tree had
clusters of at most 8 sinks and ``-max_skew 0.15`` (0.15 ns).

2. Buffer distance
==================

At a buffer distance of 160 um the tree was 21 to 24 stages deep. The clock
pin sits near the south-east corner, and a wire to the north-west corner
runs about 2,200 um, so most of the depth was repeaters. The builder's
summaries were as follows.

::

   160 um  CTS-0901 Latency 1977.6 - 2094.3 ps, skew 116.7 ps   Path depth 21 - 24   1189 buffers
   300 um  CTS-0901 Latency 1648.7 - 1826.7 ps, skew 178.1 ps   Path depth 12 - 13    820 buffers
   600 um  CTS-0901 Latency 1378.7 - 1587.5 ps, skew 208.8 ps   Path depth  7 -  8    859 buffers

The flow takes 300 um. Against 160 um it halves the depth and takes 0.3 ns
off the latency, and with it the derated share of every clock path. It
keeps 30 ps less skew than 600 um, which hold repair would otherwise pay
for. The largest slew at a register stayed under
100 ps in all three trees.

3. SRAM clock pins
==================

With the SRAM clock pins left on the clock net, the tree builder clocked all
three SRAMs ahead of the registers that capture their read data. The table
below gives the late arrival at the SRAM clock pins less the mean late
arrival at their capture registers (12, 12 and 29 registers).

The flow now takes the SRAM clock pins off the clock before the tree is
built. Afterwards each SRAM gets a buffer fed from the net that feeds its
capture registers' leaf buffer, so that the pins see the same number of
stages, and the buffer is sized to the registers' mean arrival at the slow
corner. The feeding net must stay within the fanout limit of 8 and reach
the clock port through plain buffers alone.

The following table compares the three versions.

=====================  ===========  ==========  ==========  ===========
SRAM                   corner       on tree     leaf type   sized
=====================  ===========  ==========  ==========  ===========
de-skew, lane 0        slow         -0.062 ns   -0.022 ns   -0.006 ns
de-skew, lane 1        slow         -0.059 ns   -0.027 ns   -0.006 ns
pixel window           slow         -0.063 ns   -0.049 ns   -0.033 ns
de-skew, lane 0        fast         -0.027 ns   -0.008 ns   -0.006 ns
de-skew, lane 1        fast         -0.034 ns   -0.010 ns   -0.006 ns
pixel window           fast         -0.026 ns   -0.007 ns   -0.005 ns
=====================  ===========  ==========  ==========  ===========

Each sized buffer came out as ``sg13g2_buf_1``, the weakest of the family,
and the pixel window is still 33 ps ahead at the slow corner. Its clock
pins then see a slew of 0.13 ns at the slow corner and 0.08 ns at the
typical one, against 0.07 ns and 0.05 ns at a capture register. The
larger slew raises the SRAM's hold requirement, which the hold repair
covers.

4. Not checked
==============

The gain of the early SRAM clock on the read paths, which the balanced
tree gives up, was not measured. ``-max_skew`` did not bind in any trial:
the builder reported each tree as passing it, while the timer put the
registers 265 to 357 ps apart over all paths and edges, derates included.
