// ============================================================================
// bdm_pixel_engine.sv : scan generator, rescan queue, merge and output
// ============================================================================

module bdm_pixel_engine (
  input  logic         clk,
  input  logic         reset_n,
  // The engine has no clock gate.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         frame_tick,
  input  logic [6:0]   dwell,
  input  logic [5:0]   settle,
  input  logic [14:0]  origin_x,
  input  logic [14:0]  origin_y,
  input  logic [14:0]  width_m1,
  input  logic [14:0]  height_m1,
  input  logic         revisit_enable,
  input  logic [7:0]   revisit_budget,
  input  logic         start,
  input  logic         stop,

  output logic         idle,
  output logic         scanning,
  output logic         replaying,
  output logic [8:0]   queue_level,
  output logic         queue_drop,

  output logic         pcmd_valid,
  output logic [2:0]   pcmd_kind,
  output logic [3:0]   pcmd_slot,
  output logic [3:0]   pcmd_src_slot,
  output logic [63:0]  pcmd_mask,

  input  logic [3:0]   flag_valid,
  input  logic [15:0]  flag_slot,
  input  logic [63:0]  flag_short,
  input  logic [3:0]   rec_valid,
  output logic [3:0]   rec_ready,
  input  logic [127:0] rec_data,

  output logic         defl_valid,
  output logic [1:0]   defl_kind,
  output logic [14:0]  defl_x,
  output logic [14:0]  defl_y,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic [1:0]   pix_keep
);

  logic        reduction_valid;
  logic [3:0]  reduction_slot;
  logic [63:0] reduction_mask;
  logic        reduction_request;

  logic        queue_push;
  logic [29:0] queue_push_position;
  logic [63:0] queue_push_mask;
  logic        queue_issue;
  logic        queue_deliver;
  logic        queue_rewind;
  logic        queue_truncate;
  logic        queue_clear;
  logic        queue_full;
  logic        replay_ready;
  logic [29:0] replay_position;
  logic        replay_mask_ready;
  logic [63:0] replay_mask;

  logic        group_push;
  logic [3:0]  group_push_slot;
  logic        group_abort;
  logic [3:0]  group_slot;
  logic [1:0]  group_kind;
  logic [19:0] group_owed;
  logic [29:0] group_position;
  logic        group_done;
  logic [3:0]  group_done_slot;

  logic        merge_valid;
  logic        merge_ready;
  logic [63:0] merge_data;
  logic [1:0]  merge_keep;
  logic        scan_quiet;
  logic        output_empty;

  bdm_reduction u_reduction (
    .clk               (clk),
    .reset_n           (reset_n),
    .flag_valid        (flag_valid),
    .flag_slot         (flag_slot),
    .flag_short        (flag_short),
    .reduction_valid   (reduction_valid),
    .reduction_slot    (reduction_slot),
    .reduction_mask    (reduction_mask),
    .reduction_request (reduction_request)
  );

  bdm_scan_generator u_scan (
    .clk                 (clk),
    .reset_n             (reset_n),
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
    .quiet               (scan_quiet)
  );

  bdm_rescan_queue u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .push            (queue_push),
    .push_position   (queue_push_position),
    .push_mask       (queue_push_mask),
    .issue_advance   (queue_issue),
    .deliver_advance (queue_deliver),
    .rewind          (queue_rewind),
    .truncate        (queue_truncate),
    .clear           (queue_clear),
    .level           (queue_level),
    .full            (queue_full),
    .issue_ready     (replay_ready),
    .issue_position  (replay_position),
    .head_ready      (replay_mask_ready),
    .head_mask       (replay_mask)
  );

  bdm_merge u_merge (
    .clk             (clk),
    .reset_n         (reset_n),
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
    .out_valid       (merge_valid),
    .out_ready       (merge_ready),
    .out_data        (merge_data),
    .out_keep        (merge_keep)
  );

  bdm_output_skid u_output (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .in_keep   (merge_keep),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_keep  (pix_keep),
    .empty     (output_empty)
  );

  assign idle = scan_quiet && queue_level == 9'd0 && output_empty;

endmodule
