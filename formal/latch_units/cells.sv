// =============================================================================
// cells.sv : latch gate and latch cell models
// =============================================================================

// Clock gate with test enable. The enable latch is open while CLK is low.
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

// Latch with active-low reset, transparent while GATE is high
module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  always_latch begin
    if (!RESET_B || GATE) begin
      Q = D && RESET_B;
    end
  end

endmodule
