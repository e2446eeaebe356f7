include = "signoff/bdm_tile_160lp.limits.toml"
design  = "designs/bdm_tile_160lp.json"

[files]
synth = "build/bdm_tile_160lp/1_synth.v"
def   = "build/bdm_tile_160lp/final.def"
gds   = "build/bdm_tile_160lp/final.gds"

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The top's bench drives the tile through bdm_top of the grade's patched
# RTL. An extra bench has no instance key, so every placement of the tile
# carries the mutant there.
[[extra_bench]]
top      = "bdm_tb"
files    = ["build/lp/src/rtl/top/bdm_axi_slave.sv", "build/lp/src/rtl/top/bdm_delay_line.sv",
            "build/lp/src/rtl/top/bdm_merge.sv", "build/lp/src/rtl/top/bdm_output_skid.sv",
            "build/lp/src/rtl/top/bdm_pixel_engine.sv", "build/lp/src/rtl/top/bdm_reduction.sv",
            "build/lp/src/rtl/top/bdm_register_file.sv", "build/lp/src/rtl/top/bdm_rescan_queue.sv",
            "build/lp/src/rtl/top/bdm_reset_control.sv", "build/lp/src/rtl/top/bdm_sample_stage.sv",
            "build/lp/src/rtl/top/bdm_scan_generator.sv", "build/lp/src/rtl/top/bdm_slot_table.sv",
            "build/lp/src/rtl/top/bdm_top.sv", "build/lp/src/tb/bdm_ref_pkg.sv", "build/lp/src/tb/bdm_tb.sv"]
plusargs = ["+test=workload", "+test=rescan", "+test=dark64", "+test=preempt", "+test=window +seed=1",
            "+test=resets", "+test=offset31", "+test=idlewrite", "+test=replay", "+test=gaps",
            "+test=stale", "+test=thresholds"]

# The constraints of release 2.0, whose timing targets the grade keeps
[[mode]]
name = "func"
sdc  = ["constraints/bdm_tile_160.func.sdc", "constraints/bdm_tile.func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_tile.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and both chains are swapped in and stitched by the layout flow"

# Port budgets of the partition, one set for all four placements
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 10
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 10
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[allow]]
what   = "unread_input"
names  = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the register bus is 16 bits wide for every level, and the tile's widest register, the threshold, takes 12"

[[retimed]]
registers = ["u_reader.*"]
reason    = "the record reader's output FIFO sits behind one clock gate an entry, whose next states the register comparison reads as different; the equivalence check proves the routed netlist equal to the RTL register for register free (make equiv-tile-final)"

