// ============================================================================
// bdm_snr_lane.sv : variance and logarithmic SNR test of one lane
// ============================================================================

module bdm_snr_lane
  import bdm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [SUM_BITS-1:0]      sum,
  input  logic [SQUARE_BITS-1:0]   square_sum,

  input  logic [6:0]               dwell,
  input  logic [8:0]               dwell_log,
  input  logic                     threshold_zero,
  input  logic signed [12:0]       threshold_limit,

  output logic                     short_new,
  output logic [SUM_BITS-1:0]      sum_out,
  output logic signed [12:0]       partial_level,
  output logic                     variance_zero
);

  localparam int VARIANCE_BITS = 37;
  localparam int EXPONENT_BITS = 6;

  // --------------------------------------------------------------------------
  // Partial products and lg(S)
  // --------------------------------------------------------------------------

  // S is cut into three 6-bit digits and Q into three 10-bit digits, so that
  // every product is small and the folded squares add as three rows.
  logic [5:0]  sum_digit    [3];
  logic [9:0]  square_digit [3];
  logic [10:0] sum_log_next;

  assign sum_digit[0]    = sum[5:0];
  assign sum_digit[1]    = sum[11:6];
  assign sum_digit[2]    = sum[17:12];
  assign square_digit[0] = square_sum[9:0];
  assign square_digit[1] = square_sum[19:10];
  assign square_digit[2] = square_sum[29:20];

  bdm_log2 #(.WIDTH(SUM_BITS)) u_sum_log (
    .value  (sum),
    .result (sum_log_next)
  );

  logic [11:0]         sum_square_digit [3];
  logic [11:0]         sum_cross_01;
  logic [11:0]         sum_cross_02;
  logic [11:0]         sum_cross_12;
  logic [16:0]         count_digit [3];
  logic [10:0]         sum_log_a;
  logic                sum_zero_a;
  logic [SUM_BITS-1:0] sum_a;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_square_digit <= '{default: '0};
      sum_cross_01     <= '0;
      sum_cross_02     <= '0;
      sum_cross_12     <= '0;
      count_digit      <= '{default: '0};
      sum_log_a        <= '0;
      sum_zero_a       <= 1'b0;
      sum_a            <= '0;
    end else begin
      for (int digit = 0; digit < 3; digit++) begin
        sum_square_digit[digit] <= sum_digit[digit] * sum_digit[digit];
        count_digit[digit]      <= dwell * square_digit[digit];
      end
      sum_cross_01 <= sum_digit[0] * sum_digit[1];
      sum_cross_02 <= sum_digit[0] * sum_digit[2];
      sum_cross_12 <= sum_digit[1] * sum_digit[2];
      sum_log_a    <= sum_log_next;
      sum_zero_a   <= (sum == '0);
      sum_a        <= sum;
    end
  end

  // --------------------------------------------------------------------------
  // Variance V = n*Q - S^2
  // --------------------------------------------------------------------------

  // V is exact and below 2^37, so the five rows are added modulo 2^37. The
  // decision L < lg(Tcode) - 256 is rearranged to K < lg(V), with
  // K = 2 lg(S) + lg(n) - (lg(Tcode) - 256) formed beside V.
  logic [VARIANCE_BITS-1:0] count_square;
  logic [VARIANCE_BITS-1:0] sum_square;
  logic signed [12:0]       bound_next;
  logic [VARIANCE_BITS-1:0] variance;
  logic signed [12:0]       bound_b;
  logic                     sum_zero_b;
  logic [SUM_BITS-1:0]      sum_b;

  assign count_square = {count_digit[2], 3'd0, count_digit[0]} +
                        VARIANCE_BITS'({count_digit[1], 10'd0});
  assign sum_square   = VARIANCE_BITS'({sum_square_digit[2], sum_square_digit[1], sum_square_digit[0]}) +
                        VARIANCE_BITS'({sum_cross_12, sum_cross_01, 7'd0}) +
                        VARIANCE_BITS'({sum_cross_02, 13'd0});
  assign bound_next   = signed'({1'b0, sum_log_a, 1'b0}) + signed'({4'd0, dwell_log}) - threshold_limit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      variance   <= '0;
      bound_b    <= '0;
      sum_zero_b <= 1'b0;
      sum_b      <= '0;
    end else begin
      variance   <= count_square - sum_square;
      bound_b    <= bound_next;
      sum_zero_b <= sum_zero_a;
      sum_b      <= sum_a;
    end
  end

  // --------------------------------------------------------------------------
  // Leading one of V
  // --------------------------------------------------------------------------

  logic [EXPONENT_BITS-1:0] exponent_next;
  logic [5:0]               mantissa_next;
  logic [EXPONENT_BITS-1:0] exponent;
  logic [5:0]               mantissa;
  logic                     variance_zero_c;
  logic signed [12:0]       bound_c;
  logic                     sum_zero_c;
  logic [SUM_BITS-1:0]      sum_c;

  bdm_log2_normalize #(.WIDTH(VARIANCE_BITS)) u_variance_normalize (
    .value    (variance),
    .exponent (exponent_next),
    .mantissa (mantissa_next)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      exponent        <= '0;
      mantissa        <= '0;
      variance_zero_c <= 1'b0;
      bound_c         <= '0;
      sum_zero_c      <= 1'b0;
      sum_c           <= '0;
    end else begin
      exponent        <= exponent_next;
      mantissa        <= mantissa_next;
      variance_zero_c <= (variance == '0);
      bound_c         <= bound_b;
      sum_zero_c      <= sum_zero_b;
      sum_c           <= sum_b;
    end
  end

  // --------------------------------------------------------------------------
  // lg(V) and decision
  // --------------------------------------------------------------------------

  logic [5:0]         fraction;
  logic [11:0]        variance_log;
  logic signed [12:0] partial_next;

  bdm_log2_table u_variance_table (
    .mantissa (mantissa),
    .fraction (fraction)
  );

  // The finish unit gets 2 lg(n_r) - lg(V_r) and adds the merged terms.
  assign variance_log = {exponent, fraction};
  assign partial_next = signed'({3'd0, dwell_log, 1'b0}) - signed'({1'b0, variance_log});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      short_new     <= 1'b0;
      sum_out       <= '0;
      partial_level <= '0;
      variance_zero <= 1'b0;
    end else begin
      short_new     <= !threshold_zero && !variance_zero_c &&
                       (sum_zero_c || (bound_c < signed'({1'b0, variance_log})));
      sum_out       <= sum_c;
      partial_level <= partial_next;
      variance_zero <= variance_zero_c;
    end
  end

endmodule
