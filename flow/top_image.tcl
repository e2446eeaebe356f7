# ============================================================================
# top_image.tcl : picture of the placed top with its tiles
# ============================================================================
# Run by the open OpenROAD with its GUI, from the stage's DEF.

set build   $::env(BUILD_DIR)
set stage   $::env(STAGE)
set picture $::env(PICTURE)
set views   [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/bdm_tile/views"}]
set width   1200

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
gui::set_display_controls "Misc/Instances/Names" visible false

# A routed picture shows the signal and clock wiring on every layer
if {[info exists ::env(ROUTED)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Tiles, queue macros and the arm's units, labelled, each unit's cells in
# a highlight colour of its own
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set label_names {
  u_tile0                              "u_tile0 (R0)"
  u_tile1                              "u_tile1 (MY)"
  u_tile2                              "u_tile2 (MX)"
  u_tile3                              "u_tile3 (R180)"
  u_engine.u_queue.u_position.u_macro  "queue position SRAM"
  u_engine.u_queue.u_mask_low.u_macro  "queue mask SRAM, low"
  u_engine.u_queue.u_mask_high.u_macro "queue mask SRAM, high"
}
dict for {name text} $label_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to label"
  }
  set box [$inst getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $text center white 16
}

set unit_names {
  u_engine.u_scan      "scan generator"
  u_engine.u_merge     "merge"
  u_engine.u_output    "output skid"
  u_engine.u_queue     "queue control"
  u_engine.u_reduction "reduction"
  u_register_file      "registers"
  u_axi_slave          "AXI slave"
  u_samples_west       "samples"
}
set group 0
dict for {unit text} $unit_names {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $unit.* $name] || [[$inst getMaster] isBlock]} continue
    gui::highlight_inst [$inst getName] $group
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {$count == 0} {
    error "no cell of $unit to label"
  }
  gui::add_label [expr {$sum_x / $count}] [expr {$sum_y / $count}] $text center yellow 11
  set group [expr {($group + 1) % 8}]
}

# The offscreen viewer has no size of its own, so the area and scale are
# given from the die.
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $scale $picture

# The arm alone, at twice the scale, where the unit labels can be read
if {[info exists ::env(ARM_PICTURE)]} {
  lassign [[[$block findInst u_tile2] getBBox] yMax] arm_bottom
  lassign [[[$block findInst u_tile0] getBBox] yMin] arm_top
  set arm_area [list [lindex $area 0] [expr {double($arm_bottom) / $dbu - 10}] [lindex $area 2] [expr {double($arm_top) / $dbu + 10}]]
  save_image -area $arm_area -resolution [expr {$scale / 2}] $::env(ARM_PICTURE)
}
