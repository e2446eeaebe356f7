# ============================================================================
# top_finish.tcl : final database, DEF, netlist and parasitics of the top
# ============================================================================

source flow/top_common.tcl

set corners {slow fast}
read_timing_views $corners
read_tile_timing_view $corners
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "7_route"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints func
set_wire_settings

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports/final_place_check.rpt
check_macros
check_supplies $reports
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations in $stage"
}

# A net named like an instance can't be read back from the netlist.
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] { expr {[$block findInst [$net getName]] eq "NULL" ? [continue] : [$net getName]} }]
if {[llength $clashes]} {
  error "[llength $clashes] nets share an instance's name, such as [lrange $clashes 0 4]"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage final
write_verilog $build/final.v
write_sdc $build/final.sdc

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef

# Timed on the extraction without coupling capacitors, as the tile is.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt
write_timing_summary final "final database, extracted wires" $corners
write_clock_report $reports/final_clock.rpt "final database, extracted wires" $corners

set file [open $reports/final.rpt w]
puts $file [format "%-24s %s" "source stage" $stage]
close $file

# ----------------------------------------------------------------------------
# Lockup latches in shift mode
# ----------------------------------------------------------------------------
# The shift constraints are read last, over the functional ones, whose
# clocks they define anew. Only that and the note on the tiles' tied test
# pins may be said while they are read. Each latch is timed from the
# launching flop into its D pin and from its Q pin into the capturing flop.
with_output_to_variable messages { read_sdc constraints/$level.shift.sdc }
set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
set faults [lsearch -all -inline -not -regexp $faults {STA-9735|STA-3793}]
if {[llength $faults]} {
  error "[llength $faults] unexpected messages while reading the shift constraints:\n[join $faults \n]"
}

proc worst_path_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -scene $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $kind path [join $args]"
  }
  get_property [lindex $paths 0] slack
}

set file [open $reports/final_lockup.rpt w]
puts $file "shift mode, extracted wires"
puts $file [format "%-20s %-6s %10s %10s %10s %10s" latch corner "setup in" "hold in" "setup out" "hold out"]
foreach latch [get_cells -quiet scan_lockup_*] {
  set name [get_full_name $latch]
  foreach corner $corners {
    set into [list -to [get_pins $name/D]]
    set out  [list -through [get_pins $name/Q]]
    puts $file [format "%-20s %-6s %10.3f %10.3f %10.3f %10.3f" $name $corner \
      [worst_path_slack max $corner {*}$into] [worst_path_slack min $corner {*}$into] \
      [worst_path_slack max $corner {*}$out]  [worst_path_slack min $corner {*}$out]]
  }
}
close $file
