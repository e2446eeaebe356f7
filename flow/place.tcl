# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

source flow/common.tcl

read_timing_views
load_stage 4_pdn
read_constraints func
set_wire_settings

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The netlist is left as it is here, so that the trees below start from
# the synthesized nets; repair follows them.
set density 0.65

global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Scan chains and high-fanout trees
# ----------------------------------------------------------------------------
source flow/buffer_tree.tcl
source flow/scan_stitch.tcl

# Reset trees: every net that reaches over 64 reset pins through buffers,
# unless a tie cell drives it.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  dict lappend roots $net $iterm
}
set count 0
dict for {net pins} $roots {
  if {[llength $pins] > 64} {
    set buffers [buffer_tree $net reset_tree_[incr count]]
    puts "reset tree on [$net getName]: [llength $pins] reset pins, $buffers buffers"
  }
}

# The trees name each buffer and its output net alike, which a Verilog
# netlist can't hold, so those nets take a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and the logic, and
# the top's timing views then see one known cell at each pin.
buffer_ports -buffer_cell sg13g2_buf_2

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A grade places its spare clusters here, on the legal placement, with the
# extra cells of each cluster and the spare flops' clock that it sets.
if {[setting spares 0]} {
  source flow/spares.tcl
  set ::spare_extra_kinds [setting spare_extra_kinds $::spare_extra_kinds]
  set ::spare_flop_clock  [setting spare_flop_clock ""]
  set centres [plan_spare_clusters [setting spare_plan_reach 150.0]]
  set each    [expr {[dict size $::spare_kinds] + [setting spare_extra_per_cluster 0]}]
  insert_spare_clusters $centres [expr {[llength $centres] * $each}]
}

check_placement -verbose -report_file_name $reports/place_check.rpt
check_macros

# New buffers join the grid.
global_connect
check_supplies $reports

# ----------------------------------------------------------------------------
# Timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Every endpoint must be timed.
with_output_to_variable setup_checks { check_setup -verbose }
set file [open $reports/place_check_setup.rpt w]
puts -nonewline $file $setup_checks
close $file
if {[string trim $setup_checks] ne ""} {
  puts $setup_checks
  error "check_setup found gaps in the constraints; see $reports/place_check_setup.rpt"
}

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set file [open $reports/place_summary.rpt w]
puts $file "slow corner, ideal clocks, wires estimated from the placement"
puts $file [format "%-24s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $file [format "%-24s %10.3f ns" "setup TNS" [sta::total_negative_slack -max]]
puts $file [format "%-24s %10.3f ns" "hold WNS"  [sta::worst_slack -min]]
close $file
report_design_area >> $reports/place_summary.rpt

save_stage 5_place
