==============================================
Flat timing 01: both levels and the tile ports
==============================================

1. Run
======

The top and its four tiles were timed flat by ``make flat-timing`` at
commit ``22318aa``. The inputs were the sign-off outputs of the top routed
at commit ``7ae34c5`` (netlist and parasitics written at 05:56) and of the
tile routed at 05:43, which carries the tile-input diodes of commit
``641aeb9``. Each of the four sessions, one per mode and corner, read the
cell and SRAM Liberty of its corner, the routed netlists of both levels,
the top's parasitics and the tile's parasitics once under each of
``u_tile0`` to ``u_tile3``, then the top's constraints of the mode after
the tree, with every clock propagated. The slow corner takes the
maximum-RC parasitics (capacitance unit 1.12 pF) and the fast corner the
minimum-RC ones (0.88 pF). The tiles were linked as netlists, not as
their timing views. The four sessions and the judge took 29 s on 4
threads, and the report ends with ``FLAT TIMING PASS``.

2. Slack
========

Every loaded net was annotated in all four sessions, and no total
negative slack was found. The flat figures are given below beside those
of each level timed alone by sign-off (the top by the tile's timing view),
as worst slack in ns over setup, recovery and output paths and over hold,
removal and output paths.

==============  ==========  =========  ======  ==========  =========  ======
Session         tile setup  top setup  flat    tile hold   top hold   flat
==============  ==========  =========  ======  ==========  =========  ======
func, slow      0.592       1.043      1.043   0.191       0.235      0.191
func, fast      1.816       2.578      2.474   0.068       0.080      0.068
shift, slow     13.672      13.210     13.210  0.191       0.235      0.191
shift, fast     14.896      14.819     14.818  0.068       0.080      0.068
==============  ==========  =========  ======  ==========  =========  ======

Flat hold is set inside the tiles, by the same SRAM data paths as in the
tile alone (0.0677 ns alone, 0.0677 ns flat at the fast corner). The
tile's worst setup alone comes from its port paths at the full budget,
which flat timing replaces by the real outside paths, so the worst
endpoint inside a tile has 1.098 ns flat at the slow corner. Flat setup
at the fast corner is 0.104 ns below the top's own figure on the scan
position outputs (``defl_x[0]``, 2.474 ns), because the top's output
delays are counted from a different reference register (section 5).

3. Tile port budgets
====================

Every port of every tile instance was timed through, both transitions,
for setup and hold, and its outside share was compared with the tile's
budget of 4.379 ns (24.0 ns in shift mode) and with the minimum of 0 ns.
The following table gives the worst functional-mode share of each
instance over both corners, in ns.

=========  ==========  ========  ========  ==========  ===========
Instance   Placement   In setup  In hold   Out setup   Out hold
=========  ==========  ========  ========  ==========  ===========
u_tile0    R0          3.783     0.112     3.596       0.059
u_tile1    MY          3.868     0.091     3.462       0.074
u_tile2    MX          3.544     0.109     3.504       0.052
u_tile3    R180        3.840     0.084     3.790       0.066
=========  ==========  ========  ========  ==========  ===========

The largest setup share is the scan enable into ``u_tile1`` (0.511 ns
under the budget), and the largest output share is ``rec_valid`` of
``u_tile3`` (0.589 ns under). The smallest hold shares are the scan
outputs at the fast corner, where ``scan_out[0]`` of ``u_tile2`` keeps
0.052 ns above zero. In shift mode the outputs and every hold share are
as in functional mode, and the largest input share is the core reset into
``u_tile0`` at 9.998 ns of 24.0 ns, since the top gives it 20% of the
40 ns shift period outside. Some lines of the report:

::

   group            dir ports    setup     hold   margin  worst at
   rst_n            inp     1    3.458    0.312    0.312  u_tile2 rst_n hold func_fast
   scan_en          inp     1    3.868    0.569    0.511  u_tile1 scan_en setup func_slow
   rec_valid        out     1    3.790    0.236    0.236  u_tile3 rec_valid hold func_fast
   scan_out         out     2    0.540    0.052    0.052  u_tile2 scan_out[0] hold func_fast

No path crosses ``cfg_data[12]`` to ``cfg_data[15]``, which reach only
antenna diodes inside the tile, nor ``rec_data[28]``, ``rec_data[29]``
and the ``flag_slot`` outputs of ``u_tile1`` to ``u_tile3``, which the
top leaves open. In shift mode ``scan_en`` and ``test_mode`` are
constant. Any other port with no path would fail the run.

4. Negative cases
=================

``make flat-timing-negative`` took 9 s, and each case failed as it must:

::

   FLAT TIMING FAIL 220 faults: func_slow: u_tile0/flag_short[10] setup outside share 1.015 ns against 1.0 ns
   ERROR: missing input: build/flat/negative/no_top_run/layout/final.v, build/flat/negative/no_top_run/parasitics/slow_1p08V_125C.spef
   FLAT TIMING FAIL 1 faults: negative_period: setup WNS -1.256 ns

The first judges this run's sessions against a copy of the tile's limits
with 1 ns budgets, the second points a session at a missing top run, and
the third cuts the clocks to 5 and 10 ns in a copy of the functional
constraints. The outside shares don't change with the period, so the
third fails on slack alone.

5. Differences from sign-off and unchecked items
================================================

* The top's constraints choose the reference register for the top's own
  ports among all registers, the tiles' included, since the session sees
  them flat. This moved the top's output paths by 0.104 ns at the fast
  corner. The session links from Liberty without LEF, so the 30 SRAM
  clock pins also count in that choice. The tile shares use the run's own
  means, which leave the SRAMs and clock gates out.
* The tile's own timing counts each port delay from its reference
  register's early or late arrival, whichever is more pessimistic. The
  shares here count from the mean, so they err on the safe side by half
  that register's early-to-late spread.
* A share is read at the first or last cell inside the tile, so it also
  holds the tile's wire to its pin. The driving cell (``sg13g2_buf_2``)
  that the tile's constraints add ahead of each input is not credited.
* The load and slew at each tile pin are not compared with the budget's
  driver and 10 fF load. The flat paths time the real ones.
* A share is taken from the worst-slack path of each transition, so a
  launch with more clock-reconvergence credit can hide an arrival that is
  a few ps later.
* The two levels were extracted apart, so coupling between a tile's
  wires and the top's wires along its edge is not in the parasitics.
* The typical corner was not run.
