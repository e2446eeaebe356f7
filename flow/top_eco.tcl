# ============================================================================
# top_eco.tcl : functional ECO of the routed top, netlist and placement
# ============================================================================

source flow/top_common.tcl
source flow/buffer_tree.tcl
source flow/eco_common.tcl
source flow/spares.tcl

set corners {slow fast}
read_timing_views $corners
read_tile_timing_view $corners
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints func
set_wire_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Changed cones from the two netlists: eco_new_registers, eco_gates and
# eco_sinks
source $build/eco_patch.tcl

# ----------------------------------------------------------------------------
# Start figures
# ----------------------------------------------------------------------------
record_start

set_route_adjustments

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Net references
# ----------------------------------------------------------------------------
# An input port that feeds one buffer is taken after that buffer, so the
# port keeps its single load.
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set tie_count 0
proc resolve {reference near} {
  global block db tie_count
  lassign [split $reference :] kind value
  switch $kind {
    net {
      return [eco_net $value]
    }
    start {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        error "start net $value of the synthesized netlist is not in the database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $value] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    pin {
      set split [string last / $value]
      set inst  [$block findInst [string range $value 0 $split-1]]
      if {$inst eq "NULL"} {
        error "no instance for $reference"
      }
      set iterm [$inst findITerm [string range $value $split+1 end]]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_open_[incr tie_count]]
        $iterm connect $net
      }
      return $net
    }
    const {
      set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin    [expr {$value ? "L_HI" : "L_LO"}]
      set name   eco_tie_[incr tie_count]
      set tie    [odb::dbInst_create $block [$db findMaster $master] $name]
      set net    [odb::dbNet_create $block $name]
      [$tie findITerm $pin] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  error "unknown reference $reference"
}

# ----------------------------------------------------------------------------
# New registers and gates
# ----------------------------------------------------------------------------
# New registers are scan flops like every other register; their clock,
# reset and scan pins are joined to the trees and chains below.
set new_cells     {}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master pins
  set scan_master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  # Brackets of a register name are escaped, as in every start name, or
  # readers of the DEF take them for a bus index.
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
  set q    [odb::dbNet_create $block eco_q_[llength $new_registers]]
  [$inst findITerm Q] connect $q
  lappend new_cells $inst
  lappend new_registers [list $inst $pins]
}

foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference $inst]
  }
}

foreach entry $new_registers {
  lassign $entry inst pins
  foreach {pin reference} $pins {
    if {$pin eq "D"} {
      [$inst findITerm D] connect [resolve $reference $inst]
    } elseif {$pin ni {Q CLK RESET_B}} {
      error "[$inst getName]: unexpected pin $pin"
    }
  }
}

# Changed registers take their new data cone.
set rewired 0
foreach entry $eco_sinks {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [resolve $reference $inst]
  incr rewired
}
puts "eco: [llength $new_registers] new registers, [llength $eco_gates] gates copied, $rewired pins rewired"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Gates whose outputs reach nothing go, round after round, with the
# antenna diodes on their nets. Registers, macros and the trees stay.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  regexp {^sg13g2_(?!fill|decap|antenna|tap)} [$master getName]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

