==========================================
Top sign-off 03: first whole runs of the top
==========================================

1. Runs
=======

The top was rebuilt from its RTL to GDS on tile views and a tile GDS
written from the frozen RTL, and ran the whole ``signoff run`` twice with
``-j 4``:

* Run 1, on the layout of commit ``1f3ab12`` (lockup latch in chain 5). It
  was stopped by hand after 27 minutes, once its structure, crossings and
  electrical failures were clear, so that the top could be rebuilt with
  their fixes. Gate-level simulation, mutants and DRC had not ended.
* Run 2, on the layout of commit ``a686e2c`` with those fixes, from
  ``fa7366a``, with ``--record``. It took 81 minutes, 79 of them in the
  DRC deck and the gate-level runs.

2. Run 1: seen and fixed
========================

::

   FAIL  structure    5 of 7 items passed
         fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[31]
   FAIL  crossings    2 of 5 items passed
         fail unlisted/func: 3269 crossings with no [[crossing]] entry: aresetn (asynchronous) to
              u_axi_slave.wready_q (clk), rst_n (asynchronous) to u_samples_west.out_valid (clk)
         fail synchroniser/rst_n: rst_n reaches u_tile0.rst_n, which is no flip-flop ...
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst aclk_root/X 15 (at most 8)

* The response bit 0 is always 0 (only OKAY and SLVERR are answered), and
  address bits 1:0 and data bit 31 are ignored by the register map
  (Interface Specification, sections 3.2 and 4.1). They are listed as
  allowed in the top's configuration (commits ``9e9eb8b``, ``a686e2c``).
* The layout flow leaves ``test_mode`` free, so that it also repairs the
  reset bypass paths of shift mode, and the functional mode therefore saw
  both reset pins reach flops through the bypass. The functional mode of
  sign-off now reads a second constraint file that holds ``test_mode`` at 0
  (``a686e2c``).
* The tree builder returned aclk's 113 registers as 15 leaves hung directly
  on the root buffer. The clock tree stage now puts branch buffers of at
  most 8 leaves under any root with more (``1a514d9``).

3. Run 2: seen
==============

Twenty-six checks passed, DRC, power, IR drop, equivalence and the
comparison with the RTL among them:

::

   PASS  drc          3 of 3 items passed, 4742 s
   PASS  power        4 of 4 items passed       total 29.27 mW on the run test=workload
   PASS  ir           2 of 2 items passed       drop/VSS 0.063583 % (at most 1), 0.763 mV
   PASS  rtl          7 of 7 items passed
   FAIL  gatesim      13 of 24 items passed
         fail final/test=workload: fails from seed1: BENCH FAIL 40 errors, first: group kind 0 of
              (200,40) (issue frame 14): got kind=0 beamlet=16 short=0 count=4 mean=9288,
              expected kind=0 beamlet=16 short=0 count=4 mean=46856
   ERROR lvs          11 of 12 items passed
         error inside/bdm_tile: nothing shows that this macro is clean
   OPEN  mutants      24 of 30 caught (pending)
   OPEN  levels       fail bdm_tile: no run of its own has judged this GDS
   FAIL  record       fail pending/*: nothing fails under the pending row bdm_top:record

The tile's own whole run was rerunning into its folder when run 2 started,
so lvs, levels and the tiles' share of power (29.27 mW holds the top's
cells alone) found no passed tile run. The tile passed minutes later
(Tile sign-off 03). The record row was removed from the pending list.

4. Gate-level fault
===================

Eleven of the twelve runs failed on the final netlist from the first
random start, and all passed from the other starts and on the synthesized
netlist. The tiles are simulated as their RTL at the top. Probes of the
tile ports showed identical inputs in both netlists, while tile 1 read its
samples at the wrong offsets. Its offset registers held their random start
through the whole reset.

The tile's reset is its port register, which has no reset of its own. In
a two-state simulation that starts it at 0, the reset stays low from the
start and never falls, and a register behind a closed clock gate then sees
neither a clock edge nor a reset edge. In silicon the reset is a level and
clears it. Every tile clock gate is now also enabled while the tile is in
reset, so gated registers clear at the clock edges in reset (commit
``5347edf``, an RTL change after the freeze, for this failing check). With
that RTL the same gate-level bench passed all twelve runs on the final
netlist from the first random start, and the workload, offset31 and
idlewrite runs from all three starts on both netlists.

5. Figures of run 2
===================

The figures of run 2 are given in the following table, with the layout
before the clock gate change.

================================  ====================================
Figure                            Value
================================  ====================================
setup slack, slow corner          0.963 ns
hold slack, fast corner           0.042 ns
clock skew, port skew             0.270 ns, 0.196 ns
clock latency (mean)              2.583 ns
power, top cells alone            29.27 mW (clock 7.18 mW)
static IR drop, top               VSS 0.064%, VDD 0.062% (at most 1%)
cells (synthesis, placed)         15,376 and 20,159
cell area (standard cells)        362,022 um2
die area                          5,822,428 um2
DRC markers, LVS faults           0 and 0 (tile taken as a black box)
mutants caught                    24 of 30, 19 of 20 in control
================================  ====================================

6. Not checked here
===================

The density rules of the kit's deck were not run. The strict antenna check
of the top's GDS (``make antenna-strict-top``) ran on this layout and found
no marker. The whole run on the layout with the clock gate change is the
clean-checkout run that follows.
