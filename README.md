# Starflower-BDM

Starflower-BDM is the beamlet demultiplexer and adaptive-dwell engine of a
64-beamlet inspection SEM's detection chip, in IHP SG13G2 at 137 MHz. It
aligns the sample stream of each beamlet in time, accumulates it over a pixel
dwell, tests the pixel's signal-to-noise estimate against a threshold and
scans short pixels again, either at once while their records are still held
or at the end of the line. Two levels make it: `bdm_tile`, a hardened
partition serving 16 beamlets with three two-port SRAMs, placed four times,
and `bdm_top` with the AXI4-Lite register port, the scan generator, the
rescan queue on three SRAMs, the 64-beamlet reduction and the merge of the
four record streams into one 64-bit output. Release 1.1 adds a
per-beamlet enable of the rescan decision, made as an ECO of the routed
release 1.0 top, and spare cells in both levels. Release 1.2 clears the
queue drop counter at every accepted START, made in metal alone on the
routed 1.1 top from three of its spare cells.

<img src="doc/images/bdm_top_eco2_routed.png" width="480" alt="routed top of release 1.2 with its four tiles, queue SRAMs and arm units labelled">

*The routed top of release 1.2, with the four tiles drawn as their
abstracts, the three queue SRAMs and the arm's units labelled (`make
image-eco2`, layout of run `signoff_clean_05` at commit `179c816`).
`doc/images/bdm_top_eco2_change.png` shows the nine rerouted nets and the
three spares of the change, and `doc/images/bdm_top_spares.png` and
`doc/images/bdm_tile_spares.png` mark the spare clusters of both levels.*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`, and the figures that the sign-off
command records in `runs/signoff.csv`. Unless a row says otherwise, the
figures come from `make signoff` with `--release` in a clean checkout of
commit `179c816` (run `signoff_clean_05`, release 1.2), whose levels are
`bdm_tile_eco` (the tile of release 1.1) and `bdm_top_eco2`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns, setup slack >= 0 | tile +0.951 ns, top +0.286 ns (+0.573 ns in 1.1; the changed high-lane clear, whose nearest spare AND2 is 151 um away) | `signoff_clean_05`, `179c816` |
| Hold, fast corner | slack >= 0 | tile +0.066 ns, top +0.122 ns | same run |
| AXI clock | 14.598 ns, related to clk | met in the top's timing (aclk paths) | same run |
| Scan shift mode | 40 ns, both clocks | setup +13.392 ns, hold +0.067 ns (flat) | same run |
| Flat timing across both levels, extracted | met | func +0.284 / +0.067 ns, shift +13.392 / +0.067 ns | same run |
| Tile port budgets, all four placements | 4.379 ns outside | worst share 4.131 ns (`rec_valid` of u_tile3), hold shares 0.047 ns and more | same run |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 (top), 500 per tile | sign-off bench checks, same run |
| Rescan latency | at most 16 cycles | 14 cycles | sign-off bench check, same run |
| Outline (frozen) | tile at most 1,138,700 um2, top at most 5,828,100 um2 | tile 1,448.16 x 786.24 um (1,138,601 um2), top 2,976.48 x 1,958.04 um (5,828,067 um2), both kept by the ECOs | sign-off goals and `[frozen]`, same run |
| Partition utilization | 56% | 55.9% as sized at RTL freeze, 60.6% as routed with spares | target check, same run |
| Plain channel between tiles | at most 40 um | 39.84 um | target check, same run |
| Outline aspect | about 1.5 | 1.52 | target check, same run |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.042%, top 0.070% | sign-off ir, same run |
| Power on the workload | (not bounded) | tile 44.8 mW on its own workload, top 209.7 mW with its four tiles | sign-off power, same run |
| Cells | tile 16,000, top 12,000, about 76,000 as placed (estimates) | synthesized 16,808 (tile) and 15,376 (1.0 top; the 1.2 RTL synthesizes to 15,921); final 20,665 and 21,904 with spares (104,564 with four tiles), unchanged by the metal-only change | DEF counts, same layout |
| Spare cells | about 1% of final cells, at least 200 a level, every kind within about 150 um of logic (at insertion) | tile 234 in 26 clusters, unused; top 225 in 25 clusters, 3 used and 222 left, with 1,095 cells of the register file's area now beyond 150 um of an unused AND2 and 63 of an unused INV | `make spare-table-eco2`, same layout |
| Metal-only change | no cell added, removed, resized or moved | 0 / 0 / 0 / 0, 9 nets rerouted, 5 masks changed (Metal1, Via1, Metal2, Via2, Metal3), base layers and Via3 to TopMetal2 held | sign-off `[frozen]`, `make mask-list-eco2`, same run |
| DRC and LVS | clean | tile clean, top clean (the release run leaves out the kit's extra rules, which the record runs `signoff_record_05` passed on the same layouts) | same run |
| Mutation score | 26 of 30, 14 of 20 in control | tile 27 of 30 and 20 of 20 on its own bench; top 24 of 30 and 19 of 20 | same run |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 99.2% / 97.5% | same run |

The cell counts are defined in the Starflower-BDM Specification, section
12.4. The estimate of 76,000 as placed includes the clock tree and
repair, so it compares with the final count, which release 1.0 put at
101,549 before the spares and the patch; that section splits the
difference by kind.

## Status

Release 1.2 is commit `179c816` (`doc/release.rst`, section 1). Its
clean-checkout run `signoff_clean_05` gives:

- `bdm_tile` (configuration `bdm_tile_eco`, the tile of release 1.1,
  whose extra bench now runs the 1.2 top) is signed off: SIGNOFF PASS.
- `bdm_top` (configuration `bdm_top_eco2`) is **not signed off**. Its
  whole `signoff run --release` passes every other check, DRC, LVS,
  equivalence with the 1.2 netlist and the RTL, and the `[frozen]` check
  of base layers, pins, pin order, outline, placement, clock tree and
  every layer above Metal3 among them, and ends SIGNOFF FAIL on its
  mutation score alone: 24 of 30 caught against 26 needed (19 of 20 in
  control), the survivors of releases 1.0 and 1.1
  (`runs/bench_mutants_06.rst`). The item stands in `signoff/pending`,
  and without `--release` the same run ends SIGNOFF OPEN
  (`signoff_record_05`).

Release 1.1 is commit `c1d2b18` and release 1.0 commit `eef9520`
(`doc/release.rst`, sections 2 and 3): in both, tile signed off and top
not, on the same mutation score.

Closed: the START clear of QUEUE_DROPS in the specification, interface,
model, testbench and RTL patch (`eco/drops_clear.patch`); the sha256 of the
1.1 layouts from a clean build of `c1d2b18`, which the current main gives
too, and the check of the 1.2 start against it; the metal-only ECO of the
top from three spares, with nine nets rerouted and five masks changed
(`runs/top_metal_eco_01.rst`); the spare table with the used spares; the
sign-off of both 1.2 levels; flat timing in all four tile placements; the
scan shift and four-state reset simulations of the 1.2 netlist; the layout
target checks; the strict antenna check of the top's GDS; the hand-off
views of 1.2 with the top's pins shown unchanged from 1.1
(`runs/handoff_04.rst`); and all that releases 1.0 and 1.1 closed.

Open:

- the top's mutation score (above);
- the top's worst setup slack fell from +0.573 ns to +0.286 ns with the
  change, outside the aim of 20 ps, because the nearest spare AND2 lies
  151 um from the high-lane clear and no repair can be made in metal
  (`runs/top_metal_eco_01.rst`, section 5); hold stays at +0.122 ns;
- after the change, 1,095 logic cells near the register file lie beyond
  150 um of an unused AND2 and 63 beyond 150 um of an unused INV
  (`doc/tables/spare_reach_1_2.csv`);
- the 1.1 ECO's global route ended with up to 8 gcell edges over their
  adjusted capacity, all with free tracks, and detailed routing with no
  violation;
- 7 of the top's 25 spare flops are tied, with no free clock load within
  100 um, and the top's clock leaves are nearly all full (Floorplan,
  section 8.2);
