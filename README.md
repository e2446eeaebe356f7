# Starflower-BDM

Starflower-BDM is the beamlet demultiplexer and adaptive-dwell engine of a
64-beamlet inspection SEM's detection chip, in IHP SG13G2 at 137 MHz and,
in release 2.0, at 160 MHz. It aligns the sample stream of each beamlet in
time, accumulates it over a pixel dwell, tests the pixel's signal-to-noise
estimate against a threshold and
scans short pixels again, either at once while their records are still held
or at the end of the line. Two levels make it: `bdm_tile`, a hardened
partition serving 16 beamlets with three two-port SRAMs, placed four times,
and `bdm_top` with the AXI4-Lite register port, the scan generator, the
rescan queue on three SRAMs, the 64-beamlet reduction and the merge of the
four record streams into one 64-bit output. Release 1.1 adds a
per-beamlet enable of the rescan decision, made as an ECO of the routed
release 1.0 top, and spare cells in both levels. Release 1.2 clears the
queue drop counter at every accepted START, made in metal alone on the
routed 1.1 top from three of its spare cells. Release 2.0 is a 160 MHz
speed grade of release 1.2, with the same function, registers, ports,
memories and outlines, laid out anew from the 1.2 RTL; release 1.2 stays
the 137 MHz grade and builds unchanged. Release 2.1 is the 160 MHz grade
with clock gates in front of the register groups that load only on valid
cycles or are written rarely, which cut the tile's power by 20% and the
top's own by 52%; release 2.0 builds unchanged beside it. Release 3.0 is
release 2.1 in outlines 12.0% smaller at the tile and 9.5% at the top,
made by turning the tile's four register arrays that are written a word at
a time into latch arrays, with every port unchanged in every cycle; release
2.1 builds unchanged beside it. Release 3.1 changes no design: it signs
off the tops of 1.0 and 3.0 again with the sign-off command given more
time, and gives every surviving mutant of their draws a verdict.

<img src="doc/images/bdm_top_compact_routed.png" width="480" alt="routed top of release 3.0 with its four tiles, queue SRAMs and arm units labelled">

*The routed top of release 3.0, with the four tiles drawn as their
abstracts, the three queue SRAMs and the arm's units labelled (`make
GRADE=compact image-grade`, layout of the release commit `1624f91`). `doc/images/bdm_top_160lp_routed.png`,
`doc/images/bdm_top_160_routed.png` and `doc/images/bdm_top_eco2_routed.png`
show the tops of releases 2.1, 2.0 and 1.2.*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`, and the figures that the sign-off
command records in `runs/signoff.csv`. Release 3.1 has the layouts of 1.0
to 3.0 byte for byte, and its release run (`signoff_clean_10`, commit
`ee09ba7`) gave every figure of the 1.0 and 3.0 levels as their records
did. The release 3.0 figures come from
`make signoff` with `--release` in a clean checkout of commit `1624f91`
(run `signoff_clean_09`), whose levels are `bdm_tile_compact` and
`bdm_top_compact`, and the hand-off in the same checkout (`handoff_07`).
The release 2.1 figures come from
`make signoff` with `--release` in a clean checkout of commit `7df541b`
(run `signoff_clean_07`), whose levels are `bdm_tile_160lp` and
`bdm_top_160lp`, and the hand-off in the same checkout (`handoff_06`). The
release 2.0 figures come from run `signoff_clean_06` at commit `8ad9cd8`
(levels `bdm_tile_160` and `bdm_top_160`), and the release 1.2 figures
from run `signoff_clean_05` at commit `179c816` (levels `bdm_tile_eco` and
`bdm_top_eco2`). The limits of 2.0 are those of 1.2 with the clocks of the
grade, those of 2.1 are those of 2.0 with the power goals, and those of
3.0 are those of 2.1 with the area and power goals of 3.0.

