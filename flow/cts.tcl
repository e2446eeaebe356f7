# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/common.tcl

set corners {slow fast}
read_timing_views $corners
load_stage 5_place
read_constraints func
set_wire_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives the SRAM clock pins a branch of their own, which
# reached them ahead of the registers that capture their read data. They
# are taken off the clock here and hung on those registers' part of the
# tree once it is built.
set sram_clock_pins {A_CLK B_CLK}

proc sram_instances {} {
  global block
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
}

# Registers reached from a pin through buffers and inverters alone
proc capture_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst   [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match sg13g2_sdfrbp* $master] && [[$sink getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  lsort -unique $found
}

set clock_root [$block findNet clk]
set captures {}
foreach sram [sram_instances] {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]]} {
      lappend registers {*}[capture_registers $iterm]
    }
  }
  if {![llength $registers]} {
    error "no register captures the read data of [$sram getName]"
  }
  dict set captures $sram [lsort -unique $registers]
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    if {[$iterm getNet] ne $clock_root} {
      error "[$sram getName]/$pin is not on the clock net"
    }
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The libraries allow a fanout of 8 on every net, clocks included, so the
# leaf clusters hold at most 8 pins. Skew is bounded, or the builder would
# spend it on data paths.
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -max_skew 0.15

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of the capture registers' leaf type, fed from the
# net that feeds that leaf, so that its clock pins see the same number of
# stages. A feeding net already at the fanout limit gives way to the next
# leaf of the same registers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc fanout_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that reaches the clock port through plain buffers alone
proc ungated {net} {
  global clock_root
  while {$net ne $clock_root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Late clock arrival at a pin
proc late_arrival {corner pin} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

# Arrival at an SRAM's clock pins and the mean at its capture registers
proc sram_offset {corner sram registers} {
  global sram_clock_pins
  set pin   [late_arrival $corner [$sram getName]/[lindex $sram_clock_pins 0]]
  set times [lmap register $registers { late_arrival $corner [$register getName]/CLK }]
  list $pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set max_fanout 8
set buffers {}
set report [open $reports/cts_sram_clocks.rpt w]

# A grade that clocks the SRAMs ahead of their capture registers
# (sram_clock_advance, in ns at the slow corner) takes the feeding net
# from anywhere in the ungated tree near the macro: the one whose arrival
# plus a buffer comes closest to the capture registers' mean less the
# advance.
set sram_clock_advance [setting sram_clock_advance 0.0]
set sram_buffer_delay  0.12
set sram_feed_reach    [setting sram_feed_reach 300.0]

# The trunk is built of inverter pairs, so a feeding net may lie behind
# buffers and inverters, with an even number of inversions.
proc true_clock {net} {
  global clock_root
  set inversions 0
  while {$net ne $clock_root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2 == 0}]
}

proc tree_feeders {} {
  global block clock_root max_fanout
  set feeders {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $clock_root} continue
    if {[fanout_of $net] >= $max_fanout || ![true_clock $net]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lappend feeders $net $driver
  }
  return $feeders
}

if {$sram_clock_advance > 0} {
  estimate_parasitics -placement
  set dbu      [$block getDbUnitsPerMicron]
  set feeders  [tree_feeders]
  set arrivals {}
  foreach {net driver} $feeders {
    set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]} }] 0]
    dict set arrivals $net [late_arrival slow [$driver getName]/[$output getName]]
  }
}

dict for {sram registers} $captures {
  if {$sram_clock_advance > 0} {
    set times  [lmap register $registers { late_arrival slow [$register getName]/CLK }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_advance}]
    set pin_box [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]
    set best {}
    set reached 0
    foreach {net driver} $feeders {
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
      if {$distance > $sram_feed_reach || [fanout_of $net] >= $max_fanout} continue
      incr reached
      set error [expr {abs([dict get $arrivals $net] + $sram_buffer_delay - $target)}]
      if {![llength $best] || $error < [lindex $best 1]} {
        set best [list $net $error $driver]
      }
    }
    if {![llength $best]} {
      error "no free ungated clock net within $sram_feed_reach um of [$sram getName]"
    }
    lassign $best feeder error chosen
    puts $report [format "%-44s target %.3f ns, %d free nets within reach, nearest %.3f ns off" \
      [$sram getName] $target $reached $error]
  } else {
    set leaves {}
    foreach register $registers {
      set leaf [driver_of [[$register findITerm CLK] getNet]]
      if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        dict incr leaves $leaf
      }
    }
    set chosen ""
    foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
      set feeder [[$leaf findITerm A] getNet]
      if {[fanout_of $feeder] < $max_fanout && [ungated $feeder]} {
        set chosen $leaf
        break
      }
    }
    if {$chosen eq ""} {
      error "every leaf of the registers behind [$sram getName] is fed by a full net"
    }
  }

  set name   [regsub -all {[^A-Za-z0-9_]} [$sram getName] _]
  set master [expr {$sram_clock_advance > 0 ? [$db findMaster sg13g2_buf_4] : [$chosen getMaster]}]
  set buffer [odb::dbInst_create $block $master sram_clock_$name]
  set net    [odb::dbNet_create $block sram_clock_${name}_net]
  $net setSigType CLOCK
  set pins [lmap pin $sram_clock_pins { $sram findITerm $pin }]
  set box  [[lindex $pins 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feeder
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set buffers $sram $buffer
  puts $report [format "%-44s %3d capture registers, leaf %s on %s" \
    [$sram getName] [llength $registers] [$chosen getName] [$feeder getName]]
}

# The buffer drives two pins where the leaf drives eight, so it is sized
# to the capture registers' mean arrival at the slow corner.
detailed_placement
foreach sram [dict keys $buffers] {
  set buffer [dict get $buffers $sram]
  set best   {}
  foreach size {1 2 4 8} {
    $buffer swapMaster [$db findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    lassign [sram_offset slow $sram [dict get $captures $sram]] pin mean
    set offset [expr {abs($pin - $mean + $sram_clock_advance)}]
    if {![llength $best] || $offset < [lindex $best 1]} {
      set best [list $size $offset]
    }
  }
  $buffer swapMaster [$db findMaster sg13g2_buf_[lindex $best 0]]
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
  puts $report [format "%-44s buffer sg13g2_buf_%s, %.3f ns off at the slow corner" [$sram getName] {*}$best]
}
close $report

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
set file [open $reports/cts_sram_arrivals.rpt w]
puts $file [format "%-6s %-44s %8s %8s %8s" corner SRAM pins captures offset]
foreach corner $corners {
  dict for {sram registers} $captures {
    lassign [sram_offset $corner $sram $registers] pin mean
    puts $file [format "%-6s %-44s %8.3f %8.3f %8.3f" $corner [$sram getName] $pin $mean [expr {$pin - $mean}]]
  }
}
close $file
write_timing_summary cts_tree "after the tree, before repair, wires estimated from the placement" $corners

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SRAM inputs ask for up to 1.13 ns of hold at the slow corner, which
# the hold margin covers with some room for the routed wires.
# A grade may repair setup with a margin, for the gap between the wires
# estimated here and the sign-off's extraction.
set setup_margin [setting setup_repair_margin 0.0]
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin 0.10

detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.rpt
check_macros
global_connect
check_supplies $reports

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
write_timing_summary cts "after the tree and repair, wires estimated from the placement" $corners

save_stage 6_cts
