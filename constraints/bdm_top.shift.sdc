# ============================================================================
# bdm_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 25 MHz from the same source, phase aligned.
set shift_period 40.0

create_clock -name clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode is defined by these two levels: every scan flop takes its scan
# data, the reset synchronisers are bypassed and every clock gate is open.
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
# Core clock ports
# ----------------------------------------------------------------------------
# Functional ports keep 60% of the shift period outside. The resets and
# scan ports keep 20%, as in functional mode, because they reach the
# tiles' own ports, which already spend 60% outside the tile.
set core_outside      [at_mean_arrival clk]
set core_outside_time [expr {0.60 * $shift_period}]
set scan_outside_time [expr {0.20 * $shift_period}]

# Sample stream
set_input_delay {*}$core_outside -max $core_outside_time [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core_outside -min 0                  [get_ports {smp_valid smp_first smp_data[*]}]

# Pixel stream
set_input_delay  {*}$core_outside -max $core_outside_time [get_ports pix_ready]
set_input_delay  {*}$core_outside -min 0                  [get_ports pix_ready]
set_output_delay {*}$core_outside -max $core_outside_time [get_ports {pix_valid pix_data[*] pix_keep[*]}]
set_output_delay {*}$core_outside -min 0                  [get_ports {pix_valid pix_data[*] pix_keep[*]}]

# Scan position
set_output_delay {*}$core_outside -max $core_outside_time [get_ports {defl_*}]
set_output_delay {*}$core_outside -min 0                  [get_ports {defl_*}]

# Reset and scan chains
set_input_delay  {*}$core_outside -max $scan_outside_time [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$core_outside -min 0                  [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_outside_time [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0                  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# AXI clock ports
# ----------------------------------------------------------------------------
set axi_outside      [at_mean_arrival aclk]
set axi_outside_time [expr {0.60 * $shift_period}]

# Reset
set_input_delay {*}$axi_outside -max $scan_outside_time [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0                  [get_ports aresetn]

# Register port
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max $axi_outside_time $axi_inputs
set_input_delay  {*}$axi_outside -min 0                 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_outside_time $axi_outputs
set_output_delay {*}$axi_outside -min 0                 $axi_outputs
