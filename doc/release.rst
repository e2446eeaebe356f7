=========================
Starflower-BDM Releases
=========================

Eight releases of Starflower-BDM have been made. Release 1.1 is the first
change of the released block, made on the layouts of release 1.0 so that
their closure, pins and placement are kept. Release 1.2 is the first change
made in metal alone, on the layouts of release 1.1. Release 2.0 is a faster
speed grade of release 1.2, at 160 MHz, laid out anew from the same RTL,
and release 1.2 stays the 137 MHz grade. Release 2.1 is the 160 MHz grade
with clock gating for power, and release 2.0 stays the released 160 MHz
grade until 2.1 is taken up. Release 3.0 is release 2.1 in outlines 12%
smaller at the tile and 9.5% at the top, and release 2.1 stays the
released 160 MHz grade beside it. Release 3.1 changes no design. It signs
off the tops of 1.0 and 3.0 again, with the sign-off command given more
time for its proofs, and records a verdict for every surviving mutant.
Release 3.2 is release 3.0 with every clock gate's test enable taken from
the scan enable, made in metal alone on the routed 3.0 layouts.

1 Release 3.2
=============

Release 3.2 is release 3.0 with the test enable of every clock gate of
both levels taken from ``scan_en`` in place of ``test_mode``
(Specification, section 16). A test program holds ``test_mode`` high
through shift and capture, so in 3.0 every gate was open in every capture
cycle and no scan pattern tested a gate's enable or the word selection of
the tile's latch arrays. In 3.2 the gates are open only while the chains
shift. Function, registers, ports, memories, clocks, functional port
budgets, timing targets, power and area goals, outlines and pins are
those of 3.0, and with ``scan_en`` and ``test_mode`` at 0 every port
behaves as in 3.0 in every cycle. Its levels are ``bdm_tile_dft`` and
``bdm_top_dft``, with the locked limits of 3.0. Releases 1.0 to 3.0 build
unchanged.

1.1 Changes
-----------

The RTL change is a fifth patch, ``eco/scan_test_enable.patch``, applied
after the four others to a copy of the sources (``make dft-src``). It
passes ``scan_en`` to every unit with a gate and connects it to each gate
wrapper's test enable, and changes nothing else. The layouts are
metal-only ECOs of the routed 3.0 databases, the tile first and then the
top with the 3.2 tile's views and GDS (run record dft_eco_01). The gates
rewired are given in the following table.

=====  =====================  ====================  ============================================
Level  Gates                  Pins moved            New drivers
=====  =====================  ====================  ============================================
tile   41 register, 56 latch  2 repeaters           the ``scan_en`` root buffer, directly and
       write                                        through the spare inverter ``spare_c20_inv_0``
top    69 register            8 repeaters, 10       16 nets of the ``scan_en`` tree, fanout at
                              gates                 most 8, no spare
=====  =====================  ====================  ============================================

The sign-off's ``[frozen]`` check gives no cell added, removed, resized or
moved at either level, and 5 nets rerouted in the tile and 22 at the top.
Every other net keeps its 3.0 routing (``make held-wires-dft``). The
masks of Metal1 to Metal5 and Via1 to Via4 change at both levels, since
the old wires of the rerouted nets reached Metal5
(``doc/tables/masks_3_2.csv``). The tile's pins and abstract are those of
3.0. Its timing views lose the two arcs of ``scan_en``, which the
functional mode now holds at 0, and keep every pin capacitance, and the
other arcs move by up to 4.6 ps with the port registers' clock.

In functional mode ``scan_en`` is held at 0 by case analysis, as
``test_mode`` is. The shift mode of 3.2 holds only ``test_mode`` and
leaves ``scan_en`` free, with an outside share of 8 ns at the top and
12 ns at the tile, so that its fall to every test enable is timed.

1.2 Timing and scan
-------------------

The timing before and after the change, from the record runs, is given
in the following table.

=======================  ==============  ==============  ==============  ==============
Figure                   3.0 tile        3.2 tile        3.0 top         3.2 top
=======================  ==============  ==============  ==============  ==============
setup, func              0.000 ns        0.000 ns        +0.527 ns       +0.527 ns
hold, func               +0.063 ns       +0.063 ns       +0.084 ns       +0.084 ns
setup, shift (slow)      +12.385 ns      +5.274 ns       +13.459 ns      +13.459 ns
power on the workload    39.863 mW       39.864 mW       175.630 mW      175.638 mW
=======================  ==============  ==============  ==============  ==============

The tile's worst shift path is the fall of ``scan_en`` to a latch write
gate at the falling edge. Flat timing of both netlists gives shift setup
+7.160 ns, and the top leaves 9.95 ns to 10.15 ns of the tile's 12 ns
share at each tile's ``scan_en`` pin. The scan capture check, with
stuck-at-0 and stuck-at-1 on every gate's enable, 512 random loads and
three capture pulses, gives the figures of the following table.

==========  ===============  =======
Level       Faults detected  Verdict
==========  ===============  =======
3.0 tile    0 of 194         fail
3.0 top     0 of 138         fail
3.2 tile    162 of 194       pass
3.2 top     106 of 138       pass
==========  ===============  =======

The 64 faults left in 3.2 are named with their reasons in the
Specification, section 16.7, and one of them is untestable.

1.3 Sign-off
------------

Both levels went through a whole ``signoff run --record`` (dft_eco_01).
``make signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in a clean
checkout of the release commit ``431e994`` (run signoff_clean_11, 76
minutes). It held all eleven DEFs of 1.0 to 3.0 to their sha256, built
both 3.2 levels with the bytes of the record run, ran the whole sign-off
of the 1.0 and 3.2 levels and the project's checks of 3.2, and ``make
handoff-dft top-pins-dft`` then passed in the same checkout (handoff_08).
The verdicts are given in the following table.

==================  ============  ==========================================================
Level               Verdict       Open
==================  ============  ==========================================================
bdm_tile (1.0)      SIGNOFF PASS  none
bdm_top (1.0)       SIGNOFF FAIL  mutation score, 24 of 30 caught (26 needed); 29 checks passed
bdm_tile_dft        SIGNOFF PASS  none; 28 of 30 and 20 of 20 mutants with its own bench
bdm_top_dft         SIGNOFF FAIL  mutation score, 24 of 30 caught (26 needed), 20 of 20 in
                                  control; 30 checks passed
==================  ============  ==========================================================

Every recorded figure matched its record, and the frozen check passed at
both 3.2 levels. ``bdm_top_dft`` is not signed off. Its draw
is that of 3.0 at the same sites, except four mutants that hold a clock
gate open, which the command now sets aside as changing only scan mode
and redraws, and its six survivors are those of 3.0 with the answers of
release 3.1. No survivor comes from the patched text.

1.4 Known limitations
---------------------

* The top's mutation score is below the bar, as in every release.
* Random scan loads leave 63 testable enable faults undetected, and no
  ATPG run has made patterns for them. The latch words are on no chain,
  and a test program must still write and read them (Integration Notes,
  section 6.2).
* The limitations of 3.0 (section 3.6) stand, but for the clock gates'
  test enable.

1.5 Build and checks
--------------------

``make dft-src`` applies the patch, and ``make dft-tile dft-top`` builds
both levels from the routed 3.0 layouts (``make GRADE=compact grade-tile
grade-top``). The checks of 3.2 are ``make held-wires-dft``,
``equiv-dft-tile``, ``flat-timing-dft``, ``scan-sim-dft``, ``reset-x-dft``,
``check-targets-dft``, ``antenna-strict-dft``, ``spare-table-dft``,
``mask-list-dft``, ``view-compare-dft``, ``gate-duty-dft``,
``scan-capture-tile`` and ``scan-capture-top``, with the failure cases
``held-wires-dft-negative``, ``equiv-dft-tile-negative``,
``scan-capture-compact-negative`` and ``scan-capture-one-gate-negative``.
``make handoff-dft`` writes the hand-off views, ``make top-pins-dft``
holds the top's pins to those of 3.0, and ``make image-dft`` draws the
rerouted nets and the used spare of each level
(``doc/images/bdm_tile_dft_change.png``, ``doc/images/bdm_top_dft_change.png``). ``make signoff`` builds
3.2 after 3.0 and runs both 3.2 levels whole with these checks beside
them. It leaves out the whole runs of 3.0, whose DEFs it holds to their
sha256, and the 3.0 checks that read them. CI synthesizes both 3.2
levels and runs the sign-off's early checks on their netlists, the
lock, design, bench, mutation and coverage checks of both levels, the
capture check on the placed 3.0 tile and its rewired copy (``make
scan-capture-ci-placed``) and the gate duty.

2 Release 3.1
=============

