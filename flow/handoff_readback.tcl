# ============================================================================
# handoff_readback.tcl : hand-off abstracts and timing views read back
# ============================================================================

set handoff $::env(HANDOFF_DIR)
set result  $::env(HANDOFF_RESULT)
set corners {slow typ fast}
set levels  {bdm_tile bdm_top}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set faults {}
set file [open $result w]

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
foreach level $levels {
  read_lef $handoff/$level/views/$level.lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach level $levels {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    lappend faults "$level.lef holds no macro $level"
    continue
  }
  set pins($level) [lsort [lmap term [$master getMTerms] { $term getName }]]
  set layers {}
  foreach obstruction [$master getObstructions] {
    dict set layers [[$obstruction getTechLayer] getName] 1
  }
  puts $file [format "%-10s LEF %s, %s by %s um, %d pins, obstructions on %s" $level [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $pins($level)] [join [dict keys $layers] {, }]]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Each view must hold the cell of its level with the LEF's signal pins.
foreach level $levels {
  set signals [lsearch -all -inline -not -regexp $pins($level) {^(VDD|VSS)$}]
  foreach corner $corners {
    set view $handoff/$level/views/${level}_$corner.lib
    read_liberty $view
    # A bus is listed whole and by bit; the bits are compared.
    set names [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] { get_name $pin }]
    set buses [lsort -unique [lmap name $names { expr {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] ? $bus : [continue]} }]]
    set lib_signals [lsort [lmap name $names { expr {$name in $buses ? [continue] : $name} }]]
    if {$lib_signals ne $signals} {
      lappend faults "[file tail $view]: [llength $lib_signals] signal pins against [llength $signals] in the LEF"
    }
    puts $file [format "%-10s Liberty %-24s %d signal pins" $level [file tail $view] [llength $lib_signals]]
  }
}

# ----------------------------------------------------------------------------
# Top DEF on the abstracts
# ----------------------------------------------------------------------------
read_def $handoff/bdm_top/layout/final.def
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "bdm_tile" ? [$inst getName] : [continue]} }]
set terms [lsort [lmap term [$block getBTerms] { $term getName }]]
if {[llength $tiles] != 4} {
  lappend faults "the top DEF places [llength $tiles] tiles"
}
if {$terms ne $pins(bdm_top)} {
  lappend faults "the top DEF has [llength $terms] pins, its abstract [llength $pins(bdm_top)]"
}
puts $file [format "%-10s DEF %s, %d instances, tiles %s, %d pins" bdm_top [$block getName] \
  [llength [$block getInsts]] [join $tiles {, }] [llength $terms]]

foreach fault $faults {
  puts $file "fault: $fault"
}
puts $file [expr {[llength $faults] ? "READBACK FAIL [llength $faults] faults" : "READBACK PASS"}]
close $file
