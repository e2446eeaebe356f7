// ============================================================================
// bdm_rescan_queue.sv : 256-entry rescan queue of positions and masks
// ============================================================================

module bdm_rescan_queue (
  input  logic        clk,
  input  logic        reset_n,

  // Write port, driven straight from the decision register
  input  logic        push,
  input  logic [29:0] push_position,
  input  logic [63:0] push_mask,

  input  logic        issue_advance,
  input  logic        deliver_advance,
  input  logic        rewind,
  input  logic        truncate,
  input  logic        clear,

  output logic [8:0]  level,
  output logic        full,
  output logic        issue_ready,
  output logic [29:0] issue_position,
  output logic        head_ready,
  output logic [63:0] head_mask
);

  // Pointers carry one wrap bit above the 8-bit address
  logic [8:0]  tail;
  logic [8:0]  issue;
  logic [8:0]  head;
  logic [8:0]  tail_next;
  logic [8:0]  issue_next;
  logic [8:0]  head_next;
  logic        commit;

  logic        position_want;
  logic        position_bypass;
  logic        position_start;
  logic        position_tracking;
  logic        position_rd_en;
  logic [7:0]  position_rd_addr;
  logic        position_stage1;
  logic        position_stage2;
  // The macro word is {2'b00, y, x}.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] position_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0] position_capture;
  logic        position_valid;
  logic [29:0] position_data;

  logic        mask_want;
  logic        mask_bypass;
  logic        mask_start;
  logic        mask_tracking;
  logic        mask_rd_en;
  logic [7:0]  mask_rd_addr;
  logic        mask_stage1;
  logic        mask_stage2;
  logic [31:0] mask_low_rd_data;
  logic [31:0] mask_high_rd_data;
  logic [63:0] mask_capture;
  logic        mask_valid;
  logic [63:0] mask_data;

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------

  assign commit = push && !truncate && !clear;

  always_comb begin
    if (clear) begin
      tail_next = head;
    end else if (truncate) begin
      tail_next = issue;
    end else if (commit) begin
      tail_next = tail + 9'd1;
    end else begin
      tail_next = tail;
    end
  end

  always_comb begin
    if (clear || rewind) begin
      issue_next = head;
    end else if (issue_advance) begin
      issue_next = issue + 9'd1;
    end else begin
      issue_next = issue;
    end
  end

  assign head_next = deliver_advance ? head + 9'd1 : head;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tail  <= 9'd0;
      issue <= 9'd0;
      head  <= 9'd0;
    end else begin
      tail  <= tail_next;
      issue <= issue_next;
      head  <= head_next;
    end
  end

  assign level = tail - head;
  assign full  = level[8];

  // ----------------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------------

  bdm_sram_2p_256x32 u_position (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (tail[7:0]),
    .wr_data ({2'b00, push_position}),
    .rd_en   (position_rd_en),
    .rd_addr (position_rd_addr),
    .rd_data (position_rd_data)
  );

  bdm_sram_2p_256x32 u_mask_low (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (tail[7:0]),
    .wr_data (push_mask[31:0]),
    .rd_en   (mask_rd_en),
    .rd_addr (mask_rd_addr),
    .rd_data (mask_low_rd_data)
  );

  bdm_sram_2p_256x32 u_mask_high (
    .clk     (clk),
    .wr_en   (push),
    .wr_addr (tail[7:0]),
    .wr_data (push_mask[63:32]),
    .rd_en   (mask_rd_en),
    .rd_addr (mask_rd_addr),
    .rd_data (mask_high_rd_data)
  );

  // Read capture beside the macros
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_capture <= 30'd0;
      mask_capture     <= 64'd0;
    end else begin
      position_capture <= position_rd_data[29:0];
      mask_capture     <= {mask_high_rd_data, mask_low_rd_data};
    end
  end

  // ----------------------------------------------------------------------------
  // Position of the next replay to issue
  // ----------------------------------------------------------------------------

  // An entry pushed as the next one to issue is taken from the push data, so
  // that it can be replayed at the first tick after its push. The macro read
  // of an entry starts no earlier than the edge after its write.
  assign position_want   = issue_next != tail_next;
  assign position_bypass = commit && issue_next == tail;
  assign position_start  = !position_tracking || issue_next[7:0] != position_rd_addr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_tracking <= 1'b0;
      position_rd_en    <= 1'b0;
      position_rd_addr  <= 8'd0;
      position_stage1   <= 1'b0;
      position_stage2   <= 1'b0;
      position_valid    <= 1'b0;
      position_data     <= 30'd0;
    end else if (!position_want) begin
      position_tracking <= 1'b0;
      position_rd_en    <= 1'b0;
      position_stage1   <= 1'b0;
      position_stage2   <= 1'b0;
      position_valid    <= 1'b0;
    end else if (position_bypass) begin
      position_tracking <= 1'b1;
      position_rd_en    <= 1'b0;
      position_rd_addr  <= tail[7:0];
      position_stage1   <= 1'b0;
      position_stage2   <= 1'b0;
      position_valid    <= 1'b1;
      position_data     <= push_position;
    end else if (position_start) begin
      position_tracking <= 1'b1;
      position_rd_en    <= 1'b1;
      position_rd_addr  <= issue_next[7:0];
      position_stage1   <= 1'b0;
      position_stage2   <= 1'b0;
      position_valid    <= 1'b0;
    end else begin
      position_rd_en  <= 1'b0;
      position_stage1 <= position_rd_en;
      position_stage2 <= position_stage1;
      if (position_stage2) begin
        position_valid <= 1'b1;
        position_data  <= position_capture;
      end
    end
  end

  assign issue_ready    = position_valid;
  assign issue_position = position_data;

  // ----------------------------------------------------------------------------
  // Mask of the oldest entry, taken at its delivery
  // ----------------------------------------------------------------------------

  assign mask_want   = head_next != tail_next;
  assign mask_bypass = commit && head_next == tail;
  assign mask_start  = !mask_tracking || head_next[7:0] != mask_rd_addr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mask_tracking <= 1'b0;
      mask_rd_en    <= 1'b0;
      mask_rd_addr  <= 8'd0;
      mask_stage1   <= 1'b0;
      mask_stage2   <= 1'b0;
      mask_valid    <= 1'b0;
      mask_data     <= 64'd0;
    end else if (!mask_want) begin
      mask_tracking <= 1'b0;
      mask_rd_en    <= 1'b0;
      mask_stage1   <= 1'b0;
      mask_stage2   <= 1'b0;
      mask_valid    <= 1'b0;
    end else if (mask_bypass) begin
      mask_tracking <= 1'b1;
      mask_rd_en    <= 1'b0;
      mask_rd_addr  <= tail[7:0];
      mask_stage1   <= 1'b0;
      mask_stage2   <= 1'b0;
      mask_valid    <= 1'b1;
      mask_data     <= push_mask;
    end else if (mask_start) begin
      mask_tracking <= 1'b1;
      mask_rd_en    <= 1'b1;
      mask_rd_addr  <= head_next[7:0];
      mask_stage1   <= 1'b0;
      mask_stage2   <= 1'b0;
      mask_valid    <= 1'b0;
    end else begin
      mask_rd_en  <= 1'b0;
      mask_stage1 <= mask_rd_en;
      mask_stage2 <= mask_stage1;
      if (mask_stage2) begin
        mask_valid <= 1'b1;
        mask_data  <= mask_capture;
      end
    end
  end

  assign head_ready = mask_valid;
  assign head_mask  = mask_data;

endmodule