- the kit's density rules were not run on either level, and the block is
  delivered unfilled;
- the reasons for the top's three unproved survivors rest on reading the
  RTL and on probes, and the unit proofs of 21 and 23 stand on models of
  the kit's clock gate and SRAMs, 23 also on tiles 1 and 2 strobing as
  tile 0 does (`formal/mutants/README.rst`);
- no chip-level place and route has used the hand-off views.

RTL freeze was declared at commit `76bb035`. The RTL of release 1.0 stays
frozen in `rtl/`, with the one change of commit `5347edf` (Design Review,
finding 32); releases 1.1 and 1.2 change it only through the patches in
`eco/`.

## Building and testing

The test command is

    make ci

which runs the model and script tests, the antenna check's failure case,
the sign-off command's design, bench, mutation and coverage checks of the
1.0 top and the design and bench checks of the tile, the tile through
placement, the equivalence of its placed netlist with the RTL, its
floorplan and scan targets, the early constraint checks of both levels,
the model tests of the 1.1 and 1.2 copies, and for release 1.2 the
design, bench, mutation and coverage checks of the top, its synthesis
and its early constraint check (`scripts/ci.sh`). `.ci/run` installs
pytest and calls it.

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

`make signoff` does all of that from a clean checkout, runs the whole
`signoff run` of `bdm_tile_eco` and then of `bdm_top_eco2`, and the
project's own checks of release 1.2: flat timing, scan shift and
four-state reset simulations of the 1.2 netlist, the layout targets, the
strict antenna check of the top's GDS and the slack of the tapped nets
(`scripts/signoff_all.sh`). It took 31 minutes on 4 threads in
run `signoff_clean_05`. `SIGNOFF_FLAGS` passes flags to the sign-off
command. A release run (`SIGNOFF_FLAGS=--release`) compares its figures
with `runs/signoff.csv`, so the figures are first renewed by a whole run
of each level with `--record` on the same content, and committed.

