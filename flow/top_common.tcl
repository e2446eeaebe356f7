# ============================================================================
# top_common.tcl : tile views and shared figures of the top
# ============================================================================

source flow/common.tcl

set tile_master "bdm_tile"
set tile_views  [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/bdm_tile/views"}]

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The abstract comes after the technology LEF; a stage database already
# holds it, and then only the timing view is read.
proc read_tile_abstract {} {
  global tile_views tile_master
  read_lef $tile_views/$tile_master.lef
}

# With several corners each reads the view of its own corner.
proc read_tile_timing_view {{corners slow}} {
  global tile_views tile_master
  set scoped [expr {[llength $corners] > 1}]
  foreach corner $corners {
    set scope [expr {$scoped ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $tile_views/${tile_master}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