Release 3.1 of Starflower-BDM is commit ``ee09ba7`` (tag ``v3.1``). Its
layouts are those of releases 1.0 to 3.0, byte for byte, and no RTL,
constraint, layout script, testbench or mutant draw changed. Its only
change to a sign-off configuration is ``patience = 5`` in those of the
1.0 top (``signoff/bdm_top.toml``) and the 3.0 top
(``signoff/bdm_top_compact.toml``), which multiplies every tool's
time-out of the sign-off command.

2.1 The mutation check
----------------------

The top of every release fails one check of the sign-off, its mutation
score over all modules. The command replaces a mutant that its own proof
shows to change no output, and counts one still undecided after its
limit as a survivor. On a design of about 21,000 registers the proof
decides none. With ``patience = 5`` the command still runs each proof
under a limit of 20 s of CPU and its set-aside analysis under the same
limit as without the key (patience_01). The draws and every verdict of
both tops are the same with the key and without it, so the key was not
raised again and was not given to the tops of 1.1, 1.2, 2.0 and 2.1,
which keep their records.

Each survivor was then given a proof of the project's own, on a unit of
the real RTL. A proof counts only where it ended twice in a row with the
same script and limit (mutants_top_01, mutants_slot_owed_01). No
survivor was reached from the ports. For 6, 7, 25 and 27 no directed
stimulus was built, since each needs a state (a replay group that owes no
record, a queue entry left after the scan) that no proof or bench run
showed, so no testbench case was added and the testbenches are those of
3.0. The verdicts of 1.0's survivors are given in the following table,
before this release and after it. The command's verdict is "survived" for
every one, before and after.

==========  ==========================================  ===========================  ==================================
Survivor    Mutation                                    Own verdict before           Own verdict after
==========  ==========================================  ===========================  ==================================
7           merge's position term held at 1             open, no proof               undecided (merge part proved)
19          tile 2's window read enable held at 1       undecided after 3,000 s      proved, 1 s and 1 s
21          tile 3's register-bus valid held at 1       proved once, 231 s           proved, 268 s and 467 s
23          tile 3's flag valid in the reduction        proved once, 298 s           proved, 25 s and 22 s
25          queue-empty term of IDLE held at 1          undecided after 1,500 s      undecided, not attempted again
29          a bit of the threshold's normaliser         proved by the SNR floor      proved, 1 s + 2 s, twice
102         slot table's owed count written every       not worked                   proved, 8 s and 7 s
(control)   cycle
==========  ==========================================  ===========================  ==================================

The verdicts of 3.0's survivors are given in the following table.

==========  ==========================================  ===========================  ==================================
Survivor    Mutation                                    Own verdict before           Own verdict after
==========  ==========================================  ===========================  ==================================
6           merge's position term held at 1             undecided after 900 s        undecided (merge part proved)
16          reset taken off one latch of a sum          first frame restarts it      unchanged, no proof
18          a tile SNR stage's clock gate held open     duty check                   unchanged
21          tile 2's window read enable held at 1       proved, 3 s                  proved, 2 s and 3 s
23          tile 3's register-bus valid held at 1       proved, 34 s                 proved, 38 s and 39 s
25          tile 3's flag valid in the reduction        proved once, then undecided  proved, 44 s + 1 s and 32 s + 0 s
27          queue-empty term of IDLE held at 1          undecided after 900 s        undecided after 900 s
31          a bit of the threshold's normaliser         proved                       proved, twice
93          a tile's final-result gate held open        duty check                   unchanged
(control)
101         a register file gate held open in reset     duty check                   unchanged
(control)
==========  ==========================================  ===========================  ==================================

A clock gate held open changes no port, and the benches may not reach
inside the design, so no bench case can catch survivors 18, 93 and 101;
``make gate-duty-compact`` fails on each, and the sign-off does not count
it. Survivors 6 and 7 differ only after a replay group is loaded that owes
no record, which needs a replay mask without a bit set; 25 and 27 differ
only while the scan is quiet and the queue is not empty. Neither state was
reached, and neither proof ended.

2.2 Sign-off
------------

Both changed levels went through a whole ``signoff run --record``
(record_31_01), and ``runs/signoff.csv`` did not change. ``make signoff``
with ``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of the
release commit (run ``signoff_clean_10``, 65 minutes). It rebuilt the
layouts of every release and held all eleven DEFs to their sha256, the two
of 3.0 among them (``make check-compact``), ran the whole sign-off of the
1.0 tile and top beside the later layouts and of both 3.0 levels, and the
project's own checks of 3.0. The verdicts are given in the following table.

==================  ============  ==========================================================
Level               Verdict       Open
==================  ============  ==========================================================
bdm_tile (1.0)      SIGNOFF PASS  none
bdm_top (1.0)       SIGNOFF FAIL  mutation score, 24 of 30 caught (26 needed), 19 of 20 in
                                  control; 29 checks passed
bdm_tile_compact    SIGNOFF PASS  none
bdm_top_compact     SIGNOFF FAIL  mutation score, 22 of 30 caught (26 needed), 18 of 20 in
                                  control; 29 checks passed
==================  ============  ==========================================================

The tiles caught 27 of 30 and 20 of 20 mutants (1.0) and 27 of 30 and 19
of 20 (3.0) with their own benches. ``bdm_top`` is not signed off in any
release. The pending rows of both tops stay plain misses: 6 and 27 of 3.0
and 7 and 25 of 1.0 have no established reason, so caught and proved
survivors do not make up the bar. Every figure of both tops in the release
run equals its record.

2.3 Known limitations
---------------------

* The mutation score of every release's top is below the bar, and the
  command's own proof decides no survivor at any patience it was given.
* Survivors 6 and 27 of 3.0 and 7 and 25 of 1.0 are undecided, and their
  reasons are read from the RTL.
* Every clock gate takes ``test_mode`` as its test enable, so no scan
  pattern tests the gates' enables or the 3.0 latch arrays' word
  selection (Integration Notes, section 6.1).
* The limitations of 3.0 (section 3.6) stand.

2.4 Build and checks
--------------------

Release 3.1 builds as releases 1.0 to 3.0 do (sections 3.7 to 8.4). Its
``make signoff`` adds the whole sign-off of the 1.0 tile and top beside
the later layouts and the sha256 check of the two 3.0 DEFs (``make
check-compact``).

CI runs its steps in three lanes side by side, pinned to 7, 4 and 4
threads of the machine's 15. The first lane runs the 3.2 top's draw, the
second the 3.2 tile's draw and coverage with the function checks of 1.0,
1.2 and 3.0, and the third every step that calls make, one at a time,
with the 3.2 top's coverage, followed by the function checks of 2.0 and
2.1. The draws and coverage of 1.0 to 3.0 and the duty check and tile
placement of 1.2, 2.0 and 2.1 repeat steps on locked inputs and are left
to their release records. The times of CI alone in a fresh clone are
given in the following table.

=========  =============================================  ========
Commit     Steps                                          Time
=========  =============================================  ========
96113ac    one at a time                                  31 min
825e42c    three lanes, before they were balanced         903 s
ec043ee    three lanes, before they were balanced         1,224 s
6d717a7    three lanes, balanced, with an empty HOME      988 s
3b4519b    3.2 draws, coverage and early checks           1,022 s
=========  =============================================  ========

At ``6d717a7`` all 37 steps passed, and the 3.0 top's draw, the longest
step, took 986 s. At ``3b4519b`` all 45 steps passed with an empty HOME,
the 3.2 top's draw took 982 s, and the second lane, with the 3.2 tile's
draw and coverage (810 s), ended last. The two times before the lanes were balanced differ
because the machine's speed varied.

Findings 94 to 98 of the Design Review were raised and dealt with in this
release: the tops' mutation bar, the time of CI, the test enable of the
clock gates, the outline aspect in the README and a tool's name in a run
record.

3 Release 3.0
=============

Release 3.0 of Starflower-BDM is commit ``1624f91`` (tag ``v3.0``). It is
release 2.1 in smaller outlines, with the function, registers, ports,
memories, clocks, port budgets and timing targets of 2.1, and every port
behaves as in 2.1 in every cycle (Specification, section 15). Its levels
are the configurations ``signoff/bdm_tile_compact.toml`` and
``signoff/bdm_top_compact.toml``, with the specification's limits of 2.1
and the area and power goals of 3.0. Its RTL change is a fourth patch,
``eco/area_recovery.patch``, which make applies after the three others to
a copy under ``build/compact/src`` (``compact.mk``), so that releases 1.0
to 2.1 build as before. Its layouts are built in
``build/bdm_tile_compact`` and ``build/bdm_top_compact`` (``make
GRADE=compact grade-tile grade-top``) from the 2.0 constraints and the
settings of ``flow/grade_compact.tcl``. ``make check-lp`` holds the two 2.1
DEFs to the sha256 of a clean ``make signoff`` of commit ``8e06b84``,
beside the checks of the earlier DEFs.

3.1 Changes
-----------

The changes are given in the following table.

