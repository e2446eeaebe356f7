==================================================================
DFT ECO 01: scan enable as every clock gate's test enable
==================================================================

1. Run
======

Release 3.2 moves the test enable of every clock gate of both levels from
``test_mode`` to ``scan_en`` in metal alone, on the routed 3.0 databases
(Specification, section 16). ``make dft-tile`` and ``make dft-top`` run
``flow/scan_enable_eco.tcl`` (query and rewire), ``flow/top_metal_route.tcl``
(the touched nets routed beside held wires), ``scripts/splice_def.py``,
``flow/top_metal_load.tcl``, the finish stage and the GDS merge, and for
the tile its three timing views, one corner to a session. Both chains
take under a minute on 4 threads. The stage scripts are those of commits
``2a1a3e1`` to ``553b02d``; the later commits only added the kinds of the
gates to the stage's report, and the layouts were rebuilt with the same
bytes. The sign-off figures come from the whole ``signoff run --record``
of ``bdm_tile_dft`` at ``a745b48`` and of ``bdm_top_dft`` at ``651ae44``,
and the project's checks from the same layouts, all on this machine's
build folder.

The start is the pair of 3.0 DEFs that ``make check-compact`` holds, and
the ECO writes the 3.2 DEFs in the following table.

=================================  ====================================================================
DEF                                sha256
=================================  ====================================================================
3.0 tile (start)                   ``0cb1fe15018ed243233e5d926bb845f0385d23e87ae7633679da51fa979e156d``
3.0 top (start)                    ``b01d00cec1f538e379275adc49cd940869dc959c24851948744c954e1c94ede1``
3.2 tile, ``build/bdm_tile_dft``   ``aacb722d3e46339f3440f7a8f214d3b0bc5a64f02f197fa3bdf3f4a9b357a546``
3.2 top, ``build/bdm_top_dft``     ``541b5f582b4bcbcebec8a1c5839c92bd0dffa88b8f7819624ec613ed368b997d``
=================================  ====================================================================

2. Rewiring
===========

The stage finds 97 gates in the tile (41 register, 56 latch write) and 69
at the top, all register gates, by the master ``sg13g2_slgcp_1``, and
tells the kinds apart by the inversions from ``clk`` to each clock pin.
It traces ``test_mode`` and ``scan_en`` through their repeaters and moves
the highest repeater whose loads are all test enables. From
``reports/scan_enable_eco.rpt``:

::

   bdm_tile  _1811_/A          net13500  -> scan_en_tree_root_net         186.4 um   9/32 gates
             spare_c20_inv_0/A tie net   -> scan_en_tree_root_net         118.5 um   spare
             rebuffer13516/A   net13498  -> scan_enable_spare_c20_inv_0   102.2 um  32/24 gates
             scan_en_tree_root_net  sg13g2_buf_16  fanout 5 -> 7
   bdm_top   8 repeaters (59 gates) and 10 gates, 5.0 to 53.9 um, onto 16 nets,
             fanout at most 8, no spare

The rewired nets, and only they, lose their wires and are routed on
Metal2 to Metal4 in a session that holds every other net as special
wiring. Both routes end with no violation. The tile routes 5 nets in
1,678 um (1,034 on Metal3, 634 on Metal4), the top 22 nets in 2,821 um.
The top's global route estimated one antenna violation, which detailed
routing and the finish stage's antenna check do not show.

3. Frozen layout
================

The sign-off's ``[frozen]`` check passes at both levels with the base
layers, placement, clock tree, pins, pin order, outline and the layers
above Metal5 kept, and gives the following figures. ``make held-wires-dft``
compares every net that the ECO did not touch, and both supply nets, with
the 3.0 DEF.

=====  =====  =======  =======  =====  =============  ================================
Level  Added  Removed  Resized  Moved  Nets rerouted  Held nets as in 3.0
=====  =====  =======  =======  =====  =============  ================================
tile   0      0        0        0      5              20,935 and 2 special nets
top    0      0        0        0      22             16,821 and 2 special nets
=====  =====  =======  =======  =====  =============  ================================

The old wires of the rerouted nets reached Metal5, so the masks of Metal1
to Metal5 and Via1 to Via4 change at both levels (``doc/tables/masks_3_2.csv``,
``make mask-list-dft``). The tile's Metal3 changes by 214 um2 of shapes
and its Metal5 by 148 um2. The tile uses one spare, ``spare_c20_inv_0``,
and the top none (``doc/tables/spares_3_2.csv``).

4. Tile views
=============

``make view-compare-dft`` compares the 3.2 views with those of 3.0. The
abstract keeps every pin and obstruction; only the order of the supply
pins in the file differs.

