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

  // --------------------------------------------------------------------------
  // Partial products and lg(S)
  // --------------------------------------------------------------------------

  logic [8:0]  sum_high;
  logic [8:0]  sum_low;
  logic [14:0] square_high;
  logic [14:0] square_low;
  logic [10:0] sum_log_next;

  assign sum_high    = sum[17:9];
  assign sum_low     = sum[8:0];
  assign square_high = square_sum[29:15];
  assign square_low  = square_sum[14:0];

  bdm_log2 #(.WIDTH(SUM_BITS)) u_sum_log (
    .value  (sum),
    .result (sum_log_next)
  );

  logic [17:0]         sum_product_high;
  logic [17:0]         sum_product_cross;
  logic [17:0]         sum_product_low;
  logic [21:0]         count_product_high;
  logic [21:0]         count_product_low;
  logic [10:0]         sum_log_a;
  logic                sum_zero_a;
  logic [SUM_BITS-1:0] sum_a;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_product_high   <= '0;
      sum_product_cross  <= '0;
      sum_product_low    <= '0;
      count_product_high <= '0;
      count_product_low  <= '0;
      sum_log_a          <= '0;
      sum_zero_a         <= 1'b0;
      sum_a              <= '0;
    end else begin
      sum_product_high   <= sum_high * sum_high;
      sum_product_cross  <= sum_high * sum_low;
      sum_product_low    <= sum_low * sum_low;
      count_product_high <= dwell * square_high;
      count_product_low  <= dwell * square_low;
      sum_log_a          <= sum_log_next;
      sum_zero_a         <= (sum == '0);
      sum_a              <= sum;
    end
  end

  // --------------------------------------------------------------------------
  // Variance V = n*Q - S^2
  // --------------------------------------------------------------------------

  // V is exact and below 2^37, so the sum is taken modulo 2^37.
  logic [VARIANCE_BITS-1:0] count_square;
  logic [VARIANCE_BITS-1:0] sum_square;
  logic [VARIANCE_BITS-1:0] variance;
  logic [10:0]              sum_log_b;
  logic                     sum_zero_b;
  logic [SUM_BITS-1:0]      sum_b;

  assign count_square = {count_product_high, 15'd0} + VARIANCE_BITS'(count_product_low);
  assign sum_square   = {1'b0, sum_product_high, 18'd0} + VARIANCE_BITS'({sum_product_cross, 10'd0}) +
                        VARIANCE_BITS'(sum_product_low);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      variance   <= '0;
      sum_log_b  <= '0;
      sum_zero_b <= 1'b0;
      sum_b      <= '0;
    end else begin
      variance   <= count_square - sum_square;
      sum_log_b  <= sum_log_a;
      sum_zero_b <= sum_zero_a;
      sum_b      <= sum_a;
    end
  end

  // --------------------------------------------------------------------------
  // lg(V)
  // --------------------------------------------------------------------------

  logic [11:0]         variance_log_next;
  logic [11:0]         variance_log;
  logic                variance_zero_c;
  logic [10:0]         sum_log_c;
  logic                sum_zero_c;
  logic [SUM_BITS-1:0] sum_c;

  bdm_log2 #(.WIDTH(VARIANCE_BITS)) u_variance_log (
    .value  (variance),
    .result (variance_log_next)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      variance_log    <= '0;
      variance_zero_c <= 1'b0;
      sum_log_c       <= '0;
      sum_zero_c      <= 1'b0;
      sum_c           <= '0;
    end else begin
      variance_log    <= variance_log_next;
      variance_zero_c <= (variance == '0);
      sum_log_c       <= sum_log_b;
      sum_zero_c      <= sum_zero_b;
      sum_c           <= sum_b;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // L = 2 lg(S) + 2 lg(n) - lg(n) - lg(V) for an unmerged record. The finish
  // unit gets 2 lg(n_r) - lg(V_r) and adds the merged terms itself.
  logic signed [12:0] partial_next;
  logic signed [12:0] level;

  assign partial_next = signed'({3'd0, dwell_log, 1'b0}) - signed'({1'b0, variance_log});
  assign level        = partial_next + signed'({1'b0, sum_log_c, 1'b0}) - signed'({4'd0, dwell_log});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      short_new     <= 1'b0;
      sum_out       <= '0;
      partial_level <= '0;
      variance_zero <= 1'b0;
    end else begin
      short_new     <= !threshold_zero && !variance_zero_c && (sum_zero_c || (level < threshold_limit));
      sum_out       <= sum_c;
      partial_level <= partial_next;
      variance_zero <= variance_zero_c;
    end
  end

endmodule