=========================================  =====================================================
Change                                     Reason
=========================================  =====================================================
four register arrays of the tile become    a latch with reset takes 27.2 um^2 against 63.5 um^2
latch arrays: the accumulator's beamlet    for a scan flop, and these arrays are written one
words, the record reader's pixel and       word a cycle through a gate, so 2,048 bits save
output FIFOs, the finish unit's lane 1     74,317 um^2 of the tile's cells as sized
buffer
a write gate on the inverted clock         the word is open in the second half of its write
(``bdm_latch_gate``)                       cycle and closes at the edge that ends it, so it
                                           holds what the register held and no port changes
tile 1,367.04 x 733.32 um, die             the outlines that the 56% rule and the 2.1 arm's
2,814.24 x 1,874.88 um                     utilization give from the 3.0 netlists
tile pins at 1.44 um over 233 um           every queue macro stays clear of every tile's pins
                                           in all four placements
arm of 362.88 um                           the narrower die keeps the arm at 57.9% only with
                                           one more row of height
the flow reads the functional case         the latch gates take test_mode in half a cycle
analysis
the top bounds paths through tile outputs  the tiles now clock their port registers 0.6 ns
by the port budget                         earlier, and the top let ``rec_valid`` take 4.3 ns
                                           outside the tile
the top's queue SRAMs lead by 0.60 ns      their captures spread over 0.16 ns in the taller arm
the top's clock trees aim at a slew of     without an aim the trees drove their leaves with large
0.15 ns at the slow corner                 buffers at 84 ps, and the top's own logic drew
                                           17.16 mW against its goal of 16.9 mW
=========================================  =====================================================

3.2 Area
--------

The cells of the tile as sized, with every flop counted as a scan flop,
are given in the following table in um^2 by unit and kind, from
``scripts/area_table.py`` on the synthesized netlists of 2.1 and 3.0.

=========================  =======  =======  =======  ========  =======
Unit                       2.1      3.0      Flops    Latches   Change
                           cells    cells    3.0      3.0
=========================  =======  =======  =======  ========  =======
record reader and mean     105,340  75,932   32,768   21,773    -29,408
accumulators, two lanes    103,389  70,109   25,910   26,127    -33,280
SNR lanes, two             88,310   88,737   38,102   0         +427
finish unit                47,424   36,832   19,686   7,838     -10,592
de-skew lanes, two         20,456   20,386   9,281    0         -70
tile registers             14,272   14,211   10,832   0         -61
pixel control              13,964   13,967   11,304   0         +3
port registers, joining    10,247   9,042    4,699    0         -1,205
pixel window               2,878    2,914    2,413    0         +36
Total                      406,280  332,128  154,995  55,738    -74,152
=========================  =======  =======  =======  ========  =======

The macros (211,308 um^2) are unchanged. By kind, the tile's flops fall
from 285,060 um^2 to 154,995 um^2 and 2,048 latches add 55,738 um^2, while
logic (104,346 um^2), buffers (14,042 um^2) and clock gates (2,992 um^2)
stay within 1,000 um^2 of 2.1. Routed, the tile holds 382,211 um^2 of
cells without fill against 462,749 um^2, and the top 357,206 um^2 against
358,201 um^2. The outlines are given in the following table.

====================  ==============================  ==============================
Figure                2.1                             3.0
====================  ==============================  ==============================
tile                  1,448.16 x 786.24 um            1,367.04 x 733.32 um
tile area             1,138,601 um^2                  1,002,478 um^2 (-12.0%)
tile utilization      55.9% sized, 61.1% routed       56.0% sized, 61.2% routed
arm                   340.20 um, 58.4%                362.88 um, 57.9%
die                   2,976.48 x 1,958.04 um, 1.52    2,814.24 x 1,874.88 um, 1.50
die area              5,828,067 um^2                  5,276,362 um^2 (-9.5%)
====================  ==============================  ==============================

3.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
level with ``--record`` (compact_signoff_01 for the tile, compact_signoff_02
for the top, whose clock trees were built again). ``make signoff`` with
``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of the release
commit (run ``signoff_clean_09``). It rebuilt the 1.0, 1.1, 1.2, 2.0 and
2.1 layouts with the sha256 of all nine DEFs unchanged, and built, signed
off and checked both 3.0 levels. The verdicts are given in the following
table.

==================  ======================  ==============================================
Level               Verdict                 Open
==================  ======================  ==============================================
bdm_tile_compact    SIGNOFF PASS            none
bdm_top_compact     SIGNOFF FAIL            mutation score, 22 of 30 caught (26 needed)
==================  ======================  ==============================================

Both levels passed 29 checks, the top's goals (5 of 5) among them, and
the top caught 18 of 20 mutants in control. ``bdm_top`` of release 3.0 is
therefore not signed off. The outlines of section 3.2 meet the area goals
of 1,047,500 um^2 for the tile and 5,361,800 um^2 for the die. The figures of 3.0
against 2.1 are given in the following table.

==================================  ========================  ========================
Figure                              2.1 (signoff_clean_07)    3.0 (signoff_clean_09)
==================================  ========================  ========================
tile power on the workload          42.13 mW                  39.86 mW (goal 43.0)
top power with four tiles           185.11 mW                 175.63 mW (goal 188.8)
top's own power                     16.59 mW                  16.18 mW (goal 16.9)
tile setup / hold                   +0.150 / +0.065 ns        0.000 / +0.063 ns
top setup / hold                    +0.323 / +0.044 ns        +0.527 / +0.084 ns
flat timing, func setup / hold      +0.045 / +0.015 ns        0.000 / +0.063 ns
largest tile outside share          3.542 of 3.75 ns          3.553 of 3.75 ns
SRAM clock lead                     0.505 to 0.787 ns         0.344 to 0.679 ns
IR drop, tile / top                 0.047 / 0.330%            0.045 / 0.066%
cells, tile / top final             21,088 / 17,449           21,130 / 17,108
mutants, tile / top                 28 / 23 of 30             28 / 22 of 30
==================================  ========================  ========================

The tile's setup figure of 0.000 ns is that of its accumulator latches,
which borrow 6 ps of the 3.05 ns they may borrow; the worst path through a
latch keeps 1.344 ns. With the clock tree settings of 2.1 the top's own
logic drew 17.16 mW, 0.57 mW more than in 2.1, and three attempts on
repair and skew reached 17.08 mW at best. Its power table put 4.97 mW in
the clock trees and gates: without a slew aim the tree builder took the
libraries' pace of 84 ps at the registers and drove most leaves of eight
registers with ``buf_4`` to ``buf_16``. Aimed at 0.15 ns at the slow
corner, which keeps the typical slew at the registers at 94.4 ps against
the sign-off's 150 ps, the trees fell from 827 cells to 697, their power
from 4.97 mW to 4.09 mW, and the top's own logic to 16.18 mW, with setup
+0.527 ns and hold +0.084 ns (compact_layout_01, top round 5).

3.4 Hand-off views
------------------

``make GRADE=compact handoff-grade`` ran in the same checkout after ``make
signoff`` (run ``handoff_07``) and built the views of section 7.2 for both
levels under ``build/handoff_grade_compact/``. It ended HANDOFF PASS. The
top's abstract keeps all 327 signal pins and both supply nets with the
names, directions, layers and edges of 2.1, and every pin moves with the
smaller die, by 27.7 um to 81.1 um along its edge
(``doc/tables/bdm_top_pins_3_0.csv``, Integration Notes, section 16).
The tile's pins are in ``doc/tables/bdm_tile_pins_3_0.csv``. A first
hand-off, at commit ``78188a2``, stopped in its flat timing, because its
rules left out the functional case analysis that the grade's own flat
timing reads, and ``1624f91`` passes it on. The layouts and sign-off figures of the two
commits are the same.

3.5 Equivalence
---------------

Every unit that the 3.0 patch leaves alone, 27 in all, is proved equal to
its 2.1 unit (``make equiv-compact-units``). The three units with latch
arrays (accumulator, record reader, finish unit), which that proof cannot
pair, are proved equal to their 2.1 units at their ports at every rising
clock edge from reset, in functional mode and at their real sizes, by
miters in half-cycle steps with models of the latch gate and latch cells
(``make equiv-latch-units``, run equiv_latch_01). The accumulator's slot
condition and the record reader's grant condition are proved on the units
that drive them. The record reader's bound of at most 15 waiting pixels at
a completion is assumed from the slot ownership at the top, not proved.
Test mode, scan and timing inside the half cycle are left to static
timing, the scan checks and the differential simulation of the 3.0 RTL
against the 2.1 RTL (``make diff-sim``: 411 runs, 20.8 million cycles,
every port matching). The units that 2.1 gated
were proved again against 1.2 with each clock gate read as an enable of
its registers (``make equiv-lp-gated``): seven are proved under that
reading, four of them only with the cycle where the reset ends held, six
differ and one is undecided, each with its cause in run equiv_compact_01.
That reading leaves out the gate as a clock cell, test mode and scan.

