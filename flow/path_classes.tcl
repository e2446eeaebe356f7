# ============================================================================
# path_classes.tcl : worst setup paths of a stage by class
# ============================================================================
# LEVEL=... BUILD_DIR=... STAGE=... [GRADE=...] [TILE_VIEWS=...]

if {$::env(LEVEL) eq "bdm_top"} {
  source flow/top_common.tcl
} else {
  source flow/common.tcl
}

set stage $::env(STAGE)
read_timing_views
if {$level eq "bdm_top"} {
  read_tile_timing_view
}
load_stage $stage
if {$stage ni {2_floorplan 3_scan 4_pdn 5_place}} {
  set ::clock_tree_built 1
}
read_constraints func
read_sdc constraints/$level.func_case.sdc
set_wire_settings
if {$stage in {2_floorplan 3_scan 4_pdn 5_place 6_cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path is named by where it starts and ends: an SRAM, a tile instance, a
# port by its group, or a register by its unit.
proc pin_class {pin kind} {
  if {[get_property $pin direction] ne "internal" && [llength [get_ports -quiet [get_full_name $pin]]]} {
    set name [get_full_name $pin]
    regexp {^([a-z]+_?[a-z]*)} $name -> group
    return "port $group"
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13* $master]} {
    return "SRAM"
  }
  if {$master eq "bdm_tile"} {
    regexp {^([a-z]+)_} [get_property $pin lib_pin_name] -> group
    return "[get_full_name $cell] $group"
  }
  set name [get_full_name $cell]
  if {![string match *.* $name]} {
    return "(level registers)"
  }
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach end $ends {
  set slack [get_property $end slack]
  set from  [pin_class [get_property $end startpoint] start]
  set to    [pin_class [get_property $end endpoint] end]
  set key   "$from -> $to"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {$slack < 0} {
    set entry [dict get $classes $key]
    lset entry 1 [expr {[lindex $entry 1] + 1}]
    dict set classes $key $entry
  }
}

set file [open $reports/${stage}_classes.rpt w]
puts $file "setup at the slow corner by class, $stage, test_mode held at 0, [llength $ends] endpoints"
puts $file [format "%-44s %8s %6s  %s" class worst misses "worst path"]
foreach {key entry} [lsort -stride 2 -real -index {1 0} $classes] {
  lassign $entry slack misses start end
  puts $file [format "%-44s %8.3f %6d  %s -> %s" $key $slack $misses $start $end]
}
close $file
