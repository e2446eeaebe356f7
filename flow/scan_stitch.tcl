# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================
# Sourced by the placement stage after its first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set strip_width   30.0
set first_stages  {*.stage1*}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < 2} {
  error "only [llength $flops] scan flops for two chains"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are halved at the median x, one chain a half. Within a half the
# chain leaves the pin side through the southern part in north-south
# strips, walking west, and comes back through the northern part, so that
# both of its ends lie near the pin window on the south edge.
proc strip_order {flops direction} {
  global strip_width
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 0] / $strip_width))}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set up    1
  foreach key $keys {
    set members [lsort -real -index 1 [dict get $strips $key]]
    if {!$up} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set up [expr {!$up}]
  }
  return $order
}

set by_x   [lsort -real -index 0 $flops]
set half   [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x $half end] [lrange $by_x 0 [expr {$half - 1}]]]

set chains {}
foreach part $halves {
  set by_y  [lsort -real -index 1 $part]
  set split [expr {[llength $by_y] / 2}]
  set south [lrange $by_y 0 [expr {$split - 1}]]
  set north [lrange $by_y $split end]
  set order [concat [strip_order $south west] [strip_order $north east]]
  set order [lmap flop $order { lindex $flop 2 }]

  # A chain must not end on a synchroniser's first stage.
  set last [llength $order]
  while {$last > 1 && [string match $first_stages [[lindex $order $last-1] getName]]} {
    incr last -1
  }
  if {$last < [llength $order]} {
    set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc q_net {inst index} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_chain_q_$index]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads goes, and with it every driver that then drives
# nothing, back to the tie cells.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set busy   0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set busy 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$busy} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

set report [open $reports/scan_chains.rpt w]
set index 0
set chain 0
foreach order $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst [incr index]]
  }

  # scan_out is tied low in the RTL until here: the port leaves its tie
  # and takes the last flop's output.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead $old
  }
  $bterm connect $previous

  puts $report [format "chain %d  %5d flops  %s -> %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
set buffers [buffer_tree [port_net scan_en] scan_en_tree]
puts "scan: [llength $chains] chains, $buffers buffers on scan_en"
