====================================
Top ECO 01: beamlet enables on 1.0
====================================

1. Run
======

The functional ECO of release 1.1 was built by ``make eco-top`` on the
top's routed 1.0 database (``build/bdm_top/final.odb``, whose DEF
``make check-start`` holds to the release 1.0 run's sha256), with the
patched RTL of ``eco/beamlet_enable.patch`` synthesized as the 1.0 top
is. The stages are ``flow/top_eco.tcl`` (patch, places, spares, leaves,
chains, incremental global route and repair) and ``flow/top_eco_route.tcl``
(detailed route, repair on extracted wires, antennas, fill); the final
views come from ``flow/top_finish.tcl``. Each stage takes under 20 s on
4 threads. The attempts below were judged by the stage reports and by the
sign-off's ``equiv``, ``frozen``, ``parasitics`` and ``slack`` checks run
alone on the result.

2. Patch
========

``scripts/eco_cones.py`` compares the 1.0 and 1.1 netlists sink by sink
(register, clock gate and macro inputs, output ports) with 32,768 random
vectors in segments of different one-densities, and takes as changed
every sink whose values differ or whose fan-in reads a new register:

::

   sinks compared       11236
   sinks changed        118
     differing values   95
     reading new ones   117
   new registers        64

The changed sinks are the data inputs of ``decision_mask[63:0]``,
``decision_position[29:0]``, ``decision_slot[3:0]``, ``decision_revisit``,
``decision_push``, ``decision_drop``, ``response_data[15:0]`` and
``response_error``. Random values alone found only 95 of them: a rescan
request that changes only where every short beamlet is disabled is seen
by no uniform vector, which is why the structural rule stands beside it.

Their cones hold 1,998 gates of the new netlist. A cone net whose values
match a net of the start layout's own netlist is taken from the start
instead of copied, once a SAT proof of the two cones (ABC's ``dsat`` on a
miter) shows them equal.

.. list-table:: Reuse of start nets, by attempt
   :header-rows: 1

   * - Reuse rule
     - Gates copied
     - Dead gates swept
     - Sign-off ``equiv``
     - Setup after route (flow)
   * - values alone
     - 740
     - 357
     - FAIL, 67 registers differ (all 64 enables, ``decision_push``,
       ``decision_drop``)
     - +0.59 ns
   * - values, but nothing downstream of a net without a match
     - 1,670
     - 724
     - PASS
     - -0.44 ns
   * - values, each pair proved by SAT
     - 823
     - 358
     - PASS
     - +0.67 ns

In the first attempt the new write strobe of the enables matched the 1.0
strobe, which differs only at the four new addresses, and no vector had
hit them. The prover refuted 13 of 847 matched pairs, and those nets are
copied. The second rule was correct but copied the idle-only write check
twice over, whose new cells landed up to 214 um from their start places.

3. Layout
=========

New cells are placed at the weighted mean of the cells they connect to
and legalized with every start cell locked. The 64 enables got eight
clock leaf buffers on free loads of the leaf-parent level of the
register tree (depth 15), eight scan-enable leaves on free loads of the
scan-enable tree, and eight reset leaves. Spares (25 clusters, 225 spares
and 75 tie cells) went in before the leaves.

The first whole-layout check in the sign-off found two faults, each
mended in the stage:

- The new registers' names were written with bare brackets, which
  readers of the DEF take for a bus index, so the sign-off's parasitics
  check found 202 nets of the new registers without parasitics and power
  found no net. They are now escaped as every start name is.
- The reset leaves hung on the start's reset nets with the most slack in
  the flow's view, which does not hold ``test_mode`` at 0. In the sign-off
  those nets carry the recovery paths of the start registers, and the
  buffers that repair then put on them left the recovery to
  ``u_engine.u_queue.position_capture[7]`` at +0.09 ns. The reset leaves
  now hang on a branch buffer of their own on the tree's root.

Repair on the global routes read the new paths up to 1.1 ns better than
extraction did (the write strobe of ``beamlet_enable[57]``: +0.69 ns
estimated, -0.43 ns extracted). The route stage therefore repairs again
on extracted wires, with start cells locked and kept from sizing, until
0.55 ns is left. By default the repair stopped where 1% of the period
cost more than 1.2% of the cell area, and changed nothing; the stages set
``set_opt_config -area_per_period 20``. Extraction drops the router's
patches from the database, so the router runs once more after the last
extraction.

4. Result
=========

The whole run of the sign-off with ``--record`` on the result (run
``signoff_record_04``, commit ``c1d2b18``) ended SIGNOFF OPEN with 30
checks passed, the mutation score open. Its figures against those of
release 1.0 (``signoff_clean_03``) are given in the following table.

.. list-table:: Sign-off figures of the top, functional mode
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the ECO
   * - Setup, slow corner
     - +0.970 ns
     - +0.573 ns
   * - Hold, slow corner
     - +0.237 ns
     - +0.362 ns
   * - Setup, fast corner
     - +2.503 ns
     - +2.503 ns
   * - Hold, fast corner
     - +0.061 ns
     - +0.122 ns
   * - Clock skew
     - 0.228 ns
     - 0.254 ns
   * - Port skew
     - 0.133 ns
     - 0.158 ns
   * - Power on the workload, with the tiles
     - 208.8 mW
     - 209.7 mW
   * - Static IR drop
     - 0.070%
     - 0.070%
   * - Cells added / removed / resized / moved
     - 
     - 2,125 / 358 / 0 / 0
   * - Nets rerouted
     - 
     - 3,778

The worst setup path after the ECO is a 1.0 path, from
``u_delay_line.read_ptr[2]`` to the slot table's ``owed`` registers, at
+0.573 ns. The read pointer's nets also feed the copied cones of
``decision_position`` through reused start nets, and the buffers that
repair added for those loads lie on it. No path into or out of the new
registers is among the sign-off's worst setup paths. In the final
database's own reports (``eco_new_*.rpt``, extracted wires, no on-chip
variation) the worst into them is the write of ``beamlet_enable[17]``
from the queue's ``tail[6]`` through the idle-only check, at +0.963 ns,
and the worst out of them runs from ``beamlet_enable[47]`` through the
rescan request into ``decision_position[5]``, at +1.652 ns. The least hold
slack into them is +0.122 ns at the fast corner, from ``last_y[1]`` along
scan chain 1 into ``beamlet_enable[30]``, the block's worst hold path. The rescan latency measured by the bench stays
14 cycles. Global routing ended with 2 to 8 gcell edges over their
adjusted capacity (all with free tracks), and the detailed route with 0
violations and no antenna violation.

The 64 registers went into chains 5, 1, 4 and 6, 16 each, between
neighbouring core registers 6 um to 263 um from their group, giving those
chains 426, 426, 425 and 425 top registers.

Of the top's 25 spare flops, 18 got a leaf buffer of their own on a free
load of the leaf-parent level within 100 um. Hanging all 25 had raised the
spread of the register arrivals from 0.229 ns to 0.299 ns at the slow
corner, through leaf wires up to 426 um long; with the 18 it is 0.232 ns.

5. Not checked here
===================

DRC, LVS, the bench and the mutants were not part of the attempts of
sections 2 and 3; the record run of section 4 and the release run cover
them.
