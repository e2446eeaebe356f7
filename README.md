# Starflower-BDM

Starflower-BDM is the beamlet demultiplexer and adaptive-dwell engine of a
64-beamlet inspection SEM's detection chip, in IHP SG13G2. It aligns the
sample stream of each beamlet in time, accumulates it over a pixel dwell,
tests the pixel's signal-to-noise estimate against a threshold and scans
short pixels again, at once while their records are still held or at the
end of the line. `bdm_tile`, a hardened partition serving 16 beamlets with
three two-port SRAMs, is placed four times in `bdm_top`, which holds the
AXI4-Lite register port, the scan generator, the rescan queue on three
SRAMs, the 64-beamlet reduction and the merge of the four record streams
into one 64-bit output. Releases 1.0 to 1.2 are the 137 MHz design, the
later two made as ECOs of the routed layouts, and releases 2.0 to 3.0 a
160 MHz grade, with clock gating from 2.1 and latch arrays in smaller
outlines in 3.0. Release 3.2 is 3.0 with the scan enable as every clock
gate's test enable, made in metal alone (Starflower-BDM Releases).

<img src="doc/images/bdm_top_compact_routed.png" width="480" alt="routed top of release 3.0 with its four tiles, queue SRAMs and arm units labelled">

*The routed top of release 3.0, with the four tiles drawn as their
abstracts, the three queue SRAMs and the arm's units labelled (`make
GRADE=compact image-grade`, layout of the release commit `1624f91`).*

## 1 Targets and results

The targets are given in the following table against the results of the
137 MHz release 1.2 and of the newest release, 3.2, each from `make
signoff` with `--release` in a clean checkout of the release commit. The
limits of 3.2 are those of 3.0, which are those of 1.2 with the grade's
clocks and the area and power goals of 3.0. Release 3.2 changes 3.0 in
metal alone, so the figures that only the layout's cells decide (outline,
utilization, cells, SRAM lead, IR drop) are those of the 3.0 release run
`signoff_clean_09` (`1624f91`), whose DEFs `signoff_clean_11` held to
their sha256.

| Target | Specification (1.2 / 3.0) | Release 1.2 (`bdm_tile_eco`, `bdm_top_eco2`), `signoff_clean_05`, `179c816` | Release 3.2 (`bdm_tile_dft`, `bdm_top_dft`), `signoff_clean_11`, `431e994` |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns / 6.25 ns, setup slack >= 0 | tile +0.951 ns, top +0.286 ns | tile 0.000 ns (a latch borrowing 6 ps, +1.344 ns through the latches), top +0.527 ns |
| Hold, fast corner | slack >= 0 | tile +0.066 ns, top +0.122 ns | tile +0.063 ns, top +0.084 ns |
| AXI clock | 14.598 ns / 12.5 ns, related to clk | met | met in the top's timing |
| Scan shift mode | 40 ns, both clocks | setup +13.392 ns, hold +0.067 ns (flat) | setup +7.160 ns (the fall of `scan_en` to a latch write gate), hold +0.063 ns (flat) |
| Flat timing across both levels, extracted | met | func +0.284 / +0.067 ns | func 0.000 / +0.063 ns, shift +7.160 / +0.063 ns |
| Tile port budgets, all four placements | 4.379 ns / 3.75 ns outside | worst share 4.131 ns, hold shares 0.047 ns and more | func as 3.0: worst share 3.553 ns, outputs 2.625 ns; shift: `scan_en` 9.95 to 10.15 ns of its own 12 ns |
| SRAM read | clock to output 5.51 to 5.85 ns derated | macros balanced with their captures | every capture register 0.344 to 0.679 ns after its macro |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000, 500 per tile | 2,000 (top), 500 per tile |
| Rescan latency | at most 16 cycles, exactly 14 in the locked benches | 14 cycles | 14 cycles |
| Outline | tile at most 1,138,700 um2, top at most 5,828,100 um2 / 1,047,500 um2 and 5,361,800 um2 | tile 1,448.16 x 786.24 um, top 2,976.48 x 1,958.04 um | tile 1,367.04 x 733.32 um (1,002,478 um2, -12.0%), top 2,814.24 x 1,874.88 um (5,276,362 um2, -9.5%) |
| Partition utilization | 56% | 55.9% as sized, 60.6% routed | 56.0% as sized, 61.2% as routed with spares |
| Plain channel between tiles | at most 40 um | 39.84 um | 39.84 um |
| Outline aspect | about 1.5 | top die 1.52 | top die 1.50 (2,814.24 / 1,874.88 um), tile 1.86 |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.042%, top 0.070% | tile 0.045%, top 0.066% |
| Power on the workload | not bounded / tile 43.0 mW, top 188.8 mW with its tiles and 16.9 mW of its own | tile 44.8 mW, top 209.7 mW | tile 39.9 mW, top 175.6 mW with its four tiles and 16.2 mW of its own, as 3.0 |
| Cells | tile 16,000, top 12,000, about 76,000 as placed (estimates, Specification, sections 12.4 and 13.10) | synthesized 16,808 and 15,921, final 20,665 and 21,904 (104,564) | synthesized 16,913 and 11,835, final 21,130 and 17,108 with spares (101,628 with four tiles) |
| Spare cells | at least 200 a level, about 1% of final cells, every kind within about 150 um of logic | tile 234, top 225 with 3 used, 1,095 cells beyond 150 um of an unused AND2 | tile 319 in 29 clusters with 1 used, top 264 in 24, every logic cell within 137.8 um of each kind |
| Top pins | the same ports and edges | the pins of 1.0 | the 329 pins of 3.0, names, layers and positions (`handoff_08`) |
| DRC and LVS | clean | clean | tile clean, top clean |
| Mutation score | 26 of 30, 14 of 20 in control | tile 27 of 30 and 20 of 20, top 24 of 30 and 19 of 20 | tile 28 of 30 and 20 of 20, top 24 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 99.2% / 97.5% | tile 99.6% / 98.8%, top 99.2% / 97.5% |

## 2 Status

The verdicts of every released level are given in the following table,
with the mutants caught over all modules and in control. Every top fails
the sign-off on its mutation score alone, against a bar of 26 of 30.

| Release | Tile | Top | Run | Commit |
|---|---|---|---|---|
| 1.0 | `bdm_tile` **signed off**, 27 / 20 | `bdm_top` **not signed off**, 24 / 19 | `signoff_clean_03`, `signoff_clean_10` | `eef9520`, `ee09ba7` |
| 1.1 | `bdm_tile_eco` **signed off**, 27 / 20 | `bdm_top_eco` **not signed off**, 24 / 19 | `signoff_clean_04` | `c1d2b18` |
| 1.2 | `bdm_tile_eco` **signed off**, 27 / 20 | `bdm_top_eco2` **not signed off**, 24 / 19 | `signoff_clean_05` | `179c816` |
| 2.0 | `bdm_tile_160` **signed off**, 27 / 20 | `bdm_top_160` **not signed off**, 24 / 19 | `signoff_clean_06` | `8ad9cd8` |
| 2.1 | `bdm_tile_160lp` **signed off**, 28 / 19 | `bdm_top_160lp` **not signed off**, 23 / 18 | `signoff_clean_07` | `7df541b` |
| 3.0 | `bdm_tile_compact` **signed off**, 27 / 19 | `bdm_top_compact` **not signed off**, 22 / 18 | `signoff_clean_09`, `signoff_clean_10` | `1624f91`, `ee09ba7` |
| 3.2 | `bdm_tile_dft` **signed off**, 28 / 20 | `bdm_top_dft` **not signed off**, 24 / 20 | `signoff_clean_11` | `431e994` |

Release 3.1 (`ee09ba7`, tag `v3.1`) changes no level, and its release run
gave the 1.0 and 3.0 levels the same verdicts with `patience = 5` in both
tops. Release 3.2 is commit `431e994` (tag `v3.2`). Its release run
`signoff_clean_11` held every DEF of 1.0 to 3.0 to its sha256, built both
3.2 levels, signed off the 3.2 tile and gave the 3.2 top every check but
the mutation score, and the 1.0 levels their verdicts again; its
hand-off is `handoff_08`.

## 3 Open items

- No release's top is signed off. The command's own proof decides no
  survivor even with `patience = 5` (`patience_01`), and survivors 7 and
  25 of 1.0 and 6 and 27 of 3.0 are undecided (`mutants_top_01`).
- The reasons for the undecided survivors are read from the RTL, and the
  unit proofs stand on models of the kit's clock gate and SRAMs and on the
  constraints of `formal/mutants/README.rst`, not on the whole top.
- In releases 1.0 to 3.0 every clock gate takes `test_mode`, high through
  scan capture, as its test enable, so no scan pattern tests the gates'
  enables or the latch arrays' word selection, and a test program must add
  functional patterns for them (Integration Notes, section 6.1). Release
  3.2 takes `scan_en`, and random scan loads then detect 162 of the tile's
  194 enable faults and 106 of the top's 138 (`dft_eco_01`). The other 64,
  one of them untestable, need deterministic or functional patterns, and
  the latch words still need functional patterns (section 6.2).
- The proofs of the 3.0 latch array units against 2.1 assume the record
  reader's bound of 15 waiting pixels and leave out test mode and scan
  (`equiv_latch_01`), and the latch words are on no scan chain.
- Six units that 2.1 gated differ from 1.2 and one is undecided with the
  gates read as enables (`equiv_compact_01`), so their enables rest on the
  bench runs and the duty check.
- Flat timing of 2.1 keeps +0.045 ns of setup and +0.015 ns of hold. The
  tile's clock latency rose to 1.943 ns with the gated trees, whose clock
  power was not won back.
- `rec_valid` of `u_tile3` keeps 0.051 ns of its 3.75 ns outside share in
  2.0 (`grade_signoff_01`).
- The 1.2 top's setup slack fell from +0.573 ns to +0.286 ns, and 1,095
  logic cells near its register file lie beyond 150 um of an unused AND2
  (`top_metal_eco_01`).
- A few gcell edges end global routing over their adjusted capacity, with
  free tracks (tile 2 and top 5 in 2.0, up to 8 in the 1.1 ECO), and
  detailed routing ends with no violation.
- The kit's density rules were not run, and the block is delivered unfilled.
- No chip-level place and route has used the hand-off views.

## 4 Building and testing

The test command is `make ci` (`scripts/ci.sh`), which `.ci/run` calls
after installing pytest. It runs the model and script tests, the antenna
check's failure case and the checks of each release that its section of
the Starflower-BDM Releases lists, in three lanes side by side. For the
delivered release 3.2 these are the sign-off's early checks on both
levels' synthesized netlists and the lock, design, bench, mutation and
coverage checks of both levels. CI passed 45 steps in 1,022 s alone in a
fresh clone with an empty HOME at `3b4519b`.

Each release builds from this checkout with the targets of the following
table, and its other targets are listed in its section of the
Starflower-BDM Releases.

| Release | Layouts | DEFs held to the release | Hand-off views |
|---|---|---|---|
| 1.0 | `make finish-tile views-tile finish-top` | `make check-start` | `make handoff` |
| 1.1 | `make eco-src`, `make spares-tile`, `make eco-top` | `make check-start-eco` | `make handoff-eco` |
| 1.2 | `make eco2-src`, `make eco2-top` | `make check-eco2` | `make handoff-eco2` |
| 2.0 | `make grade-tile grade-top` | `make check-grade` | `make handoff-grade` |
| 2.1 | `make lp-src`, `make GRADE=160lp grade-tile grade-top` | `make check-lp` | `make GRADE=160lp handoff-grade` |
| 3.0 | `make compact-src`, `make GRADE=compact grade-tile grade-top` | `make check-compact` | `make GRADE=compact handoff-grade` |
| 3.2 | `make dft-src`, `make dft-tile dft-top` (on the 3.0 layouts) | `make held-wires-dft` (against 3.0) | `make handoff-dft` |

`make signoff` (`scripts/signoff_all.sh`) builds all of them from a clean
checkout, holds every DEF of 1.0 to 3.0 to its sha256, and runs the whole
`signoff run` of `bdm_tile` and `bdm_top` (release 1.0) beside the later
layouts and of `bdm_tile_dft` and `bdm_top_dft` (release 3.2). The
project's own checks of 3.2 run beside them: held wires, the tile's
equivalence with and without the patch, scan shift, the scan capture
check on 3.2 and 3.0, four-state reset, the strict antenna check, the
spare and mask tables, the view comparison, the clock gate duty, the
layout targets and flat timing. The cheap checks of 3.0 (outline rule,
SRAM clock lead, spare table, scan shift, reset, duty, differential
simulation) run too; its whole sign-off and the checks that read it are
those of its own release run, as for 1.1 to 2.1. It took 76 minutes in
`signoff_clean_11`. `SIGNOFF_FLAGS` passes flags to the
sign-off command. A release run (`SIGNOFF_FLAGS=--release`) compares its
figures with `runs/signoff.csv`, so a whole run of each level with
`--record` on the same content renews them first, and they are committed.

`make model` runs the Murphi models outside CI, and
`formal/mutants/prove.sh` and `prove_compact.sh` rerun the unit proofs of
the top's survivors.

## 5 Tools

The project needs the tools of the following table.

| Tool | Use |
|---|---|
| `signoff` 1.6d | the sign-off command, whose verdict is the only sign-off, with the configurations `signoff/<configuration>.toml` of the status table, the generated `[frozen]` table of the 1.1 top (`signoff/bdm_top_eco.frozen.toml`), the specification's limits (`signoff/*.limits.toml`) and the open items (`signoff/pending`) |
| the team's tools | synthesis, layout, simulation and equivalence, with their versions and steps in `tools/README.rst` |
| OpenROAD | the commands that the layout scripts in `flow/` and the constraints in `constraints/` keep to, and the pictures |
| KLayout | GDS merge, the strict antenna check on a copy of the kit's antenna deck made at run time, and the mask list of a change with KLayout's Python module |
| Yosys with `read_slang`, SymbiYosys, Yices, ABC | the unit proofs in `formal/`, and the ECO's equivalence proofs of reused nets (`yosys-abc`) |
| Python 3.11 with pytest, `rumur` | the project's checks, and the Murphi models (Debian package `rumur`) |
| IHP SG13G2 kit | from `$PDK_ROOT` |

## 6 Layout of the repository

The folders are given in the following table.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog of both levels (`tile/`, `top/`) and the wrappers (`common/`), self-checking testbenches of the top and of the tile with their reference arithmetic |
| `model/`, `tests/` | bit-exact Python reference model, tests of the model and of the project's scripts |
| `formal/` | Murphi models of the slot, revisit and replay rules, unit proofs of the top's surviving mutants and of the latch array units |
| `constraints/`, `flow/` | SDC by level and mode and the functional SDC of the 160 MHz grade, layout stages of both levels, the ECO, spare and metal-only stages, the grade's settings, flat timing |
| `eco/`, `designs/` | release 1.1, 1.2, 2.1 and 3.0 changes as patches of the frozen sources with their design descriptions, design descriptions of the tile and of the 160 MHz grade's levels |
| `tools/`, `scripts/` | tool command lines, synthesis script, equivalence jobs, CI, `make signoff` and the project's own checks |
| `signoff/`, `runs/` | sign-off configurations, locked limits, open items, the run table `runs.csv`, run records and the recorded sign-off figures `signoff.csv` |
| `doc/` | specification, interface, floorplan, integration notes, design review, release record, generated tables |
