// =============================================================================
// reader_grant.sv : window grants only a reader request
// =============================================================================

module reader_grant (
  input        clk,
  input        reset_n,
  input        write_enable,
  input [7:0]  write_address,
  input [31:0] write_data,
  input        merge_request,
  input [7:0]  merge_address,
  input        reader_request,
  input [7:0]  reader_address
);

  wire reader_grant;

  bdm_window u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .merge_request  (merge_request),
    .merge_address  (merge_address),
    .reader_request (reader_request),
    .reader_address (reader_address),
    .reader_grant   (reader_grant),
    .read_data      ()
  );

  always @* begin
    assert (!reader_grant || reader_request);
  end

endmodule
