// =============================================================================
// record_reader_rules.v : reader assumptions, credit bound, entry maps
// =============================================================================

  // The window grants only a request (reader_grant.sv), and slot ownership
  // leaves at most 15 completed pixels waiting when one completes.
  wire [4:0] pixels_waiting;
  wire [4:0] records_stored;
  wire [5:0] records_in_flight;

  assign pixels_waiting    = lp_pixel_write - lp_pixel_read;
  assign records_stored    = lp_output_write - lp_output_read;
  assign records_in_flight = lp_read_valid[0] + lp_read_valid[1] + lp_read_valid[2]
                             + lp_u_divider_stage_valid[0] + lp_u_divider_stage_valid[1]
                             + lp_u_divider_stage_valid[2] + lp_u_divider_stage_valid[3]
                             + lp_u_divider_stage_valid[4] + lp_u_divider_stage_valid[5]
                             + lp_u_divider_stage_valid[6] + lp_u_divider_stage_valid[7]
                             + lp_u_divider_stage_valid[8];

  always @* begin
    assume (!reader_grant_held || lp_reader_request);
    assume (!complete_valid_held || pixels_waiting < 5'd16);
  end

  // Credit count, the bound that keeps a written record off the head
  always @* begin
    assert (lp_outstanding <= 5'd16);
    assert ({1'b0, lp_outstanding} == {1'b0, records_stored} + records_in_flight);
  end

  // Pixel entries after each edge
  always @* begin
    if (clk) begin
      assert (compact_g_pixel_0__entry_word ==
              {lp_g_pixel_0__entry_slot, lp_g_pixel_0__entry_mask});
      assert (compact_g_pixel_1__entry_word ==
              {lp_g_pixel_1__entry_slot, lp_g_pixel_1__entry_mask});
      assert (compact_g_pixel_2__entry_word ==
              {lp_g_pixel_2__entry_slot, lp_g_pixel_2__entry_mask});
      assert (compact_g_pixel_3__entry_word ==
              {lp_g_pixel_3__entry_slot, lp_g_pixel_3__entry_mask});
      assert (compact_g_pixel_4__entry_word ==
              {lp_g_pixel_4__entry_slot, lp_g_pixel_4__entry_mask});
      assert (compact_g_pixel_5__entry_word ==
              {lp_g_pixel_5__entry_slot, lp_g_pixel_5__entry_mask});
      assert (compact_g_pixel_6__entry_word ==
              {lp_g_pixel_6__entry_slot, lp_g_pixel_6__entry_mask});
      assert (compact_g_pixel_7__entry_word ==
              {lp_g_pixel_7__entry_slot, lp_g_pixel_7__entry_mask});
      assert (compact_g_pixel_8__entry_word ==
              {lp_g_pixel_8__entry_slot, lp_g_pixel_8__entry_mask});
      assert (compact_g_pixel_9__entry_word ==
              {lp_g_pixel_9__entry_slot, lp_g_pixel_9__entry_mask});
      assert (compact_g_pixel_10__entry_word ==
              {lp_g_pixel_10__entry_slot, lp_g_pixel_10__entry_mask});
      assert (compact_g_pixel_11__entry_word ==
              {lp_g_pixel_11__entry_slot, lp_g_pixel_11__entry_mask});
      assert (compact_g_pixel_12__entry_word ==
              {lp_g_pixel_12__entry_slot, lp_g_pixel_12__entry_mask});
      assert (compact_g_pixel_13__entry_word ==
              {lp_g_pixel_13__entry_slot, lp_g_pixel_13__entry_mask});
      assert (compact_g_pixel_14__entry_word ==
              {lp_g_pixel_14__entry_slot, lp_g_pixel_14__entry_mask});
      assert (compact_g_pixel_15__entry_word ==
              {lp_g_pixel_15__entry_slot, lp_g_pixel_15__entry_mask});
    end
  end

