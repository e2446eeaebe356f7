// ============================================================================
// bdm_mean_divider.sv : pipelined exact mean, floor(16*S/n)
// ============================================================================

module bdm_mean_divider
  import bdm_pkg::*;
#(
  parameter int SIDE_BITS = 7
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   in_valid,
  input  logic [MERGED_BITS-1:0] in_sum,
  input  logic [COUNT_BITS-1:0]  in_count_m1,
  input  logic [SIDE_BITS-1:0]   in_side,

  output logic                   out_valid,
  output logic [MEAN_BITS-1:0]   out_mean,
  output logic [COUNT_BITS-1:0]  out_count_m1,
  output logic [SIDE_BITS-1:0]   out_side
);

  // Radix 4, one digit a stage. The top seven bits of 16*S are below n,
  // because S never exceeds 4095*n, so they form the first remainder and the
  // quotient fits in 16 bits.
  localparam int STAGES = MEAN_BITS / 2;

  logic                 stage_valid     [STAGES+1];
  logic [7:0]           stage_divisor   [STAGES+1];
  logic [9:0]           stage_triple    [STAGES];
  logic [6:0]           stage_remainder [STAGES];
  logic [15:0]          stage_bits      [STAGES+1];
  logic [SIDE_BITS-1:0] stage_side      [STAGES+1];

  // --------------------------------------------------------------------------
  // Divisor multiples
  // --------------------------------------------------------------------------

  logic [7:0] divisor;

  assign divisor = {1'b0, in_count_m1} + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid[0]     <= 1'b0;
      stage_divisor[0]   <= '0;
      stage_triple[0]    <= '0;
      stage_remainder[0] <= '0;
      stage_bits[0]      <= '0;
      stage_side[0]      <= '0;
    end else begin
      stage_valid[0]     <= in_valid;
      stage_divisor[0]   <= divisor;
      stage_triple[0]    <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
      stage_remainder[0] <= in_sum[18:12];
      stage_bits[0]      <= {in_sum[11:0], 4'd0};
      stage_side[0]      <= in_side;
    end
  end

  // --------------------------------------------------------------------------
  // Digit stages
  // --------------------------------------------------------------------------

  // Each stage compares 4r + d with n, 2n and 3n at once. The dividend bits
  // leave the top of stage_bits as quotient digits enter at the bottom.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [8:0]  shifted;
    logic [1:0]  digit;
    // Only the sign and the low seven bits of each difference are used, and
    // the last stage's remainder is dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0]  remainder;
    logic [9:0]  less_one;
    logic [9:0]  less_two;
    logic [9:0]  less_three;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted    = {stage_remainder[stage], stage_bits[stage][15:14]};
    assign less_one   = {1'b0, shifted} - {2'd0, stage_divisor[stage]};
    assign less_two   = {1'b0, shifted} - {1'b0, stage_divisor[stage], 1'b0};
    assign less_three = {1'b0, shifted} - stage_triple[stage];

    always_comb begin
      if (!less_three[9]) begin
        digit     = 2'd3;
        remainder = less_three[6:0];
      end else if (!less_two[9]) begin
        digit     = 2'd2;
        remainder = less_two[6:0];
      end else if (!less_one[9]) begin
        digit     = 2'd1;
        remainder = less_one[6:0];
      end else begin
        digit     = 2'd0;
        remainder = shifted[6:0];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage_valid[stage+1]   <= 1'b0;
        stage_divisor[stage+1] <= '0;
        stage_bits[stage+1]    <= '0;
        stage_side[stage+1]    <= '0;
      end else begin
        stage_valid[stage+1]   <= stage_valid[stage];
        stage_divisor[stage+1] <= stage_divisor[stage];
        stage_bits[stage+1]    <= {stage_bits[stage][13:0], digit};
        stage_side[stage+1]    <= stage_side[stage];
      end
    end

    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          stage_triple[stage+1]    <= '0;
          stage_remainder[stage+1] <= '0;
        end else begin
          stage_triple[stage+1]    <= stage_triple[stage];
          stage_remainder[stage+1] <= remainder;
        end
      end
    end
  end

  assign out_valid    = stage_valid[STAGES];
  assign out_mean     = stage_bits[STAGES];
  assign out_count_m1 = 7'(stage_divisor[STAGES] - 8'd1);
  assign out_side     = stage_side[STAGES];

endmodule
