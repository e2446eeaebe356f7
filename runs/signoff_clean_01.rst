==============================================
Clean sign-off 01: make signoff from a checkout
==============================================

1. Run
======

``make signoff`` ran with ``SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``4c04d5c``, with an empty build folder, on 4 threads for the flow
and ``-j 4`` for sign-off. The tile was rebuilt from its RTL to GDS and
views, then the top's layout, the whole sign-off of each level and the
project's own checks were to follow.

2. Seen
=======

The tile's layout rebuilt in about 4 minutes, and its whole sign-off run
passed 27 checks and failed one:

::

   FAIL  mutants      1 of 2 items passed, 1828 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bdm_tile (not signed off): 27 passed; failed: mutants

The clone's pending list did not yet hold the tile's mutation row, so the
verdict read FAIL rather than OPEN. Setup slack was 0.592 ns (slow
corner), hold slack 0.068 ns (fast corner), power 43.5 mW on the workload,
DRC and LVS clean.

The top's layout stopped at its clock tree:

::

   Error: top_cts.tcl, 239 every leaf of the captures of u_engine.u_queue.u_mask_high.u_macro is fed by a full net

3. Diagnosis and fix
====================

The top's netlist had changed since its last layout (the COMMAND write
fix of ``76bb035``), and the new tree left every net that feeds the
queue SRAMs' capture leaves at the fanout limit of 8, where the stage
hangs a copy of the leaf buffer for the SRAM clock. The tree is now built
of buffers alone, and when every feeding net is full the SRAM clock pins
join a capture leaf's own net with room (commit after ``4c04d5c``). In the
same clone the top's clock tree then passed and the top was routed to
GDS (``make finish-top``); the queue SRAM clock pins arrived within
0.004 to 0.042 ns of their captures' mean at the slow corner.

4. Not reached
==============

The top's whole sign-off run was started after the tile's and had not
ended when the session closed, so the top's verdict, flat timing on the
rebuilt levels, the scan shift and reset simulations and the target
check of this run are not recorded here. The tile's figures of this run
are committed in ``runs/signoff.csv``.
