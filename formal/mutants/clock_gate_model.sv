// =============================================================================
// clock_gate_model.sv : latch and AND model of the tile clock gate
// =============================================================================

// Stands in for bdm_clock_gate, whose kit cell has no model that the proofs
// can read. The enable is caught while clk is low, as in the cell.
module bdm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gclk = clk && enable_latched;

endmodule
