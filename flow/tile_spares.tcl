# ============================================================================
# tile_spares.tcl : spare cells in the released tile layout
# ============================================================================

source flow/common.tcl
source flow/spares.tcl

# The router keeps the released wires only with the timing loaded, as the
# routing stage had it; without it, it reroutes the neighbours of the new
# cells and leaves thousands of violations.
set corners {slow fast}
read_timing_views $corners
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints func
set_wire_settings

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The incremental router watches the database from here on, so the tie
# nets that the spares bring are routed at the end and nothing else.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set centres [plan_spare_clusters]
set spares  [insert_spare_clusters $centres]
check_placement -verbose -report_file_name $reports/spares_place_check.rpt
global_connect

global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/spares_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_placement -verbose -report_file_name $reports/spares_fill_check.rpt
check_macros
check_supplies $reports
set antennas [check_antennas -report_file $reports/spares_antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after the spares"
}

# The database is written ahead of the check route, as route.tcl does.
save_stage 8_spares
detailed_route -check_only -output_drc $reports/spares_drc_final.rpt

set file [open $reports/spares_drc_final.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $reports/spares.rpt w]
puts $file [format "%-24s %s"  "start database" $::env(START_DB)]
puts $file [format "%-24s %10d" "clusters" [llength $centres]]
puts $file [format "%-24s %10d" "cells inserted" [llength $spares]]
puts $file [format "%-24s %10d" "router DRC markers" $markers]
puts $file [format "%-24s %10d" "antenna violations" $antennas]
foreach centre $centres {
  puts $file [format "%-24s %10.1f %10.1f" "cluster centre" {*}$centre]
}
close $file
if {$markers} {
  error "$markers router DRC markers after the spares"
}
