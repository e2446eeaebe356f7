# ============================================================================
# write_netlist.tcl : Verilog netlist of one stage's database
# ============================================================================

set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build/$stage.odb
write_verilog $::env(NETLIST)
