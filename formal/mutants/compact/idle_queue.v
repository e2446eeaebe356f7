// =============================================================================
// idle_queue.v : a quiet scan leaves the queue empty
// =============================================================================

// The queue entries between head and issue are replays that have been
// issued and not yet delivered, and each of them waits in the delay line.
// Entries between issue and tail are discarded at STOP, and none is pushed
// after it. With these facts asserted beside the target, a quiet scan,
// whose delay line is empty, finds the queue empty. The pointer order, the
// empty delay line under a settle latency of 0 and the absence of a push
// decision after the scan are asserted as well, because induction without
// them stops on states that no run reaches.
module idle_queue_harness (
  input         clk,
  input         core_reset_n,
  input [266:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
  reg       flag_before    = 1'b0;

  wire        running;
  wire        quiet;
  wire        output_empty;
  wire [8:0]  level;
  wire [8:0]  tail;
  wire [8:0]  issue;
  wire [8:0]  head;
  wire [4:0]  line_count;
  wire [3:0]  read_pointer;
  wire [3:0]  write_pointer;
  wire [31:0] entry_kind;
  wire [15:0] pending;
  wire [15:0] is_new;
  wire        settle_zero;
  wire        decision_push;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
    flag_before    <= stimulus[213];
  end

  scan_engine u_unit (
    .clk                                       (clk),
    .core_reset_n                              (core_reset_q_n),
    .stimulus                                  (stimulus),
    .\u_engine.u_scan.running                  (running),
    .\u_engine.scan_quiet                      (quiet),
    .\u_engine.output_empty                    (output_empty),
    .\u_engine.queue_level                     (level),
    .\u_engine.u_queue.tail                    (tail),
    .\u_engine.u_queue.issue                   (issue),
    .\u_engine.u_queue.head                    (head),
    .\u_engine.u_scan.u_delay_line.count       (line_count),
    .\u_engine.u_scan.u_delay_line.read_ptr    (read_pointer),
    .\u_engine.u_scan.u_delay_line.write_ptr   (write_pointer),
    .\u_engine.u_scan.u_delay_line.entry_kind  (entry_kind),
    .\u_engine.u_scan.u_slot_table.pending     (pending),
    .\u_engine.u_scan.u_slot_table.is_new      (is_new),
    .\u_engine.u_scan.settle_zero              (settle_zero),
    .\u_engine.u_scan.decision_push            (decision_push)
  );

  // Replays waiting in the delay line. Entry 0 is the high end of the
  // flattened kind array.
  reg [4:0] line_replays;
  reg [3:0] offset;
  integer   index;

  always @* begin
    line_replays = 5'd0;
    for (index = 0; index < 16; index = index + 1) begin
      offset = index[3:0] - read_pointer;
      if ({1'b0, offset} < line_count && entry_kind[2*(15-index) +: 2] == 2'd2) begin
        line_replays = line_replays + 5'd1;
      end
    end
  end

  // Flag ports as in the invariant of survivor 27, and never in two
  // cycles in a row (flag_spacing.v)
  always @* begin
    assume ((stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf)
            && (stimulus[213] == 1'b0 || (pending[stimulus[200:197]]
            && (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]]))));
    assume (!(flag_before && stimulus[213]));
    if (age >= 4'd5) begin
      assert (line_count <= 5'd16 && write_pointer == read_pointer + line_count[3:0]);
      assert (issue - head == {4'd0, line_replays});
      assert (running || tail == issue);
      assert (issue - head <= tail - head && tail - head <= 9'd256);
      assert (!settle_zero || line_count == 5'd0);
      assert (running || !decision_push);
      assert (!(quiet && output_empty && level != 9'd0));
    end
  end

endmodule
