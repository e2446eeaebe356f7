# ============================================================================
# flat_timing.tcl : top and tiles timed flat, one mode and corner
# ============================================================================

source flow/common.tcl

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set tile_run $::env(FLAT_TILE_RUN)
set top_run  $::env(FLAT_TOP_RUN)

# A speed grade (FLAT_GRADE) has functional constraints of its own and
# shares those of shift mode with the releases, unless it has its own.
set flat_grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
} elseif {$flat_grade ne "" && ($mode eq "func" || [file exists constraints/bdm_top_$flat_grade.$mode.sdc])} {
  set sdc constraints/bdm_top_$flat_grade.$mode.sdc
} else {
  set sdc constraints/bdm_top.$mode.sdc
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The parasitics are named by the cells' corner, as sign-off writes them:
# slow with maximum RC, fast with minimum RC.
set spef_corner [string map {sg13g2_stdcell_ {}} [lindex [dict get $corner_views $corner] 0]]
set tile_netlist $tile_run/layout/final.v
set top_netlist  $top_run/layout/final.v
set tile_spef    $tile_run/parasitics/$spef_corner.spef
set top_spef     $top_run/parasitics/$spef_corner.spef

set missing {}
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "ERROR: missing input: [join $missing {, }]"
  exit 1
}

set facts [open $build/session.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}
fact mode   $mode
fact corner $corner
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  fact input $file [file size $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1]
}
foreach file [list $tile_spef $top_spef] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      fact capacitance_unit $file $scale $unit
      break
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty and the tiles keep
# their hierarchy, which read_spef -path needs to join each tile's
# parasitics to the top's at the tile pins.
read_timing_views $corner
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bdm_top

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bdm_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  puts "ERROR: no bdm_tile instance in $top_netlist"
  exit 1
}
fact tiles {*}$tiles

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A warning while reading means a name matched nothing, so it stops the run.
set ::clock_tree_built 1
set case_sdc [expr {[info exists ::env(FLAT_CASE_SDC)] && $mode eq "func" ? $::env(FLAT_CASE_SDC) : ""}]
if {$case_sdc ne ""} {
  fact case $case_sdc
  with_output_to_variable messages { read_sdc $sdc; read_sdc $case_sdc }
} else {
  with_output_to_variable messages { read_sdc $sdc }
}
puts -nonewline $messages
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
if {[llength $faults]} {
  puts "ERROR: $sdc: [llength $faults] warnings while reading:\n[join $faults \n]"
  exit 1
}
set_propagated_clock [all_clocks]

set tile_clock   [get_clocks clk]
set tile_period  [get_property $tile_clock period]
fact period clk $tile_period
foreach clock [all_clocks] {
  set period([get_name $clock]) [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# Unconnected SRAM outputs and unused ports are listed too: only a driver
# whose net has a load counts as a miss.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unresolved 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    incr unresolved
    fact unresolved_annotation_line $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr loads [$load is_leaf]
  }
  if {$loads} {
    incr unannotated
    fact unannotated_net [get_full_name $net]
  }
}
fact unannotated_loaded $unannotated
fact unresolved_annotation $unresolved

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
fact setup_wns [sta::worst_slack -max]
fact setup_tns [sta::total_negative_slack -max]
fact hold_wns  [sta::worst_slack -min]
fact hold_tns  [sta::total_negative_slack -min]

