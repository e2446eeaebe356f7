// =============================================================================
// window_macro.sv : window SRAM wrapper with free read data
// =============================================================================

module bdm_sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

endmodule
