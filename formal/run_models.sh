#!/bin/bash
# =============================================================================
# run_models.sh
# Build and check the Murphi models
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/formal
build_dir=$root/build/formal
limit=300
passed=0
failed=0

mkdir -p "$build_dir" || exit 1

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (Debian package rumur)"
    echo "0 passed, 1 failed"
    exit 1
fi

# generate, compile and run one model, return the verifier's exit code
check() {
    local name=$1 model=$2
    local log=$build_dir/$name.log

    rumur --threads 2 --deadlock-detection stuck --pack-state off \
        --colour off --output "$build_dir/$name.c" "$model" >"$log" 2>&1 || return 90
    cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >>"$log" 2>&1 || return 91
    local start=$SECONDS rc
    timeout "$limit" "$build_dir/$name" >>"$log" 2>&1
    rc=$?
    echo "wall $((SECONDS - start)) s" >>"$log"
    return $rc
}

summary() {
    grep -E "states, .* rules fired|^wall" "$1" | tr -s '\t ' ' ' | paste -sd' '
}

# models must pass
for model in scan_window preempt_cycle; do
    check "$model" "$source_dir/$model.m"
    rc=$?
    if [ $rc -eq 0 ] && grep -q "No error found" "$build_dir/$model.log"; then
        echo "PASS $model: $(summary "$build_dir/$model.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $model (exit $rc), see $build_dir/$model.log"
        failed=$((failed + 1))
    fi
done

# every broken variant must be caught
variants="
scan_window:BUG_REVISIT_OVERWRITE
scan_window:BUG_ABORT_ALWAYS
scan_window:BUG_STOP_CLEARS_QUEUE
scan_window:BUG_STOP_KEEPS_HOLD
preempt_cycle:BUG_DELIVERY_AT_PREEMPT
preempt_cycle:BUG_ABORT_FROM_DECISION
"
for variant in $variants; do
    model=${variant%%:*}
    switch=${variant#*:}
    name=${model}_${switch}
    sed "s/^\(  $switch: *\)false;/\1true;/" "$source_dir/$model.m" >"$build_dir/$name.m"
    if ! grep -q "^  $switch: *true;" "$build_dir/$name.m"; then
        echo "FAIL $name: switch not found"
        failed=$((failed + 1))
        continue
    fi
    check "$name" "$build_dir/$name.m"
    rc=$?
    if [ $rc -eq 1 ] && grep -q "error trace for" "$build_dir/$name.log"; then
        reason=$(grep -A2 "error trace for" "$build_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')
        echo "PASS $name is caught: $reason"
        passed=$((passed + 1))
    else
        echo "FAIL $name was not caught (exit $rc), see $build_dir/$name.log"
        failed=$((failed + 1))
    fi
done

# two window slots let a revisit wait for its own source slot
name=scan_window_two_slots
sed "s/^\(  SLOTS: *\)3;/\12;/" "$source_dir/scan_window.m" >"$build_dir/$name.m"
check "$name" "$build_dir/$name.m"
rc=$?
if [ $rc -eq 1 ] && grep -q 'liveness property "every scan drains" violated' "$build_dir/$name.log"; then
    echo "PASS $name is caught: liveness property violated"
    passed=$((passed + 1))
else
    echo "FAIL $name was not caught (exit $rc), see $build_dir/$name.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
