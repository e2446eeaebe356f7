// ============================================================================
// bdm_reduction.sv : short mask reduction of the four tiles
// ============================================================================

module bdm_reduction (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [3:0]  flag_valid,
  // The tiles run in lockstep, so tile 0's slot stands for all four.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] flag_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] flag_short,

  output logic        reduction_valid,
  output logic [3:0]  reduction_slot,
  output logic [63:0] reduction_mask,
  output logic        reduction_request
);

  logic [63:0] mask_next;

  // Mask of valid tiles
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      mask_next[16*t +: 16] = flag_short[16*t +: 16] & {16{flag_valid[t]}};
    end
  end

  // Reduction register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reduction_valid <= 1'b0;
      reduction_slot  <= 4'd0;
      reduction_mask  <= 64'd0;
    end else begin
      reduction_valid <= |flag_valid;
      reduction_slot  <= flag_slot[3:0];
      reduction_mask  <= mask_next;
    end
  end

  assign reduction_request = |reduction_mask;

endmodule
