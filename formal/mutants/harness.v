// =============================================================================
// harness.v : reset sequence and output compare of a miter
// =============================================================================

// The core reset comes from a register, as in the top's functional mode,
// and is held low for the first RESET_CYCLES clock edges, so both designs
// start from their reset state. Outputs are compared from SETTLE_CYCLES on,
// when every register without a reset has been loaded.
module harness #(
  parameter WIDTH         = 1,
  parameter RESET_CYCLES  = 3,
  parameter SETTLE_CYCLES = 5
) (
  input             clk,
  input             core_reset_n,
  input [WIDTH-1:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
  wire      trigger;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= RESET_CYCLES;
  end

  miter u_miter (
    .in_clk          (clk),
    .in_core_reset_n (core_reset_q_n),
    .in_stimulus     (stimulus),
    .trigger         (trigger)
  );

  always @* begin
    if (age >= SETTLE_CYCLES) begin
      assert (!trigger);
    end
  end

endmodule
