// ============================================================================
// bdm_sync2.sv : two-stage synchroniser without reset
// ============================================================================

module bdm_sync2 (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // No reset on either stage, so a reset routed through here is asserted
  // and released on clock edges alone.
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
