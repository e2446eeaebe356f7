# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
# ============================================================================

source flow/common.tcl

set corners {slow fast}
read_timing_views $corners
load_stage 6_cts
set ::clock_tree_built 1
read_constraints func
set_wire_settings
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Diodes at the inputs
# ----------------------------------------------------------------------------
# The top's wires to the tile's inputs end on gates inside the tile, which
# the tile's own antenna check can't see. Each input gets a diode at its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core  [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $diode port_diode_[incr count]]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
detailed_placement
global_connect
puts "route: $count diodes at the input pins"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal1 keeps the pins and rails. Metal2 and Metal3 are held back most
# for pin access, since a crowded Metal2 slows the detailed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route \
  -congestion_report_file $reports/route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
write_timing_summary grt "after global route, wires estimated from the routes" $corners

# ----------------------------------------------------------------------------
# Hold and antennas on the global routes
# ----------------------------------------------------------------------------
# The routes change the slews at the SRAM inputs, which eats part of the
# hold margin given after the tree. Diodes go in with a margin on the
# ratio, since the detailed route lengthens some wires over their guides.
global_route -start_incremental
set setup_margin [setting setup_repair_margin 0.0]
if {$setup_margin > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin 0.10
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

check_placement -verbose -report_file_name $reports/route_place_check.rpt
global_connect
check_antennas -report_file $reports/grt_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/grt_hold.rpt
write_timing_summary grt_repair "after global route and repair, wires estimated from the routes" $corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1

set antennas [check_antennas -report_file $reports/route_antenna.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only: the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/route_fill_check.rpt
check_supplies $reports

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage 7_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/route_drc_final.rpt

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
write_timing_summary route "after detailed route, extracted wires" $corners

set file [open $reports/route_drc_final.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $reports/route_summary.rpt a]
puts $file [format "%-24s %10d" "router DRC markers" $markers]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
close $file
