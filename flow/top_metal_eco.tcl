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
set touched [close_rewire $touched $build]
puts "metal eco: [llength $metal_eco_edits] edits, [llength $touched] nets touched"
save_stage 9_rewire
