#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# Patched copies of every release, which the lanes read
step eco_sources make eco-src
step eco2_sources make eco2-src
step lp_sources make lp-src
step compact_sources make compact-src
step dft_sources make dft-src

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Three lanes share the 15 cores: 7, 4 and 4 threads. Only the flow lane
# calls make, whose hashed stamps must not be written by two runs at once.

# The 3.2 top's draw, the longest step, with the configuration's
# patience = 5, which moves none of the draw's proof limits
lane_draws() {
  step function_dft bash -c "signoff run signoff/bdm_top_dft.toml --only lock,design,bench,mutants -j 7 --out $out/signoff_function_dft"
}

# The 3.2 tile's draw and coverage, then design and bench of the earlier
# releases. The earlier levels' draws and coverage repeat runs on locked
# inputs, which their release records hold.
lane_function() {
  step function_dft_tile bash -c "signoff run signoff/bdm_tile_dft.toml --only lock,design,bench,mutants,coverage -j 4 --out $out/signoff_function_dft_tile"
  step function bash -c "signoff run signoff/bdm_top.toml --only lock,design,bench -j 4 --out $out/signoff_function"
  step function_tile bash -c "signoff run signoff/bdm_tile.toml --only design,bench -j 4 --out $out/signoff_function_tile"
  step function_eco2 bash -c "signoff run signoff/bdm_top_eco2.toml --only design,bench -j 4 --out $out/signoff_function_eco2"
  step function_compact bash -c "signoff run signoff/bdm_top_compact.toml --only lock,design,bench -j 4 --out $out/signoff_function_compact"
}

# Model tests, layouts through placement, netlists, early checks and the
# project's own checks, one at a time
lane_flow() {
  step tests python3 -m pytest -q tests
  step antenna_negative make antenna-strict-negative

  # Release 1.0: tile through placement, its equivalence and floorplan,
  # constraints of both levels before routing
  step place_tile make place-tile
  step equiv_tile make equiv-tile
  step floorplan_tile python3 scripts/check_floorplan.py bdm_tile build/bdm_tile/5_place.def
  step early_tile bash -c "signoff run signoff/bdm_tile.toml --early build/bdm_tile/5_place.def -j 4 --out $out/signoff_early_tile"
  step synth_top make synth-top
  step early_top bash -c "signoff run signoff/bdm_top.toml --early build/bdm_top/1_synth.v -j 4 --out $out/signoff_early_top"

  # Releases 1.1 and 1.2: the copies' own models, not the frozen one that
  # the project's pytest settings would put first on the path
  step eco_model bash -c "cd build/eco/src && PYTHONPATH=. python3 -m pytest -q -c /dev/null -p no:cacheprovider tests/test_model.py"
  step eco2_model bash -c "cd build/eco2/src && PYTHONPATH=. python3 -m pytest -q -c /dev/null -p no:cacheprovider tests/test_model.py"
  step synth_eco2 make build/bdm_top_eco2/1_synth.v
  step early_eco2 bash -c "signoff run signoff/bdm_top_eco2.toml --early build/bdm_top_eco2/1_synth.v -j 4 --out $out/signoff_early_eco2"

  # Release 2.1: the top's netlist, which the 3.0 outline rule reads
  step synth_lp_top make GRADE=160lp build/bdm_top_160lp/1_synth.v

  # Release 3.0: the tile through placement with its equivalence,
  # floorplan and early checks, the outline rule, the top's early check
  step place_compact_tile make GRADE=compact place-grade-tile
  step equiv_compact_tile make GRADE=compact equiv-grade-tile
  step floorplan_compact_tile python3 scripts/check_floorplan.py bdm_tile build/bdm_tile_compact/5_place.def --spares 'spare_*'
  step early_compact_tile bash -c "signoff run signoff/bdm_tile_compact.toml --early build/bdm_tile_compact/5_place.def -j 4 --out $out/signoff_early_compact_tile"
  step synth_compact_top make GRADE=compact build/bdm_top_compact/1_synth.v
  step outline_compact make GRADE=compact outline-grade outline-grade-negative
  step early_compact_top bash -c "signoff run signoff/bdm_top_compact.toml --early build/bdm_top_compact/1_synth.v -j 4 --out $out/signoff_early_compact_top"

  # Release 3.0 against 2.1: the differential simulation, the latch array
  # units' proofs and the clock gates' duty
  step diff_sim make diff-sim diff-sim-negative
  step latch_units make equiv-latch-units equiv-latch-units-negative
  step gate_duty_compact make gate-duty-compact gate-duty-compact-negative

  # Release 3.2: both levels' netlists and early checks, the top's
  # coverage, the capture check on the placed tile and the gates' duty
  step synth_dft_tile make build/bdm_tile_dft/1_synth.v
  step early_dft_tile bash -c "signoff run signoff/bdm_tile_dft.toml --early build/bdm_tile_dft/1_synth.v -j 4 --out $out/signoff_early_dft_tile"
  step synth_dft_top make build/bdm_top_dft/1_synth.v
  step early_dft_top bash -c "signoff run signoff/bdm_top_dft.toml --early build/bdm_top_dft/1_synth.v -j 4 --out $out/signoff_early_dft_top"
  step coverage_dft bash -c "signoff run signoff/bdm_top_dft.toml --only coverage -j 4 --out $out/signoff_coverage_dft"
  step scan_capture_ci make scan-capture-ci-placed
  step gate_duty_dft make gate-duty-dft

  # Function checks of 2.0 and 2.1, to balance the lanes
  step function_grade bash -c "signoff run signoff/bdm_top_160.toml --only lock,design,bench -j 4 --out $out/signoff_function_grade"
  step function_grade_tile bash -c "signoff run signoff/bdm_tile_160.toml --only lock,design,bench -j 4 --out $out/signoff_function_grade_tile"
  step function_lp bash -c "signoff run signoff/bdm_top_160lp.toml --only lock,design,bench -j 4 --out $out/signoff_function_lp"
  step function_lp_tile bash -c "signoff run signoff/bdm_tile_160lp.toml --only lock,design,bench -j 4 --out $out/signoff_function_lp_tile"
}

lane_draws &
lane_function &
lane_flow &
wait

steps_verdict ci
