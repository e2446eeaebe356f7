# ============================================================================
# scan_enable_eco.tcl : clock gate test enables onto the scan enable
# ============================================================================

source [expr {$::env(LEVEL) eq "bdm_top" ? "flow/top_common.tcl" : "flow/common.tcl"}]
source flow/eco_common.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
record_start

set gate_master "sg13g2_slgcp_1"
set max_fanout  8
set apply       [expr {[info exists ::env(ECO_APPLY)] && $::env(ECO_APPLY)}]

# ----------------------------------------------------------------------------
# Net queries
# ----------------------------------------------------------------------------
# Buffers, delay cells and inverters pass a tree on; antenna diodes load
# no tree and are left out of every count.
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc inverting {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

proc diode {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [diode $iterm]} continue
    set iterm
  }
}

proc location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tree from a port through repeaters: polarity of each net, by net name
proc port_tree {port} {
  global block
  set polarity [dict create $port 0]
  set queue [list [$block findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![repeater $inst]} continue
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      dict set polarity [$out getName] [expr {[dict get $polarity [$net getName]] ^ [inverting $inst]}]
      lappend queue $out
    }
  }
  return $polarity
}

# Inversions from the clock port to a gate's clock pin
proc clock_polarity {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {[set source [driver $net]] ne "NULL"} {
    set inst [$source getInst]
    if {![repeater $inst]} {
      error "[pin_name $iterm]: the clock passes [$inst getName] ([[$inst getMaster] getName])"
    }
    incr inversions [inverting $inst]
    set net [[input_iterm $inst] getNet]
  }
  if {[$net getName] ne "clk"} {
    error "[pin_name $iterm]: the clock comes from [$net getName]"
  }
  expr {$inversions % 2}
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate clocked through an odd number of inversions is a latch array's
# write gate, which takes its enables while the clock is high.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {![llength $gates]} {
  error "no $gate_master in the start database"
}

set gate_kind [dict create]
set test_pins [dict create]
foreach gate $gates {
  set kind [expr {[clock_polarity [$gate findITerm CLK]] ? "latch write" : "register"}]
  dict set gate_kind [$gate getName] $kind
  dict set test_pins [pin_name [$gate findITerm SCE]] $gate
}

# ----------------------------------------------------------------------------
# Test enable trees
# ----------------------------------------------------------------------------
# A net of the test_mode tree is a test enable net when every load below
# it is a gate's test enable. The ECO moves the highest such repeater, or
# the test enable pin itself where its net also serves other loads.
set test_tree [port_tree test_mode]
set scan_tree [port_tree scan_en]

foreach gate $gates {
  set net [[$gate findITerm SCE] getNet]
  if {![dict exists $test_tree [$net getName]]} {
    error "[$gate getName]/SCE is on [$net getName], outside the test_mode tree"
  }
}

proc test_only {net} {
  global test_pins test_only_memo
  set name [$net getName]
  if {[info exists test_only_memo($name)]} {
    return $test_only_memo($name)
  }
  set result [expr {[llength [loads $net]] > 0}]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $test_pins [pin_name $iterm]]} continue
    if {![repeater $inst] || [output_net $inst] eq "NULL" || ![test_only [output_net $inst]]} {
      set result 0
    }
  }
  set test_only_memo($name) $result
  return $result
}

set moves {}
dict for {name polarity} $test_tree {
  set net [$block findNet $name]
  if {[test_only $net]} continue
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $test_pins [pin_name $iterm]]} {
      lappend moves [list $iterm $polarity]
    } elseif {[repeater $inst] && [output_net $inst] ne "NULL" && [test_only [output_net $inst]]} {
      lappend moves [list $iterm $polarity]
    }
  }
}
if {[test_only [$block findNet test_mode]]} {
  error "test_mode reaches test enables alone, so the port itself would move"
}

# Gates below each moved pin, by kind
proc gates_below {iterm} {
  global test_pins gate_kind
  if {[dict exists $test_pins [pin_name $iterm]]} {
    return [list [dict get $gate_kind [[dict get $test_pins [pin_name $iterm]] getName]]]
  }
  set kinds {}
  foreach load [loads [output_net [$iterm getInst]]] {
    lappend kinds {*}[gates_below $load]
  }
  return $kinds
}

proc kind_counts {kinds} {
  format "%d/%d" [llength [lsearch -all $kinds register]] [llength [lsearch -all $kinds "latch write"]]
}

# ----------------------------------------------------------------------------
# New drivers
# ----------------------------------------------------------------------------
# Each moved pin goes to the nearest net of the scan_en tree with the
# polarity that its test_mode net had, while that net's fanout stays
# within the limit. A spare inverter serves a pin that no such net can.
set fanout [dict create]
dict for {name polarity} $scan_tree {
  dict set fanout $name [llength [loads [$block findNet $name]]]
}