| Target | Specification (1.2 / 2.0 and 2.1 / 3.0) | Release 3.0, `signoff_clean_09`, `1624f91` | Release 2.1, `signoff_clean_07`, `7df541b` | Release 2.0, `signoff_clean_06`, `8ad9cd8` | Release 1.2, `signoff_clean_05`, `179c816` |
|---|---| --- |---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns / 6.25 ns, setup slack >= 0 | tile 0.000 ns (a latch borrowing 6 ps; +1.344 ns through the latches), top +0.527 ns | tile +0.150 ns, top +0.323 ns | tile +0.386 ns, top +0.533 ns | tile +0.951 ns, top +0.286 ns |
| Hold, fast corner | slack >= 0 | tile +0.063 ns, top +0.084 ns | tile +0.065 ns, top +0.044 ns | tile +0.079 ns, top +0.128 ns | tile +0.066 ns, top +0.122 ns |
| AXI clock | 14.598 ns / 12.5 ns, related to clk | met in the top's timing | met in the top's timing | met in the top's timing (aclk paths) | met |
| Scan shift mode | 40 ns, both clocks | setup +13.461 ns, hold +0.063 ns (flat) | setup +13.417 ns, hold +0.015 ns (flat) | setup +13.502 ns, hold +0.066 ns (flat) | setup +13.392 ns, hold +0.067 ns (flat) |
| Flat timing across both levels, extracted | met | func 0.000 / +0.063 ns, shift +13.461 / +0.063 ns | func +0.045 / +0.015 ns, shift +13.417 / +0.015 ns | func +0.385 / +0.066 ns, shift +13.502 / +0.066 ns | func +0.284 / +0.067 ns |
| Tile port budgets, all four placements | 4.379 ns / 3.75 ns outside | worst share 3.553 ns (`scan_en` of u_tile1), outputs 2.625 ns at worst, hold shares 0.070 ns and more | worst share 3.542 ns (u_tile1), hold shares 0.040 ns and more; `rec_valid` 3.462 ns at worst | worst share 3.699 ns (`rec_valid` of u_tile3), hold shares 0.045 ns and more | worst share 4.131 ns, hold shares 0.047 ns and more |
| SRAM read | clock to output 5.51 to 5.85 ns derated | every capture register 0.344 to 0.679 ns after its macro | every capture register 0.505 to 0.787 ns after its macro | every capture register 0.517 to 0.832 ns after its macro (window 0.25 to 0.85 ns, `make sram-lead-grade`) | macros balanced with their captures |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 (top), 500 per tile | 2,000 (top), 500 per tile | 2,000 (top), 500 per tile | 2,000, 500 per tile |
| Rescan latency | at most 16 cycles, exactly 14 in the locked benches | 14 cycles | 14 cycles | 14 cycles | 14 cycles |
| Outline | tile at most 1,138,700 um2, top at most 5,828,100 um2; 3.0: 1,047,500 um2 and 5,361,800 um2 | tile 1,367.04 x 733.32 um (1,002,478 um2, -12.0%), top 2,814.24 x 1,874.88 um (5,276,362 um2, -9.5%) | the 2.0 rectangles | the 1.x rectangles: tile 1,448.16 x 786.24 um, top 2,976.48 x 1,958.04 um | same |
| Partition utilization | 56% | 56.0% as sized, 61.2% as routed with spares | 55.9% as sized, 61.1% as routed with spares | 55.8% as sized, 60.5% as routed with spares | 55.9% as sized, 60.6% routed |
| Plain channel between tiles | at most 40 um | 39.84 um | 39.84 um | 39.84 um | 39.84 um |
| Outline aspect | about 1.5 | top die 1.50 (2,814.24 / 1,874.88 um); tile 1.86 | top die 1.52 (2,976.48 / 1,958.04 um); tile 1.84 | top die 1.52; tile 1.84 | top die 1.52 |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.045%, top 0.066% | tile 0.047%, top 0.330% | tile 0.040%, top 0.072% | tile 0.042%, top 0.070% |
| Power on the workload | 2.1: tile 44.6 mW, top 208.3 mW with its tiles, 29.6 mW of its own; 3.0: 43.0, 188.8 and 16.9 mW; not bounded before | tile 39.9 mW, top 175.6 mW with its four tiles, 16.2 mW of its own | tile 42.1 mW, top 185.1 mW with its four tiles, 16.6 mW of its own | tile 52.6 mW, top 245.2 mW with its four tiles | tile 44.8 mW, top 209.7 mW |
| Cells | tile 16,000, top 12,000, about 76,000 as placed (estimates) | synthesized 16,913 and 11,835; final 21,130 and 17,108 with spares (101,628 with four tiles) | synthesized 16,821 and 11,835; final 21,088 and 17,449 with spares (101,801 with four tiles) | synthesized 16,808 and 15,855; final 21,017 and 20,691 with spares (104,759 with four tiles) | synthesized 16,808 and 15,921; final 20,665 and 21,904 (104,564) |
| Spare cells | at least 200 a level, about 1% of final cells, every kind within about 150 um of logic | tile 319 in 29 clusters, top 264 in 24, every logic cell within 137.8 um of each kind | tile 363 in 33 clusters, top 297 in 27, every logic cell within 139.9 um of each kind | tile 330 in 30 clusters, top 253 in 23, every logic cell within 145.0 um of each kind, spare flops clocked | tile 234, top 225 with 3 used; 1,095 cells beyond 150 um of an unused AND2 |
| Top pins | the same ports and edges | the 329 pins of 2.1 with their names, layers and edges, moved with the smaller die | the 329 pins of 2.0 at the same positions | the 329 pins of 1.2 at the same positions | the pins of 1.0 |
| DRC and LVS | clean | tile clean, top clean | tile clean, top clean (release run without the kit's extra rules, record runs with them) | tile clean, top clean (the release run leaves out the kit's extra rules, which the record runs passed) | clean |
| Mutation score | 26 of 30, 14 of 20 in control | tile 27 of 30 and 19 of 20; top 22 of 30 and 18 of 20, again in `signoff_clean_10` (3.1, `ee09ba7`) | tile 28 of 30 and 19 of 20; top 23 of 30 and 18 of 20 | tile 27 of 30 and 20 of 20; top 24 of 30 and 19 of 20 | the same |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 99.2% / 97.5% | tile 99.7% / 98.9%, top 99.2% / 97.6% | tile 99.6% / 98.8%, top 99.2% / 97.5% | the same |

