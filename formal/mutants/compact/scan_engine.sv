// =============================================================================
// scan_engine.sv : register file and pixel engine, release 3.0
// =============================================================================

// The register file and the pixel engine are joined as in the top, with
// test_mode at 0. The tiles' flag and record ports, the frame tick and the
// register requests are free, which covers every sequence the tiles, the
// sample stages and the AXI slave can give.
module scan_engine (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [266:0] stimulus,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         pcmd_valid,
  output logic [2:0]   pcmd_kind,
  output logic [3:0]   pcmd_slot,
  output logic [3:0]   pcmd_src_slot,
  output logic [63:0]  pcmd_mask,
  output logic [3:0]   rec_ready,
  output logic         defl_valid,
  output logic [1:0]   defl_kind,
  output logic [14:0]  defl_x,
  output logic [14:0]  defl_y,
  output logic         pix_valid,
  output logic [63:0]  pix_data,
  output logic [1:0]   pix_keep
);

  // Free inputs
  logic         axi_down;
  logic         request;
  logic         request_write;
  logic [9:0]   request_addr;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         frame_tick;
  logic [3:0]   flag_valid;
  logic [15:0]  flag_slot;
  logic [63:0]  flag_short;
  logic [3:0]   rec_valid;
  logic [127:0] rec_data;
  logic         pix_ready;

  assign {axi_down, request, request_write, request_addr, request_wdata, request_wstrb,
          frame_tick, flag_valid, flag_slot, flag_short, rec_valid, rec_data,
          pix_ready} = stimulus;

  // Registers
  logic        idle;
  logic        scanning;
  logic        replaying;
  logic [8:0]  queue_level;
  logic        queue_drop;
  logic [6:0]  dwell;
  logic [5:0]  settle;
  logic [14:0] origin_x;
  logic [14:0] origin_y;
  logic [14:0] width_m1;
  logic [14:0] height_m1;
  logic        revisit_enable;
  logic [7:0]  revisit_budget;
  logic [63:0] beamlet_enable;
  logic        start;
  logic        stop;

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
    .dwell          (dwell),
    .settle         (settle),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .revisit_enable (revisit_enable),
    .revisit_budget (revisit_budget),
    .beamlet_enable (beamlet_enable),
    .start          (start),
    .stop           (stop),
    .cfg_valid      (),
    .cfg_addr       (),
    .cfg_data       ()
  );

  // Pixel engine
  bdm_pixel_engine u_engine (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (1'b0),
    .frame_tick     (frame_tick),
    .dwell          (dwell),
    .settle         (settle),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .revisit_enable (revisit_enable),
    .revisit_budget (revisit_budget),
    .beamlet_enable (beamlet_enable),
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

endmodule
