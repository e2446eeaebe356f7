// ============================================================================
// bdm_log2_normalize.sv : leading one and mantissa of a value
// ============================================================================

module bdm_log2_normalize #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] exponent,
  output logic [5:0]               mantissa
);

  localparam int EXPONENT_BITS = $clog2(WIDTH);

  // --------------------------------------------------------------------------
  // Leading one
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] leading;

  always_comb begin
    above[WIDTH-1] = 1'b0;
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      above[bit_index] = above[bit_index+1] || value[bit_index+1];
    end
  end

  assign leading = value & ~above;

  // --------------------------------------------------------------------------
  // Exponent and the six bits below the leading one
  // --------------------------------------------------------------------------

  // Both are OR trees over the one-hot leading bit rather than a shifter, to
  // keep the depth low. Bits below bit 0 read as zero.
  always_comb begin
    exponent = '0;
    mantissa = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (leading[bit_index]) begin
        exponent = exponent | EXPONENT_BITS'(bit_index);
        mantissa = mantissa | 6'({value, 6'd0} >> bit_index);
      end
    end
  end

endmodule
