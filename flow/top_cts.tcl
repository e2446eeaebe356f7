# ============================================================================
# top_cts.tcl : clock trunk, trees and timing repair of the top
# ============================================================================

source flow/top_common.tcl

set corners {slow fast}
read_timing_views $corners
read_tile_timing_view $corners
load_stage 5_place
read_constraints func
set_wire_settings
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queue SRAM clock pins
# ----------------------------------------------------------------------------
# Each read data pin drives one capture flop beside the macro. The clock
# pins are taken off the clock here and hung on the capture flops' part of
# the tree once it is built, so that the macro and its captures are
# clocked together.
set sram_clock_pins {A_CLK B_CLK}
set queue_macros    [instances_of RM_IHPSG13_2P_256x32*]
set captures        {}

foreach macro $queue_macros {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    error "no register captures the read data of [$macro getName]"
  }
  dict set captures $macro [lsort -unique $registers]
  foreach pin $sram_clock_pins {
    set iterm [$macro findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$macro getName]/$pin is not on clk"
    }
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Places of the trunk
# ----------------------------------------------------------------------------
# The channels carry no rows, so the first buffer of each clock stands in
# the arm's lowest row at the mouth of the south channel. The splits sit on
# the arm's centre line, between the four tile clock pins.
proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [microns [[$row getBBox] yMin]]
}
set row_ys       [lsort -real -unique $row_ys]
set lowest_row   [lindex $row_ys 0]
set highest_row  [lindex $row_ys end]
set centre_y     [expr {[microns [[$block getDieArea] yMax]] / 2}]

proc row_near {y} {
  global row_ys
  set best [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

proc port_x {name} {
  global block
  lassign [box_microns [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]] llx - urx
  expr {($llx + $urx) / 2}
}

set tiles [instances_of $tile_master]
set tile_pins {}
foreach tile $tiles {
  lassign [box_microns [[$tile findITerm clk] getBBox]] llx lly urx ury
  dict set tile_pins [$tile getName] [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
}
set tile_xs  [lmap {name place} $tile_pins { lindex $place 0 }]
set centre_x [expr {([tcl::mathfunc::min {*}$tile_xs] + [tcl::mathfunc::max {*}$tile_xs]) / 2}]
set clk_x    [port_x clk]
set aclk_x   [port_x aclk]

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
# clk enters at the mouth buffer, which feeds the tile split and the root
# of the top's own tree. The split drives a symmetric H to one buffer
# beside each tile clock pin, so the four pins see equal wires and stages.
# Every top register hangs below the root, which is delayed after the tree
# is built so that the top registers are clocked with the tiles' own
# registers.
set trunk_cell sg13g2_buf_8
set leaf_cell  sg13g2_buf_4
set delay_cell sg13g2_buf_2

# The buffer command numbers the names that it is given, which are put back
# so that the reports name the trunk plainly.
proc trunk_buffer {inst name net_name} {
  global trunk_names
  $inst rename $name
  [[$inst findITerm X] getNet] rename $net_name
  lappend trunk_names $name
  return $inst
}

set mouth [trunk_buffer [insert_buffer -net clk -buffer_cell $trunk_cell -location [list $clk_x $lowest_row] \
  -buffer_name clk_mouth -net_name clk_trunk] clk_mouth clk_trunk]
set trunk_net [[$mouth findITerm X] getNet]

set split [trunk_buffer [insert_buffer -load_pins [lmap name [dict keys $tile_pins] { get_pins $name/clk }] \
  -buffer_cell $trunk_cell -location [list $centre_x [row_near $centre_y]] \
  -buffer_name clk_tile_split -net_name clk_tiles] clk_tile_split clk_tiles]

set tile_leaves {}
dict for {name place} $tile_pins {
  lassign $place x y
  set row [expr {$y < $centre_y ? $lowest_row : $highest_row}]
  lappend tile_leaves [trunk_buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $leaf_cell \
    -location [list $x $row] -buffer_name clk_leaf -net_name clk_leaf] clk_leaf_$name clk_$name]
}

set register_pins {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$split getName]} {
    lappend register_pins [get_pins [$iterm getName]]
  }
}
set root [trunk_buffer [insert_buffer -load_pins $register_pins -buffer_cell $trunk_cell \
  -location [list $centre_x [row_near [expr {$centre_y - 4 * 3.78}]]] \
  -buffer_name clk_root -net_name clk_root] clk_root clk_registers]

# ----------------------------------------------------------------------------
# AXI clock trunk
# ----------------------------------------------------------------------------
# aclk reaches only top registers, and it is delayed after its tree to the
# core clock's registers, with which it is timed.
set axi_mouth [trunk_buffer [insert_buffer -net aclk -buffer_cell $trunk_cell -location [list $aclk_x $lowest_row] \
  -buffer_name aclk_mouth -net_name aclk_trunk] aclk_mouth aclk_trunk]
