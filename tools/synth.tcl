# ============================================================================
# synth.tcl : gate synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL RESULTS_DIR SOURCES...

lassign $argv level results
set sources [lrange $argv 2 end]
file mkdir $results $results/reports

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# Cells and technology come from the kit's OpenROAD platform, as in the
# layout, and the two-port SRAMs from the kit. The cell library comes first
# because it sets the units.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Wire estimates from the process, not the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# Scan flops come in with the scan swap after the floorplan, and only the
# instantiated sg13g2_slgcp_1 gates clocks. Delay cells are left to hold
# repair, latches to the scan lockups, and dfrbp_2 is barred as on the
# platform.
set_dont_use {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_dlh* sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang -top $level {*}$sources
if {$level eq "bdm_top"} {
  read_rtl -blackbox bdm_tile
}

# Registers keep their names and polarity for the register-by-register
# comparison with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the cell count, while optimisation crosses them.
set_keep_hierarchy -all -across

# A speed grade (GRADE) has constraints of its own.
set sdc constraints/$level.func.sdc
if {[info exists ::env(GRADE)]} {
  set sdc constraints/${level}_$::env(GRADE).func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it
# is. Old ones are removed first, so that the folder matches this netlist.
file delete -force $results/1_synth_stages
synthesize -effort high -goal speed -stages $results/1_synth_stages

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------
write_netlist -flat -paths $results/1_synth.v

report_results          > $results/reports/synth_results.txt
report_cell_usage       > $results/reports/synth_cells_by_unit.txt
report_cell_usage -flat > $results/reports/synth_cells.txt
report_design_area      > $results/reports/synth_area.txt
report_estimate         > $results/reports/synth_estimate.txt
report_checks -path_count 20 > $results/reports/synth_paths.txt
report_self_check       > $results/reports/synth_self_check.txt
