# ============================================================================
# top_metal_load.tcl : database of the spliced metal-only change
# ============================================================================

source flow/top_common.tcl

read_views
read_tile_abstract
read_def $build/9_metal_spliced.def
set block [ord::get_db_block]

# Core area, placement status and dont_touch as in the rewired database
set file [open $build/9_rewire_status.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name status protected
  if {$kind eq "core"} {
    set core [odb::Rect]
    $core init {*}[lrange $line 1 4]
    $block setCoreArea $core
  } elseif {$kind eq "inst"} {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch $protected
  } else {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $file

save_stage 9_metal
