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

<img src="doc/images/bdm_top_routed.png" width="480" alt="routed top with its four tiles">

*The routed top, with the four tiles drawn as their outlines (`make
image-top`, layout of commit `5347edf`).*

## Targets and results

Every figure below names the run that made it; the run records are in
`runs/`, their table in `runs/runs.csv`, and the figures that the sign-off
command records in `runs/signoff.csv`. Unless a row says otherwise, the
figures come from `make signoff` in a clean checkout of commit `5347edf`
(run `signoff_clean_02`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.299 ns, setup slack >= 0 | tile +0.039 ns, top +0.862 ns | `signoff_clean_02`, `5347edf` |
| Hold, fast corner | slack >= 0 | tile +0.066 ns, top +0.112 ns | same run |
| AXI clock | 14.598 ns, related to clk | met in the top's timing (aclk paths) | same run |
| Scan shift mode | 40 ns, both clocks | setup +13.143 ns, hold +0.067 ns (flat) | `flat_02`, `5347edf` |
| Flat timing across both levels, extracted | met | func +0.862 / +0.067 ns, shift +13.143 / +0.067 ns | `flat_02`, `5347edf` |
| Tile port budgets, all four placements | 4.379 ns outside | worst 4.259 ns (`rec_valid` of u_tile2, MX), hold shares 0.063 ns and more | `flat_02`, `5347edf` |
| Throughput at dwell 4 | 2,000 records per 1,000 cycles | 2,000 | sign-off bench check, `signoff_clean_02` |
| Rescan latency | at most 16 cycles | 14 cycles | sign-off bench check, `signoff_clean_02` |
| Partition utilization | 56% | 55.9% as sized from synthesis, 60.2% as routed | `signoff_clean_02` |
| Plain channel between tiles | at most 40 um | 39.84 um | target check, `signoff_clean_02` |
| Outline aspect | about 1.5 | 2,976.48 x 1,958.04 um, 1.52 | target check, `signoff_clean_02` |
| Static IR drop | tile 2.0%, top 1.0%, 3% in all | tile 0.042%, top 0.057% | sign-off ir, `signoff_clean_02` |
| Power on the workload | (not bounded) | tile 43.5 mW, top 203.4 mW with its four tiles (29.4 mW in its own cells) | sign-off power, `signoff_clean_02` |
| Cells | tile 16,000, top 12,000 (plan) | tile 16,808, top 15,376 (77,384 over both levels) synthesized | `signoff_clean_02` |
| DRC and LVS | clean | tile clean, top clean | `signoff_clean_02` |
| Mutation score | 26 of 30 | tile 27 of 30, top 24 of 30 | `signoff_clean_02` |
| Coverage | 90% of lines and branches | tile 99.6% / 98.8%, top 98.8% / 96.7% | `signoff_clean_02` |

## Status

Closed: the specification, interface, floorplan and design review; the
reference model and its tests; the Murphi models of the slot, revisit and
replay rules; the RTL of both levels; the self-checking testbenches of the
top (twelve runs) and of the tile (six runs); synthesis, scan with a
lockup latch where a top chain changes clock, floorplan, power grid,
placement, clock trees, routing and GDS of both levels; flat timing; the
scan shift and four-state reset simulations; the layout target checks; the
strict antenna check of the top's GDS.

`bdm_tile` is signed off: its whole `signoff run` in the clean-checkout
run gives SIGNOFF PASS, with 27 of its 30 mutants caught
(`runs/signoff_clean_02.rst`). `bdm_top` is not: its whole run passes 28
checks, DRC, LVS, power, IR drop, gate-level simulation, equivalence and
the levels check among them, and ends SIGNOFF OPEN on its mutation score
alone, 24 of 30 against 26 needed. The six survivors change nothing at the
top's ports (`runs/bench_mutants_01.rst`), and the item stands in
`signoff/pending`. The same list holds one limit that misstates the
requirements: the locked cell counts are twice the requirements' planned
sizes (`limit_cells`).

The tile's tightest sign-off path is its `test_mode` input at the full
port budget into a clock gate's enable (setup +0.039 ns). Only the
design's own bench counts at a release. The tile's design names its own
testbench `bdm_tile_tb`, which alone catches 27 of the tile's 30 mutants
and 20 of 20 in control, and the top's bench stays as an extra bench
(`runs/bench_mutants_03.rst`). The kit's density rules were not run on
either level.

RTL freeze was declared at commit `76bb035`, and later RTL changes need a
reason from a report, a review or a failing test. One change followed:
commit `5347edf` opens every tile clock gate while the tile is in reset,
because the top's gate-level check failed with gated registers left at
their random start (Design Review, finding 32; `runs/top_signoff_03.rst`).
From the freeze on, CI also runs the coverage check.

## Building and testing

The test command is

    make ci

which runs the model and script tests, the antenna check's failure case,
the sign-off command's design, bench, mutation and coverage checks of the
top and the design and bench checks of the tile with its own testbench, the
tile through placement, the equivalence of its placed netlist with the
RTL, its floorplan and scan targets, and the early constraint checks of
both levels (`scripts/ci.sh`). `.ci/run` installs pytest and calls it.

`make signoff` builds both levels from the RTL to GDS, runs the whole
`signoff run` of the tile and then of the top, and the project's own
checks: flat timing, scan shift and four-state reset simulations, the
layout targets and the strict antenna check of the top's GDS
(`scripts/signoff_all.sh`). With `SIGNOFF_FLAGS=--record` it renews
`runs/signoff.csv`. It takes about 50 minutes on 4 threads.

Other targets: `make place-tile`, `make finish-tile`, `make views-tile`,
`make place-top`, `make finish-top`, `make image-tile`, `make image-top`,
`make flat-timing`, `make equiv-tile`, `make equiv-top`, `make
scan-sim-tile`, `make scan-sim-top`, `make reset-x`, `make check-targets`,
`make antenna-strict-top` and `make model` (the Murphi models, outside CI;
needs the Debian package `rumur`).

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
| `formal/` | Murphi models of the slot, revisit and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of both levels, flat timing |
| `tools/` | tool command lines, synthesis script, equivalence jobs |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, run records and recorded sign-off figures |
