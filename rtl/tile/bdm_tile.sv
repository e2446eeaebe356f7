// ============================================================================
// bdm_tile.sv : sixteen-beamlet de-skew, accumulate and test partition
// ============================================================================

module bdm_tile
  import bdm_pkg::*;
#(
  parameter int BEAMLETS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [23:0] smp_data,

  input  logic        pcmd_valid,
  input  logic [2:0]  pcmd_kind,
  input  logic [3:0]  pcmd_slot,
  input  logic [3:0]  pcmd_src_slot,
  input  logic [15:0] pcmd_mask,

  output logic        flag_valid,
  output logic [3:0]  flag_slot,
  output logic [15:0] flag_short,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  // No tile register uses cfg_data bits 15:12, and the scan inputs are
  // connected when the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int SLOTS = BEAMLETS / 2;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The core reset arrives synchronous to clk and is registered once here.
  // In test mode the port level is used directly, so a scan shift through
  // this register never resets the tile.
  logic reset_port;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_port;

  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic                smp_valid_port;
  logic                smp_first_port;
  logic [23:0]         smp_data_port;
  logic                pcmd_valid_port;
  logic [2:0]          pcmd_kind_port;
  logic [3:0]          pcmd_slot_port;
  logic [3:0]          pcmd_src_slot_port;
  logic [BEAMLETS-1:0] pcmd_mask_port;
  logic                cfg_valid_port;
  logic [4:0]          cfg_addr_port;
  logic [11:0]         cfg_data_port;
  logic                rec_ready_port;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_valid_port     <= 1'b0;
      smp_first_port     <= 1'b0;
      smp_data_port      <= '0;
      pcmd_valid_port    <= 1'b0;
      pcmd_kind_port     <= '0;
      pcmd_slot_port     <= '0;
      pcmd_src_slot_port <= '0;
      pcmd_mask_port     <= '0;
      cfg_valid_port     <= 1'b0;
      cfg_addr_port      <= '0;
      cfg_data_port      <= '0;
      rec_ready_port     <= 1'b0;
    end else begin
      smp_valid_port     <= smp_valid;
      smp_first_port     <= smp_first;
      smp_data_port      <= smp_data;
      pcmd_valid_port    <= pcmd_valid;
      pcmd_kind_port     <= pcmd_kind;
      pcmd_slot_port     <= pcmd_slot;
      pcmd_src_slot_port <= pcmd_src_slot;
      pcmd_mask_port     <= pcmd_mask[BEAMLETS-1:0];
      cfg_valid_port     <= cfg_valid;
      cfg_addr_port      <= cfg_addr;
      cfg_data_port      <= cfg_data[11:0];
      rec_ready_port     <= rec_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------

  logic [BEAMLETS-1:0][7:0] offset;
  logic [6:0]               dwell;
  logic [8:0]               dwell_log;
  logic                     threshold_zero;
  logic signed [12:0]       threshold_limit;

  bdm_tile_registers #(.BEAMLETS(BEAMLETS)) u_registers (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .cfg_valid       (cfg_valid_port),
    .cfg_addr        (cfg_addr_port),
    .cfg_data        (cfg_data_port),
    .offset          (offset),
    .dwell           (dwell),
    .dwell_log       (dwell_log),
    .threshold_zero  (threshold_zero),
    .threshold_limit (threshold_limit)
  );

  // --------------------------------------------------------------------------
  // Pixel control
  // --------------------------------------------------------------------------

  logic [2:0]                write_slot;
  logic [4:0]                write_frame;
  logic [4:0]                write_depth;
  logic                      read_request;
  logic [2:0]                held_slot;
  logic [2:0]                fetch_slot;
  logic                      fetch_restart;
  logic                      update_valid;
  logic [2:0]                update_slot;
  logic [1:0]                lane_short;
  logic                      result_valid;
  logic [2:0]                result_slot;
  logic                      result_parity;
  logic [1:0][1:0]           pixel_kind;
  logic [1:0][3:0]           pixel_slot;
  logic [1:0][3:0]           pixel_src_slot;
  logic [1:0][BEAMLETS-1:0]  pixel_mask;
  logic [BEAMLETS-1:0]       flag_short_bits;

  bdm_pixel_control #(.BEAMLETS(BEAMLETS)) u_pixel_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .smp_valid      (smp_valid_port),
    .smp_first      (smp_first_port),
    .pcmd_valid     (pcmd_valid_port),
    .pcmd_kind      (pcmd_kind_port),
    .pcmd_slot      (pcmd_slot_port),
    .pcmd_src_slot  (pcmd_src_slot_port),
    .pcmd_mask      (pcmd_mask_port),
    .dwell          (dwell),
    .write_slot     (write_slot),
    .write_frame    (write_frame),
    .write_depth    (write_depth),
    .read_request   (read_request),
    .held_slot      (held_slot),
    .fetch_slot     (fetch_slot),
    .fetch_restart  (fetch_restart),
    .update_valid   (update_valid),
    .update_slot    (update_slot),
    .lane_short     (lane_short),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_parity  (result_parity),
    .pixel_kind     (pixel_kind),
    .pixel_slot     (pixel_slot),
    .pixel_src_slot (pixel_src_slot),
    .pixel_mask     (pixel_mask),
    .flag_valid     (flag_valid),
    .flag_slot      (flag_slot),
    .flag_short     (flag_short_bits)
  );

  assign flag_short = 16'(flag_short_bits);

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [1:0][SUM_BITS-1:0] lane_sum;
  logic [1:0][12:0]         lane_partial;
  logic [1:0]               lane_variance_zero;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0]            held_sample;
    logic [11:0]            interpolated;
    logic [11:0]            newer_sample;
    logic [SUM_BITS-1:0]    sum;
    logic [SQUARE_BITS-1:0] square_sum;
    logic signed [12:0]     partial_level;

    bdm_deskew_lane #(.BEAMLETS(BEAMLETS)) u_deskew (
      .clk          (clk),
      .reset_n      (reset_n),
      .sample_valid (smp_valid_port),
      .sample       (smp_data_port[12*lane +: 12]),
      .write_slot   (write_slot),
      .write_frame  (write_frame),
      .write_depth  (write_depth),
      .read_request (read_request),
      .offset       (offset[SLOTS*lane +: SLOTS]),
      .held_sample  (held_sample),
      .interpolated (interpolated),
      .newer_sample (newer_sample)
    );

    bdm_accumulator #(.BEAMLETS(BEAMLETS)) u_accumulator (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .interpolated   (interpolated),
      .newer_sample   (newer_sample),
      .held_slot      (held_slot),
      .fetch_slot     (fetch_slot),
      .fetch_restart  (fetch_restart),
      .update_valid   (update_valid),
      .update_slot    (update_slot),
      .held_sample    (held_sample),
      .sum_result     (sum),
      .square_result  (square_sum)
    );

    bdm_snr_lane u_snr (
      .clk             (clk),
      .reset_n         (reset_n),
      .sum             (sum),
      .square_sum      (square_sum),
      .dwell           (dwell),
      .dwell_log       (dwell_log),
      .threshold_zero  (threshold_zero),
      .threshold_limit (threshold_limit),
      .short_new       (lane_short[lane]),
      .sum_out         (lane_sum[lane]),
      .partial_level   (partial_level),
      .variance_zero   (lane_variance_zero[lane])
    );

    assign lane_partial[lane] = partial_level;
  end

  // --------------------------------------------------------------------------
  // Finish and window
  // --------------------------------------------------------------------------

  logic                merge_request;
  logic [7:0]          merge_address;
  // Window words carry zero in bits 31:29.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         window_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                write_enable;
  logic [7:0]          write_address;
  logic [31:0]         write_data;
  logic                complete_valid;
  logic [3:0]          complete_slot;
  logic [BEAMLETS-1:0] complete_mask;
  logic                reader_request;
  logic [7:0]          reader_address;
  logic                reader_grant;

  bdm_finish #(.BEAMLETS(BEAMLETS)) u_finish (
    .clk                  (clk),
    .reset_n              (reset_n),
    .test_mode            (test_mode),
    .dwell                (dwell),
    .threshold_zero       (threshold_zero),
    .threshold_limit      (threshold_limit),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_parity        (result_parity),
    .result_sum           (lane_sum),
    .result_partial       (lane_partial),
    .result_variance_zero (lane_variance_zero),
    .pixel_kind           (pixel_kind),
    .pixel_slot           (pixel_slot),
    .pixel_src_slot       (pixel_src_slot),
    .pixel_mask           (pixel_mask),
    .merge_request        (merge_request),
    .merge_address        (merge_address),
    .window_data          (window_data[25:0]),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .complete_valid       (complete_valid),
    .complete_slot        (complete_slot),
    .complete_mask        (complete_mask)
  );

  bdm_window u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .merge_request  (merge_request),
    .merge_address  (merge_address),
    .reader_request (reader_request),
    .reader_address (reader_address),
    .reader_grant   (reader_grant),
    .read_data      (window_data)
  );

  // --------------------------------------------------------------------------
  // Record output
  // --------------------------------------------------------------------------

  bdm_record_reader #(.BEAMLETS(BEAMLETS)) u_reader (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .complete_mask  (complete_mask),
    .reader_request (reader_request),
    .reader_address (reader_address),
    .reader_grant   (reader_grant),
    .window_data    (window_data[28:0]),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready_port),
    .rec_data       (rec_data)
  );

endmodule
