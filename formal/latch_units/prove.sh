#!/bin/bash
# =============================================================================
# prove.sh : proofs of the 3.0 latch array units against 2.1
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/formal/latch_units
lp_src=${LATCH_LP_SRC:-$root/build/lp/src}
compact_src=${LATCH_COMPACT_SRC:-$root/build/compact/src}
build_dir=${LATCH_PROOF_DIR:-$root/build/latch_units}
limit=${LATCH_PROOF_LIMIT:-1800}
depth=${LATCH_PROOF_DEPTH:-8}
negative_depth=${LATCH_NEGATIVE_DEPTH:-48}
cover_depth=${LATCH_COVER_DEPTH:-60}
jobs=1
negative=0

usage() {
    echo "usage: prove.sh [-j JOBS] [--negative] [NAME ...]"
    echo "0 passed, 1 failed"
    exit 1
}

selected=""
while [ $# -gt 0 ]; do
    case $1 in
        -j) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
        --negative) negative=1; shift ;;
        -*) usage ;;
        *) selected="$selected $1"; shift ;;
    esac
done

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 python3 timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
for path in "$lp_src/rtl/tile/bdm_finish.sv" "$compact_src/rtl/common/bdm_latch_gate.sv"; do
    if [ ! -f "$path" ]; then
        echo "$path not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$build_dir" || exit 1

# Source lists
prefix() {
    local base=$1 path
    shift
    for path in "$@"; do
        echo -n "$base/$path "
    done
}

cells=$source_dir/cells.sv
lp_common=$(prefix "$lp_src" rtl/common/bdm_pkg.sv rtl/common/bdm_clock_gate.sv)
compact_common=$(prefix "$compact_src" rtl/common/bdm_pkg.sv rtl/common/bdm_clock_gate.sv \
                 rtl/common/bdm_latch_word.sv)
log2="rtl/tile/bdm_log2_table.sv rtl/tile/bdm_log2_normalize.sv rtl/tile/bdm_log2.sv"
compact_gate=$compact_src/rtl/common/bdm_latch_gate.sv

# -----------------------------------------------------------------------------
# One side of a miter
# -----------------------------------------------------------------------------
# side_script NAME SIDE UNIT WORDS FILES: Yosys lines that read one release
# of UNIT, expose every register and the latch words selected by WORDS, and
# write the flat unit as NAME_SIDE.
side_script() {
    local name=$1 side=$2 unit=$3 words=$4 files=$5
    cat <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
hierarchy -top $unit
proc
flatten
hierarchy -top $unit
opt_clean
write_json $side.ports.json
select -set state t:\$*ff* %co:+[Q] w:* %i $words
expose @state
opt_clean
write_json $side.json
rename $unit ${name}_$side
write_rtlil $side.il
EOF
}