The cell counts are defined in the Starflower-BDM Specification, section
12.4, and those of the grade, by kind against 1.2, in section 13.10.

## Status

Release 3.1 is commit `ee09ba7` (tag `v3.1`, `doc/release.rst`, section
1). It changes no RTL, layout, constraint, testbench or mutant draw, and
gives the configurations of the 1.0 and 3.0 tops `patience = 5`. Its
clean-checkout run `signoff_clean_10` held all eleven DEFs of 1.0 to 3.0
to their sha256 and gave the following verdicts and mutation figures.

| Level | Configuration | Verdict | Mutants, all / control |
|---|---|---|---|
| tile of 1.0 | `bdm_tile` | **signed off**, SIGNOFF PASS | 27 of 30 / 20 of 20 |
| top of 1.0 | `bdm_top` | **not signed off**, SIGNOFF FAIL on the mutation score alone | 24 of 30 / 19 of 20 |
| tile of 3.0 | `bdm_tile_compact` | **signed off**, SIGNOFF PASS | 27 of 30 / 19 of 20 |
| top of 3.0 | `bdm_top_compact` | **not signed off**, SIGNOFF FAIL on the mutation score alone | 22 of 30 / 18 of 20 |

The key moves no limit of the command's mutation check: its proofs still
run under 20 s of CPU, and both draws and every verdict are as without it
(`runs/patience_01.rst`). The tops of 1.1, 1.2, 2.0 and 2.1 therefore
keep their records (24, 24, 24 and 23 of 30) and are not signed off
either. Of the survivors that no bench catches, the project's own proofs,
each ended twice in a row, show 19, 21, 23 and 29 of 1.0 and 21, 23, 25
and 31 of 3.0 equivalent (`runs/mutants_top_01.rst`), and 1.0's control
survivor 102 too (`runs/mutants_slot_owed_01.rst`); 7 and 25 of
1.0 and 6 and 27 of 3.0 stay undecided; 16 of 3.0 takes the reset off
one latch, and 18, 93 and 101 hold a clock gate open, which the duty
check catches and no port shows. No survivor was reached from the ports,
so the testbenches did not change. The mutation rows in
`signoff/pending` are plain misses.

