============================================
Tile sign-off 02: timing, layout and decks
============================================

1. Run
======

The tile was built from its synthesized netlist to GDS and timing views by
``make views-tile finish-tile`` at commit ``641aeb9``, and sign-off ran
with ``--only timing,layout,decks -j 4``. The run took 30 minutes, most of
it in the DRC deck. The layout has the port buffers and the renamed tree
nets of commit ``23323d6``, the sized SRAM clock buffers of ``0402f17`` and
a diode at each input pin (``641aeb9``).

2. Seen
=======

Fifteen checks passed: placement, macros, grid, routing, antenna, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. The worst slacks were as follows.

::

   recovery/func/slow_1p08V_125C  0.59164 ns  rst_n to smp_data_port[0]$_DFF_PP0_/RESET_B
   setup/func/slow_1p08V_125C     0.73494 ns  test_mode to u_reader.g_pixel[5].u_gate.u_cell/SCE
   hold/func/fast_1p32V_m40C      0.067699 ns smp_data_port[3]$_DFF_PP0_/Q to g_lane[0].u_deskew.u_buffer.u_macro/A_DIN[3]
   port_skew/func/slow_1p08V_125C/clk 0.072074 ns (at most 0.5)
   slew/func/typ_1p20V_25C        60.033 ps (at most 150)

Power and IR drop could not run in this run:

::

   ERROR power  run: the workload test=workload fails on the final netlist: BENCH FAIL 40 errors,
                first: scan_out is not 0, after: [cycle 196] ERROR scan_out is not 0

3. Diagnosis
============

The testbench required the top's ``scan_out`` to stay 0, which holds for
the RTL, whose scan outputs are tied low. The layout stitches the chains,
so in the final netlist each tile's ``scan_out`` carries its last chain
register. The check belongs to the testbench, which since commit
``fb57faa`` only holds ``scan_out`` known. Power and IR drop then ran
alone on the same database (``--only power,ir -j 4``) and passed:

::

   PASS  power  total 43.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir     drop/VDD 0.032083 % (at most 2), 0.385 mV at clkbuf_4_1__f_clk
                drop/VSS 0.036583 % (at most 2), 0.439 mV at g_lane[0].u_snr.mantissa[2]$_DFF_PP0_

Before that, the flow's own power-grid analysis had run on the final
database at the typical corner, with an input activity of 0.1 and no
workload. It read 88 mW and a worst static drop of 5.7 mV (0.47%) on VDD
and 5.7 mV (0.48%) on VSS, an estimate well above sign-off's figures but
within the tile's limit of 2.0%.

4. Figures
==========

The flow's figures of the same database are given beside sign-off's. The
flow's setup column includes recovery.

=========================  ===========  ==========
Figure                     flow         sign-off
=========================  ===========  ==========
setup slack, slow          0.661 ns     0.592 ns
setup slack, fast          1.843 ns     1.816 ns
hold slack, slow           0.184 ns     0.191 ns
hold slack, fast           0.079 ns     0.068 ns
global-route overflow      0            \-
router markers             0            0
antenna violations         0            0
DRC markers                \-           0
cells, without fill        \-           20267
cell area, without fill    \-           452533 um2
utilization                60%          60.1%
clock latency, slow        \-           1.793 ns
clock skew                 \-           0.126 ns
power, workload            \-           43.47 mW
static IR drop             \-           0.037%
=========================  ===========  ==========

The function, logic and project checks were not part of this run, and
density was not checked.
