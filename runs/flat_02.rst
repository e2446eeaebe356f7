============================================================
Flat timing 02: both levels after the clock gate change
============================================================

1. Run
======

``make flat-timing`` ran as a step of ``make signoff`` in a clean checkout
of commit ``5347edf`` (Clean sign-off 02), on the sign-off outputs of that
run: the routed netlists and extracted parasitics of the tile and of the
top, both built from the RTL with the tile's clock gates open in reset.
The sessions are those of Flat timing 01, one per mode and corner, with the
tile's parasitics read once under each of ``u_tile0`` to ``u_tile3``. The
four sessions and the judge took 20 s, and the report ends with ``FLAT
TIMING PASS``.

2. Slack
========

Every loaded net was annotated, and no total negative slack was found.
The flat figures are given in the following table beside those of each
level in its own whole run, as worst slack in ns.

==============  ==========  =========  ======  ==========  =========  ======
Session         tile setup  top setup  flat    tile hold   top hold   flat
==============  ==========  =========  ======  ==========  =========  ======
func, slow      0.039       0.862      0.862   0.165       0.342      0.165
func, fast      1.567       2.590      2.499   0.066       0.112      0.067
shift, slow     13.187      13.142     13.143  0.165       0.342      0.165
shift, fast     14.680      14.795     14.795  0.066       0.112      0.067
==============  ==========  =========  ======  ==========  =========  ======

The tile's own worst setup, 0.039 ns, is a path from its ``test_mode``
port at the full budget of 4.379 ns through the reset multiplexer and
reset tree to a clock gate's enable, which the clock gate change of
``5347edf`` created. Flat, the top drives ``test_mode`` from a port with
20% of the period outside, and the worst endpoint inside any tile has
0.950 ns at the slow corner.

3. Tile port budgets
====================

The worst functional-mode outside share of each tile instance over both
corners is given in the following table, in ns, against the budget of
4.379 ns and the minimum of 0 ns.

=========  ==========  ========  ========  ==========  ===========
Instance   Placement   In setup  In hold   Out setup   Out hold
=========  ==========  ========  ========  ==========  ===========
u_tile0    R0          3.911     0.102     3.887       0.063
u_tile1    MY          3.831     0.081     4.123       0.072
u_tile2    MX          3.783     0.099     4.259       0.073
u_tile3    R180        4.065     0.087     4.199       0.077
=========  ==========  ========  ========  ==========  ===========

The largest shares are ``rec_valid`` of ``u_tile2`` (0.120 ns under the
budget) and the scan enable into ``u_tile3`` (0.314 ns under). The smallest
hold share is ``scan_out[1]`` of ``u_tile0`` at the fast corner, 0.063 ns
above zero. Some lines of the report:

::

   group            dir ports    setup     hold   margin  worst at
   scan_en          inp     1    4.065    0.747    0.314  u_tile3 scan_en setup func_slow
   rec_valid        out     1    4.259    0.250    0.120  u_tile2 rec_valid setup func_slow
   scan_out         out     2    0.521    0.063    0.063  u_tile0 scan_out[1] hold func_fast

4. Unchecked
============

The negative cases of Flat timing 01 were not run again. The typical
corner is not timed flat, and the two levels are extracted apart, so
coupling across a tile's edge is not in the parasitics.
