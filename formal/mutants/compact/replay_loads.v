// =============================================================================
// replay_loads.v : every replay group owes a record at its load
// =============================================================================

// As replay_owed.v, the mask macros return a free word with a bit set at
// each read (queue_reads.v), and the flags come as in the invariant of
// survivor 27 and never in two cycles in a row (flag_spacing.v).
module replay_loads_harness (
  input         clk,
  input         core_reset_n,
  input [266:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
  reg       flag_before    = 1'b0;

  wire        read;
  wire [31:0] low_word;
  wire [31:0] high_word;
  wire        load;
  wire [1:0]  group_kind;
  wire [19:0] group_owed;
  wire [15:0] pending;
  wire [15:0] is_new;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
    flag_before    <= stimulus[213];
  end

  scan_engine u_unit (
    .clk                                      (clk),
    .core_reset_n                             (core_reset_q_n),
    .stimulus                                 (stimulus),
    .\u_engine.u_queue.mask_rd_en             (read),
    .\u_engine.u_queue.u_mask_low.read_value  (low_word),
    .\u_engine.u_queue.u_mask_high.read_value (high_word),
    .\u_engine.u_merge.load                   (load),
    .\u_engine.u_merge.group_kind             (group_kind),
    .\u_engine.u_merge.group_owed             (group_owed),
    .\u_engine.u_scan.u_slot_table.pending    (pending),
    .\u_engine.u_scan.u_slot_table.is_new     (is_new)
  );

  always @* begin
    assume ((stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf)
            && (stimulus[213] == 1'b0 || (pending[stimulus[200:197]]
            && (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]]))));
    assume (!(flag_before && stimulus[213]));
    assume (!read || {high_word, low_word} != 64'd0);
    if (age >= 4'd5) begin
      assert (!(load && group_kind == 2'd2 && group_owed == 20'd0));
    end
  end

endmodule
