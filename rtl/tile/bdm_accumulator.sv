// ============================================================================
// bdm_accumulator.sv : beamlet sums, squares and held samples
// ============================================================================

module bdm_accumulator
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,

  input  logic [11:0]             interpolated,
  input  logic [11:0]             newer_sample,

  input  logic [2:0]              held_slot,
  input  logic [2:0]              fetch_slot,
  input  logic                    fetch_restart,
  input  logic                    update_valid,
  input  logic [2:0]              update_slot,

  output logic [11:0]             held_sample,
  output logic [SUM_BITS-1:0]     sum_result,
  output logic [SQUARE_BITS-1:0]  square_result
);

  localparam int SLOTS = BEAMLETS / 2;

  logic [SLOTS-1:0][11:0]            held;
  logic [SLOTS-1:0][SUM_BITS-1:0]    sum;
  logic [SLOTS-1:0][SQUARE_BITS-1:0] square_sum;

  assign held_sample = held[held_slot];

  // --------------------------------------------------------------------------
  // Square, partial products
  // --------------------------------------------------------------------------

  logic [5:0]  value_high;
  logic [5:0]  value_low;
  logic [11:0] product_high;
  logic [11:0] product_cross;
  logic [11:0] product_low;
  logic [11:0] value_wait;
  logic [11:0] newer_wait;

  assign value_high = interpolated[11:6];
  assign value_low  = interpolated[5:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_high  <= '0;
      product_cross <= '0;
      product_low   <= '0;
      value_wait    <= '0;
      newer_wait    <= '0;
    end else begin
      product_high  <= value_high * value_high;
      product_cross <= value_high * value_low;
      product_low   <= value_low * value_low;
      value_wait    <= interpolated;
      newer_wait    <= newer_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Square sum and fetch of the beamlet's totals
  // --------------------------------------------------------------------------

  logic [23:0]            square;
  logic [11:0]            value_add;
  logic [11:0]            newer_add;
  logic [SUM_BITS-1:0]    sum_fetched;
  logic [SQUARE_BITS-1:0] square_fetched;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square         <= '0;
      value_add      <= '0;
      newer_add      <= '0;
      sum_fetched    <= '0;
      square_fetched <= '0;
    end else begin
      square         <= {product_high, 12'd0} + {5'd0, product_cross, 7'd0} + {12'd0, product_low};
      value_add      <= value_wait;
      newer_add      <= newer_wait;
      // The first frame of a pixel, and every read outside one, starts from zero.
      sum_fetched    <= fetch_restart ? '0 : sum[fetch_slot];
      square_fetched <= fetch_restart ? '0 : square_sum[fetch_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0]    sum_next;
  logic [SQUARE_BITS-1:0] square_next;

  assign sum_next    = sum_fetched + SUM_BITS'(value_add);
  assign square_next = square_fetched + SQUARE_BITS'(square);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_result    <= '0;
      square_result <= '0;
    end else begin
      sum_result    <= sum_next;
      square_result <= square_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beamlet registers, one clock gate per beamlet
  // --------------------------------------------------------------------------

  // Every read of a beamlet loads all three registers, also outside a pixel,
  // so the held sample is always the previous frame's read. The totals of an
  // idle beamlet are never used, because the first frame of a pixel restarts
  // them.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_beamlet
    logic                   beamlet_update;
    logic                   beamlet_clk;
    logic [11:0]            held_register;
    logic [SUM_BITS-1:0]    sum_register;
    logic [SQUARE_BITS-1:0] square_register;

    assign beamlet_update = update_valid && (update_slot == 3'(slot));

    // The gate stays open during reset, so that the register is cleared by
    // the clock edges in reset as well as by the reset's falling edge.
    bdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beamlet_update || !reset_n),
      .test_enable (test_mode),
      .gclk        (beamlet_clk)
    );

    always_ff @(posedge beamlet_clk or negedge reset_n) begin
      if (!reset_n) begin
        held_register   <= '0;
        sum_register    <= '0;
        square_register <= '0;
      end else begin
        held_register   <= newer_add;
        sum_register    <= sum_next;
        square_register <= square_next;
      end
    end

    assign held[slot]       = held_register;
    assign sum[slot]        = sum_register;
    assign square_sum[slot] = square_register;
  end

endmodule
