// ============================================================================
// bdm_delay_line.sv : settle latency delay line of pixel commands
// ============================================================================

module bdm_delay_line #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        frame_tick,
  input  logic [5:0]  settle,

  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [14:0] push_x,
  input  logic        pop,
  input  logic        flush,

  output logic        empty,
  output logic        head_due,
  output logic [1:0]  head_kind,
  output logic [14:0] head_x
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [5:0]          frame_count;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   count;
  logic [5:0]          entry_due  [DEPTH];
  logic [1:0]          entry_kind [DEPTH];
  logic [14:0]         entry_x    [DEPTH];

  assign empty     = count == '0;
  assign head_due  = frame_tick && !empty && entry_due[read_ptr] == frame_count;
  assign head_kind = entry_kind[read_ptr];
  assign head_x    = entry_x[read_ptr];

  // Frame count, modulo 64
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= 6'd0;
    end else if (frame_tick) begin
      frame_count <= frame_count + 6'd1;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else if (flush) begin
      read_ptr <= write_ptr;
      count    <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};
    end
  end

  // Entries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_due[i]  <= 6'd0;
        entry_kind[i] <= 2'd0;
        entry_x[i]    <= 15'd0;
      end
    end else if (push && !flush) begin
      entry_due[write_ptr]  <= frame_count + settle;
      entry_kind[write_ptr] <= push_kind;
      entry_x[write_ptr]    <= push_x;
    end
  end

endmodule
