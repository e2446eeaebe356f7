#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
  fi
  tail -n 12 "$out/$name.log"
}

# Model, checks and their failure cases
step tests python3 -m pytest -q tests
step antenna_negative make antenna-strict-negative

# Function: design and bench of the frozen 1.0 top; its mutation draw and
# coverage are left to the 1.2 top
step function bash -c "signoff run signoff/bdm_top.toml --only lock,design,bench --out $out/signoff_function"
step function_tile bash -c "signoff run signoff/bdm_tile.toml --only design,bench --out $out/signoff_function_tile"

# Tile through placement, its netlist against the RTL, its floorplan targets
step place_tile make place-tile
step equiv_tile make equiv-tile
step floorplan_tile python3 scripts/check_floorplan.py bdm_tile build/bdm_tile/5_place.def

# Constraints of both levels before routing
step early_tile bash -c "signoff run signoff/bdm_tile.toml --early build/bdm_tile/5_place.def --out $out/signoff_early_tile"
step synth_top make synth-top
step early_top bash -c "signoff run signoff/bdm_top.toml --early build/bdm_top/1_synth.v --out $out/signoff_early_top"

# Release 1.1: the patched copy and its model tests
step eco_sources make eco-src
# The copy's own model, not the frozen one that the project's pytest
# settings would put first on the path
step eco_model bash -c "cd build/eco/src && PYTHONPATH=. python3 -m pytest -q -c /dev/null -p no:cacheprovider tests/test_model.py"

# Release 1.2: the copy with both patches, its model tests, function and
# constraints
step eco2_sources make eco2-src
step eco2_model bash -c "cd build/eco2/src && PYTHONPATH=. python3 -m pytest -q -c /dev/null -p no:cacheprovider tests/test_model.py"
# The 1.2 top's draw and coverage repeat a run on locked inputs, which its
# release record holds, so only its design and bench are checked here.
step function_eco2 bash -c "signoff run signoff/bdm_top_eco2.toml --only design,bench --out $out/signoff_function_eco2"
step synth_eco2 make build/bdm_top_eco2/1_synth.v
step early_eco2 bash -c "signoff run signoff/bdm_top_eco2.toml --early build/bdm_top_eco2/1_synth.v --out $out/signoff_early_eco2"

# Release 2.0, the 160 MHz grade: lock, design and bench of both levels.
# Its tile placement, equivalence, floorplan and early checks repeat the
# flow's steps on locked inputs, which release 3.0 below runs on its own
# netlist, and the release run rebuilds its layouts to their sha256.
step function_grade bash -c "signoff run signoff/bdm_top_160.toml --only lock,design,bench --out $out/signoff_function_grade"
step function_grade_tile bash -c "signoff run signoff/bdm_tile_160.toml --only lock,design,bench --out $out/signoff_function_grade_tile"

# Release 2.1, the grade with clock gating: the patched copy, lock, design
# and bench of both levels, and the top's netlist, which the 3.0 outline
# rule reads. Its draws, coverage and duty check repeat runs on locked
# inputs and are those of its release record; its tile placement and
# early checks are left to release 3.0 as above.
step lp_sources make lp-src
step function_lp bash -c "signoff run signoff/bdm_top_160lp.toml --only lock,design,bench --out $out/signoff_function_lp"
step function_lp_tile bash -c "signoff run signoff/bdm_tile_160lp.toml --only lock,design,bench --out $out/signoff_function_lp_tile"
step synth_lp_top make GRADE=160lp build/bdm_top_160lp/1_synth.v

# Release 3.0, the compact derivative: the patched copy, function, draw and
# coverage of both levels, the differential simulation against 2.1, the
# latch array units' proofs, the clock gates' duty, the tile through
# placement with its equivalence, floorplan and early checks, the outline
# rule, and the top's early check
step compact_sources make compact-src
step function_compact bash -c "signoff run signoff/bdm_top_compact.toml --only lock,design,bench,mutants,coverage --out $out/signoff_function_compact"
step function_compact_tile bash -c "signoff run signoff/bdm_tile_compact.toml --only lock,design,bench,mutants,coverage --out $out/signoff_function_compact_tile"
step diff_sim make diff-sim diff-sim-negative
step gate_duty_compact make gate-duty-compact gate-duty-compact-negative
step latch_units make equiv-latch-units equiv-latch-units-negative
step place_compact_tile make GRADE=compact place-grade-tile
step equiv_compact_tile make GRADE=compact equiv-grade-tile
step floorplan_compact_tile python3 scripts/check_floorplan.py bdm_tile build/bdm_tile_compact/5_place.def --spares 'spare_*'
step early_compact_tile bash -c "signoff run signoff/bdm_tile_compact.toml --early build/bdm_tile_compact/5_place.def --out $out/signoff_early_compact_tile"
step synth_compact_top make GRADE=compact build/bdm_top_compact/1_synth.v
step outline_compact make GRADE=compact outline-grade outline-grade-negative
step early_compact_top bash -c "signoff run signoff/bdm_top_compact.toml --early build/bdm_top_compact/1_synth.v --out $out/signoff_early_compact_top"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
