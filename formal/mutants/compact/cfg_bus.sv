// =============================================================================
// cfg_bus.sv : register file and tile 3, release 3.0
// =============================================================================

// The top drives the register file and tile 3 from one core reset. The
// tile's other inputs are left free, and test_mode is held at 0, the
// functional mode. With test_mode at 1 every offset clock gate is open and
// both designs load the bus into every offset.
module cfg_bus (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [116:0] stimulus,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         acknowledge
);

  // Free inputs
  logic        axi_down;
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        idle;
  logic        scanning;
  logic        replaying;
  logic [8:0]  queue_level;
  logic        queue_drop;
  logic        smp_valid;
  logic        smp_first;
  logic [23:0] smp_data;
  logic        pcmd_valid;
  logic [2:0]  pcmd_kind;
  logic [3:0]  pcmd_slot;
  logic [3:0]  pcmd_src_slot;
  logic [15:0] pcmd_mask;
  logic        rec_ready;

  assign {axi_down, request, request_write, request_addr, request_wdata,
          request_wstrb, idle, scanning, replaying, queue_level, queue_drop, smp_valid,
          smp_first, smp_data, pcmd_valid, pcmd_kind, pcmd_slot, pcmd_src_slot,
          pcmd_mask, rec_ready} = stimulus;

  logic [3:0]  cfg_valid;
  logic [19:0] cfg_addr;
  logic [63:0] cfg_data;

  bdm_register_file u_register_file (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (1'b0),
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
    .dwell          (),
    .settle         (),
    .origin_x       (),
    .origin_y       (),
    .width_m1       (),
    .height_m1      (),
    .revisit_enable (),
    .revisit_budget (),
    .beamlet_enable (),
    .start          (),
    .stop           (),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  bdm_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask),
    .flag_valid    (),
    .flag_slot     (),
    .flag_short    (),
    .rec_valid     (),
    .rec_ready     (rec_ready),
    .rec_data      (),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr[19:15]),
    .cfg_data      (cfg_data[63:48]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      ()
  );

endmodule
