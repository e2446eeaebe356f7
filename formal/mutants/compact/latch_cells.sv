// =============================================================================
// latch_cells.sv : latch gate and latch cells of the 3.0 arrays
// =============================================================================

// Stand in for the kit cells that bdm_latch_gate and bdm_latch_word place,
// which have no model that the proofs can read.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule
