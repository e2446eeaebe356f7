# ============================================================================
# eco_common.tcl : start records and wire clean-up of the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Start records
# ----------------------------------------------------------------------------
# Every cell with its master, place and status, and the pins of every net,
# so that resized, moved and rewired ones can be told from the rest.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc record_start {} {
  global start_cells start_nets
  set block [ord::get_db_block]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  set start_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Start cells are held, so only new and resized cells move.
proc hold_start_cells {status} {
  global start_cells
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master - - start_status
    if {[[$inst getMaster] getName] ne $master} {
      set status_now PLACED
    } elseif {$status eq "LOCKED"} {
      set status_now LOCKED
    } else {
      set status_now $start_status
    }
    if {$start_status in {FIXED FIRM} && [[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus $status_now
  }
}


# The given cells are kept from repair, or given back their own setting.
proc protect_cells {names on} {
  global start_cells
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch [expr {$on ? 1 : [lindex [dict get $start_cells $name] 4]}]
  }
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net keeps its detailed wire only where its pins and their cells are as
# at the start; every other wire goes, and the incremental route takes its
# net afresh.
proc clear_changed_wires {} {
  global start_cells start_nets
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $start_cells $cell]} {
        set changed 1
        break
      }
      lassign [dict get $start_cells $cell] master x y
      if {[[$inst getMaster] getName] ne $master || [lindex [$inst getOrigin] 0] != $x || [lindex [$inst getOrigin] 1] != $y} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The adjustments of the start's route stage
proc set_route_adjustments {} {
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment Metal2 0.0
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 0.0
  lassign [box_microns [[$block findInst u_tile2] getBBox]] - - - arm_bottom
  lassign [box_microns [[$block findInst u_tile0] getBBox]] - arm_top
  lassign [box_microns [$block getDieArea]] - - die_width
  set_global_routing_region_adjustment [list 0 $arm_bottom $die_width $arm_top] -layer Metal2 -adjustment 0.40
}

# ----------------------------------------------------------------------------
# Metal-only changes
# ----------------------------------------------------------------------------
proc check_cells_unchanged {} {
  global start_cells
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      error "cell $name is not in the start database"
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master || [$inst getOrigin] ne [list $x $y]} {
      error "cell $name was resized or moved"
    }
  }
  if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "the cell count changed"
  }
}

# Only the touched nets lose their wires; every other wire stays as routed.
# No cell may be added, removed, resized or moved.
proc close_rewire {touched build} {
  set block [ord::get_db_block]
  set touched [lsort -unique $touched]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  check_cells_unchanged
  set file [open $build/metal_eco_touched.txt w]
  puts $file [join $touched \n]
  close $file
  write_rewire_status $build/9_rewire_status.txt
  return $touched
}

# DEF keeps neither the core area nor FIRM nor dont_touch, so these are
# listed for the database that is read back from the routed DEF.
proc write_rewire_status {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set core [$block getCoreArea]
  puts $file [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} || [$inst isDoNotTouch]} {
      puts $file [list inst [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $file [list net [$net getName]]
    }
  }
  close $file
}

proc read_rewire_status {path} {
  set block [ord::get_db_block]
  set file [open $path]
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
}