# -----------------------------------------------------------------------------
# One miter
# -----------------------------------------------------------------------------
# miter NAME UNIT WORDS ARRAYS RULES LP_FILES COMPACT_FILES [COVER ...]
# WORDS selects the 3.0 latch words, ARRAYS names the latch words that keep
# the 2.1 register's name, and RULES holds the unit's assumptions and the
# maps of renamed words. Each COVER is a condition on the 2.1 ports that a
# trace from reset must reach under the same assumptions, which shows that
# they leave the arrays in use.
miter() {
    local name=$1 unit=$2 words=$3 arrays=$4 rules=$5 lp_files=$6 compact_files=$7
    shift 7
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    side_script "$name" lp "$unit" "" "$cells $lp_common $lp_files" > "$dir/lp.ys"
    side_script "$name" compact "$unit" "$words" "$cells $compact_common $compact_files" > "$dir/compact.ys"
    local side
    for side in lp compact; do
        if ! (cd "$dir" && yosys -q -l $side.log -s $side.ys >/dev/null 2>&1); then
            echo "FAIL $name: the $side unit was not read, see $dir/$side.log" > "$dir/result"
            return
        fi
    done

    local array_options="" pattern
    local steps=$depth
    if [ "$name" != "${name%_negative}" ]; then
        array_options="--ports-only"
        steps=$negative_depth
    fi
    for pattern in $arrays; do
        array_options="$array_options --array $pattern"
    done
    local condition cover_options=()
    for condition in "$@"; do
        cover_options+=(--cover "$condition")
    done
    if ! python3 "$source_dir/miter.py" --top "${name}_miter" --ports "$dir/lp.ports.json" \
            --lp "$dir/lp.json" --compact "$dir/compact.json" $array_options "${cover_options[@]}" \
            ${rules:+--rules $rules} --output "$dir/miter.v" > "$dir/miter.log" 2>&1; then
        echo "FAIL $name: the miter was not written, see $dir/miter.log" > "$dir/result"
        return
    fi

    cat > "$dir/model.ys" <<EOF
read_rtlil lp.il
read_rtlil compact.il
read_verilog -formal $source_dir/miter_clock.sv miter.v
hierarchy -top ${name}_miter
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil model.il
EOF
    if ! (cd "$dir" && yosys -q -l model.log -s model.ys >/dev/null 2>&1); then
        echo "FAIL $name: the model was not built, see $dir/model.log" > "$dir/result"
        return
    fi
    run_sby "$name" "$dir" "${name}_miter" on "smtbmc yices" "$steps" prove
    if [ $# -gt 0 ]; then
        mkdir -p "$dir/reach"
        cp "$dir/model.il" "$dir/reach/"
        run_sby "${name}_reach" "$dir/reach" "${name}_miter" on "smtbmc yices" "$cover_depth" cover
    fi
}

# -----------------------------------------------------------------------------
# One lemma on a 2.1 unit
# -----------------------------------------------------------------------------
# lemma NAME UNIT HARNESS FILES: PDR on HARNESS around UNIT, which has no
# latches
lemma() {
    local name=$1 unit=$2 harness=$3 files=$4
    local dir=$build_dir/$name top
    top=$(basename "$harness" .sv)
    rm -rf "$dir"
    mkdir -p "$dir"
    cat > "$dir/model.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
read_verilog -formal -sv $harness
hierarchy -top $top
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil model.il
EOF
    if ! (cd "$dir" && yosys -q -l model.log -s model.ys >/dev/null 2>&1); then
        echo "FAIL $name: the model was not built, see $dir/model.log" > "$dir/result"
        return
    fi
    run_sby "$name" "$dir" "$top" off "abc pdr" "$depth" prove
}

# run_sby NAME FOLDER TOP MULTICLOCK ENGINE DEPTH MODE: a pass only on a
# proof, or on every cover reached. DEPTH is in solver steps, two to a clock
# cycle where multiclock is on.
run_sby() {
    local name=$1 dir=$2 top=$3 multiclock=$4 engine=$5 steps=$6 mode=$7
    cat > "$dir/$name.sby" <<EOF
[options]
mode $mode
multiclock $multiclock
depth $steps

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
    local done=proved
    [ "$mode" = cover ] && done="reached every cover"
    if [ $rc -eq 0 ] && grep -q "DONE (PASS" "$dir/sby.log"; then
        echo "PASS $name: $done in $wall s" > "$dir/result"
    elif [ $rc -eq 124 ]; then
        echo "FAIL $name: undecided after $limit s" > "$dir/result"
    else
        echo "FAIL $name (exit $rc, $wall s): $(grep -E 'DONE|Assert failed|failed assertion' "$dir/sby.log" \
            | tail -n 3 | sed 's/.*\] //' | tr -s ' ' | paste -sd' ')" > "$dir/result"
    fi
}

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

proof_finish() {
    miter finish bdm_finish 'w:g_buffer*.entry_data' 'g_buffer*.entry_data' "" \
        "$(prefix "$lp_src" $log2 rtl/tile/bdm_finish.sv)" \
        "$compact_gate $(prefix "$compact_src" $log2 rtl/tile/bdm_finish.sv)" \
        "lp_complete_valid"
}

proof_accumulator() {
    miter accumulator bdm_accumulator 'w:g_beamlet*.beamlet_word' '' "$source_dir/accumulator_rules.v" \
        "$lp_src/rtl/tile/bdm_accumulator.sv" \
        "$compact_gate $compact_src/rtl/tile/bdm_accumulator.sv" \
        "lp_held_sample != 12'd0" "lp_sum_result != 18'd0"
}

proof_record_reader() {
    miter record_reader bdm_record_reader 'w:g_pixel*.entry_word w:g_output*.entry_record' \
        'g_output*.entry_record' "$source_dir/record_reader_rules.v" \
        "$(prefix "$lp_src" rtl/tile/bdm_mean_divider.sv rtl/tile/bdm_record_reader.sv)" \
        "$compact_gate $(prefix "$compact_src" rtl/tile/bdm_mean_divider.sv rtl/tile/bdm_record_reader.sv)" \
        "lp_rec_valid"
}

# The accumulator's slot assumption, on the unit that drives those inputs
proof_slot_spacing() {
    lemma slot_spacing bdm_pixel_control "$source_dir/slot_spacing.sv" \
        "$lp_src/rtl/common/bdm_pkg.sv $lp_src/rtl/tile/bdm_pixel_control.sv"
}

# The record reader's grant assumption, on the window's arbiter
proof_reader_grant() {
    lemma reader_grant bdm_window "$source_dir/reader_grant.sv" \
        "$source_dir/window_macro.sv $lp_src/rtl/tile/bdm_window.sv"
}

# Negative cases compare the ports alone, so that a counterexample shows a
# difference that the tile can see.

# The finish unit with its write gates on the true clock, which opens each
# word in the high phase after its write cycle
proof_finish_negative() {
    local edited=$build_dir/finish_negative.src
    mkdir -p "$edited"
    sed -e 's/assign clk_n = ~clk;/assign clk_n = clk;/' "$compact_gate" > "$edited/bdm_latch_gate.sv"
    if diff -q "$compact_gate" "$edited/bdm_latch_gate.sv" >/dev/null; then
        mkdir -p "$build_dir/finish_negative"
        echo "FAIL finish_negative: the gate edit changed nothing" > "$build_dir/finish_negative/result"
        return
    fi
    miter finish_negative bdm_finish 'w:g_buffer*.entry_data' 'g_buffer*.entry_data' "" \
        "$(prefix "$lp_src" $log2 rtl/tile/bdm_finish.sv)" \
        "$edited/bdm_latch_gate.sv $(prefix "$compact_src" $log2 rtl/tile/bdm_finish.sv)"
}

# The accumulator without its slot assumption, so that the held sample and
# the totals can be read from the word being written
proof_accumulator_negative() {
    miter accumulator_negative bdm_accumulator 'w:g_beamlet*.beamlet_word' '' "" \
        "$lp_src/rtl/tile/bdm_accumulator.sv" \
        "$compact_gate $compact_src/rtl/tile/bdm_accumulator.sv"
}

# The record reader without the bound on waiting pixels, so that a pixel
# can complete into the entry that is loaded in the same cycle. Its shortest
# counterexample is about 22 cycles long, beyond what the base case reaches
# within the limit, so it is run only by name.
proof_record_reader_negative() {
    local rules=$build_dir/record_reader_negative.rules.v
    grep -v "pixels_waiting < 5'd16" "$source_dir/record_reader_rules.v" > "$rules"
    miter record_reader_negative bdm_record_reader 'w:g_pixel*.entry_word w:g_output*.entry_record' \
        'g_output*.entry_record' "$rules" \
        "$(prefix "$lp_src" rtl/tile/bdm_mean_divider.sv rtl/tile/bdm_record_reader.sv)" \
        "$compact_gate $(prefix "$compact_src" rtl/tile/bdm_mean_divider.sv rtl/tile/bdm_record_reader.sv)"
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

if [ $negative -eq 1 ]; then
    work=${selected:-finish_negative accumulator_negative}
else
    work=${selected:-finish accumulator record_reader slot_spacing reader_grant}
fi
for name in $work; do
    if ! declare -F "proof_$name" >/dev/null; then
        echo "no proof named $name"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# A miter runs two solver processes, the base case and the induction step,
# and a lemma one, so JOBS of 2 keeps to four threads.
cd "$root" || exit 1
running=0
for name in $work; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    "proof_$name" &
    running=$((running + 1))
done
wait

passed=0
failed=0
for name in $work; do
    for result in "$build_dir/$name/result" "$build_dir/$name/reach/result"; do
        [ "$result" = "$build_dir/$name/reach/result" ] && [ ! -d "$build_dir/$name/reach" ] && continue
        if [ -f "$result" ]; then
            cat "$result"
        else
            echo "FAIL $name: no result"
        fi
        if grep -q '^PASS' "$result" 2>/dev/null; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
