# ============================================================================
# finish.tcl : final database, DEF, netlist and parasitics
# ============================================================================

source flow/common.tcl

set corners {slow fast}
read_timing_views $corners
# An ECO finishes from a stage of its own (FINISH_STAGE); the release flow
# from the routing stage.
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "7_route"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints func
set_wire_settings

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports/final_place_check.rpt
check_macros
check_supplies $reports
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations in $stage"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage final
write_verilog $build/final.v
write_sdc $build/final.sdc

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef

# Timed on the extraction without coupling capacitors, which came within
# 2 ps of sign-off's hold slack where the coupled one read 0.37 ns worse.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_timing_summary final "final database, extracted wires" $corners

set file [open $reports/final.rpt w]
puts $file [format "%-24s %s" "source stage" $stage]
close $file
