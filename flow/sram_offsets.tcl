# ============================================================================
# sram_offsets.tcl : SRAM clock lead over the capture registers
# ============================================================================

if {$::env(LEVEL) eq "bdm_top"} {
  source flow/top_common.tcl
} else {
  source flow/common.tcl
}

read_timing_views
if {$level eq "bdm_top"} {
  read_tile_timing_view
}
load_stage final
set ::clock_tree_built 1
read_constraints func
read_spef $build/final.spef

# Every capture register must lie in the window, the earliest for setup
# and the latest for hold. It may be narrowed from the environment, to see
# the check fail.
lassign [setting sram_clock_lead_window {0.0 0.0}] low high
if {[info exists ::env(LEAD_WINDOW)]} {
  lassign $::env(LEAD_WINDOW) low high
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
# Registers whose D pin a read data pin reaches through buffers and
# inverters alone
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
      } elseif {[string match sg13g2_sdf* $master] && [[$sink getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    }
  }
  lsort -unique $found
}

proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

# ----------------------------------------------------------------------------
# Lead of each macro
# ----------------------------------------------------------------------------
set faults {}
set file [open $reports/final_sram_lead.rpt w]
puts $file "slow corner, extracted wires, lead window $low to $high ns"
puts $file [format "%-44s %9s %9s %7s %7s %7s %7s" macro "clock pin" captures mean first last count]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]]} {
      lappend registers {*}[capture_registers $iterm]
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    lappend faults "[$inst getName]: no capture register found"
    continue
  }
  set pin   [late_arrival [$inst getName]/B_CLK]
  set times [lmap register $registers { late_arrival $register/CLK }]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set first [expr {[tcl::mathfunc::min {*}$times] - $pin}]
  set last  [expr {[tcl::mathfunc::max {*}$times] - $pin}]
  puts $file [format "%-44s %9.3f %9.3f %7.3f %7.3f %7.3f %7d" [$inst getName] $pin $mean \
    [expr {$mean - $pin}] $first $last [llength $registers]]
  if {$first < $low || $last > $high} {
    lappend faults [format "%s leads its captures by %.3f to %.3f ns, outside %.2f to %.2f ns" [$inst getName] $first $last $low $high]
  }
}
foreach fault $faults {
  puts $file "FAIL $fault"
}
puts $file [expr {[llength $faults] ? "SRAM LEAD FAIL" : "SRAM LEAD PASS"}]
close $file

if {[llength $faults]} {
  error "[llength $faults] SRAM clock leads outside the window, see $reports/final_sram_lead.rpt"
}
