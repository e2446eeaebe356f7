# ============================================================================
# tile_abstract.tcl : tile LEF abstract and slow timing view
# ============================================================================

source flow/common.tcl

read_timing_views
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "5_place"}]
load_stage $stage

set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view, slow corner
# ----------------------------------------------------------------------------
# The view is written from the constraints without the driving cell, since
# the model would otherwise count the clock port's driver into every arc.
# Only the slow corner is loaded in this session, so every arc of the view
# is a slow one.
set ::timing_view 1
read_constraints func
set_wire_settings
estimate_parasitics -placement

write_timing_model -library_name bdm_tile_slow -cell_name bdm_tile $views/bdm_tile_slow.lib

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Every layer that the tile uses is blocked over its whole outline, so the
# top routes nothing across a tile on Metal1 to TopMetal1.
write_abstract_lef -bloat_occupied_layers $views/bdm_tile.lef

set file [open $reports/abstract.rpt w]
puts $file [format "%-24s %s" "source stage" $stage]
puts $file [format "%-24s %s" "LEF abstract" $views/bdm_tile.lef]
puts $file [format "%-24s %s" "timing view, slow" $views/bdm_tile_slow.lib]
close $file
