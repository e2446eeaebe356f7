// ============================================================================
// bdm_merge.sv : group-ordered merge of the four record streams
// ============================================================================

module bdm_merge
  import bdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Group descriptors in delivery order
  input  logic         group_push,
  input  logic [3:0]   group_push_slot,
  input  logic         group_abort,

  // Slot table lookup of the next group
  output logic [3:0]   group_slot,
  input  logic [1:0]   group_kind,
  input  logic [19:0]  group_owed,
  input  logic [29:0]  group_position,

  output logic         group_done,
  output logic [3:0]   group_done_slot,

  input  logic [3:0]   rec_valid,
  output logic [3:0]   rec_ready,
  // Bits 29:28 of each record are replaced by the tile number.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [1:0]   out_keep
);

  localparam int FIFO_DEPTH = 4;

  // Descriptor FIFO
  logic [3:0]  descriptor [16];
  logic [3:0]  descriptor_read;
  logic [3:0]  descriptor_write;
  logic [4:0]  descriptor_count;
  logic        descriptor_remove;
  logic        load;

  // Current group
  logic        active;
  logic [3:0]  current_slot;
  logic [4:0]  owed [4];
  logic        position_pending;
  logic [29:0] position;

  // Record FIFOs
  logic [29:0] record [4][FIFO_DEPTH];
  logic [1:0]  record_read  [4];
  logic [1:0]  record_write [4];
  logic [2:0]  record_count [4];
  logic [2:0]  record_count_next [4];
  logic [3:0]  ready_delayed;
  logic [3:0]  room;

  // Selection
  logic [4:0]  candidate;
  logic [4:0]  first;
  logic [4:0]  rest;
  logic [4:0]  second;
  logic [4:0]  taken;
  logic [31:0] word [5];
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [3:0]  pop;
  logic [3:0]  tile_clear;
  logic        position_clear;
  logic        finishing;

  // ----------------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------------

  assign group_slot = descriptor[descriptor_read];

  // An abort removes the newest group. It has had no record taken yet, so it
  // is either the FIFO's last entry or, with the FIFO empty, the current one.
  assign descriptor_remove = group_abort && descriptor_count != 5'd0;
  assign load = (!active || finishing)
             && descriptor_count != 5'd0
             && !(group_abort && descriptor_count == 5'd1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 16; i++) begin
        descriptor[i] <= 4'd0;
      end
      descriptor_read  <= 4'd0;
      descriptor_write <= 4'd0;
      descriptor_count <= 5'd0;
    end else begin
      if (group_push) begin
        descriptor[descriptor_write] <= group_push_slot;
        descriptor_write <= descriptor_write + 4'd1;
      end else if (descriptor_remove) begin
        descriptor_write <= descriptor_write - 4'd1;
      end
      if (load) begin
        descriptor_read <= descriptor_read + 4'd1;
      end
      descriptor_count <= descriptor_count
                        + {4'd0, group_push}
                        - {4'd0, descriptor_remove}
                        - {4'd0, load};
    end
  end

  // ----------------------------------------------------------------------------
  // Record FIFOs
  // ----------------------------------------------------------------------------

  // The tile sends a record two cycles after it samples rec_ready, so ready
  // leaves room for the records already allowed and the one it allows now.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      record_count_next[t] = record_count[t]
                           + {2'd0, rec_valid[t]}
                           - {2'd0, pop[t]};
      room[t] = {1'b0, record_count_next[t]}
              + {3'd0, ready_delayed[t]}
              + {3'd0, rec_ready[t]}
              < 4'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          record[t][i] <= 30'd0;
        end
        record_read[t]  <= 2'd0;
        record_write[t] <= 2'd0;
        record_count[t] <= 3'd0;
      end
      rec_ready     <= 4'd0;
      ready_delayed <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (rec_valid[t]) begin
          record[t][record_write[t]] <= {rec_data[32*t+30 +: 2], rec_data[32*t +: 28]};
          record_write[t] <= record_write[t] + 2'd1;
        end
        if (pop[t]) begin
          record_read[t] <= record_read[t] + 2'd1;
        end
        record_count[t] <= record_count_next[t];
      end
      rec_ready     <= room;
      ready_delayed <= rec_ready;
    end
  end

  // ----------------------------------------------------------------------------
  // Selection of up to two words
  // ----------------------------------------------------------------------------

  // The position word waits for the group's first record, so it never
  // leaves while the replay is still being accumulated.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      candidate[t+1] = active && record_count[t] != 3'd0 && owed[t] != 5'd0;
      word[t+1] = {record[t][record_read[t]][29:28], 2'(t), record[t][record_read[t]][27:0]};
    end
    candidate[0] = position_pending && |candidate[4:1];
    word[0] = {KIND_POSITION, position};
  end

  always_comb begin
    first = candidate & ~(candidate - 5'd1);
    rest = candidate & ~first;
    second = rest & ~(rest - 5'd1);
    taken = (first | second) & {5{out_ready}};
  end

  always_comb begin
    word_first = 32'd0;
    word_second = 32'd0;
    for (int i = 0; i < 5; i++) begin
      word_first = word_first | (word[i] & {32{first[i]}});
      word_second = word_second | (word[i] & {32{second[i]}});
    end
  end

  assign out_valid = |candidate;
  assign out_data  = {word_second, word_first};
  assign out_keep  = {|second, 1'b1};
  assign pop       = taken[4:1];

  // ----------------------------------------------------------------------------
  // Current group
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_clear[t] = owed[t] == 5'd0 || (owed[t] == 5'd1 && pop[t]);
    end
  end

  assign position_clear = !position_pending || taken[0];
  assign finishing = active && (&tile_clear) && position_clear;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active           <= 1'b0;
      current_slot     <= 4'd0;
      for (int t = 0; t < 4; t++) begin
        owed[t] <= 5'd0;
      end
      position_pending <= 1'b0;
      position         <= 30'd0;
    end else if (load) begin
      active           <= 1'b1;
      current_slot     <= group_slot;
      for (int t = 0; t < 4; t++) begin
        owed[t] <= group_owed[5*t +: 5];
      end
      position_pending <= group_kind == DEFL_REPLAY;
      position         <= group_position;
    end else if (finishing || (group_abort && descriptor_count == 5'd0)) begin
      active <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        owed[t] <= owed[t] - {4'd0, pop[t]};
      end
      position_pending <= position_pending && !taken[0];
    end
  end

  // Completion, one cycle after the group's last word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_done      <= 1'b0;
      group_done_slot <= 4'd0;
    end else begin
      group_done      <= finishing;
      group_done_slot <= current_slot;
    end
  end

endmodule
