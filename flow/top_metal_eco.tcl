# ============================================================================
# top_metal_eco.tcl : spare rewiring of the routed 1.1 top
# ============================================================================

source flow/top_common.tcl
source flow/eco_common.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]

# Spare joins, drives and load moves from the rewiring script
source $build/metal_eco.tcl

record_start

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set touched {}
foreach edit $metal_eco_edits {
  lassign $edit action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$action eq "join" && ($old eq "NULL" || [driver_master $old] ni {sg13g2_tielo sg13g2_tiehi})} {
    error "$inst_name/$pin is not on a tie net"
  }
  if {$action eq "drive" && $old ne "NULL"} {
    error "$inst_name/$pin already drives [$old getName]"
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  $inst setDoNotTouch $protected
  lappend touched $net_name
}
set touched [lsort -unique $touched]

# Only the touched nets lose their wires; every other wire stays as routed.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# No cell may be added, removed, resized or moved.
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

set file [open $build/metal_eco_touched.txt w]
puts $file [join $touched \n]
close $file
# DEF keeps neither the core area nor FIRM nor dont_touch, so these are
# listed for the database that is read back from the routed DEF.
set file [open $build/9_rewire_status.txt w]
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
puts "metal eco: [llength $metal_eco_edits] edits, [llength $touched] nets touched"
save_stage 9_rewire
