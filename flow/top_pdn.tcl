# ============================================================================
# top_pdn.tcl : top grid on TopMetal1 and TopMetal2, tiles joined
# ============================================================================

source flow/top_common.tcl

read_timing_views
load_stage 3_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAMs have three supply pins: VDD! and VDDARRAY! go to VDD. The tiles'
# pins are VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1 in the arm, north-south straps on TopMetal1 and
# east-west straps on TopMetal2, which are the top's supply pins and run
# over the tiles. The tile abstract blocks TopMetal1, so the TopMetal1 straps
# stop at the tile edges. Their offset puts the channels between the tiles
# into the gap between two pairs, which keeps the channels free for signals.
# The straps over a row of tiles meet the arm's grid only at a ring in the
# die margin, whose TopMetal1 sides run beside the tiles.
set tm1_width   4.0
set tm1_spacing 4.0
set tm1_pitch   60.0
set tm2_width   10.0
set tm2_spacing 5.0
set tm2_pitch   60.0
set ring_width  4.8
set ring_space  2.5

proc edge {inst side} {
  global block dbu
  expr {double([[[$block findInst $inst] getBBox] $side]) / $dbu}
}

set core_llx       [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set channel_centre [expr {([edge u_tile0 xMax] + [edge u_tile1 xMin]) / 2}]
set pair_width     [expr {2 * $tm1_width + $tm1_spacing}]

# The offset places the centre line of a pair's first strap.
set pair_start     [expr {$channel_centre - $core_llx - $pair_width - ($tm1_pitch - $pair_width) / 2}]
set tm1_offset     [expr {fmod($pair_start + $tm1_width / 2 + 10 * $tm1_pitch, $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_ring    -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_space -core_offsets $ring_space
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe  -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------
# The core grid does not reach the SRAMs' supply pins, which run north-south
# on Metal4. Metal5 straps cross each macro and join the pins below and the
# TopMetal1 straps above.
define_pdn_grid -name queue -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 2.0 -grid_over_boundary

add_pdn_stripe  -grid queue -layer Metal5 -width 2.20 -spacing 2.00 -pitch 16.80 -offset 4.00
add_pdn_connect -grid queue -layers {Metal4 Metal5}
add_pdn_connect -grid queue -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles bring their own grid with its supply pins on TopMetal1. The top
# draws nothing over them and only drops vias from its TopMetal2 straps onto
# those pins.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells [list $tile_master] -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every supply pin must be on its net, each net must be one grid, the
# TopMetal2 straps must drop vias onto the tiles' pins, and only TopMetal2
# may run over a tile or across a channel.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set tile_boxes [lmap inst [instances_of $tile_master] { $inst getBBox }]
set channels   [list \
  [odb::new_Rect [[[$block findInst u_tile0] getBBox] xMax] [[[$block findInst u_tile0] getBBox] yMin] \
                    [[[$block findInst u_tile1] getBBox] xMin] [[[$block findInst u_tile0] getBBox] yMax]] \
  [odb::new_Rect [[[$block findInst u_tile2] getBBox] xMax] [[[$block findInst u_tile2] getBBox] yMin] \
                    [[[$block findInst u_tile3] getBBox] xMin] [[[$block findInst u_tile2] getBBox] yMax]]]
set misplaced  {}
set tile_vias  0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
        foreach box $tile_boxes {
          if {[overlaps $sbox $box]} {
            incr tile_vias
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "TopMetal2"} continue
      foreach box [concat $tile_boxes $channels] {
        if {[overlaps $sbox $box]} {
          lappend misplaced "$name $layer [format %.1f [expr {double([$sbox xMin]) / $dbu}]] [format %.1f [expr {double([$sbox yMin]) / $dbu}]]"
        }
      }
    }
  }
}
if {[llength $misplaced]} {
  error "[llength $misplaced] top straps over a tile or in a channel, such as [lrange $misplaced 0 3]"
}
if {$tile_vias == 0} {
  error "no via joins the TopMetal2 straps to the tiles' supply pins"
}

check_power_grid -net VDD -floorplanning -error_file $reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/grid_vss.rpt

set file [open $reports/grid.rpt w]
puts $file [format "%-28s %6.2f um wide, %5.2f apart, pitch %6.2f um, offset %6.2f um" "TopMetal1 straps" $tm1_width $tm1_spacing $tm1_pitch $tm1_offset]
puts $file [format "%-28s %6.2f um wide, %5.2f apart, pitch %6.2f um" "TopMetal2 straps" $tm2_width $tm2_spacing $tm2_pitch]
puts $file [format "%-28s %6d" "vias onto the tiles' pins" $tile_vias]
close $file

save_stage 4_pdn
