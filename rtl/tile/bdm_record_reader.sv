// ============================================================================
// bdm_record_reader.sv : record output in completion and beamlet order
// ============================================================================

module bdm_record_reader
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,

  input  logic                 complete_valid,
  input  logic [3:0]           complete_slot,
  input  logic [BEAMLETS-1:0]  complete_mask,

  output logic                 reader_request,
  output logic [7:0]           reader_address,
  input  logic                 reader_grant,
  input  logic [28:0]          window_data,

  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [31:0]          rec_data
);

  localparam int PIXEL_DEPTH  = 16;
  localparam int OUTPUT_DEPTH = 16;
  localparam int READ_LATENCY = 3;
  localparam int RECORD_BITS  = 30;

  // --------------------------------------------------------------------------
  // Completed pixels
  // --------------------------------------------------------------------------

  // Every window slot can hold a completed pixel that waits for the port.
  logic [PIXEL_DEPTH-1:0][3:0]          pixel_slot;
  logic [PIXEL_DEPTH-1:0][BEAMLETS-1:0] pixel_mask;
  logic [4:0]                           pixel_write;
  logic [4:0]                           pixel_read;
  logic                                 pixel_waiting;
  logic                                 pixel_load;

  logic [3:0]          current_slot;
  logic [BEAMLETS-1:0] current_mask;

  assign pixel_waiting = (pixel_write != pixel_read);
  assign pixel_load    = pixel_waiting && (current_mask == '0);

  for (genvar entry = 0; entry < PIXEL_DEPTH; entry++) begin : g_pixel
    logic                entry_write;
    logic                entry_clk;
    logic [3:0]          entry_slot;
    logic [BEAMLETS-1:0] entry_mask;

    assign entry_write = complete_valid && (pixel_write[3:0] == 4'(entry));

    // Open during reset, so that the entry clears without a reset edge
    bdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !reset_n),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_slot <= '0;
        entry_mask <= '0;
      end else begin
        entry_slot <= complete_slot;
        entry_mask <= complete_mask;
      end
    end

    assign pixel_slot[entry] = entry_slot;
    assign pixel_mask[entry] = entry_mask;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_write <= '0;
      pixel_read  <= '0;
    end else begin
      if (complete_valid) begin
        pixel_write <= pixel_write + 5'd1;
      end
      if (pixel_load) begin
        pixel_read <= pixel_read + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window reads
  // --------------------------------------------------------------------------

  logic [3:0] beamlet;
  logic [4:0] outstanding;
  logic       output_pop;

  always_comb begin
    beamlet = '0;
    for (int index = BEAMLETS - 1; index >= 0; index--) begin
      if (current_mask[index]) begin
        beamlet = 4'(index);
      end
    end
  end

  // A read is issued only when the output FIFO has room for its record, so
  // the divider pipeline never has to stop. The FIFO covers the whole read
  // and divide latency, so records can leave every cycle.
  assign reader_request = (current_mask != '0) && (outstanding != 5'(OUTPUT_DEPTH));
  assign reader_address = {current_slot, beamlet};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_slot <= '0;
      current_mask <= '0;
    end else if (pixel_load) begin
      current_slot <= pixel_slot[pixel_read[3:0]];
      current_mask <= pixel_mask[pixel_read[3:0]];
    end else if (reader_grant) begin
      current_mask[beamlet] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else if (reader_grant && !output_pop) begin
      outstanding <= outstanding + 5'd1;
    end else if (output_pop && !reader_grant) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  logic [READ_LATENCY:1]      read_valid;
  logic [READ_LATENCY:1][3:0] read_beamlet;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid   <= '0;
      read_beamlet <= '0;
    end else begin
      read_valid[1]   <= reader_grant;
      read_beamlet[1] <= beamlet;
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        read_valid[stage]   <= read_valid[stage-1];
        read_beamlet[stage] <= read_beamlet[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mean
  // --------------------------------------------------------------------------

  logic                  mean_valid;
  logic [MEAN_BITS-1:0]  mean;
  logic [COUNT_BITS-1:0] mean_count_m1;
  logic [1:0]            mean_kind;
  logic [3:0]            mean_beamlet;
  logic                  mean_short;

  bdm_mean_divider #(.SIDE_BITS(7)) u_divider (
    .clk          (clk),
    .reset_n      (reset_n),
    .in_valid     (read_valid[READ_LATENCY]),
    .in_sum       (window_data[18:0]),
    .in_count_m1  (window_data[25:19]),
    .in_side      ({window_data[28:27], read_beamlet[READ_LATENCY], window_data[26]}),
    .out_valid    (mean_valid),
    .out_mean     (mean),
    .out_count_m1 (mean_count_m1),
    .out_side     ({mean_kind, mean_beamlet, mean_short})
  );

  // --------------------------------------------------------------------------
  // Output FIFO and port register
  // --------------------------------------------------------------------------

  logic [OUTPUT_DEPTH-1:0][RECORD_BITS-1:0] output_entry;
  logic [4:0]                               output_write;
  logic [4:0]                               output_read;
  logic                                     output_waiting;
  logic [RECORD_BITS-1:0]                   output_head;

  assign output_waiting = (output_write != output_read);
  assign output_pop     = output_waiting && rec_ready;
  assign output_head    = output_entry[output_read[3:0]];

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_output
    logic                   entry_write;
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry_record;

    assign entry_write = mean_valid && (output_write[3:0] == 4'(entry));

    // Open during reset, so that the entry clears without a reset edge
    bdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !reset_n),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_record <= '0;
      end else begin
        entry_record <= {mean_kind, mean_beamlet, mean_short, mean_count_m1, mean};
      end
    end

    assign output_entry[entry] = entry_record;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_write <= '0;
      output_read  <= '0;
    end else begin
      if (mean_valid) begin
        output_write <= output_write + 5'd1;
      end
      if (output_pop) begin
        output_read <= output_read + 5'd1;
      end
    end
  end

  // rec_ready arrives through the port register, so a record leaves two
  // cycles after the merge gave room for it, and every cycle with rec_valid
  // transfers one record.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= output_pop;
      if (output_pop) begin
        rec_data <= {output_head[29:28], 2'b00, output_head[27:0]};
      end
    end
  end

endmodule
