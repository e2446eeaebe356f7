# ============================================================================
# steps.sh : named steps with logs and verdicts
# ============================================================================
# Sourced with $out set. Each step leaves its verdict in $out/status and
# prints its last lines under a lock, since steps may run side by side.

rm -rf "$out/status"
mkdir -p "$out/status"

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=passed
  "$@" > "$out/$name.log" 2>&1 || verdict=FAILED
  echo "$verdict" > "$out/status/$name"
  {
    flock 9
    echo "=== $name"
    echo "--- $name $verdict in $((SECONDS - start)) s"
    tail -n "${STEP_TAIL:-12}" "$out/$name.log"
  } 9> "$out/print.lock"
}

# Counts the verdicts; fails on any failed step or on none at all
steps_verdict() {
  local label=$1 passed=0 failed=0 file
  for file in "$out"/status/*; do
    [ -f "$file" ] || continue
    if [ "$(cat "$file")" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $(basename "$file")"
    fi
  done
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