Release 3.0 is commit `1624f91` (tag `v3.0`, `doc/release.rst`, section
2), the compact derivative of 2.1. Its clean-checkout run
`signoff_clean_09` gives:

- `bdm_tile` of 3.0 (configuration `bdm_tile_compact`) is signed off:
  SIGNOFF PASS, 29 passed, in 1,002,478 um2 against the goal of
  1,047,500 um2 and at 39.9 mW against 43.0 mW.
- `bdm_top` of 3.0 (configuration `bdm_top_compact`) is **not signed
  off**. Its whole `signoff run --release` passes every other check, the
  area goal among them (5,276,362 um2 against 5,361,800 um2) and the power
  with its tiles (175.6 mW against 188.8 mW) and its own power (16.18 mW
  against 16.9 mW), and ends SIGNOFF FAIL on one listed item: its
  mutation score, 22 of 30 caught against 26 needed (18 of 20 in
  control), which stands in `signoff/pending`.

In release 2.1 (commit `7df541b`) the tile is signed off and `bdm_top` is
**not signed off**, on a mutation score of 23 of 30, and in release 2.0
(`8ad9cd8`) on 24 of 30, and so in releases 1.2 (`179c816`), 1.1
(`c1d2b18`) and 1.0 (`eef9520`) (`doc/release.rst`, sections 3 to 7).

Closed in 3.1: whole record and release runs of the 1.0 and 3.0 tops with
`patience = 5`, which leave both tops not signed off, and the record that
the key moves no limit of the mutation check;
repeatable proofs of survivors 19, 21, 23 and 29 of 1.0 and 21, 23, 25
and 31 of 3.0; a last attempt at 7 and 25 of 1.0 and 6 and 27 of 3.0;
a proof of 1.0's control survivor 102; the release run of 1.0 and 3.0 with the 3.0 DEFs held to their
sha256; CI in three lanes side by side; the review findings 94 to 98
(test enable of the clock gates, outline aspect, a tool's name in a
record).

Closed in 3.0: the plan with its area table of 2.1 by unit and kind and
its review (Specification, section 15; Design Review, findings 78 to 93);
four latch arrays in the tile from one patch after those of 1.1, 1.2 and
2.1; the outlines that the rules give from the 3.0 netlists, with a
shorter tile pin span clear of every queue macro; both levels laid out
anew and signed off, the tile at SIGNOFF PASS; both area goals and all
three power goals met, the top's own once its clock trees aimed at a
slew of 0.15 ns; flat timing at 6.25 ns in all four placements and
both modes, with the top bounding paths through tile outputs by the port
budget; scan shift, four-state reset, the layout targets, the outline
rule, the floorplan check, the SRAM clock lead, the strict antenna check,
the spare table and the clock gate duty check on 3.0; the differential
simulation of 3.0 against 2.1; the unit proofs of 3.0 against 2.1 and of
the 2.1 gated units against 1.2 with the gates read as enables, as the
weaker claim that reading makes; proofs of the three latch array units
against 2.1 at every rising edge; the IR map of the 2.1 top; CI with the
3.0 checks; the rebuild of the 1.0 to 2.1 layouts with the sha256 of all
nine DEFs unchanged; the hand-off of 3.0 with the top's 327 signal pins on
their 2.1 edges and the pin tables of both levels.

