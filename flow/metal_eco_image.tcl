# ============================================================================
# metal_eco_image.tcl : rerouted nets and used spares of a metal-only change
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
read_lef $::env(TILE_VIEWS)/bdm_tile.lef
read_def $build/final.def

# Cells dimmed, other nets off
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# ----------------------------------------------------------------------------
# Touched nets and their spares
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes {}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $build/final.def"
  }
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[string match spare_* [[$iterm getInst] getName]]} {
      gui::highlight_inst [[$iterm getInst] getName] 3
    }
  }
}

# The picture frames the change with a margin of 40 um.
set xs [lmap {x0 y0 x1 y1} $boxes { list $x0 $x1 }]
set ys [lmap {x0 y0 x1 y1} $boxes { list $y0 $y1 }]
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}[join $xs]] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}[join $ys]] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}[join $xs]] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}[join $ys]] + $margin) / double($dbu)}]]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $scale $picture
puts "metal_eco_image: [llength $::env(NETS)] nets, area $area um"
