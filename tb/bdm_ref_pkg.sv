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

  // Distance of a new record's level L above the limit lg(Tcode) - 256
  function automatic int snr_margin(longint sum, longint squares, int count, int threshold);
    longint variance;
    variance = longint'(count) * squares - sum * sum;
    return 2 * lg(sum) + lg(longint'(count)) - lg(variance) - lg(longint'(threshold)) + 256;
  endfunction

  function automatic int leading_one(longint x);
    for (int position = 62; position > 0; position--)
      if (x[position]) return position;
    return 0;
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

  // ===========================================================================
  // Frame store and pixel reference
  // ===========================================================================
  class bdm_reference;

    // stimulus
    int unsigned seed;
    int          mode;
    bit [63:0]   dark;
    int          burst_permille;
    int          burst_length;
    int          burst_left;
    int          burst_beamlet;
    int          forced [int];
    bit [11:0]   samples [$];
    int          frames;
    int          epoch;

    // scan settings
    int          dwell;
    int          settle;
    int          threshold;
    int          offset [64];

    // ladder levels by local beamlet
    int          ladder_period;
    int          ladder_high [16];
    int          ladder_low [16];

    // results
    longint      sum [64];
    longint      squares [64];
    bit [63:0]   mask;
    bit [31:0]   expect_word [64];
    longint      stored [int];

    function new(int unsigned first_seed);
      seed           = (first_seed == 0) ? 1 : first_seed;
      mode           = 0;
      dark           = '0;
      burst_permille = 0;
      burst_length   = 1;
      burst_left     = 0;
      burst_beamlet  = 0;
      frames         = 0;
      epoch          = 0;
      ladder_period  = 2;
    endfunction

    // Mode 0 draws every sample uniformly. Mode 1 holds each beamlet near its
    // own level, except noisy beamlets, which jump between the two ends of
    // the range and so fail any threshold. Mode 2 grades the signal-to-noise
    // ratio over the beamlets: every eighth one is dark with sparse
    // full-scale spikes, and the others spread over a width that halves from
    // one beamlet to the next. Mode 3 repeats a pattern of ladder_period
    // frames, one high and the rest low, whose ratio of mean to spread does
    // not depend on the level.
    function int new_frame();
      bit [63:0] noisy;
      int        value;
      noisy = dark;
      if (burst_left == 0 && burst_permille > 0 && random_below(seed, 1000) < burst_permille) begin
        burst_left    = burst_length;
        burst_beamlet = random_below(seed, 64);
      end
      if (burst_left > 0) begin
        noisy[burst_beamlet] = 1'b1;
        burst_left--;
      end
      if (forced.exists(frames)) noisy[forced[frames]] = 1'b1;
      for (int g = 0; g < 64; g++) begin
        if (mode == 0)
          value = random_below(seed, 4096);
        else if (mode == 2 && g % 8 == 0)
          value = (random_below(seed, 4) == 0) ? 4095 : 0;
        else if (mode == 2)
          value = (613 * g) % (4097 - (4096 >> (g % 8))) + random_below(seed, 4096 >> (g % 8));
        else if (mode == 3)
          value = (frames % ladder_period == 0) ? ladder_high[g % 16] : ladder_low[g % 16];
        else if (noisy[g])
          value = (next_random(seed) & 1) ? 3900 + random_below(seed, 196) : random_below(seed, 200);
        else
          value = 600 + 47 * g + random_below(seed, 8);
        samples.push_back(12'(value));
      end
      frames++;
      return frames - 1;
    endfunction

    function int sample(int frame, int beamlet);
      return int'(samples[64 * frame + beamlet]);
    endfunction

    function int written(int frame, int beamlet);
      if (frame < epoch || frame < 0) return 0;
      return int'(samples[64 * frame + beamlet]);
    endfunction

    function bit evaluate(int issue, int complete_frames);
      int first;
      int delay;
      int fraction;
      int value;
      first = issue + settle;
      if (issue < 0 || first + dwell > complete_frames) return 1'b0;
      for (int g = 0; g < 64; g++) begin
        delay      = offset[g] >> 3;
        fraction   = offset[g] & 7;
        sum[g]     = 0;
        squares[g] = 0;
        for (int j = 0; j < dwell; j++) begin
          value = interpolate(written(first + j - delay, g), written(first + j - delay - 1, g), fraction);
          sum[g]     += value;
          squares[g] += longint'(value) * value;
        end
        mask[g] = snr_short(sum[g], dwell, sum[g], squares[g], dwell, threshold);
      end
      return 1'b1;
    endfunction

    function void expect_new(int index);
      for (int g = 0; g < 64; g++) begin
        expect_word[g]        = record_word(0, g, mask[g], dwell, sum[g]);
        stored[64 * index + g] = sum[g];
      end
    endfunction

    function void expect_merged(int index);
      longint merged;
      bit     short_bit;
      for (int g = 0; g < 64; g++) begin
        merged         = stored[64 * index + g] + sum[g];
        short_bit      = snr_short(merged, 2 * dwell, sum[g], squares[g], dwell, threshold);
        expect_word[g] = record_word(1, g, short_bit, 2 * dwell, merged);
      end
    endfunction

    function void expect_replay();
      for (int g = 0; g < 64; g++)
        expect_word[g] = record_word(2, g, mask[g], dwell, sum[g]);
    endfunction

  endclass

endpackage
