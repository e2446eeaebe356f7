// =============================================================================
// reduction_pair.sv : the reduction and its mutant on free flags
// =============================================================================

// Both reductions take the same flag ports and beamlet enables. The scan
// generator reads the rescan mask and request only in a cycle with
// reduction_valid, so they are compared only then.
module reduction_pair (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [147:0] stimulus,
  output logic         mismatch
);

  logic [3:0]  flag_valid;
  logic [15:0] flag_slot;
  logic [63:0] flag_short;
  logic [63:0] beamlet_enable;

  assign {flag_valid, flag_slot, flag_short, beamlet_enable} = stimulus;

  logic        reduction_valid;
  logic [3:0]  reduction_slot;
  logic [63:0] rescan_mask;
  logic        reduction_request;
  logic        mutant_valid;
  logic [3:0]  mutant_slot;
  logic [63:0] mutant_mask;
  logic        mutant_request;

  bdm_reduction u_reduction (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .flag_valid        (flag_valid),
    .flag_slot         (flag_slot),
    .flag_short        (flag_short),
    .beamlet_enable    (beamlet_enable),
    .reduction_valid   (reduction_valid),
    .reduction_slot    (reduction_slot),
    .rescan_mask       (rescan_mask),
    .reduction_request (reduction_request)
  );

  bdm_reduction_mutant u_mutant (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .flag_valid        (flag_valid),
    .flag_slot         (flag_slot),
    .flag_short        (flag_short),
    .beamlet_enable    (beamlet_enable),
    .reduction_valid   (mutant_valid),
    .reduction_slot    (mutant_slot),
    .rescan_mask       (mutant_mask),
    .reduction_request (mutant_request)
  );

  assign mismatch = mutant_valid != reduction_valid || mutant_slot != reduction_slot
                 || (reduction_valid && (mutant_mask != rescan_mask
                                         || mutant_request != reduction_request));

endmodule
