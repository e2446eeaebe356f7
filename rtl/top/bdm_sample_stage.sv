// ============================================================================
// bdm_sample_stage.sv : register stage of the sample bus
// ============================================================================

module bdm_sample_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [95:0] out_data
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_data  <= in_data;
    end
  end

endmodule
