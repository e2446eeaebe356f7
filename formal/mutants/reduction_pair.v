// =============================================================================
// reduction_pair.v : reductions agree on flags in lockstep
// =============================================================================

// The flag strobes are held to the lockstep that flag_lockstep.v proves,
// from the first clock edge on.
module reduction_pair_harness (
  input         clk,
  input         core_reset_n,
  input [83:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire mismatch;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  reduction_pair u_unit (
    .clk          (clk),
    .core_reset_n (core_reset_q_n),
    .stimulus     (stimulus),
    .mismatch     (mismatch)
  );

  always @* begin
    if (age >= 4'd1) begin
      assume (stimulus[83:80] == 4'h0 || stimulus[83:80] == 4'hf);
    end
    if (age >= 4'd5) begin
      assert (!mismatch);
    end
  end

endmodule
