# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

source flow/common.tcl

read_timing_views
load_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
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

set scan_enable [port_net scan_en]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has two more pins, which the database refuses in a plain master
# swap, so each flop is made again under its own name with its nets, place
# and orientation. SCE goes to scan_en; SCD stays open until the chains are
# stitched after the first placement.
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status

  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops were left without a scan twin"
}
puts "scan: $swapped flops swapped for scan flops"

set report [open $reports/scan_swap.rpt w]
puts $report [format "%-24s %8d" "scan flops" $swapped]
close $report

save_stage 3_scan
