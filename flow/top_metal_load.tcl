# ============================================================================
# top_metal_load.tcl : database of a spliced metal-only change
# ============================================================================

source [expr {$::env(LEVEL) eq "bdm_top" ? "flow/top_common.tcl" : "flow/common.tcl"}]
source flow/eco_common.tcl

read_views
if {$level eq "bdm_top"} {
  read_tile_abstract
}
read_def $build/9_metal_spliced.def
set block [ord::get_db_block]

# Core area, placement status and dont_touch as in the rewired database
read_rewire_status $build/9_rewire_status.txt

save_stage 9_metal
