// ============================================================================
// bdm_deskew_lane.sv : de-skew buffer and interpolator of one lane
// ============================================================================

module bdm_deskew_lane #(
  parameter int BEAMLETS = 16
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // write side, valid with the sample in the port register
  input  logic                        sample_valid,
  input  logic [11:0]                 sample,
  input  logic [2:0]                  write_slot,
  input  logic [4:0]                  write_frame,
  input  logic [4:0]                  write_depth,
  input  logic                        read_request,
  input  logic [BEAMLETS/2-1:0][7:0]  offset,

  // held sample of the beamlet whose data arrives this cycle
  input  logic [11:0]                 held_sample,

  output logic [11:0]                 interpolated,
  output logic [11:0]                 newer_sample
);

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  logic [4:0] delay;
  logic [2:0] fraction;
  logic       read_enable;
  logic [7:0] read_address;
  logic       stale_read;
  logic [2:0] fraction_read;

  assign delay    = offset[write_slot][7:3];
  assign fraction = offset[write_slot][2:0];

  // A read that reaches back before the first written frame returns zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable   <= 1'b0;
      read_address  <= '0;
      stale_read    <= 1'b0;
      fraction_read <= '0;
    end else begin
      read_enable   <= read_request;
      read_address  <= {write_slot, write_frame - delay};
      stale_read    <= (delay > write_depth);
      fraction_read <= fraction;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer and data register
  // --------------------------------------------------------------------------

  // The upper four bits of every buffer word are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] data_register;

  bdm_sram_2p_256x16 u_buffer (
    .clk     (clk),
    .wr_en   (sample_valid),
    .wr_addr ({write_slot, write_frame}),
    .wr_data ({4'd0, sample}),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_register <= '0;
    end else begin
      data_register <= read_data[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  logic        stale_wait;
  logic [2:0]  fraction_wait;
  logic        stale_data;
  logic [2:0]  weight_older;
  logic [3:0]  weight_newer;
  logic [11:0] held_data;
  logic [11:0] newer;
  logic [14:0] weighted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stale_wait    <= 1'b0;
      fraction_wait <= '0;
      stale_data    <= 1'b0;
      weight_older  <= '0;
      weight_newer  <= '0;
      held_data     <= '0;
    end else begin
      stale_wait    <= stale_read;
      fraction_wait <= fraction_read;
      stale_data    <= stale_wait;
      weight_older  <= fraction_wait;
      weight_newer  <= 4'd8 - {1'b0, fraction_wait};
      held_data     <= held_sample;
    end
  end

  // y = x[f-k] + floor((fr*(x[f-k-1] - x[f-k]) + 4) / 8) is computed as
  // ((8-fr)*x[f-k] + fr*x[f-k-1] + 4) / 8, whose terms are all positive, so
  // the floor is a plain shift and no subtraction precedes the products.
  assign newer    = stale_data ? '0 : data_register;
  assign weighted = weight_newer * newer + weight_older * held_data + 15'd4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      interpolated <= '0;
      newer_sample <= '0;
    end else begin
      interpolated <= 12'(weighted >> 3);
      newer_sample <= newer;
    end
  end

endmodule