`make handoff-eco2` builds the hand-off views of release 1.2 under
`build/handoff_eco2/` from the layouts and the whole sign-off runs that
`make signoff` leaves, and compares the top's abstract with that of 1.1
(`tools/handoff.mk`, `eco2.mk`, `doc/integration.rst`, section 10); `make
handoff-eco` and `make handoff` do the same for releases 1.1 and 1.0 from
their own sign-off runs.

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make image-tile`, `make image-top`,
`make image-eco`, `make image-eco2`, `make image-spares`, `make
spare-table`, `make frozen-table`, `make check-frozen-table`, `make
flat-timing`, `make flat-timing-eco`, `make flat-timing-eco2`, `make
equiv-tile`, `make equiv-top`, `make scan-sim-tile`, `make scan-sim-top`,
`make scan-sim-eco`, `make scan-sim-eco2`, `make reset-x`, `make
reset-x-eco`, `make reset-x-eco2`, `make check-targets`, `make
check-targets-eco`, `make check-targets-eco2`, `make antenna-strict-top`,
`make antenna-strict-eco`, `make antenna-strict-eco2` and `make model`
(the Murphi models, outside CI; needs the Debian package `rumur`).
`formal/mutants/prove.sh` reruns the unit proofs of the top's survivors.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the only sign-off: the configurations are
`signoff/bdm_tile.toml` and `signoff/bdm_top.toml` for release 1.0 and
`signoff/bdm_tile_eco.toml` and `signoff/bdm_top_eco.toml` for release
1.1 (with the generated `[frozen]` table `signoff/bdm_top_eco.frozen.toml`),
`signoff/bdm_tile_eco.toml` and `signoff/bdm_top_eco2.toml` for release
1.2,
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
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, the ECO, spare and metal-only stages, flat timing |
| `eco/` | release 1.1 and 1.2 changes as patches of the frozen sources, and their design descriptions |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, release record, generated tables |
| `runs/` | run table, run records and recorded sign-off figures |
