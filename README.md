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
release 1.0 top, and spare cells in both levels.

<img src="doc/images/bdm_top_eco_routed.png" width="480" alt="routed top of release 1.1 with its four tiles, queue SRAMs and arm units labelled">

*The routed top of release 1.1, with the four tiles drawn as their
abstracts, the three queue SRAMs and the arm's units labelled (`make
image-eco`, layout of run `signoff_clean_04` at commit `c1d2b18`).
`doc/images/bdm_top_spares.png` and `doc/images/bdm_tile_spares.png` mark
the spare clusters of both levels.*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`, and the figures that the sign-off
command records in `runs/signoff.csv`. Unless a row says otherwise, the
figures come from `make signoff` with `--release` in a clean checkout of
commit `c1d2b18` (run `signoff_clean_04`, release 1.1), whose levels are
`bdm_tile_eco` and `bdm_top_eco`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns, setup slack >= 0 | tile +0.951 ns, top +0.573 ns (+0.970 ns in 1.0; a 1.0 path of the scan generator, slowed by the loads of the patch) | `signoff_clean_04`, `c1d2b18` |
| Hold, fast corner | slack >= 0 | tile +0.066 ns, top +0.122 ns | same run |
| AXI clock | 14.598 ns, related to clk | met in the top's timing (aclk paths) | same run |
| Scan shift mode | 40 ns, both clocks | setup +13.393 ns, hold +0.067 ns (flat) | same run |
| Flat timing across both levels, extracted | met | func +0.572 / +0.067 ns, shift +13.393 / +0.067 ns | same run |
| Tile port budgets, all four placements | 4.379 ns outside | worst share 4.131 ns (`rec_valid` of u_tile3), hold shares 0.047 ns and more | same run |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 (top), 500 per tile | sign-off bench checks, same run |
| Rescan latency | at most 16 cycles | 14 cycles, with the enables | sign-off bench check, same run |
| Outline (frozen) | tile at most 1,138,700 um2, top at most 5,828,100 um2 | tile 1,448.16 x 786.24 um (1,138,601 um2), top 2,976.48 x 1,958.04 um (5,828,067 um2), both kept by the ECOs | sign-off goals and `[frozen]`, same run |
| Partition utilization | 56% | 55.9% as sized at RTL freeze, 60.6% as routed with spares | target check, same run |
| Plain channel between tiles | at most 40 um | 39.84 um | target check, same run |
| Outline aspect | about 1.5 | 1.52 | target check, same run |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.042%, top 0.070% | sign-off ir, same run |
| Power on the workload | (not bounded) | tile 44.8 mW on its own workload, top 209.7 mW with its four tiles | sign-off power, same run |
| Cells | tile 16,000, top 12,000, about 76,000 as placed (estimates) | synthesized 16,808 (tile) and 15,376 (1.0 top; the 1.1 RTL synthesizes to 16,640, of which the ECO copied 823 gates); final 20,665 and 21,904 with spares (104,564 with four tiles) | DEF counts, same layout |
| Spare cells | about 1% of final cells, at least 200 a level, every kind within about 150 um of logic | tile 234 in 26 clusters, top 225 in 25 clusters; farthest logic 142.8 um and 139.7 um from a flop | `make spare-table`, same layout |
| DRC and LVS | clean | tile clean, top clean (the release run leaves out the kit's extra rules, which the record runs `signoff_record_04` passed on the same layouts) | same run |
| Mutation score | 26 of 30, 14 of 20 in control | tile 27 of 30 and 20 of 20 on its own bench; top 24 of 30 and 19 of 20 | same run |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 98.8% / 96.8% | same run |

The cell counts are defined in the Starflower-BDM Specification, section
12.4. The estimate of 76,000 as placed includes the clock tree and
repair, so it compares with the final count, which release 1.0 put at
101,549 before the spares and the patch; that section splits the
difference by kind.

## Status

Release 1.1 is commit `c1d2b18` (`doc/release.rst`, section 1). Its
clean-checkout run `signoff_clean_04` gives:

- `bdm_tile` (configuration `bdm_tile_eco`, the 1.0 tile with spares) is
  signed off: SIGNOFF PASS, 31 checks passed, its `[frozen]` check
  keeping logic, pins, pin order, outline, placement and clock tree of
  1.0.
- `bdm_top` (configuration `bdm_top_eco`) is **not signed off**. Its
  whole `signoff run --release` passes 31 checks, DRC, LVS, equivalence
  with the new netlist and the RTL, and the `[frozen]` check of pins, pin
  order, outline and placement among them, and ends SIGNOFF FAIL on its
  mutation score alone: 24 of 30 caught against 26 needed (19 of 20 in
  control). The survivors are those of release 1.0, and the one mutant
  drawn in the changed logic is caught (`runs/bench_mutants_05.rst`). The
  item stands in `signoff/pending`, and without `--release` the same run
  ends SIGNOFF OPEN (`signoff_record_04`).

Release 1.0 is commit `eef9520` (`doc/release.rst`, section 2): tile
signed off, top not, on the same mutation score.

Closed: the beamlet enable change request in the specification,
interface, model, testbench and RTL patch (`eco/beamlet_enable.patch`);
the top's functional ECO on its routed 1.0 database (`runs/top_eco_01.rst`)
and the spare cells of both levels (`runs/tile_spares_01.rst`); the
frozen checks; the sign-off of both 1.1 levels; flat timing in all four
tile placements; the scan shift and four-state reset simulations of 1.1;
the layout target checks; the strict antenna check of the top's GDS; the
hand-off views of 1.1 with the top's pins shown unchanged
(`runs/handoff_03.rst`); and all that release 1.0 closed.

Open:

- the top's mutation score (above);
- the ECO's global route ends with up to 8 gcell edges over their adjusted
  capacity, all with free tracks; detailed routing ends with no violation;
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
finding 32); release 1.1 changes it only through the patch in `eco/`.