Closed in 2.1: the power plan with its review (Specification, section 14;
Design Review, findings 61 to 77); 25 clock gates in the tile and 69 at
the top, from one patch after those of 1.1 and 1.2; both levels laid out
anew on the 2.0 floorplans, with the top's gated trees built first, the
top aimed at the tile's port registers and no lockup latch between gated
and free registers; both power goals met at each level; flat timing at
6.25 ns in all four placements and both modes; scan shift, four-state
reset, the layout targets, the SRAM clock lead, the strict antenna check
and the spare table on 2.1; the clock gate duty check; the unit
comparison with 1.2 with the gates held open for the tile's units; CI
with the 2.1 checks; the rebuild of the 1.0, 1.1, 1.2 and 2.0 layouts
with the sha256 of all seven DEFs unchanged.

Closed in 2.0 and before: the 160 MHz grade of both levels, from its trial and a plan per
class of path with its review (Specification, section 13; Design Review,
findings 47 to 60), with the SRAM clock lead, the top's clock aimed at the
tile's registers and spares from placement; its sign-off (tile signed off,
top open on the mutation score); flat timing at 6.25 ns in all four
placements and both modes; scan shift and four-state reset of the 2.0
netlists; the layout targets; the strict antenna check of the 2.0 top;
the hand-off of 2.0 with the top's pins unchanged from 1.2; CI with the
grade's checks; the rebuild of the 1.0, 1.1 and 1.2 layouts with the
sha256 of all five DEFs unchanged; and all that releases 1.0 to 1.2
closed.

Open:

- the top's mutation score (above), in every release, so no release's
  top is signed off; the sign-off command's proof decides no survivor
  with `patience = 5` (`runs/patience_01.rst`), and survivors 7 and 25 of
  1.0 and 6 and 27 of 3.0 are undecided in the project's own proofs
  (`runs/mutants_top_01.rst`);
- the proofs of the three tile units with latch arrays against 2.1 assume
  the record reader's bound of 15 waiting pixels and leave out test mode
  and scan (`runs/equiv_latch_01.rst`), and the latch words are not on a
  scan chain;
- every clock gate of 2.1 and 3.0, the latch write gates included, takes
  `test_mode` as its test enable, which stays high through scan capture,
  so every gate is open in every capture cycle and no scan pattern tests
  the gates' enable logic or the latch arrays' word selection; a test
  program must add functional patterns for them (Integration Notes,
  section 6.1); the tile's gates of 1.0 to 2.0 take the same test enable;
  not changed in any release;
- of the units that 2.1 gated, six differ from 1.2 and one is undecided
  even with the gates read as enables (`runs/equiv_compact_01.rst`), and
  their enables rest on the bench runs and the duty check;
- flat timing of 2.1 keeps +0.045 ns of setup and +0.015 ns of hold, and
  the tile's clock latency rose to 1.943 ns with the gated trees, whose
  clock power was not won back;
- `rec_valid` of `u_tile3` keeps 0.051 ns of its 3.75 ns outside share in
  2.0 (`runs/grade_signoff_01.rst`);
- in release 1.2, the top's setup slack fell from +0.573 ns to +0.286 ns
  with the metal-only change, and 1,095 logic cells near its register
  file lie beyond 150 um of an unused AND2 (`runs/top_metal_eco_01.rst`);
- the global routes end with a few gcell edges over their adjusted
  capacity, all with free tracks (tile 2 and top 5 in 2.0, up to 8 in the
  1.1 ECO), and detailed routing with no violation;
- the kit's density rules were not run on either level, and the block is
  delivered unfilled;
