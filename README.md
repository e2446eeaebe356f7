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

<img src="doc/images/bdm_top_placed.png" width="480" alt="placed top with its four tiles">

*The top after placement, with the four tiles drawn as their outlines
(run `top_signoff_02`, commit `7ae34c5`).*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`. Figures are from commit `22318aa`
and earlier, as each row says.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns, setup slack >= 0 | tile +0.592 ns, top +1.043 ns | `tile_signoff_02` `641aeb9`, `top_signoff_02` `7ae34c5` |
| Hold, fast corner | slack >= 0 | tile +0.068 ns, top +0.080 ns | same runs |
| AXI clock | 14.598 ns, related to clk | met in the top's timing (aclk paths) | `top_signoff_02` |
| Scan shift mode | 40 ns, both clocks | setup +13.210 ns, hold +0.068 ns (flat) | `flat_01` `22318aa` |
| Flat timing across both levels, extracted | met | func +1.043 / +0.068 ns, shift +13.210 / +0.068 ns | `flat_01` `22318aa` |
| Tile port budgets, all four placements | 4.379 ns outside | worst 3.868 ns (u_tile1, MY) | `flat_01` `22318aa` |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 | sign-off bench check, `ac99132` |
| Rescan latency | at most 16 cycles | 14 cycles | sign-off bench check, `ac99132` |
| Partition utilization | 56% | 55.8% as sized from synthesis, 60.1% as routed | `tile_signoff_02` |
| Plain channel between tiles | at most 40 um | 39.84 um | top floorplan, `7ae34c5` |
| Outline aspect | about 1.5 | 2,973.60 x 1,958.04 um, 1.52 | top floorplan, `7ae34c5` |
| Static IR drop | tile 2.0%, top 1.0% | tile 0.037% at 43.5 mW on the workload (sign-off ir); top not yet judged by sign-off | whole tile run at `76bb035` |
| Cells | tile 16,000, top 12,000 (plan) | tile 16,710, top 15,334 synthesized | first synthesis, `fde0cd1` |
| DRC and LVS | clean | tile clean, top clean | `tile_signoff_02`, `top_signoff_02` |

## Status

Closed: the specification, interface and design review; the reference
model and its tests; the Murphi models of the slot, revisit and replay
rules; the RTL of both levels; the self-checking testbench (all ten runs
pass on the RTL and in the sign-off bench check); synthesis, floorplan,
scan, power grid, placement, clock tree and routing of both levels; the
tile's timing, layout, DRC and LVS checks; flat timing.

Open, with their figures in `signoff/pending`: the mutation score of the
bench at both levels (top 24 of 30, tile 21 of 30, 26 needed; the
survivors left change nothing at the ports, `runs/bench_mutants_01.rst`).
A `make signoff` from a clean checkout of `4c04d5c` rebuilt the tile and
its whole `signoff run` passed 27 checks and failed only mutants
(`runs/signoff_clean_01.rst`); its figures are recorded in
`runs/signoff.csv`. The same run stopped at the top's clock tree, which
was fixed and the top rerouted to GDS, but the top's whole run did not end
within the session. The
top has passed timing, layout, DRC and LVS (`top_signoff_02`, on a layout
built from the RTL before the freeze) but not yet a whole run: power, IR
drop, gate-level simulation, equivalence and rtl are unjudged there. The
top's chain 5 changes from clk to aclk without a lockup latch. Neither
level is signed off.

RTL freeze is declared at commit `76bb035`: later RTL changes need a reason
from a report, a review or a failing test. From this commit on, CI also runs
the coverage check (98.8% of lines and 96.7% of branches, sign-off coverage
check at `370d3e3`).

## Building and testing

The test command is

    make ci

which runs the model and script tests, the sign-off command's design, bench,
mutation and coverage checks, the tile through placement, the equivalence of its
placed netlist with the RTL, its floorplan and scan targets, and the early
constraint checks of both levels (`scripts/ci.sh`). `.ci/run` installs
pytest and calls it.

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make flat-timing`, `make equiv-tile`,
`make equiv-top`, `make scan-sim-tile`, `make reset-x`, `make check-targets`
and `make model` (the Murphi models, outside CI; needs the Debian package
`rumur`).

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the only sign-off: the configurations are
`signoff/bdm_tile.toml` and `signoff/bdm_top.toml`, the specification's
limits `signoff/*.limits.toml`. Synthesis, layout, simulation and
equivalence run in the team's tools; `tools/README.rst` gives their
versions and which tool runs each step. The layout scripts in `flow/` and
the constraints in `constraints/` use OpenROAD's commands. Pictures and the
GDS merge use OpenROAD and KLayout, the IHP SG13G2 kit comes from
`$PDK_ROOT`, and the Python checks need Python 3.11 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`tile/`, `top/`) and the wrappers (`common/`) |
| `tb/` | self-checking top-level testbench and its reference arithmetic |
| `model/`, `tests/` | bit-exact Python reference model, tests of the model and of the project's scripts |
| `formal/` | Murphi models of the slot, revisit and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, flat timing |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table and records |
