# ============================================================================
# handoff_views.tcl : top's timing view of one corner, LEF abstract
# ============================================================================

source flow/top_common.tcl

# One corner in the session, the tile's view of the same corner with it:
# with several loaded, every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set layout $::env(HANDOFF_LAYOUT)
set views  $::env(HANDOFF_VIEWS)
read_timing_views $corner
read_tile_timing_view $corner
read_db $layout
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# As for the tile: functional constraints without the driving cell, read
# after the tree, on the extraction without coupling capacitors.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints func
set_wire_settings
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

set file [open $reports/views_$corner.rpt w]
puts $file [format "%-24s %s" "source database" $layout]
puts $file [format "%-24s %s" "tile timing view" $tile_views/${tile_master}_$corner.lib]
puts $file [format "%-24s %s" "timing view" $views/${level}_$corner.lib]
puts $file [format "%-24s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $file [format "%-24s %10.3f ns" "hold WNS"  [sta::worst_slack -min]]

# Clock insertion as the view gives it, rising edge at the lowest slew
set channel [open $views/${level}_$corner.lib]
set text [read $channel]
close $channel
set pattern {pin\("CLOCK"\).*?TYPE;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^",]+?)[,"]}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list CLOCK $clock TYPE $type] $pattern] $text -> delay]} {
      error "the $corner view gives no $type for $clock"
    }
    lappend delays $delay
  }
  puts $file [format "%-24s %10.3f %10.3f ns" "$clock insertion min max" {*}$delays]
}
close $file

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Written once, with the slow view. Every layer in use is blocked over the
# whole outline: the tiles' abstracts block Metal1 to TopMetal1, the arm
# and channels carry the top's wires, and TopMetal2 its straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set file [open $reports/views_$corner.rpt a]
  puts $file [format "%-24s %s" "LEF abstract" $views/$level.lef]
  close $file
}
