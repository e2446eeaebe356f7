// ============================================================================
// bdm_log2.sv : base-2 logarithm in 1/64 units
// ============================================================================

module bdm_log2 #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)+5:0] result
);

  logic [$clog2(WIDTH)-1:0] exponent;
  logic [5:0]               mantissa;
  logic [5:0]               fraction;

  bdm_log2_normalize #(.WIDTH(WIDTH)) u_normalize (
    .value    (value),
    .exponent (exponent),
    .mantissa (mantissa)
  );

  bdm_log2_table u_table (
    .mantissa (mantissa),
    .fraction (fraction)
  );

  assign result = {exponent, fraction};

endmodule
