============================================
Tile sign-off 01: timing, layout and decks
============================================

1. Run
======

Sign-off ran with ``--only timing,layout,decks`` on the tile routed after
the port buffers were added at placement (the working tree between commits
``f697bc9`` and ``23323d6``, without the net renaming). The run took 26
minutes, 25 of them in the DRC deck with its extra rules.

2. Seen
=======

Fourteen checks passed: placement, macros, grid, routing, antenna, drc,
lvs, corners, slack, clocks, electrical, sdc, constrained and exceptions.
Slack was 0.749 ns for setup (slow corner) and 0.068 ns for hold (fast
corner). Three checks failed:

::

   ERROR power   run yosys exited with 1: .../layout/final.v:67698: ERROR: Cannot add cell
                 `\reset_tree_1_0_1' because a signal with the same name was already created
   ERROR ir      (the same)
   FAIL  parasitics  slow_1p08V_125C: 1288 of 20293 loaded nets have no or partial parasitics
                 (unrouted or open?): reset_tree_1_0_1, reset_tree_1_0_10, ... and 1283 more

3. Diagnosis and fix
====================

The reset and scan-enable trees built at placement name each buffer and
its output net alike. The database holds both, but a Verilog netlist
can't, so the netlist that sign-off writes could not be read back, and
the 1,288 tree nets (644 in each tree) lost their parasitics on the way.
Placement now gives every net that shares an instance's name the suffix
``_net`` once the trees are built (commit ``23323d6``).

4. Figures
==========

The flow's own figures of the same database are given beside sign-off's.

=========================  ===========  ==========
Figure                     flow         sign-off
=========================  ===========  ==========
setup slack, slow          0.689 ns     0.749 ns
hold slack, fast           0.085 ns     0.068 ns
hold slack, slow           0.194 ns     0.183 ns
router markers             0            0
DRC markers                \-           0
utilization                60%          60.1%
=========================  ===========  ==========

Power and IR drop could not run on this database, and stay unchecked
until the next run. The function, logic and project checks were not part
of this run.