set note "Flat timing, $mode mode, $corner corner: $top_netlist with [llength $tiles] tiles of $tile_netlist"
foreach {side name} {max setup min hold} {
  set file $reports/$name.rpt
  set channel [open $file w]
  puts $channel $note
  close $channel
  report_checks -path_delay $side -group_path_count 20 -format end >> $file
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4 >> $file
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Midway between early and late at each rising-edge register, as the port
# budgets count it. SRAMs and clock gates are no registers of the tree.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

set unmeasured 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [$pin instance]
  if {[get_property $cell is_memory]} continue
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue
  set name [get_full_name $pin]
  set owner top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set owner $tile
    }
  }
  set time [clock_arrival $pin]
  if {$time eq ""} {
    incr unmeasured
    continue
  }
  lappend arrivals($owner) $time
}
fact unmeasured_registers $unmeasured
foreach owner [concat top $tiles] {
  if {![info exists arrivals($owner)]} {
    puts "ERROR: no clock arrival measured at the registers of $owner"
    exit 1
  }
  set values $arrivals($owner)
  set mean($owner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  fact mean_arrival $owner [format %.6f $mean($owner)] [llength $values] \
    [format %.6f [tcl::mathfunc::min {*}$values]] [format %.6f [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Endpoints inside each tile
# ----------------------------------------------------------------------------
proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      lappend registers($tile) $cell
    }
  }
}
foreach tile $tiles {
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach end [sta::find_timing_paths -to $registers($tile) -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
      }
    }
    fact tile_${name}_wns $tile [expr {$worst eq "" ? "none" : [ns $worst]}]
  }
}

