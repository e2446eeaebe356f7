`timescale 1ns/1ps
// =============================================================================
// bdm_tb.sv : self-checking top-level testbench of bdm_top
// =============================================================================
module bdm_tb;
  import bdm_ref_pkg::*;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================
  logic        clk           = 1'b0;
  logic        aclk          = 1'b0;
  logic        rst_n         = 1'b0;
  logic        aresetn       = 1'b0;
  logic        smp_valid     = 1'b0;
  logic        smp_first     = 1'b0;
  logic [95:0] smp_data      = '0;
  logic        pix_valid;
  logic        pix_ready     = 1'b0;
  logic [63:0] pix_data;
  logic [1:0]  pix_keep;
  logic        defl_valid;
  logic [1:0]  defl_kind;
  logic [14:0] defl_x;
  logic [14:0] defl_y;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  bdm_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_keep      (pix_keep),
    .defl_valid    (defl_valid),
    .defl_kind     (defl_kind),
    .defl_x        (defl_x),
    .defl_y        (defl_y),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam bit [11:0] ADDR_COMMAND     = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_DWELL       = 12'h008;
  localparam bit [11:0] ADDR_SETTLE      = 12'h00C;
  localparam bit [11:0] ADDR_ORIGIN      = 12'h010;
  localparam bit [11:0] ADDR_SIZE        = 12'h014;
  localparam bit [11:0] ADDR_THRESHOLD   = 12'h018;
  localparam bit [11:0] ADDR_REVISIT     = 12'h01C;
  localparam bit [11:0] ADDR_QUEUE_DROPS = 12'h020;
  localparam bit [11:0] ADDR_OFFSET      = 12'h100;

  localparam bit [1:0]  OKAY             = 2'b00;
  localparam bit [1:0]  SLVERR           = 2'b10;
  localparam bit [1:0]  EITHER           = 2'b11;

  localparam int        LOOP_CYCLES      = 14;
  localparam int        LOOP_LIMIT       = 16;

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name;
  int unsigned run_seed;
  real         period_ns;
  longint      cycle         = 1;
  longint      cycle_limit   = 400000;
  int          error_count   = 0;
  string       first_error   = "";
  bit          checks_armed  = 1'b0;
  bit          run_over      = 1'b0;

  int unsigned gap_seed;
  int unsigned ready_seed;
  int unsigned axi_seed;

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("[cycle %0d] ERROR %s", cycle, message);
  endtask

  task automatic end_run();
    if (run_over) return;
    run_over = 1'b1;
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // Outputs are sampled by sample_strobe, 20 ps before each rising edge of clk.
  // Inputs change at the falling edge of clk. aclk toggles on every rising
  // edge of clk, so its rising edges fall on rising edges of clk.
  logic sample_strobe = 1'b0;

  initial begin : clock_source
    longint period_ps;
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.299;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #((real'(period_ps - high_ps) - 20.0) / 1000.0);
      sample_strobe = 1'b1;
      #(0.020);
      sample_strobe = 1'b0;
      cycle = cycle + 1;
      clk   = 1'b1;
      aclk  = ~aclk;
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
  // Sample source
  // ===========================================================================
  bdm_reference reference;
  longint       frame_start [$];
  longint       frame_end   [$];
  int           start_to_frame [longint];
  int           current_frame;

  bit           epoch_pending       = 1'b0;
  longint       epoch_cycle         = 0;

  bit           stream_enable       = 1'b0;
  bit           stream_idle         = 1'b1;
  int           stream_slot         = 0;
  int           stream_hold         = 0;
  int           gap_inside_percent  = 0;
  int           gap_between_percent = 0;
  int           gap_between_max     = 1;

  always @(negedge clk) begin : sample_source
    if (stream_slot == 0 && (!stream_enable || stream_hold > 0)) begin
      if (stream_hold > 0) stream_hold--;
      smp_valid   = 1'b0;
      smp_first   = 1'b0;
      stream_idle = !stream_enable;
    end else if (stream_slot != 0 && gap_inside_percent > 0 &&
                 random_below(gap_seed, 100) < gap_inside_percent) begin
      smp_valid = 1'b0;
      smp_first = 1'b0;
    end else begin
      if (stream_slot == 0) begin
        if (epoch_pending && cycle >= epoch_cycle) begin
          reference.epoch = frame_start.size();
          epoch_pending   = 1'b0;
        end
        current_frame = reference.new_frame();
        start_to_frame[cycle] = current_frame;
        frame_start.push_back(cycle);
        stream_idle = 1'b0;
      end
      for (int t = 0; t < 4; t++) begin
        smp_data[24*t +: 12]      = 12'(reference.sample(current_frame, 16*t + stream_slot));
        smp_data[24*t + 12 +: 12] = 12'(reference.sample(current_frame, 16*t + stream_slot + 8));
      end
      smp_valid = 1'b1;
      smp_first = (stream_slot == 0);
      if (stream_slot == 7) begin
        frame_end.push_back(cycle);
        stream_slot = 0;
        if (gap_between_percent > 0 && random_below(gap_seed, 100) < gap_between_percent)
          stream_hold = 1 + random_below(gap_seed, gap_between_max);
      end else begin
        stream_slot++;
      end
    end
  end

  function automatic int tick_frame(longint visible_cycle);
    if (start_to_frame.exists(visible_cycle - 3)) return start_to_frame[visible_cycle - 3];
    return -1;
  endfunction

  function automatic int first_frame_from(longint earliest_start);
    int frame;
    frame = frame_start.size() - 1;
    if (frame < 0 || frame_start[frame] < earliest_start) return -1;
    while (frame > 0 && frame_start[frame - 1] >= earliest_start) frame--;
    return frame;
  endfunction

  // ===========================================================================
  // Pixel ready source
  // ===========================================================================
  int     ready_percent   = 100;
  longint ready_low_from  = 0;
  longint ready_low_until = 0;

  always @(negedge clk) begin : ready_source
    if (cycle >= ready_low_from && cycle < ready_low_until)
      pix_ready = 1'b0;
    else if (ready_percent >= 100)
      pix_ready = 1'b1;
    else
      pix_ready = random_below(ready_seed, 100) < ready_percent;
  end

  // ===========================================================================
  // Register shadow
  // ===========================================================================
  bit [31:0] shadow [int];
  int        offset_frame_mark = -100;

  function automatic bit is_idle_only(bit [11:0] address);
    return (address >= ADDR_DWELL && address <= ADDR_REVISIT) ||
           (address >= ADDR_OFFSET && address < ADDR_OFFSET + 12'd256);
  endfunction

  function automatic bit [31:0] field_mask(bit [11:0] address);
    case (address)
      ADDR_DWELL:     return 32'h0000_007F;
      ADDR_SETTLE:    return 32'h0000_003F;
      ADDR_ORIGIN:    return 32'h7FFF_7FFF;
      ADDR_SIZE:      return 32'h7FFF_7FFF;
      ADDR_THRESHOLD: return 32'h0000_0FFF;
      ADDR_REVISIT:   return 32'h0000_FF01;
      default:        return 32'h0000_00FF;
    endcase
  endfunction

  task automatic reset_shadow();
    shadow.delete();
    shadow[ADDR_DWELL]     = 4;
    shadow[ADDR_SETTLE]    = 0;
    shadow[ADDR_ORIGIN]    = 0;
    shadow[ADDR_SIZE]      = 0;
    shadow[ADDR_THRESHOLD] = 0;
    shadow[ADDR_REVISIT]   = 0;
    for (int g = 0; g < 64; g++) shadow[ADDR_OFFSET + 4*g] = 0;
  endtask

  function automatic int offset_of(int beamlet);
    return int'(shadow[ADDR_OFFSET + 4*beamlet]);
  endfunction

  // ===========================================================================
  // Scan bookkeeping
  // ===========================================================================
  int        scan_number    = 0;
  bit        scan_active    = 1'b0;
  bit        scan_stopped   = 1'b0;
  bit        idle_claimed   = 1'b0;
  bit        strict_timing  = 1'b0;
  longint    stop_cycle     = 0;

  int        scan_dwell;
  int        scan_settle;
  int        scan_threshold;
  int        scan_x0;
  int        scan_y0;
  int        scan_width;
  int        scan_height;
  int        scan_total;
  bit        scan_enable;
  int        scan_budget;

  int        issue_frame    [longint];
  longint    issue_cycle    [longint];
  int        issue_total    [longint];
  longint    revisit_strobe [int];
  bit        new_done       [int];
  bit        merged_done    [int];
  bit        replay_done    [int];
  bit [63:0] short_mask     [int];
  longint    flag_cycle     [int];
  longint    line_last_first [int];
  longint    line_last_final [int];
  int        revisits_in_line [int];

  int        max_raster_issued;
  int        expect_after_revisit;
  int        previous_raster_index;
  int        previous_raster_frame;
  int        last_replay_index;

  bit        group_open;
  int        group_kind;
  int        group_index;
  bit [63:0] group_mask;
  bit [63:0] group_seen;
  int        group_frame;
  int        last_group_kind;
  int        last_group_index;
  int        next_new_index;

  longint    new_group_cycle   [$];
  longint    new_group_records [$];

  // ladder coverage of tile 0 by lane and leading one of S
  bit        ladder_watch      = 1'b0;
  bit [17:0] ladder_above      [2];
  bit [17:0] ladder_below      [2];

  // run totals
  longint    records_out       = 0;
  int        groups_new        = 0;
  int        groups_merged     = 0;
  int        groups_replay     = 0;
  int        revisits_total    = 0;
  int        reissues_total    = 0;
  int        drops_total       = 0;
  int        scan_revisits     = 0;
  int        max_latency       = -1;
  int        max_queue_level   = 0;
  bit        seen_replaying    = 1'b0;

  function automatic longint issue_key(int kind, int index);
    return (longint'(kind) << 32) | longint'(index);
  endfunction

  function automatic int raster_index(int x, int y);
    if (x < scan_x0 || x >= scan_x0 + scan_width)  return -1;
    if (y < scan_y0 || y >= scan_y0 + scan_height) return -1;
    return (y - scan_y0) * scan_width + (x - scan_x0);
  endfunction

  function automatic string place(int index);
    return $sformatf("(%0d,%0d)", scan_x0 + index % scan_width, scan_y0 + index / scan_width);
  endfunction

  task automatic clear_scan_state();
    issue_frame.delete();
    issue_cycle.delete();
    issue_total.delete();
    revisit_strobe.delete();
    new_done.delete();
    merged_done.delete();
    replay_done.delete();
    short_mask.delete();
    flag_cycle.delete();
    reference.stored.delete();
    line_last_first.delete();
    line_last_final.delete();
    revisits_in_line.delete();
    new_group_cycle.delete();
    new_group_records.delete();
    max_raster_issued     = -1;
    expect_after_revisit  = -1;
    previous_raster_index = -2;
    previous_raster_frame = 0;
    last_replay_index     = -1;
    group_open            = 1'b0;
    last_group_kind       = -1;
    last_group_index      = -1;
    next_new_index        = 0;
    scan_revisits         = 0;
  endtask

  task automatic snapshot_scan();
    scan_dwell     = int'(shadow[ADDR_DWELL]);
    scan_settle    = int'(shadow[ADDR_SETTLE]);
    scan_threshold = int'(shadow[ADDR_THRESHOLD]);
    scan_x0        = int'(shadow[ADDR_ORIGIN][14:0]);
    scan_y0        = int'(shadow[ADDR_ORIGIN][30:16]);
    scan_width     = int'(shadow[ADDR_SIZE][14:0]) + 1;
    scan_height    = int'(shadow[ADDR_SIZE][30:16]) + 1;
    scan_total     = scan_width * scan_height;
    scan_enable    = shadow[ADDR_REVISIT][0];
    scan_budget    = int'(shadow[ADDR_REVISIT][15:8]);
    reference.dwell     = scan_dwell;
    reference.settle    = scan_settle;
    reference.threshold = scan_threshold;
    for (int g = 0; g < 64; g++) reference.offset[g] = offset_of(g);
  endtask

  // ===========================================================================
  // Reference model
  // ===========================================================================
  function automatic bit evaluate_pixel(int issue);
    return reference.evaluate(issue, frame_end.size());
  endfunction

  function automatic longint last_read_cycle(int issue);
    return frame_end[issue + scan_settle + scan_dwell - 1] + 4;
  endfunction

  function automatic int resolved_issue_frame(int kind, int index);
    longint key;
    key = issue_key(kind, index);
    if (!issue_frame.exists(key)) return -1;
    if (issue_frame[key] < 0) issue_frame[key] = first_frame_from(issue_cycle[key] - 2);
    return issue_frame[key];
  endfunction

  // ===========================================================================
  // Position monitor
  // ===========================================================================
  task automatic note_issue(int kind, int x, int y);
    int        index;
    int        frame;
    int        raster_frame;
    int        line;
    int        latency;
    int        revisit_frame;
    longint    key;
    bit [63:0] mask;

    if (!scan_active || idle_claimed) begin
      fail($sformatf("defl_valid kind %0d at (%0d,%0d) while no scan is running", kind, x, y));
      return;
    end
    if (scan_stopped && cycle > stop_cycle + 1) begin
      fail($sformatf("defl_valid kind %0d at (%0d,%0d) after STOP", kind, x, y));
      return;
    end
    if (kind == 3) begin
      fail("defl_kind 3 on an issue");
      return;
    end
    index = raster_index(x, y);
    if (index < 0) begin
      fail($sformatf("issue kind %0d at (%0d,%0d) outside the raster", kind, x, y));
      return;
    end
    line = index / scan_width;
    key  = issue_key(kind, index);
    if (!issue_total.exists(key)) issue_total[key] = 0;
    issue_total[key]++;
    issue_cycle[key] = cycle;

    case (kind)
      0: begin
        frame = tick_frame(cycle);
        issue_frame[key] = frame;
        if (frame < 0) fail($sformatf("raster issue %s in cycle %0d is not 3 cycles after a frame start", place(index), cycle));
        if (issue_total[key] > 1) reissues_total++;
        if (new_done.exists(index))
          fail($sformatf("raster issue %s after its new group had left", place(index)));
        if (index > max_raster_issued + 1)
          fail($sformatf("raster issue %s skips positions after %s", place(index), place(max_raster_issued)));
        if (expect_after_revisit >= 0) begin
          if (index != expect_after_revisit) begin
            fail($sformatf("after the revisit the raster resumed at %s instead of %s",
                           place(index), place(expect_after_revisit)));
          end else if (strict_timing) begin
            revisit_frame = resolved_issue_frame(1, index - 1);
            if (frame != revisit_frame + scan_dwell)
              fail($sformatf("raster resumed at %s in frame %0d, revisit frame %0d plus D is %0d",
                             place(index), frame, revisit_frame, revisit_frame + scan_dwell));
          end
          expect_after_revisit = -1;
        end else if (strict_timing && index == previous_raster_index + 1 && index % scan_width != 0) begin
          if (frame != previous_raster_frame + scan_dwell)
            fail($sformatf("raster issue %s in frame %0d, %0d frames after the previous one (D = %0d)",
                           place(index), frame, frame - previous_raster_frame, scan_dwell));
        end
        previous_raster_index = index;
        previous_raster_frame = frame;
        if (index > max_raster_issued) max_raster_issued = index;
        if (index % scan_width == scan_width - 1) begin
          if (!line_last_first.exists(line)) line_last_first[line] = cycle;
          line_last_final[line] = cycle;
        end
      end

      1: begin
        if (!revisit_strobe.exists(index)) begin
          revisit_strobe[index] = cycle;
          issue_frame[key]      = -1;
          revisits_total++;
          scan_revisits++;
          raster_frame = issue_frame.exists(issue_key(0, index)) ? issue_frame[issue_key(0, index)] : -1;
          if (raster_frame < 0 || !evaluate_pixel(raster_frame)) begin
            fail($sformatf("revisit of %s before its pixel was accumulated", place(index)));
          end else begin
            mask    = reference.mask;
            latency = int'(cycle - last_read_cycle(raster_frame));
            if (latency > max_latency) max_latency = latency;
            if (mask == 0)
              fail($sformatf("revisit of %s, which has no short beamlet", place(index)));
            if (latency > LOOP_LIMIT)
              fail($sformatf("rescan latency %0d cycles for %s, limit %0d", latency, place(index), LOOP_LIMIT));
            else if (latency != LOOP_CYCLES)
              fail($sformatf("rescan latency %0d cycles for %s, the loop is %0d", latency, place(index), LOOP_CYCLES));
          end
          if (!scan_enable) fail($sformatf("revisit of %s while revisits are disabled", place(index)));
          if (!revisits_in_line.exists(line)) revisits_in_line[line] = 0;
          revisits_in_line[line]++;
          if (revisits_in_line[line] > scan_budget)
            fail($sformatf("revisit of %s is number %0d of its line, budget %0d", place(index),
                           revisits_in_line[line], scan_budget));
          if (new_done.exists(index) &&
              !(group_open && group_kind == 0 && group_index == index) &&
              !(!group_open && last_group_kind == 0 && last_group_index == index))
            fail($sformatf("revisit of %s after the group behind its new group had started", place(index)));
          expect_after_revisit = index + 1;
        end else begin
          frame = tick_frame(cycle);
          issue_frame[key] = frame;
          reissues_total++;
          if (frame < 0) fail($sformatf("repeated revisit issue %s in cycle %0d is not at a frame tick", place(index), cycle));
        end
      end

      2: begin
        frame = tick_frame(cycle);
        issue_frame[key] = frame;
        if (frame < 0) fail($sformatf("replay issue %s in cycle %0d is not 3 cycles after a frame start", place(index), cycle));
        if (!line_last_first.exists(line))
          fail($sformatf("replay of %s before the last raster issue of its line", place(index)));
        if (revisit_strobe.exists(index))
          fail($sformatf("replay of %s, which was revisited", place(index)));
        if (replay_done.exists(index))
          fail($sformatf("replay issue %s after its replay group had left", place(index)));
        if (issue_total[key] > 1) reissues_total++;
      end
    endcase
  endtask

  // ===========================================================================
  // Pixel stream parser
  // ===========================================================================
  // A record counts for its lane when an error of one octave in lg(S), which
  // moves L by 128, would flip its short bit.
  task automatic note_ladder();
    int margin;
    int position;
    int lane;
    for (int g = 0; g < 16; g++) begin
      if (reference.sum[g] == 0 || longint'(scan_dwell) * reference.squares[g] == reference.sum[g] * reference.sum[g])
        continue;
      margin   = snr_margin(reference.sum[g], reference.squares[g], scan_dwell, scan_threshold);
      position = leading_one(reference.sum[g]);
      lane     = g / 8;
      if (position > 17) continue;
      if (margin >= 0 && margin < 128)  ladder_above[lane][position] = 1'b1;
      if (margin < 0 && margin >= -128) ladder_below[lane][position] = 1'b1;
    end
  endtask

  task automatic open_new_group();
    int        index;
    int        frame;
    bit [63:0] mask;
    index = next_new_index;
    if (index >= scan_total) begin
      fail("new group beyond the end of the raster");
      return;
    end
    if (last_group_kind == 0 && revisit_strobe.exists(last_group_index) &&
        !merged_done.exists(last_group_index))
      fail($sformatf("merged group of %s missing after its new group", place(last_group_index)));
    frame = issue_frame.exists(issue_key(0, index)) ? issue_frame[issue_key(0, index)] : -1;
    if (frame < 0 || !evaluate_pixel(frame)) begin
      fail($sformatf("new group of %s without a raster issue that could complete", place(index)));
      return;
    end
    mask = reference.mask;
    reference.expect_new(index);
    if (ladder_watch && scan_threshold != 0) note_ladder();
    short_mask[index] = mask;
    flag_cycle[index] = last_read_cycle(frame) + 11;
    new_done[index]   = 1'b1;
    next_new_index++;
    groups_new++;
    new_group_cycle.push_back(cycle);
    new_group_records.push_back(records_out);
    group_open  = 1'b1;
    group_kind  = 0;
    group_index = index;
    group_frame = frame;
    group_mask  = '1;
    group_seen  = '0;
  endtask

  task automatic open_merged_group();
    int        index;
    int        frame;
    index = last_group_index;
    if (last_group_kind != 0 || index < 0) begin
      fail("merged record that does not follow a new group");
      return;
    end
    if (!revisit_strobe.exists(index)) begin
      fail($sformatf("merged group after %s, which had no revisit", place(index)));
      return;
    end
    if (merged_done.exists(index)) begin
      fail($sformatf("second merged group of %s", place(index)));
      return;
    end
    frame = resolved_issue_frame(1, index);
    if (frame < 0 || !evaluate_pixel(frame)) begin
      fail($sformatf("merged group of %s before its revisit could complete", place(index)));
      return;
    end
    reference.expect_merged(index);
    merged_done[index] = 1'b1;
    groups_merged++;
    group_open  = 1'b1;
    group_kind  = 1;
    group_index = index;
    group_frame = frame;
    group_mask  = short_mask[index];
    group_seen  = '0;
  endtask

  task automatic open_replay_group(int x, int y);
    int        index;
    int        frame;
    int        line;
    bit [63:0] mask;
    index = raster_index(x, y);
    if (index < 0) begin
      fail($sformatf("position word (%0d,%0d) outside the raster", x, y));
      return;
    end
    line = index / scan_width;
    if (next_new_index != (line + 1) * scan_width)
      fail($sformatf("replay group of %s while %0d new groups have left", place(index), next_new_index));
    if (!short_mask.exists(index) || short_mask[index] == 0)
      fail($sformatf("replay group of %s, which has no short beamlet", place(index)));
    if (revisit_strobe.exists(index))
      fail($sformatf("replay group of %s, which was revisited", place(index)));
    if (replay_done.exists(index))
      fail($sformatf("second replay group of %s", place(index)));
    if (index <= last_replay_index)
      fail($sformatf("replay group of %s after that of %s", place(index), place(last_replay_index)));
    last_replay_index = index;
    frame = issue_frame.exists(issue_key(2, index)) ? issue_frame[issue_key(2, index)] : -1;
    if (frame < 0 || !evaluate_pixel(frame)) begin
      fail($sformatf("replay group of %s without a replay issue that could complete", place(index)));
      return;
    end
    mask = short_mask.exists(index) ? short_mask[index] : '0;
    reference.expect_replay();
    replay_done[index] = 1'b1;
    groups_replay++;
    group_open  = 1'b1;
    group_kind  = 2;
    group_index = index;
    group_frame = frame;
    group_mask  = mask;
    group_seen  = '0;
    if (mask == 0) close_group();
  endtask

  task automatic close_group();
    group_open       = 1'b0;
    last_group_kind  = group_kind;
    last_group_index = group_index;
  endtask

  task automatic take_word(bit [31:0] word);
    int kind;
    int beamlet;
    kind    = word[31:30];
    beamlet = word[29:24];
    if (!scan_active || idle_claimed) begin
      fail($sformatf("word %s while no record is outstanding", describe_word(word)));
      return;
    end
    if (kind != 3) records_out++;

    if (!group_open) begin
      case (kind)
        0: open_new_group();
        1: open_merged_group();
        2: fail($sformatf("replay record %s without a position word", describe_word(word)));
        3: open_replay_group(word[14:0], word[29:15]);
      endcase
      if (kind == 3 || !group_open) return;
    end

    if (kind == 3) begin
      fail($sformatf("position word inside the group of %s", place(group_index)));
    end else if (kind != group_kind) begin
      fail($sformatf("word %s inside a group of kind %0d of %s", describe_word(word), group_kind, place(group_index)));
    end else if (!group_mask[beamlet]) begin
      fail($sformatf("beamlet %0d is not owed in the group of kind %0d of %s", beamlet, group_kind, place(group_index)));
    end else if (group_seen[beamlet]) begin
      fail($sformatf("beamlet %0d twice in the group of kind %0d of %s", beamlet, group_kind, place(group_index)));
    end else begin
      group_seen[beamlet] = 1'b1;
      if (word !== reference.expect_word[beamlet])
        fail($sformatf("group kind %0d of %s (issue frame %0d): got %s, expected %s",
                       group_kind, place(group_index), group_frame,
                       describe_word(word), describe_word(reference.expect_word[beamlet])));
      if (group_seen == group_mask) close_group();
    end
  endtask

  // ===========================================================================
  // Port monitor
  // ===========================================================================
  longint    core_reset_first   = -1000;
  longint    core_reset_release = -1000;
  bit        core_reset_low     = 1'b0;
  longint    axi_reset_first    = -1000;
  longint    axi_reset_release  = -1000;
  bit        axi_reset_low      = 1'b0;
  int        reset_events       = 0;

  bit        previous_stalled   = 1'b0;
  logic [63:0] previous_data;
  logic [1:0]  previous_keep;
  logic [31:0] previous_position;
  longint    beats              = 0;

  function automatic bit in_core_window(int from_offset, int to_offset);
    if (cycle < core_reset_first + from_offset) return 1'b0;
    if (core_reset_low) return 1'b1;
    return cycle <= core_reset_release + to_offset;
  endfunction

  function automatic bit in_axi_window(int from_offset, int to_offset);
    if (cycle < axi_reset_first + from_offset) return 1'b0;
    if (axi_reset_low) return 1'b1;
    return cycle <= axi_reset_release + to_offset;
  endfunction

  always @(posedge sample_strobe) begin : port_monitor
    logic [31:0] position;
    if (checks_armed && !run_over) begin
      position = {defl_kind, defl_y, defl_x};

      // unknown values
      if ($isunknown({pix_valid, defl_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, scan_out}))
        fail("unknown value on a control output");
      if (pix_valid === 1'b1 && $isunknown({pix_data, pix_keep}))
        fail("unknown pix_data or pix_keep with pix_valid");
      if ($isunknown(position))
        fail("unknown defl_kind, defl_x or defl_y");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown s_axi_bresp with s_axi_bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("unknown s_axi_rresp or s_axi_rdata with s_axi_rvalid");

      // core reset
      if (in_core_window(5, 4)) begin
        if (pix_valid !== 1'b0 || defl_valid !== 1'b0)
          fail("pix_valid or defl_valid high during the core reset");
        if (position !== 32'h0)
          fail("position outputs are not 0 during the core reset");
      end
      if (in_core_window(4, 4) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("a READY output is high while the core is in reset");

      // AXI reset
      if (in_axi_window(4, 1) &&
          (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("a READY or VALID output is high during the AXI reset");

      // pixel port handshake
      if (previous_stalled && !in_core_window(0, 4)) begin
        if (pix_valid !== 1'b1)
          fail("pix_valid fell before pix_ready took the beat");
        else if (pix_data !== previous_data || pix_keep !== previous_keep)
          fail("pix_data or pix_keep changed before pix_ready took the beat");
      end
      if (pix_valid === 1'b1 && pix_keep !== 2'b01 && pix_keep !== 2'b11)
        fail($sformatf("pix_keep %b with pix_valid", pix_keep));
      previous_stalled = (pix_valid === 1'b1) && !pix_ready;
      previous_data    = pix_data;
      previous_keep    = pix_keep;

      // position port
      if (defl_valid === 1'b1) begin
        note_issue(defl_kind, defl_x, defl_y);
      end else if (position !== previous_position && !in_core_window(1, 5)) begin
        fail("defl_kind, defl_x or defl_y changed without defl_valid");
      end
      previous_position = position;

      // pixel words
      if (pix_valid === 1'b1 && pix_ready) begin
        beats++;
        take_word(pix_data[31:0]);
        if (pix_keep == 2'b11) take_word(pix_data[63:32]);
      end
    end
  end

  // ===========================================================================
  // Pixel port assertions
  // ===========================================================================
  property beat_held;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_keep);
  endproperty

  property keep_legal;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      pix_valid |-> pix_keep == 2'b01 || pix_keep == 2'b11;
  endproperty

  assert property (beat_held)  else fail("assertion: beat changed before pix_ready");
  assert property (keep_legal) else fail("assertion: pix_keep 2'b10 or 2'b00 with pix_valid");

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================
  longint write_handshake_cycle;
  longint write_first_handshake_cycle;
  longint write_valid_cycle;
  longint read_handshake_cycle;
  bit     write_busy = 1'b0;
  bit     read_busy  = 1'b0;
  longint write_response_cycle;

  task automatic axi_drive_point();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(posedge sample_strobe); while (aclk !== 1'b0);
  endtask

  task automatic axi_write(input  bit [11:0] address,
                           input  bit [31:0] data,
                           input  bit [3:0]  strobe,
                           output bit [1:0]  response,
                           output bit        completed);
    bit address_done;
    bit data_done;
    bit response_done;
    int order;
    int waited;
    int steps;
    int resets_at_start;
    order           = random_below(axi_seed, 3);
    resets_at_start = reset_events;
    address_done    = 1'b0;
    data_done       = 1'b0;
    response_done   = 1'b0;
    completed       = 1'b0;
    response        = 2'b11;
    waited          = 0;
    steps           = 0;
    write_handshake_cycle       = -1;
    write_first_handshake_cycle = -1;
    write_valid_cycle           = -1;
    write_busy                  = 1'b1;

    axi_drive_point();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid  = (order != 1);
    s_axi_bready  = 1'b0;

    forever begin
      axi_sample_point();
      if (!aresetn) begin
        axi_drive_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        write_busy    = 1'b0;
        return;
      end
      if (s_axi_bvalid && !(address_done && data_done))
        fail($sformatf("BVALID before the write of 0x%03h was accepted", address));
      if (s_axi_bvalid && write_valid_cycle < 0) write_valid_cycle = cycle;
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   data_done    = 1'b1;
      if ((address_done || data_done) && write_first_handshake_cycle < 0) write_first_handshake_cycle = cycle;
      if (address_done && data_done && write_handshake_cycle < 0) write_handshake_cycle = cycle;
      if (s_axi_bready && s_axi_bvalid) begin
        response             = s_axi_bresp;
        response_done        = 1'b1;
        write_response_cycle = cycle;
      end
      if (address_done && data_done && !s_axi_bvalid && write_handshake_cycle < cycle && !read_busy) begin
        waited++;
        if (waited == 5 && reset_events == resets_at_start)
          fail($sformatf("no write response within 4 aclk cycles for 0x%03h", address));
      end
      steps++;
      if (steps > 4000) begin
        fail($sformatf("write of 0x%03h never finished", address));
        write_busy = 1'b0;
        return;
      end

      axi_drive_point();
      s_axi_awvalid = !address_done && (order != 2 || data_done);
      s_axi_wvalid  = !data_done && (order != 1 || address_done);
      s_axi_bready  = address_done && data_done && !response_done && random_below(axi_seed, 4) != 0;
      if (response_done) begin
        completed  = 1'b1;
        write_busy = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input  bit [11:0] address,
                          output bit [31:0] data,
                          output bit [1:0]  response,
                          output bit        completed);
    bit address_done;
    bit response_done;
    int waited;
    int steps;
    int resets_at_start;
    resets_at_start = reset_events;
    address_done    = 1'b0;
    response_done   = 1'b0;
    completed       = 1'b0;
    response        = 2'b11;
    data            = '0;
    waited          = 0;
    steps           = 0;
    read_handshake_cycle = -1;
    read_busy            = 1'b1;

    axi_drive_point();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;

    forever begin
      axi_sample_point();
      if (!aresetn) begin
        axi_drive_point();
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        read_busy     = 1'b0;
        return;
      end
      if (s_axi_rvalid && !address_done)
        fail($sformatf("RVALID before the read of 0x%03h was accepted", address));
      if (s_axi_arvalid && s_axi_arready) begin
        address_done         = 1'b1;
        read_handshake_cycle = cycle;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        data          = s_axi_rdata;
        response      = s_axi_rresp;
        response_done = 1'b1;
      end
      if (address_done && !s_axi_rvalid && read_handshake_cycle < cycle && !write_busy) begin
        waited++;
        if (waited == 5 && reset_events == resets_at_start)
          fail($sformatf("no read response within 4 aclk cycles for 0x%03h", address));
      end
      steps++;
      if (steps > 4000) begin
        fail($sformatf("read of 0x%03h never finished", address));
        read_busy = 1'b0;
        return;
      end

      axi_drive_point();
      s_axi_arvalid = !address_done;
      s_axi_rready  = address_done && !response_done && random_below(axi_seed, 4) != 0;
      if (response_done) begin
        completed = 1'b1;
        read_busy = 1'b0;
        return;
      end
    end
  endtask

  // response holds until its handshake
  bit          held_write_response = 1'b0;
  bit          held_read_response  = 1'b0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  always @(posedge sample_strobe) begin : axi_response_monitor
    if (checks_armed && !run_over && aclk === 1'b0) begin
      if (held_write_response && !in_axi_window(0, 1) &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (held_read_response && !in_axi_window(0, 1) &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      held_write_response = s_axi_bvalid === 1'b1 && !s_axi_bready;
      held_read_response  = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_bresp          = s_axi_bresp;
      held_rresp          = s_axi_rresp;
      held_rdata          = s_axi_rdata;
    end
  end

  // READY levels against the slave state, outside the reset windows
  bit ready_aw_held = 1'b0;
  bit ready_w_held  = 1'b0;
  bit ready_ar_held = 1'b0;

  always @(posedge sample_strobe) begin : axi_ready_monitor
    bit [2:0] expected;
    bit [2:0] seen;
    if (checks_armed && !run_over && aclk === 1'b0) begin
      if (!aresetn) begin
        ready_aw_held = 1'b0;
        ready_w_held  = 1'b0;
        ready_ar_held = 1'b0;
      end else begin
        if ((ready_aw_held && ready_w_held) || ready_ar_held || s_axi_bvalid || s_axi_rvalid)
          expected = 3'b000;
        else if (ready_aw_held)
          expected = 3'b010;
        else if (ready_w_held)
          expected = 3'b100;
        else
          expected = 3'b111;
        if (ready_ar_held && (ready_aw_held ^ ready_w_held))
          expected = ready_aw_held ? 3'b010 : 3'b100;
        seen = {s_axi_awready, s_axi_wready, s_axi_arready};
        if (!in_core_window(0, 8) && !in_axi_window(0, 8) && seen !== expected)
          fail($sformatf("AWREADY WREADY ARREADY %b, the slave state (AW %0d W %0d AR %0d held) gives %b",
                         seen, ready_aw_held, ready_w_held, ready_ar_held, expected));
        if (s_axi_awvalid && s_axi_awready) ready_aw_held = 1'b1;
        if (s_axi_wvalid && s_axi_wready)   ready_w_held  = 1'b1;
        if (s_axi_arvalid && s_axi_arready) ready_ar_held = 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          ready_aw_held = 1'b0;
          ready_w_held  = 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) ready_ar_held = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  function automatic string response_name(bit [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic claim_idle(bit [11:0] address);
    if (scan_active && !idle_claimed) begin
      if (group_open || (!scan_stopped && next_new_index < scan_total))
        fail($sformatf("idle-only write of 0x%03h accepted while records are outstanding", address));
      idle_claimed = 1'b1;
    end
  endtask

  task automatic apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value;
    if (!is_idle_only(address)) return;
    value = shadow[address];
    for (int b = 0; b < 4; b++)
      if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    shadow[address] = value & field_mask(address);
    if (address >= ADDR_OFFSET) offset_frame_mark = frame_start.size();
    claim_idle(address);
  endtask

  // ---------------------------------------------------------------------------
  // Access ports
  // ---------------------------------------------------------------------------
  // One process owns each AXI channel pair, so that the handshake code exists
  // once. Callers post a request and wait for it to be served. RAW asks for
  // no judgement of the response and no update of the shadow.
  localparam bit [1:0] RAW = 2'b01;

  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  bit [1:0]  write_expected;
  bit [1:0]  write_response;
  bit        write_completed;
  int        write_posted = 0;
  int        write_served = 0;
  bit [1:0]  last_write_response;

  bit [11:0] read_address;
  bit [1:0]  read_expected;
  bit [31:0] read_data;
  bit [1:0]  read_response;
  bit        read_completed;
  int        read_posted = 0;
  int        read_served = 0;

  initial begin : write_port
    forever begin
      wait (write_posted != write_served);
      axi_write(write_address, write_data, write_strobe, write_response, write_completed);
      last_write_response = write_response;
      if (write_expected != RAW) begin
        if (!write_completed)
          fail($sformatf("write of 0x%03h did not complete", write_address));
        else if (write_expected != EITHER && write_response != write_expected)
          fail($sformatf("write 0x%03h <- 0x%08h answered %s, expected %s", write_address, write_data,
                         response_name(write_response), response_name(write_expected)));
        if (write_completed && write_response == OKAY) apply_write(write_address, write_data, write_strobe);
      end
      write_served = write_posted;
    end
  end

  initial begin : read_port
    forever begin
      wait (read_posted != read_served);
      axi_read(read_address, read_data, read_response, read_completed);
      if (read_expected != RAW) begin
        if (!read_completed)
          fail($sformatf("read of 0x%03h did not complete", read_address));
        else if (read_response != read_expected)
          fail($sformatf("read of 0x%03h answered %s, expected %s", read_address,
                         response_name(read_response), response_name(read_expected)));
      end
      read_served = read_posted;
    end
  end

  task automatic reg_write_strobe(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_expected = expected;
    write_posted++;
    wait (write_served == write_posted);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [1:0] expected);
    reg_write_strobe(address, data, 4'hF, expected);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data, input bit [1:0] expected);
    read_address  = address;
    read_expected = expected;
    read_posted++;
    wait (read_served == read_posted);
    data = read_data;
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data, OKAY);
    if (data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic check_status(bit [31:0] status);
    int level;
    level = status[24:16];
    if (level > max_queue_level) max_queue_level = level;
    if (status[2]) seen_replaying = 1'b1;
    if ((status & ~32'h01FF_0007) != 0) fail($sformatf("STATUS 0x%08h has unused bits set", status));
    if (level > 256) fail($sformatf("STATUS queue level %0d", level));
    if (status[0] && (status[1] || status[2] || level != 0))
      fail($sformatf("STATUS 0x%08h is IDLE with work left", status));
    if (scan_stopped && (status[1] || status[2]))
      fail($sformatf("STATUS 0x%08h shows SCANNING or REPLAYING after STOP", status));
    if (status[0] && scan_active && !idle_claimed) begin
      if (group_open)
        fail($sformatf("STATUS IDLE while the group of %s is still leaving", place(group_index)));
      if (!scan_stopped && next_new_index < scan_total)
        fail($sformatf("STATUS IDLE with %0d of %0d new groups delivered", next_new_index, scan_total));
      if (last_group_kind == 0 && revisit_strobe.exists(last_group_index) &&
          !merged_done.exists(last_group_index))
        fail($sformatf("STATUS IDLE before the merged group of %s", place(last_group_index)));
      idle_claimed = 1'b1;
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status, OKAY);
    check_status(status);
  endtask

  task automatic set_offset(int beamlet, int offset);
    reg_write(ADDR_OFFSET + 12'(4 * beamlet), offset, OKAY);
  endtask

  task automatic configure(int dwell, int settle, int threshold, int x0, int y0,
                           int width, int height, bit enable, int budget);
    reg_write(ADDR_DWELL,     dwell, OKAY);
    reg_write(ADDR_SETTLE,    settle, OKAY);
    reg_write(ADDR_ORIGIN,    {1'b0, 15'(y0), 1'b0, 15'(x0)}, OKAY);
    reg_write(ADDR_SIZE,      {1'b0, 15'(height - 1), 1'b0, 15'(width - 1)}, OKAY);
    reg_write(ADDR_THRESHOLD, threshold, OKAY);
    reg_write(ADDR_REVISIT,   {16'b0, 8'(budget), 7'b0, enable}, OKAY);
  endtask

  // ===========================================================================
  // Scans
  // ===========================================================================
  task automatic start_scan();
    bit [31:0] status;
    // The held sample x[f-k-1] comes from the previous frame's read, so two
    // frames must pass with new offsets before a pixel starts.
    while (frame_start.size() < offset_frame_mark + 4) @(negedge clk);
    clear_scan_state();
    snapshot_scan();
    reg_write(ADDR_QUEUE_DROPS, 0, OKAY);
    scan_number++;
    scan_active  = 1'b1;
    scan_stopped = 1'b0;
    idle_claimed = 1'b0;
    reg_write(ADDR_COMMAND, 32'h1, OKAY);
    reg_read(ADDR_STATUS, status, OKAY);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS 0x%08h right after START, expected SCANNING without IDLE", status));
    $display("[cycle %0d] scan %0d: D=%0d L=%0d T=%0d origin (%0d,%0d) %0dx%0d revisit %0d budget %0d",
             cycle, scan_number, scan_dwell, scan_settle, scan_threshold, scan_x0, scan_y0,
             scan_width, scan_height, scan_enable, scan_budget);
  endtask

  task automatic stop_scan();
    reg_write(ADDR_COMMAND, 32'h2, OKAY);
    stop_cycle   = cycle;
    scan_stopped = 1'b1;
  endtask

  task automatic wait_idle(longint limit);
    bit [31:0] status;
    forever begin
      read_status(status);
      if (status[0]) break;
      if (cycle > limit) begin
        fail($sformatf("scan %0d not IDLE by cycle %0d (STATUS 0x%08h)", scan_number, limit, status));
        break;
      end
      repeat (20) @(negedge clk);
    end
  endtask

  task automatic abandon_scan();
    scan_active  = 1'b0;
    idle_claimed = 1'b0;
    group_open   = 1'b0;
  endtask

  task automatic finish_scan(bit check_drops);
    int        drops;
    int        prior_revisits;
    int        line;
    int        expected;
    bit        granted;
    longint    request;
    bit [31:0] data;

    if (group_open)
      fail($sformatf("group of %s incomplete at the end of scan %0d", place(group_index), scan_number));
    if (!scan_stopped && next_new_index != scan_total)
      fail($sformatf("scan %0d delivered %0d of %0d new groups", scan_number, next_new_index, scan_total));

    drops = 0;
    foreach (short_mask[index]) begin
      if (short_mask[index] == 0) continue;
      request = flag_cycle[index];
      if (scan_stopped && request + 2 >= stop_cycle) continue;
      granted = revisit_strobe.exists(index);
      if (granted && !merged_done.exists(index))
        fail($sformatf("merged group of %s never left", place(index)));
      if (!granted && !replay_done.exists(index)) drops++;

      // grant rule, skipped where the line's last issue and the decision meet
      line   = index / scan_width;
      prior_revisits = 0;
      foreach (revisit_strobe[other])
        if (other / scan_width == line && revisit_strobe[other] < request + 3) prior_revisits++;
      expected = -1;
      if (!line_last_first.exists(line) || line_last_first[line] >= request + 4)
        expected = (scan_enable && prior_revisits < scan_budget) ? 1 : 0;
      else if (line_last_final[line] <= request + 1)
        expected = 0;
      if (expected >= 0 && expected != int'(granted))
        fail($sformatf("short pixel %s %s revisited (flag in cycle %0d, %0d revisits before it, last issue of the line in cycle %0d)",
                       place(index), granted ? "was" : "was not", request, prior_revisits,
                       line_last_first.exists(line) ? line_last_first[line] : -1));
    end
    foreach (revisit_strobe[index])
      if (!merged_done.exists(index))
        fail($sformatf("revisit of %s without a merged group", place(index)));

    drops_total += drops;
    if (check_drops && !scan_stopped) begin
      reg_read(ADDR_QUEUE_DROPS, data, OKAY);
      if (data != (drops > 65535 ? 65535 : drops))
        fail($sformatf("QUEUE_DROPS reads %0d, %0d short pixels were neither revisited nor replayed",
                       data, drops));
    end
    $display("[cycle %0d] scan %0d done: %0d new groups, %0d revisits, %0d replays left, %0d drops",
             cycle, scan_number, next_new_index, scan_revisits, replay_done.num(), drops);
    scan_active = 1'b0;
  endtask

  task automatic run_scan(longint budget_cycles);
    start_scan();
    wait_idle(cycle + budget_cycles);
    finish_scan(1'b1);
  endtask

  task automatic require_revisits(int minimum, string what);
    if (scan_revisits < minimum)
      fail($sformatf("%s: %0d revisits in scan %0d, the run needs %0d", what, scan_revisits, scan_number, minimum));
  endtask

  task automatic force_burst(int first, int length, int beamlet);
    for (int f = first; f < first + length; f++) reference.forced[f] = beamlet;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n            = 1'b0;
    core_reset_first = cycle;
    core_reset_low   = 1'b1;
    reset_events++;
    repeat (5) @(negedge clk);
    abandon_scan();
    repeat (low_cycles - 5) @(negedge clk);
    rst_n              = 1'b1;
    core_reset_release = cycle;
    core_reset_low     = 1'b0;
    epoch_cycle        = cycle + 4;
    epoch_pending      = 1'b1;
    reset_shadow();
    offset_frame_mark  = frame_start.size();
  endtask

  task automatic axi_reset_pulse(int low_aclk_cycles);
    axi_drive_point();
    aresetn         = 1'b0;
    axi_reset_first = cycle + 1;
    axi_reset_low   = 1'b1;
    reset_events++;
    repeat (low_aclk_cycles) axi_drive_point();
    aresetn           = 1'b1;
    axi_reset_release = cycle + 1;
    axi_reset_low     = 1'b0;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_workload();
    longint cycles;
    longint records;
    int     figure;
    cycle_limit    = 30000;
    reference.mode = 0;
    strict_timing  = 1'b1;
    configure(4, 2, 0, 200, 40, 160, 2, 1'b0, 0);
    run_scan(25000);

    if (new_group_cycle.size() < 145) begin
      fail("workload delivered too few groups to measure");
      return;
    end
    cycles  = new_group_cycle[144] - new_group_cycle[16];
    records = new_group_records[144] - new_group_records[16];
    figure  = int'(records * 1000 / cycles);
    $display("FIGURE pixels_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("%0d records in %0d cycles, the steady state is 2000 per 1000 cycles", records, cycles));
  endtask

  task automatic run_rescan();
    int settles [3];
    int start;
    cycle_limit    = 60000;
    reference.mode = 1;
    strict_timing  = 1'b1;
    settles        = '{0, 31, 63};

    foreach (settles[s]) begin
      reference.burst_permille = 30;
      reference.burst_length   = 1;
      configure(4, settles[s], 4095, 10, 5 + s, 40, 1, 1'b1, 255);
      start = frame_start.size();
      force_burst(start + settles[s] + 6, 1, 2 + s);
      run_scan(8000);
      require_revisits(1, "rescan at D=4");
    end

    reference.burst_permille = 0;
    foreach (settles[s]) begin
      configure(64, settles[s], 4095, 300, 9, 4, 1, 1'b1, 255);
      start = frame_start.size();
      force_burst(start + settles[s] + 10, 40, 3);
      force_burst(start + settles[s] + 200, 40, 5);
      run_scan(12000);
      require_revisits(1, "rescan at D=64");
    end
  endtask

  task automatic run_dark64();
    int short_missing;
    cycle_limit    = 30000;
    reference.mode = 1;
    strict_timing  = 1'b1;
    reference.dark = 64'h1 << 21;
    configure(64, 2, 4095, 12, 30, 4, 2, 1'b1, 255);
    run_scan(25000);

    short_missing = 0;
    for (int index = 0; index < scan_total; index++) begin
      if (!short_mask.exists(index) || !short_mask[index][21]) short_missing++;
      if (issue_total.exists(issue_key(1, index)) && issue_total[issue_key(1, index)] > 1)
        fail($sformatf("%s revisited %0d times", place(index), issue_total[issue_key(1, index)]));
    end
    if (short_missing != 0) fail($sformatf("%0d pixels without the dark beamlet short", short_missing));
    require_revisits(2, "dark beamlet");
    if (replay_done.num() == 0) fail("no replay at the line ends");
    if (max_queue_level == 0) fail("the queue was never seen holding a request");
  endtask

  task automatic run_preempt();
    int settles [2];
    int start;
    cycle_limit    = 20000;
    reference.mode = 1;
    strict_timing  = 1'b1;
    settles        = '{0, 63};
    foreach (settles[s]) begin
      reference.burst_permille = 8;
      reference.burst_length   = 1;
      configure(4, settles[s], 4095, 50, 60, 40, 1, 1'b1, 255);
      start = frame_start.size();
      force_burst(start + settles[s] + 6, 1, 1);
      // Frames between an abort and the revisit's settle are read by no
      // pixel, so the second burst waits out the settle latency twice.
      force_burst(start + 2 * settles[s] + 30, 1, 4);
      run_scan(8000);
      require_revisits(2, "pre-emption");
      foreach (revisit_strobe[index]) begin
        if (index + 1 < scan_total && (index + 1) % scan_width != 0 &&
            (!issue_total.exists(issue_key(0, index + 1)) || issue_total[issue_key(0, index + 1)] < 2))
          fail($sformatf("%s was not issued again after the revisit of %s", place(index + 1), place(index)));
      end
    end
  endtask

  task automatic run_window();
    int start;
    cycle_limit              = 30000;
    reference.mode           = 1;
    reference.burst_permille = 25;
    reference.burst_length   = 1;
    ready_percent            = 55;
    configure(4, 40, 4095, 7, 3, 40, 2, 1'b1, 255);
    start_scan();
    ready_low_from  = cycle + 900;
    ready_low_until = cycle + 1300;
    wait_idle(cycle + 25000);
    finish_scan(1'b1);
    require_revisits(1, "window");
    if (reissues_total == 0) fail("no delay-line cancel was provoked");
  endtask

  task automatic core_reset_case(int skew, int first_offset, int second_offset);
    bit [31:0] settle_read;
    bit [1:0]  caught_response;
    bit        caught_completed;
    longint    caught_handshake;
    longint    caught_first_handshake;
    longint    caught_valid;
    longint    first_read_handshake;
    int        expected;

    set_offset(5, first_offset);
    set_offset(40, second_offset);
    configure(4, 3, 4095, 5, 5, 16, 3, 1'b1, 255);
    start_scan();
    repeat (500) @(negedge clk);

    fork
      begin
        if (skew < 0) repeat (-skew) @(negedge clk);
        reg_write(ADDR_SETTLE, 32'd5, RAW);
        caught_response        = write_response;
        caught_completed       = write_completed;
        caught_handshake       = write_handshake_cycle;
        caught_first_handshake = write_first_handshake_cycle;
        caught_valid           = write_valid_cycle;
      end
      begin
        if (skew >= 0) begin
          wait (s_axi_awvalid || s_axi_wvalid);
          repeat (skew) @(negedge clk);
        end
        core_reset_pulse(12);
        @(negedge clk);
        reg_read(ADDR_SETTLE, settle_read, OKAY);
        first_read_handshake = read_handshake_cycle;
      end
    join

    $display("[cycle %0d] core reset in cycles %0d to %0d, SETTLE write accepted in cycle %0d and answered %s, first read accepted in cycle %0d",
             cycle, core_reset_first, core_reset_release, caught_handshake, response_name(caught_response),
             first_read_handshake);
    if (!caught_completed) begin
      fail("write caught by the core reset never finished");
      expected = 0;
    end else if (caught_handshake < core_reset_first + 4) begin
      if (caught_response != SLVERR)
        fail($sformatf("SETTLE write during a scan, accepted in cycle %0d before the core reset, answered %s",
                       caught_handshake, response_name(caught_response)));
      if (caught_valid > core_reset_first + 7)
        fail($sformatf("write held at the core reset answered in cycle %0d, core reset from cycle %0d",
                       caught_valid, core_reset_first));
      expected = 0;
    end else begin
      if (caught_handshake <= core_reset_release + 3)
        fail($sformatf("write handshake in cycle %0d while the core was in reset", caught_handshake));
      if (caught_response != OKAY)
        fail($sformatf("SETTLE write accepted after the core reset answered %s", response_name(caught_response)));
      // a write handshake no later than AR goes first
      expected = (caught_first_handshake <= first_read_handshake) ? 5 : 0;
      if (caught_response == OKAY) shadow[ADDR_SETTLE] = 5;
    end
    if (settle_read != expected)
      fail($sformatf("SETTLE reads %0d after the core reset, expected %0d", settle_read, expected));

    reg_check(ADDR_STATUS, 32'h1);
    reg_check(ADDR_DWELL, 4);
    reg_check(ADDR_QUEUE_DROPS, 0);
  endtask

  task automatic run_resets();
    bit [31:0] data;
    cycle_limit              = 40000;
    reference.mode           = 1;
    reference.burst_permille = 25;
    reference.burst_length   = 1;
    ready_percent            = 85;

    core_reset_case(-4, 8'h00, 8'h00);
    core_reset_case(0, 8'hFB, 8'hE5);
    core_reset_case(2, 8'hFF, 8'h1D);

    // AXI reset during a scan
    set_offset(5, 8'hA3);
    set_offset(40, 8'h1D);
    configure(4, 6, 4095, 100, 50, 20, 3, 1'b1, 3);
    start_scan();
    repeat (700) @(negedge clk);
    fork
      reg_read(ADDR_STATUS, data, RAW);
      begin
        wait (s_axi_arvalid);
        axi_reset_pulse(5);
      end
    join
    reg_check(ADDR_DWELL, 4);
    reg_check(ADDR_SETTLE, 6);
    reg_write(ADDR_THRESHOLD, 12, SLVERR);

    repeat (500) @(negedge clk);
    fork
      reg_write(ADDR_THRESHOLD, 32'd12, RAW);
      begin
        wait (s_axi_awvalid || s_axi_wvalid);
        @(negedge clk);
        axi_reset_pulse(4);
      end
    join
    reg_write(ADDR_COMMAND, 32'h0, OKAY);
    reg_check(ADDR_THRESHOLD, 4095);
    wait_idle(cycle + 20000);
    finish_scan(1'b1);
    require_revisits(1, "AXI reset");
  endtask

  // Every beamlet gets an offset of its own, written tile 3 first, so a tile
  // that took bus values meant for another shows in its records.
  function automatic int distinct_offset(int beamlet);
    return (37 * beamlet + 11) % 256;
  endfunction

  task automatic run_stale();
    int first_read;
    int stale_reads;
    cycle_limit    = 20000;
    reference.mode = 0;
    strict_timing  = 1'b1;

    // distinct offsets, tile 3 first
    for (int t = 3; t >= 0; t--)
      for (int l = 0; l < 16; l++)
        set_offset(16 * t + l, distinct_offset(16 * t + l));
    configure(5, 1, 0, 4, 2, 12, 1, 1'b0, 0);
    run_scan(6000);

    // Deep offsets right after a core reset, so the first pixels reach back
    // before the first frame written. DWELL and SETTLE keep their reset
    // values, which saves two writes.
    core_reset_pulse(6);
    set_offset(48, 8'hF8);
    set_offset(55, 8'hFF);
    set_offset(51, 8'hA3);
    set_offset(53, 8'h4D);
    set_offset(60, 8'hFC);
    set_offset(9,  8'hE9);
    set_offset(30, 8'h7E);
    set_offset(37, 8'hC2);
    reg_write(ADDR_SIZE, {1'b0, 15'd0, 1'b0, 15'd11}, OKAY);
    run_scan(6000);

    first_read  = resolved_issue_frame(0, 0);
    stale_reads = reference.epoch + 31 - first_read;
    $display("[cycle %0d] first pixel reads frame %0d, first frame written %0d", cycle,
             first_read, reference.epoch);
    if (first_read < 0 || stale_reads < 4)
      fail($sformatf("the scan after the core reset started in frame %0d, too late to read stale samples (first written %0d)",
                     first_read, reference.epoch));
  endtask

  // Beamlet l of either lane gets S in the middle of the octave of leading
  // one first + l % 8, from a pattern of one high and period - 1 low frames.
  task automatic set_ladder(int dwell, int period, int first);
    int     position;
    longint target;
    longint total;
    reference.mode          = 3;
    reference.ladder_period = period;
    for (int l = 0; l < 16; l++) begin
      position = first + l % 8;
      if (position == 0)       target = 1;
      else if (position == 17) target = (longint'(1) << 17) + (longint'(1) << 12);
      else                     target = 3 * (longint'(1) << (position - 1));
      total = target * period / dwell;
      if (total <= 4095) begin
        reference.ladder_high[l] = int'(total);
        reference.ladder_low[l]  = 0;
      end else begin
        reference.ladder_high[l] = 4095;
        reference.ladder_low[l]  = int'((total - 4095 + period - 2) / (period - 1));
      end
    end
  endtask

  task automatic run_thresholds();
    int        thresholds [10];
    int        ladder [6][4];
    int        shorts;
    int        short_scans;
    int        scan_shorts [int];
    cycle_limit    = 80000;
    reference.mode = 2;
    strict_timing  = 1'b1;
    thresholds     = '{1, 6, 15, 22, 70, 200, 800, 2600, 3900, 4095};
    short_scans    = 0;

    foreach (thresholds[i]) begin
      configure(4 + 3 * (i % 4), 1, thresholds[i], 60, 10 + i, 10, 1, 1'b1, 2);
      run_scan(8000);
      shorts = 0;
      foreach (short_mask[index]) shorts += $countones(short_mask[index]);
      scan_shorts[thresholds[i]] = shorts;
      if (shorts > 0) short_scans++;
      $display("[cycle %0d] Tcode %0d: %0d short records in %0d new groups", cycle, thresholds[i], shorts,
               next_new_index);
    end
    if (scan_shorts[4095] < 40 || short_scans < 5)
      fail($sformatf("the sweep found short records in %0d scans, %0d at Tcode 4095", short_scans, scan_shorts[4095]));

    // Leading-one ladder. Each pattern runs with Tcode about half and about
    // twice the beamlets' SNR, so an octave lost or gained in lg(S) flips
    // the short bit. DWELL and an OFFSET are written after THRESHOLD, and
    // the tile must keep the threshold through them.
    ladder = '{'{4, 4, 0, 11}, '{4, 4, 0, 43}, '{32, 2, 8, 256}, '{32, 2, 8, 1024},
               '{64, 2, 10, 512}, '{64, 2, 10, 2048}};
    ladder_above = '{default: '0};
    ladder_below = '{default: '0};
    foreach (ladder[i]) begin
      set_ladder(ladder[i][0], ladder[i][1], ladder[i][2]);
      configure(ladder[i][0], 1, ladder[i][3], 30, 40 + i, 2, 1, 1'b1, 1);
      reg_write(ADDR_DWELL, ladder[i][0], OKAY);
      set_offset(3, 0);
      ladder_watch = 1'b1;
      run_scan(12000);
      ladder_watch = 1'b0;
      shorts = 0;
      foreach (short_mask[index]) shorts += $countones(short_mask[index]);
      $display("[cycle %0d] ladder D=%0d from position %0d, Tcode %0d: %0d short records", cycle,
               ladder[i][0], ladder[i][2], ladder[i][3], shorts);
    end
    for (int lane = 0; lane < 2; lane++)
      if (ladder_above[lane] != '1 || ladder_below[lane] != '1)
        fail($sformatf("ladder of lane %0d missed leading-one positions: 0x%05h above the limit, 0x%05h below",
                       lane, ladder_above[lane], ladder_below[lane]));

    // A core reset returns THRESHOLD to 0, which marks no record short, while
    // the data stay far below the Tcode of the last scan.
    core_reset_pulse(6);
    reg_check(ADDR_THRESHOLD, 0);
    reg_write(ADDR_SIZE, {1'b0, 15'd0, 1'b0, 15'd3}, OKAY);
    run_scan(6000);
  endtask

  task automatic run_offset31();
    cycle_limit    = 30000;
    reference.mode = 0;
    strict_timing  = 1'b1;
    set_offset(47, 8'hFF);
    set_offset(0,  8'h01);
    set_offset(9,  8'h08);
    set_offset(22, 8'h0F);
    set_offset(31, 8'h80);
    set_offset(46, 8'hFE);
    set_offset(48, 8'hF8);
    set_offset(63, 8'h3B);
    configure(4, 63, 0, 0, 0, 12, 2, 1'b0, 0);
    run_scan(12000);

    configure(8, 63, 12'h300, 20, 20, 16, 1, 1'b1, 2);
    run_scan(12000);
    require_revisits(1, "offset with short pixels");
  endtask

  // The master offers the second write's leading beat right after the first
  // handshake and keeps it valid. The slave serves one transfer at a time, so
  // it must refuse that beat until the first write has been answered.
  task automatic leading_channel_writes(bit data_first, bit [11:0] first_address, bit [31:0] first_data,
                                        bit [11:0] second_address, bit [31:0] second_data);
    bit [11:0] address [2];
    bit [31:0] data [2];
    string     leading;
    int        lead_done;
    int        trail_done;
    int        answered;
    int        since_lead;
    int        steps;
    bit        lead_fire;
    bit        trail_fire;
    address    = '{first_address, second_address};
    data       = '{first_data, second_data};
    leading    = data_first ? "W" : "AW";
    lead_done  = 0;
    trail_done = 0;
    answered   = 0;
    since_lead = 0;
    steps      = 0;

    forever begin
      axi_drive_point();
      s_axi_wstrb   = 4'hF;
      s_axi_bready  = trail_done > answered;
      if (data_first) begin
        s_axi_wvalid  = lead_done < 2;
        s_axi_wdata   = data[lead_done % 2];
        s_axi_awvalid = trail_done < lead_done && since_lead >= 6;
        s_axi_awaddr  = address[trail_done % 2];
      end else begin
        s_axi_awvalid = lead_done < 2;
        s_axi_awaddr  = address[lead_done % 2];
        s_axi_wvalid  = trail_done < lead_done && since_lead >= 6;
        s_axi_wdata   = data[trail_done % 2];
      end

      axi_sample_point();
      lead_fire  = data_first ? s_axi_wvalid && s_axi_wready : s_axi_awvalid && s_axi_awready;
      trail_fire = data_first ? s_axi_awvalid && s_axi_awready : s_axi_wvalid && s_axi_wready;
      since_lead++;
      if (lead_fire) begin
        if (lead_done > answered)
          fail($sformatf("%s of the write to 0x%03h accepted while the write to 0x%03h was not answered",
                         leading, address[1], address[0]));
        lead_done++;
        since_lead = 0;
      end
      if (trail_fire) trail_done++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != OKAY)
          fail($sformatf("write to 0x%03h with %s first answered %s", address[answered], leading,
                         response_name(s_axi_bresp)));
        apply_write(address[answered], data[answered], 4'hF);
        answered++;
      end
      steps++;
      if (answered == 2 || steps > 200) break;
    end
    if (answered != 2) fail($sformatf("writes with %s first never finished", leading));

    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    reg_check(address[0], data[0] & field_mask(address[0]));
    reg_check(address[1], data[1] & field_mask(address[1]));
  endtask

  task automatic register_checks();
    bit [31:0] data;
    reg_check(ADDR_STATUS, 32'h1);
    reg_check(ADDR_DWELL, 4);
    reg_check(ADDR_SETTLE, 0);
    reg_check(ADDR_ORIGIN, 0);
    reg_check(ADDR_SIZE, 0);
    reg_check(ADDR_THRESHOLD, 0);
    reg_check(ADDR_REVISIT, 0);
    reg_check(ADDR_QUEUE_DROPS, 0);
    reg_check(ADDR_COMMAND, 0);
    reg_check(ADDR_OFFSET + 12'd28, 0);

    // unmapped addresses
    reg_read(12'h024, data, SLVERR);
    if (data != 0) fail("unmapped read 0x024 returned data");
    reg_read(12'h0FC, data, SLVERR);
    reg_read(12'h200, data, SLVERR);
    reg_read(12'hFFC, data, SLVERR);
    if (data != 0) fail("unmapped read 0xFFC returned data");
    reg_write(12'h024, 32'h1, SLVERR);
    reg_write(12'hA00, 32'h1, SLVERR);

    // ranges and fields
    reg_write(ADDR_DWELL, 3, SLVERR);
    reg_write(ADDR_DWELL, 65, SLVERR);
    reg_write(ADDR_DWELL, 0, SLVERR);
    reg_check(ADDR_DWELL, 4);
    reg_write(ADDR_DWELL, 64, OKAY);
    reg_check(ADDR_DWELL, 64);
    reg_write(ADDR_DWELL, 4, OKAY);
    reg_write(ADDR_SETTLE, 32'hFFFF_FFFF, OKAY);
    reg_check(ADDR_SETTLE, 32'h3F);
    reg_write_strobe(ADDR_ORIGIN, 32'h1234_5678, 4'b0011, OKAY);
    reg_check(ADDR_ORIGIN, 32'h0000_5678);
    reg_write_strobe(ADDR_ORIGIN, 32'hABCD_0000, 4'b1100, OKAY);
    reg_check(ADDR_ORIGIN, 32'h2BCD_5678);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FABC, OKAY);
    reg_check(ADDR_THRESHOLD, 32'hABC);
    reg_write(ADDR_REVISIT, 32'hFFFF_5A01, OKAY);
    reg_check(ADDR_REVISIT, 32'h5A01);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
    reg_check(ADDR_STATUS, 32'h1);
    reg_check(ADDR_THRESHOLD + 12'd3, 32'hABC);
    reg_write(ADDR_COMMAND, 32'h3, OKAY);
    reg_check(ADDR_STATUS, 32'h1);
    reg_write(ADDR_QUEUE_DROPS, 32'h1, OKAY);
    reg_check(ADDR_QUEUE_DROPS, 0);

    // one channel ahead of the other
    leading_channel_writes(1'b1, ADDR_THRESHOLD, 32'h0000_05A3, ADDR_SETTLE, 32'h0000_002C);
    leading_channel_writes(1'b0, ADDR_ORIGIN, 32'h0123_0456, ADDR_REVISIT, 32'h0000_3301);

    // START outside the position range
    reg_write(ADDR_ORIGIN, {1'b0, 15'd0, 1'b0, 15'd32760}, OKAY);
    reg_write(ADDR_SIZE, {1'b0, 15'd0, 1'b0, 15'd15}, OKAY);
    reg_write(ADDR_COMMAND, 32'h1, SLVERR);
    reg_write(ADDR_ORIGIN, {1'b0, 15'd32767, 1'b0, 15'd0}, OKAY);
    reg_write(ADDR_SIZE, {1'b0, 15'd1, 1'b0, 15'd0}, OKAY);
    reg_write(ADDR_COMMAND, 32'h1, SLVERR);
    reg_check(ADDR_STATUS, 32'h1);
    repeat (100) @(negedge clk);
  endtask

  task automatic run_idlewrite();
    bit [31:0] status;
    int        attempts;
    int        issue;
    longint    last_read;
    cycle_limit    = 40000;
    reference.mode = 1;
    strict_timing  = 1'b1;
    register_checks();

    // offset writes after STOP
    configure(64, 31, 0, 40, 8, 8, 1, 1'b0, 0);
    start_scan();
    while (!issue_total.exists(issue_key(0, 1))) @(negedge clk);
    repeat (100) @(negedge clk);
    reg_write(ADDR_COMMAND, 32'h1, SLVERR);
    reg_write(ADDR_DWELL, 8, SLVERR);
    stop_scan();
    reg_write(ADDR_OFFSET + 12'd36, 32'h2A, SLVERR);
    attempts = 0;
    forever begin
      read_status(status);
      if (status[0]) break;
      reg_write(ADDR_OFFSET + 12'd36, 32'h2A, EITHER);
      attempts++;
      if (attempts > 400) begin
        fail("IDLE never returned after STOP");
        break;
      end
    end
    reg_write(ADDR_OFFSET + 12'd200, 32'h13, OKAY);
    finish_scan(1'b0);
    $display("[cycle %0d] %0d offset writes between STOP and IDLE", cycle, attempts);

    // offsets in force, raster at the end of the x range
    configure(4, 0, 0, 32752, 3, 16, 1, 1'b0, 0);
    run_scan(6000);

    // DWELL write while the last pixel is tested
    configure(4, 0, 0, 0, 0, 6, 1, 1'b0, 0);
    start_scan();
    while (!issue_total.exists(issue_key(0, 5))) @(negedge clk);
    issue     = issue_frame[issue_key(0, 5)];
    last_read = frame_start[issue] + 8 * (scan_settle + scan_dwell - 1) + 7 + 4;
    while (cycle < last_read - 3) @(negedge clk);
    reg_write(ADDR_DWELL, 8, SLVERR);
    read_status(status);
    if (status[0]) fail("STATUS IDLE while the last pixel was being tested");
    attempts = 0;
    forever begin
      reg_write(ADDR_DWELL, 8, EITHER);
      if (last_write_response == OKAY) break;
      attempts++;
      if (attempts > 400) begin
        fail("DWELL write never accepted after the scan");
        break;
      end
    end
    wait_idle(cycle + 2000);
    finish_scan(1'b1);
    reg_check(ADDR_DWELL, 8);
  endtask

  task automatic run_replay();
    cycle_limit    = 60000;
    reference.mode = 1;
    reference.dark = (64'h1 << 10) | (64'h1 << 44);
    configure(4, 5, 4095, 1000, 2000, 300, 1, 1'b0, 0);
    start_scan();
    ready_low_from  = cycle + 3000;
    ready_low_until = cycle + 3500;
    wait_idle(cycle + 40000);
    finish_scan(1'b1);
    if (drops_total == 0) fail("the queue never overflowed");
    if (max_queue_level != 256) fail($sformatf("largest queue level seen %0d, not 256", max_queue_level));
    if (groups_replay < 200) fail($sformatf("only %0d replay groups", groups_replay));
    if (!seen_replaying) fail("STATUS never showed REPLAYING during the line end");
    reg_write(ADDR_QUEUE_DROPS, 32'h0, OKAY);
    reg_check(ADDR_QUEUE_DROPS, 0);

    reference.dark           = 64'h1 << 3;
    reference.burst_permille = 0;
    ready_percent            = 70;
    configure(4, 9, 4095, 3, 4, 12, 2, 1'b1, 2);
    run_scan(12000);
    require_revisits(4, "revisit budget");
  endtask

  task automatic run_gaps();
    cycle_limit              = 40000;
    reference.mode           = 1;
    reference.burst_permille = 25;
    reference.burst_length   = 1;
    ready_percent            = 80;
    gap_inside_percent       = 15;
    gap_between_percent      = 40;
    gap_between_max          = 6;
    configure(4, 3, 4095, 17, 9, 24, 2, 1'b1, 255);
    run_scan(15000);
    require_revisits(1, "gaps at D=4");
    configure(8, 20, 4095, 2, 2, 12, 1, 1'b1, 255);
    run_scan(15000);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  task automatic print_summary();
    $display("summary: %0d scans, %0d records, %0d beats, groups %0d new %0d merged %0d replay, %0d revisits, %0d issues repeated, %0d drops",
             scan_number, records_out, beats, groups_new, groups_merged, groups_replay,
             revisits_total, reissues_total, drops_total);
    if (revisits_total > 0) $display("FIGURE rescan_latency_cycles %0d", max_latency);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    reference  = new(32'h1234_5678 ^ (run_seed * 32'h9E37_79B9));
    gap_seed   = 32'h0BAD_5EED ^ (run_seed * 32'h85EB_CA6B);
    ready_seed = 32'h5A5A_1357 ^ (run_seed * 32'hC2B2_AE35);
    axi_seed   = 32'h7F4A_7C15 ^ (run_seed * 32'h27D4_EB2F);
    if (gap_seed == 0)    gap_seed    = 1;
    if (ready_seed == 0)  ready_seed  = 1;
    if (axi_seed == 0)    axi_seed    = 1;
    reset_shadow();
    $display("test %s seed %0d", test_name, run_seed);

    // power-on reset
    core_reset_first = cycle;
    axi_reset_first  = cycle;
    repeat (16) @(negedge clk);
    rst_n              = 1'b1;
    aresetn            = 1'b1;
    core_reset_release = cycle;
    axi_reset_release  = cycle + 1;
    repeat (8) @(negedge clk);
    checks_armed      = 1'b1;
    previous_position = {defl_kind, defl_y, defl_x};
    repeat (4) @(negedge clk);
    stream_enable = 1'b1;

    case (test_name)
      "workload":   run_workload();
      "rescan":     run_rescan();
      "dark64":     run_dark64();
      "preempt":    run_preempt();
      "window":     run_window();
      "resets":     run_resets();
      "offset31":   run_offset31();
      "idlewrite":  run_idlewrite();
      "replay":     run_replay();
      "gaps":       run_gaps();
      "stale":      run_stale();
      "thresholds": run_thresholds();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) @(negedge clk);
    end_run();
  end

endmodule
