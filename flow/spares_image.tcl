# ============================================================================
# spares_image.tcl : final layout with the spare clusters marked
# ============================================================================
# Run by the open OpenROAD with its GUI, from the final DEF.

set build   $::env(BUILD_DIR)
set picture $::env(PICTURE)
set width   [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
if {[info exists ::env(TILE_VIEWS)]} {
  read_lef $::env(TILE_VIEWS)/bdm_tile.lef
}
read_def $build/final.def

# Cells and macros only, names off, so that the marks stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Each cluster's cells are highlighted and labelled at their mean.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $clusters]} {
  error "no spare cell in $build/final.def"
}

dict for {cluster points} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  gui::add_label $x [expr {$y + 18}] $cluster center yellow 12
}
puts "spares_image: [dict size $clusters] clusters marked"

# The offscreen viewer has no size of its own, so the area and scale are
# given from the die.
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $scale $picture
