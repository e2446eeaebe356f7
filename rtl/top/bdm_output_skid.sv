// ============================================================================
// bdm_output_skid.sv : east edge output register pair
// ============================================================================

module bdm_output_skid (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_keep,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic [1:0]  pix_keep,

  output logic        empty
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic [1:0]  spare_keep;

  assign in_ready = !spare_valid;
  assign empty    = !pix_valid && !spare_valid;

  // Port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
      pix_data  <= 64'd0;
      pix_keep  <= 2'd0;
    end else if (!pix_valid || pix_ready) begin
      if (spare_valid) begin
        pix_valid <= 1'b1;
        pix_data  <= spare_data;
        pix_keep  <= spare_keep;
      end else begin
        pix_valid <= in_valid;
        if (in_valid) begin
          pix_data <= in_data;
          pix_keep <= in_keep;
        end
      end
    end
  end

  // The spare register follows the input while empty and keeps the beat
  // offered in a stalled cycle, so pix_ready reaches only the port registers
  // and the spare valid bit.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
      spare_data  <= 64'd0;
      spare_keep  <= 2'd0;
    end else begin
      if (!spare_valid) begin
        spare_data <= in_data;
        spare_keep <= in_keep;
      end
      if (pix_valid && !pix_ready) begin
        spare_valid <= spare_valid || in_valid;
      end else begin
        spare_valid <= 1'b0;
      end
    end
  end

endmodule