set axi_root [trunk_buffer [insert_buffer -net [[$axi_mouth findITerm X] getNet] -buffer_cell $trunk_cell \
  -location [list [expr {$centre_x + 10}] [row_near [expr {$centre_y - 4 * 3.78}]]] \
  -buffer_name aclk_root -net_name aclk_root] aclk_root aclk_registers]

detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The libraries allow a fanout of 8 on every net, clocks included, so the
# leaf clusters hold at most 8 pins. Skew is bounded, or the builder would
# spend it on data paths. The tree is built of buffers alone, because the
# queue SRAM clock buffers below copy their captures' leaf buffer. With a
# lockup latch among the sinks the builder otherwise turns to inverters.
set root_nets [list [[$root findITerm X] getNet] [[$axi_root findITerm X] getNet]]

# The trees below the clock gates are built first, since a gate's own net
# keeps no tree unless it is listed. The register trees are then balanced
# with the time behind each gate.
set gated_nets [lmap gate [instances_of sg13g2_slgcp_1] { [$gate findITerm GCLK] getNet }]
set tree_options [list -sink_clustering_size 8 -distance_between_buffers 300 -apply_ndr half \
  -max_skew [setting top_clock_max_skew 0.15] -no_inverters]

# Without a slew aim the builder takes the libraries' pace, a sharp edge
# that leaves drive with large cells. A setting gives the aim at the
# registers' clock pins at the slow corner.
if {[setting top_clock_max_slew {}] ne {}} {
  lappend tree_options -max_slew [setting top_clock_max_slew {}]
}

estimate_parasitics -placement
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] {*}$tree_options
}
clock_tree_synthesis -clk_nets [lmap net $root_nets { $net getName }] {*}$tree_options

# ----------------------------------------------------------------------------
# Root branches
# ----------------------------------------------------------------------------
# A small tree comes back one level deep, with all its leaves on the root,
# past the libraries' fanout of 8. Such a root gets branch buffers, each
# beside its group of leaves, before the roots are delayed and balanced.
foreach net $root_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [$iterm getName] [microns $x] [microns $y]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads  [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  set root_name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathfunc::max {*}[lmap load $members { lindex $load 1 }]] / 2 \
               + [tcl::mathfunc::min {*}[lmap load $members { lindex $load 1 }]] / 2}]
    set y [expr {[tcl::mathfunc::max {*}[lmap load $members { lindex $load 2 }]] / 2 \
               + [tcl::mathfunc::min {*}[lmap load $members { lindex $load 2 }]] / 2}]
    trunk_buffer [insert_buffer -load_pins [lmap load $members { get_pins [lindex $load 0] }] \
      -buffer_cell $trunk_cell -location [list $x [row_near $y]] \
      -buffer_name ${root_name}_branch -net_name ${root_name}_branch] \
      ${root_name}_branch_$group ${root_name}_group_$group
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Queue SRAM clock buffers
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its captures' leaf type, fed from the net
# that feeds that leaf, so that its clock pins see the same stages, and is
# then sized to the captures' mean arrival.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc fanout_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set max_fanout  8
set sram_buffers {}
set sram_direct  {}

# A grade that clocks the queue SRAMs ahead of their captures
# (sram_clock_advance, in ns at the slow corner) feeds each macro's buffer
# from the tree net near it whose arrival plus a buffer comes closest to
# the captures' mean less the advance.
set sram_clock_advance [setting top_sram_clock_advance [setting sram_clock_advance 0.0]]
set sram_buffer_delay  0.12
set sram_feed_reach    [setting sram_feed_reach 300.0]

proc advanced_feeder {macro registers} {
  global block dbu max_fanout sram_clock_pins sram_clock_advance sram_buffer_delay sram_feed_reach
  estimate_parasitics -placement
  set capture_pins [lmap register $registers { get_pins [$register getName]/CLK }]
  set target [expr {[mean_arrival slow $capture_pins] - $sram_clock_advance}]
  set pin_box [[$macro findITerm [lindex $sram_clock_pins 0]] getBBox]
  set best {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [fanout_of $net] >= $max_fanout} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
    if {$distance > $sram_feed_reach} continue
    set error [expr {abs([clock_arrival slow [get_pins [$driver getName]/X]] + $sram_buffer_delay - $target)}]
    if {![llength $best] || $error < [lindex $best 1]} {
      set best [list $driver $error]
    }
  }
  if {![llength $best]} {
    error "no free clock net within $sram_feed_reach um of [$macro getName]"
  }
  return [lindex $best 0]
}