set swept {}
set diodes_removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_sweepable $inst]} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} continue
    set live 0
    foreach iterm $outputs {
      if {[$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {!$live} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      foreach iterm [$net getITerms] {
        lappend swept [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
        incr diodes_removed
      }
      odb::dbNet_destroy $net
    }
  }
}
set new_cells [lmap inst $new_cells { expr {[$block findInst [$inst getName]] ne "NULL" ? $inst : [continue]} }]
puts "eco: [llength $swept] dead gates swept with $diodes_removed diodes"
set file [open $reports/eco_removed.txt w]
puts $file [join [lsort $swept] \n]
close $file

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the cells that it connects to, weighted
# by net size, with the start cells held. A few rounds settle cells that
# connect only to new ones.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    lappend points $inst
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

set positions [dict create]
foreach inst $new_cells {
  dict set positions $inst {}
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set points [net_points $net $inst]
      if {![llength $points]} continue
      set share [expr {1.0 / [llength $points]}]
      foreach point $points {
        if {[llength $point] == 2} {
          lassign $point x y
        } elseif {[dict exists $positions $point]} {
          set place [dict get $positions $point]
          if {![llength $place]} continue
          lassign $place x y
        } else {
          lassign [centre_of $point] x y
        }
        set sum_x  [expr {$sum_x + $share * $x}]
        set sum_y  [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    dict set next $inst [expr {$weight > 0 ? [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] : {}}]
  }
  set positions $next
}

foreach inst $new_cells {
  set place [dict get $positions $inst]
  if {![llength $place]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# They go in after the patch has its places, on the sites that are left
# free near the logic, and only their tie nets are routed.
set spare_centres [plan_spare_clusters]
set spares [insert_spare_clusters $spare_centres]

# ----------------------------------------------------------------------------
# Clock, reset and scan-enable leaves
# ----------------------------------------------------------------------------
# The trees' leaves are full at the fanout limit of 8, so the new registers
# get leaf buffers of their own, each on the nearest net one level up that
# still has a free load. That net is at the same depth as the leaves' own
# parents, so the new leaves match the old ones in latency.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}
}

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc tree_root {net} {
  while {[is_tree_buffer [driver_of $net]]} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  return $net
}

proc net_depths {root} {
  set depths [dict create $root 0]
  set queue  [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $depths $output]} continue
      dict set depths $output [expr {[dict get $depths $net] + 1}]
      lappend queue $output
    }
  }
  return $depths
}

set leaf_count 0
proc add_leaves {sample pin registers prefix limit {branch {}}} {
  global block db leaf_count new_cells
  set leaf   [[$sample findITerm $pin] getNet]
  set master [[driver_of $leaf] getMaster]
  set parent [[[driver_of $leaf] findITerm A] getNet]
  set root   [tree_root $leaf]
  set depths [net_depths $root]
  set level  [dict get $depths $parent]

  set candidates {}
  if {$branch eq ""} {
    dict for {net depth} $depths {
      set free [expr {$limit - [input_loads $net]}]
      if {$depth == $level && $free > 0} {
        lappend candidates [list $net $free {*}[centre_of [driver_of $net]]]
      }
    }
  } else {
    # One branch buffer of its own on the tree's root, at the middle of
    # the new registers, takes every new leaf.
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $registers { lindex [centre_of $inst] 0 }]] / [llength $registers] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $registers { lindex [centre_of $inst] 1 }]] / [llength $registers] / $dbu}]
    set name ${prefix}_branch
    set inst [place_buffer $branch $name $x $y]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType [$leaf getSigType]
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $root
    lappend new_cells $inst
    set level [expr {[dict get $depths $root] + 1}]
    lappend candidates [list $net $limit {*}[centre_of $inst]]
  }

  set sinks {}
  foreach inst $registers {
    lassign [centre_of $inst] x y
    lappend sinks [list [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] [$inst findITerm $pin]]
  }
  set added {}
  foreach group [split_groups $sinks $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set best -1
    set best_distance 1e30
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      lassign [lindex $candidates $i] net free cx cy
      if {$free <= 0} continue
      set distance [expr {abs($cx / [$block getDbUnitsPerMicron] - $x) + abs($cy / [$block getDbUnitsPerMicron] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "no free net at depth $level of the $pin tree"
    }
    lassign [lindex $candidates $best] net free
    lset candidates $best 1 [expr {$free - 1}]

    set name ${prefix}_[incr leaf_count]
    set inst [place_buffer [$master getName] $name $x $y]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$leaf getSigType]
    foreach sink $group {
      [lindex $sink 2] connect $output
    }
    [$inst findITerm X] connect $output
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $touch
    $inst setDoNotTouch [[driver_of $leaf] isDoNotTouch]
    $output setDoNotTouch [$leaf isDoNotTouch]
    lappend new_cells $inst
    lappend added [format "%-22s %-4s %3d sinks  on %-36s depth %d  %7.1f um away" $name $pin [llength $group] [$net getName] $level $best_distance]
  }
  return $added
}

