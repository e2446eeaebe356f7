# ============================================================================
# top_eco_route.tcl : detailed route, antennas and fill of the ECO
# ============================================================================

source flow/top_common.tcl
source flow/eco_common.tcl

set corners {slow fast}
read_timing_views $corners
read_tile_timing_view $corners
load_stage 8_eco_grt
set ::clock_tree_built 1
read_constraints func
set_wire_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set_route_adjustments
source $build/eco_patch.tcl
set eco_register_names [lmap entry $eco_new_registers { lindex $entry 0 }]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Only the nets without a wire are routed; the router may still move the
# wires of their neighbours.
proc route_open_nets {name} {
  global reports top_signal_layer
  detailed_route \
    -output_drc $reports/eco_${name}_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
}
route_open_nets route

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The estimates from the global routes read the new paths up to 1.1 ns
# better than extraction does, so timing is repaired again on the
# extracted wires, and only the cells that repair changes move.
set file [open $build/eco_start_cells.txt]
set kept [split [string trim [read $file]] \n]
close $file
set_opt_config -area_per_period 20
set repair_rounds 0
while {$repair_rounds < 3} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
  set setup [sta::worst_slack -max -scene slow]
  set hold  [tcl::mathfunc::min [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  puts [format "eco: round %d on extracted wires, setup %.3f ns, hold %.3f ns" $repair_rounds $setup $hold]
  if {$setup >= 0.55 && $hold >= 0.05} break
  incr repair_rounds
  record_start
  protect_cells $kept 1
  hold_start_cells LOCKED
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.6
  repair_timing -hold -hold_margin 0.08
  detailed_placement
  hold_start_cells START
  protect_cells $kept 0
  set cleared [clear_changed_wires]
  global_route -end_incremental
  puts "eco: repair round $repair_rounds reroutes $cleared nets"
  route_open_nets repair_$repair_rounds
}

# Extraction drops the router's patches from the database, so the router
# runs once more after the last one, ahead of the antenna check and save.
route_open_nets final

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Rerouted long nets can break the ratio again, so diodes go in on the
# new routes and the router runs once more.
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
set rounds 0
while {$antennas && $rounds < 3} {
  incr rounds
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  route_open_nets antenna_$rounds
  set antennas [check_antennas -report_file $reports/eco_antenna_$rounds.rpt]
}
if {$antennas} {
  error "$antennas antenna violations after $rounds rounds of repair"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_fill_check.rpt
check_supplies $reports

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.rpt
report_clock_skew -digits 3 > $reports/eco_route_skew.rpt

# Worst paths into and out of the new registers, at both corners
set new_registers [get_cells -quiet [lmap name $eco_register_names { string map {[ \\[ ] \\]} $name }]]
if {![llength $new_registers]} {
  error "no new register found for the path reports"
}
foreach corner $corners {
  report_checks -path_delay max -scene $corner -to [get_pins -of_objects $new_registers -filter "direction == input"] \
    -fields {slew capacitance fanout} -digits 3 > $reports/eco_new_into_${corner}.rpt
  report_checks -path_delay max -scene $corner -through [get_pins -of_objects $new_registers -filter "direction == output"] \
    -fields {slew capacitance fanout} -digits 3 > $reports/eco_new_out_${corner}.rpt
  report_checks -path_delay min -scene $corner -to [get_pins -of_objects $new_registers -filter "direction == input"] \
    -digits 3 > $reports/eco_new_hold_${corner}.rpt
}
write_timing_summary eco_route "after the ECO's detailed route, extracted wires" $corners
write_clock_report $reports/eco_route_clock.rpt "after the ECO's detailed route, extracted wires" $corners

set file [open $reports/eco_drc_final.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $reports/eco_route_summary.rpt a]
puts $file [format "%-24s %10d" "timing repair rounds" $repair_rounds]
puts $file [format "%-24s %10d" "antenna repair rounds" $rounds]
puts $file [format "%-24s %10d" "router DRC markers" $markers]
close $file
