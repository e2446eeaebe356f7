# ============================================================================
# bdm_tile_160.func.sdc : tile constraints, 160 MHz grade
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set clock_period 6.25

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The driving cells are left out when timing views are written
# (timing_view set to 1), because the view would count the clock
# port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every data input is registered at the tile edge and every output comes
# from a register, so one set serves all four placements. The outside gets
# 60% of the period on each side (3.75 ns of 6.25 ns), which leaves the
# tile 2.5 ns for a pin-to-register or register-to-pin path.
set outside      [at_mean_arrival clk]
set outside_time [expr {0.60 * $clock_period}]

# Reset and sample stream
set_input_delay {*}$outside -max $outside_time [get_ports {rst_n smp_valid smp_first smp_data[*]}]
set_input_delay {*}$outside -min 0             [get_ports {rst_n smp_valid smp_first smp_data[*]}]

# Pixel commands
set_input_delay {*}$outside -max $outside_time [get_ports {pcmd_*}]
set_input_delay {*}$outside -min 0             [get_ports {pcmd_*}]

# Register bus
set_input_delay {*}$outside -max $outside_time [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0             [get_ports {cfg_*}]

# Short flags
set_output_delay {*}$outside -max $outside_time [get_ports {flag_*}]
set_output_delay {*}$outside -min 0             [get_ports {flag_*}]

# Record port
set_input_delay  {*}$outside -max $outside_time [get_ports {rec_ready}]
set_input_delay  {*}$outside -min 0             [get_ports {rec_ready}]
set_output_delay {*}$outside -max $outside_time [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -min 0             [get_ports {rec_valid rec_data[*]}]

# Test controls and scan chains
# test_mode and scan_en are not registered: test_mode selects the reset
# bypass and opens the clock gates, and scan_en steers every scan flop.
# Both are static in each mode. The flow times them as data at the port
# budget, so that repair also covers the shift paths they start, and
# sign-off holds test_mode at 0 in this mode (bdm_tile.func_case.sdc), as
# the top does, and scan_en at 0 as the inserted scan states.
set_input_delay  {*}$outside -max $outside_time [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $outside_time [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