# A start register of the same clock, reset and scan enable serves as the
# pattern for every tree. The reset tree's nets carry the recovery paths
# of the start registers, so the new reset leaves hang on a branch of their
# own from the tree's root rather than load those nets.
set registers [lmap entry $new_registers { lindex $entry 0 }]
set sample [$block findInst $eco_pattern]
if {$sample eq "NULL" || ![dict exists $start_cells $eco_pattern]} {
  error "no start register $eco_pattern to serve as the pattern"
}
puts "eco: trees and chains follow [$sample getName]"
set leaves {}
lappend leaves {*}[add_leaves $sample CLK     $registers eco_clkbuf_leaf 8]
# The top's leaves are nearly all full, so a later metal-only change could
# clock a spare flop only by splitting a leaf. A spare flop with a free
# load one level up within reach therefore gets a leaf buffer of its own
# now, and is held in reset by its tied reset until a change uses it.
# Farther ones stay tied: their long leaf wire would set the skew.
proc clock_spare_flops {sample flops prefix limit reach} {
  global block leaf_count new_cells
  set dbu    [$block getDbUnitsPerMicron]
  set leaf   [[$sample findITerm CLK] getNet]
  set master [[driver_of $leaf] getMaster]
  set parent [[[driver_of $leaf] findITerm A] getNet]
  set depths [net_depths [tree_root $leaf]]
  set level  [dict get $depths $parent]
  set candidates {}
  dict for {net depth} $depths {
    set free [expr {$limit - [input_loads $net]}]
    if {$depth == $level && $free > 0} {
      lappend candidates [list $net $free {*}[centre_of [driver_of $net]]]
    }
  }
  set added {}
  foreach flop $flops {
    lassign [centre_of $flop] x y
    set best -1
    set best_distance 1e30
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      lassign [lindex $candidates $i] net free cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$free > 0 && $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0 || $best_distance > $reach} continue
    lassign [lindex $candidates $best] net free
    lset candidates $best 1 [expr {$free - 1}]
    set name ${prefix}_[incr leaf_count]
    set inst [place_buffer [$master getName] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$leaf getSigType]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $output
    [$inst findITerm X] connect $output
    [$inst findITerm A] connect $net
    lappend new_cells $inst
    lappend added [format "%-22s %-4s %3d sinks  on %-36s depth %d  %7.1f um away" $name CLK 1 [$net getName] $level $best_distance]
  }
  return $added
}

set spare_flops [lmap inst $spares { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
lappend leaves {*}[clock_spare_flops $sample $spare_flops eco_spare_clk 8 100.0]
lappend leaves {*}[add_leaves $sample RESET_B $registers eco_reset_leaf 8 sg13g2_buf_8]
lappend leaves {*}[add_leaves $sample SCE     $registers eco_scan_en_leaf 8]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains are traced from their first to their last top register as the
# start's chain report gives them. The new registers go in groups of eight,
# each between the two neighbouring core registers nearest to it, with at
# most two groups a chain: chains far from the register file would need
# scan wires of up to a millimetre through the arm.
# The scan input that a register's output reaches, directly or through
# hold buffers, is the next in its chain.
proc next_in_chain {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$cell getName]])} {
        return $cell
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm X] getNet]
      }
    }
  }
  return NULL
}

set start_report [file dirname $::env(START_DB)]/reports/scan_chains.rpt
set file [open $start_report]
set report_lines [split [string trimright [read $file]] \n]
close $file

set chains {}
foreach line $report_lines {
  if {![regexp {^chain (\d+)\s+(\S+)\s+(\d+) top flops\s+clocks (\S+)\s+(\S+) -> (\S+)$} $line -> chain tile count clocks first last]} continue
  set order {}
  set inst [$block findInst [string map {\\ {}} $first]]
  while {$inst ne "NULL"} {
    lappend order $inst
    if {[$inst getName] eq [string map {\\ {}} $last]} break
    set inst [next_in_chain $inst]
  }
  set flops [llength [lmap inst $order { expr {[string match scan_lockup_* [$inst getName]] ? [continue] : $inst} }]]
  if {$flops != $count} {
    error "chain $chain traced to $flops top flops, the start report gives $count"
  }
  lappend chains $order
}
if {![llength $chains]} {
  error "no chains in $start_report"
}

set core_root [tree_root [[$sample findITerm CLK] getNet]]
proc is_core_link {inst next} {
  global core_root
  foreach cell [list $inst $next] {
    if {[string match scan_lockup_* [$cell getName]] || [tree_root [[$cell findITerm CLK] getNet]] ne $::core_root} {
      return 0
    }
  }
  return 1
}

set groups [split_groups [lmap inst $registers { list {*}[centre_of $inst] $inst }] [expr {([llength $registers] + [llength $chains] - 1) / [llength $chains]}]]

