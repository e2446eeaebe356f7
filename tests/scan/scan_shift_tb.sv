// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and polarity of the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int FIELD  = longest() + 8;
  localparam int CYCLES = 4 * FIELD;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  // Both clocks shift on the same edges, as in the shift mode's constraints.
  wire aclk = clk;

  bdm_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_first     (1'b0),
    .smp_data      (96'd0),
    .pix_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bdm_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_first     (1'b0),
    .smp_data      (24'd0),
    .pcmd_valid    (1'b0),
    .pcmd_kind     (3'd0),
    .pcmd_slot     (4'd0),
    .pcmd_src_slot (4'd0),
    .pcmd_mask     (16'd0),
    .rec_ready     (1'b0),
    .cfg_valid     (1'b0),
    .cfg_addr      (5'd0),
    .cfg_data      (16'd0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Four fields, each longer than every chain: zeros to flush the chain, a
  // walking one, alternating bits and a pseudo-random sequence. The one and
  // the random seed differ between chains, so two swapped chains of equal
  // length still fail.
  logic pattern [CHAINS][CYCLES];

  logic [15:0] lfsr;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F3D);
      for (int t = 0; t < CYCLES; t++) begin
        case (t / FIELD)
          0: pattern[chain][t] = 1'b0;
          1: pattern[chain][t] = (t == FIELD + 3 * chain);
          2: pattern[chain][t] = t[0];
          default: begin
            pattern[chain][t] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Bit t is driven after falling edge t and shifted in at the next rising
  // edge, so it is seen at scan_out before falling edge t + LENGTH.
  int unsigned mismatches [CHAINS];
  int unsigned unknowns   [CHAINS];
  int          first_fault [CHAINS];
  logic        observed;
  logic        expected;
  int          failed_chains;

  initial begin
    foreach (mismatches[chain]) begin
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      first_fault[chain] = -1;
    end

    for (int t = 0; t < CYCLES + FIELD; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= LENGTH[chain] && t - LENGTH[chain] < CYCLES) begin
          observed = scan_out[chain];
          expected = pattern[chain][t - LENGTH[chain]] ^ INVERT[chain];
          if ($isunknown(observed))
            unknowns[chain]++;
          else if (observed !== expected)
            mismatches[chain]++;
          if (observed !== expected && first_fault[chain] < 0)
            first_fault[chain] = t;
        end
        scan_in[chain] = t < CYCLES ? pattern[chain][t] : 1'b0;
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d mismatches, %0d unknown, first fault at cycle %0d",
               chain, LENGTH[chain], CYCLES, mismatches[chain], unknowns[chain], first_fault[chain]);
      if (mismatches[chain] || unknowns[chain])
        failed_chains++;
    end
    if (failed_chains) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
