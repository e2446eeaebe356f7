// ============================================================================
// bdm_window.sv : pixel window and its read port arbiter
// ============================================================================

module bdm_window (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        merge_request,
  input  logic [7:0]  merge_address,
  input  logic        reader_request,
  input  logic [7:0]  reader_address,
  output logic        reader_grant,

  output logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Port B arbiter
  // --------------------------------------------------------------------------

  logic       read_enable;
  logic [7:0] read_address;

  assign reader_grant = reader_request && !merge_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable  <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable  <= merge_request || reader_request;
      read_address <= merge_request ? merge_address : reader_address;
    end
  end

  // --------------------------------------------------------------------------
  // Macro and data register
  // --------------------------------------------------------------------------

  logic [31:0] macro_data;

  bdm_sram_2p_256x32 u_window (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (macro_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
