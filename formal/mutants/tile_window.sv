// =============================================================================
// tile_window.sv : one tile with free inputs
// =============================================================================

// Every input of the tile is free, with test_mode at 0. The window's users
// need no constraint from the top, so the tile is compared alone.
module tile_window (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [76:0] stimulus,
  output logic        flag_valid,
  output logic [3:0]  flag_slot,
  output logic [15:0] flag_short,
  output logic        rec_valid,
  output logic [31:0] rec_data
);

  // Free inputs
  logic        smp_valid;
  logic        smp_first;
  logic [23:0] smp_data;
  logic        pcmd_valid;
  logic [2:0]  pcmd_kind;
  logic [3:0]  pcmd_slot;
  logic [3:0]  pcmd_src_slot;
  logic [15:0] pcmd_mask;
  logic        rec_ready;
  logic        cfg_valid;
  logic [4:0]  cfg_addr;
  logic [15:0] cfg_data;

  assign {smp_valid, smp_first, smp_data, pcmd_valid, pcmd_kind, pcmd_slot, pcmd_src_slot,
          pcmd_mask, rec_ready, cfg_valid, cfg_addr, cfg_data} = stimulus;

  bdm_tile u_tile2 (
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
    .flag_valid    (flag_valid),
    .flag_slot     (flag_slot),
    .flag_short    (flag_short),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      ()
  );

endmodule
