// ============================================================================
// bdm_top.sv : Starflower-BDM top level
// ============================================================================

module bdm_top (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [95:0] smp_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic [1:0]  pix_keep,

  output logic        defl_valid,
  output logic [1:0]  defl_kind,
  output logic [14:0] defl_x,
  output logic [14:0] defl_y,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  // Both resets are also sampled as data, by core_down, axi_down and the
  // tiles' port registers.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_reset_n;
  logic        axi_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_down;
  logic        axi_down;

  // Register crossing
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // Engine control
  logic [6:0]  dwell;
  logic [5:0]  settle;
  logic [14:0] origin_x;
  logic [14:0] origin_y;
  logic [14:0] width_m1;
  logic [14:0] height_m1;
  logic        revisit_enable;
  logic [7:0]  revisit_budget;
  logic        start;
  logic        stop;
  logic        idle;
  logic        scanning;
  logic        replaying;
  logic [8:0]  queue_level;
  logic        queue_drop;

  // Tile register bus
  logic [3:0]  cfg_valid;
  logic [19:0] cfg_addr;
  logic [63:0] cfg_data;

  // Sample path
  logic        west_valid;
  logic        west_first;
  logic [95:0] west_data;
  logic        centre_valid;
  logic        centre_first;
  logic [95:0] centre_data;
  logic        frame_tick;

  // Pixel commands and tile results
  logic        pcmd_valid;
  logic [2:0]  pcmd_kind;
  logic [3:0]  pcmd_slot;
  logic [3:0]  pcmd_src_slot;
  logic [63:0] pcmd_mask;
  logic [3:0]  flag_valid;
  logic [15:0] flag_slot;
  logic [63:0] flag_short;
  logic [3:0]  rec_valid;
  logic [3:0]  rec_ready;
  logic [127:0] rec_data;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  bdm_reset_control u_reset_control (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n),
    .core_down    (core_down),
    .axi_down     (axi_down)
  );

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  bdm_axi_slave u_axi_slave (
    .aclk           (aclk),
    .reset_n        (axi_reset_n),
    .core_down      (core_down),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
  );

  bdm_register_file u_register_file (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .axi_down       (axi_down),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .idle           (idle),
    .scanning       (scanning),
    .replaying      (replaying),
    .queue_level    (queue_level),
    .queue_drop     (queue_drop),
    .dwell          (dwell),
    .settle         (settle),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .revisit_enable (revisit_enable),
    .revisit_budget (revisit_budget),
    .start          (start),
    .stop           (stop),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // ----------------------------------------------------------------------------
  // Sample path
  // ----------------------------------------------------------------------------

  bdm_sample_stage u_samples_west (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .in_valid  (smp_valid),
    .in_first  (smp_first),
    .in_data   (smp_data),
    .out_valid (west_valid),
    .out_first (west_first),
    .out_data  (west_data)
  );

  bdm_sample_stage u_samples_centre (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .in_valid  (west_valid),
    .in_first  (west_first),
    .in_data   (west_data),
    .out_valid (centre_valid),
    .out_first (centre_first),
    .out_data  (centre_data)
  );

  assign frame_tick = centre_valid & centre_first;

  // ----------------------------------------------------------------------------
  // Pixel engine
  // ----------------------------------------------------------------------------

  bdm_pixel_engine u_engine (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .frame_tick     (frame_tick),
    .dwell          (dwell),
    .settle         (settle),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .revisit_enable (revisit_enable),
    .revisit_budget (revisit_budget),
    .start          (start),
    .stop           (stop),
    .idle           (idle),
    .scanning       (scanning),
    .replaying      (replaying),
    .queue_level    (queue_level),
    .queue_drop     (queue_drop),
    .pcmd_valid     (pcmd_valid),
    .pcmd_kind      (pcmd_kind),
    .pcmd_slot      (pcmd_slot),
    .pcmd_src_slot  (pcmd_src_slot),
    .pcmd_mask      (pcmd_mask),
    .flag_valid     (flag_valid),
    .flag_slot      (flag_slot),
    .flag_short     (flag_short),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .defl_valid     (defl_valid),
    .defl_kind      (defl_kind),
    .defl_x         (defl_x),
    .defl_y         (defl_y),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_keep       (pix_keep)
  );

  // ----------------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------------

  bdm_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (centre_valid),
    .smp_first     (centre_first),
    .smp_data      (centre_data[23:0]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[15:0]),
    .flag_valid    (flag_valid[0]),
    .flag_slot     (flag_slot[3:0]),
    .flag_short    (flag_short[15:0]),
    .rec_valid     (rec_valid[0]),
    .rec_ready     (rec_ready[0]),
    .rec_data      (rec_data[31:0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr[4:0]),
    .cfg_data      (cfg_data[15:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  bdm_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (centre_valid),
    .smp_first     (centre_first),
    .smp_data      (centre_data[47:24]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[31:16]),
    .flag_valid    (flag_valid[1]),
    .flag_slot     (flag_slot[7:4]),
    .flag_short    (flag_short[31:16]),
    .rec_valid     (rec_valid[1]),
    .rec_ready     (rec_ready[1]),
    .rec_data      (rec_data[63:32]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr[9:5]),
    .cfg_data      (cfg_data[31:16]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  bdm_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (centre_valid),
    .smp_first     (centre_first),
    .smp_data      (centre_data[71:48]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[47:32]),
    .flag_valid    (flag_valid[2]),
    .flag_slot     (flag_slot[11:8]),
    .flag_short    (flag_short[47:32]),
    .rec_valid     (rec_valid[2]),
    .rec_ready     (rec_ready[2]),
    .rec_data      (rec_data[95:64]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr[14:10]),
    .cfg_data      (cfg_data[47:32]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  bdm_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (centre_valid),
    .smp_first     (centre_first),
    .smp_data      (centre_data[95:72]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[63:48]),
    .flag_valid    (flag_valid[3]),
    .flag_slot     (flag_slot[15:12]),
    .flag_short    (flag_short[63:48]),
    .rec_valid     (rec_valid[3]),
    .rec_ready     (rec_ready[3]),
    .rec_data      (rec_data[127:96]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr[19:15]),
    .cfg_data      (cfg_data[63:48]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

endmodule