set taken {}
set used_links {}
set splices {}
foreach group $groups {
  set gx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
  set gy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
  set best {}
  set best_distance 1e30
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[llength [lsearch -all $taken $chain]] >= 2} continue
    set order [lindex $chains $chain]
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      set inst [lindex $order $i]
      set next [lindex $order [expr {$i + 1}]]
      if {![is_core_link $inst $next] || [list $chain $i] in $used_links} continue
      lassign [centre_of $inst] ax ay
      lassign [centre_of $next] bx by
      set distance [expr {(abs($ax - $gx) + abs($ay - $gy) + abs($bx - $gx) + abs($by - $gy)) / 2.0 / $dbu}]
      if {$distance < $best_distance} {
        set best [list $chain $inst $next $i]
        set best_distance $distance
      }
    }
  }
  lassign $best chain inst next link
  lappend taken $chain
  lappend used_links [list $chain $link]

  # Nearest neighbour from the link's first register
  set members [lmap item $group { lindex $item 2 }]
  set path {}
  set here $inst
  while {[llength $members]} {
    lassign [centre_of $here] hx hy
    set pick 0
    set pick_distance 1e30
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [centre_of [lindex $members $i]] mx my
      set distance [expr {abs($mx - $hx) + abs($my - $hy)}]
      if {$distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set here [lindex $members $pick]
    lappend path $here
    set members [lreplace $members $pick $pick]
  }

  set scan_input [$next findITerm SCD]
  set net [$scan_input getNet]
  $scan_input disconnect
  foreach member $path {
    [$member findITerm SCD] connect $net
    set net [[$member findITerm Q] getNet]
  }
  $scan_input connect $net
  lappend splices [list $chain [llength $path] [$inst getName] [$next getName] $best_distance]
}

# The chain report of the start, with the new counts
set file [open $reports/scan_chains.rpt w]
foreach line $report_lines {
  if {[regexp {^(chain (\d+)\s+\S+\s+)(\d+)( top flops.*)$} $line -> head chain count tail]} {
    foreach splice $splices {
      if {[lindex $splice 0] == $chain} {
        incr count [lindex $splice 1]
      }
    }
    set line [format "%s%3d%s" $head $count $tail]
  }
  puts $file $line
}
close $file

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
hold_start_cells LOCKED
detailed_placement
hold_start_cells START
check_placement -verbose -report_file_name $reports/eco_place_check_patch.rpt

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------
set cleared [clear_changed_wires]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $cleared nets lose their wires for the incremental route"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_grt_electrical.rpt
write_timing_summary eco_grt "after the patch and its global route, wires estimated from the routes" $corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Start cells keep their masters and places: repair sizes and buffers only
# around them. The list of them serves the later stages too.
set kept [lmap name [lsort [dict keys $start_cells]] { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set file [open $build/eco_start_cells.txt w]
puts $file [join $kept \n]
close $file
protect_cells $kept 1
hold_start_cells LOCKED

# The patch is small against the block, so repair may spend area freely
# on it: by default it stops where 1% of the period costs more than 1.2%
# of the cell area.
set_opt_config -area_per_period 20

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.10
detailed_placement
hold_start_cells START
protect_cells $kept 0
set cleared [clear_changed_wires]
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
check_placement -verbose -report_file_name $reports/eco_place_check.rpt
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/eco_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_repair_electrical.rpt
write_timing_summary eco_repair "after repair, wires estimated from the routes" $corners

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $reports/eco.rpt w]
puts $file [format "%-28s %s" "start database" $::env(START_DB)]
puts $file [format "%-28s %6d" "new registers" [llength $new_registers]]
puts $file [format "%-28s %6d" "gates copied" [llength $eco_gates]]
puts $file [format "%-28s %6d" "register pins rewired" $rewired]
puts $file [format "%-28s %6d" "dead gates swept" [llength $swept]]
puts $file [format "%-28s %6d" "diodes on dead nets" $diodes_removed]
puts $file [format "%-28s %6d" "spare clusters" [llength $spare_centres]]
puts $file [format "%-28s %6d" "spare and tie cells" [llength $spares]]
puts $file "leaf buffers"
foreach line $leaves {
  puts $file "  $line"
}
puts $file "scan splices"
foreach splice $splices {
  lassign $splice chain count first next distance
  puts $file [format "  chain %d  %2d registers between %s and %s, %.1f um from the group" $chain $count $first $next $distance]
}
close $file

save_stage 8_eco_grt
