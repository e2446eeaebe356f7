// ============================================================================
// bdm_tile_registers.sv : tile offsets, threshold and dwell
// ============================================================================

module bdm_tile_registers
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,

  input  logic                      cfg_valid,
  input  logic [4:0]                cfg_addr,
  input  logic [11:0]               cfg_data,

  output logic [BEAMLETS-1:0][7:0]  offset,
  output logic [6:0]                dwell,
  output logic [8:0]                dwell_log,
  output logic                      threshold_zero,
  output logic signed [12:0]        threshold_limit
);

  // --------------------------------------------------------------------------
  // Offsets, one clock gate per beamlet
  // --------------------------------------------------------------------------

  for (genvar beamlet = 0; beamlet < BEAMLETS; beamlet++) begin : g_offset
    logic       offset_write;
    logic       offset_clk;
    logic [7:0] offset_register;

    assign offset_write = cfg_valid && (cfg_addr == 5'(beamlet));

    // The gate stays open during reset, so that the register is cleared by
    // the clock edges in reset as well as by the reset's falling edge.
    bdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (offset_write || !reset_n),
      .test_enable (test_mode),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge reset_n) begin
      if (!reset_n) begin
        offset_register <= '0;
      end else begin
        offset_register <= cfg_data[7:0];
      end
    end

    assign offset[beamlet] = offset_register;
  end

  // --------------------------------------------------------------------------
  // Threshold and dwell
  // --------------------------------------------------------------------------

  logic [11:0] threshold;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
      dwell     <= 7'd4;
    end else if (cfg_valid) begin
      if (cfg_addr == CFG_THRESHOLD) begin
        threshold <= cfg_data[11:0];
      end
      if (cfg_addr == CFG_DWELL) begin
        dwell <= cfg_data[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Derived test constants
  // --------------------------------------------------------------------------

  logic [9:0] threshold_log;
  logic [8:0] dwell_log_next;

  bdm_log2 #(.WIDTH(12)) u_threshold_log (
    .value  (threshold),
    .result (threshold_log)
  );

  bdm_log2 #(.WIDTH(7)) u_dwell_log (
    .value  (dwell),
    .result (dwell_log_next)
  );

  // The SNR test compares against lg(Tcode) - 256, where 256 is lg(16) for
  // the four fraction bits of the threshold code.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dwell_log       <= '0;
      threshold_zero  <= 1'b1;
      threshold_limit <= '0;
    end else begin
      dwell_log       <= dwell_log_next;
      threshold_zero  <= (threshold == '0);
      threshold_limit <= 13'(signed'({3'd0, threshold_log})) - 13'sd256;
    end
  end

endmodule
