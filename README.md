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
four record streams into one 64-bit output.

<img src="doc/images/bdm_top_routed.png" width="480" alt="routed top with its four tiles, queue SRAMs and arm units labelled">

*The routed top, with the four tiles drawn as their abstracts, the three
queue SRAMs and the arm's units labelled (`make image-top`, layout of run
`signoff_clean_03` at commit `eef9520`). `doc/images/bdm_top_arm.png` shows
the arm alone.*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`, and the figures that the sign-off
command records in `runs/signoff.csv`. Unless a row says otherwise, the
figures come from `make signoff` with `--release` in a clean checkout of
commit `eef9520` (run `signoff_clean_03`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns, setup slack >= 0 | tile +0.951 ns (de-skew SRAM read to its capture register), top +0.970 ns | `signoff_clean_03`, `eef9520` |
| Hold, fast corner | slack >= 0 | tile +0.066 ns, top +0.061 ns | same run |
| AXI clock | 14.598 ns, related to clk | met in the top's timing (aclk paths) | same run |
| Scan shift mode | 40 ns, both clocks | setup +13.421 ns, hold +0.061 ns (flat) | same run |
| Flat timing across both levels, extracted | met | func +0.950 / +0.061 ns, shift +13.421 / +0.061 ns | same run |
| Tile port budgets, all four placements | 4.379 ns outside | worst share 4.127 ns (`rec_valid` of u_tile3), hold shares 0.041 ns and more | same run |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 (top), 500 per tile | sign-off bench checks, same run |
| Rescan latency | at most 16 cycles | 14 cycles | sign-off bench check, same run |
| Outline (frozen) | tile at most 1,138,700 um2, top at most 5,828,100 um2 | tile 1,448.16 x 786.24 um (1,138,601 um2), top 2,976.48 x 1,958.04 um (5,828,067 um2) | sign-off goals, same run |
| Partition utilization | 56% | 55.9% as sized at RTL freeze, 60.2% as routed | target check, same run |
| Plain channel between tiles | at most 40 um | 39.84 um | target check, same run |
| Outline aspect | about 1.5 | 1.52 | target check, same run |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.042%, top 0.070% | sign-off ir, same run |
| Power on the workload | (not bounded) | tile 44.8 mW on its own workload, top 208.8 mW with its four tiles | sign-off power, same run |
| Cells | tile 16,000, top 12,000, about 76,000 as placed (estimates) | synthesized 16,808 and 15,376 (82,608 as placed four times); final 20,353 and 20,137 (101,549) | `scripts/cell_counts.py`, same layout |
| DRC and LVS | clean | tile clean, top clean (the release run leaves out the kit's extra rules, which the record runs `signoff_record_03` passed on the same layout) | same run |
| Mutation score | 26 of 30, 14 of 20 in control | tile 27 of 30 and 20 of 20 on its own bench; top 24 of 30 and 19 of 20 | same run |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 98.8% / 96.7% | same run |

The cell counts are defined in the Starflower-BDM Specification, section
12.4: synthesized as the floorplan reads the netlist, placed after global
placement and before the clock tree and repair (equal to the synthesized
count), final without filler cells. The estimate of 76,000 as placed
includes the clock tree and repair, so it compares with the final 101,549.
The difference is 6,600 cells of synthesized logic over the estimates and
the cells that the flow inserts (reset and scan-enable trees, repair
buffers, clock trees, tie cells of reset-less scan flops, hold buffers and
antenna diodes), split by kind in that section.

## Status

Release 1.0 is commit `eef9520` (`doc/release.rst`). Its clean-checkout run
`signoff_clean_03` gives:

- `bdm_tile` is signed off. Its whole `signoff run --release` ends
  SIGNOFF PASS with 30 checks passed, on its own testbench as the design
  bench.
- `bdm_top` is **not signed off**. Its whole `signoff run --release`
  passes 30 checks, DRC, LVS, power, IR drop, gate-level simulation,
  equivalence and the levels check among them, and ends SIGNOFF FAIL on
  its mutation score, an open item that a release does not allow: 24 of 30
  mutants caught against 26 needed (19 of 20 in control). No legal input
  was found that reaches the six survivors. Survivors 21, 23 and 29 are
  proved equivalent on units of the RTL, which the sign-off does not
  count, and 7, 19 and 25 stay unproved (`runs/bench_mutants_04.rst`).
  The item stands in `signoff/pending`, and without `--release` the same
  run ends SIGNOFF OPEN (`signoff_record_03`).

Closed: the specification, interface, floorplan, integration notes and
design review; the reference model and its tests; the Murphi models of the
slot, revisit and replay rules; the RTL of both levels; the self-checking
testbenches of the top (twelve runs) and of the tile (nine runs);
synthesis, scan with a lockup latch where a top chain changes clock,
floorplan from the frozen outline, power grid, placement, clock trees,
routing and GDS of both levels; flat timing in all four tile placements;
the scan shift and four-state reset simulations; the layout target checks;
the strict antenna check of the top's GDS; the hand-off views
(`make handoff`).

Open:

- the top's mutation score (above);
- the top's global route ends one track over on one gcell edge, at the
  position SRAM's corner, where it was 111 before the SRAM moved
  (`runs/top_route_02.rst`); detailed routing ends with no violation;
- the kit's density rules were not run on either level, and the block is
  delivered unfilled;
- the reasons for the top's three unproved survivors rest on reading the
  RTL and on probes, and the unit proofs of 21 and 23 stand on models of
  the kit's clock gate and SRAMs, 23 also on tiles 1 and 2 strobing as
  tile 0 does (`formal/mutants/README.rst`);
- no chip-level place and route has used the hand-off views.

RTL freeze was declared at commit `76bb035`, and later RTL changes need a
reason from a report, a review or a failing test. One change followed:
commit `5347edf` opens every tile clock gate while the tile is in reset,
because the top's gate-level check failed with gated registers left at
their random start (Design Review, finding 32; `runs/top_signoff_03.rst`).

## Building and testing

The test command is

    make ci

which runs the model and script tests, the antenna check's failure case,
the sign-off command's design, bench, mutation and coverage checks of the
top and the design and bench checks of the tile, the tile through
placement, the equivalence of its placed netlist with the RTL, its
floorplan and scan targets, and the early constraint checks of both levels
(`scripts/ci.sh`). `.ci/run` installs pytest and calls it.

`make signoff` builds both levels from the RTL to GDS, runs the whole
`signoff run` of the tile and then of the top, and the project's own
checks: flat timing, scan shift and four-state reset simulations, the
layout targets and the strict antenna check of the top's GDS
(`scripts/signoff_all.sh`). It took 26 minutes on 4 threads in run
`signoff_clean_03`.
`SIGNOFF_FLAGS` passes flags to the sign-off command. A release run
(`SIGNOFF_FLAGS=--release`) compares its figures with `runs/signoff.csv`,
so the figures are first renewed by a whole run of each level with
`--record` on the same commit, and committed.

`make handoff` builds the hand-off views of both levels under
`build/handoff/` from the layouts and the whole sign-off runs that `make
signoff` leaves (`tools/handoff.mk`, `doc/integration.rst`, section 10).

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make image-tile`, `make image-top`,
`make flat-timing`, `make equiv-tile`, `make equiv-top`, `make
scan-sim-tile`, `make scan-sim-top`, `make reset-x`, `make check-targets`,
`make antenna-strict-top` and `make model` (the Murphi models, outside CI;
needs the Debian package `rumur`). `formal/mutants/prove.sh` reruns the
unit proofs of the top's survivors.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the only sign-off: the configurations are
`signoff/bdm_tile.toml` and `signoff/bdm_top.toml`, the specification's
limits `signoff/*.limits.toml`, and the open items `signoff/pending`.
Synthesis, layout, simulation and equivalence run in the team's tools;
`tools/README.rst` gives their versions and which tool runs each step. The
layout scripts in `flow/` and the constraints in `constraints/` use
OpenROAD's commands. Pictures and the GDS merge use OpenROAD and KLayout,
the strict antenna check runs KLayout on a copy of the kit's antenna deck
made at run time, the IHP SG13G2 kit comes from `$PDK_ROOT`, and the Python
checks need Python 3.11 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`tile/`, `top/`) and the wrappers (`common/`) |
| `tb/` | self-checking testbenches of the top and of the tile, and their reference arithmetic |
| `model/`, `tests/` | bit-exact Python reference model, tests of the model and of the project's scripts |
| `formal/` | Murphi models of the slot, revisit and replay rules, unit proofs of the top's surviving mutants |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, flat timing |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, release record, generated tables |
| `runs/` | run table, run records and recorded sign-off figures |
