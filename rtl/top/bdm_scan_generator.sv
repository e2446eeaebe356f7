// ============================================================================
// bdm_scan_generator.sv : raster, slots, pre-emption and line-end replay
// ============================================================================

module bdm_scan_generator
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        frame_tick,
  input  logic [6:0]  dwell,
  input  logic [5:0]  settle,
  input  logic [14:0] origin_x,
  input  logic [14:0] origin_y,
  input  logic [14:0] width_m1,
  input  logic [14:0] height_m1,
  input  logic        revisit_enable,
  input  logic [7:0]  revisit_budget,
  input  logic        start,
  input  logic        stop,

  input  logic        reduction_valid,
  input  logic [3:0]  reduction_slot,
  input  logic [63:0] reduction_mask,
  input  logic        reduction_request,

  output logic        queue_push,
  output logic [29:0] queue_push_position,
  output logic [63:0] queue_push_mask,
  output logic        queue_issue,
  output logic        queue_deliver,
  output logic        queue_rewind,
  output logic        queue_truncate,
  output logic        queue_clear,
  input  logic [8:0]  queue_level,
  input  logic        queue_full,
  input  logic        replay_ready,
  input  logic [29:0] replay_position,
  input  logic        replay_mask_ready,
  input  logic [63:0] replay_mask,

  output logic        group_push,
  output logic [3:0]  group_push_slot,
  output logic        group_abort,
  input  logic [3:0]  group_slot,
  output logic [1:0]  group_kind,
  output logic [19:0] group_owed,
  output logic [29:0] group_position,
  input  logic        group_done,
  input  logic [3:0]  group_done_slot,

  output logic        pcmd_valid,
  output logic [2:0]  pcmd_kind,
  output logic [3:0]  pcmd_slot,
  output logic [3:0]  pcmd_src_slot,
  output logic [63:0] pcmd_mask,

  output logic        defl_valid,
  output logic [1:0]  defl_kind,
  output logic [14:0] defl_x,
  output logic [14:0] defl_y,

  output logic        scanning,
  output logic        replaying,
  output logic        queue_drop,
  output logic        quiet
);

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_RASTER,
    SCAN_LINE_END
  } scan_state_t;

  typedef enum logic [1:0] {
    REVISIT_NONE,
    REVISIT_ISSUE,
    REVISIT_QUEUED,
    REVISIT_REISSUE
  } revisit_state_t;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair  [8];
    logic [2:0] quad  [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // Scan state
  scan_state_t    scan_state;
  scan_state_t    scan_next;
  revisit_state_t revisit_state;
  revisit_state_t revisit_next;
  logic [15:0]    raster_x;
  logic [14:0]    last_x;
  logic [14:0]    line_y;
  logic [14:0]    last_y;
  logic [7:0]     line_revisits;
  logic [6:0]     frames_since_issue;
  logic [3:0]     slot_count;
  logic           slot_wait;
  logic [4:0]     raster_pending;

  // Decision register
  logic           decision_revisit;
  logic           decision_push;
  logic           decision_drop;
  logic [3:0]     decision_slot;
  logic [63:0]    decision_mask;
  logic [29:0]    decision_position;

  // Control terms
  logic           running;
  logic           active;
  logic           starting;
  logic           preempt;
  logic           spacing_ok;
  logic           paced;
  logic           issue_window;
  logic           revisit_waiting;
  logic           issue_revisit_first;
  logic           issue_revisit_again;
  logic           issue_revisit;
  logic           issue_raster;
  logic           issue_replay;
  logic           issue;
  logic [1:0]     issue_kind;
  logic [29:0]    issue_position;
  logic           raster_last;
  logic           last_line;
  logic           line_complete;
  logic           line_advance;

  logic           settle_zero;
  logic           deliver_try;
  logic           deliver;
  logic           cancel;
  logic [1:0]     deliver_kind;
  logic [14:0]    deliver_x;
  logic [63:0]    deliver_mask;
  logic [19:0]    deliver_owed;
  logic           slot_busy;
  logic           raster_cancelled;
  logic           revisit_cancelled;
  logic           revisit_dropped;

  logic [3:0]     newest_slot;
  logic           newest_pending;
  logic           abort;
  logic           request;
  logic           grant;
  logic           full_next;
  logic [29:0]    flag_position;
  logic           new_pending;
  logic           table_quiet;

  logic           line_push;
  logic           line_pop;
  logic           line_flush;
  logic           line_empty;
  logic           line_due;
  logic [1:0]     line_head_kind;
  logic [14:0]    line_head_x;

  // ----------------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------------

  assign running  = scan_state != SCAN_IDLE;
  assign active   = running && !stop;
  assign starting = start && !stop && scan_state == SCAN_IDLE;
  assign preempt  = decision_revisit && active;

  // After a cancel the first pixel waits only for the slot to be free.
  assign spacing_ok      = frames_since_issue >= dwell;
  assign paced           = slot_wait ? !slot_busy : spacing_ok;
  assign issue_window    = frame_tick && active && !preempt && paced;
  assign revisit_waiting = revisit_state == REVISIT_ISSUE || revisit_state == REVISIT_REISSUE;

  // A revisit whose strobe was made at pre-emption is pushed at its tick
  // even after STOP.
  assign issue_revisit_first = frame_tick && revisit_state == REVISIT_ISSUE;
  assign issue_revisit_again = issue_window && revisit_state == REVISIT_REISSUE;
  assign issue_revisit       = issue_revisit_first || issue_revisit_again;
  assign issue_raster        = issue_window && !revisit_waiting && scan_state == SCAN_RASTER;
  assign issue_replay        = issue_window && !revisit_waiting && scan_state == SCAN_LINE_END
                            && replay_ready && replay_mask_ready;
  assign issue               = issue_revisit || issue_raster || issue_replay;

  always_comb begin
    if (issue_revisit) begin
      issue_kind     = DEFL_REVISIT;
      issue_position = decision_position;
    end else if (issue_raster) begin
      issue_kind     = DEFL_RASTER;
      issue_position = {line_y, raster_x[14:0]};
    end else begin
      issue_kind     = DEFL_REPLAY;
      issue_position = replay_position;
    end
  end

  // ----------------------------------------------------------------------------
  // Delivery
  // ----------------------------------------------------------------------------

  // With a settle latency of 0 the pixel is delivered at its own issue tick
  // and never enters the delay line.
  assign settle_zero  = settle == 6'd0;
  assign deliver_try  = (line_due || (issue && settle_zero)) && !preempt;
  assign deliver_kind = line_due ? line_head_kind : issue_kind;
  assign deliver_x    = line_due ? line_head_x : issue_position[14:0];
  assign deliver      = deliver_try && !slot_busy;
  assign cancel       = deliver_try && slot_busy;

  always_comb begin
    case (deliver_kind)
      DEFL_REVISIT: deliver_mask = decision_mask;
      DEFL_REPLAY:  deliver_mask = replay_mask;
      default:      deliver_mask = 64'd0;
    endcase
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (deliver_kind == DEFL_RASTER) begin
        deliver_owed[5*t +: 5] = 5'd16;
      end else begin
        deliver_owed[5*t +: 5] = count_ones(deliver_mask[16*t +: 16]);
      end
    end
  end

  // Cancelled pixels
  assign raster_cancelled  = raster_pending != 5'd0 || issue_raster;
  assign revisit_cancelled = revisit_state == REVISIT_QUEUED || issue_revisit;
  assign revisit_dropped   = (stop && revisit_state == REVISIT_REISSUE)
                          || (cancel && !active && revisit_cancelled);

  // Delay line
  assign line_push  = issue && !settle_zero && !cancel;
  assign line_pop   = line_due && deliver;
  assign line_flush = preempt || cancel;

  bdm_delay_line u_delay_line (
    .clk        (clk),
    .reset_n    (reset_n),
    .frame_tick (frame_tick),
    .settle     (settle),
    .push       (line_push),
    .push_kind  (issue_kind),
    .push_x     (issue_position[14:0]),
    .pop        (line_pop),
    .flush      (line_flush),
    .empty      (line_empty),
    .head_due   (line_due),
    .head_kind  (line_head_kind),
    .head_x     (line_head_x)
  );

  // ----------------------------------------------------------------------------
  // Slot table
  // ----------------------------------------------------------------------------

  assign newest_slot = slot_count - 4'd1;
  assign abort       = preempt && newest_pending;

  bdm_slot_table u_slot_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .deliver          (deliver),
    .deliver_slot     (slot_count),
    .deliver_kind     (deliver_kind),
    .deliver_source   (decision_slot),
    .deliver_position ({line_y, deliver_x}),
    .deliver_owed     (deliver_owed),
    .abort            (abort),
    .newest_slot      (newest_slot),
    .newest_pending   (newest_pending),
    .flag_clear       (reduction_valid),
    .flag_slot        (reduction_slot),
    .flag_position    (flag_position),
    .hold_set         (preempt),
    .hold_clear       (revisit_dropped),
    .hold_slot        (decision_slot),
    .done             (group_done),
    .done_slot        (group_done_slot),
    .check_slot       (slot_count),
    .check_busy       (slot_busy),
    .group_slot       (group_slot),
    .group_kind       (group_kind),
    .group_owed       (group_owed),
    .group_position   (group_position),
    .new_pending      (new_pending),
    .quiet            (table_quiet)
  );

  assign group_push      = deliver;
  assign group_push_slot = slot_count;
  assign group_abort     = abort;

  // ----------------------------------------------------------------------------
  // Rescan decision
  // ----------------------------------------------------------------------------

  // The queue is full at the handling edge only if it is full now and no
  // replay leaves at this edge.
  assign request   = reduction_valid && reduction_request && active;
  assign grant     = revisit_enable
                  && line_revisits < revisit_budget
                  && scan_state == SCAN_RASTER
                  && revisit_state == REVISIT_NONE
                  && !decision_revisit;
  assign full_next = queue_full && !queue_deliver;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_revisit  <= 1'b0;
      decision_push     <= 1'b0;
      decision_drop     <= 1'b0;
      decision_slot     <= 4'd0;
      decision_mask     <= 64'd0;
      decision_position <= 30'd0;
    end else begin
      decision_revisit <= request && grant;
      decision_push    <= request && !grant && !full_next;
      decision_drop    <= request && !grant && full_next;
      if (request) begin
        decision_slot     <= reduction_slot;
        decision_mask     <= reduction_mask;
        decision_position <= flag_position;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Raster and line sequence
  // ----------------------------------------------------------------------------

  assign raster_last   = raster_x[14:0] == last_x;
  assign last_line     = line_y == last_y;
  assign line_complete = scan_state == SCAN_LINE_END
                      && queue_level == 9'd0
                      && raster_pending == 5'd0
                      && !new_pending
                      && !decision_push
                      && !decision_revisit
                      && revisit_state == REVISIT_NONE;
  assign line_advance  = active && line_complete && !last_line;

  always_comb begin
    scan_next = scan_state;
    if (stop) begin
      scan_next = SCAN_IDLE;
    end else if (starting) begin
      scan_next = SCAN_RASTER;
    end else if (running) begin
      if (preempt || (cancel && raster_cancelled)) begin
        scan_next = SCAN_RASTER;
      end else if (issue_raster && raster_last) begin
        scan_next = SCAN_LINE_END;
      end else if (line_complete) begin
        scan_next = last_line ? SCAN_IDLE : SCAN_RASTER;
      end
    end
  end

  always_comb begin
    revisit_next = revisit_state;
    if (preempt) begin
      revisit_next = REVISIT_ISSUE;
    end else if (revisit_dropped) begin
      revisit_next = REVISIT_NONE;
    end else if (cancel && revisit_cancelled) begin
      revisit_next = REVISIT_REISSUE;
    end else if (issue_revisit) begin
      revisit_next = settle_zero ? REVISIT_NONE : REVISIT_QUEUED;
    end else if (deliver && deliver_kind == DEFL_REVISIT) begin
      revisit_next = REVISIT_NONE;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scan_state    <= SCAN_IDLE;
      revisit_state <= REVISIT_NONE;
    end else begin
      scan_state    <= scan_next;
      revisit_state <= revisit_next;
    end
  end

  // Raster position, rewound to the oldest cancelled raster pixel
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      raster_x <= 16'd0;
    end else if (starting) begin
      raster_x <= {1'b0, origin_x};
    end else if (preempt) begin
      raster_x <= {1'b0, decision_position[14:0]} + 16'd1;
    end else if (active && cancel && raster_cancelled) begin
      raster_x <= raster_x - {11'd0, raster_pending};
    end else if (issue_raster) begin
      raster_x <= raster_x + 16'd1;
    end else if (line_advance) begin
      raster_x <= {1'b0, origin_x};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      raster_pending <= 5'd0;
    end else if (line_flush) begin
      raster_pending <= 5'd0;
    end else begin
      raster_pending <= raster_pending
                      + {4'd0, issue_raster && !settle_zero}
                      - {4'd0, line_pop && line_head_kind == DEFL_RASTER};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_y        <= 15'd0;
      last_x        <= 15'd0;
      last_y        <= 15'd0;
      line_revisits <= 8'd0;
    end else if (starting) begin
      line_y        <= origin_y;
      last_x        <= origin_x + width_m1;
      last_y        <= origin_y + height_m1;
      line_revisits <= 8'd0;
    end else if (line_advance) begin
      line_y        <= line_y + 15'd1;
      line_revisits <= 8'd0;
    end else if (preempt) begin
      line_revisits <= line_revisits + 8'd1;
    end
  end

  // Frames since the last issue, saturating
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frames_since_issue <= 7'h7f;
    end else if (issue) begin
      frames_since_issue <= 7'd1;
    end else if (frame_tick && frames_since_issue != 7'h7f) begin
      frames_since_issue <= frames_since_issue + 7'd1;
    end
  end

  // Common slot count, stepped back by an abort
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 4'd0;
    end else if (deliver) begin
      slot_count <= slot_count + 4'd1;
    end else if (abort) begin
      slot_count <= newest_slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_wait <= 1'b0;
    end else if (starting || stop || preempt || line_advance) begin
      slot_wait <= 1'b0;
    end else if (cancel && active) begin
      slot_wait <= 1'b1;
    end else if (issue) begin
      slot_wait <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Position register and tile command
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      defl_valid <= 1'b0;
      defl_kind  <= 2'd0;
      defl_x     <= 15'd0;
      defl_y     <= 15'd0;
    end else if (preempt) begin
      defl_valid <= 1'b1;
      defl_kind  <= DEFL_REVISIT;
      defl_x     <= decision_position[14:0];
      defl_y     <= decision_position[29:15];
    end else if (issue && !issue_revisit_first) begin
      defl_valid <= 1'b1;
      defl_kind  <= issue_kind;
      defl_x     <= issue_position[14:0];
      defl_y     <= issue_position[29:15];
    end else begin
      defl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pcmd_valid    <= 1'b0;
      pcmd_kind     <= 3'd0;
      pcmd_slot     <= 4'd0;
      pcmd_src_slot <= 4'd0;
      pcmd_mask     <= 64'd0;
    end else if (preempt) begin
      pcmd_valid    <= 1'b1;
      pcmd_kind     <= CMD_ABORT;
      pcmd_slot     <= 4'd0;
      pcmd_src_slot <= 4'd0;
      pcmd_mask     <= 64'd0;
    end else if (deliver) begin
      pcmd_valid    <= 1'b1;
      pcmd_kind     <= {1'b0, deliver_kind};
      pcmd_slot     <= slot_count;
      pcmd_src_slot <= deliver_kind == DEFL_REVISIT ? decision_slot : 4'd0;
      pcmd_mask     <= deliver_mask;
    end else begin
      pcmd_valid    <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Queue control and status
  // ----------------------------------------------------------------------------

  assign queue_push          = decision_push;
  assign queue_push_position = decision_position;
  assign queue_push_mask     = decision_mask;
  assign queue_issue         = issue_replay;
  assign queue_deliver       = deliver && deliver_kind == DEFL_REPLAY;
  assign queue_rewind        = cancel && active;
  assign queue_truncate      = stop;
  assign queue_clear         = cancel && !active;

  assign scanning   = running;
  assign replaying  = scan_state == SCAN_LINE_END;
  assign queue_drop = decision_drop && !stop;
  assign quiet      = !running
                   && line_empty
                   && revisit_state == REVISIT_NONE
                   && !decision_revisit
                   && !decision_push
                   && !reduction_valid
                   && table_quiet;

endmodule
