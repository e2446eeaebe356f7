=========================================
Bench mutants 01: survivors of the top
=========================================

1. Run
======

The sign-off mutation check ran on the top with
``signoff run signoff/bdm_top.toml --only lock,design,bench,mutants`` at
commit ``496196c`` (ten bench runs) and again at ``370d3e3``, after the
runs ``stale`` and ``thresholds`` and a READY monitor were added to the
bench.

2. Seen
=======

The first run caught 22 of 30 mutants over all modules (85% needed) and 19
of 20 in control logic.

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   survivor 2 (all): rtl/tile/bdm_deskew_lane.sv:97: u_tile3.g_lane[0].u_deskew.stale_wait stuck at 0
   survivor 10 (all): rtl/top/bdm_axi_slave.sv:131: '~w_held_next' stuck at 1, in the logic of u_axi_slave.wready_q

3. Diagnosis and fix
====================

Mutant 2 sits in the stale-sample rule, which no run reached because every
scan started long after the core reset. The run ``stale`` starts a scan
with deep offsets right after a core reset, so the first pixels read frames
written before it, and catches the mutant. Mutant 10 lets the slave take a
second W beat while the first waits for its AW. A monitor now holds
AWREADY, WREADY and ARREADY to the slave's state table at every aclk edge,
and ``idlewrite`` keeps the next beat valid after a handshake. Both catch
it. ``thresholds`` sweeps the threshold from 1 to 4095.

The six survivors left change nothing at the ports, which internal probes
over all twelve runs confirmed (zero hits of the differing condition,
while the inverted condition fires):

* 7, the merge's position-word term: only a replay group owing no record
  at all would finish early, and every queue entry carries a non-empty
  mask.
* 19, the window's read enable held on: the finish unit and the record
  reader use window data only at a fixed delay after their own reads.
* 21, tile 3's register-bus valid held on: the top's per-tile address and
  data registers change only with that tile's valid, so the tile rewrites
  the value it holds.
* 23, the reduction's flag-valid term of tile 3: the tiles flag in
  lockstep and the mask is read only when a tile flags.
* 25, IDLE's queue-empty term: the scan can be quiet only once the queue
  is empty.
* 29, the lg of a threshold code of 2 to 7: no record can be short below
  a code of about 16, so both versions decide alike.

4. Figures
==========

=============================  ===========  ===========
Figure                         ``496196c``  ``370d3e3``
=============================  ===========  ===========
mutants caught, all modules    22 of 30     24 of 30
mutants caught, control        19 of 20     19 of 20
bench runs                     10           12
Verilator time, all runs       about 4 s    3.4 s
=============================  ===========  ===========

The mutation bar is not met. The check stays open in the sign-off's
pending list with these figures.

5. Tile
=======

The tile's whole run at ``76bb035`` caught 21 of 30 mutants over all
modules, with ``stale`` and ``thresholds`` missing from the tile's own run
list. With both added and a leading-one ladder, a threshold written before
DWELL and an OFFSET, and a core reset that must clear THRESHOLD (commit
``46be9cd``), the tile's check caught 24 of 30 and 19 of 20 in control;
the top's stayed at 24 of 30. Survivors 1, 11 and 27 change nothing at
any port. Survivors 26, 29, 30 and 95 differ only at the tile's own
ports, which the top's bench drives only as the top does: the slot count
and the tile's pixel parity step together, and the register bus holds its
address and data between writes. A bench that drives the tile directly
would reach them and is not written yet.
