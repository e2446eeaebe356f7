=========================================
Top sign-off 02: timing, layout and decks
=========================================

1. Runs
=======

The top was rebuilt from its placement at commit ``7ae34c5``, with the
port buffers and the renamed scan-enable nets (``make finish-top``), on
the tile views and GDS written at 05:43. Sign-off then ran twice on the
same layout:

* ``--only timing,layout`` in 6 minutes on 4 cores.
* ``--only drc,lvs`` in a separate output folder, in 37 minutes on
  4 cores, after the tile's own run had passed its DRC and LVS on the same
  tile GDS. The top's run took the tile as a black box on that ground.

Cell area is given for the standard cells alone, without fill: the
flow's design area less the four tiles and the three queue macros.

2. Seen
=======

Fourteen checks passed: placement, grid, antenna, parasitics, electrical,
slack, corners, routing, macros, exceptions, constrained, clocks, drc and
lvs. Three failed or could not run:

::

   ERROR power   run the workload test=workload fails on the final netlist: BENCH FAIL 40
                 errors, first: scan_out is not 0, after: [cycle 34] ERROR scan_out is not 0
   ERROR ir      (the same)
   FAIL  sdc     input_delay/func: aresetn: no [[timing.port]] gives input_ns ...; rst_n,
                 scan_en, scan_in[0] and 8 more: no [[timing.port]] gives input_ns ...
                 output_delay/func: scan_out[0] ... and 5 more: no [[timing.port]] gives output_ns
                 input_delay/shift, output_delay/shift: 169 inputs and 147 outputs with no entry

The decks found no marker, with the note that density was not checked:

::

   PASS  lvs    11 of 11 items passed, 989 s
                top/bdm_top pass compared 50348 instances, 20055 nets and 329 ports
   PASS  drc    3 of 3 items passed, 2233 s
                deck pass ran 862 KLayout rules

3. Diagnosis
============

The testbench holds ``scan_out`` at 0, which the RTL ties low, but in the
routed netlist every ``scan_out`` bit is the last flop of a stitched chain,
so the workload stops on the netlist and neither power nor IR drop is
measured. The check belongs to the testbench, which must leave
``scan_out`` free on a netlist with the chains in.

The ``sdc`` failures are those of the first run (``runs/top_signoff_01.rst``):
the limits name no budget for the reset, test and scan ports, nor any
port budget in the shift mode.

4. Figures
==========

The following table gives sign-off's figures beside the flow's own, from
the final stage of the same database.

===============================  ==============  ==============
Figure                           flow            sign-off
===============================  ==============  ==============
setup slack, slow                1.057 ns        1.043 ns
setup slack, fast                2.513 ns        2.578 ns
hold slack, slow                 0.218 ns        0.235 ns
hold slack, fast                 0.098 ns        0.080 ns
clk mean arrival, slow           2.572 ns        2.583 ns
clock skew (sign-off)            \-              0.234 ns
port register skew               \-              0.165 ns
clock slew at registers, typ     \-              55.6 ps
router markers                   0               0
DRC markers                      \-              0
LVS faults                       \-              0
cell area                        360,683 um2     360,683 um2
placed cells                     \-              20,052
global route overflow            48 tracks       \-
===============================  ==============  ==============

The flow's clock report of the final database gives the tile clock pins
at 0.864 ns (slow) and 0.352 ns (fast) within 1 ps of each other, and
the top's core-clock registers 0.073 ns (slow) and 0.031 ns (fast) after
the tile pins plus the tile's insertion delay (1.636 ns and 0.704 ns).
The layout target check puts the tile port registers 0.12 ns ahead of
their top partners' mean, within its 0.3 ns.

5. Not checked
==============

Power and static IR drop are not measured, so the top's share of 1.0% is
unchecked. The level, function, logic and project checks were not part
of these runs, and flat timing across both levels was not run. The
kit's density rules were not run.
