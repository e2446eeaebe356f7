`timescale 1ns/1ps
// =============================================================================
// bdm_tile_tb.sv : self-checking testbench of one bdm_tile
// =============================================================================
module bdm_tile_tb;
  import bdm_ref_pkg::*;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        smp_valid     = 1'b0;
  logic        smp_first     = 1'b0;
  logic [23:0] smp_data      = '0;
  logic        pcmd_valid    = 1'b0;
  logic [2:0]  pcmd_kind     = '0;
  logic [3:0]  pcmd_slot     = '0;
  logic [3:0]  pcmd_src_slot = '0;
  logic [15:0] pcmd_mask     = '0;
  logic        flag_valid;
  logic [3:0]  flag_slot;
  logic [15:0] flag_short;
  logic        rec_valid;
  logic        rec_ready     = 1'b0;
  logic [31:0] rec_data;
  logic        cfg_valid     = 1'b0;
  logic [4:0]  cfg_addr      = '0;
  logic [15:0] cfg_data      = '0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [1:0]  scan_in       = '0;
  logic [1:0]  scan_out;

  bdm_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pcmd_valid    (pcmd_valid),
    .pcmd_kind     (pcmd_kind),
    .pcmd_slot     (pcmd_slot),
    .pcmd_src_slot (pcmd_src_slot),
    .pcmd_mask     (pcmd_mask),
    .flag_valid    (flag_valid),
    .flag_slot     (flag_slot),
    .flag_short    (flag_short),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Codes and cycle offsets
  // ===========================================================================
  localparam int KIND_NEW     = 0;
  localparam int KIND_REVISIT = 1;
  localparam int KIND_REPLAY  = 2;
  localparam int KIND_ABORT   = 3;

  localparam int ADDR_THRESHOLD = 16;
  localparam int ADDR_DWELL     = 17;

  // Delays are counted from the cycle in which the bench drives an input.
  // The read cycle R of a sample comes two cycles after it and its flag is
  // visible at R + 11. A record may leave two cycles after the rec_ready that
  // allowed it.
  localparam int READ_DELAY   = 2;
  localparam int FLAG_DELAY   = READ_DELAY + 11;
  localparam int READY_DELAY  = 2;
  localparam int FINISH_QUIET = 48;

  localparam int SLOT_FREE   = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_OUTPUT = 2;

  localparam int PHASE_RESET  = 0;
  localparam int PHASE_RESUME = 1;
  localparam int PHASE_RUN    = 2;
  localparam int PHASE_QUIET  = 3;
  localparam int PHASE_WRITE  = 4;
  localparam int PHASE_DRAIN  = 5;

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name     = "";
  int unsigned run_seed      = 0;
  real         period_ns     = 7.299;
  longint      cycle         = 0;
  longint      cycle_limit   = 400000;
  int          error_count   = 0;
  string       first_error   = "";
  bit          run_over      = 1'b0;

  int unsigned stimulus_seed = 0;
  int unsigned sample_seed   = 0;
  int unsigned ready_seed    = 0;
  int unsigned bus_seed      = 0;

  // Random streams
  function automatic int unsigned shifted(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int stimulus_below(int limit);
    stimulus_seed = shifted(stimulus_seed);
    return int'(stimulus_seed % limit);
  endfunction

  function automatic int sample_below(int limit);
    sample_seed = shifted(sample_seed);
    return int'(sample_seed % limit);
  endfunction

  function automatic int ready_below(int limit);
    ready_seed = shifted(ready_seed);
    return int'(ready_seed % limit);
  endfunction

  function automatic int unsigned stimulus_word();
    stimulus_seed = shifted(stimulus_seed);
    return stimulus_seed;
  endfunction

  function automatic int bus_below(int limit);
    bus_seed = shifted(bus_seed);
    return int'(bus_seed % limit);
  endfunction

  function automatic int unsigned bus_word();
    bus_seed = shifted(bus_seed);
    return bus_seed;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("[cycle %0d] ERROR %s", cycle, message);
  endtask

  // ===========================================================================
  // Run knobs
  // ===========================================================================
  int pixel_target        = 300;
  int command_percent     = 80;
  int revisit_percent     = 25;
  int replay_percent      = 20;
  int abort_permille      = 2;
  int idle_abort_permille = 20;
  int quiet_every         = 20;
  int reset_every         = 0;
  int ready_mode          = 0;
  int ready_percent       = 100;
  int gap_inside_percent  = 0;
  int gap_between_percent = 0;
  int gap_between_max     = 1;
  int long_dwell_percent  = 10;
  int profile_mode        = 0;
  bit stream_in_reset     = 1'b0;
  bit quiet_after_reset   = 1'b0;
  bit scripted            = 1'b0;

  // Steady state of the workload: at dwell 4 a pixel lasts 32 cycles and
  // yields 16 records, so a tile sends 500 records per 1000 cycles.
  localparam int WORKLOAD_TCODE  = 192;
  localparam int WORKLOAD_PIXELS = 300;

  // Threshold sweep over graded beamlets, then the leading-one ladder. Each
  // ladder pattern runs with Tcode about half and about twice the beamlets'
  // SNR, so an octave lost or gained in lg(S) flips the short bit. Dwell and
  // an offset are written after the threshold, which must hold through them.
  // The ladder runs with every offset 0, because a deeper read would reach
  // frames drawn before the pattern began.
  localparam int SWEEP_SEGMENTS = 10;
  localparam int SEGMENTS       = 16;
  localparam int SWEEP_TCODE [SWEEP_SEGMENTS] = '{1, 6, 15, 22, 70, 200, 800, 2600, 3900, 4095};
  localparam int LADDER [6][4] = '{'{4, 4, 0, 11}, '{4, 4, 0, 43}, '{32, 2, 8, 256},
                                   '{32, 2, 8, 1024}, '{64, 2, 10, 512}, '{64, 2, 10, 2048}};

  int        segment          = -1;
  int        segment_end      = 0;
  int        segment_shorts   [SEGMENTS] = '{default: 0};
  bit        ladder_watch     = 1'b0;
  bit [17:0] ladder_above     [2] = '{default: '0};
  bit [17:0] ladder_below     [2] = '{default: '0};

  // ===========================================================================
  // Counters for the summary
  // ===========================================================================
  int pixels_done      = 0;
  int pixels_by_kind   [3] = '{0, 0, 0};
  int aborts_taken     = 0;
  int aborts_idle      = 0;
  int records_seen     = 0;
  int flags_seen       = 0;
  int short_bits_seen  = 0;
  int resets_done      = 0;
  int writes_done      = 0;
  int slot_full_frames = 0;
  int odd_parity_slots = 0;
  int stale_pixels     = 0;

  longint record_cycles [$];

  // Checks at the end of a run
  task automatic final_checks();
    longint span;
    int     figure;
    int     scans;
    case (test_name)
      "workload": begin
        if (record_cycles.size() < 16 * (WORKLOAD_PIXELS - 20)) begin
          fail($sformatf("workload gave %0d records, too few to measure", record_cycles.size()));
          return;
        end
        span   = record_cycles[16 * (WORKLOAD_PIXELS - 20)] - record_cycles[16 * 20];
        figure = int'(longint'(16 * (WORKLOAD_PIXELS - 40)) * 1000 / span);
        $display("FIGURE pixels_per_kcycle %0d", figure);
        if (figure < 500)
          fail($sformatf("%0d records per 1000 cycles, the steady state at dwell 4 is 500", figure));
      end
      "thresholds": begin
        scans = 0;
        for (int index = 0; index < SWEEP_SEGMENTS; index++) begin
          $display("sweep: Tcode %0d, %0d short bits", SWEEP_TCODE[index], segment_shorts[index]);
          if (segment_shorts[index] > 0) scans++;
        end
        if (segment_shorts[SWEEP_SEGMENTS - 1] < 20 || scans < 5)
          fail($sformatf("the sweep found short bits in %0d segments, %0d at Tcode 4095", scans,
                         segment_shorts[SWEEP_SEGMENTS - 1]));
        for (int lane = 0; lane < 2; lane++)
          if (ladder_above[lane] != '1 || ladder_below[lane] != '1)
            fail($sformatf("ladder of lane %0d missed leading-one positions: %05h above the limit, %05h below",
                           lane, ladder_above[lane], ladder_below[lane]));
      end
      "stale": begin
        $display("stale: %0d pixels read samples from before the first frame written", stale_pixels);
        if (stale_pixels < 3 * resets_done)
          fail($sformatf("only %0d pixels reached back before the first frame written", stale_pixels));
      end
      default: ;
    endcase
  endtask

  task automatic end_run();
    if (run_over) return;
    run_over = 1'b1;
    if (error_count < 40) final_checks();
    $display("summary: test=%s seed=%0d cycles=%0d pixels=%0d (new %0d, revisit %0d, replay %0d)",
             test_name, run_seed, cycle, pixels_done, pixels_by_kind[KIND_NEW],
             pixels_by_kind[KIND_REVISIT], pixels_by_kind[KIND_REPLAY]);
    $display("summary: aborts=%0d idle aborts=%0d records=%0d flags=%0d short bits=%0d",
             aborts_taken, aborts_idle, records_seen, flags_seen, short_bits_seen);
    $display("summary: resets=%0d register writes=%0d frames without a free slot=%0d odd slots at even parity=%0d",
             resets_done, writes_done, slot_full_frames, odd_parity_slots);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Clock and watchdog
  // ===========================================================================
  // Inputs change and outputs are checked at the falling edge of clk, so
  // cycle n is the time between the rising edges n and n + 1.
  initial begin : clock_source
    longint period_ps;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.299;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk   = 1'b0;
    end
  end

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end_run();
      end
      if (error_count >= 40) end_run();
    end
  end

  // ===========================================================================
  // Tile registers as written
  // ===========================================================================
  int offset    [16];
  int threshold = 0;
  int dwell     = 4;

  function automatic void reset_registers();
    foreach (offset[beamlet]) offset[beamlet] = 0;
    threshold = 0;
    dwell     = 4;
  endfunction

  // ===========================================================================
  // Sample frames
  // ===========================================================================
  int sample_store   [$];
  int frame_count    = 0;
  int epoch          = 0;
  bit epoch_pending  = 1'b1;
  int profile_style  [16];
  int profile_level  [16];
  int profile_spread [16];

  int ladder_period = 2;
  int ladder_high [16];
  int ladder_low  [16];

  localparam int STYLE_UNIFORM = 6;
  localparam int STYLE_SPIKES  = 10;
  localparam int STYLE_GRADED  = 11;
  localparam int STYLE_LADDER  = 12;

  // Mode 1 draws every sample uniformly. Mode 2 grades the signal-to-noise
  // ratio over the beamlets of a lane: the first is dark with sparse
  // full-scale spikes, and the others spread over a width that halves from
  // one beamlet to the next. Mode 3 repeats the ladder pattern.
  // One draw a statement, because simulators order the operands of one
  // expression differently and would then draw different stimulus.
  function automatic void new_profiles();
    int level;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      profile_style[beamlet]  = sample_below(10);
      level                   = sample_below(4096);
      profile_level[beamlet]  = level >> sample_below(8);
      profile_spread[beamlet] = 4096 >> sample_below(13);
      case (profile_mode)
        1: profile_style[beamlet] = STYLE_UNIFORM;
        2: begin
          profile_style[beamlet]  = (beamlet % 8 == 0) ? STYLE_SPIKES : STYLE_GRADED;
          profile_spread[beamlet] = 4096 >> (beamlet % 8);
          profile_level[beamlet]  = sample_below(4097 - profile_spread[beamlet]);
        end
        3: profile_style[beamlet] = STYLE_LADDER;
        default: ;
      endcase
    end
  endfunction

  // Beamlet l of either lane gets S in the middle of the octave of leading
  // one first + l % 8, from a pattern of one high and period - 1 low frames.
  function automatic void set_ladder(int ladder_dwell, int period, int first);
    int     position;
    longint target;
    longint total;
    ladder_period = period;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      position = first + beamlet % 8;
      if (position == 0)       target = 1;
      else if (position == 17) target = (longint'(1) << 17) + (longint'(1) << 12);
      else                     target = 3 * (longint'(1) << (position - 1));
      total = target * period / ladder_dwell;
      if (total <= 4095) begin
        ladder_high[beamlet] = int'(total);
        ladder_low[beamlet]  = 0;
      end else begin
        ladder_high[beamlet] = 4095;
        ladder_low[beamlet]  = int'((total - 4095 + period - 2) / (period - 1));
      end
    end
  endfunction

  // Styles 8 and 9 hold a beamlet constant or dark, so its variance is zero.
  function automatic int new_frame();
    int value;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      case (profile_style[beamlet])
        6, 7:         value = sample_below(4096);
        8:            value = profile_level[beamlet];
        9:            value = 0;
        STYLE_SPIKES: value = (sample_below(4) == 0) ? 4095 : 0;
        STYLE_GRADED: value = profile_level[beamlet] + sample_below(profile_spread[beamlet]);
        STYLE_LADDER: value = (frame_count % ladder_period == 0) ? ladder_high[beamlet]
                                                                 : ladder_low[beamlet];
        default:      value = profile_level[beamlet] - profile_spread[beamlet] / 2
                              + sample_below(profile_spread[beamlet]);
      endcase
      if (value < 0)    value = 0;
      if (value > 4095) value = 4095;
      sample_store.push_back(value);
    end
    frame_count++;
    return frame_count - 1;
  endfunction

  function automatic int written(int frame, int beamlet);
    if (frame < epoch || frame < 0) return 0;
    return sample_store[16 * frame + beamlet];
  endfunction

  // ===========================================================================
  // Window slots and expected outputs
  // ===========================================================================
  typedef struct {
    bit [31:0] word;
    int        slot;
  } record_t;

  typedef struct {
    bit [3:0]  slot;
    bit [15:0] short_bits;
  } flag_t;

  record_t expect_records [$];
  flag_t   expect_flags [longint];

  int     slot_state   [16];
  int     slot_pending [16];
  int     slot_hold    [16];
  bit     slot_new     [16];
  longint slot_flagged [16];
  longint slot_sum     [16][16];
  int     slot_count   [16][16];

  bit [31:0] last_record     = '0;
  bit [3:0]  last_flag_slot  = '0;
  bit [15:0] last_flag_short = '0;
  longint    last_flag_cycle = 0;
  longint    unchecked_cycle = -1;
  bit        checks_armed    = 1'b0;
  bit        ready_history [longint];

  function automatic bit slot_is_free(int slot);
    return slot_state[slot] == SLOT_FREE && slot_hold[slot] < 0;
  endfunction

  function automatic void release_slot(int slot);
    slot_state[slot] = SLOT_FREE;
    for (int source = 0; source < 16; source++)
      if (slot_hold[source] == slot) slot_hold[source] = -1;
  endfunction

  function automatic void clear_slots();
    for (int slot = 0; slot < 16; slot++) begin
      slot_state[slot]   = SLOT_FREE;
      slot_pending[slot] = 0;
      slot_hold[slot]    = -1;
      slot_new[slot]     = 1'b0;
      slot_flagged[slot] = 0;
    end
  endfunction

  function automatic int free_slot_count();
    int count;
    count = 0;
    for (int slot = 0; slot < 16; slot++) if (slot_is_free(slot)) count++;
    return count;
  endfunction

  function automatic int pick_free_slot(int excluded);
    int choices [$];
    for (int slot = 0; slot < 16; slot++)
      if (slot_is_free(slot) && slot != excluded) choices.push_back(slot);
    if (choices.size() == 0) return -1;
    return choices[stimulus_below(choices.size())];
  endfunction

  // A revisit merges from a slot that holds a completed new pixel whose flag
  // has been seen, as the rescan loop delivers it.
  function automatic int pick_source_slot(int active_slot);
    int choices [$];
    for (int slot = 0; slot < 16; slot++)
      if (slot_new[slot] && slot_hold[slot] < 0 && slot != active_slot &&
          slot_state[slot] != SLOT_ACTIVE && slot_flagged[slot] < cycle)
        choices.push_back(slot);
    if (choices.size() == 0) return -1;
    return choices[stimulus_below(choices.size())];
  endfunction

  // ===========================================================================
  // Pixel in accumulation
  // ===========================================================================
  bit        pixel_active        = 1'b0;
  int        pixel_kind          = 0;
  int        pixel_slot          = 0;
  int        pixel_source        = -1;
  bit [15:0] pixel_mask          = '0;
  int        pixel_first         = 0;
  int        pixel_last          = 0;
  int        pixel_parity        = 0;
  longint    pixel_command_cycle = 0;
  longint    last_read_input     = 0;

  // A record counts for its lane when an error of one octave in lg(S), which
  // moves L by 128, would flip its short bit.
  function automatic void note_ladder(longint sum [16], longint squares [16]);
    int margin;
    int position;
    int lane;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      if (sum[beamlet] == 0 || longint'(dwell) * squares[beamlet] == sum[beamlet] * sum[beamlet])
        continue;
      margin   = snr_margin(sum[beamlet], squares[beamlet], dwell, threshold);
      position = leading_one(sum[beamlet]);
      lane     = beamlet / 8;
      if (position > 17) continue;
      if (margin >= 0 && margin < 128)  ladder_above[lane][position] = 1'b1;
      if (margin < 0 && margin >= -128) ladder_below[lane][position] = 1'b1;
    end
  endfunction

  // Pixel reference
  function automatic void complete_pixel(longint last_input);
    longint    sum [16];
    longint    squares [16];
    longint    merged;
    int        merged_count;
    int        delay;
    int        fraction;
    int        value;
    bit        short_bit;
    bit [15:0] short_bits;
    bit [15:0] emitted;
    flag_t     flag;
    record_t   entry;

    // Interpolated sums of the dwell
    short_bits = '0;
    emitted    = (pixel_kind == KIND_NEW) ? 16'hFFFF : pixel_mask;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      delay            = offset[beamlet] >> 3;
      fraction         = offset[beamlet] & 7;
      sum[beamlet]     = 0;
      squares[beamlet] = 0;
      for (int frame = pixel_first; frame <= pixel_last; frame++) begin
        value = interpolate(written(frame - delay, beamlet), written(frame - delay - 1, beamlet),
                            fraction);
        sum[beamlet]     += value;
        squares[beamlet] += longint'(value) * value;
      end
    end

    // Merged values, short bits and records
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      if (!emitted[beamlet]) continue;
      if (pixel_kind == KIND_REVISIT) begin
        merged       = slot_sum[pixel_source][beamlet] + sum[beamlet];
        merged_count = slot_count[pixel_source][beamlet] + dwell;
      end else begin
        merged       = sum[beamlet];
        merged_count = dwell;
      end
      short_bit = snr_short(merged, merged_count, sum[beamlet], squares[beamlet], dwell, threshold);
      if (pixel_kind == KIND_NEW) short_bits[beamlet] = short_bit;
      entry.word = record_word(pixel_kind, beamlet, short_bit, merged_count, merged);
      entry.slot = pixel_slot;
      expect_records.push_back(entry);
      slot_pending[pixel_slot]++;
      slot_sum[pixel_slot][beamlet]   = merged;
      slot_count[pixel_slot][beamlet] = merged_count;
    end

    // Tallies of the scripted runs
    for (int beamlet = 0; beamlet < 16; beamlet++)
      if (pixel_first - (offset[beamlet] >> 3) < epoch) begin
        stale_pixels++;
        break;
      end
    if (segment >= 0) segment_shorts[segment] += $countones(short_bits);
    if (ladder_watch && threshold != 0 && pixel_kind == KIND_NEW) note_ladder(sum, squares);

    // Flag and slot state
    flag.slot       = 4'(pixel_slot);
    flag.short_bits = short_bits;
    expect_flags[last_input + FLAG_DELAY] = flag;
    last_flag_cycle    = last_input + FLAG_DELAY;
    last_read_input    = last_input;
    short_bits_seen   += $countones(short_bits);

    slot_state[pixel_slot]   = SLOT_OUTPUT;
    slot_new[pixel_slot]     = (pixel_kind == KIND_NEW);
    slot_flagged[pixel_slot] = last_input + FLAG_DELAY;
    if (slot_pending[pixel_slot] == 0) release_slot(pixel_slot);

    pixel_active = 1'b0;
    pixel_parity = 1 - pixel_parity;
    pixels_done++;
    pixels_by_kind[pixel_kind]++;
  endfunction

  // ===========================================================================
  // Output checks
  // ===========================================================================
  // Outputs without a strobe must hold their last value, which is zero
  // after a reset.
  task automatic check_outputs();
    flag_t   flag;
    record_t entry;

    if (!checks_armed || cycle == unchecked_cycle) return;

    // scan_out is left unchecked. It is tied low only in the RTL, and in the
    // final netlist it carries the last flop of a chain stitched in layout.

    // Flag port
    if (expect_flags.exists(cycle)) begin
      flag = expect_flags[cycle];
      expect_flags.delete(cycle);
      if (flag_valid !== 1'b1) begin
        fail($sformatf("flag of slot %0d missing", flag.slot));
      end else begin
        flags_seen++;
        if (flag_slot !== flag.slot)
          fail($sformatf("flag_slot %0d, expected %0d", flag_slot, flag.slot));
        if (flag_short !== flag.short_bits)
          fail($sformatf("flag_short %h, expected %h (slot %0d)", flag_short, flag.short_bits,
                         flag.slot));
      end
      last_flag_slot  = flag.slot;
      last_flag_short = flag.short_bits;
    end else begin
      if (flag_valid !== 1'b0) fail($sformatf("flag_valid is %b with no pixel completing", flag_valid));
      if (flag_slot !== last_flag_slot)
        fail($sformatf("flag_slot moved to %0d without a flag, held %0d", flag_slot, last_flag_slot));
      if (flag_short !== last_flag_short)
        fail($sformatf("flag_short moved to %h without a flag, held %h", flag_short, last_flag_short));
    end

    // Record port
    if (rec_valid === 1'b1) begin
      records_seen++;
      if (!ready_history.exists(cycle - READY_DELAY) || !ready_history[cycle - READY_DELAY])
        fail("rec_valid without rec_ready two cycles before");
      record_cycles.push_back(cycle);
      if (expect_records.size() == 0) begin
        fail($sformatf("record %h with none expected", rec_data));
      end else begin
        entry = expect_records.pop_front();
        if (rec_data !== entry.word)
          fail($sformatf("record %h, expected %h (slot %0d, %s)", rec_data, entry.word, entry.slot,
                         describe_word(entry.word)));
        slot_pending[entry.slot]--;
        if (slot_pending[entry.slot] == 0 && slot_state[entry.slot] == SLOT_OUTPUT)
          release_slot(entry.slot);
      end
      last_record = rec_data;
    end else begin
      if (rec_valid !== 1'b0) fail($sformatf("rec_valid is %b", rec_valid));
      if (rec_data !== last_record)
        fail($sformatf("rec_data moved to %h without rec_valid, held %h", rec_data, last_record));
    end
  endtask

  // ===========================================================================
  // Input drivers
  // ===========================================================================
  int     phase         = PHASE_RESET;
  int     phase_count   = 6;
  int     resume_left   = 0;
  int     settle_frames = 0;
  int     next_quiet    = 0;
  int     next_reset    = 0;
  longint drain_start   = 0;
  longint release_cycle = 0;
  int     ready_left    = 0;
  bit     ready_level   = 1'b0;

  int     stream_slot   = 0;
  int     stream_hold   = 0;
  int     stream_frame  = 0;
  longint command_cycle = -1;
  int     command_frame = 0;

  int     write_addr    [$];
  int     write_value   [$];
  int     write_wait    = 0;

  function automatic bit quiet_now();
    return !pixel_active && expect_records.size() == 0 && expect_flags.size() == 0 &&
           cycle > last_flag_cycle + FINISH_QUIET;
  endfunction

  // Bus values while a strobe is low are random, so a port register that
  // passes them on would show.
  task automatic idle_buses();
    pcmd_valid    = 1'b0;
    pcmd_kind     = 3'(bus_below(8));
    pcmd_slot     = 4'(bus_below(16));
    pcmd_src_slot = 4'(bus_below(16));
    pcmd_mask     = 16'(bus_word());
    cfg_valid     = 1'b0;
    cfg_addr      = 5'(bus_below(32));
    cfg_data      = 16'(bus_word());
  endtask

  task automatic drive_ready();
    case (ready_mode)
      0: ready_level = 1'b1;
      1: ready_level = (ready_below(100) < ready_percent);
      default: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left  = ready_level ? 10 + ready_below(200)
                                    : 20 + ready_below(600);
        end
        ready_left--;
      end
    endcase
    if (phase == PHASE_DRAIN) ready_level = 1'b1;
    rec_ready = ready_level;
    ready_history[cycle] = ready_level;
    if (ready_history.exists(cycle - 8)) ready_history.delete(cycle - 8);
  endtask

  // With the stream running through the reset, rst_n rises either in the
  // cycle of a frame's smp_first, which the tile must miss, or in the cycle
  // before it, which the tile must take.
  function automatic int boundary_reset_length();
    int length;
    length = 1 + (8 - stream_slot) % 8 - stimulus_below(2);
    while (length < 4) length += 8;
    return length;
  endfunction

  task automatic start_reset();
    rst_n           = 1'b0;
    phase           = PHASE_RESET;
    phase_count     = 4 + stimulus_below(6);
    if (stream_in_reset) phase_count = boundary_reset_length();
    unchecked_cycle = cycle + 1;
    expect_records.delete();
    expect_flags.delete();
    last_record     = '0;
    last_flag_slot  = '0;
    last_flag_short = '0;
    pixel_active    = 1'b0;
    pixel_parity    = 0;
    last_flag_cycle = cycle;
    clear_slots();
    reset_registers();
    epoch_pending   = 1'b1;
    if (!stream_in_reset) begin
      stream_slot = 0;
      stream_hold = 0;
    end
    resets_done++;
  endtask

  function automatic void push_write(int address, int value);
    write_addr.push_back(address);
    write_value.push_back(value);
  endfunction

  function automatic void plan_segment();
    int step;
    int chosen;
    segment++;
    if (segment < SWEEP_SEGMENTS) begin
      profile_mode = 2;
      segment_end  = pixels_done + 12;
      push_write(ADDR_THRESHOLD, SWEEP_TCODE[segment]);
      push_write(ADDR_DWELL, 4 + 3 * (segment % 4));
      chosen       = stimulus_below(16);
      push_write(chosen, stimulus_below(256));
    end else begin
      step         = segment - SWEEP_SEGMENTS;
      profile_mode = 3;
      ladder_watch = 1'b1;
      segment_end  = pixels_done + 8;
      set_ladder(LADDER[step][0], LADDER[step][1], LADDER[step][2]);
      if (step == 0)
        for (int beamlet = 0; beamlet < 16; beamlet++) push_write(beamlet, 0);
      push_write(ADDR_THRESHOLD, LADDER[step][3]);
      push_write(ADDR_DWELL, LADDER[step][0]);
      push_write(3, 0);
    end
  endfunction

  // Deep offsets right after a reset, so the first pixels reach back before
  // the first frame written
  function automatic void plan_stale();
    int delay;
    for (int beamlet = 0; beamlet < 16; beamlet++) begin
      delay = (stimulus_below(4) == 0) ? 31 : 16 + stimulus_below(16);
      push_write(beamlet, (delay << 3) | stimulus_below(8));
    end
    push_write(ADDR_DWELL, 4 + stimulus_below(5));
    push_write(ADDR_THRESHOLD, 1 + stimulus_below(1 << (4 + stimulus_below(8))));
  endfunction

  // Offsets, threshold and dwell are written only while the tile is quiet,
  // and the next command waits three frames so that the held sample of every
  // beamlet was read under the new offset.
  function automatic void plan_writes();
    int count;
    write_addr.delete();
    write_value.delete();
    write_wait = 0;
    case (test_name)
      "workload": begin
        for (int beamlet = 0; beamlet < 16; beamlet++) push_write(beamlet, stimulus_below(256));
        push_write(ADDR_THRESHOLD, WORKLOAD_TCODE);
        push_write(ADDR_DWELL, 4);
        return;
      end
      "thresholds": begin
        plan_segment();
        return;
      end
      "stale": begin
        plan_stale();
        return;
      end
      default: ;
    endcase
    count = 1 + stimulus_below(6);
    for (int index = 0; index < count; index++) begin
      write_addr.push_back(stimulus_below(16));
      write_value.push_back(stimulus_below(256));
    end
    if (stimulus_below(100) < 80) begin
      write_addr.push_back(ADDR_THRESHOLD);
      case (stimulus_below(4))
        0:       write_value.push_back(0);
        1:       write_value.push_back(1 + stimulus_below(4095));
        default: write_value.push_back(1 + stimulus_below(1 << (4 + stimulus_below(8))));
      endcase
    end
    if (stimulus_below(100) < 70) begin
      write_addr.push_back(ADDR_DWELL);
      if (stimulus_below(100) < long_dwell_percent)
        write_value.push_back(stimulus_below(2) == 0 ? 64 : 17 + stimulus_below(47));
      else
        write_value.push_back(4 + stimulus_below(9));
    end
    if (stimulus_below(100) < 50) begin
      write_addr.push_back(18 + stimulus_below(14));
      write_value.push_back(stimulus_below(65536));
    end
    for (int index = write_addr.size() - 1; index > 0; index--) begin
      int other;
      int value;
      other              = stimulus_below(index + 1);
      value              = write_addr[index];
      write_addr[index]  = write_addr[other];
      write_addr[other]  = value;
      value              = write_value[index];
      write_value[index] = write_value[other];
      write_value[other] = value;
    end
    write_wait = stimulus_below(4);
  endfunction

  task automatic drive_write();
    int address;
    int value;
    if (write_wait > 0) begin
      write_wait--;
      return;
    end
    address = write_addr.pop_front();
    value   = write_value.pop_front();
    cfg_valid = 1'b1;
    cfg_addr  = 5'(address);
    if (address < 16) begin
      cfg_data        = {8'(bus_word()), 8'(value)};
      offset[address] = value;
    end else if (address == ADDR_THRESHOLD) begin
      cfg_data  = {4'(bus_word()), 12'(value)};
      threshold = value;
    end else if (address == ADDR_DWELL) begin
      cfg_data = {9'(bus_word()), 7'(value)};
      dwell    = value;
    end else begin
      cfg_data = 16'(value);
    end
    writes_done++;
    write_wait = stimulus_below(4);
  endtask

  // The command port carries at most one strobe a cycle. A command goes out
  // in the cycle after slot 0 of its first frame, so it reaches the port
  // register in the read cycle of that slot.
  task automatic drive_command();
    int draw;
    int kind;
    int slot;
    int source;

    // Abort of the accumulating pixel
    if (pixel_active) begin
      if (cycle > pixel_command_cycle && stimulus_below(1000) < abort_permille) begin
        pcmd_valid      = 1'b1;
        pcmd_kind       = 3'(KIND_ABORT);
        pixel_active    = 1'b0;
        last_read_input = cycle;
        release_slot(pixel_slot);
        aborts_taken++;
      end
      return;
    end

    // New, revisit or replay
    if (cycle == command_cycle && phase == PHASE_RUN && settle_frames == 0 && !epoch_pending &&
        command_frame >= epoch && stimulus_below(100) < command_percent) begin
      draw   = stimulus_below(100);
      kind   = KIND_NEW;
      source = -1;
      if (draw < revisit_percent) begin
        source = pick_source_slot(-1);
        if (source >= 0) kind = KIND_REVISIT;
      end else if (draw < revisit_percent + replay_percent) begin
        kind = KIND_REPLAY;
      end
      slot = pick_free_slot(source);
      if (slot < 0) begin
        slot_full_frames++;
        return;
      end
      pixel_mask = 16'(stimulus_word());
      if (kind != KIND_NEW && stimulus_below(4) == 0) pixel_mask = 16'(1) << stimulus_below(16);
      if (pixel_mask == '0) pixel_mask = 16'h8001;

      pixel_kind          = kind;
      pixel_slot          = slot;
      pixel_source        = source;
      pixel_first         = command_frame;
      pixel_last          = command_frame + dwell - 1;
      pixel_command_cycle = cycle;
      pixel_active        = 1'b1;
      if (pixel_parity == 0 && slot % 2 == 1) odd_parity_slots++;
      slot_state[slot] = SLOT_ACTIVE;
      slot_new[slot]   = 1'b0;
      if (kind == KIND_REVISIT) slot_hold[source] = slot;

      pcmd_valid    = 1'b1;
      pcmd_kind     = 3'(kind);
      pcmd_slot     = 4'(slot);
      pcmd_src_slot = (kind == KIND_REVISIT) ? 4'(source) : 4'(bus_below(16));
      pcmd_mask     = pixel_mask;
      if (kind == KIND_NEW) pcmd_mask = 16'(bus_word());
      return;
    end

    // Abort that finds no pixel
    if (cycle != command_cycle && cycle > last_read_input + 2 &&
        stimulus_below(1000) < idle_abort_permille) begin
      pcmd_valid = 1'b1;
      pcmd_kind  = 3'(KIND_ABORT);
      aborts_idle++;
    end
  endtask

  // Sample stream
  task automatic drive_samples();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data  = 24'(bus_word());
    if (stream_slot == 0 && stream_hold > 0) begin
      stream_hold--;
      return;
    end
    if (stream_slot != 0 && gap_inside_percent > 0 &&
        sample_below(100) < gap_inside_percent) return;

    // The tile writes from the first smp_first that its port register takes
    // after its own registered reset has risen, so a frame must start at
    // least one cycle after rst_n. Earlier frames read as 0.
    if (stream_slot == 0) begin
      stream_frame  = new_frame();
      command_cycle = cycle + 1;
      command_frame = stream_frame;
      if (settle_frames > 0) settle_frames--;
      if (epoch_pending && phase != PHASE_RESET && cycle >= release_cycle + 1) begin
        epoch         = stream_frame;
        epoch_pending = 1'b0;
      end
    end
    smp_valid = 1'b1;
    smp_first = (stream_slot == 0);
    smp_data  = {12'(sample_store[16 * stream_frame + stream_slot + 8]),
                 12'(sample_store[16 * stream_frame + stream_slot])};
    if (stream_slot == 7) begin
      if (pixel_active && stream_frame == pixel_last) complete_pixel(cycle);
      stream_slot = 0;
      if (gap_between_percent > 0 && sample_below(100) < gap_between_percent)
        stream_hold = 1 + sample_below(gap_between_max);
    end else begin
      stream_slot++;
    end
  endtask

  task automatic drive_inputs();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    idle_buses();
    drive_ready();

    // Reset and restart
    case (phase)
      PHASE_RESET: begin
        phase_count--;
        if (phase_count == 0) begin
          rst_n         = 1'b1;
          phase         = PHASE_RESUME;
          resume_left   = 4 + stimulus_below(4);
          checks_armed  = 1'b1;
          release_cycle = cycle;
        end
        if (stream_in_reset) drive_samples();
        return;
      end
      PHASE_RESUME: begin
        resume_left--;
        if (resume_left == 0) begin
          phase = PHASE_RUN;
          new_profiles();
          if (quiet_after_reset) phase = PHASE_QUIET;
        end
        if (stream_in_reset) drive_samples();
        return;
      end
      default: ;
    endcase

    if (phase == PHASE_RUN && reset_every > 0 && pixels_done >= next_reset && pixel_active) begin
      next_reset = pixels_done + reset_every / 2 + stimulus_below(reset_every);
      start_reset();
      return;
    end

    // Phase changes
    if (phase == PHASE_RUN && pixels_done >= pixel_target) begin
      phase       = PHASE_DRAIN;
      drain_start = cycle;
    end else if (phase == PHASE_RUN && quiet_every > 0 && pixels_done >= next_quiet) begin
      phase      = PHASE_QUIET;
      next_quiet = pixels_done + quiet_every / 2 + stimulus_below(quiet_every);
    end else if (phase == PHASE_RUN && scripted && pixels_done >= segment_end &&
                 segment + 1 < SEGMENTS) begin
      phase = PHASE_QUIET;
    end

    // Register writes
    if (phase == PHASE_QUIET && quiet_now()) begin
      phase = PHASE_WRITE;
      plan_writes();
    end
    if (phase == PHASE_WRITE) begin
      if (write_addr.size() > 0) begin
        drive_write();
      end else begin
        phase         = PHASE_RUN;
        settle_frames = 3;
        if (scripted || stimulus_below(2) == 0) new_profiles();
      end
    end

    drive_command();
    drive_samples();

    // End of run
    if (phase == PHASE_DRAIN) begin
      if (quiet_now() && cycle > drain_start + 20) end_run();
      if (cycle > drain_start + 4000) begin
        fail($sformatf("drain: %0d records and %0d flags still expected", expect_records.size(),
                       expect_flags.size()));
        end_run();
      end
    end
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================
  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) test_name = "commands";
    if (!$value$plusargs("seed=%d", run_seed))  run_seed  = 1;
    stimulus_seed = 32'h1F3A_5C71 ^ (run_seed * 32'h9E37_79B9);
    sample_seed   = 32'h6D2B_79F5 ^ (run_seed * 32'h85EB_CA6B);
    ready_seed    = 32'h2545_F491 ^ (run_seed * 32'hC2B2_AE35);
    bus_seed      = 32'h4F1B_BCDD ^ (run_seed * 32'h27D4_EB2F);

    case (test_name)
      "commands": begin
        revisit_percent = 35;
        replay_percent  = 25;
      end
      "backpressure": begin
        ready_mode      = 2;
        command_percent = 95;
        quiet_every     = 60;
      end
      "registers": begin
        quiet_every        = 4;
        pixel_target       = 200;
        long_dwell_percent = 25;
        ready_mode         = 1;
        ready_percent      = 70;
      end
      "aborts": begin
        abort_permille      = 8;
        idle_abort_permille = 60;
        ready_mode          = 1;
        ready_percent       = 50;
      end
      "resets": begin
        reset_every   = 12;
        ready_mode    = 2;
        quiet_every   = 8;
        pixel_target  = 250;
      end
      "gaps": begin
        gap_inside_percent  = 20;
        gap_between_percent = 30;
        gap_between_max     = 6;
        ready_mode          = 1;
        ready_percent       = 60;
        abort_permille      = 4;
      end
      "workload": begin
        pixel_target        = WORKLOAD_PIXELS;
        command_percent     = 100;
        revisit_percent     = 0;
        replay_percent      = 0;
        abort_permille      = 0;
        idle_abort_permille = 0;
        quiet_every         = 0;
        quiet_after_reset   = 1'b1;
        profile_mode        = 1;
      end
      "thresholds": begin
        pixel_target      = SWEEP_SEGMENTS * 12 + (SEGMENTS - SWEEP_SEGMENTS) * 8;
        scripted          = 1'b1;
        quiet_every       = 0;
        quiet_after_reset = 1'b1;
        ready_mode        = 1;
        ready_percent     = 80;
      end
      "stale": begin
        pixel_target      = 120;
        reset_every       = 14;
        stream_in_reset   = 1'b1;
        quiet_after_reset = 1'b1;
        quiet_every       = 0;
        ready_mode        = 1;
        ready_percent     = 70;
      end
      default: begin
        $display("unknown test %s", test_name);
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.299;
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, run_seed, period_ns);

    reset_registers();
    clear_slots();
    next_quiet = (reset_every > 0) ? quiet_every : 0;
    next_reset = reset_every;
  end

  always @(negedge clk) begin : bench_cycle
    if (!run_over) begin
      check_outputs();
      drive_inputs();
    end
  end

endmodule
