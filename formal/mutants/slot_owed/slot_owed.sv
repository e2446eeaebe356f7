// =============================================================================
// slot_owed.sv : scan generator, slot table and merge
// =============================================================================

// The scan generator and the merge are joined as in the pixel engine. The
// registers, the reduction, the rescan queue, the tiles' records and the
// output skid's ready are free, which covers every sequence that the rest of
// the engine can give.
module slot_owed (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic [393:0] stimulus,
  output logic         queue_push,
  output logic [29:0]  queue_push_position,
  output logic [63:0]  queue_push_mask,
  output logic         queue_issue,
  output logic         queue_deliver,
  output logic         queue_rewind,
  output logic         queue_truncate,
  output logic         queue_clear,
  output logic         pcmd_valid,
  output logic [2:0]   pcmd_kind,
  output logic [3:0]   pcmd_slot,
  output logic [3:0]   pcmd_src_slot,
  output logic [63:0]  pcmd_mask,
  output logic         defl_valid,
  output logic [1:0]   defl_kind,
  output logic [14:0]  defl_x,
  output logic [14:0]  defl_y,
  output logic         scanning,
  output logic         replaying,
  output logic         queue_drop,
  output logic         quiet,
  output logic [3:0]   rec_ready,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [1:0]   out_keep
);

  // Free inputs
  logic         frame_tick;
  logic [6:0]   dwell;
  logic [5:0]   settle;
  logic [14:0]  origin_x;
  logic [14:0]  origin_y;
  logic [14:0]  width_m1;
  logic [14:0]  height_m1;
  logic         revisit_enable;
  logic [7:0]   revisit_budget;
  logic         start;
  logic         stop;
  logic         reduction_valid;
  logic [3:0]   reduction_slot;
  logic [63:0]  reduction_mask;
  logic         reduction_request;
  logic [8:0]   queue_level;
  logic         queue_full;
  logic         replay_ready;
  logic [29:0]  replay_position;
  logic         replay_mask_ready;
  logic [63:0]  replay_mask;
  logic [3:0]   rec_valid;
  logic [127:0] rec_data;
  logic         out_ready;

  assign {frame_tick, dwell, settle, origin_x, origin_y, width_m1, height_m1,
          revisit_enable, revisit_budget, start, stop,
          reduction_valid, reduction_slot, reduction_mask, reduction_request,
          queue_level, queue_full, replay_ready, replay_position,
          replay_mask_ready, replay_mask,
          rec_valid, rec_data, out_ready} = stimulus;

  // Group interface
  logic        group_push;
  logic [3:0]  group_push_slot;
  logic        group_abort;
  logic [3:0]  group_slot;
  logic [1:0]  group_kind;
  logic [19:0] group_owed;
  logic [29:0] group_position;
  logic        group_done;
  logic [3:0]  group_done_slot;

  bdm_scan_generator u_scan (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .frame_tick          (frame_tick),
    .dwell               (dwell),
    .settle              (settle),
    .origin_x            (origin_x),
    .origin_y            (origin_y),
    .width_m1            (width_m1),
    .height_m1           (height_m1),
    .revisit_enable      (revisit_enable),
    .revisit_budget      (revisit_budget),
    .start               (start),
    .stop                (stop),
    .reduction_valid     (reduction_valid),
    .reduction_slot      (reduction_slot),
    .reduction_mask      (reduction_mask),
    .reduction_request   (reduction_request),
    .queue_push          (queue_push),
    .queue_push_position (queue_push_position),
    .queue_push_mask     (queue_push_mask),
    .queue_issue         (queue_issue),
    .queue_deliver       (queue_deliver),
    .queue_rewind        (queue_rewind),
    .queue_truncate      (queue_truncate),
    .queue_clear         (queue_clear),
    .queue_level         (queue_level),
    .queue_full          (queue_full),
    .replay_ready        (replay_ready),
    .replay_position     (replay_position),
    .replay_mask_ready   (replay_mask_ready),
    .replay_mask         (replay_mask),
    .group_push          (group_push),
    .group_push_slot     (group_push_slot),
    .group_abort         (group_abort),
    .group_slot          (group_slot),
    .group_kind          (group_kind),
    .group_owed          (group_owed),
    .group_position      (group_position),
    .group_done          (group_done),
    .group_done_slot     (group_done_slot),
    .pcmd_valid          (pcmd_valid),
    .pcmd_kind           (pcmd_kind),
    .pcmd_slot           (pcmd_slot),
    .pcmd_src_slot       (pcmd_src_slot),
    .pcmd_mask           (pcmd_mask),
    .defl_valid          (defl_valid),
    .defl_kind           (defl_kind),
    .defl_x              (defl_x),
    .defl_y              (defl_y),
    .scanning            (scanning),
    .replaying           (replaying),
    .queue_drop          (queue_drop),
    .quiet               (quiet)
  );

  bdm_merge u_merge (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .group_push      (group_push),
    .group_push_slot (group_push_slot),
    .group_abort     (group_abort),
    .group_slot      (group_slot),
    .group_kind      (group_kind),
    .group_owed      (group_owed),
    .group_position  (group_position),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_keep        (out_keep)
  );

endmodule
