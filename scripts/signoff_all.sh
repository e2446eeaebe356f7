#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
STEP_TAIL=6
source scripts/steps.sh

# The release 1.0 layouts of both levels, the tile first since the top
# reads its views, held to the DEFs of the release 1.0 run
step layout_tile make finish-tile views-tile
step layout_top make finish-top
step start make check-start

# The sign-off command, the tile's whole run first, since the top's levels
# check reads it. Only SIGNOFF PASS counts; OPEN leaves the level open.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j 4 ${SIGNOFF_FLAGS:-}
  local status=$?
  [ $status -eq 0 ] && tail -n 1 "$out/signoff_${level#bdm_}.log" | grep -q '^SIGNOFF PASS'
}

# Release 1.0 on 4 threads beside the later layouts, which use 4 more.
# Its top's configuration gives the mutation proofs more time since 3.1.
release_1_0() {
  step signoff_tile signoff_level bdm_tile
  step signoff_top signoff_level bdm_top
}
release_1_0 &

# Release 1.1: the tile's spare stage and the top's ECO on those layouts,
# held to the DEFs of a clean build of the release 1.1 commit
step eco_tile make spares-tile
step eco_top make eco-top
step start_eco make check-start-eco

# Release 1.2: the top's metal-only change, held to the DEF of a clean
# build of the release 1.2 commit, its masks and spares
step eco2_top make eco2-top
step release_eco2 make check-eco2
step mask_list make mask-list-eco2
step spare_table make spare-table-eco2

# Release 2.0: both levels of the 160 MHz grade from the 1.2 RTL, held to
# the DEFs of its sign-off. Its sign-off and own checks are those of its
# release run and are not repeated.
step grade_tile make grade-tile
step grade_top make grade-top
step release_grade make check-grade

# Release 2.1: both levels of the grade with clock gating, held to the DEFs
# of its sign-off, whose checks are likewise not repeated
step lp_tile make GRADE=160lp grade-tile
step lp_top make GRADE=160lp grade-top
step release_lp make check-lp

# Release 3.0: both levels of the compact derivative, the outline that the
# rules give from its netlists, the SRAM clock lead and the spares
step compact_tile make GRADE=compact grade-tile
step compact_top make GRADE=compact grade-top
step outline_compact make GRADE=compact outline-grade
step sram_lead_compact make GRADE=compact sram-lead-grade
step spare_table_compact make GRADE=compact spare-table-grade
step release_compact make check-compact

# Release 3.0

step signoff_tile_compact signoff_level bdm_tile_compact
step signoff_top_compact signoff_level bdm_top_compact

# Checks the command doesn't make, on release 3.0
step floorplan_compact_top python3 scripts/check_floorplan.py bdm_top build/bdm_top_compact/5_place.def --spares 'spare_*' \
  --tile-lef build/bdm_tile_compact/views/bdm_tile.lef --sized-def build/bdm_top_compact/3_scan.def
step flat_timing_compact make GRADE=compact flat-timing-grade
step scan_top_compact make GRADE=compact scan-sim-grade
step reset_x_compact make GRADE=compact reset-x-grade
step targets_compact make GRADE=compact check-targets-grade
step antenna_top_compact make GRADE=compact antenna-strict-grade
step gate_duty_compact make gate-duty-compact
step diff_sim make diff-sim

wait
steps_verdict signoff
