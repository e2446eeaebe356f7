// =============================================================================
// miter_clock.sv : clock, reset and input timing of the miters
// =============================================================================

// One solver step is half a clock cycle. clk is low in step 0 and rises in
// every odd step, so the even steps are the sample points before the edges.
// The reset is held low until RESET_EDGES rising edges have passed and is
// free after that. It changes only in the falling steps, because the tile
// registers it once: the edge at which the register moves still sees the
// old level, and the model would otherwise let that edge load data.
module miter_clock #(
  parameter RESET_EDGES = 2
) (
  input      reset_request_n,
  output reg clk,
  output     reset_n
);

  reg [1:0] edges;
  reg       reset_last_n;

  initial begin
    clk   = 1'b0;
    edges = 2'd0;
  end

  always @($global_clock) begin
    clk <= !clk;
    if (clk && edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign reset_n = clk ? reset_last_n : (reset_request_n && edges >= RESET_EDGES);

  always @($global_clock) begin
    reset_last_n <= reset_n;
  end

endmodule

// A free input that takes a new value in each rising step and holds it
// through the low phase, as a signal launched by a register of the tile
module cycle_input #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] fresh,
  output [WIDTH-1:0] value
);

  reg [WIDTH-1:0] last;

  assign value = clk ? fresh : last;

  always @($global_clock) begin
    last <= value;
  end

endmodule
