// =============================================================================
// window_reads.v : window words are used only after a read
// =============================================================================

// The finish unit takes the window word for a merged entry in its merge
// stage, and the record reader at the end of its read pipeline. Either use
// must find the word of a read that the arbiter made two cycles before,
// since the mutant reads in every cycle and so leaves another word in the
// macro's output register after a cycle without a request. The merge use
// is taken without its valid bit, because the merge registers load in
// every cycle.
module window_reads_harness (
  input        clk,
  input        core_reset_n,
  input [76:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;
  reg [2:1] read_history   = 2'b00;

  wire       read_enable;
  wire [2:0] stage_merged;
  wire [2:0] read_valid;
  wire       merge_use;
  wire       reader_use;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
    read_history   <= {read_history[1], read_enable};
  end

  tile_window u_unit (
    .clk                            (clk),
    .core_reset_n                   (core_reset_q_n),
    .stimulus                       (stimulus),
    .\u_tile2.u_window.read_enable  (read_enable),
    .\u_tile2.u_finish.stage_merged (stage_merged),
    .\u_tile2.u_reader.read_valid   (read_valid)
  );

  // Stage 3 of the finish unit and of the reader
  assign merge_use  = stage_merged[2];
  assign reader_use = read_valid[2];

  always @* begin
    if (age >= 4'd5 && (merge_use || reader_use)) begin
      assert (read_history[2]);
    end
  end

endmodule