# ----------------------------------------------------------------------------
# Outside share of each tile port
# ----------------------------------------------------------------------------
# Counted, as the tile's port delays are, from the mean clock arrival at
# that tile's own registers. An input's share is the data arrival at the
# first cell inside the tile. An output's share is the output delay that
# the required time at the last cell inside the tile leaves: the next edge
# and the mean less uncertainty and that time for setup, and for hold the
# same edge and the mean plus uncertainty less that time. The uncertainty
# is the path's own, which the tile's constraints share.
proc crossing_point {points tile direction} {
  set index 0
  set inside_before [string match $tile/* [get_full_name [[lindex $points 0] pin]]]
  foreach point $points {
    set inside [string match $tile/* [get_full_name [$point pin]]]
    if {$direction eq "input" && $inside && !$inside_before} {
      return $point
    }
    if {$direction eq "output" && !$inside && $inside_before} {
      return [lindex $points [expr {$index - 1}]]
    }
    set inside_before $inside
    incr index
  }
  return ""
}

proc row {args} {
  puts $::rows [join $args \t]
}

proc leaf_pins {net direction} {
  if {![llength $net]} {
    return {}
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[$pin is_leaf]} {
      lappend found $pin
    }
  }
  return $found
}

# An antenna diode has no output, and a tile pin counts as a load.
proc real_loads {net skip} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] eq $skip} continue
    if {![$pin is_leaf] || [llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]]} {
      lappend found $pin
    }
  }
  return $found
}

set rows [open $build/ports.tsv w]
row instance port direction check status outside_ns transition launch capture slack_ns startpoint endpoint boundary uncertainty_ns
foreach tile $tiles {
  set timed(input) {}
  set timed(output) {}
  foreach hpin [get_pins -of_objects [get_cells $tile]] {
    set port [get_property $hpin lib_pin_name]
    set direction [get_property $hpin direction]
    set found 0
    foreach {side check} {max setup min hold} {
      foreach transition {rise fall} {
        set ends [sta::find_timing_paths -${transition}_through $hpin -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          incr found
          set point [crossing_point [$end points] $tile $direction]
          set launch [get_name [$end startpoint_clock]]
          set capture [get_name [$end endpoint_clock]]
          set startpoint [get_full_name [$end startpoint]]
          set endpoint [get_full_name [$end pin]]
          if {$point eq "" || $launch eq "" || $capture eq ""} {
            row $tile $port $direction $check unreadable - $transition $launch $capture [ns [$end slack]] $startpoint $endpoint - -
            continue
          }
          set target [sta::time_sta_ui [$end target_clk_time]]
          set edge [expr {$side eq "max" ? $target - min($period($launch), $period($capture)) : $target}]
          # A latch write gate captures at a falling edge, half a period
          # after the rising edge that launched the port's input.
          if {$side eq "max" && fmod($target, $period($launch)) > 1e-6} {
            set edge [expr {floor($target / $period($launch)) * $period($launch)}]
          }
          set tca    [sta::time_sta_ui [$end target_clk_arrival]]
          set margin [sta::time_sta_ui [$end margin]]
          set crpr   [sta::time_sta_ui [$end crpr]]
          set needed [sta::time_sta_ui [$end data_required_time]]
          set arrival [sta::time_sta_ui [$point arrival]]
          set slack [sta::time_sta_ui [$end slack]]
          if {$side eq "max"} {
            set required [expr {$arrival + $slack}]
            set uncertainty [expr {$tca - $margin + $crpr - $needed}]
          } else {
            set required [expr {$arrival - $slack}]
            set uncertainty [expr {$needed - $tca - $margin - $crpr}]
          }
          if {$direction eq "input"} {
            set outside [expr {$arrival - $edge - $mean($tile)}]
          } elseif {$side eq "max"} {
            set outside [expr {$edge + $tile_period + $mean($tile) - $uncertainty - $required}]
          } else {
            set outside [expr {$edge + $mean($tile) + $uncertainty - $required}]
          }
          row $tile $port $direction $check timed [format %.4f $outside] $transition $launch $capture \
            [ns [$end slack]] $startpoint $endpoint [get_full_name [$point pin]] [format %.4f $uncertainty]
        }
      }
    }
    if {$found} {
      lappend timed($direction) $hpin
      continue
    }

    # Why no path crosses this pin
    set inner [get_nets -quiet $tile/$port]
    if {$direction eq "input"} {
      set probe [lindex [leaf_pins $inner input] 0]
      set loads [real_loads $inner ""]
    } else {
      set probe [lindex [leaf_pins $inner output] 0]
      set loads [real_loads [get_nets -quiet -of_objects $hpin] [get_full_name $hpin]]
    }
    if {$probe eq "" || ![llength $loads]} {
      set status unused
    } elseif {[sta::is_clock $probe]} {
      set status clock
    } elseif {[sta::pin_sim_logic_value $probe] in {0 1}} {
      set status constant
    } else {
      set status untimed
    }
    foreach check {setup hold} {
      row $tile $port $direction $check $status - - - - - - - - -
    }
  }

  set file $reports/boundary_$tile.rpt
  set channel [open $file w]
  puts $channel "$note\nWorst paths into and out of $tile"
  close $channel
  foreach {direction way} {input into output "out of"} {
    if {![llength $timed($direction)]} continue
    foreach {side name} {max setup min hold} {
      set channel [open $file a]
      puts $channel "\n==== $name, $way $tile"
      close $channel
      report_checks -through $timed($direction) -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap} -digits 4 >> $file
    }
  }
}
close $rows

# ----------------------------------------------------------------------------
# Worst paths by clock and by tile port group
# ----------------------------------------------------------------------------
# Written only when FLAT_PATHS is set. A section with no path says so and
# is counted, so that an empty report can't pass for a clean one.
proc path_section {file title args} {
  set found [llength [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]]
  set channel [open $file a]
  puts $channel "\n==== $title"
  if {!$found} {
    puts $channel "no path"
  }
  close $channel
  if {$found} {
    report_checks {*}$args -format full_clock_expanded -fields {slew cap input_pins} -digits 4 >> $file
  }
  return $found
}

if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS)} {
  set file $reports/paths_clocks.rpt
  set channel [open $file w]
  puts $channel "$note\nWorst paths captured by each clock"
  close $channel
  set sections 0
  set empty 0
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {side name} {max setup min hold} {
      incr sections
      if {![path_section $file "$name, clock $clock" -to [get_clocks $clock] -path_delay $side -group_path_count 3]} {
        incr empty
      }
    }
  }
  fact path_report clocks $sections $empty

  set file $reports/paths_ports.rpt
  set channel [open $file w]
  puts $channel "$note\nWorst path through each tile port group, over [join $tiles {, }]"
  close $channel
  set groups {}
  foreach tile $tiles {
    foreach hpin [get_pins -of_objects [get_cells $tile]] {
      set group [regsub {\[[0-9]+\]$} [get_property $hpin lib_pin_name] {}]
      dict lappend groups [list $group [get_property $hpin direction]] $hpin
    }
  }
  set sections 0
  set empty 0
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key group direction
    foreach {side name} {max setup min hold} {
      incr sections
      if {![path_section $file "$name, $direction $group" -through [dict get $groups $key] -path_delay $side]} {
        incr empty
        fact path_missing ports $group $name
      }
    }
  }
  fact path_report ports $sections $empty
}

fact end complete
close $facts
