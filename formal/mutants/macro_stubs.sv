// =============================================================================
// macro_stubs.sv : SRAM wrappers with free read data
// =============================================================================

// A read loads a free value into the output register, which holds between
// reads as the macro's output does. The value is exposed as an input and
// shared by both sides of a miter, since both hold the same memory and read
// the same address whenever both read.
module bdm_sram_2p_256x16 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [15:0] read_value;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= read_value;
    end
  end

endmodule

module bdm_sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= read_value;
    end
  end

endmodule