- the reasons for the undecided survivors rest on reading the RTL, and
  the unit proofs stand on models of the kit's clock gate and SRAMs and on
  the constraints of `formal/mutants/README.rst`, not on the whole top;
- no chip-level place and route has used the hand-off views.

RTL freeze was declared at commit `76bb035`. The RTL of release 1.0 stays
frozen in `rtl/`, with the one change of commit `5347edf` (Design Review,
finding 32); releases 1.1 and 1.2 change it only through the patches in
`eco/`, release 2.0 changes no RTL, and release 2.1 changes it through a
third patch in `eco/`, and release 3.0 through a fourth.

## Building and testing

The test command is

    make ci

which runs the model and script tests, the antenna check's failure case,
the sign-off command's design and bench checks of the 1.0 top and of the
tile, the tile through placement, the equivalence of its placed netlist
with the RTL, its floorplan and scan targets, the early constraint checks
of both levels, the model tests of the 1.1 and 1.2 copies, for release 1.2
the design and bench checks of the top, its synthesis and its early
constraint check, for releases 2.0 and 2.1 the lock, design
and bench checks of both levels and the 2.1 top's synthesis, and for
release 3.0 the lock, design, bench, mutation and coverage checks of both
levels, the differential simulation against 2.1, the proofs of the latch
array units and the clock gate duty check with their failure cases, the 3.0 tile through placement with its
equivalence, floorplan and early checks, the outline rule with its
failure case, and the 3.0 top's early check on its synthesized netlist
(`scripts/ci.sh`). The draws, coverage, duty check and tile placement of
1.2, 2.0 and 2.1 repeat steps on locked inputs and are left to their
release records. The steps run in three lanes side by side, pinned to
7, 4 and 4 threads of the machine's 15: the 3.0 top's draw; the 3.0
tile's draw with the function checks of 1.0 and 1.2; and every step that
calls make, one at a time, followed by the function checks of 2.0 and
2.1 and the 3.0 top's coverage. It passed 37 steps in 16.5 minutes
(988 s) alone in a fresh clone with an empty HOME at commit `6d717a7`,
against 31 minutes one step at a time at `96113ac`. The 3.0 top's draw,
the longest step, took 986 s. Before the lanes were balanced the same
checks took 903 s at `825e42c` and 1,224 s at `ec043ee`, as the
machine's speed varied. `.ci/run`
installs pytest and calls it.

Each release stays buildable from the unchanged scripts of this commit:

- Release 1.0: `make finish-tile views-tile finish-top` builds its
  layouts from `rtl/`, and `make check-start` holds their DEFs to the
  sha256 of the release 1.0 run.
- Release 1.1: `make eco-src` applies `eco/beamlet_enable.patch` to a copy
  of `rtl/`, `tb/`, `model/` and `tests/` under `build/eco/src`, `make
  spares-tile` puts the spares into the 1.0 tile (`build/bdm_tile_eco`),
  and `make eco-top` makes the ECO on the 1.0 top (`build/bdm_top_eco`).
  `make check-start-eco` holds both DEFs to the sha256 of a clean build of
  `c1d2b18`.
- Release 1.2: `make eco2-src` applies `eco/drops_clear.patch` to a copy
  of the 1.1 copy under `build/eco2/src`, and `make eco2-top` synthesizes
  it and makes the metal-only change on the 1.1 top
  (`build/bdm_top_eco2`), with `make mask-list-eco2`, `make
  spare-table-eco2` and `make slack-eco2` for its masks, spares and the
  slack of the tapped nets.
- Release 2.0: `make grade-tile grade-top` synthesizes the 1.2 RTL at
  6.25 ns and lays out both levels of the 160 MHz grade in
  `build/bdm_tile_160` and `build/bdm_top_160`, with the grade's
  constraints (`constraints/*_160.func.sdc`) and settings
  (`flow/grade_160.tcl`), and `make check-eco2` holds the 1.2 top's DEF
  to the sha256 of a clean build of `179c816`. `make trial-grade` repeats
  the trial of the grade without its settings.
