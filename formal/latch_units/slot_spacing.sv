// =============================================================================
// slot_spacing.sv : tag slots of the accumulator reads and writes
// =============================================================================

// The read tags shift every cycle and the slot count steps only with a
// taken sample, so a beamlet written under tag FETCH+1 is never the one
// read under tags 1 and FETCH in the same cycle.
module slot_spacing (
  input        clk,
  input        reset_request_n,
  input        smp_valid,
  input        smp_first,
  input        pcmd_valid,
  input [2:0]  pcmd_kind,
  input [3:0]  pcmd_slot,
  input [3:0]  pcmd_src_slot,
  input [15:0] pcmd_mask,
  input [6:0]  dwell,
  input [1:0]  lane_short
);

  reg [1:0] edges   = 2'd0;
  reg       reset_n = 1'b0;

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    reset_n <= reset_request_n && edges >= 2'd2;
  end

  wire [2:0] held_slot;
  wire [2:0] fetch_slot;
  wire       update_valid;
  wire [2:0] update_slot;

  bdm_pixel_control u_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask),
    .dwell         (dwell),
    .lane_short    (lane_short),
    .held_slot     (held_slot),
    .fetch_slot    (fetch_slot),
    .update_valid  (update_valid),
    .update_slot   (update_slot)
  );

  always @* begin
    if (update_valid) begin
      assert (held_slot != update_slot);
      assert (fetch_slot != update_slot);
    end
  end

endmodule
