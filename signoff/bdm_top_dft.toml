include = "signoff/bdm_top_compact.limits.toml"
design  = "designs/bdm_top_dft.json"
# Five times every tool's time-out for a design of about 21,000 registers
# with its tiles. In command 1.6d it leaves the mutation check's proofs at
# 20 s of CPU each, the same draw and the same verdicts (runs/patience_01.rst).
patience = 5
related_clocks = [["clk", "aclk"]]

[frozen]
start  = "build/bdm_top_compact/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 3.2 changes the 3.0 top in metal alone: test enable pins rewired, with the 3.2 tile in all four placements"

[files]
synth = "build/bdm_top_dft/1_synth.v"
def   = "build/bdm_top_dft/final.def"
gds   = "build/bdm_top_dft/final.gds"

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "bdm_tile"
lef    = "build/bdm_tile_dft/views/bdm_tile.lef"
gds    = "build/bdm_tile_dft/final.gds"
lib    = { slow = "build/bdm_tile_dft/views/bdm_tile_slow.lib", typical = "build/bdm_tile_dft/views/bdm_tile_typ.lib", fast = "build/bdm_tile_dft/views/bdm_tile_fast.lib" }
report = "build/signoff/bdm_tile_dft/report.json"

# The constraints of release 3.0, with scan_en held in functional mode and
# free in shift mode
[[mode]]
name = "func"
sdc  = ["constraints/bdm_top_dft.func.sdc", "constraints/bdm_top.func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdm_top_dft.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is sampled by a two-stage synchroniser without asynchronous clear, so it asserts and releases on clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["aresetn"]
modes  = ["func"]
reason = "the AXI reset is sampled by a two-stage synchroniser on aclk without asynchronous clear"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronisers, so the raw reset pins reach the flops directly during scan"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight top chains are swapped in and stitched by the layout flow"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[31]"]
reason = "address bits 1:0 are ignored, so each register answers at the four byte addresses of its word, and no register holds a bit 31 (interface, sections 3.2 and 4.1)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of both responses is always 0 (interface, section 3.2)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a top chain passes from clk to aclk; transparent while the launching clock is low, so the capturing flop may be clocked later"

# Reset and test ports: the 1.x outside times in func (1.459 ns and 2.919 ns), 20% of 40 ns in shift
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 1.459]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 1.459]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.459]
output_ns = [0.0, 1.459]

[[timing.port]]
name     = "aresetn"
modes    = ["func"]
input_ns = [0.0, 2.919]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = "aresetn"
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Functional ports in shift: 60% of 40 ns outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

