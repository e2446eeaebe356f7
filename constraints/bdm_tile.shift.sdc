# ============================================================================
# bdm_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
set clock_period 40.0

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode is defined by these two levels: every scan flop takes its scan
# data and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The same 60% share of the period as in functional mode.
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

# Scan chains
set_input_delay  {*}$outside -max $outside_time [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_time [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
