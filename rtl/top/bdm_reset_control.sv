// ============================================================================
// bdm_reset_control.sv : core and AXI reset sequencing
// ============================================================================

module bdm_reset_control (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic axi_reset_n,
  output logic core_down,
  output logic axi_down
);

  logic rst_sync_n;
  logic aresetn_sync;
  logic core_request;
  logic core_delay_n;
  logic core_reset_q;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  bdm_sync2 u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_sync_n)
  );

  assign core_request = test_mode ? ~rst_n : ~rst_sync_n;

  // The core reset follows the request by two cycles so that core_down has
  // lowered the AXI READY outputs at an aclk edge before any core flop clears.
  always_ff @(posedge clk) begin
    core_delay_n <= ~core_request;
    core_reset_q <= core_delay_n;
  end

  // In test mode the delay flops sit on scan chains, so the core and the
  // tiles take the reset pin itself and a shift never pulses their reset.
  assign core_reset_n = test_mode ? rst_n : core_reset_q;

  always_ff @(posedge aclk) begin
    core_down <= core_request | ~core_reset_q;
  end

  // ----------------------------------------------------------------------------
  // AXI reset
  // ----------------------------------------------------------------------------

  bdm_sync2 u_axi_sync (
    .clk      (aclk),
    .data_in  (aresetn),
    .data_out (aresetn_sync)
  );

  assign axi_reset_n = test_mode ? aresetn : aresetn_sync;

  always_ff @(posedge clk) begin
    axi_down <= ~axi_reset_n;
  end

endmodule
