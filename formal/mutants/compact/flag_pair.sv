// =============================================================================
// flag_pair.sv : flag ports into the reduction and its mutant
// =============================================================================

// As flag_reduction.sv, with the mutated reduction beside the design's on
// the same flags. The register file and the tiles are the same logic with
// the same inputs in the design and the mutant, so one copy feeds both.
// The scan generator reads the rescan mask and request only in a cycle
// with reduction_valid, so they are compared only then.
module flag_pair (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [259:0] stimulus,
  output logic         reduction_valid,
  output logic [3:0]   reduction_slot,
  output logic [63:0]  reduction_mask_read,
  output logic         reduction_request_read,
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
  logic        smp_valid;
  logic        smp_first;
  logic [95:0] smp_data;
  logic        pcmd_valid;
  logic [2:0]  pcmd_kind;
  logic [3:0]  pcmd_slot;
  logic [3:0]  pcmd_src_slot;
  logic [63:0] pcmd_mask;
  logic [3:0]  rec_ready;
  logic [31:0] flag_short_free;

  assign {axi_down, request, request_write, request_addr, request_wdata, request_wstrb,
          idle, smp_valid, smp_first, smp_data, pcmd_valid, pcmd_kind, pcmd_slot,
          pcmd_src_slot, pcmd_mask, rec_ready, flag_short_free} = stimulus;

  // Register bus
  logic [3:0]  cfg_valid;
  logic [19:0] cfg_addr;
  logic [63:0] cfg_data;
  logic [63:0] beamlet_enable;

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
    .response_error (),
    .response_data  (),
    .idle           (idle),
    .scanning       (1'b0),
    .replaying      (1'b0),
    .queue_level    (9'd0),
    .queue_drop     (1'b0),
    .dwell          (),
    .settle         (),
    .origin_x       (),
    .origin_y       (),
    .width_m1       (),
    .height_m1      (),
    .revisit_enable (),
    .revisit_budget (),
    .beamlet_enable (beamlet_enable),
    .start          (),
    .stop           (),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // Tiles
  logic [3:0]  flag_valid;
  logic [15:0] flag_slot;
  logic [63:0] flag_short;

  // Tiles 1 and 2 are given tile 0's flag strobe and slot. Each of them
  // differs from tile 3 only in its register bus index, so the lockstep that
  // this unit shows for tiles 0 and 3 holds for them in the same way. Their
  // short bits stay free.
  assign flag_valid[2:1]    = {2{flag_valid[0]}};
  assign flag_slot[11:4]    = {2{flag_slot[3:0]}};
  assign flag_short[47:16]  = flag_short_free;

  bdm_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data[24*0 +: 24]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[16*0 +: 16]),
    .flag_valid    (flag_valid[0]),
    .flag_slot     (flag_slot[4*0 +: 4]),
    .flag_short    (flag_short[16*0 +: 16]),
    .rec_valid     (),
    .rec_ready     (rec_ready[0]),
    .rec_data      (),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr[5*0 +: 5]),
    .cfg_data      (cfg_data[16*0 +: 16]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  bdm_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data[24*3 +: 24]),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask[16*3 +: 16]),
    .flag_valid    (flag_valid[3]),
    .flag_slot     (flag_slot[4*3 +: 4]),
    .flag_short    (flag_short[16*3 +: 16]),
    .rec_valid     (),
    .rec_ready     (rec_ready[3]),
    .rec_data      (),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr[5*3 +: 5]),
    .cfg_data      (cfg_data[16*3 +: 16]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      ()
  );

  // Reduction and its mutant
  logic [63:0] rescan_mask;
  logic        reduction_request;
  logic        mutant_valid;
  logic [3:0]  mutant_slot;
  logic [63:0] mutant_mask;
  logic        mutant_request;
  logic        mismatch;

  bdm_reduction u_reduction (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .flag_valid        (flag_valid),
    .flag_slot         (flag_slot),
    .flag_short        (flag_short),
    .beamlet_enable    (beamlet_enable),
    .reduction_valid   (reduction_valid),
    .reduction_slot    (reduction_slot),
    .rescan_mask       (rescan_mask),
    .reduction_request (reduction_request)
  );

  bdm_reduction_mutant u_mutant (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .flag_valid        (flag_valid),
    .flag_slot         (flag_slot),
    .flag_short        (flag_short),
    .beamlet_enable    (beamlet_enable),
    .reduction_valid   (mutant_valid),
    .reduction_slot    (mutant_slot),
    .rescan_mask       (mutant_mask),
    .reduction_request (mutant_request)
  );

  assign reduction_mask_read    = reduction_valid ? rescan_mask : 64'd0;
  assign reduction_request_read = reduction_valid && reduction_request;

  assign mismatch = mutant_valid != reduction_valid || mutant_slot != reduction_slot
                 || (reduction_valid && (mutant_mask != rescan_mask
                                         || mutant_request != reduction_request));

endmodule