3.6 Known limitations
---------------------

* The top's mutation score is 22 of 30. Of its survivors without a known
  reason, 21, 23 and 31 are proved equivalent in their units, 25 was
  proved once and timed out on a rerun, and 6 and 27 are undecided
  (mutants_compact_01).
* The latches are not on a scan chain. In test mode they follow their
  data inputs and are observed through their read muxes, which no ATPG has
  measured.
* The latch units' proofs assume the record reader's bound of 15 waiting
  pixels and leave out test mode, scan and timing inside the half cycle.
* The kit's density rules were not run, and the block is delivered
  unfilled. No chip-level place and route has used the views.

3.7 Build and checks
--------------------

``make compact-src`` applies ``eco/area_recovery.patch`` to a copy of the
2.1 copy, and ``make compact-patch`` writes the patch back from an edited
copy. The targets of the grade (section 5.6) take ``GRADE=compact``, and
``make GRADE=compact image-grade`` draws the routed top
(``doc/images/bdm_top_compact_routed.png``). The checks of 3.0 are given
in the following table. Each has a failure case of the same name ending in
``-negative``.

==========================================  =============================================
Target                                      Check
==========================================  =============================================
``make diff-sim``                           the 3.0 RTL against 2.1 at every port
``make equiv-compact-units``                the 27 unchanged units against 2.1
``make equiv-latch-units``                  the three latch array units against 2.1
``make equiv-lp-gated``                     the 2.1 gated units against 1.2, gates read
                                            as enables
``make gate-duty-compact``                  the duty of every clock gate on the workload
``make GRADE=compact outline-grade``        the outlines against their rule
==========================================  =============================================

``make GRADE=compact ir-map-grade`` maps the IR drop of the top beside that
of 2.1, and ``make GRADE=compact top-pins-grade`` holds the top's pins to
the names, layers and edges of 2.1.

The plan of 3.0, with its area table of 2.1 by unit and kind, went through
its review before RTL freeze (Specification, section 15; Design Review,
findings 78 to 93). The four latch arrays come from one patch after those
of 1.1, 1.2 and 2.1. The release run (signoff_clean_09) passed flat timing
at 6.25 ns in all four placements and both modes, and the scan shift,
four-state reset, layout target, outline, floorplan, SRAM clock lead,
strict antenna, spare table and clock gate duty checks of 3.0. The IR map
of the 2.1 top (ir_map_01) was read before the 3.0 top grid was drawn.

CI runs the lock, design and bench checks of the 3.0 top, the
differential simulation against 2.1, the proofs of the latch array units
and the clock gate duty check with their failure cases, the 3.0 tile
through placement with its equivalence, floorplan and early checks, the
outline rule with its failure case, and the 3.0 top's early check on its
synthesized netlist.

4 Release 2.1
=============

Release 2.1 of Starflower-BDM is commit ``7df541b``. It is the 160 MHz
grade of release 2.0 with its power cut by clock gating, with the function,
registers, ports, memories, outlines, clocks and port budgets of 2.0
(Specification, section 14). Its levels are the configurations
``signoff/bdm_tile_160lp.toml`` and ``signoff/bdm_top_160lp.toml``, with
the specification's limits of 2.0 and the power goals of 2.1. Its RTL
change is a third patch, ``eco/power_recovery.patch``, which make applies
after the two patches of 1.1 and 1.2 to a copy under ``build/lp/src``
(``lp.mk``), so that releases 1.0 to 2.0 build as before. Its layouts are
built in ``build/bdm_tile_160lp`` and ``build/bdm_top_160lp`` (``make
GRADE=160lp grade-tile grade-top``) from the 2.0 constraints and the
settings of ``flow/grade_160lp.tcl``. ``make check-grade`` holds the two
2.0 DEFs to the sha256 of a clean build of commit ``48af798``, beside the
checks of the 1.x DEFs.

4.1 Changes
-----------

The changes are given in the following table.

=========================================  =====================================================
Change                                     Reason
=========================================  =====================================================
25 clock gates in the tile: the            these registers load on every cycle in 2.0, and
accumulator results, the SNR lane          their results are used only on a pixel's last frame
stages, the mean divider's and the         (a quarter of the reads) or on a valid record (half
finish pipeline's data                     of the cycles)
69 clock gates at the top: slot table,     these registers are written rarely and drew 17 mW
delay line, record buffer, register        on the free tree in 2.0
file, decision, bounds, command, merge
descriptor and group
the top builds its gated trees first       the register trees then allow for the time behind
                                           each gate, which left the gated leaves 0.61 ns late
the top aims at the tile's port            the tile view's longest clock path now ends at a
registers, which each view session         gated leaf, 0.73 ns after the port registers
writes beside the view
top scan stitching takes a gate's          a chain passing between gated and free registers of
output as the clock on its input           one clock needs no lockup latch (1,427 before)
setup repaired after the tree and on       the gated branches cost some free-to-gated paths
the global routes with a margin            0.15 ns of skew
(0.30 ns tile, 0.50 ns top)
tile SRAM clock feeders within 350 um,     a far feeder's wire gave lane 0's macro a lead of
spare clusters planned for 140 um          0.18 ns, and late cells lay 158 um from a spare
=========================================  =====================================================

Every gate opens in reset and in test mode, as the 1.x gates do, so reset
and scan behave as in 2.0. No gate lies on an SRAM capture register's
branch, and no enable comes from a tile pin.

4.2 Power
---------

The power of the tile by unit and by kind, from the instance power of the
2.0 release run and of the 2.1 record run (run records signoff_clean_06
and lp_signoff_01), is given in the following tables in mW, with the cell
count of each kind in parentheses.

==================  ======  ======  ======
Unit                2.0 mW  2.1 mW  Change
==================  ======  ======  ======
u_deskew            12.85   12.91   +0.06 
u_accumulator       8.78    8.18    -0.60 
u_snr               8.07    2.13    -5.94 
clock tree          7.42    5.98    -1.45 
u_finish            3.30    2.04    -1.26 
u_reader.u_divider  3.27    2.07    -1.20 
u_window            2.68    2.67    -0.01 
u_reader            1.51    1.49    -0.02 
(no unit)           1.42    1.36    -0.07 
u_pixel_control     1.41    1.43    +0.02 
ports               0.84    0.86    +0.02 
u_registers         0.82    0.80    -0.02 
spares              0.20    0.22    +0.02 
total               52.56   42.13   -10.43
==================  ======  ======  ======

======  ==============  ==============  ======
Kind    2.0 mW (cells)  2.1 mW (cells)  Change
======  ==============  ==============  ======
free    20.70 (2342)    8.80 (953)      -11.90
gated   5.37 (2176)     9.93 (3568)     +4.56 
clock   7.63 (1215)     6.30 (974)      -1.34 
macro   12.91 (3)       12.91 (3)       -0.01 
repair  0.69 (802)      0.69 (1018)     +0.00 
logic   5.26 (14482)    3.50 (14575)    -1.75 
======  ==============  ==============  ======

The top's own power is given in the following tables in the same way.

===========================  ======  ======  ======
Unit                         2.0 mW  2.1 mW  Change
===========================  ======  ======  ======
u_engine.u_scan              10.80   1.39    -9.41 
clock tree                   8.27    4.21    -4.06 
u_engine.u_merge             4.59    1.75    -2.84 
(no unit)                    2.49    2.04    -0.46 
u_register_file              2.06    0.11    -1.96 
u_engine.u_queue             1.66    1.69    +0.02 
u_engine.u_output            1.51    1.56    +0.05 
u_samples_west               1.25    1.54    +0.28 
u_samples_centre             1.21    1.21    +0.00 
u_engine.u_reduction         0.47    0.47    +0.00 
u_axi_slave                  0.38    0.38    +0.00 
spares                       0.15    0.18    +0.03 
u_reset_control              0.02    0.02    +0.00 
u_engine                     0.01    0.02    +0.00 
u_reset_control.u_core_sync  0.01    0.01    +0.00 
u_reset_control.u_axi_sync   0.01    0.01    +0.00 
antennas                     0.00    0.00    +0.00 
total                        34.91   16.59   -18.32
===========================  ======  ======  ======

======  ==============  ==============  ======
Kind    2.0 mW (cells)  2.1 mW (cells)  Change
======  ==============  ==============  ======
free    23.52 (3365)    8.48 (1042)     -15.04
gated   0.00 (0)        1.04 (2342)     +1.04 
clock   8.27 (533)      4.42 (805)      -3.84 
macro   0.00 (7)        0.00 (7)        +0.00 
repair  2.25 (3521)     1.75 (3405)     -0.50 
logic   0.88 (13272)    0.89 (9855)     +0.01 
======  ==============  ==============  ======

