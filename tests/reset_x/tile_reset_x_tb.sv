// ============================================================================
// tile_reset_x_tb.sv : tile control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module tile_reset_x_tb;

  localparam real HALF_PERIOD = 7.299 / 2;
  localparam int  RESET_CYCLES = 8;

  logic clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [23:0] smp_data = '0;
  wire         flag_valid;
  wire  [3:0]  flag_slot;
  wire  [15:0] flag_short;
  wire         rec_valid;
  wire  [31:0] rec_data;
  wire  [1:0]  scan_out;

  bdm_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pcmd_valid    (1'b0),
    .pcmd_kind     (3'd0),
    .pcmd_slot     (4'd0),
    .pcmd_src_slot (4'd0),
    .pcmd_mask     (16'd0),
    .flag_valid    (flag_valid),
    .flag_slot     (flag_slot),
    .flag_short    (flag_short),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .rec_data      (rec_data),
    .cfg_valid     (1'b0),
    .cfg_addr      (5'd0),
    .cfg_data      (16'd0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  logic checking = 1'b0;
  int unsigned checked_cycles = 0;
  int unsigned unknown_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({flag_valid, rec_valid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("%0.3f ns: flag_valid %b, rec_valid %b", $realtime, flag_valid, rec_valid);
      end
    end
  end

  // Samples run free once the reset is released, slot 0 on every eighth cycle.
  int unsigned sample_count = 0;

  always @(posedge clk) begin
    if (checking) begin
      smp_valid <= 1'b1;
      smp_first <= (sample_count % 8) == 0;
      smp_data  <= {2{12'(sample_count * 37 + 5)}};
      sample_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The tile registers its reset once at the port, so the release is
  // checked from the first cycle after the port goes high.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles) begin
      $display("RESET X FAIL: tile netlist");
      $error("control output unknown after reset");
    end else begin
      $display("RESET X PASS: tile netlist");
    end
    $finish;
  end

endmodule
