// =============================================================================
// accumulator_rules.v : slot assumption and beamlet word maps
// =============================================================================

  // The tile drives these slots from one tag pipeline (slot_spacing.sv).
  always @* begin
    assume (!update_valid_held || (held_slot_held != update_slot_held &&
                                   fetch_slot_held != update_slot_held));
  end

  // Beamlet words after each edge
  always @* begin
    if (clk) begin
      assert (compact_g_beamlet_0__beamlet_word ==
              {lp_g_beamlet_0__held_register, lp_g_beamlet_0__sum_register, lp_g_beamlet_0__square_register});
      assert (compact_g_beamlet_1__beamlet_word ==
              {lp_g_beamlet_1__held_register, lp_g_beamlet_1__sum_register, lp_g_beamlet_1__square_register});
      assert (compact_g_beamlet_2__beamlet_word ==
              {lp_g_beamlet_2__held_register, lp_g_beamlet_2__sum_register, lp_g_beamlet_2__square_register});
      assert (compact_g_beamlet_3__beamlet_word ==
              {lp_g_beamlet_3__held_register, lp_g_beamlet_3__sum_register, lp_g_beamlet_3__square_register});
      assert (compact_g_beamlet_4__beamlet_word ==
              {lp_g_beamlet_4__held_register, lp_g_beamlet_4__sum_register, lp_g_beamlet_4__square_register});
      assert (compact_g_beamlet_5__beamlet_word ==
              {lp_g_beamlet_5__held_register, lp_g_beamlet_5__sum_register, lp_g_beamlet_5__square_register});
      assert (compact_g_beamlet_6__beamlet_word ==
              {lp_g_beamlet_6__held_register, lp_g_beamlet_6__sum_register, lp_g_beamlet_6__square_register});
      assert (compact_g_beamlet_7__beamlet_word ==
              {lp_g_beamlet_7__held_register, lp_g_beamlet_7__sum_register, lp_g_beamlet_7__square_register});
    end
  end