## Building and testing

The test command is

    make ci

which runs the model and script tests, the antenna check's failure case,
the sign-off command's design, bench, mutation and coverage checks of the
1.0 top and the design and bench checks of the tile, the tile through
placement, the equivalence of its placed netlist with the RTL, its
floorplan and scan targets, the early constraint checks of both levels,
and for release 1.1 the patched model's tests, the design, bench,
mutation and coverage checks of the 1.1 top and its early constraint check
(`scripts/ci.sh`). `.ci/run` installs pytest and calls it.

Release 1.0 stays buildable from its commit `eef9520` and from the
unchanged RTL and layout scripts of this one: `make finish-tile views-tile
finish-top` builds its layouts, and `make check-start` holds their DEFs to
the sha256 of the release 1.0 run. These
are the start of release 1.1. `make eco-src` applies
`eco/beamlet_enable.patch` to a copy of `rtl/`, `tb/`, `model/` and
`tests/` under `build/eco/src`, `make spares-tile` puts the spares into the
1.0 tile (`build/bdm_tile_eco`), and `make eco-top` synthesizes the patched
top and makes the ECO on the 1.0 top (`build/bdm_top_eco`).

`make signoff` does all of that from a clean checkout, runs the whole
`signoff run` of `bdm_tile_eco` and then of `bdm_top_eco`, and the
project's own checks of release 1.1: the frozen and spare tables, flat
timing, scan shift and four-state reset simulations, the layout targets
and the strict antenna check of the top's GDS (`scripts/signoff_all.sh`).
It took 31 minutes on 4 threads in run `signoff_clean_04`.
`SIGNOFF_FLAGS` passes flags to the sign-off command. A release run
(`SIGNOFF_FLAGS=--release`) compares its figures with `runs/signoff.csv`,
so the figures are first renewed by a whole run of each level with
`--record` on the same content, and committed.

`make handoff-eco` builds the hand-off views of release 1.1 under
`build/handoff_eco/` from the layouts and the whole sign-off runs that
`make signoff` leaves, and compares the top's abstract with that of 1.0
(`tools/handoff.mk`, `eco.mk`, `doc/integration.rst`, section 10); `make
handoff` does the same for release 1.0 from its own sign-off runs.

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make image-tile`, `make image-top`,
`make image-eco`, `make image-spares`, `make spare-table`, `make
frozen-table`, `make check-frozen-table`, `make flat-timing`, `make
flat-timing-eco`, `make equiv-tile`, `make equiv-top`, `make
scan-sim-tile`, `make scan-sim-top`, `make scan-sim-eco`, `make reset-x`,
`make reset-x-eco`, `make check-targets`, `make check-targets-eco`, `make
antenna-strict-top`, `make antenna-strict-eco` and `make model` (the Murphi
models, outside CI; needs the Debian package `rumur`).
`formal/mutants/prove.sh` reruns the unit proofs of the top's survivors.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the only sign-off: the configurations are
`signoff/bdm_tile.toml` and `signoff/bdm_top.toml` for release 1.0 and
`signoff/bdm_tile_eco.toml` and `signoff/bdm_top_eco.toml` for release
1.1 (with the generated `[frozen]` table `signoff/bdm_top_eco.frozen.toml`),
the specification's limits `signoff/*.limits.toml`, and the open items
`signoff/pending`.
Synthesis, layout, simulation and equivalence run in the team's tools;
`tools/README.rst` gives their versions and which tool runs each step. The
layout scripts in `flow/` and the constraints in `constraints/` use
OpenROAD's commands. Pictures and the GDS merge use OpenROAD and KLayout,
the strict antenna check runs KLayout on a copy of the kit's antenna deck
made at run time, the ECO's equivalence proofs of reused nets run ABC
(`yosys-abc`), the IHP SG13G2 kit comes from `$PDK_ROOT`, and the Python
checks need Python 3.11 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`tile/`, `top/`) and the wrappers (`common/`) |
| `tb/` | self-checking testbenches of the top and of the tile, and their reference arithmetic |
| `model/`, `tests/` | bit-exact Python reference model, tests of the model and of the project's scripts |
| `formal/` | Murphi models of the slot, revisit and replay rules, unit proofs of the top's surviving mutants |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, the ECO and spare stages, flat timing |
| `eco/` | release 1.1 change as a patch of the frozen sources, and its design description |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, release record, generated tables |
| `runs/` | run table, run records and recorded sign-off figures |