dict for {macro registers} $captures {
  if {$sram_clock_advance > 0} {
    set feeding [advanced_feeder $macro $registers]
    set name   [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sram_clock_$name]
    set net    [odb::dbNet_create $block sram_clock_${name}_net]
    $net setSigType CLOCK
    set pins [lmap pin $sram_clock_pins { $macro findITerm $pin }]
    set box  [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$feeding findITerm X] getNet]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    dict set sram_buffers $macro $buffer
    continue
  }
  set leaves {}
  foreach register $registers {
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      dict incr leaves $leaf
    }
  }
  set chosen ""
  foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
    if {[fanout_of [[$leaf findITerm A] getNet]] < $max_fanout} {
      set chosen $leaf
      break
    }
  }
  # With every feeding net full, the clock pins join a capture leaf's own
  # net that has room, which puts them at their captures' arrival.
  if {$chosen eq ""} {
    set pins [lmap pin $sram_clock_pins { $macro findITerm $pin }]
    foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[fanout_of $leaf_net] + [llength $pins] <= $max_fanout} {
        foreach iterm $pins {
          $iterm connect $leaf_net
        }
        dict set sram_direct $macro $leaf
        set chosen $leaf
        break
      }
    }
    if {$chosen eq ""} {
      error "every leaf of the captures of [$macro getName] and every net above them is full"
    }
    continue
  }

  set name   [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
  set buffer [odb::dbInst_create $block [$chosen getMaster] sram_clock_$name]
  set net    [odb::dbNet_create $block sram_clock_${name}_net]
  $net setSigType CLOCK
  set pins [lmap pin $sram_clock_pins { $macro findITerm $pin }]
  set box  [[lindex $pins 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set sram_buffers $macro $buffer
}
detailed_placement

set sram_report [open $reports/cts_sram_clocks.rpt w]
puts $sram_report [format "%-40s %-14s %8s %8s" macro buffer pins captures]
dict for {macro buffer} $sram_buffers {
  set capture_pins [lmap register [dict get $captures $macro] { get_pins [$register getName]/CLK }]
  set best {}
  foreach size {1 2 4 8} {
    $buffer swapMaster [$db findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    set offset [expr {abs([clock_arrival slow [$macro getName]/A_CLK] - [mean_arrival slow $capture_pins] + $sram_clock_advance)}]
    if {![llength $best] || $offset < [lindex $best 1]} {
      set best [list $size $offset]
    }
  }
  $buffer swapMaster [$db findMaster sg13g2_buf_[lindex $best 0]]
  set_dont_touch [get_cells [$buffer getName]]
  estimate_parasitics -placement
  puts $sram_report [format "%-40s %-14s %8.3f %8.3f" [$macro getName] [[$buffer getMaster] getName] \
    [clock_arrival slow [$macro getName]/A_CLK] [mean_arrival slow $capture_pins]]
}
close $sram_report

# ----------------------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------------------
# The top's registers are to be clocked after the tile pins by the tile's
# insertion delay, so buffers go in ahead of each root until the mean
# arrival of its registers comes within half a stage of the aim. aclk's
# registers are then brought to clk's.
proc delay_root {clock root aim corner} {
  global delay_cell
  set pin    [get_pins [$root getName]/A]
  set start  [clock_arrival $corner $pin]
  set stages 0
  while 1 {
    set now  [clock_arrival $corner $pin]
    set step [expr {$stages ? ($now - $start) / $stages : 0.1}]
    if {$aim - ($now - $start) < $step / 2} break
    incr stages
    trunk_buffer [insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -buffer_name ${clock}_delay -net_name ${clock}_delay] ${clock}_delay_$stages ${clock}_delayed_$stages
    estimate_parasitics -placement
  }
  list $stages [expr {[clock_arrival $corner $pin] - $start}]
}

estimate_parasitics -placement
set core_pins [register_clock_pins clk]
set axi_pins  [register_clock_pins aclk]
set tile_clock_pins [lmap name [dict keys $tile_pins] { get_pins $name/clk }]

set tile_arrival [mean_arrival slow $tile_clock_pins]
set tile_slew    [tcl::mathfunc::max {*}[lmap pin $tile_clock_pins { pin_slew slow $pin }]]
set tile_path    [tile_insertion slow $tile_slew]
set core_arrival [mean_arrival slow $core_pins]
lassign [delay_root clk $root [expr {$tile_arrival + $tile_path - $core_arrival}] slow] core_stages core_delay

set core_arrival [mean_arrival slow $core_pins]
set axi_arrival  [mean_arrival slow $axi_pins]
lassign [delay_root aclk $axi_root [expr {$core_arrival - $axi_arrival}] slow] axi_stages axi_delay
detailed_placement

# Repair must leave the trunk and the delays as they are.
set_dont_touch [get_cells $trunk_names]

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
constrain_tile_outputs
estimate_parasitics -placement

set file [open $reports/cts_trunk.rpt w]
puts $file [format "%-24s %2d x %s, %.3f ns at slow" "clk root delay" $core_stages $delay_cell $core_delay]
puts $file [format "%-24s %2d x %s, %.3f ns at slow" "aclk root delay" $axi_stages $delay_cell $axi_delay]
close $file
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
write_timing_summary cts_tree "after the trunk and trees, before repair, wires estimated from the placement" $corners

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The queue SRAM inputs ask for about 1 ns of hold, which the margin covers
# with some room for the routed wires.
# A grade may repair setup with a margin, for the gap between the wires
# estimated here and the sign-off's extraction.
set setup_margin [setting top_setup_repair_margin 0.0]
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
write_clock_report $reports/cts_clock.rpt "after the tree and repair, wires estimated from the placement" $corners

save_stage 6_cts
