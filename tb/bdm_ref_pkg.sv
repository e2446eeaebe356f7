// =============================================================================
// bdm_ref_pkg.sv : reference arithmetic of the testbench
// =============================================================================
package bdm_ref_pkg;

  // ===========================================================================
  // Logarithm
  // ===========================================================================
  // Fraction table T[m] = round(64 * log2(1 + m/64)), half rounding up
  localparam int LG_FRACTION [64] = '{
     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63
  };

  function automatic int lg(longint x);
    int     exponent;
    longint mantissa;
    exponent = 62;
    while (exponent > 0 && x[exponent] == 1'b0) exponent--;
    if (exponent >= 6) mantissa = (x >> (exponent - 6)) & 64'd63;
    else               mantissa = (x << (6 - exponent)) & 64'd63;
    return 64 * exponent + LG_FRACTION[int'(mantissa)];
  endfunction

  // ===========================================================================
  // Datapath arithmetic
  // ===========================================================================
  function automatic int interpolate(int near_sample, int far_sample, int fraction);
    int step;
    step = fraction * (far_sample - near_sample) + 4;
    return near_sample + (step >>> 3);
  endfunction

  function automatic bit snr_short(longint merged_sum, int merged_count,
                                   longint sum, longint squares, int count,
                                   int threshold);
    longint variance;
    int     level;
    variance = longint'(count) * squares - sum * sum;
    if (threshold == 0 || variance == 0) return 1'b0;
    if (merged_sum == 0) return 1'b1;
    level = 2 * lg(merged_sum) + 2 * lg(longint'(count))
          - lg(longint'(merged_count)) - lg(variance);
    return level < lg(longint'(threshold)) - 256;
  endfunction

  // ===========================================================================
  // Output words
  // ===========================================================================
  function automatic bit [31:0] record_word(int kind, int beamlet, bit short_bit,
                                            int count, longint sum);
    longint mean;
    mean = (16 * sum) / count;
    return {2'(kind), 6'(beamlet), short_bit, 7'(count - 1), 16'(mean)};
  endfunction

  function automatic bit [31:0] position_word(int x, int y);
    return {2'b11, 15'(y), 15'(x)};
  endfunction

  function automatic string describe_word(bit [31:0] word);
    if (word[31:30] == 2'b11)
      return $sformatf("position x=%0d y=%0d", word[14:0], word[29:15]);
    return $sformatf("kind=%0d beamlet=%0d short=%0d count=%0d mean=%0d",
                     word[31:30], word[29:24], word[23], word[22:16] + 1, word[15:0]);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // Own xorshift generator, so that every simulator draws the same stimulus.
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

endpackage
