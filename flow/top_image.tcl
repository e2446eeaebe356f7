# ============================================================================
# top_image.tcl : picture of the placed top with its tiles
# ============================================================================
# Run by the open OpenROAD with its GUI, from the stage's DEF.

set build   $::env(BUILD_DIR)
set stage   $::env(STAGE)
set picture $::env(PICTURE)
set views   [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/bdm_tile/views"}]
set width   800

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $views/bdm_tile.lef
read_def $build/$stage.def

# Cells, macros and tiles, without the grid
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# A routed picture shows the signal and clock wiring on every layer
if {[info exists ::env(ROUTED)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# The offscreen viewer has no size of its own, so the area and scale are
# given from the die.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $scale $picture
