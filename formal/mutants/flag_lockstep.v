// =============================================================================
// flag_lockstep.v : the four tiles flag together
// =============================================================================

// Checked from the first clock edge on. Before it the tiles' own reset
// register holds its power-up value, and the core reset is still low.
module flag_lockstep_harness (
  input         clk,
  input         core_reset_n,
  input [239:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire [3:0] flag_valid;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  flag_lockstep u_unit (
    .clk          (clk),
    .core_reset_n (core_reset_q_n),
    .stimulus     (stimulus),
    .flag_valid   (flag_valid)
  );

  always @* begin
    if (age >= 4'd1) begin
      assert (flag_valid == 4'h0 || flag_valid == 4'hf);
    end
  end

endmodule
