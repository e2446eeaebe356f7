#!/bin/bash
# =============================================================================
# prove.sh : owed count proof of control survivor 102
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=$root/formal/mutants/slot_owed
build_dir=${MUTANT_PROOF_DIR:-$root/build/mutants_slot_owed}
limit=${MUTANT_PROOF_LIMIT:-900}
passed=0
failed=0

mkdir -p "$build_dir" || exit 1
for tool in yosys sby yosys-abc yices-smt2; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

sources="$root/rtl/common/bdm_pkg.sv $root/rtl/top/bdm_delay_line.sv
         $root/rtl/top/bdm_slot_table.sv $root/rtl/top/bdm_scan_generator.sv
         $root/rtl/top/bdm_merge.sv $source_dir/slot_owed.sv"

# The mutation must still be the draw's: line 140 of the slot table guards
# the owed write with the delivery strobe.
line=$(sed -n 140p "$root/rtl/top/bdm_slot_table.sv")
if ! [[ $line =~ ^\ *end\ else\ if\ \(deliver\)\ begin$ ]] ||
   ! sed -n 143p "$root/rtl/top/bdm_slot_table.sv" | grep -q 'owed\[deliver_slot\] *<= deliver_owed;'; then
    echo "FAIL: bdm_slot_table.sv lines 140 and 143 are not the owed write of the draw"
    echo "0 passed, 1 failed"
    exit 1
fi

# -----------------------------------------------------------------------------
# One proof
# -----------------------------------------------------------------------------
# prove NAME TOP PARAMETERS EXPOSE [ENGINE]
prove() {
    local name=$1 top=$2 parameters=$3 expose=$4 engine=${5:-abc pdr}
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    cat > "$dir/model.ys" <<EOF
read_slang --top slot_owed --single-unit --ignore-assertions $(echo $sources)
hierarchy -top slot_owed
proc
flatten
setundef -undriven -expose
expose $expose
opt_clean
read_verilog -formal $source_dir/harness.v
chparam $parameters $top
hierarchy -top $top
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil $dir/model.il
EOF
    if ! yosys -q -l "$dir/model.log" -s "$dir/model.ys" >/dev/null 2>&1; then
        echo "FAIL $name: the model was not built, see $dir/model.log"
        failed=$((failed + 1))
        return
    fi

    cat > "$dir/$name.sby" <<EOF
[options]
mode prove
depth 10

[engines]
$engine

[script]
read_rtlil model.il
prep -top $top

[files]
$dir/model.il
EOF

    local start=$SECONDS rc
    (cd "$dir" && timeout "$limit" sby -f "$name.sby" > "$dir/sby.log" 2>&1)
    rc=$?
    local wall=$((SECONDS - start))
    if [ $rc -eq 0 ] && grep -q "DONE (PASS" "$dir/sby.log"; then
        echo "PASS $name: proved in $wall s"
        passed=$((passed + 1))
    elif [ $rc -eq 124 ]; then
        echo "FAIL $name: undecided after $limit s"
        failed=$((failed + 1))
    else
        echo "FAIL $name (exit $rc, $wall s): $(grep -E 'DONE|Assert failed' "$dir/sby.log" | tail -n 2 | tr -s ' ' | paste -sd' ')"
        failed=$((failed + 1))
    fi
}

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

check="w:group_push_slot w:u_scan.deliver_owed w:u_merge.load w:group_slot w:group_owed"
lemmas="$check w:u_merge.descriptor w:u_merge.descriptor_read w:u_merge.descriptor_write
        w:u_merge.descriptor_count w:u_merge.active w:u_merge.current_slot
        w:u_scan.u_slot_table.busy w:u_scan.u_slot_table.owed w:group_done w:group_done_slot"

# PDR did not end on either form of the check within the limit, so the
# lemmas are proved by k-induction, and the PDR runs are kept by name.
only=${1:-mutant102_induction}

case $only in
    mutant102)
        prove mutant102 slot_owed_harness "-set WRITE_OFFSET 0 -set CHECK_ALWAYS 0" "$check" ;;
    mutant102_lemmas)
        prove mutant102_lemmas slot_owed_lemmas "-set WRITE_OFFSET 0 -set COUNT_LIMIT 15" "$(echo $lemmas)" ;;
    mutant102_induction)
        prove mutant102_induction slot_owed_lemmas "-set WRITE_OFFSET 0 -set COUNT_LIMIT 15" "$(echo $lemmas)" \
            "smtbmc yices" ;;
    negative_induction)
        prove negative_induction slot_owed_lemmas "-set WRITE_OFFSET 15 -set COUNT_LIMIT 15" "$(echo $lemmas)" \
            "smtbmc yices" ;;
    negative_newest)
        prove negative_newest slot_owed_harness "-set WRITE_OFFSET 15 -set CHECK_ALWAYS 0" "$check" ;;
    negative_always)
        prove negative_always slot_owed_harness "-set WRITE_OFFSET 0 -set CHECK_ALWAYS 1" "$check" ;;
    negative_count)
        prove negative_count slot_owed_lemmas "-set WRITE_OFFSET 0 -set COUNT_LIMIT 1" "$(echo $lemmas)" ;;
    *)
        echo "unknown proof $only"
        failed=1 ;;
esac

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
