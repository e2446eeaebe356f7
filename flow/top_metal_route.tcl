# ============================================================================
# top_metal_route.tcl : route the touched nets beside held wires
# ============================================================================

source [expr {$::env(LEVEL) eq "bdm_top" ? "flow/top_common.tcl" : "flow/common.tcl"}]

# The router would also move neighbouring wires, so this scratch session
# turns every held net into a special net with its own shapes, which the
# router leaves alone. Only the touched nets' wiring leaves this session.
read_views
if {$level eq "bdm_top"} {
  read_tile_abstract
}
read_def $build/9_rewire.def
set block [ord::get_db_block]

set file [open $build/metal_eco_touched.txt]
set touched [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
# Segments and vias come from the wire's paths; the router's patches (RECT)
# only from the decoder, each relative to the point before it on its path.
proc path_shapes {wire special} {
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  set count 0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  return $count
}

proc patch_shapes {wire special net_name} {
  set decoder [odb::dbWireDecoder]
  set count 0
  set layer NULL
  set point {}
  set via_seen 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point {}
      set via_seen 0
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via_seen 1
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$via_seen || ![llength $point]} {
        error "net $net_name: a patch after a via or without a point is not handled"
      }
      lassign $point x y
      lassign [$decoder getRect] left bottom right top
      odb::dbSBox_create $special $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] NONE
      incr count
    }
  }
  return $count
}

set held 0
set held_wires {}
set shapes 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  incr shapes  [path_shapes $wire $special]
  incr patches [patch_shapes $wire $special [$net getName]]
  odb::dbWire_destroy $wire
  incr held
}
puts "metal route: $held nets held as $shapes special shapes and $patches patches"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The touched nets stay on the layers that the change may use.
set bottom $::env(METAL_BOTTOM_LAYER)
set top    $::env(METAL_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose -congestion_report_file $reports/metal_congestion.rpt
detailed_route \
  -output_drc $reports/metal_route_drc.rpt \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -verbose 1

# The held shapes go again before the DEF is written, since DEF cannot
# write some of the router's patches as special wires. Only the touched
# nets are taken from this DEF.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $build/9_metal_scratch.def
