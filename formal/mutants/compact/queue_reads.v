// =============================================================================
// queue_reads.v : mask reads of the rescan queue hit written words
// =============================================================================

// The queue's mask macros are free, so the harness follows one address,
// chosen freely and then held, and records whether a push has written it
// and with which mask. Every read of that address must find it written,
// with a mask that has a bit set, and not in the cycle of a write to it.
// As the address is free, this holds for every read.
module queue_reads_harness (
  input         clk,
  input         core_reset_n,
  input [266:0] stimulus
);

  reg [3:0]  age            = 4'd0;
  reg        core_reset_q_n = 1'b0;
  reg [7:0]  address;
  reg        written        = 1'b0;
  reg [63:0] word;

  wire        push;
  wire [8:0]  tail;
  wire [63:0] push_mask;
  wire        read;
  wire [7:0]  read_address;
  wire [15:0] pending;
  wire [15:0] is_new;

  // The macro contents survive a core reset, so the record does too.
  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
    address <= address;
    if (push && tail[7:0] == address) begin
      written <= 1'b1;
      word    <= push_mask;
    end
  end

  scan_engine u_unit (
    .clk                                      (clk),
    .core_reset_n                             (core_reset_q_n),
    .stimulus                                 (stimulus),
    .\u_engine.u_queue.push                   (push),
    .\u_engine.u_queue.tail                   (tail),
    .\u_engine.u_queue.push_mask              (push_mask),
    .\u_engine.u_queue.mask_rd_en             (read),
    .\u_engine.u_queue.mask_rd_addr           (read_address),
    .\u_engine.u_scan.u_slot_table.pending    (pending),
    .\u_engine.u_scan.u_slot_table.is_new     (is_new)
  );

  // Flag ports as in the invariant of survivor 27
  always @* begin
    assume ((stimulus[216:213] == 4'h0 || stimulus[216:213] == 4'hf)
            && (stimulus[213] == 1'b0 || (pending[stimulus[200:197]]
            && (stimulus[196:133] == 64'd0 || is_new[stimulus[200:197]]))));
    if (age >= 4'd5 && read && read_address == address) begin
      assert (written && word != 64'd0 && !(push && tail[7:0] == address));
    end
  end

endmodule
