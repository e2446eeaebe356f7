// ============================================================================
// bdm_log2.sv : base-2 logarithm in 1/64 units
// ============================================================================

module bdm_log2 #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]                value,
  output logic [$clog2(WIDTH)+5:0]        result
);

  localparam int EXPONENT_BITS = $clog2(WIDTH);

  // --------------------------------------------------------------------------
  // Fraction table
  // --------------------------------------------------------------------------

  // Entry m is round(64*log2(1 + m/64)), rounded half up. It is the t with
  // 2^(2t-1) <= ((64+m)/64)^128 < 2^(2t+1), found from the exact integer
  // (64+m)^128 at elaboration, so no floating-point rounding enters the table.
  function automatic logic [5:0] fraction_entry(input int mantissa);
    logic [895:0] power;
    int           msb;
    power = 896'(64 + mantissa);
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

  function automatic logic [63:0][5:0] fraction_table();
    logic [63:0][5:0] entries;
    for (int mantissa = 0; mantissa < 64; mantissa++) begin
      entries[mantissa] = fraction_entry(mantissa);
    end
    return entries;
  endfunction

  localparam logic [63:0][5:0] FRACTION = fraction_table();

  // --------------------------------------------------------------------------
  // Leading one and mantissa
  // --------------------------------------------------------------------------

  logic [EXPONENT_BITS-1:0] exponent;
  logic [5:0]               mantissa;

  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        exponent = EXPONENT_BITS'(bit_index);
      end
    end
  end

  // The six bits below the leading one, zero padded for small values
  assign mantissa = 6'({value, 6'd0} >> exponent);

  assign result = {exponent, FRACTION[mantissa]};

endmodule
