==================================
Top sign-off 01: timing and layout
==================================

1. Run
======

Sign-off ran with ``--only timing,layout`` on the top routed at commit
``475c3a8`` (``make finish-top``), with the tile's views and GDS written
at 05:43. The run took 6 minutes on 4 cores.

2. Seen
=======

Ten checks passed: placement, grid, antenna, routing, macros, corners,
slack, clocks, constrained and exceptions. Slack was 1.043 ns for setup
(slow corner) and 0.099 ns for hold (fast corner). Five checks failed or
could not run:

::

   ERROR power   run yosys exited with 1: .../layout/final.v:29996: ERROR: Cannot add cell
                 `\scan_en_tree_0_1' because a signal with the same name was already created
   ERROR ir      (the same)
   FAIL  parasitics  slow_1p08V_125C: 464 of 19926 loaded nets have no or partial parasitics
                 (unrouted or open?): scan_en_tree_0_1, scan_en_tree_0_10, ... and 459 more
   FAIL  electrical  port_buffers: 123 ports meet logic with no buffer or pad between:
                 pix_data[0], pix_data[10], pix_data[11], pix_data[12], pix_data[13] and 118 more
   FAIL  sdc     input_delay/func: aresetn: no [[timing.port]] gives input_ns ...
                 (and output_delay/func, input_delay/shift, output_delay/shift)

3. Diagnosis and fix
====================

The scan-enable tree that the top's placement builds named each buffer
and its output net alike, as the tile's trees once did. The netlist
written from the database could not be read back, so the 464 tree nets
lost their parasitics and the power and IR-drop checks could not start.
The tree now names its nets with the suffix ``_net``, and the final stage
stops on any net that shares an instance's name (commit ``7ae34c5``).

The top's ports met their registers, the tiles' pins or the scan-enable
tree's root directly. Placement now puts an ``sg13g2_buf_2`` on every
port after the chains are stitched (159 input and 147 output buffers);
the clock ports already meet only their trunk's mouth buffer.

The ``sdc`` failures are outside the flow. The limits give input and
output budgets for the sample, pixel, position and register ports in the
functional mode alone, and none for the reset, test and scan ports in
either mode or for any port in the shift mode, so no change of the
layout or its constraints can pass them.

4. Figures
==========

The following table gives this run's figures beside those of the next
run (``runs/top_signoff_02.rst``), on the layout rebuilt with both fixes.

=========================  ==============  ==============
Figure                     ``475c3a8``     ``7ae34c5``
=========================  ==============  ==============
setup slack, slow          1.043 ns        1.043 ns
hold slack, fast           0.099 ns        0.080 ns
nets without parasitics    464             0
ports without a buffer     123             0
cell area                  360,986 um2     360,683 um2
router violations          0               0
=========================  ==============  ==============

The function, logic, project, level and deck checks were not part of this
run.
