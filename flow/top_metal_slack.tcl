# ============================================================================
# top_metal_slack.tcl : slack through the nets of a metal-only change
# ============================================================================

source flow/top_common.tcl

set corners {slow fast}
read_timing_views $corners
read_tile_timing_view $corners
load_stage $::env(SLACK_STAGE)
set ::clock_tree_built 1
read_constraints func
set_wire_settings
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

# Worst path through each net's driver, late and early, per corner
proc through_slack {kind corner pin} {
  set paths [find_timing_paths -path_delay $kind -scene $corner -through $pin -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set file [open $::env(SLACK_REPORT) w]
puts $file "$::env(SLACK_STAGE), extracted wires, func mode"
puts $file [format "%-34s %10s %10s %10s %10s" net "setup slow" "hold slow" "setup fast" "hold fast"]
foreach name $::env(SLACK_NETS) {
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    error "net $name has no driver pin"
  }
  set row [list $name]
  foreach corner $corners {
    lappend row [through_slack max $corner $drivers] [through_slack min $corner $drivers]
  }
  lassign $row net setup_slow hold_slow setup_fast hold_fast
  puts $file [format "%-34s %10s %10s %10s %10s" $net $setup_slow $hold_slow $setup_fast $hold_fast]
}
puts $file [format "%-34s %10.3f %10.3f %10.3f %10.3f" "whole design" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
  [sta::worst_slack -max -scene fast] [sta::worst_slack -min -scene fast]]
close $file