- Release 2.1: `make lp-src` applies `eco/power_recovery.patch` to a copy
  of the 1.2 copy under `build/lp/src`, and `make GRADE=160lp grade-tile
  grade-top` lays out both levels in `build/bdm_tile_160lp` and
  `build/bdm_top_160lp` with the 2.0 constraints and the settings of
  `flow/grade_160lp.tcl`. `make check-grade` holds the two 2.0 DEFs to the
  sha256 of a clean build of `48af798`. `make equiv-lp-units` compares
  each changed unit with 1.2 with the gates held open, and `make
  gate-duty-lp` checks each clock gate's duty on the workload.
- Release 3.0: `make compact-src` applies `eco/area_recovery.patch` to a
  copy of the 2.1 copy under `build/compact/src`, and `make GRADE=compact
  grade-tile grade-top` lays out both levels in `build/bdm_tile_compact`
  and `build/bdm_top_compact` with the 2.0 constraints and the settings of
  `flow/grade_compact.tcl`. `make check-lp` holds the two 2.1 DEFs to the
  sha256 of a clean `make signoff` of `8e06b84`. `make diff-sim` compares
  the 3.0 RTL with 2.1 at every port, `make equiv-compact-units` and `make
  equiv-lp-gated` run the unit proofs, `make gate-duty-compact` checks the
  gates' duty, and `make GRADE=compact outline-grade` holds the outlines
  to the rule.

`make signoff` does all of that from a clean checkout, with the sha256
checks of the five 1.x DEFs and the two DEFs of each of 2.0, 2.1 and 3.0
(`make check-compact`), runs the whole `signoff run` of `bdm_tile` and
`bdm_top` (release 1.0) beside the later layouts and of
`bdm_tile_compact` and `bdm_top_compact`, and
the project's own checks of release 3.0: the outline rule, the floorplan
check, flat timing at 6.25 ns, scan shift and four-state reset
simulations of the netlists, the layout targets, the strict antenna check
of the top's GDS, the SRAM clock lead, the spare table, the clock gate
duty and the differential simulation (`scripts/signoff_all.sh`). The
released levels of 2.0 and 2.1 keep the sign-off of their own release
runs. It took 65 minutes on 4 threads in run `signoff_clean_10`.
`SIGNOFF_FLAGS` passes flags to the
sign-off command. A release run (`SIGNOFF_FLAGS=--release`) compares its
figures with `runs/signoff.csv`, so the figures are first renewed by a
whole run of each level with `--record` on the same content, and
committed.

