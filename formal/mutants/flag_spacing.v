// =============================================================================
// flag_spacing.v : no tile flags in two cycles in a row
// =============================================================================

module flag_spacing_harness (
  input         clk,
  input         core_reset_n,
  input [239:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
  reg [3:0] flag_before    = 4'h0;

  wire [3:0] flag_valid;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
    flag_before    <= flag_valid;
  end

  flag_lockstep u_unit (
    .clk          (clk),
    .core_reset_n (core_reset_q_n),
    .stimulus     (stimulus),
    .flag_valid   (flag_valid)
  );

  always @* begin
    if (age >= 4'd2) begin
      assert ((flag_valid & flag_before) == 4'h0);
    end
  end

endmodule