=========  ==================================  ========================================
Pin        3.0 to 3.2                          Reason
=========  ==================================  ========================================
scan_en    0.0423 pF (slow) unchanged, arcs    held at 0 in functional mode, in which
           2 to 0                              the views are written
test_mode  0.0135 pF (slow) unchanged, no arc  unchanged
others     capacitance unchanged, tables up    the port registers' mean clock moved
           to 4.6 ps apart                     from 1.1887 to 1.1921 ns (slow)
=========  ==================================  ========================================

The 3.0 database written with the 3.2 constraints gives 1.1887 ns again,
so the move of 3.4 ps comes from the layout. The rerouted nets run beside
clock wires, whose extracted capacitance the timing view counts.

5. Timing and power
===================

The sign-off's figures before and after are given in the following
table. The 3.0 figures are those of its release run.

=======================  ==============  ==============  ==============  ==============
Figure                   3.0 tile        3.2 tile        3.0 top         3.2 top
=======================  ==============  ==============  ==============  ==============
setup, func              0.000 ns        0.000 ns        +0.527 ns       +0.527 ns
hold, func               +0.063 ns       +0.063 ns       +0.084 ns       +0.084 ns
setup, shift (slow)      +12.385 ns      +5.274 ns       +13.459 ns      +13.459 ns
power on the workload    39.863 mW       39.864 mW       175.630 mW      175.638 mW
wire length              891,228 um      891,482 um      1,587,080 um    1,586,100 um
=======================  ==============  ==============  ==============  ==============

The tile's worst shift path is now the fall of ``scan_en`` to the write
gate of ``g_lane[0].u_accumulator.g_beamlet[0]``, captured at the falling
edge with the 12 ns outside share. Flat timing of both netlists (``make
flat-timing-dft``) passes: shift setup +7.160 ns and hold +0.063 ns, and
the share that the top leaves at each tile's ``scan_en`` pin is 9.95 ns to
10.15 ns against 12 ns. Its judge first read that share as 30 ns, taking
the launching edge a whole period before the falling edge that captures;
``flow/flat_timing.tcl`` now takes the rising edge before it.

6. Function and equivalence
===========================

``make equiv-dft-tile`` proves the 3.2 tile's netlist equal to the patched
RTL with ``scan_en`` at 0 and ``test_mode`` free, and
``make equiv-dft-tile-negative`` finds the difference against the 3.0 RTL
at all 97 gates' inputs, as it must. The sign-off's equiv and rtl checks
pass at both levels. The clock gate duty of the 3.2 RTL on the workload
(``make gate-duty-dft``) equals that of 3.0 gate for gate: 554 gates
within their limits.

The tile catches 29 of 30 mutants and 20 of 20 in control, on the draw of
the patched RTL. The top catches 24 of 30 and 20 of 20. Its draw is that
of 3.0 at the same sites, except that 18 and 21 (all) and 93 and 101
(control), which hold a clock gate open and survived in 3.0, are set
aside by the command as changing only scan mode and redrawn as 32, 33,
112 and 113, all caught. The six survivors are those of 3.0 (6, 16, 23,
25, 27, 31). ``formal/mutants/prove_compact.sh`` with the 3.2 sources and
draw proves 25's reduction part and 31 (both parts) again. The harnesses
of 23 and of 25's lockstep part tie ``test_mode`` on units whose port is
now ``scan_en`` and did not build, so those rest on the 3.0 proofs of
release 3.1, whose units the patch changes only at that port.

7. Scan
=======

Scan shift through all 8 chains of both netlists passes, as do the
four-state reset of the patched RTL and of both netlists, the six layout
targets and the strict antenna check of the top's GDS (no marker). The
scan capture check gives the figures of the following table, with 512
random loads, seed 1 and three capture pulses.

==========  =================  ===================  ===============  =======
Level       Register gates     Latch write gates    All              Verdict
==========  =================  ===================  ===============  =======
3.2 tile    82 of 82           80 of 112            162 of 194       pass
3.2 top     106 of 138         none                 106 of 138       pass
3.0 tile    0 of 82            0 of 112             0 of 194         fail
3.0 top     0 of 138           none                 0 of 138         fail
==========  =================  ===================  ===============  =======

Every fault left in 3.2 is in the check's lists with its reason
(Specification, section 16.7). A 3.2 tile with the write gate of
``g_lane[0].u_accumulator.g_beamlet[3]`` left on ``test_mode`` fails on
that gate's two faults alone. The check reads the registers after the
capture pulses rather than shifting them out, since every gate is open
while the chains shift and the shift check covers the chains.

8. Not run or open
==================

- The top's mutation score, 24 of 30 against 26, in a pending row.
- No ATPG run: 32 faults of the tile and 32 of the top stay undetected by
  random loads, one of them untestable.
- The 23 and 25 lockstep harnesses were not run on the 3.2 text.
