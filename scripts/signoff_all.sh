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

# Release 3.0's sign-off and the checks that read its runs are those of
# its release run, whose DEFs check-compact holds, and are not repeated.
# Its checks of netlists and RTL are cheap and stay.
step scan_top_compact make GRADE=compact scan-sim-grade
step reset_x_compact make GRADE=compact reset-x-grade
step gate_duty_compact make gate-duty-compact
step diff_sim make diff-sim

# Release 3.2: the metal-only change of both 3.0 levels, with every other
# wire held as in 3.0
step dft_sources make dft-src
step dft_tile make dft-tile
step dft_top make dft-top
step held_wires_dft make held-wires-dft held-wires-dft-negative

# Checks the command doesn't make, on release 3.2, beside its sign-off.
# The flat timing reads both sign-off runs and comes last.
checks_3_2() {
  step equiv_dft make equiv-dft-tile equiv-dft-tile-negative
  step scan_top_dft make scan-sim-dft
  step scan_capture_dft make scan-capture-tile scan-capture-top scan-capture-one-gate-negative
  step scan_capture_compact make scan-capture-compact-negative
  step reset_x_dft make reset-x-dft
  step antenna_top_dft make antenna-strict-dft
  step spare_table_dft make spare-table-dft
  step mask_list_dft make mask-list-dft
  step views_dft make view-compare-dft
  step gate_duty_dft make gate-duty-dft
}
checks_3_2 &
checks_pid=$!

step signoff_tile_dft signoff_level bdm_tile_dft
step signoff_top_dft signoff_level bdm_top_dft
wait $checks_pid
step targets_dft make check-targets-dft
step flat_timing_dft make flat-timing-dft

wait
steps_verdict signoff
