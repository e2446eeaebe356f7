// =============================================================================
// replay_owed.v : merge of a replay group that owes no record
// =============================================================================

// The mask macros return a free word at each read that has a bit set, which
// queue_reads.v shows for every read the queue makes. The mutant's finishing
// term differs from the design's only while the merge holds a group whose
// position word is pending and whose tiles owe nothing more, and this is
// shown never to happen.
module replay_owed_harness (
  input         clk,
  input         core_reset_n,
  input [266:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire        read;
  wire [31:0] low_word;
  wire [31:0] high_word;
  wire        active;
  wire [3:0]  tile_clear;
  wire        position_clear;
  wire [15:0] pending;
  wire [15:0] is_new;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  scan_engine u_unit (
    .clk                                      (clk),
    .core_reset_n                             (core_reset_q_n),
    .stimulus                                 (stimulus),
    .\u_engine.u_queue.mask_rd_en             (read),
    .\u_engine.u_queue.u_mask_low.read_value  (low_word),
    .\u_engine.u_queue.u_mask_high.read_value (high_word),
    .\u_engine.u_merge.active                 (active),
    .\u_engine.u_merge.tile_clear             (tile_clear),
    .\u_engine.u_merge.position_clear         (position_clear),
    .\u_engine.u_scan.u_slot_table.pending    (pending),
    .\u_engine.u_scan.u_slot_table.is_new     (is_new)
  );

  always @* begin
    assume ((stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf)
            && (stimulus[213] == 1'b0 || (pending[stimulus[200:197]]
            && (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]]))));
    assume (!read || {high_word, low_word} != 64'd0);
    if (age >= 4'd5) begin
      assert (!(active && (&tile_clear) && !position_clear));
    end
  end

endmodule