proc nearest_scan_net {iterm polarity} {
  global block scan_tree fanout max_fanout
  lassign [location $iterm] x y
  set best ""
  set best_distance 0
  dict for {name net_polarity} $scan_tree {
    if {$net_polarity != $polarity || [dict get $fanout $name] >= $max_fanout} continue
    set source [driver [$block findNet $name]]
    if {$source eq "NULL"} continue
    lassign [location $source] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc nearest_spare_inverter {iterm} {
  global block used_spares
  lassign [location $iterm] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![inverting $inst] || [$inst getName] in $used_spares} continue
    lassign [location [input_iterm $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set used_spares {}
set edits {}
foreach move [lsort -command {apply {{a b} {string compare [pin_name [lindex $a 0]] [pin_name [lindex $b 0]]}}} $moves] {
  lassign $move iterm polarity
  set old [[$iterm getNet] getName]
  lassign [nearest_scan_net $iterm $polarity] target distance
  if {$target ne ""} {
    dict incr fanout $target
    lappend edits [list [pin_name $iterm] $old $target [format %.1f $distance] [kind_counts [gates_below $iterm]] ""]
    continue
  }
  set spare [nearest_spare_inverter $iterm]
  if {$spare eq ""} {
    error "no scan_en net or spare inverter can drive [pin_name $iterm]"
  }
  lassign [nearest_scan_net [input_iterm $spare] [expr {!$polarity}]] target distance
  if {$target eq ""} {
    error "no scan_en net can drive spare [$spare getName]"
  }
  lappend used_spares [$spare getName]
  dict incr fanout $target
  set spare_net "scan_enable_[$spare getName]"
  lappend edits [list [pin_name [input_iterm $spare]] [[[input_iterm $spare] getNet] getName] $target [format %.1f $distance] - spare]
  lappend edits [list [pin_name [output_iterm $spare]] "" $spare_net 0 - spare]
  lassign [location $iterm] x y
  lassign [location [output_iterm $spare]] sx sy
  lappend edits [list [pin_name $iterm] $old $spare_net [format %.1f [expr {abs($sx - $x) + abs($sy - $y)}]] [kind_counts [gates_below $iterm]] ""]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $reports/scan_enable_eco.rpt w]
puts $file "Clock gates of $level ([llength $gates], master $gate_master)"
set units [dict create]
foreach gate $gates {
  set name [$gate getName]
  regsub {\.u_cell$} $name {} wrapper
  regsub -all {\\?\[[0-9]+\\?\]} $wrapper {[*]} group
  dict incr units [list [dict get $gate_kind $name] $group]
}
dict for {key count} $units {
  lassign $key kind group
  puts $file [format "  %-12s %4d  %s" $kind $count $group]
}
foreach kind {register "latch write"} {
  puts $file [format "  %-12s %4d  total" $kind [llength [lsearch -all [dict values $gate_kind] $kind]]]
}
puts $file ""
puts $file "Moved pins ([llength $edits])"
puts $file [format "  %-48s %-28s %-28s %9s %14s" pin "from net" "to net" "um" "register/latch"]
foreach edit $edits {
  lassign $edit pin old new distance count note
  puts $file [format "  %-48s %-28s %-28s %9s %14s %s" $pin $old $new $distance $count $note]
}
puts $file ""
puts $file "Scan enable nets that take new loads"
foreach name [lsort -unique [lmap edit $edits { lindex $edit 2 }]] {
  if {![dict exists $scan_tree $name]} continue
  set net [$block findNet $name]
  set source [driver $net]
  puts $file [format "  %-28s %-22s fanout %d -> %d" $name [[[$source getInst] getMaster] getName] \
    [llength [loads $net]] [dict get $fanout $name]]
}
close $file
puts "scan enable eco: [llength $gates] gates, [llength $edits] pin moves, [llength $used_spares] spares"

if {!$apply} {
  exit
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
set touched {}
foreach edit $edits {
  lassign $edit pin old new
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
  }

  # The scan enable tree and the cells on it are dont_touch, which the
  # change keeps once the pin has moved.
  set protected [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old_net [$iterm getNet]
    set old_protected [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_protected
    lappend touched [$old_net getName]
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $protected 0]
  $net setDoNotTouch [lindex $protected 1]
  lappend touched $new
}
set touched [close_rewire $touched $build]
set file [open $build/spares_used.txt w]
puts $file [join $used_spares \n]
close $file
save_stage 9_rewire
