// =============================================================================
// threshold_log.sv : logarithm of the threshold code
// =============================================================================

// The logarithm that bdm_tile_registers takes of the 12-bit threshold code,
// with the code free. Its result is given only for codes outside 2 to 7, so
// the miter shows that the mutant changes no other code.
module threshold_log (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [11:0] stimulus,
  output logic [9:0]  outside_log
);

  logic [9:0] threshold_log;

  bdm_log2 #(.WIDTH(12)) u_threshold_log (
    .value  (stimulus),
    .result (threshold_log)
  );

  assign outside_log = (stimulus >= 12'd2 && stimulus <= 12'd7) ? 10'd0 : threshold_log;

endmodule
