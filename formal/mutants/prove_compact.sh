#!/bin/bash
# =============================================================================
# prove_compact.sh : proofs of the surviving mutants of the 3.0 and 1.0 tops
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/formal/mutants
unit_dir=$source_dir/compact
limit=${MUTANT_PROOF_LIMIT:-900}
jobs=1
release=3.0

while getopts "j:r:" option; do
    case $option in
        j) jobs=$OPTARG ;;
        r) release=$OPTARG ;;
        *) echo "usage: prove_compact.sh [-j JOBS] [-r RELEASE] [NAME ...]"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
done
shift $((OPTIND - 1))

# Release 1.0 is read from rtl/ itself, and its draw names each file from
# the top of the tree.
case $release in
    3.0)
        src=$(realpath -ms "${MUTANT_COMPACT_SRC:-$root/build/compact/src}")
        build_dir=$(realpath -ms "${MUTANT_PROOF_DIR:-$root/build/mutants_compact}")
        mutants_csv=$(realpath -ms "${MUTANT_COMPACT_CSV:-$root/build/signoff/bdm_top_compact/mutants/mutants.csv}")
        file_prefix='/src/'
        ;;
    1.0)
        src=$root
        build_dir=$(realpath -ms "${MUTANT_PROOF_DIR:-$root/build/mutants_top}")
        mutants_csv=$(realpath -ms "${MUTANT_TOP_CSV:-$root/build/signoff/bdm_top/mutants/mutants.csv}")
        file_prefix='[,"]'
        ;;
    *)
        echo "no release $release"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac

for tool in yosys sby python3; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
for path in "$src/rtl/top/bdm_top.sv" "$mutants_csv"; do
    if [ ! -f "$path" ]; then
        echo "$path not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$build_dir" || exit 1

# Source lists
common="$src/rtl/common/bdm_pkg.sv $src/rtl/common/bdm_sync2.sv"
stubs="$source_dir/clock_gate_model.sv $source_dir/macro_stubs.sv"
if [ "$release" = 3.0 ]; then
    common="$common $src/rtl/common/bdm_latch_gate.sv $src/rtl/common/bdm_latch_word.sv"
    stubs="$stubs $root/formal/latch_units/cells.sv"
