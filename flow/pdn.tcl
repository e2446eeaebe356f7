# ============================================================================
# pdn.tcl : power grid on Metal5 and TopMetal1
# ============================================================================

source flow/common.tcl

read_timing_views
load_stage 3_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs have three supply pins: VDD! and VDDARRAY! go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1 and north-south straps on TopMetal1, which are the
# tile's supply pins. The rails reach TopMetal1 through via stacks, so the
# core grid has no Metal5 straps: east-west straps on Metal5 would block the
# stacks of the other net and leave rails unjoined.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.00 -spacing 4.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The core grid does not reach the SRAMs' supply pins, which run north-south
# on Metal4. Metal5 straps cross each macro and join the pins below and the
# TopMetal1 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -spacing 2.00 -pitch 16.80 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies $reports -floorplanning

save_stage 4_pdn
