=================================
Starflower-BDM Integration Notes
=================================

Starflower-BDM is handed to the chip integrator as one hard block,
``bdm_top``, that holds four placements of the hardened partition
``bdm_tile``. The block runs at 137 MHz in IHP SG13G2, takes its samples at
the west edge, gives its pixel records at the east edge and its scan position
at the north edge, and is controlled through an AXI4-Lite port at the south
edge. This document lists what is handed over, how each view is built, and
the rules that the chip and its software must keep. Functions and cycle
timing are those of the Starflower-BDM Specification, and the ports are
those of the Starflower-BDM Interface Specification.


1 Deliverables
==============

The views handed over are listed in the following table. Paths are those of
a build from the repository root, and each view is written by the make
target beside it.

=======================================  ==============================================  ===================
View                                     Path                                            Target
=======================================  ==============================================  ===================
top database and DEF                     ``build/bdm_top/final.odb``, ``final.def``      ``make finish-top``
top GDS, tiles and SRAMs merged          ``build/bdm_top/final.gds``                     ``make finish-top``
top netlist, routed                      ``build/bdm_top/final.v``                       ``make finish-top``
top netlist, synthesized                 ``build/bdm_top/1_synth.v``                     ``make synth-top``
tile database and DEF                    ``build/bdm_tile/final.odb``, ``final.def``     ``make finish-tile``
tile GDS                                 ``build/bdm_tile/final.gds``                    ``make finish-tile``
tile netlist, routed                     ``build/bdm_tile/final.v``                      ``make finish-tile``
tile netlist, synthesized                ``build/bdm_tile/1_synth.v``                    ``make synth-tile``
tile abstract (LEF)                      ``build/bdm_tile/views/bdm_tile.lef``           ``make views-tile``
tile Liberty, slow, typical and fast     ``build/bdm_tile/views/bdm_tile_*.lib``         ``make views-tile``
constraints of the functional and        ``constraints/<level>.func.sdc``,               (source)
shift modes                              ``constraints/<level>.shift.sdc``
tile port budgets                        ``signoff/bdm_tile.toml``                       (source)
parasitics from sign-off, three corners  ``parasitics/*.spef`` of each sign-off run      ``signoff run``
flat timing report                       ``build/flat/flat_timing.rpt``                  ``make flat-timing``
=======================================  ==============================================  ===================

The tile's views are written by ``make views-tile`` from its routed
database, one corner a session (slow, typical and fast), and the slow session
also writes the LEF abstract. The top reads these views as they stand and
never rebuilds the tile. The pin assignment of both levels is given in the
Starflower-BDM Floorplan, sections 1 and 3, and lies in the LEF abstract and
the top's DEF. The final stage of each level also writes its own extraction
with coupling capacitors (``build/<level>/final.spef``). Flat timing reads
the sign-off runs' netlists and parasitics from the folders named by
``FLAT_TILE_RUN`` and ``FLAT_TOP_RUN`` (``build/signoff/bdm_tile`` and
``build/signoff/bdm_top`` by default).


2 Building the Views
====================

The ``Makefile`` holds the tile's stages and the checks, ``flow/top.mk`` the
top's layout stages, ``checks.mk`` the scan shift, reset and layout target
checks, ``flat.mk`` flat timing, and ``tools/equiv.mk`` the equivalence
checks. Each stage depends on a hash of its inputs' contents, so it reruns
only when an input changes. The order of a full build is given in the
following table.

=====  ===============================================  ==============================================
Step   Targets                                          Result
=====  ===============================================  ==============================================
1      ``make synth-tile``                              tile netlist and cell count by unit
2      ``make finish-tile views-tile``                  routed tile, GDS, LEF and three Liberty views
3      ``make synth-top``                               top netlist, tiles as black boxes
4      ``make finish-top``                              routed top, GDS with the tiles merged
5      ``signoff run signoff/<level>.toml``             timing, layout and deck checks, parasitics
6      ``make flat-timing``                             both levels timed flat, tile port shares
7      ``make equiv-tile equiv-top``                    netlists proved equal to the RTL
8      ``make scan-sim-top reset-x check-targets``      scan shift, reset unknowns, layout targets
=====  ===============================================  ==============================================

``make flat-timing-negative``, ``make equiv-tile-negative``,
``make reset-x-negative`` and ``make scan-sim-tile-negative`` each feed their
check a broken input, which it must fail. ``make model`` runs the protocol
models and ``make ci`` the checks of every change.


3 Tile Placements
=================

The four tiles sit in two rows of two, with the top's logic in an arm between
the rows. Each orientation turns the tile's pin edge towards the arm and its
south-east corner, which holds the clock, reset, flag and command pins,
towards the die centre. The die is 2,976.48 um by 1,958.04 um. The placements
are given in the following table, in die coordinates (um).

========  ==========  ===========  =================  ==================  ========
Instance  Position    Orientation  Lower left         Upper right         Beamlets
========  ==========  ===========  =================  ==================  ========
u_tile0   north-west  R0           20.16, 1149.12     1468.32, 1935.36    0 to 15
u_tile1   north-east  MY           1508.16, 1149.12   2956.32, 1935.36    16 to 31
u_tile2   south-west  MX           20.16, 22.68       1468.32, 808.92     32 to 47
u_tile3   south-east  R180         1508.16, 22.68     2956.32, 808.92     48 to 63
========  ==========  ===========  =================  ==================  ========

The tile abstract blocks Metal1 to TopMetal1 over its whole outline, so the
top runs no signal over a tile. Only the top's TopMetal2 supply straps cross
the tiles.


4 Tile Ports
============

4.1 Budgets
-----------

Every tile input is registered at the tile edge and every output comes from
a register, so one set of budgets serves all four placements. The budgets
are given in the following table (``constraints/bdm_tile.func.sdc`` and
``signoff/bdm_tile.toml``). A share is counted from the mean clock arrival
at the tile's port registers.

==========  ========================  ================  ==============================
Mode        Outside, inputs           Outside, outputs  Environment
==========  ========================  ================  ==============================
func        0 to 4.379 ns (60%)       0 to 4.379 ns     ``sg13g2_buf_2`` driver, 10 fF
shift       0 to 24.0 ns (60%)        0 to 24.0 ns      as func
==========  ========================  ================  ==============================

The tile keeps 2.92 ns of the 7.299 ns period for each pin-to-register and
register-to-pin path. In the run flat_01 every port of every instance was
timed through and its outside share held within these budgets in both modes
and at both corners. The worst functional-mode shares of each placement are
given in the following table (ns).

=========  ===========  ========  ========  ==========  ===========
Instance   Orientation  In setup  In hold   Out setup   Out hold
=========  ===========  ========  ========  ==========  ===========
u_tile0    R0           3.783     0.112     3.596       0.059
u_tile1    MY           3.868     0.091     3.462       0.074
u_tile2    MX           3.544     0.109     3.504       0.052
u_tile3    R180         3.840     0.084     3.790       0.066
=========  ===========  ========  ========  ==========  ===========

The closest share is ``scan_en`` into ``u_tile1``, 0.511 ns under the budget.
The top leaves ``rec_data[28]``, ``rec_data[29]`` and the ``flag_slot``
outputs of ``u_tile1`` to ``u_tile3`` open, and ``cfg_data[15:12]`` reach only
antenna diodes inside the tile.

4.2 Pins
--------

All 139 signal pins of the tile lie on its south edge on Metal4, 2.88 um
apart, from ``test_mode`` at x = 961.34 um to ``clk`` at x = 1,427.90 um in
the tile's own frame. ``clk`` and ``rst_n`` sit at the south-east corner,
followed towards the west by the flag, command, sample, configuration, record
and test pins. The de-skew SRAMs fill the south edge west of the pins. The
tile has an antenna diode at each input pin, since its own antenna check
can't see the gates that the top's wires end on. The top adds one in the arm
beside each tile input pin and beside each cell input that a tile output
drives.


5 Clocks
========

Both clocks come from one source outside the block, divided and phase
aligned, so that every rising edge of ``aclk`` is a rising edge of ``clk``.
They are given in the following table.

=====  ===========  ============  ================================  ==========================
Clock  func period  shift period  Pin                               Domain
=====  ===========  ============  ================================  ==========================
clk    7.299 ns     40 ns         south channel, TopMetal1          core and tiles
aclk   14.598 ns    40 ns         south channel, TopMetal1          AXI4-Lite slave
=====  ===========  ============  ================================  ==========================

The ``clk`` pin sits at x = 1,485.92 um. Its trunk runs straight up the south
channel to the die centre, where a balanced H reaches the four tile clock
pins, each through a buffer of its own. The tile clock pins lie at
(1448.16, 1149.48), (1528.32, 1149.48), (1448.16, 808.56) and
(1528.32, 808.56) um for ``u_tile0`` to ``u_tile3``.

The tile's timing views give its clock insertion delay from the pin to its
port registers. At the slow corner and the lowest slew their shortest and
longest paths are 1.52 ns and 1.68 ns, and the top's clock stage aims at
their mean, 1.636 ns. The whole top tree is delayed until the top registers'
mean arrival equals the tile pins' arrival plus that insertion, and
``aclk`` is matched to ``clk``. In the run top_cts_01, at commit ``475c3a8``,
the four tile pins were 0.001 ns apart at the slow corner, and the top
registers' mean arrival was 0.021 ns ahead of the tile registers at the slow
corner and 0.004 ns behind at the fast corner. The layout target check found
the tile port registers 0.09 ns off the mean of their top partners on that
routed top.


6 Power
=======

The tile carries its grid on Metal5 and TopMetal1, with 25 VDD and 25 VSS
straps on TopMetal1, 4 um wide and 60 um apart, as its supply pins. The top
carries its grid on TopMetal1 and TopMetal2, and its TopMetal2 straps run
over the tiles and drop vias onto the tiles' TopMetal1 straps. The three
queue SRAMs have their supply pins on Metal4, joined by Metal5 straps. The
Starflower-BDM Floorplan, section 4 gives the top's grid.

The static IR-drop limit of 3% per rail is split between the levels, since
their drops add: 2.0% is the tile's and 1.0% the top's. Neither has been
judged by sign-off yet (section 11). The flow's own grid analysis of the
tile, at the typical corner with an input activity of 0.1 and no workload,
read 0.47% on VDD and 0.48% on VSS (run tile_signoff_02).


7 Resets
========

The block has two active-low resets, ``rst_n`` for the core and the tiles and
``aresetn`` for the AXI4-Lite slave. In functional mode each is sampled by a
two-stage synchroniser on its own clock with no asynchronous clear, so it
asserts and releases on clock edges. Each must be held low for at least 4 cycles of its
own clock with both clocks running.

The two resets are independent, and they may be released in either order.
The slave's READY outputs stay low until both have ended, so the first
transfer waits for the later one. READY rises at the third ``aclk`` edge that
samples the later reset high, and the first handshake that READY allows is
performed normally. The tiles write their first frame at the first frame
with P_f >= b + 4, where b is the first cycle with ``rst_n`` high. A core
reset alone stops the scan and empties the block but leaves the slave
running, and an AXI reset alone leaves the core and the scan running. The
Interface Specification, section 6 gives the port cycles of each.

In test mode (``test_mode`` = 1) the core reset and the reset of every tile
are the ``rst_n`` pin itself and the AXI reset is the ``aresetn`` pin itself.
The synchronisers, the core reset's two delay flops and the tiles' reset port
registers are bypassed, so a shift through them never pulses a reset. Both
pins must be held high during a scan shift.


8 Register Crossing
===================

The AXI4-Lite slave runs on ``aclk`` and the registers on ``clk``. A transfer
crosses by a toggled request and acknowledge, with the fixed timing given in
the following table. E0 is the edge of the transfer's last handshake, or, for
a read held behind a write, the edge of that write's B handshake.

=================================  =============================================
Edge                               Event
=================================  =============================================
E0                                 last handshake of the transfer
E1 (next ``aclk`` edge)            the slave toggles its request
``clk`` cycle ending at E2         the core performs the access and toggles its
                                   acknowledge
E3                                 BVALID or RVALID is loaded, visible after E3
=================================  =============================================

The slave serves one transfer at a time, and a write held together with a
read goes first, also when W comes after AR. A transfer held when a core reset
begins is answered with SLVERR. The paths between the two clocks are timed as
synchronous paths, and there is no asynchronous crossing.


9 Scan
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chain c passes first through chain c mod 2 of tile c / 2 and then through a
share of the top's own flops. In shift mode ``test_mode`` and ``scan_en`` are
1 and both clocks run at 25 MHz. Chain 5 passes from ``clk`` flops to
``aclk`` flops, so both clocks must shift together. The chains of the routed
top are given in the following table, from the flow's chain reports of the
layouts timed in flat_01.

=====  ========  ==========  =========  ======  ==========
Chain  Tile      Tile flops  Top flops  Total   Clocks
=====  ========  ==========  =========  ======  ==========
0      u_tile0   2,244       409        2,653   clk
1      u_tile0   2,244       410        2,654   clk
2      u_tile1   2,244       410        2,654   clk
3      u_tile1   2,244       410        2,654   clk
4      u_tile2   2,244       409        2,653   clk
5      u_tile2   2,244       410        2,654   clk, aclk
6      u_tile3   2,244       409        2,653   clk
7      u_tile3   2,244       410        2,654   clk
=====  ========  ==========  =========  ======  ==========

The scan shift simulation of ``make scan-sim-top``, run at commit
``b9f6473`` on the final netlists of these layouts, shifted a walking one, an
alternating and a random pattern through each chain and compared them after
exactly the chain's length, with no mismatch and no unknown bit. ``scan_en`` reaches the top's flops and the tiles' ``scan_en``
pins through a buffer tree rooted at the mouth of the south channel. The
scan outputs are tied low in the RTL and carry the chains only in the layout.


10 Usage Rules
==============

Software and the sample source must keep the rules in the following table.
The block answers a register write that breaks rules 1 to 4 with SLVERR and
changes nothing. It cannot check the others.

====  ========================================================  ==========================================
No.   Rule                                                      Reference
====  ========================================================  ==========================================
1     Write DWELL, SETTLE, ORIGIN, SIZE, THRESHOLD, REVISIT     Specification, section 9.3
      and OFFSET only while STATUS.IDLE is 1, and after STOP
      wait for IDLE before programming the next scan.
2     Write START only while IDLE is 1, with x0 + width and     Interface Specification, section 3.2
      y0 + height at most 32768.
3     Keep DWELL within 4 to 64 frames.                         Interface Specification, section 4.1
4     START and STOP written together act as STOP alone.        Interface Specification, section 4.2
5     Write START at least two frames after the last OFFSET     Specification, section 2.2
      write, so that the first pixel uses the new offsets on
      both samples.
6     Set SETTLE (0 to 63 frames) to at least the largest       Specification, section 6.2
      offset, rounded up to whole frames, plus the detection
      path.
7     Send ``smp_first`` on every eighth cycle with             Specification, section 2.1
      ``smp_valid``.
8     Hold every AXI VALID low while ``aresetn`` is low.        Interface Specification, section 6.2
9     Clear QUEUE_DROPS with WSTRB[1:0] both set. One lane      Interface Specification, section 4.2
      clears its own byte alone.
====  ========================================================  ==========================================

A THRESHOLD of 0 turns the rescan off, and a REVISIT budget of 0 sends every
rescan request to the queue for replay at the line end.


11 Open Items
=============

There is no list of pending sign-off items (``signoff/pending`` does not
exist). The items below are open according to the run records.

- The top's sign-off has not passed. In top_signoff_01 its power, IR-drop,
  parasitics, electrical and sdc checks failed or could not run. The layout
  rebuilt at commit ``7ae34c5`` fixed the netlist names and the port buffers
  (setup +1.043 ns, hold +0.080 ns, as quoted in that record). No top
  sign-off run is recorded since the limits of the reset, test and shift-mode
  ports were added.
- The DRC and LVS decks have not been run on the top's GDS, nor the kit's
  antenna deck in the form that counts the metal behind a tile pin. The
  tile's decks passed in tile_signoff_02.
- Static IR drop and power have not been judged by sign-off on either level
  (section 6).
- The top's global route left 19 tracks of overflow against the adjusted
  capacity beside the two western queue macros (top_route_01). The detailed
  route ended with no router marker and no antenna violation.
- Flat timing (flat_01) ran the slow and fast corners only, and the two
  levels were extracted apart, so coupling between a tile's wires and the
  top's wires along its edge is not in the parasitics.
- Equivalence with the RTL was proved for the placed tile and the
  synthesized top at commit ``eb9aaad``, and the RTL has not changed since.
  The netlists after the clock tree and routing are not proved.
- The function, logic and project checks of sign-off have not been run on
  either layout.

The Starflower-BDM Design Review, section 3 lists the open items of
verification.