79% of the tile's registers and 69% of the top's are behind a gate. The
enables are high on 0.246 of the workload's cycles for the accumulator
results and the SNR stages, 0.492 for the mean divider and the finish
pipeline, 0.002 for the slot table and the delay line, 0.12 to 0.64 for
the record buffer's entries and 0.031 or less for the rest (``make
gate-duty-lp``). The goals against the release run's figures are given in
section 4.3.

4.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
level with ``--record`` (lp_signoff_01). ``make signoff`` with
``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of the release
commit (run ``signoff_clean_07``). It rebuilt the 1.0, 1.1, 1.2 and 2.0
layouts with the sha256 of all seven DEFs unchanged, signed off and checked
the 2.0 levels again, and built, signed off and checked both 2.1 levels.
The verdicts are given in the following table.

================  ======================  ==============================================
Level             Verdict                 Open
================  ======================  ==============================================
bdm_tile_160lp    SIGNOFF PASS            none
bdm_top_160lp     SIGNOFF FAIL            mutation score, 23 of 30 caught (26 needed)
================  ======================  ==============================================

``bdm_top`` of release 2.1 is therefore not signed off. Six of its seven
survivors are those of releases 1.0 to 2.0, and the seventh, like two
survivors of its control draw and one of the tile's, holds a clock gate
open, which no port shows. The figures of 2.1 against 2.0 are given in the
following table.

==================================  ========================  ========================
Figure                              2.0 (signoff_clean_06)    2.1 (signoff_clean_07)
==================================  ========================  ========================
tile power on the workload          52.56 mW                  42.13 mW (goal 44.6)
top power with four tiles           245.17 mW                 185.11 mW (goal 208.3)
top's own power                     34.91 mW                  16.59 mW (goal 29.6)
tile setup / hold                   +0.386 / +0.079 ns        +0.150 / +0.065 ns
top setup / hold                    +0.533 / +0.128 ns        +0.323 / +0.044 ns
flat timing, func setup / hold      +0.385 / +0.066 ns        +0.045 / +0.015 ns
largest tile outside share          3.699 of 3.75 ns          3.542 of 3.75 ns
SRAM clock lead                     0.517 to 0.832 ns         0.505 to 0.787 ns
IR drop, tile / top                 0.040 / 0.072%            0.047 / 0.330%
cells, tile / top final             21,017 / 20,691           21,088 / 17,449
mutants, tile / top                 27 / 24 of 30             28 / 23 of 30
==================================  ========================  ========================

Each level makes its own 15%: the tile is 19.8% under 2.0 and the top's
own logic 52.5%. The other targets against the figures of the release run
(signoff_clean_07, ``7df541b``) are given in the following table.

================================  ========================================================
Target                            Release 2.1
================================  ========================================================
AXI clock, 12.5 ns                met in the top's timing
scan shift mode, 40 ns            setup +13.417 ns, hold +0.015 ns (flat)
tile port budgets                 worst outside share 3.542 ns (``u_tile1``), ``rec_valid``
                                  3.462 ns at worst, hold shares 0.040 ns and more
throughput at dwell 4             2,000 records per 1,000 cycles (top), 500 per tile
rescan latency                    14 cycles
outline                           the 2.0 rectangles
partition utilization             55.9% as sized, 61.1% as routed with spares
plain channel between tiles       39.84 um
outline aspect                    top die 1.52 (2,976.48 / 1,958.04 um), tile 1.84
cells                             synthesized 16,821 and 11,835, final 21,088 and 17,449
                                  with spares (101,801 with four tiles)
spare cells                       tile 363 in 33 clusters, top 297 in 27, every logic
                                  cell within 139.9 um of each kind
