==================================================
Grade trial 01: the 1.2 RTL at 6.25 ns on 1.x flow
==================================================

1. Run
======

``make trial-grade`` synthesized the 1.2 RTL of both levels at 6.25 ns
(``constraints/bdm_tile_160.func.sdc``, ``constraints/bdm_top_160.func.sdc``)
and placed them on the 1.x floorplans with the 1.x flow, scan, clock gates,
5% OCV and 0.22 ns of setup uncertainty, into ``build/trial_160``. The
grade's settings file was replaced by an empty one, so nothing of the
grade's own plan was in. The top read the grade tile's views, the only ones
timed at 6.25 ns. The scripts are those of commit ``8aa753b``. The classes
were read by ``flow/path_classes.tcl`` at the slow corner, with ideal clocks
and ``test_mode`` held at 0 as sign-off holds it in the functional mode.

Synthesis left the tile at -0.478 ns (16,811 cells) and the top at
-0.537 ns (15,862 cells), with ideal clocks and wires by fanout, against
+0.456 ns and -0.137 ns for the 1.2 netlists at 7.299 ns. The worst paths were the SNR lane's
digit counts behind the ``dwell`` register and the slot table.

2. Paths by class
=================

Every class met 6.25 ns at placement, as the following table gives.

==========================================  ======  ======  =============================================================
Class                                       Tile    Top     Worst path
==========================================  ======  ======  =============================================================
tile logic                                  +0.075          ``u_registers.dwell[1]`` to ``g_lane[0].u_snr.count_digit[2][15]``
SRAM reads                                  +0.126  +0.158  ``u_window.u_window.u_macro/B_DOUT[25]``, ``u_position/B_DOUT[1]``
SRAM inputs                                 +4.159  +3.372  read enables into ``B_MEN``
tile ports, tile side                       +1.057          ``smp_data[5]`` into its port register
tile ports, top side                                +1.342  ``u_tile2/rec_valid`` to ``u_engine.u_merge.record[2][1][5]``
rescan loop, R+11                                   +4.009  ``u_tile1/flag_valid`` to ``u_reduction.reduction_mask[20]``
top logic                                           +0.445  ``u_delay_line.read_ptr[3]`` to ``u_slot_table.owed[1][17]``
AXI                                                 +1.117  ``u_axi_slave.request_addr[0]`` to ``queue_drops[15]``
scan position                                       +0.572  ``defl_x[1]``
pixel output                                        +0.848  ``pix_ready`` into ``pix_data[45]``
==========================================  ======  ======  =============================================================

The flow's own summary at placement reads -0.714 ns in the tile, on the
reset recovery paths from ``rst_n``. These pass the reset bypass mux with
``test_mode`` at 1, which only the flow leaves free, and they are timed at
40 ns in the shift mode.

3. To the end with the 1.x clock tree
=====================================

The first layouts of the grade went on through the clock tree and routing
with the 1.x method for the SRAM clocks, which hangs each macro on the
feeding net of its captures' leaf. In the tile it stopped at the clock
tree: the new tree was built of inverter pairs and every feeding net of
the captures' leaves was full or behind an inverter
(``every leaf of the registers behind g_lane[0].u_deskew.u_buffer.u_macro is
fed by a full net``). At the top the method held and the top routed, but
the queue reads balanced with their captures missed by 0.060 ns at 22
endpoints with extracted wires::

   SRAM -> u_engine   -0.060   22   u_engine.u_queue.u_mask_high.u_macro/B_DOUT[21]
                                      -> u_engine.u_queue.mask_capture[53]$_DFF_PP0_/D

The clock to output of the macros, about 5.3 ns at the slew and load of
these pins, leaves a balanced capture too little of 6.03 ns once the tree's
skew and the derate on the clock paths are in.

4. Plan
=======

The SRAM reads alone need a change, and it is at their cause: the macros
are clocked ahead of their capture registers (Starflower-BDM Specification,
sections 13.2 and 13.8). Every other class is left to the flow's repair.
No RTL change is needed. The spares of the grade were planned from the
1.2 record in the same step.
