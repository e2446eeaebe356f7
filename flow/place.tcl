# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

source flow/common.tcl

read_timing_views
load_stage 4_pdn
read_constraints func
set_wire_settings

# Cells that repair must not bring in
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set density 0.65

global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.rpt
check_macros

# New buffers join the grid.
global_connect
check_supplies $reports

# ----------------------------------------------------------------------------
# Timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Every endpoint must be timed.
with_output_to_variable setup_checks { check_setup -verbose }
set file [open $reports/place_check_setup.rpt w]
puts -nonewline $file $setup_checks
close $file
if {[string trim $setup_checks] ne ""} {
  puts $setup_checks
  error "check_setup found gaps in the constraints; see $reports/place_check_setup.rpt"
}

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set file [open $reports/place_summary.rpt w]
puts $file "slow corner, ideal clocks, wires estimated from the placement"
puts $file [format "%-24s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $file [format "%-24s %10.3f ns" "setup TNS" [sta::total_negative_slack -max]]
puts $file [format "%-24s %10.3f ns" "hold WNS"  [sta::worst_slack -min]]
close $file
report_design_area >> $reports/place_summary.rpt

save_stage 5_place
