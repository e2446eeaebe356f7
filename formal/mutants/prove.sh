#!/bin/bash
# =============================================================================
# prove.sh : equivalence proofs of the top's surviving mutants
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/formal/mutants
build_dir=${MUTANT_PROOF_DIR:-$root/build/top_bench/formal}
limit=${MUTANT_PROOF_LIMIT:-900}
passed=0
failed=0

mkdir -p "$build_dir" || exit 1
for tool in yosys sby python3; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

common="rtl/common/bdm_pkg.sv rtl/common/bdm_sync2.sv"
tile=$(cd "$root" && ls rtl/tile/*.sv | tr '\n' ' ')
stubs="formal/mutants/clock_gate_model.sv formal/mutants/macro_stubs.sv"
top_engine="rtl/top/bdm_register_file.sv rtl/top/bdm_pixel_engine.sv rtl/top/bdm_reduction.sv
            rtl/top/bdm_scan_generator.sv rtl/top/bdm_delay_line.sv rtl/top/bdm_slot_table.sv
            rtl/top/bdm_rescan_queue.sv rtl/top/bdm_merge.sv rtl/top/bdm_output_skid.sv"

# -----------------------------------------------------------------------------
# One proof
# -----------------------------------------------------------------------------
# prove NAME UNIT WIDTH FILE FROM TO EXPOSE CUT SOURCES
# The mutant is FILE with the one line matching FROM changed to TO. EXPOSE
# selects internal wires that the miter compares besides the unit's outputs.
# CUT selects wires whose cone holds no mutated logic; their drivers are
# removed and both sides take one free input instead.
prove() {
    local name=$1 unit=$2 width=$3 file=$4 from=$5 to=$6 expose=$7 cut=$8 sources=$9
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir/gate/$(dirname "$file")"

    # mutated copy
    sed -e "s@$from@$to@" "$root/$file" > "$dir/gate/$file"
    local changed
    changed=$(diff "$root/$file" "$dir/gate/$file" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "FAIL $name: the mutation changed $changed lines of $file, not 1"
        failed=$((failed + 1))
        return
    fi

    local gold_files="" gate_files="" path
    for path in $sources; do
        gold_files="$gold_files $root/$path"
        if [ "$path" = "$file" ]; then
            gate_files="$gate_files $dir/gate/$file"
        else
            gate_files="$gate_files $root/$path"
        fi
    done

    # miter of the design and the mutant, in the reset harness
    cat > "$dir/miter.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $gold_files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
${expose:+expose $expose}
${cut:+expose -input $cut}
opt_clean
rename $unit gold
design -stash gold

read_slang --top $unit --single-unit --ignore-assertions $gate_files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
${expose:+expose $expose}
${cut:+expose -input $cut}
opt_clean
rename $unit gate
design -stash gate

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
        echo "FAIL $name: the miter was not built, see $dir/miter.log"
        failed=$((failed + 1))
        return
    fi

    run_sby "$name" "$dir" harness
}

# -----------------------------------------------------------------------------
# One invariant
# -----------------------------------------------------------------------------
# invariant NAME UNIT WIDTH WIRES CONDITION ASSUMPTION SOURCES
# Where a mutant changes one expression and nothing else, the design and the
# mutant take the same steps from reset as long as the two expressions agree
# in every state that the design reaches. CONDITION, over the wires listed
# in WIRES (name:width:wire), is where they disagree, and it is shown never
# to hold in the design. ASSUMPTION, where not empty, holds the unit's free
# inputs to what the rest of the top can give.
invariant() {
    local name=$1 unit=$2 width=$3 wires=$4 condition=$5 assumption=$6 sources=$7
    local assumed="1'b1"
    [ -n "$assumption" ] && assumed=$assumption
    local dir=$build_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    local files="" path selection="" declarations="" connections="" entry
    for path in $sources; do
        files="$files $root/$path"
    done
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
    cat > "$dir/model.ys" <<EOF
read_slang --top $unit --single-unit --ignore-assertions $files
hierarchy -top $unit
proc
flatten
setundef -undriven -expose
expose $selection
opt_clean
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
        echo "FAIL $name: the model was not built, see $dir/model.log"
        failed=$((failed + 1))
        return
    fi
    run_sby "$name" "$dir" invariant_harness
}

# run_sby NAME FOLDER TOP: PDR on the model, a pass only on a proof. A
# model with a clock gate latch needs the multiclock mode, which steps each
# clock edge apart; one without runs one step a cycle.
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

cd "$root" || exit 1

only=${1:-all}
run() { [ "$only" = all ] || [ "$only" = "$1" ]; }

if run mutant21; then
    prove mutant21 cfg_bus 117 rtl/tile/bdm_tile.sv \
        '\.cfg_valid       (cfg_valid_port),' '.cfg_valid       (1'"'"'b1),' \
        'w:u_tile3.offset w:u_tile3.dwell w:u_tile3.dwell_log w:u_tile3.threshold_zero w:u_tile3.threshold_limit' '' \
        "$common $stubs $tile rtl/top/bdm_register_file.sv formal/mutants/cfg_bus.sv"
fi

if run mutant19; then
    prove mutant19 tile_window 77 rtl/tile/bdm_window.sv \
        'read_enable  <= merge_request || reader_request;' 'read_enable  <= 1'"'"'b1;' \
        '' 'w:u_tile2.lane_sum w:u_tile2.lane_partial w:u_tile2.lane_variance_zero w:u_tile2.lane_short' \
        "$common $stubs $tile formal/mutants/tile_window.sv"
fi

if run mutant23; then
    prove mutant23 flag_reduction 260 rtl/top/bdm_reduction.sv \
        '& {16{flag_valid\[t\]}};' '\& {16{flag_valid[t] || t == 3}};' \
        '' 'w:u_tile*.lane_short' \
        "$common $stubs $tile rtl/top/bdm_register_file.sv rtl/top/bdm_reduction.sv formal/mutants/flag_reduction.sv"
fi

# The tiles flag together, once for each completed pixel, with the slot of
# a delivered pixel that is still pending, and only a new pixel sets short
# bits. Bits 216:213 of the stimulus are flag_valid, 200:197 tile 0's
# flag_slot and 196:133 flag_short.
flags_legal="(stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf) &&
 (stimulus[213] == 1'b0 || (pending[stimulus[200:197]] &&
 (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]])))"

if run mutant25; then
    invariant mutant25 scan_engine 267 \
        'quiet:1:u_engine.scan_quiet empty:1:u_engine.output_empty level:9:u_engine.queue_level pending:16:u_engine.u_scan.u_slot_table.pending is_new:16:u_engine.u_scan.u_slot_table.is_new' \
        "quiet && empty && level != 9'd0" \
        "$flags_legal" \
        "$common $stubs $top_engine formal/mutants/scan_engine.sv"
fi

if run mutant29; then
    start=$SECONDS
    if python3 "$source_dir/snr_floor.py" > "$build_dir/mutant29.log" 2>&1; then
        echo "PASS mutant29: $(tail -n 1 "$build_dir/mutant29.log") in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "FAIL mutant29: $(tail -n 1 "$build_dir/mutant29.log")"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
