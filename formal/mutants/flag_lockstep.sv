// =============================================================================
// flag_lockstep.sv : flag strobes of the four tiles
// =============================================================================

// The register file and all four tiles share the core reset, the sample
// and command ports, as in the top. Each tile has its own sample data,
// record ready and register bus. test_mode is held at 0.
module flag_lockstep (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [239:0] stimulus,
  output logic [3:0]   flag_valid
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
  logic [95:0] smp_data;
  logic        pcmd_valid;
  logic [2:0]  pcmd_kind;
  logic [3:0]  pcmd_slot;
  logic [3:0]  pcmd_src_slot;
  logic [63:0] pcmd_mask;
  logic [3:0]  rec_ready;

  assign {axi_down, request, request_write, request_addr, request_wdata, request_wstrb,
          idle, scanning, replaying, queue_level, queue_drop, smp_valid, smp_first,
          smp_data, pcmd_valid, pcmd_kind, pcmd_slot, pcmd_src_slot, pcmd_mask,
          rec_ready} = stimulus;

  // Register bus
  logic [3:0]  cfg_valid;
  logic [19:0] cfg_addr;
  logic [63:0] cfg_data;

  bdm_register_file u_register_file (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .axi_down       (axi_down),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .acknowledge    (),
    .response_error (),
    .response_data  (),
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
    .start          (),
    .stop           (),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // Tiles
  for (genvar t = 0; t < 4; t++) begin : g_tile
    bdm_tile u_tile (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .smp_valid     (smp_valid),
      .smp_first     (smp_first),
      .smp_data      (smp_data[24*t +: 24]),
      .pcmd_valid    (pcmd_valid),
      .pcmd_kind     (pcmd_kind),
      .pcmd_slot     (pcmd_slot),
      .pcmd_src_slot (pcmd_src_slot),
      .pcmd_mask     (pcmd_mask[16*t +: 16]),
      .flag_valid    (flag_valid[t]),
      .flag_slot     (),
      .flag_short    (),
      .rec_valid     (),
      .rec_ready     (rec_ready[t]),
      .rec_data      (),
      .cfg_valid     (cfg_valid[t]),
      .cfg_addr      (cfg_addr[5*t +: 5]),
      .cfg_data      (cfg_data[16*t +: 16]),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (2'b00),
      .scan_out      ()
    );
  end

endmodule
