include = "signoff/bdm_tile_compact.limits.toml"
design  = "designs/bdm_tile_dft.json"

[frozen]
start  = "build/bdm_tile_compact/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 3.2 changes the 3.0 tile in metal alone: test enable pins and one spare inverter rewired"

[files]
synth = "build/bdm_tile_dft/1_synth.v"
def   = "build/bdm_tile_dft/final.def"
gds   = "build/bdm_tile_dft/final.gds"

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
files    = ["build/dft/src/rtl/top/bdm_axi_slave.sv", "build/dft/src/rtl/top/bdm_delay_line.sv",
            "build/dft/src/rtl/top/bdm_merge.sv", "build/dft/src/rtl/top/bdm_output_skid.sv",
            "build/dft/src/rtl/top/bdm_pixel_engine.sv", "build/dft/src/rtl/top/bdm_reduction.sv",
            "build/dft/src/rtl/top/bdm_register_file.sv", "build/dft/src/rtl/top/bdm_rescan_queue.sv",
            "build/dft/src/rtl/top/bdm_reset_control.sv", "build/dft/src/rtl/top/bdm_sample_stage.sv",
            "build/dft/src/rtl/top/bdm_scan_generator.sv", "build/dft/src/rtl/top/bdm_slot_table.sv",
            "build/dft/src/rtl/top/bdm_top.sv", "build/dft/src/tb/bdm_ref_pkg.sv", "build/dft/src/tb/bdm_tb.sv"]
plusargs = ["+test=workload", "+test=rescan", "+test=dark64", "+test=preempt", "+test=window +seed=1",
            "+test=resets", "+test=offset31", "+test=idlewrite", "+test=replay", "+test=gaps",
            "+test=stale", "+test=thresholds"]

# The constraints of release 3.0, with scan_en held in functional mode and
# free in shift mode
[[mode]]
name = "func"
sdc  = ["constraints/bdm_tile_dft.func.sdc", "constraints/bdm_tile.func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_tile_dft.shift.sdc"]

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

# The scan enable takes the top's 8 ns and its distribution to the tile,
# and leaves the rest of the half period to reach the latch write gates
[[timing.port]]
name      = "scan_en"
driver    = "sg13g2_buf_2"
load_ff   = 10
modes     = ["shift"]
input_ns  = [0.0, 12.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 10
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

# The accumulator's beamlet words, the record reader's two FIFOs and the
# finish unit's lane 1 buffer are latch arrays, each word behind a write
# gate that opens in the second half of its write cycle
[[allow]]
what   = "latch"
names  = ["g_lane*.u_accumulator.g_beamlet*.u_word.g_bit*.u_cell", "u_reader.g_pixel*.u_word.g_bit*.u_cell",
          "u_reader.g_output*.u_word.g_bit*.u_cell", "u_finish.g_buffer*.u_word.g_bit*.u_cell"]
reason = "the four stores are latch arrays of 2,048 bits in all, written through bdm_latch_gate and read only after the edge that closes them"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the register bus is 16 bits wide for every level, and the tile's widest register, the threshold, takes 12"

[[retimed]]
registers = ["u_reader.*"]
reason    = "the record reader's output FIFO sits behind one clock gate an entry, whose next states the register comparison reads as different; the equivalence check proves the routed netlist equal to the RTL register for register free (make equiv-tile-final)"

