// ============================================================================
// bdm_log2_table.sv : fraction table of the base-2 logarithm
// ============================================================================

module bdm_log2_table (
  input  logic [5:0] mantissa,
  output logic [5:0] fraction
);

  // Entry m is round(64*log2(1 + m/64)), rounded half up. It is the t with
  // 2^(2t-1) <= ((64+m)/64)^128 < 2^(2t+1), found from the exact integer
  // (64+m)^128 at elaboration, so no floating-point rounding enters the table.
  function automatic logic [5:0] table_entry(input int index);
    logic [895:0] power;
    int           msb;
    power = 896'(64 + index);
    for (int step = 0; step < 7; step++) begin
      power = power * power;
    end
    msb = 0;
    for (int bit_index = 0; bit_index < 896; bit_index++) begin
      if (power[bit_index]) begin
        msb = bit_index;
      end
    end
    return 6'((msb - 768 + 1) / 2);
  endfunction

  function automatic logic [63:0][5:0] build_table();
    logic [63:0][5:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = table_entry(index);
    end
    return entries;
  endfunction

  localparam logic [63:0][5:0] FRACTION = build_table();

  assign fraction = FRACTION[mantissa];

endmodule
