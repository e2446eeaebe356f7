# ============================================================================
# buffer_tree.tcl : buffer trees by location for high-fanout nets
# ============================================================================

# The pins that a net reaches through plain buffers, which are removed
# with their nets. Inverters and other cells are sinks.
proc tree_sinks {root} {
  set sinks {}
  set nets  [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  return $sinks
}

# Halves the sinks across the wider side of their box until each group
# has at most limit pins.
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $sinks]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half   [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Each group of at most eight sinks gets a buffer at its centre, and the
# buffers are grouped in turn, larger ones as the span grows, until a last
# buffer beside the driver takes the top of the tree. Returns the number
# of buffers.
proc buffer_tree {root prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set limit 8

  set sinks {}
  foreach iterm [tree_sinks $root] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sinks [list $x $y $iterm]
  }

  set depth   0
  set buffers 0
  while {[llength $sinks] > $limit} {
    set master [lindex $sizes [expr {min($depth, [llength $sizes] - 1)}]]
    set next   {}
    set count  0
    foreach group [split_groups $sinks $limit] {
      set name ${prefix}_${depth}_[incr count]
      set net  [odb::dbNet_create $block $name]
      set x    [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
      set y    [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set inst [place_buffer $master $name $x $y]
      move_sinks $group $net
      [$inst findITerm X] connect $net
      set input [$inst findITerm A]
      $input connect $root
      lappend next [list $x $y $input]
      incr buffers
    }
    set sinks $next
    incr depth
  }

  # Root buffer beside the driver, a port pin or a cell
  set port [lindex [$root getBTerms] 0]
  if {$port ne ""} {
    set box [[lindex [$port getBPins] 0] getBBox]
  } else {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
      }
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  set name ${prefix}_root
  set net  [odb::dbNet_create $block $name]
  set inst [place_buffer sg13g2_buf_16 $name $x $y]
  move_sinks $sinks $net
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $root

  # Repair would otherwise cut into the tree with buffers of its own.
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  expr {$buffers + 1}
}
