// =============================================================================
// merge_owed.v : the merge alone, replay groups that owe a record
// =============================================================================

// Every input of the merge is free, except that a replay group is loaded
// only with a record owed by some tile, a claim that has no proof for this
// release. The position word then always leaves with or before the group's
// last record, so the finishing terms of the design and of the mutant
// never differ.
module merge_owed_harness (
  input          clk,
  input          core_reset_n,
  input          group_push,
  input  [3:0]   group_push_slot,
  input          group_abort,
  input  [1:0]   group_kind,
  input  [19:0]  group_owed,
  input  [29:0]  group_position,
  input  [3:0]   rec_valid,
  input  [127:0] rec_data,
  input          out_ready
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire       load;
  wire       active;
  wire [3:0] tile_clear;
  wire       position_clear;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  bdm_merge u_unit (
    .clk             (clk),
    .reset_n         (core_reset_q_n),
    .group_push      (group_push),
    .group_push_slot (group_push_slot),
    .group_abort     (group_abort),
    .group_slot      (),
    .group_kind      (group_kind),
    .group_owed      (group_owed),
    .group_position  (group_position),
    .group_done      (),
    .group_done_slot (),
    .rec_valid       (rec_valid),
    .rec_ready       (),
    .rec_data        (rec_data),
    .out_valid       (),
    .out_ready       (out_ready),
    .out_data        (),
    .out_keep        (),
    .load            (load),
    .active          (active),
    .tile_clear      (tile_clear),
    .position_clear  (position_clear)
  );

  always @* begin
    assume (!(load && group_kind == 2'd2 && group_owed == 20'd0));
    if (age >= 4'd5) begin
      assert (!(active && (&tile_clear) && !position_clear));
    end
  end

endmodule