top pins                          the 329 pins of 2.0 at the same positions
DRC and LVS                       tile clean, top clean (the release run without the
                                  kit's extra rules, the record runs with them)
mutants, all / control            tile 28 of 30 / 19 of 20, top 23 of 30 / 18 of 20
coverage, lines / branches        tile 99.7% / 98.9%, top 99.2% / 97.6%
================================  ========================================================

4.4 Hand-off views
------------------

``make GRADE=160lp handoff-grade`` ran in the same checkout after ``make
signoff`` (run ``handoff_06``) and built the views of section 7.2 for both
levels under ``build/handoff_grade_160lp/``. The top's pins are compared
with those of release 2.0 (``top_pins.rpt``), and its timing views,
insertion delays and port shares are those of the Integration Notes,
section 15.

4.5 Known limitations
---------------------

* The top's mutation score is 23 of 30. The held-open gates that survive
  are caught by ``make gate-duty-lp``, which the sign-off does not count.
* The gated trees raise the tile's clock latency from 1.224 ns to
  1.943 ns, and the top's trunk carries delay buffers to meet the tile's
  registers. That clock power was not won back.
* Flat timing keeps +0.045 ns of setup and +0.015 ns of hold, less than in
  2.0.
* Units of the top whose registers kept their hold in 1.2 and are gated in
  2.1 were not proved equal to 1.2 (section 4.6).
* The kit's density rules were not run, and the block is delivered
  unfilled. No chip-level place and route has used the views.

4.6 Equivalence with release 1.2
--------------------------------

Each unit that the patch changes was compared with the same unit of
release 1.2, register by register, with every clock gate on both sides
replaced by a pass-through (``make equiv-lp-units``). The results are given
in the following table.

=====================================================  ============  ==========================================
Units                                                  Verdict       Reason
=====================================================  ============  ==========================================
accumulator, SNR lane, pixel control, mean divider,    proved        their gated registers load on every cycle
record reader, finish, ``bdm_tile``                                  in 1.2, as an open gate does
delay line, merge, pixel engine, register file, scan   not proved    their 1.2 registers hold through a
generator, slot table, ``bdm_top``                                   multiplexer that the gate replaced, so an
                                                                     open gate loads them where 1.2 holds
=====================================================  ============  ==========================================

The comparison therefore checks the data paths of the tile's gated units
but none of the enables, and none of the top's changed units. A gated
register differs from 1.2 only while its gate is closed, where the tile's
units hold their last load and 1.2 reloads an unused value. That
difference, and the top's units as a whole, are left to the locked bench
runs (nine of the tile, twelve of the top, all passing in the release
run), to the sign-off's own comparison of each netlist with the 2.1 RTL,
and to ``make gate-duty-lp``. The negative case alters one SNR stage and
fails as it must.

4.7 Build and checks
--------------------

``make lp-src`` applies ``eco/power_recovery.patch`` to a copy of the 1.2
copy, and ``make lp-patch`` writes the patch back from an edited copy.
``make equiv-lp-units`` compares each changed unit with 1.2 with the gates
held open (section 4.6), and ``make gate-duty-lp`` checks each clock
gate's duty on the workload. Both have failure cases ending in
``-negative``. The targets of the grade (section 5.6) take
``GRADE=160lp``, and ``make GRADE=160lp image-grade`` draws the routed top
(``doc/images/bdm_top_160lp_routed.png``).

The power plan went through its review before layout (Specification,
section 14; Design Review, findings 61 to 77). The 25 gates of the tile and
69 of the top come from one patch after those of 1.1 and 1.2. The release
run (signoff_clean_07) passed flat timing at 6.25 ns in all four
placements and both modes, and the scan shift, four-state reset, layout
target, SRAM clock lead, strict antenna, spare table and clock gate duty
checks of 2.1. CI runs the lock, design and bench checks of both 2.1
levels and the synthesis of the 2.1 top.

5 Release 2.0
=============

Release 2.0 of Starflower-BDM is commit ``8ad9cd8``. It is the 160 MHz
grade of release 1.2, with the function, registers, ports, memories and
outlines of 1.2, laid out anew from the 1.2 RTL at a core clock of 6.25 ns
and an AXI clock of 12.5 ns (Specification, section 13). Its levels are
the configurations ``signoff/bdm_tile_160.toml`` and
``signoff/bdm_top_160.toml``, with the specification's limits of the grade,
and the modules keep their names. The grade's constraints
(``constraints/bdm_tile_160.func.sdc``, ``constraints/bdm_top_160.func.sdc``)
and settings (``flow/grade_160.tcl``) are files of its own, read only when
a stage runs with ``GRADE=160``, and its layouts are built in
``build/bdm_tile_160`` and ``build/bdm_top_160`` (``make grade-tile
grade-top``). Releases 1.0 to 1.2 build from the same checkout with their
own scripts and constraints, and ``make check-start``, ``make
check-start-eco`` and ``make check-eco2`` hold their five DEFs to the
sha256 of clean builds of their release commits.

5.1 Changes
-----------

No RTL changed, since no path that the trial named needed it (run record
grade_trial_01), so the grade's netlists are compared with the 1.2 RTL
itself. The changes are given in the following table.

========================================  ==========================================================
Change                                    Reason
========================================  ==========================================================
``clk`` 6.25 ns, ``aclk`` 12.5 ns, port   the grade; the neighbours keep their timing in absolute
delays of 1.x in absolute time            time, so every inside share shrinks by 1.049 ns
                                          (2.098 ns on ``aclk``)
tile port budgets 3.75 ns outside         60% of the period, one set for all four placements
every SRAM clocked 0.25 ns to 0.85 ns     the read takes up to 5.85 ns of the 6.03 ns with the
ahead of its capture registers            derate, so a balanced capture misses (section 13.2)
top registers aimed at the tile's         a leading SRAM clock pin is now the tile's shortest
longest clock path                        clock path, which put the top 0.35 ns ahead of the
                                          tile's port registers (Design Review, finding 53)
spare clusters placed by the flow, each   the 1.2 change used an AND2 and an inverter and left
with a second AND2 and inverter, and      1,095 logic cells beyond 150 um of an unused AND2,
spare flops on the clock tree             and 7 of the top's spare flops were tied
========================================  ==========================================================

5.2 Layout
----------

The grade was laid out by the 1.x stages with the grade's settings, from
a trial of the 1.2 RTL at 6.25 ns on the 1.x flow (run record
grade_trial_01) and a plan per class of path that one review worked
through (Design Review, findings 47 to 60). The figures of the layouts are
given in the following table (grade_layout_01, grade_signoff_01).

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
cells, tile synthesized / final            16,808 / 21,017
cells, top synthesized / final             15,855 / 20,691
cells with four tiles, final               104,759
SRAM clock lead, every capture register    0.517 ns to 0.832 ns (window 0.25 to
                                           0.85 ns)
top root delays                            ``clk`` 2 stages, 0.222 ns; ``aclk`` 7
                                           stages, 0.687 ns
spares, tile                               330 in 30 clusters, 30 flops clocked
spares, top                                253 in 23 clusters, 23 flops clocked
farthest logic cell from a spare of        145.0 um
each kind
top pins against release 1.2               the same 329 pins, shapes and positions
=========================================  ==========================================

5.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
grade level with ``--record`` (grade_signoff_01) and committed as
``fa4db31``. The release commit ``8ad9cd8`` adds the picture of the
routed top (``doc/images/bdm_top_160_routed.png``) and changes no input of
the sign-off. ``make signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in
a clean checkout of the release commit (run ``signoff_clean_06``,
``runs/signoff_clean_06.rst``). It rebuilt the 1.0, 1.1 and 1.2 layouts
with the sha256 of all five DEFs unchanged, built the grade, and signed off
and checked both grade levels. The verdicts are given in the following
table.

=============  ======================  ==============================================
Level          Verdict                 Open
=============  ======================  ==============================================
bdm_tile_160   SIGNOFF PASS            none
bdm_top_160    SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
=============  ======================  ==============================================

``bdm_top`` of release 2.0 is therefore not signed off, for the reason of
releases 1.0 to 1.2: the grade has the 1.2 RTL, and its surviving mutants
are those of 1.0. The timing of both grades is given in the following
table, from the release runs.

==================================  ========================  ========================
Figure                              1.2 (signoff_clean_05)    2.0 (signoff_clean_06)
==================================  ========================  ========================
core clock                          7.299 ns                  6.25 ns
tile setup / hold                   +0.951 / +0.066 ns        +0.386 / +0.079 ns
top setup / hold                    +0.286 / +0.122 ns        +0.533 / +0.128 ns
flat timing, func setup / hold      +0.284 / +0.067 ns        +0.385 / +0.066 ns
largest tile outside share          4.131 of 4.379 ns         3.699 of 3.75 ns
rescan latency                      14 cycles                 14 cycles
power on the workload, top          209.7 mW                  245.2 mW
IR drop, tile / top                 0.042 / 0.070%            0.040 / 0.072%
==================================  ========================  ========================

The other targets against the figures of the release run
(signoff_clean_06, ``8ad9cd8``) are given in the following table.

================================  ========================================================
Target                            Release 2.0
================================  ========================================================
AXI clock, 12.5 ns                met in the top's timing (``aclk`` paths)
scan shift mode, 40 ns            setup +13.502 ns, hold +0.066 ns (flat)
tile port budgets                 worst outside share 3.699 ns (``rec_valid`` of
                                  ``u_tile3``), hold shares 0.045 ns and more
throughput at dwell 4             2,000 records per 1,000 cycles (top), 500 per tile
outline                           the 1.x rectangles, tile 1,448.16 x 786.24 um, top
                                  2,976.48 x 1,958.04 um
partition utilization             55.8% as sized, 60.5% as routed with spares
plain channel between tiles       39.84 um
outline aspect                    top die 1.52, tile 1.84
tile power on the workload        52.6 mW
DRC and LVS                       tile clean, top clean (the release run leaves out the
                                  kit's extra rules, which the record runs passed)
mutants, all / control            tile 27 of 30 / 20 of 20, top 24 of 30 / 19 of 20
coverage, lines / branches        tile 99.6% / 98.8%, top 99.2% / 97.5%
================================  ========================================================

5.4 Hand-off views
------------------

``make handoff-grade`` ran in the same checkout after ``make signoff``
(run ``handoff_05``, ``runs/handoff_05.rst``) and built the views of
section 7.2 for both grade levels under ``build/handoff_grade/``, from the
grade's constraints. The top's abstract has the 329 pins of release 1.2
at the same positions (``top_pins.rpt``), and its timing views, insertion
delays and port shares are those of the Integration Notes, section 14.

5.5 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in releases 1.0 to 1.2.
* ``rec_valid`` of ``u_tile3`` keeps 0.051 ns of its 3.75 ns outside
  share.
* The top's views give a queue SRAM clock pin as the shortest ``clk``
  path, because the macros lead their captures by design.
* The release run leaves out the kit's extra DRC rules; the record runs
  ran them on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

5.6 Build and checks
--------------------

``make trial-grade`` repeats the trial of the grade (grade_trial_01)
without its settings, under ``build/trial_160``. The checks of the grade
have targets of their own, which 2.1 and 3.0 run with ``GRADE=160lp`` and
``GRADE=compact``. They are given in the following table.

==================================  ==================================================
Target                              Check
==================================  ==================================================
``make flat-timing-grade``          flat timing at 6.25 ns, all four placements, both
                                    modes
``make scan-sim-grade``             scan shift of the netlists
``make reset-x-grade``              four-state reset
``make check-targets-grade``        the six layout targets
``make antenna-strict-grade``       the strict antenna check of the top's GDS
``make sram-lead-grade``            the SRAM clock lead, window 0.25 to 0.85 ns
``make spare-table-grade``          the spare table of both levels
``make pin-table-grade``            the tile pin table
``make equiv-grade-tile``           the placed tile against the RTL
``make image-grade``                the picture of the routed top
==================================  ==================================================

The hand-off rules of the grade are in ``grade_checks.mk`` and
``tools/handoff.mk`` and read the layouts and whole sign-off runs that
``make signoff`` leaves.

The release run (signoff_clean_06) passed flat timing at 6.25 ns in all
four placements and both modes, the scan shift and four-state reset
simulations of the 2.0 netlists, the layout targets, the SRAM clock lead,
the spare tables and the strict antenna check of the 2.0 top. CI runs the
lock, design and bench checks of both 2.0 levels.

6 Release 1.2
=============

Release 1.2 of Starflower-BDM is commit ``179c816``. It changes the
function of the top by one change request, made in metal alone on the
routed release 1.1 top from its spare cells. The tile is that of release
1.1. Both 1.1 layouts are built as release 1.1 builds them (``make
finish-tile views-tile finish-top spares-tile eco-top``), and ``make
check-start-eco`` holds their DEFs to the sha256 of a clean build of the
release 1.1 commit, beside ``make check-start`` for release 1.0. The RTL,
model and testbench changes are a second patch, ``eco/drops_clear.patch``,
which make applies after the 1.1 patch to a copy under ``build/eco2/src``.
The top of 1.2 has its own sign-off configuration
(``signoff/bdm_top_eco2.toml``) with the specification's limits and a
``[frozen]`` section against the 1.1 top's DEF, and the tile keeps
``signoff/bdm_tile_eco.toml``, whose extra bench now runs the 1.2 top and
testbench.

6.1 Change
----------

The change is given in the following table.

===================================  ====================================================
Change                               Reason
===================================  ====================================================
An accepted START clears both lanes  QUEUE_DROPS counted across scans until software
of QUEUE_DROPS, at the edge that     cleared it, so a count read after a scan could hold
ends the core cycle after the one    the drops of earlier scans when a clearing write was
in which START is performed          missed. The clear comes more than 8,192 cycles
                                     before the scan's first possible drop, so no drop of
                                     the new scan is lost (Interface Specification,
                                     section 4.2).
===================================  ====================================================

A refused START and a write with START and STOP clear nothing, and a write
to QUEUE_DROPS keeps its lane-wise clear. No other register, no port and
no target changes.

6.2 The metal-only ECO of the top
---------------------------------

The patched RTL was synthesized as the 1.1 top is, and that netlist is the
sign-off's ``files.synth``. The change was found in the 1.1 layout's own
netlist as the two lane-clear nets gated by the ``start`` flop's Q, built
from an inverter and two AND2s of clusters ``c07`` and ``c10``, and only
the nine touched nets were routed again, beside every other wire held
(``flow/top_metal_eco.tcl``, ``flow/top_metal_route.tcl``,
``runs/top_metal_eco_01.rst``; Floorplan, section 10). Its figures are
given in the following table.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
registers whose data input changed         16 (``queue_drops[15:0]``)
gates of the change                        3 (1 INV, 2 AND2)
spares used / left                         3 / 222 of 225 (23 AND2, 24 INV
                                           and 25 of every other kind left)
cells added / removed / resized / moved    0 / 0 / 0 / 0 (sign-off
                                           ``[frozen]``)
nets rerouted                              9, on Metal2 and Metal3
masks changed                              Metal1, Via1, Metal2, Via2, Metal3
                                           (``doc/tables/masks_1_2.csv``)
layers held                                every base layer, Via3, Metal4,
                                           Via4, Metal5, TopVia1, TopMetal1,
                                           TopVia2, TopMetal2
=========================================  ==================================

The timing of the top before and after the change, from the sign-off runs
of both releases, is given in the following table.

==================================  ========================  ========================
Figure                              1.1 (signoff_clean_04)    1.2 (signoff_clean_05)
==================================  ========================  ========================
setup slack, slow corner            +0.573 ns                 +0.286 ns
hold slack, slow corner             +0.362 ns                 +0.362 ns
setup slack, fast corner            +2.503 ns                 +2.503 ns
hold slack, fast corner             +0.122 ns                 +0.122 ns
flat timing, func setup / hold      +0.572 / +0.067 ns        +0.284 / +0.067 ns
rescan latency                      14 cycles                 14 cycles
power on the workload               209.7 mW                  209.7 mW
==================================  ========================  ========================

The worst setup path of 1.2 is the path through the change, from the AXI
request address through the register decode and the high-lane clear to
the drop counter. It had 1.15 ns in 1.1. The nearest AND2 lies 151 um from
the NAND3 that drives the clear and 126 um from its loads, and a
metal-only change allows no repair, so setup misses the aim of staying
within 20 ps of release 1.1, and hold meets it. The scan chains are those
of 1.1, and the scan shift and four-state reset simulations of the 1.2
netlist pass.

6.3 Sign-off
------------

The figures were written to ``runs/signoff.csv`` by a whole run of each
level with ``--record`` (``signoff_record_05``) and committed as
``df689c4``. The release commit ``179c816`` follows it with a fix of three
make rules, which a clean build needed to run them in order, and changes
no input of the sign-off. ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of
the release commit (run ``signoff_clean_05``,
``runs/signoff_clean_05.rst``). The verdicts are given in the following
table.

=============  ======================  ==============================================
Level          Verdict                 Open
=============  ======================  ==============================================
bdm_tile_eco   SIGNOFF PASS            none
bdm_top_eco2   SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
=============  ======================  ==============================================

``bdm_top`` of release 1.2 is therefore not signed off, for the reason of
releases 1.0 and 1.1: its six surviving mutants are those of 1.0, and no
mutant is drawn in the changed lane clears (``runs/bench_mutants_06.rst``).
The ``[frozen]`` checks of both levels passed, at the top with base layers,
pins, pin order, outline, placement and clock tree kept and the layers
above Metal3 held.

6.4 Hand-off views
------------------

``make handoff-eco2`` ran in the same checkout after ``make signoff``
(run ``handoff_04``, ``runs/handoff_04.rst``) and built the views of
section 7.2 under ``build/handoff_eco2/``. The top's LEF abstract keeps
all 329 pins of release 1.1 with the same shapes, and the Liberty views of
the top were written anew from the 1.2 layout. Compared with the 1.1 slow
view, 107 of the top's 327 signal pins have an arc that moved, by at most
12.4 ps, because the new wires load the nets beside them (Integration
Notes, section 13).

6.5 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in releases 1.0 and 1.1.
* The top's worst setup slack fell from +0.573 ns to +0.286 ns with the
  change, because the nearest spares lie 110 um to 150 um from the lane
  clears.
* After the change, clusters ``c07`` and ``c10`` have no unused AND2 and
  ``c10`` no unused INV, so 1,095 logic cells near the register file lie
  beyond 150 um of an unused AND2 and 63 beyond 150 um of an unused INV
  (``doc/tables/spare_reach_1_2.csv``).
* 7 of the top's 25 spare flops are tied, because no free load of the
  clock tree lies within 100 um of them.
* The release run leaves out the kit's extra DRC rules; the record runs
  ran them on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

6.6 Build and checks
--------------------

``make eco2-src`` applies ``eco/drops_clear.patch`` to a copy of the 1.1
copy, and ``make eco2-top`` synthesizes it and makes the metal-only change
on the 1.1 top in ``build/bdm_top_eco2``. ``make mask-list-eco2``, ``make
spare-table-eco2`` and ``make slack-eco2`` give its masks, its spares and
the slack of the tapped nets, and ``make check-eco2`` holds the top's DEF
to the sha256 of a clean build of ``179c816``. The checks of 1.2 are
``make flat-timing-eco2``, ``make scan-sim-eco2``, ``make reset-x-eco2``,
``make check-targets-eco2`` and ``make antenna-strict-eco2``, and ``make
image-eco2`` draws the change and the routed top
(``doc/images/bdm_top_eco2_routed.png``). CI runs the model tests of the
1.2 copy and the design and bench checks of the 1.2 top, its synthesis and
its early constraint check.

7 Release 1.1
=============

Release 1.1 of Starflower-BDM is commit ``c1d2b18``. It changes the function of
the top by one change request and adds spare cells to both levels. Both
are made as ECOs on the release 1.0 layouts, which the unchanged 1.0 RTL
and layout scripts still build (``make finish-tile views-tile
finish-top``), and ``make check-start`` holds their DEFs to the sha256 of
the release 1.0 run. The RTL, model and testbench changes are the patch
``eco/beamlet_enable.patch``, which make applies to a copy of the frozen
sources under ``build/eco/src``. Each level of 1.1 has its own sign-off
configuration (``signoff/bdm_tile_eco.toml``, ``signoff/bdm_top_eco.toml``)
with the specification's limits and a ``[frozen]`` table against its 1.0
DEF.

7.1 Changes
-----------

The changes are given in the following table.

===================================  ====================================================
Change                               Reason
===================================  ====================================================
``BEAMLET_ENABLE[0]`` to ``[3]`` at  A blanked or failed beamlet gives a low SNR estimate
0x024 to 0x030, bits 15:0, idle      in every pixel, so in 1.0 each of its pixels asks for
only, reset 0xFFFF                   a rescan, spends the line's revisit budget and fills
                                     the queue. A disabled beamlet leaves the rescan
                                     decision and keeps its records (Specification,
                                     section 6.4; Interface Specification, section 4).
Rescan mask applied behind the       The nets driven by the tile pins, their antenna
reduction register, in cycle r + 1   diodes, the tile-port hold paths and budgets stay as
                                     released, and the loop keeps its 14 cycles.
Spare cells in both levels           Later changes can be made in metal only
                                     (Floorplan, section 8).
===================================  ====================================================

No port of either level changes. Sixteen enable bits a register keep the
write data within the bits that 1.0 already reads, so ``s_axi_wdata[31]``
still reaches no gate.

7.2 The ECO of the top
----------------------

The top's change was made on its routed 1.0 database. The 1.1 RTL was
synthesized as the 1.0 top is, the changed registers were found by
comparing the two netlists, and their fan-in cones were copied into the
database, reusing start nets only where a SAT proof showed them equal. The
dead gates were swept, the new cells placed around the locked start
cells, the changed nets routed again and the layout filled
(``flow/top_eco.tcl``, ``flow/top_eco_route.tcl``, runs/top_eco_01.rst).
Its figures are given in the following table.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
new registers                              64 (the four enable registers)
registers whose data input changed         118 pins (``decision_*``,
                                           ``response_data[15:0]``,
                                           ``response_error``)
gates copied / dead gates swept            823 / 358
cells added / removed / resized / moved    2,125 / 358 / 0 / 0 (sign-off
                                           ``[frozen]``, spares included)
nets rerouted                              3,778
leaf buffers added                         8 clock, 8 reset with one branch
                                           buffer, 8 scan enable, 18 for
                                           spare flops
chains grown                               1, 4, 5 and 6, by 16 each, to
                                           2,670, 2,669, 2,670 and 2,669
=========================================  ==================================

The timing of the top before and after the ECO, from the sign-off runs of
both releases, is given in the following table.

==================================  ========================  ========================
Figure                              1.0 (signoff_clean_03)    1.1 (signoff_clean_04)
==================================  ========================  ========================
setup slack, slow corner            +0.970 ns                 +0.573 ns
hold slack, slow corner             +0.237 ns                 +0.362 ns
setup slack, fast corner            +2.503 ns                 +2.503 ns
hold slack, fast corner             +0.061 ns                 +0.122 ns
clock skew                          0.228 ns                  0.254 ns
port skew                           0.133 ns                  0.158 ns
flat timing, func setup / hold      +0.950 / +0.061 ns        +0.572 / +0.067 ns
rescan latency                      14 cycles                 14 cycles
power on the workload               208.8 mW                  209.7 mW
==================================  ========================  ========================

The worst setup path after the ECO is a 1.0 path of the scan generator,
from the delay line's read pointer to the slot table, whose nets now also
drive the copied cones through reused start nets. The worst paths into
and out of the new registers have +0.96 ns and +1.65 ns in the flow's
extracted timing, and the block's worst hold path, +0.122 ns, runs along
scan chain 1 into an enable register.

7.3 Spare cells
---------------

Both levels carry spare inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2,
MUX2 and scan flops in clusters, tied low with open outputs, so that a
later change can be made in metal only. In the tile they went into free
sites of its routed 1.0 layout (``flow/tile_spares.tcl``), and at the top
with the ECO. They are given in the following table and listed in
``doc/tables/spares.csv`` (Floorplan, section 8).

========  ========  =======  ==========  =================================
Level     Clusters  Spares   Tie cells   Farthest logic from a kind
========  ========  =======  ==========  =================================
bdm_tile  26        234      78          142.8 um (flop)
bdm_top   25        225      75          139.7 um (flop)
========  ========  =======  ==========  =================================

18 of the top's 25 spare flops are clocked already, each by a leaf buffer
of its own, because nearly every leaf of the top is full.

7.4 Sign-off
------------

The figures of ``c1d2b18`` were written to ``runs/signoff.csv`` by a whole
run of each 1.1 level with ``--record`` (``signoff_record_04``). ``make
signoff`` with ``SIGNOFF_FLAGS=--release`` then ran in a clean checkout of
``c1d2b18`` (run ``signoff_clean_04``, ``runs/signoff_clean_04.rst``). The
verdicts are given in the following table.

============  ======================  ==============================================
Level         Verdict                 Open
============  ======================  ==============================================
bdm_tile_eco  SIGNOFF PASS            none
bdm_top_eco   SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
============  ======================  ==============================================

``bdm_top`` of release 1.1 is therefore not signed off, for the same
reason as release 1.0: its six surviving mutants are those of 1.0, and
the one mutant drawn in the changed logic is caught
(``runs/bench_mutants_05.rst``). The ``[frozen]`` checks of both levels
passed: pins, pin order, outline and placement at both levels, and also
logic and clock tree in the tile. The project's own checks of the same run
(flat timing in all four tile placements, scan shift and four-state reset
simulations, the layout targets and the strict antenna check of the top's
GDS) all passed.

7.5 Hand-off views
------------------

``make handoff-eco`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_03``, ``runs/handoff_03.rst``) and built the
views of section 7.2 under ``build/handoff_eco/``. The top's LEF abstract
keeps all 329 pins of release 1.0 with the same shapes. The Liberty views
of both levels were written anew from the 1.1 layouts.

7.6 Known limitations
---------------------

* The top's mutation score is 24 of 30, as in release 1.0.
* Global routing of the ECO ended with up to 8 gcell edges over their
  adjusted capacity, all with free tracks. Detailed routing ends with no
  violation.
* 7 of the top's 25 spare flops are tied, because no free load of the
  clock tree lies within 100 um of them.
* The release run leaves out the kit's extra DRC rules; the record runs
  passed all 862 on the same layouts.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

7.7 Build and checks
--------------------

``make eco-src`` applies ``eco/beamlet_enable.patch`` to a copy of
``rtl/``, ``tb/``, ``model/`` and ``tests/``. ``make spares-tile`` puts the
spares into the 1.0 tile (``build/bdm_tile_eco``), ``make eco-top`` makes
the ECO on the 1.0 top (``build/bdm_top_eco``), and ``make
check-start-eco`` holds both DEFs to the sha256 of a clean build of
``c1d2b18``. ``make frozen-table`` writes the top's generated ``[frozen]``
table (``signoff/bdm_top_eco.frozen.toml``), which ``make
check-frozen-table`` checks, and ``make spare-table`` and ``make
image-spares`` give the spare table and its pictures. The checks of 1.1
are ``make flat-timing-eco``, ``make scan-sim-eco``, ``make reset-x-eco``,
``make check-targets-eco`` and ``make antenna-strict-eco``, and ``make
image-eco`` draws the routed top. CI runs the model tests of the 1.1 copy.

8 Release 1.0
=============

Release 1.0 of Starflower-BDM is commit ``eef9520``. It holds the RTL of both
levels, frozen since commit ``76bb035`` with the one change of commit
``5347edf``, the layout scripts that build both levels from that RTL to
GDS, the constraints, the sign-off configurations with the specification's
locked limits, and the documents. The sign-off figures of this commit were
written to ``runs/signoff.csv`` by a whole run of each level with
``--record`` (run ``signoff_record_03``), and the release run then compared
every figure with them.

8.1 Sign-off
------------

``make signoff`` with ``SIGNOFF_FLAGS=--release`` ran in a clean checkout
of the release commit (run ``signoff_clean_03``, ``runs/signoff_clean_03.rst``).
The verdicts are given in the following table.

==========  ======================  ==============================================
Level       Verdict                 Open
==========  ======================  ==============================================
bdm_tile    SIGNOFF PASS            none
bdm_top     SIGNOFF FAIL            mutation score, 24 of 30 caught (26 needed)
==========  ======================  ==============================================

``bdm_top`` is therefore not signed off. The project's own checks of the
same run (flat timing in both modes and all four tile placements, scan
shift and four-state reset simulations, the six layout targets and the
strict antenna check of the top's GDS) all passed.

8.2 Hand-off views
------------------

``make handoff`` ran in the same checkout after ``make signoff``, ended
HANDOFF PASS (run ``handoff_02``, ``runs/handoff_02.rst``) and built the
following views under ``build/handoff/``, listed in its ``manifest.rpt``.

===============================  =============================================
View                             Contents
===============================  =============================================
layout databases                 final database and DEF of each level
GDS                              each level; the top's with the tiles and SRAMs merged
LEF abstracts                    tile and top
Liberty                          slow, typical and fast corner of each level
netlists                         final netlists with and without power pins
constraints                      SDC of each mode as the sign-off read it
parasitics                       SPEF of each level at the three corners
tile pin table                   ``doc/tables/bdm_tile_pins.csv`` (generated)
flat timing                      both modes at the slow and fast corners, worst paths by clock and tile port group
===============================  =============================================

The Starflower-BDM Integration Notes describe each view and how the chip
uses the block.

8.3 Known limitations
---------------------

* The top's mutation score is 24 of 30. Survivors 21, 23 and 29 are proved
  equivalent on units of the RTL, which the sign-off does not count, and 7,
  19 and 25 are unproved (``runs/bench_mutants_04.rst``).
* The top's global route ends one track over on one gcell edge at the
  position SRAM's corner. Detailed routing ends with no violation
  (``runs/top_route_02.rst``).
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does for a release of over 10,000 cells. The record runs passed
  them on the same layout.
* The kit's density rules were not run, and the block is delivered
  unfilled.
* No chip-level place and route has used the abstracts or timing views.

8.4 Build and checks
--------------------

``make finish-tile views-tile finish-top`` builds the layouts of 1.0 from
``rtl/``, and ``make check-start`` holds their DEFs to the sha256 of the
release 1.0 run. The RTL stays frozen with the one change of commit
``5347edf`` (Design Review, finding 32). Releases 1.1, 1.2, 2.1 and 3.0
change it only through their patches in ``eco/``, and release 2.0 changes
none. The stages and checks of 1.0 have the targets ``make place-tile``,
``make place-top``, ``make image-tile``, ``make image-top``, ``make
flat-timing``, ``make equiv-tile``, ``make equiv-top``, ``make
scan-sim-tile``, ``make scan-sim-top``, ``make reset-x``, ``make
check-targets`` and ``make antenna-strict-top``. CI runs the sign-off
command's design and bench checks of the 1.0 top and of the tile, the tile
through placement with the equivalence of its placed netlist with the RTL,
its floorplan and scan targets, and the early constraint checks of both
levels.
