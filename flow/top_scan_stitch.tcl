# ============================================================================
# top_scan_stitch.tcl : top chains through the tiles, scan_en tree
# ============================================================================
# Sourced by the top's placement stage after its first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   8
set first_stages  {*.stage1*}
set tree_fanout   8
set tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc centre {object} {
  global dbu
  set box [$object getBBox]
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
    if {[[$inst getMaster] isBlock]} continue
    set inputs {}
    set busy 0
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

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------
# Chain c enters at scan_in[c], runs through chain c mod 2 of tile c / 2,
# leaves the tile at its scan_out pin and ends in a share of the top's own
# flops before scan_out[c]. The RTL already joins scan_in[c] to the tile.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bdm_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
if {[dict size $tiles] != $chain_count / 2} {
  error "expected [expr {$chain_count / 2}] tiles, found [dict size $tiles]"
}

# The port that drives a net, through any buffers placement put in
proc driving_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set tile_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile  [dict get $tiles u_tile[expr {$chain / 2}]]
  set iterm [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  if {[driving_port [$input getNet]] ne "scan_in\[$chain\]"} {
    error "scan_in\[$chain\] does not reach [$tile getName]/[[$input getMTerm] getName]"
  }
  lappend tile_outputs $iterm
}

# ----------------------------------------------------------------------------
# Shares of the top's flops
# ----------------------------------------------------------------------------
# The flops are split at the median x and then at the median y of each half,
# one quarter for the tile whose pins face it, and each quarter is halved
# in x for the tile's two chains. So every chain gets the same number of top
# flops, and the tile chains are equal, so the chains are balanced.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $x $y $inst $clock]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

proc halves {items index} {
  set sorted [lsort -real -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]
}

lassign [halves $flops 0] west east
lassign [halves $west 1] south_west north_west
lassign [halves $east 1] south_east north_east
set quarters [list $north_west $north_east $south_west $south_east]

set shares {}
foreach quarter $quarters {
  lappend shares {*}[halves $quarter 0]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each share is walked from the tile's scan_out pin to the nearest flop not
# yet taken. The core clock's flops come first and the AXI clock's last, so
# a chain changes clock at most once.
proc walk {start share} {
  lassign $start x y
  set order {}
  set left $share
  while {[llength $left]} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign $flop x y
  }
  return $order
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [lindex $shares $chain]
  set start [centre [lindex $tile_outputs $chain]]
  set core  [lsearch -all -inline -exact -index 3 $share clk]
  set other [lsearch -all -inline -not -exact -index 3 $share clk]
  set order [walk $start $core]
  if {[llength $other]} {
    set from $start
    if {[llength $order]} {
      set from [lrange [lindex $order end] 0 1]
    }
    lappend order {*}[walk $from $other]
  }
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

# A chain that passes from one clock to another gets a latch at the change,
# transparent while the launching clock is low, so that the capturing flop
# takes the bit held from the launching edge and its own clock may arrive
# after the launching one. It stands beside the launching element, so that
# both hang on one leaf of the tree.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [expr {double([[$row getBBox] yMin]) / $dbu}]
}
set lowest_row  [tcl::mathfunc::min {*}$row_ys]
set highest_row [tcl::mathfunc::max {*}$row_ys]

proc lockup_latch {name data clock_net place} {
  global block dbu lockup_master tie_master lowest_row highest_row
  lassign $place x y
  set y [expr {min(max($y, $lowest_row), $highest_row)}]
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie   [odb::dbInst_create $block $tie_master [string map {lockup tie} $name]]
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block [$tie getName]_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# A clock gate's output belongs to the clock on its input, so registers
# behind a gate need no lockup latch against the free ones.
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return $net
}

set report  [open $reports/scan_chains.rpt w]
set index   0
set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set tile_output [lindex $tile_outputs $chain]

  # The port leaves the tile's output, and whatever placement put between
  # them goes.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead $old
  }
  set previous [$tile_output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_tile_out_$chain]
    $tile_output connect $previous
  }

  set tile       [$tile_output getInst]
  set clock_net  [[$tile findITerm clk] getNet]
  set launcher   [$tile_output getName]
  set place      [centre $tile_output]
  set count      0
  foreach inst $order {
    set capture_net [[$inst findITerm CLK] getNet]
    if {[[clock_source $capture_net] getName] ne [[clock_source $clock_net] getName]} {
      set name     scan_lockup_${chain}_[incr count]
      set previous [lockup_latch $name $previous $clock_net $place]
      lappend lockups [format "lockup %-18s chain %d  %s -> %s  after %s  before %s" $name $chain \
        [$clock_net getName] [$capture_net getName] $launcher [$inst getName]]
    }
    [$inst findITerm SCD] connect $previous
    set previous  [q_net $inst [incr index]]
    set clock_net $capture_net
    set launcher  [$inst getName]
    set place     [centre $inst]
  }
  $bterm connect $previous

  set clocks [lsort -unique [lmap inst $order { [clock_source [[$inst findITerm CLK] getNet]] getName }]]
  puts $report [format "chain %d  %-8s %5d top flops  clocks %-10s %s -> %s" $chain \
    [[$tile_output getInst] getName] [llength $order] [join $clocks ,] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach line $lockups {
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# The scan enables of the top's flops and the tiles' scan_en pins are split
# across the wider side until each group has at most eight pins, and each
# group gets a buffer at its centre. The same is done with the buffers,
# which grow with the span they drive, until a last buffer at the mouth of
# the south channel drives the top of the tree.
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

# Placement may already have buffered the net: those buffers go, and their
# loads join the new tree.
set enable   [port_net scan_en]
set sinks    {}
set old_nets {}
set nets     [list [list $enable 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SCE" || ($master eq "bdm_tile" && $pin eq "scan_en")} {
      if {$inverted} {
        error "[$inst getName]/$pin takes scan_en inverted"
      }
      lassign [centre $iterm] x y
      lappend sinks [list $x $y $iterm]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$inverted ^ ($kind eq "inv")}]]
        lappend old_nets $output
      }
    } elseif {$net ne $enable} {
      error "scan_en reaches [$inst getName] ($master) behind a buffer"
    }
  }
}

# A buffer and its output net may not share a name, which a Verilog netlist
# can't hold, so the net takes a suffix.
proc tree_buffer {name master x y sinks} {
  global block dbu enable
  set net  [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  set input [$inst findITerm A]
  $input connect $enable
  return $input
}

set depth   0
set buffers 0
while {[llength $sinks] > $tree_fanout} {
  set master [$db findMaster [lindex $tree_buffers [expr {min($depth, [llength $tree_buffers] - 1)}]]]
  set next  {}
  set count 0
  foreach group [split_groups $sinks $tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set input [tree_buffer scan_en_tree_${depth}_[incr count] $master $x $y $group]
    lappend next [list $x $y $input]
    incr buffers
  }
  set sinks $next
  incr depth
}

# Root at the mouth of the south channel, where the port's wire enters the arm
lassign [centre [lindex [[$block findBTerm scan_en] getBPins] 0]] port_x
set arm_bottom 1e30
foreach row [$block getRows] {
  set arm_bottom [expr {min($arm_bottom, double([[$row getBBox] yMin]) / $dbu)}]
}
tree_buffer scan_en_tree_root [$db findMaster sg13g2_buf_16] $port_x $arm_bottom $sinks
incr buffers

foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan: $chain_count chains through the tiles, [llength $lockups] lockup latches, $buffers buffers in [expr {$depth + 1}] levels on scan_en"
