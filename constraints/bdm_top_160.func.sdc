# ============================================================================
# bdm_top_160.func.sdc : top constraints, 160 MHz grade
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks are divided from one source outside the block and are phase
# aligned, so aclk is a second clock with the same waveform origin and the
# paths between the two are timed synchronously.
set core_period 6.25
set axi_period  12.5

create_clock -name clk  -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name aclk -period $axi_period  -waveform [list 0 [expr {$axi_period / 2}]]  [get_ports aclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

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
# Core clock ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

# Sample stream
set_input_delay {*}$core_outside -max 2.9 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core_outside -min 0   [get_ports {smp_valid smp_first smp_data[*]}]

# Pixel stream
set_input_delay  {*}$core_outside -max 3.3 [get_ports pix_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports pix_ready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {pix_valid pix_data[*] pix_keep[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {pix_valid pix_data[*] pix_keep[*]}]

# Scan position
set_output_delay {*}$core_outside -max 4.0 [get_ports {defl_*}]
set_output_delay {*}$core_outside -min 0   [get_ports {defl_*}]

# Reset, test controls and scan chains
# These run across the arm to the tiles' own ports. The outside keeps the
# 1.459 ns of 1.x (20% of 7.299 ns) in absolute time, as every neighbour
# does in this grade. In test mode rst_n passes its synchroniser straight
# to the tiles.
set test_outside_time 1.459
set_input_delay  {*}$core_outside -max $test_outside_time [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0                  [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $test_outside_time [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0                  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# AXI clock ports
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival aclk]

# Reset
# In test mode aresetn passes its synchroniser straight to core-clock
# registers. It keeps the 2.919 ns outside of 1.x (20% of 14.598 ns) and
# leaves a core period for that path.
set_input_delay {*}$axi_outside -max 2.919 [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0                           [get_ports aresetn]

# Register port
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max 7.3 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 7.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs
