# ============================================================================
# bdm_tile_dft.shift.sdc : tile constraints of release 3.2, scan shift mode
# ============================================================================

source constraints/bdm_tile.shift.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Shift mode is defined by test_mode alone. scan_en stays free, so that its
# tree's slew and its fall to every test enable and scan multiplexer are
# timed, and so is every capture path at the shift period.
unset_case_analysis [get_ports scan_en]

# The top's 8 ns and its distribution to each tile, 1.5 ns in the 3.0
# layout. The rest of the half period is left for the fall to a latch
# write gate.
set_input_delay {*}$outside -max 12.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]
