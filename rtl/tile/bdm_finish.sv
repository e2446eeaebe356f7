// ============================================================================
// bdm_finish.sv : record merge, final short bit and window write
// ============================================================================

module bdm_finish
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_mode,

  input  logic [6:0]                    dwell,
  input  logic                          threshold_zero,
  input  logic signed [12:0]            threshold_limit,

  // lane results of a pixel's last frame
  input  logic                          result_valid,
  input  logic [2:0]                    result_slot,
  input  logic                          result_parity,
  input  logic [1:0][SUM_BITS-1:0]      result_sum,
  input  logic [1:0][12:0]              result_partial,
  input  logic [1:0]                    result_variance_zero,

  input  logic [1:0][1:0]               pixel_kind,
  input  logic [1:0][3:0]               pixel_slot,
  input  logic [1:0][3:0]               pixel_src_slot,
  input  logic [1:0][BEAMLETS-1:0]      pixel_mask,

  // window ports
  output logic                          merge_request,
  output logic [7:0]                    merge_address,
  input  logic [25:0]                   window_data,
  output logic                          write_enable,
  output logic [7:0]                    write_address,
  output logic [31:0]                   write_data,

  // completed pixel
  output logic                          complete_valid,
  output logic [3:0]                    complete_slot,
  output logic [BEAMLETS-1:0]           complete_mask
);

  localparam int SLOTS      = BEAMLETS / 2;
  localparam int LAST_SLOT  = SLOTS - 1;
  localparam int ENTRY_BITS = 3 + SUM_BITS + 13 + 1 + 1;

  // --------------------------------------------------------------------------
  // Lane 1 buffer
  // --------------------------------------------------------------------------

  // Lane 0 results go straight in and lane 1 results wait here, so the last
  // record of a pixel is always lane 1's last slot.
  logic [SLOTS-1:0][ENTRY_BITS-1:0] buffer;
  logic [ENTRY_BITS-1:0]            buffer_input;
  logic [3:0]                       write_pointer;
  logic [3:0]                       read_pointer;
  logic                             buffer_ready;
  logic                             buffer_take;
  logic [ENTRY_BITS-1:0]            buffer_head;

  assign buffer_ready = (write_pointer != read_pointer);
  assign buffer_take  = buffer_ready && !result_valid;
  assign buffer_head  = buffer[read_pointer[2:0]];
  assign buffer_input = {result_slot, result_sum[1], result_partial[1], result_variance_zero[1],
                         result_parity};

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_buffer
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_data;

    assign entry_write = result_valid && (write_pointer[2:0] == 3'(entry));

    // The gate stays open during reset, so that the register is cleared by
    // the clock edges in reset as well as by the reset's falling edge.
    bdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !reset_n),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= buffer_input;
      end
    end

    assign buffer[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= (write_pointer[2:0] == 3'(LAST_SLOT)) ? {!write_pointer[3], 3'd0}
                                                               : write_pointer + 4'd1;
      end
      if (buffer_take) begin
        read_pointer <= (read_pointer[2:0] == 3'(LAST_SLOT)) ? {!read_pointer[3], 3'd0}
                                                             : read_pointer + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry select and merge read
  // --------------------------------------------------------------------------

  logic                entry_valid;
  logic [2:0]          entry_slot;
  logic                entry_lane;
  logic [SUM_BITS-1:0] entry_sum;
  logic [12:0]         entry_partial;
  logic                entry_variance_zero;
  logic                entry_parity;
  logic [3:0]          entry_beamlet;
  logic                entry_write;

  always_comb begin
    entry_valid = result_valid || buffer_ready;
    entry_lane  = !result_valid;
    if (result_valid) begin
      entry_slot          = result_slot;
      entry_sum           = result_sum[0];
      entry_partial       = result_partial[0];
      entry_variance_zero = result_variance_zero[0];
      entry_parity        = result_parity;
    end else begin
      {entry_slot, entry_sum, entry_partial, entry_variance_zero, entry_parity} = buffer_head;
    end
  end

  // Revisit and replay pixels read and write only their masked beamlets. A
  // new pixel's mask is all ones. Unmasked entries still pass, because the
  // last one marks the pixel complete.
  assign entry_beamlet = entry_lane ? 4'(SLOTS + 32'(entry_slot)) : 4'(entry_slot);
  assign entry_write   = entry_valid && pixel_mask[entry_parity][entry_beamlet];
  assign merge_request = entry_write && (pixel_kind[entry_parity] == KIND_MERGED);
  assign merge_address = {pixel_src_slot[entry_parity], entry_beamlet};

  // --------------------------------------------------------------------------
  // Wait for the stored record
  // --------------------------------------------------------------------------

  logic [3:1]                   stage_valid;
  logic [3:1]                   stage_write;
  logic [3:1]                   stage_merged;
  logic [3:1]                   stage_last;
  logic [3:1][3:0]              stage_beamlet;
  logic [3:1][SUM_BITS-1:0]     stage_sum;
  logic [3:1][12:0]             stage_partial;
  logic [3:1]                   stage_variance_zero;
  logic [3:1]                   stage_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid         <= '0;
      stage_write         <= '0;
      stage_merged        <= '0;
      stage_last          <= '0;
      stage_beamlet       <= '0;
      stage_sum           <= '0;
      stage_partial       <= '0;
      stage_variance_zero <= '0;
      stage_parity        <= '0;
    end else begin
      stage_valid[1]         <= entry_valid;
      stage_write[1]         <= entry_write;
      stage_merged[1]        <= merge_request;
      stage_last[1]          <= entry_valid && entry_lane && (entry_slot == 3'(LAST_SLOT));
      stage_beamlet[1]       <= entry_beamlet;
      stage_sum[1]           <= entry_sum;
      stage_partial[1]       <= entry_partial;
      stage_variance_zero[1] <= entry_variance_zero;
      stage_parity[1]        <= entry_parity;
      for (int stage = 2; stage <= 3; stage++) begin
        stage_valid[stage]         <= stage_valid[stage-1];
        stage_write[stage]         <= stage_write[stage-1];
        stage_merged[stage]        <= stage_merged[stage-1];
        stage_last[stage]          <= stage_last[stage-1];
        stage_beamlet[stage]       <= stage_beamlet[stage-1];
        stage_sum[stage]           <= stage_sum[stage-1];
        stage_partial[stage]       <= stage_partial[stage-1];
        stage_variance_zero[stage] <= stage_variance_zero[stage-1];
        stage_parity[stage]        <= stage_parity[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [MERGED_BITS-1:0] merged_sum_next;
  logic [COUNT_BITS-1:0]  merged_count_m1_next;

  always_comb begin
    if (stage_merged[3]) begin
      merged_sum_next      = window_data[18:0] + MERGED_BITS'(stage_sum[3]);
      merged_count_m1_next = window_data[25:19] + dwell;
    end else begin
      merged_sum_next      = MERGED_BITS'(stage_sum[3]);
      merged_count_m1_next = dwell - 7'd1;
    end
  end

  logic                   merge_valid;
  logic                   merge_write;
  logic                   merge_last;
  logic [3:0]             merge_beamlet;
  logic [MERGED_BITS-1:0] merged_sum;
  logic [COUNT_BITS-1:0]  merged_count_m1;
  logic [12:0]            merge_partial;
  logic                   merge_variance_zero;
  logic                   merge_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid         <= 1'b0;
      merge_write         <= 1'b0;
      merge_last          <= 1'b0;
      merge_beamlet       <= '0;
      merged_sum          <= '0;
      merged_count_m1     <= '0;
      merge_partial       <= '0;
      merge_variance_zero <= 1'b0;
      merge_parity        <= 1'b0;
    end else begin
      merge_valid         <= stage_valid[3];
      merge_write         <= stage_write[3];
      merge_last          <= stage_last[3];
      merge_beamlet       <= stage_beamlet[3];
      merged_sum          <= merged_sum_next;
      merged_count_m1     <= merged_count_m1_next;
      merge_partial       <= stage_partial[3];
      merge_variance_zero <= stage_variance_zero[3];
      merge_parity        <= stage_parity[3];
    end
  end

  // --------------------------------------------------------------------------
  // Logarithms of the merged values
  // --------------------------------------------------------------------------

  logic [7:0]             merged_count;
  logic [10:0]            merged_sum_log_next;
  logic [8:0]             merged_count_log_next;

  assign merged_count = {1'b0, merged_count_m1} + 8'd1;

  bdm_log2 #(.WIDTH(MERGED_BITS)) u_sum_log (
    .value  (merged_sum),
    .result (merged_sum_log_next)
  );

  bdm_log2 #(.WIDTH(8)) u_count_log (
    .value  (merged_count),
    .result (merged_count_log_next)
  );

  logic                   log_valid;
  logic                   log_write;
  logic                   log_last;
  logic [3:0]             log_beamlet;
  logic [MERGED_BITS-1:0] log_sum;
  logic [COUNT_BITS-1:0]  log_count_m1;
  logic [10:0]            merged_sum_log;
  logic [8:0]             merged_count_log;
  logic                   log_sum_zero;
  logic [12:0]            log_partial;
  logic                   log_variance_zero;
  logic                   log_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      log_valid         <= 1'b0;
      log_write         <= 1'b0;
      log_last          <= 1'b0;
      log_beamlet       <= '0;
      log_sum           <= '0;
      log_count_m1      <= '0;
      merged_sum_log    <= '0;
      merged_count_log  <= '0;
      log_sum_zero      <= 1'b0;
      log_partial       <= '0;
      log_variance_zero <= 1'b0;
      log_parity        <= 1'b0;
    end else begin
      log_valid         <= merge_valid;
      log_write         <= merge_write;
      log_last          <= merge_last;
      log_beamlet       <= merge_beamlet;
      log_sum           <= merged_sum;
      log_count_m1      <= merged_count_m1;
      merged_sum_log    <= merged_sum_log_next;
      merged_count_log  <= merged_count_log_next;
      log_sum_zero      <= (merged_sum == '0);
      log_partial       <= merge_partial;
      log_variance_zero <= merge_variance_zero;
      log_parity        <= merge_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Final short bit and window write
  // --------------------------------------------------------------------------

  logic signed [12:0] level;
  logic               short_final;

  assign level       = signed'(log_partial) + signed'({1'b0, merged_sum_log, 1'b0})
                       - signed'({4'd0, merged_count_log});
  assign short_final = !threshold_zero && !log_variance_zero &&
                       (log_sum_zero || (level < threshold_limit));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      complete_valid <= 1'b0;
      complete_slot  <= '0;
      complete_mask  <= '0;
    end else begin
      write_enable   <= log_write;
      write_address  <= {pixel_slot[log_parity], log_beamlet};
      write_data     <= {3'd0, pixel_kind[log_parity], short_final, log_count_m1, log_sum};
      complete_valid <= log_valid && log_last;
      complete_slot  <= pixel_slot[log_parity];
      complete_mask  <= pixel_mask[log_parity];
    end
  end

endmodule
