=====================================================
Compact sign-off 02: record run of the 3.0 top again
=====================================================

1. Run
======

The 3.0 top was laid out again at commit ``924c2d2``, whose only change is
the slew aim of the top's clock trees (setting ``top_clock_max_slew``,
0.15 ns at the slow corner; compact_layout_01, top round 5). The tile's
layout did not change: its DEF is ``0cb1fe15...`` as in compact_signoff_01,
and its whole sign-off with ``--release`` in a clean checkout of
``5389ee2`` (SIGNOFF PASS, 29 passed, every recorded figure within 2%)
stood for it. The top then went through a whole ``signoff run --record``
with ``-j 4``, which wrote its figures to ``runs/signoff.csv`` and took
42 minutes beside the project's own checks. Those checks then ran on the
same layouts and sign-off folders. Top DEF: ``b01d00ce...``.

2. Verdict
==========

=================  =====================  ===================================================
Level              Verdict                Open
=================  =====================  ===================================================
bdm_top_compact    SIGNOFF OPEN           mutation score 22 of 30 (26 needed), 18 of 20 in
                                          control; 29 checks passed, goals 5 of 5
=================  =====================  ===================================================

The mutation score stands in ``signoff/pending`` with its reasons; the
draw reads the RTL and benches, which did not change, and its survivors
are those of compact_signoff_01 (6, 16, 18, 21, 23, 25, 27 and 31 over all
modules, 93 and 101 in control). The goal on the top's own power, open in
compact_signoff_01, is met, and its pending row is gone. The figures
against the first record run are given in the following table.

==================================  ======================  ======================
Figure                              compact_signoff_01      compact_signoff_02
==================================  ======================  ======================
top's own power                     17.16 mW                16.18 mW (goal 16.9)
top power with four tiles           176.61 mW               175.63 mW (goal 188.8)
clock trees of the top              827 cells, 4.75 mW      697 cells, 3.88 mW
free register tree                  275 buffers             194 buffers
top setup / hold                    +0.458 / +0.085 ns      +0.527 / +0.084 ns
clock slew at registers, typical    (not recorded)          94.4 ps (limit 150)
clk port skew, slow corner          (not recorded)          0.151 ns (limit 0.5)
IR drop, VDD / VSS                  0.057 / 0.047%          0.066 / 0.047%
top cells as routed, without fill   360,470 um^2            357,206 um^2
cells, top final                    17,152                  17,108
wire length                         1,599,240 um            1,587,080 um
coverage, lines / branches          99.2 / 97.5%            99.2 / 97.5%
==================================  ======================  ======================

The power by kind, from ``scripts/power_table.py`` on both runs, is given
in the following table in mW. Only the clock trees moved; the free
registers draw 0.11 mW less, the registers' own clock pins now seeing
softer edges.

=================  ==================  ==================
Kind               compact_signoff_01  compact_signoff_02
=================  ==================  ==================
free registers     8.307               8.198
gated registers    1.045               1.045
clock trees/gates  4.965               4.094
repair buffers     1.987               1.982
other logic        0.856               0.860
total              17.160              16.180
=================  ==================  ==================

3. Own checks
=============

The project's checks gave the results of the following table.

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
flat timing, four placements, both modes    FLAT TIMING PASS; func setup 0.000 ns (a tile
(``make GRADE=compact flat-timing-grade``)  latch), hold +0.063 ns; shift setup +13.461 ns,
                                            hold +0.063 ns; largest outside shares 3.553 ns
                                            in, 2.625 ns out
mean clock arrival, flat, slow corner       top 2.156 ns, tiles 2.150 to 2.153 ns (2.240
                                            against 2.091 ns before)
layout targets                              TARGETS PASS, 6 of 6; IR 0.04% and 0.07%, tile
                                            port skew -0.041 to -0.073 ns
floorplan, top                              PASS; queue macros 20.06 um and more from every
                                            tile pin; arm 57.94% as sized
SRAM clock lead                             SRAM LEAD PASS; tile 0.344 to 0.677 ns, top 0.545
                                            to 0.679 ns
spare table                                 PASS; tile 319 in 29 clusters, top 264 in 24
scan shift, every chain                     SCAN SHIFT PASS, 8 chains, 0 faults
four-state reset, RTL and netlists          RESET X PASS
strict antenna, top GDS                     ANTENNA STRICT PASS, 0 markers
IR map of the top                           0.796 mV (0.066%) on VDD, 0.565 mV (0.047%) on VSS,
(``make GRADE=compact ir-map-grade``)       as in the sign-off run; every rail crossing has its
                                            via stack
==========================================  ====================================================

The worst VDD node moved from the middle of the arm (0.683 mV) to its west
end, 0.93 um from the core edge: 17 ``buf_1`` and 9 delay cells on port
nets sit on a Metal1 rail fed from one side, 40.96 um from its first via
stack, the place that the IR map of 2.1 (ir_map_01) names as the grid's
weakest. The figure is 7% of the top's limit of 1.0%.

The top's registers now meet the tiles' registers in flat timing: the old
tree came out 0.149 ns later than its aim with no root delay, and the new
one within 0.003 ns of it. The outline, the differential simulation, the
clock gate duty check and the unit proofs read the netlists or RTL, which
did not change, and their results of compact_signoff_01 stand.

4. Flat hold
============

The worst flat hold paths of both modes are still the tile's own, from
``u_finish.write_address[5]`` into the pixel window SRAM, +0.063 ns at the
fast corner. The worst path of the top's own is ``aresetn`` into the first
stage of the AXI reset synchroniser, +0.116 ns. The smallest hold shares
at the tile ports are 0.070 ns in (``cfg_data[9]`` of ``u_tile3``) and
0.074 ns out (``flag_slot[1]`` of ``u_tile0``).

5. Not checked
==============

The kit's density rules were not run, and the block is delivered
unfilled. No chip-level flow has used the views.