`make GRADE=compact handoff-grade` builds the hand-off views of release
3.0 under `build/handoff_grade_compact/`, holds the top's pins to the
names, layers and edges of 2.1 and writes their positions to
`doc/tables/bdm_top_pins_3_0.csv` (`doc/integration.rst`, section 16).
`make GRADE=160lp handoff-grade` builds the hand-off views of release 2.1
under `build/handoff_grade_160lp/` and compares the top's abstract with
that of 2.0 (`doc/integration.rst`, section 15). `make handoff-grade`
builds those of release 2.0 under `build/handoff_grade/` from the layouts
and the whole sign-off runs that `make signoff` leaves, and compares the
top's abstract with that of 1.2
(`grade_checks.mk`, `tools/handoff.mk`, `doc/integration.rst`, section
14); `make handoff-eco2`, `make handoff-eco` and `make handoff` do the
same for releases 1.2, 1.1 and 1.0 from their own sign-off runs.

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make image-tile`, `make image-top`,
`make image-eco`, `make image-eco2`, `make image-spares`, `make
spare-table`, `make frozen-table`, `make check-frozen-table`, `make
flat-timing`, `make flat-timing-eco`, `make flat-timing-eco2`, `make
equiv-tile`, `make equiv-top`, `make scan-sim-tile`, `make scan-sim-top`,
`make scan-sim-eco`, `make scan-sim-eco2`, `make reset-x`, `make
reset-x-eco`, `make reset-x-eco2`, `make check-targets`, `make
check-targets-eco`, `make check-targets-eco2`, `make antenna-strict-top`,
`make antenna-strict-eco`, `make antenna-strict-eco2`, `make
flat-timing-grade`, `make scan-sim-grade`, `make reset-x-grade`, `make
check-targets-grade`, `make antenna-strict-grade`, `make sram-lead-grade`,
`make spare-table-grade`, `make pin-table-grade`, `make equiv-grade-tile`,
`make image-grade`, and for release 2.1 `make lp-src`, `make lp-patch`,
`make check-grade`, `make equiv-lp-units`, `make equiv-lp-units-negative`,
`make gate-duty-lp` and `make gate-duty-lp-negative`, for release 3.0
`make compact-src`, `make compact-patch`, `make check-lp`, `make
diff-sim`, `make diff-sim-negative`, `make equiv-compact-units`, `make
equiv-lp-gated` and their negative cases, `make gate-duty-compact`, `make
gate-duty-compact-negative`, `make outline-grade`, `make
outline-grade-negative`, `make ir-map-grade` and `make top-pins-grade`,
with every grade target taking `GRADE=160lp` or `GRADE=compact`, and `make model`
(the Murphi models, outside CI; needs the Debian package `rumur`).
`formal/mutants/prove.sh` reruns the unit proofs of the top's survivors.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the only sign-off: the configurations are
`signoff/bdm_tile.toml` and `signoff/bdm_top.toml` for release 1.0 and
`signoff/bdm_tile_eco.toml` and `signoff/bdm_top_eco.toml` for release
1.1 (with the generated `[frozen]` table `signoff/bdm_top_eco.frozen.toml`),
`signoff/bdm_tile_eco.toml` and `signoff/bdm_top_eco2.toml` for release
1.2, `signoff/bdm_tile_160.toml` and `signoff/bdm_top_160.toml` for
release 2.0, `signoff/bdm_tile_160lp.toml` and `signoff/bdm_top_160lp.toml`
for release 2.1, `signoff/bdm_tile_compact.toml` and
`signoff/bdm_top_compact.toml` for release 3.0,
the specification's limits `signoff/*.limits.toml`, and the open items
`signoff/pending`.
Synthesis, layout, simulation and equivalence run in the team's tools;
`tools/README.rst` gives their versions and which tool runs each step. The
layout scripts in `flow/` and the constraints in `constraints/` use
OpenROAD's commands. Pictures and the GDS merge use OpenROAD and KLayout,
the strict antenna check runs KLayout on a copy of the kit's antenna deck
made at run time, the ECO's equivalence proofs of reused nets run ABC
(`yosys-abc`), the mask list of a change compares GDS files with KLayout's
Python module, the IHP SG13G2 kit comes from `$PDK_ROOT`, and the Python
checks need Python 3.11 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`tile/`, `top/`) and the wrappers (`common/`) |
| `tb/` | self-checking testbenches of the top and of the tile, and their reference arithmetic |
| `model/`, `tests/` | bit-exact Python reference model, tests of the model and of the project's scripts |
| `formal/` | Murphi models of the slot, revisit and replay rules, unit proofs of the top's surviving mutants |
| `constraints/` | SDC by level and mode, and the functional SDC of the 160 MHz grade |
| `flow/` | layout stages of both levels, the ECO, spare and metal-only stages, the grade's settings, flat timing |
| `eco/` | release 1.1, 1.2, 2.1 and 3.0 changes as patches of the frozen sources, and their design descriptions |
| `designs/` | design descriptions of the tile and of the 160 MHz grade's levels |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, release record, generated tables |
| `runs/` | run table, run records and recorded sign-off figures |
