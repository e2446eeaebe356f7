#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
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
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 6 "$out/$name.log"
}

# Layout of both levels, the tile first since the top reads its views
step layout_tile make finish-tile views-tile
step layout_top make finish-top

# The sign-off command, the tile's whole run first since the top's levels
# check reads it. Only SIGNOFF PASS counts; OPEN leaves the level open.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j 4 ${SIGNOFF_FLAGS:-}
  local status=$?
  [ $status -eq 0 ] && tail -n 1 "$out/signoff_${level#bdm_}.log" | grep -q '^SIGNOFF PASS'
}
step signoff_tile signoff_level bdm_tile
step signoff_top signoff_level bdm_top

# Checks the command doesn't make
step flat_timing make flat-timing
step scan_tile make scan-sim-tile
step scan_top make scan-sim-top
step reset_x make reset-x reset-x-tile
step targets make check-targets
step antenna_top make antenna-strict-top

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
