# ============================================================================
# views.tcl : routed tile's timing view of one corner, LEF abstract
# ============================================================================

source flow/common.tcl

# One corner in the session: with several loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
read_timing_views $corner
load_stage final

set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The constraints are read without the driving cell (timing_view), which
# the model would otherwise count into every arc, and after the tree, so
# that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints func
set_wire_settings
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

write_timing_model -library_name bdm_tile_$corner -cell_name bdm_tile $views/bdm_tile_$corner.lib

# Mean clock arrival at the port registers, which a top can aim at when the
# view's own clock paths end at leading SRAMs and gated leaves. Clock,
# reset and test ports reach every register and are left out.
set inputs  {}
set outputs {}
foreach port [get_ports *] {
  if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} [get_property $port name]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set arrivals {}
foreach cell [lsort -unique [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                                    [get_fanin -to $outputs -startpoints_only -only_cells]]] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set file [open $views/bdm_tile_${corner}_port_registers.txt w]
puts $file [format "%.4f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
close $file

set file [open $reports/views_$corner.rpt w]
puts $file [format "%-24s %s" "source stage" final]
puts $file [format "%-24s %s" "timing view" $views/bdm_tile_$corner.lib]
puts $file [format "%-24s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $file [format "%-24s %10.3f ns" "hold WNS"  [sta::worst_slack -min]]
close $file

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Written once, with the slow view. Every layer that the tile uses is
# blocked over its whole outline, so the top routes nothing across it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bdm_tile.lef
  set file [open $reports/views_$corner.rpt a]
  puts $file [format "%-24s %s" "LEF abstract" $views/bdm_tile.lef]
  close $file
}
