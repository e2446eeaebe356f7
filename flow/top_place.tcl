# ============================================================================
# top_place.tcl : top placement, scan through the tiles, repair
# ============================================================================

source flow/top_common.tcl

read_timing_views
read_tile_timing_view
load_stage 4_pdn
read_constraints func
set_wire_settings

# Cells that repair must not bring in
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}

# ----------------------------------------------------------------------------
# Centre sample register
# ----------------------------------------------------------------------------
# The sample bus runs from its west register along the arm to the tiles,
# and its second register lies on that line wherever the placer puts it,
# since both its wires are point to point. Left alone it sat beside the
# west register, with the whole arm between it and the tiles, so its data
# flops are fenced in the middle of the arm beside the sample pins of the
# two tiles that each serves. The fences are made here and not in the
# floorplan, because the scan swap makes every flop anew.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fence {name llx lly urx ury insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  if {![llength $insts]} {
    error "fence $name holds no cell"
  }
}

proc box_centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set fence_width  80.0
set fence_height 60.0
set lane_bits    24
lassign [box_centre [$block getDieArea]] - centre_y

foreach {side tiles} {west {0 2} east {1 3}} {
  set xs {}
  foreach tile $tiles {
    foreach iterm [[$block findInst u_tile$tile] getITerms] {
      if {[string match smp_data* [[$iterm getMTerm] getName]]} {
        lappend xs [lindex [box_centre [$iterm getBBox]] 0]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_samples_centre\.out_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]
        && [expr {$bit / $lane_bits}] in $tiles} {
      lappend members $inst
    }
  }
  if {[llength $members] != [llength $tiles] * $lane_bits} {
    error "[llength $members] centre sample flops for the $side tiles"
  }
  fence samples_centre_$side [expr {$x - $fence_width / 2}] [expr {$centre_y - $fence_height / 2}] \
    [expr {$x + $fence_width / 2}] [expr {$centre_y + $fence_height / 2}] $members
}

# ----------------------------------------------------------------------------
# Queue read capture
# ----------------------------------------------------------------------------
# The macro's clock-to-output leaves little more than a wire and a setup
# for its read data, so every capture flop goes into the first row beside
# its own data pin once the cells are spread, and the placer may not buffer
# the wire between them.
set captures {}
foreach macro [instances_of RM_IHPSG13_2P_256x32*] {
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set flops {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
        lappend flops [$load getInst]
      }
    }
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    if {$loads == 0} continue
    if {[llength $flops] != 1 || $loads != 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives more than its capture flop"
    }
    [$iterm getNet] setDoNotTouch 1
    lappend captures [list $macro $iterm [lindex $flops 0]]
  }
}

proc place_captures {} {
  global captures dbu
  set halo   10.0
  set row    3.78
  set placed 0
  foreach capture $captures {
    lassign $capture macro iterm flop
    lassign [box_microns [$macro getBBox]] - lly - ury
    lassign [box_centre [$iterm getBBox]] x y
    if {$y - $lly < $ury - $y} {
      set row_y [expr {floor(($lly - $halo) / $row) * $row - $row}]
    } else {
      set row_y [expr {ceil(($ury + $halo) / $row) * $row}]
    }
    set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
    $flop setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($row_y * $dbu)}]
    $flop setPlacementStatus PLACED
    incr placed
  }
  puts "place: $placed queue capture flops beside their macro pins"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set density 0.65

global_placement -timing_driven -density $density
place_captures

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/top_scan_stitch.tcl
global_connect

# Sign-off wants a buffer between every switching port and the logic. The
# clock ports get theirs with the trunk.
buffer_ports -buffer_cell sg13g2_buf_2

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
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
  set centres [plan_spare_clusters]
  set each    [expr {[dict size $::spare_kinds] + [setting spare_extra_per_cluster 0]}]
  insert_spare_clusters $centres [expr {[llength $centres] * $each}]
}

check_placement -verbose -report_file_name $reports/place_check.rpt

# ----------------------------------------------------------------------------
# Timing, slow corner
# ----------------------------------------------------------------------------
# The tiles are timed by their slow view, written before their clock tree,
# so their clock pins carry the whole unbuffered clock load of the tile.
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
puts $file [format "%-24s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $file [format "%-24s %10.3f ns" "setup TNS" [sta::total_negative_slack -max]]
puts $file [format "%-24s %10.3f ns" "hold WNS"  [sta::worst_slack -min]]

# Utilization of the arm's rows, where every top cell stands
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
puts $file [format "%-24s %10d" "cells" $cell_count]
puts $file [format "%-24s %10.0f um2" "cell area" $cell_area]
puts $file [format "%-24s %10.1f %%" "row utilization" [expr {100 * $cell_area / $row_area}]]
close $file

save_stage 5_place
