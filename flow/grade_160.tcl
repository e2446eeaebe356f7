# ============================================================================
# grade_160.tcl : settings of the 160 MHz speed grade
# ============================================================================

set grade_settings [dict create]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAMs are clocked ahead of the registers that capture their read
# data, because clock to output alone takes 5.52 to 5.85 ns of the 6.25 ns
# period at the slow corner with the derate.
dict set grade_settings sram_clock_advance 0.70
dict set grade_settings sram_feed_reach    600.0

# Every macro's clock pin must lead the mean of its capture registers by
# this much in the routed layout, with extracted wires.
dict set grade_settings sram_clock_lead_window {0.25 0.85}

# The top balances its registers with the tile's longest clock path, since
# the tile's shortest now ends at a leading SRAM clock pin.
dict set grade_settings tile_insertion_paths {max}


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Spare clusters from the start, each with a second AND2 and a second
# inverter, the two kinds that the release 1.2 change took, and spare
# flops on the clock tree.
dict set grade_settings spares                  1
dict set grade_settings spare_extra_kinds       {and2 inv nand2 nor2 buf flop mux2 or2 xor2}
dict set grade_settings spare_extra_per_cluster 2
dict set grade_settings spare_flop_clock        clk