fi
tile=$(ls "$src"/rtl/tile/*.sv | tr '\n' ' ')
top_engine=""
for unit in register_file pixel_engine reduction scan_generator delay_line slot_table \
            rescan_queue merge output_skid; do
    top_engine="$top_engine $src/rtl/top/bdm_$unit.sv"
done

# -----------------------------------------------------------------------------
# Mutation
# -----------------------------------------------------------------------------
# mutate DIR NUMBER FILE LINE FROM TO: the mutated copy of FILE in DIR/gate.
# The row of NUMBER in the sign-off's mutants.csv must be a survivor in FILE,
# and the edit must change exactly one line, LINE. LINE is the row's line
# except where the mutated net has a single reader on another line.
mutate() {
    local dir=$1 number=$2 file=$3 line=$4 from=$5 to=$6
    local row
    row=$(grep -E "^$number,[a-z]+,survived,," "$mutants_csv" | head -n 1)
    if [ -z "$row" ] || ! echo "$row" | grep -qE "$file_prefix$file:[0-9]+:"; then
        echo "mutant $number is not a survivor in $file in $mutants_csv"
        return 1
    fi
    mkdir -p "$dir/gate/$(dirname "$file")"
    sed -e "s@$from@$to@" "$src/$file" > "$dir/gate/$file"
    local changed
    changed=$(diff "$src/$file" "$dir/gate/$file" | grep -E '^[0-9]+c[0-9]+$')
    if [ "$changed" != "${line}c${line}" ]; then
        echo "the edit of $file changed '${changed:-nothing}', not line $line alone"
        return 1
    fi
    echo "$row" > "$dir/mutant.csv"
    diff "$src/$file" "$dir/gate/$file" > "$dir/mutant.diff"
    return 0
}

# -----------------------------------------------------------------------------
# Clock gates as enables
# -----------------------------------------------------------------------------
# gate_enables STEM: Yosys lines that move every register behind a clock
# gate model to clk with the gate's enable. The model latches the enable
# while clk is low, so the register loads at exactly the rising edges of
# clk before which the enable was high. Without the gate latches a unit
# needs no multiclock mode unless latch words remain in it.
gate_enables() {
    local stem=$1
    cat <<EOF
write_json $stem.json
!python3 $unit_dir/gate_enables.py $stem.json $stem.enabled.json > $stem.enables.log
design -reset
read_json $stem.enabled.json
opt_clean
EOF
}

# -----------------------------------------------------------------------------
# One miter
# -----------------------------------------------------------------------------
# miter NAME NUMBER UNIT WIDTH FILE LINE FROM TO EXPOSE CUT SOURCES
# EXPOSE selects internal wires that the miter compares besides the unit's
# outputs. CUT selects wires whose cone holds no mutated logic; their
# drivers are removed and both sides take one free input instead.
miter() {
    local name=$1 number=$2 unit=$3 width=$4 file=$5 line=$6 from=$7 to=$8
    local expose=$9 cut=${10} sources=${11}
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    local reason
    if ! reason=$(mutate "$dir" "$number" "$file" "$line" "$from" "$to"); then
        echo "FAIL $name: $reason" > "$dir/result"
        return
    fi

    local gold_files="" gate_files="" path
    for path in $sources; do
        gold_files="$gold_files $path"
        if [ "$path" = "$src/$file" ]; then
            gate_files="$gate_files $dir/gate/$file"
        else
            gate_files="$gate_files $path"
        fi
    done

    local side
    : > "$dir/miter.ys"
    for side in gold gate; do
        local files=$gold_files
        [ $side = gate ] && files=$gate_files
        cat >> "$dir/miter.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
${expose:+expose $expose}
${cut:+expose -input $cut}
opt_clean
$(gate_enables "$dir/$side")
rename $unit $side
design -stash $side

EOF
    done
    cat >> "$dir/miter.ys" <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
delete gold gate
read_verilog -formal $source_dir/harness.v
chparam -set WIDTH $width harness
hierarchy -top harness
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil $dir/model.il
EOF
    if ! yosys -q -l "$dir/miter.log" -s "$dir/miter.ys" >/dev/null 2>&1; then
        echo "FAIL $name: the miter was not built, see $dir/miter.log" > "$dir/result"
        return
    fi
    run_sby "$name" "$dir" harness
}

# -----------------------------------------------------------------------------
# One invariant
# -----------------------------------------------------------------------------
# invariant NAME NUMBER UNIT WIDTH FILE LINE FROM TO WIRES CONDITION
#           ASSUMPTION CUT SOURCES [MODULE]
# Where a mutant changes one expression and nothing else, the design and the
# mutant take the same steps from reset as long as the two expressions agree
# in every state that the design reaches. CONDITION, over the wires listed
# in WIRES (name:width:wire), is where they disagree, and it is shown never
# to hold in the design. Without MODULE, the mutated copy is made only to
# check the edit. ASSUMPTION, where not empty, holds the unit's free inputs to what the rest
# of the top can give. CUT is as for a miter. With MODULE, the mutated copy
# is read too, with the module renamed MODULE_mutant, for a unit that holds
# the design's module and the mutant's side by side.
invariant() {
    local name=$1 number=$2 unit=$3 width=$4 file=$5 line=$6 from=$7 to=$8
    local wires=$9 condition=${10} assumption=${11} cut=${12} sources=${13}
    local module=${14:-}
    local assumed="1'b1"
    [ -n "$assumption" ] && assumed=$assumption
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    local reason
    if ! reason=$(mutate "$dir" "$number" "$file" "$line" "$from" "$to"); then
        echo "FAIL $name: $reason" > "$dir/result"
        return
    fi

    local selection="" declarations="" connections="" entry
    for entry in $wires; do
        local label=${entry%%:*} rest=${entry#*:}
        local bits=${rest%%:*} wire=${rest#*:}
        selection="$selection w:$wire"
        declarations="$declarations
  wire [$((bits - 1)):0] $label;"
        connections="$connections,
    .\\$wire ($label)"
    done

    cat > "$dir/harness.v" <<EOF
module invariant_harness (
  input                    clk,
  input                    core_reset_n,
  input [$((width - 1)):0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
$declarations

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  $unit u_unit (
    .clk          (clk),
    .core_reset_n (core_reset_q_n),
    .stimulus     (stimulus)$connections
  );

  always @* begin
    assume ($assumed);
    if (age >= 4'd5) begin
      assert (!($condition));
    end
  end

endmodule
EOF
    local files="" path
    for path in $sources; do
        files="$files $path"
    done
    if [ -n "$module" ]; then
        sed -e "s/^module $module /module ${module}_mutant /" "$dir/gate/$file" > "$dir/${module}_mutant.sv"
        files="$files $dir/${module}_mutant.sv"
    fi
    cat > "$dir/model.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
expose $selection
${cut:+expose -input $cut}
opt_clean
$(gate_enables "$dir/unit")
read_verilog -formal $dir/harness.v
hierarchy -top invariant_harness
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil $dir/model.il
EOF
    if ! yosys -q -l "$dir/model.log" -s "$dir/model.ys" >/dev/null 2>&1; then
        echo "FAIL $name: the model was not built, see $dir/model.log" > "$dir/result"
        return
    fi
    run_sby "$name" "$dir" invariant_harness
}

# -----------------------------------------------------------------------------
# One invariant in a harness of its own
# -----------------------------------------------------------------------------
# harness_invariant NAME NUMBER FILE LINE FROM TO UNIT HARNESS WIRES CUT
#                   SOURCES [MODULE]
# As invariant, for a harness file that keeps state of its own. WIRES are
# the internal wires that the harness reads, exposed as outputs of UNIT.
# The harness module is named after the file, with _harness appended.
# MODULE is as for invariant.
harness_invariant() {
    local name=$1 number=$2 file=$3 line=$4 from=$5 to=$6 unit=$7 harness=$8
    local wires=$9 cut=${10} sources=${11} module=${12:-}
    local dir=$build_dir/$name top
    top=$(basename "$harness" .v)_harness
    rm -rf "$dir"
    mkdir -p "$dir"

    local reason
    if ! reason=$(mutate "$dir" "$number" "$file" "$line" "$from" "$to"); then
        echo "FAIL $name: $reason" > "$dir/result"
        return
    fi

    local files="" path selection="" wire
    for path in $sources; do
        files="$files $path"
    done
    for wire in $wires; do
        selection="$selection w:$wire"
    done
    if [ -n "$module" ]; then
        sed -e "s/^module $module /module ${module}_mutant /" "$dir/gate/$file" > "$dir/${module}_mutant.sv"
        files="$files $dir/${module}_mutant.sv"
    fi
    cat > "$dir/model.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
${selection:+expose $selection}
${cut:+expose -input $cut}
opt_clean
$(gate_enables "$dir/unit")
read_verilog -formal $harness
hierarchy -top $top
proc
flatten
setundef -undriven -anyseq
opt_clean
stat
write_rtlil $dir/model.il
EOF
    if ! yosys -q -l "$dir/model.log" -s "$dir/model.ys" >/dev/null 2>&1; then
        echo "FAIL $name: the model was not built, see $dir/model.log" > "$dir/result"
        return
    fi
    run_sby "$name" "$dir" "$top"
}

# run_sby NAME FOLDER TOP: PDR on the model, a pass only on a proof. A
# model with a latch needs the multiclock mode, which steps each clock edge
# apart; one without runs one step a cycle.
run_sby() {
    local name=$1 dir=$2 top=$3 multiclock=off
    grep -q 'dlatch' "$dir/model.il" && multiclock=on
    cat > "$dir/$name.sby" <<EOF
[options]
mode prove
multiclock $multiclock

[engines]
abc pdr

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
        echo "PASS $name: proved in $wall s" > "$dir/result"
    elif [ $rc -eq 124 ]; then
        echo "FAIL $name: undecided after $limit s" > "$dir/result"
    else
        echo "FAIL $name (exit $rc, $wall s): $(grep -E 'DONE|Assert failed' "$dir/sby.log" | tail -n 2 | tr -s ' ' | paste -sd' ')" > "$dir/result"
    fi
}

# -----------------------------------------------------------------------------
# SNR floor
# -----------------------------------------------------------------------------
# snr_floor NAME: snr_floor.py on the release's reference model. The script
# takes the model from the folder two levels above it, so it runs from a
# copy beside a link to the model.
snr_floor() {
    local name=$1 dir=$build_dir/$1
    rm -rf "$dir"
    mkdir -p "$dir/formal/mutants"
    cp "$source_dir/snr_floor.py" "$dir/formal/mutants/"
    ln -s "$src/model" "$dir/model"
    local start=$SECONDS
    if python3 "$dir/formal/mutants/snr_floor.py" --codes 2-7 > "$dir/snr_floor.log" 2>&1; then
        echo "PASS $name: $(tail -n 1 "$dir/snr_floor.log") in $((SECONDS - start)) s" > "$dir/result"
    else
        echo "FAIL $name: $(tail -n 1 "$dir/snr_floor.log")" > "$dir/result"
    fi
}

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# Survivor 23: tile 3's register-bus valid held at 1. The port register's
# only reader is the register block's valid on line 128.
proof_mutant23() {
    miter mutant23 23 cfg_bus 117 rtl/tile/bdm_tile.sv 128 \
        '\.cfg_valid       (cfg_valid_port),' '.cfg_valid       (1'"'"'b1),' \
        'w:u_tile3.offset w:u_tile3.dwell w:u_tile3.dwell_log w:u_tile3.threshold_zero w:u_tile3.threshold_limit' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $unit_dir/cfg_bus.sv"
}

# Survivor 21: tile 2's window read enable held at 1. The miter of release
# 1.0's unit stays undecided within the limit, so it is run only by name.
proof_mutant21_miter() {
    miter mutant21_miter 21 tile_window 77 rtl/tile/bdm_window.sv 36 \
        'read_enable  <= merge_request || reader_request;' 'read_enable  <= 1'"'"'b1;' \
        '' 'w:u_tile2.lane_sum w:u_tile2.lane_partial w:u_tile2.lane_variance_zero w:u_tile2.lane_short' \
        "$common $stubs $tile $source_dir/tile_window.sv"
}

# Survivor 21 as an invariant: every use of a window word finds the word
# of a read made two cycles before, which the mutant reads as well.
proof_mutant21_reads() {
    harness_invariant mutant21_reads 21 rtl/tile/bdm_window.sv 36 \
        'read_enable  <= merge_request || reader_request;' 'read_enable  <= 1'"'"'b1;' \
        tile_window "$unit_dir/window_reads.v" \
        'u_tile2.u_window.read_enable u_tile2.u_finish.stage_valid u_tile2.u_finish.stage_merged u_tile2.u_reader.read_valid' \
        'w:u_tile2.lane_sum w:u_tile2.lane_partial w:u_tile2.lane_variance_zero w:u_tile2.lane_short' \
        "$common $stubs $tile $source_dir/tile_window.sv"
}

# Survivor 25: bit 10 of tile 3's flag-valid term held at 1. Release 1.0's
# miter doubles the tiles, and its solver time swings around the limit with
# the order of the model, so it is run only by name.
proof_mutant25_miter() {
    miter mutant25_miter 25 flag_reduction 260 rtl/top/bdm_reduction.sv 29 \
        '& {16{flag_valid\[t\]}};' '\& ({16{flag_valid[t]}} | ((t == 3) ? 16'"'"'h0400 : 16'"'"'h0000));' \
        '' 'w:u_tile*.lane_short' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $src/rtl/top/bdm_reduction.sv $unit_dir/flag_reduction.sv"
}

# Survivor 25 with one copy of the register file and the tiles feeding the
# design's reduction and the mutant's, which is release 1.0's miter with its
# two equal halves taken once
proof_mutant25_pair() {
    invariant mutant25_pair 25 flag_pair 260 rtl/top/bdm_reduction.sv 29 \
        '& {16{flag_valid\[t\]}};' '\& ({16{flag_valid[t]}} | ((t == 3) ? 16'"'"'h0400 : 16'"'"'h0000));' \
        'mismatch:1:mismatch' 'mismatch' '' 'w:u_tile*.lane_short' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $src/rtl/top/bdm_reduction.sv $unit_dir/flag_pair.sv" \
        bdm_reduction
}

# Survivor 25 in two parts. The mutant's mask bit differs only in a cycle
# in which another tile flags and tile 3 does not. The first part shows
# that the four tiles always flag together, and the second that with such
# flags the two reductions agree in every cycle that the scan generator
# reads. Each part is far smaller than the pair.
reduction_from='& {16{flag_valid\[t\]}};'
reduction_to='\& ({16{flag_valid[t]}} | ((t == 3) ? 16'"'"'h0400 : 16'"'"'h0000));'

proof_mutant25_lockstep() {
    harness_invariant mutant25_lockstep 25 rtl/top/bdm_reduction.sv 29 "$reduction_from" "$reduction_to" \
        flag_lockstep "$source_dir/flag_lockstep.v" '' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $unit_dir/flag_lockstep.sv"
}

proof_mutant25_reduction() {
    harness_invariant mutant25_reduction 25 rtl/top/bdm_reduction.sv 29 "$reduction_from" "$reduction_to" \
        reduction_pair "$unit_dir/reduction_pair.v" '' '' \
        "$src/rtl/top/bdm_reduction.sv $unit_dir/reduction_pair.sv" bdm_reduction
}

# Survivor 27: IDLE's queue-empty term held at 1. The first invariant, run
# only by name since mutant27_line strengthens it. The tiles flag together,
# once for each completed pixel, with the slot of a delivered pixel that is
# still pending, and only a new pixel sets short bits. Bits 216:213 of the
# stimulus are flag_valid, 200:197 tile 0's flag_slot and 196:133
# flag_short.
flags_legal="(stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf) &&
 (stimulus[213] == 1'b0 || (pending[stimulus[200:197]] &&
 (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]])))"

proof_mutant27_quiet() {
    invariant mutant27_quiet 27 scan_engine 267 rtl/top/bdm_pixel_engine.sv 214 \
        "scan_quiet && queue_level == 9'd0 && output_empty" "scan_quiet \&\& 1'b1 \&\& output_empty" \
        'quiet:1:u_engine.scan_quiet empty:1:u_engine.output_empty level:9:u_engine.queue_level pending:16:u_engine.u_scan.u_slot_table.pending is_new:16:u_engine.u_scan.u_slot_table.is_new' \
        "quiet && empty && level != 9'd0" \
        "$flags_legal" '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

# Survivor 27 with the invariant strengthened: the replays issued and not
# delivered are those in the delay line, and a stopped scan keeps no entry
# that is not issued. Both are asserted beside the target.
proof_mutant27_line() {
    harness_invariant mutant27_line 27 rtl/top/bdm_pixel_engine.sv 214 \
        "scan_quiet && queue_level == 9'd0 && output_empty" "scan_quiet \&\& 1'b1 \&\& output_empty" \
        scan_engine "$unit_dir/idle_queue.v" \
        'u_engine.u_scan.running u_engine.scan_quiet u_engine.output_empty u_engine.queue_level u_engine.u_queue.tail u_engine.u_queue.issue u_engine.u_queue.head u_engine.u_scan.u_delay_line.count u_engine.u_scan.u_delay_line.read_ptr u_engine.u_scan.u_delay_line.write_ptr u_engine.u_scan.u_delay_line.entry_kind u_engine.u_scan.u_slot_table.pending u_engine.u_scan.u_slot_table.is_new u_engine.u_scan.settle_zero u_engine.u_scan.decision_push' '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

# The flag spacing that mutant27_line assumes, on the unit of survivor 25
proof_mutant27_spacing() {
    harness_invariant mutant27_spacing 27 rtl/top/bdm_pixel_engine.sv 214 \
        "scan_quiet && queue_level == 9'd0 && output_empty" "scan_quiet \&\& 1'b1 \&\& output_empty" \
        flag_lockstep "$source_dir/flag_spacing.v" '' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $unit_dir/flag_lockstep.sv"
}

# Survivor 6: the merge's position-word term held at 1 in its finishing
# term. Both proofs take the unit of survivor 27. The first shows that every
# mask read of the rescan queue finds a word that a push wrote, which has a
# bit set, and the second that, with such reads, no replay group reaches
# the merge owing nothing, the only case in which the terms differ.
finishing_from='assign finishing = active && (&tile_clear) && position_clear;'
finishing_to='assign finishing = active \&\& (\&tile_clear) \&\& 1'"'"'b1;'

proof_mutant6_reads() {
    harness_invariant mutant6_reads 6 rtl/top/bdm_merge.sv 261 "$finishing_from" "$finishing_to" \
        scan_engine "$unit_dir/queue_reads.v" \
        'u_engine.u_queue.push u_engine.u_queue.tail u_engine.u_queue.push_mask u_engine.u_queue.mask_rd_en u_engine.u_queue.mask_rd_addr u_engine.u_scan.u_slot_table.pending u_engine.u_scan.u_slot_table.is_new' '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

proof_mutant6_owed() {
    harness_invariant mutant6_owed 6 rtl/top/bdm_merge.sv 261 "$finishing_from" "$finishing_to" \
        scan_engine "$unit_dir/replay_owed.v" \
        'u_engine.u_queue.mask_rd_en u_engine.u_merge.active u_engine.u_merge.tile_clear u_engine.u_merge.position_clear u_engine.u_scan.u_slot_table.pending u_engine.u_scan.u_slot_table.is_new' '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

# Survivor 6 in two parts. The merge alone shows that the terms differ only
# for a replay group loaded without a record owed, and the engine that no
# such group is loaded, with the mask reads of mutant6_reads and the flag
# spacing of mutant27_spacing assumed.
proof_mutant6_merge() {
    harness_invariant mutant6_merge 6 rtl/top/bdm_merge.sv 261 "$finishing_from" "$finishing_to" \
        bdm_merge "$unit_dir/merge_owed.v" 'load active tile_clear position_clear' '' \
        "$common $stubs $src/rtl/top/bdm_merge.sv"
}

proof_mutant6_loads() {
    harness_invariant mutant6_loads 6 rtl/top/bdm_merge.sv 261 "$finishing_from" "$finishing_to" \
        scan_engine "$unit_dir/replay_loads.v" \
        'u_engine.u_queue.mask_rd_en u_engine.u_queue.u_mask_low.read_value u_engine.u_queue.u_mask_high.read_value u_engine.u_merge.load u_engine.u_merge.group_kind u_engine.u_merge.group_owed u_engine.u_scan.u_slot_table.pending u_engine.u_scan.u_slot_table.is_new' '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

# Survivor 31: value[3] held at 1 in tile 3's threshold logarithm. The unit
# holds that logarithm alone, so the edit of the shared normaliser reaches
# no other instance. The miter shows that only codes 2 to 7 change, and the
# SNR floor that no record is short at those codes.
proof_mutant31_log() {
    miter mutant31_log 31 threshold_log 12 rtl/tile/bdm_log2_normalize.sv 25 \
        'above\[bit_index\] = above\[bit_index+1\] || value\[bit_index+1\];' \
        'above[bit_index] = above[bit_index+1] || (bit_index + 1 == 3 ? 1'"'"'b1 : value[bit_index+1]);' \
        '' '' \
        "$src/rtl/tile/bdm_log2_table.sv $src/rtl/tile/bdm_log2_normalize.sv $src/rtl/tile/bdm_log2.sv $unit_dir/threshold_log.sv"
}

proof_mutant31_floor() {
    snr_floor mutant31_floor
}

# Negative case, not in the default list: the flag-valid term inverted
# changes the mask in cycles with reduction_valid, so the pair must fail.
proof_negative25() {
    invariant negative25 25 flag_pair 260 rtl/top/bdm_reduction.sv 29 \
        '& {16{flag_valid\[t\]}};' '\& {16{!flag_valid[t]}};' \
        'mismatch:1:mismatch' 'mismatch' '' 'w:u_tile*.lane_short' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $src/rtl/top/bdm_reduction.sv $unit_dir/flag_pair.sv" \
        bdm_reduction
}

# Negative case, not in the default list: value[5] held at 1 changes the
# logarithm of codes 8 to 63 as well, so the miter must find a difference.
proof_negative31() {
    miter negative31 31 threshold_log 12 rtl/tile/bdm_log2_normalize.sv 25 \
        'above\[bit_index\] = above\[bit_index+1\] || value\[bit_index+1\];' \
        'above[bit_index] = above[bit_index+1] || (bit_index + 1 == 5 ? 1'"'"'b1 : value[bit_index+1]);' \
        '' '' \
        "$src/rtl/tile/bdm_log2_table.sv $src/rtl/tile/bdm_log2_normalize.sv $src/rtl/tile/bdm_log2.sv $unit_dir/threshold_log.sv"
}

# Negative case, not in the default list: tile 3 starts its frame count
# on another strobe than the other tiles, so the tiles must fall out of
# lockstep.
proof_negative25_lockstep() {
    local faulty=$build_dir/negative25_lockstep.unit
    mkdir -p "$faulty"
    sed -e 's@\.smp_first     (smp_first),@.smp_first     (t == 3 ? rec_ready[0] : smp_first),@' \
        "$unit_dir/flag_lockstep.sv" > "$faulty/flag_lockstep.sv"
    harness_invariant negative25_lockstep 25 rtl/top/bdm_reduction.sv 29 "$reduction_from" "$reduction_to" \
        flag_lockstep "$source_dir/flag_lockstep.v" '' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $faulty/flag_lockstep.sv"
}

# Negative case, not in the default list: the flag-valid term inverted
# changes the mask even with the flags in lockstep.
proof_negative25_reduction() {
    harness_invariant negative25_reduction 25 rtl/top/bdm_reduction.sv 29 "$reduction_from" '\& {16{!flag_valid[t]}};' \
        reduction_pair "$unit_dir/reduction_pair.v" '' '' \
        "$src/rtl/top/bdm_reduction.sv $unit_dir/reduction_pair.sv" bdm_reduction
}

# Negative case, not in the default list: without its assumption the merge
# alone loads a replay group that owes nothing, so the proof must fail.
proof_negative6_merge() {
    local faulty=$build_dir/negative6_merge.unit
    mkdir -p "$faulty"
    sed -e '/assume (!(load/d' "$unit_dir/merge_owed.v" > "$faulty/merge_owed.v"
    harness_invariant negative6_merge 6 rtl/top/bdm_merge.sv 261 "$finishing_from" "$finishing_to" \
        bdm_merge "$faulty/merge_owed.v" 'load active tile_clear position_clear' '' \
        "$common $stubs $src/rtl/top/bdm_merge.sv"
}

# Negative case, not in the default list: a pixel control that flags at
# every result flags in consecutive cycles.
proof_negative27_spacing() {
    local faulty=$build_dir/negative27_spacing.unit
    mkdir -p "$faulty"
    sed -e 's@flag_valid <= result_last;@flag_valid <= result_valid;@' \
        "$src/rtl/tile/bdm_pixel_control.sv" > "$faulty/bdm_pixel_control.sv"
    harness_invariant negative27_spacing 27 rtl/top/bdm_pixel_engine.sv 214 \
        "scan_quiet && queue_level == 9'd0 && output_empty" "scan_quiet \&\& 1'b1 \&\& output_empty" \
        flag_lockstep "$source_dir/flag_spacing.v" '' '' \
        "$common $stubs ${tile//$src\/rtl\/tile\/bdm_pixel_control.sv/$faulty/bdm_pixel_control.sv} $src/rtl/top/bdm_register_file.sv $unit_dir/flag_lockstep.sv"
}

# Negative case, not in the default list: counting the revisits in the
# delay line instead of the replays breaks the second assertion.
proof_negative27_line() {
    local faulty=$build_dir/negative27_line.unit
    mkdir -p "$faulty"
    sed -e "s@entry_kind\[2\*(15-index) +: 2\] == 2'd2@entry_kind[2*(15-index) +: 2] == 2'd1@" \
        "$unit_dir/idle_queue.v" > "$faulty/idle_queue.v"
    harness_invariant negative27_line 27 rtl/top/bdm_pixel_engine.sv 214 \
        "scan_quiet && queue_level == 9'd0 && output_empty" "scan_quiet \&\& 1'b1 \&\& output_empty" \
        scan_engine "$faulty/idle_queue.v" \
        'u_engine.u_scan.running u_engine.scan_quiet u_engine.output_empty u_engine.queue_level u_engine.u_queue.tail u_engine.u_queue.issue u_engine.u_queue.head u_engine.u_scan.u_delay_line.count u_engine.u_scan.u_delay_line.read_ptr u_engine.u_scan.u_delay_line.write_ptr u_engine.u_scan.u_delay_line.entry_kind u_engine.u_scan.u_slot_table.pending u_engine.u_scan.u_slot_table.is_new u_engine.u_scan.settle_zero u_engine.u_scan.decision_push' '' \
        "$common $stubs $top_engine $unit_dir/scan_engine.sv"
}

# -----------------------------------------------------------------------------
# Proofs of release 1.0
# -----------------------------------------------------------------------------
# Run with -r 1.0 on the sources under rtl/ and 1.0's draw. A proof carried
# from 3.0 reads files whose text is the same in both releases, and its
# mutation is the same edit under 1.0's number.

# Survivor 19, 3.0's 21, written for 1.0's tile: the finish unit's merge
# registers and the divider's first stage load in every cycle, so the
# merge use is taken without its valid bit.
proof10_mutant19_reads() {
    harness_invariant mutant19_reads 19 rtl/tile/bdm_window.sv 36 \
        'read_enable  <= merge_request || reader_request;' 'read_enable  <= 1'"'"'b1;' \
        tile_window "$source_dir/window_reads.v" \
        'u_tile2.u_window.read_enable u_tile2.u_finish.stage_merged u_tile2.u_reader.read_valid' \
        'w:u_tile2.lane_sum w:u_tile2.lane_partial w:u_tile2.lane_variance_zero w:u_tile2.lane_short' \
        "$common $stubs $tile $source_dir/tile_window.sv"
}

# Survivor 23, 3.0's 25, with the draw's edit of bit 10 alone, in the two
# parts of 3.0's proof written for 1.0's register file and reduction
proof10_mutant23_lockstep() {
    harness_invariant mutant23_lockstep 23 rtl/top/bdm_reduction.sv 27 "$reduction_from" "$reduction_to" \
        flag_lockstep "$source_dir/flag_lockstep.v" '' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $source_dir/flag_lockstep.sv"
}

proof10_mutant23_reduction() {
    harness_invariant mutant23_reduction 23 rtl/top/bdm_reduction.sv 27 "$reduction_from" "$reduction_to" \
        reduction_pair "$source_dir/reduction_pair.v" '' '' \
        "$src/rtl/top/bdm_reduction.sv $source_dir/reduction_pair.sv" bdm_reduction
}

# Survivor 29, 3.0's 31: the miter is carried, and the floor takes 1.0's
# reference model, whose files differ from 3.0's.
proof10_mutant29_log() {
    miter mutant29_log 29 threshold_log 12 rtl/tile/bdm_log2_normalize.sv 25 \
        'above\[bit_index\] = above\[bit_index+1\] || value\[bit_index+1\];' \
        'above[bit_index] = above[bit_index+1] || (bit_index + 1 == 3 ? 1'"'"'b1 : value[bit_index+1]);' \
        '' '' \
        "$src/rtl/tile/bdm_log2_table.sv $src/rtl/tile/bdm_log2_normalize.sv $src/rtl/tile/bdm_log2.sv $unit_dir/threshold_log.sv"
}

proof10_mutant29_floor() {
    snr_floor mutant29_floor
}

# Survivor 7, 3.0's 6: the merge part alone, written for 1.0's merge. The
# engine part is not written for 1.0, so survivor 7 has no proof and this
# part is run only by name.
proof10_mutant7_merge() {
    harness_invariant mutant7_merge 7 rtl/top/bdm_merge.sv 209 \
        "$finishing_from" "$finishing_to" \
        bdm_merge "$source_dir/merge_owed.v" 'load active tile_clear position_clear' '' \
        "$common $stubs $src/rtl/top/bdm_merge.sv"
}

# Negative cases, not in the default list
proof10_negative19_reads() {
    local faulty=$build_dir/negative19_reads.unit
    mkdir -p "$faulty"
    sed -e 's@assert (read_history\[2\]);@assert (read_history[1]);@' \
        "$source_dir/window_reads.v" > "$faulty/window_reads.v"
    harness_invariant negative19_reads 19 rtl/tile/bdm_window.sv 36 \
        'read_enable  <= merge_request || reader_request;' 'read_enable  <= 1'"'"'b1;' \
        tile_window "$faulty/window_reads.v" \
        'u_tile2.u_window.read_enable u_tile2.u_finish.stage_merged u_tile2.u_reader.read_valid' \
        'w:u_tile2.lane_sum w:u_tile2.lane_partial w:u_tile2.lane_variance_zero w:u_tile2.lane_short' \
        "$common $stubs $tile $source_dir/tile_window.sv"
}

proof10_negative23_lockstep() {
    local faulty=$build_dir/negative23_lockstep.unit
    mkdir -p "$faulty"
    sed -e 's@\.smp_first     (smp_first),@.smp_first     (t == 3 ? rec_ready[0] : smp_first),@' \
        "$source_dir/flag_lockstep.sv" > "$faulty/flag_lockstep.sv"
    harness_invariant negative23_lockstep 23 rtl/top/bdm_reduction.sv 27 "$reduction_from" "$reduction_to" \
        flag_lockstep "$source_dir/flag_lockstep.v" '' '' \
        "$common $stubs $tile $src/rtl/top/bdm_register_file.sv $faulty/flag_lockstep.sv"
}

proof10_negative23_reduction() {
    harness_invariant negative23_reduction 23 rtl/top/bdm_reduction.sv 27 "$reduction_from" '\& {16{!flag_valid[t]}};' \
        reduction_pair "$source_dir/reduction_pair.v" '' '' \
        "$src/rtl/top/bdm_reduction.sv $source_dir/reduction_pair.sv" bdm_reduction
}

proof10_negative7_merge() {
    local faulty=$build_dir/negative7_merge.unit
    mkdir -p "$faulty"
    sed -e '/assume (!(load/d' "$source_dir/merge_owed.v" > "$faulty/merge_owed.v"
    harness_invariant negative7_merge 7 rtl/top/bdm_merge.sv 209 \
        "$finishing_from" "$finishing_to" \
        bdm_merge "$faulty/merge_owed.v" 'load active tile_clear position_clear' '' \
        "$common $stubs $src/rtl/top/bdm_merge.sv"
}

proof10_negative29() {
    miter negative29 29 threshold_log 12 rtl/tile/bdm_log2_normalize.sv 25 \
        'above\[bit_index\] = above\[bit_index+1\] || value\[bit_index+1\];' \
        'above[bit_index] = above[bit_index+1] || (bit_index + 1 == 5 ? 1'"'"'b1 : value[bit_index+1]);' \
        '' '' \
        "$src/rtl/tile/bdm_log2_table.sv $src/rtl/tile/bdm_log2_normalize.sv $src/rtl/tile/bdm_log2.sv $unit_dir/threshold_log.sv"
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

if [ "$release" = 1.0 ]; then
    all="mutant19 mutant23 mutant29"
    prefix=proof10_
else
    all="mutant6 mutant21 mutant23 mutant25 mutant27 mutant31"
    prefix=proof_
fi

# Parts of each proof
parts() {
    case $release:$1 in
        3.0:mutant6)  echo "mutant6_reads mutant6_merge mutant6_loads" ;;
        3.0:mutant21) echo "mutant21_reads" ;;
        3.0:mutant25) echo "mutant25_lockstep mutant25_reduction" ;;
        3.0:mutant27) echo "mutant27_spacing mutant27_line" ;;
        3.0:mutant31) echo "mutant31_log mutant31_floor" ;;
        1.0:mutant19) echo "mutant19_reads" ;;
        1.0:mutant23) echo "mutant23_lockstep mutant23_reduction" ;;
        1.0:mutant29) echo "mutant29_log mutant29_floor" ;;
        *)            echo "$1" ;;
    esac
}

selected=${*:-$all}
work=""
for name in $selected; do
    for part in $(parts "$name"); do
        if ! declare -F "$prefix$part" >/dev/null; then
            echo "no proof named $name for release $release"
            echo "0 passed, 1 failed"
            exit 1
        fi
        work="$work $part"
    done
done

# Each part runs one solver, so JOBS bounds the threads.
cd "$root" || exit 1
running=0
for part in $work; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    "$prefix$part" &
    running=$((running + 1))
done
wait

passed=0
failed=0
for part in $work; do
    dir=$build_dir/$part
    if [ -f "$dir/result" ]; then
        cat "$dir/result"
    else
        echo "FAIL $part: no result"
    fi
    if grep -q '^PASS' "$dir/result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
