// ============================================================================
// bdm_slot_table.sv : window slot ownership and group contents
// ============================================================================

module bdm_slot_table
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        deliver,
  input  logic [3:0]  deliver_slot,
  input  logic [1:0]  deliver_kind,
  input  logic [3:0]  deliver_source,
  input  logic [29:0] deliver_position,
  input  logic [19:0] deliver_owed,

  input  logic        abort,
  input  logic [3:0]  newest_slot,
  output logic        newest_pending,

  input  logic        flag_clear,
  input  logic [3:0]  flag_slot,
  output logic [29:0] flag_position,

  input  logic        hold_set,
  input  logic        hold_clear,
  input  logic [3:0]  hold_slot,

  input  logic        done,
  input  logic [3:0]  done_slot,

  input  logic [3:0]  check_slot,
  output logic        check_busy,

  input  logic [3:0]  group_slot,
  output logic [1:0]  group_kind,
  output logic [19:0] group_owed,
  output logic [29:0] group_position,

  output logic        new_pending,
  output logic        quiet
);

  logic [15:0] busy;
  logic [15:0] hold;
  logic [15:0] pending;
  logic [15:0] is_new;
  logic [1:0]  kind     [16];
  logic [3:0]  source   [16];
  logic [19:0] owed     [16];
  logic [29:0] position [16];

  logic [15:0] busy_next;
  logic [15:0] hold_next;
  logic [15:0] pending_next;
  logic        done_revisit;
  logic [3:0]  done_source;

  // Lookups
  assign newest_pending = pending[newest_slot];
  assign flag_position  = position[flag_slot];
  assign check_busy     = busy[check_slot] || hold[check_slot];
  assign group_kind     = kind[group_slot];
  assign group_owed     = owed[group_slot];
  assign group_position = position[group_slot];
  assign done_revisit   = kind[done_slot] == DEFL_REVISIT;
  assign done_source    = source[done_slot];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      is_new[s] = kind[s] == DEFL_RASTER;
    end
  end

  assign new_pending = |(pending & is_new);
  assign quiet       = !(|busy) && !(|hold) && !(|pending);

  // Busy, hold and flag pending
  always_comb begin
    busy_next = busy;
    if (done) begin
      busy_next[done_slot] = 1'b0;
    end
    if (abort) begin
      busy_next[newest_slot] = 1'b0;
    end
    if (deliver) begin
      busy_next[deliver_slot] = 1'b1;
    end
  end

  always_comb begin
    hold_next = hold;
    if (done && done_revisit) begin
      hold_next[done_source] = 1'b0;
    end
    if (hold_clear) begin
      hold_next[hold_slot] = 1'b0;
    end
    if (hold_set) begin
      hold_next[hold_slot] = 1'b1;
    end
  end

  always_comb begin
    pending_next = pending;
    if (flag_clear) begin
      pending_next[flag_slot] = 1'b0;
    end
    if (abort) begin
      pending_next[newest_slot] = 1'b0;
    end
    if (deliver) begin
      pending_next[deliver_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy    <= 16'd0;
      hold    <= 16'd0;
      pending <= 16'd0;
    end else begin
      busy    <= busy_next;
      hold    <= hold_next;
      pending <= pending_next;
    end
  end

  // Group contents, written at delivery
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < 16; s++) begin
        kind[s]     <= 2'd0;
        source[s]   <= 4'd0;
        owed[s]     <= 20'd0;
        position[s] <= 30'd0;
      end
    end else if (deliver) begin
      kind[deliver_slot]     <= deliver_kind;
      source[deliver_slot]   <= deliver_source;
      owed[deliver_slot]     <= deliver_owed;
      position[deliver_slot] <= deliver_position;
    end
  end

endmodule
