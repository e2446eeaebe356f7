// =============================================================================
// harness.v : owed count of the mutant read at every group load
// =============================================================================

module slot_owed_harness #(
  parameter WRITE_OFFSET = 0,
  parameter CHECK_ALWAYS = 0
) (
  input         clk,
  input         core_reset_n,
  input [393:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire [3:0]  slot_count;
  wire [19:0] deliver_owed;
  wire        load;
  wire [3:0]  group_slot;
  wire [19:0] group_owed;

  // Core reset from a register
  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  slot_owed u_unit (
    .clk                   (clk),
    .core_reset_n          (core_reset_q_n),
    .stimulus              (stimulus),
    .\group_push_slot      (slot_count),
    .\u_scan.deliver_owed  (deliver_owed),
    .\u_merge.load         (load),
    .\group_slot           (group_slot),
    .\group_owed           (group_owed)
  );

  // Owed counts of the mutant
  // The mutant writes the slot at the slot count in every cycle, delivering
  // or not, and leaves the rest of the unit as it is. WRITE_OFFSET and
  // CHECK_ALWAYS only serve the checks that must fail.
  reg  [319:0] mutant_owed;
  reg  [19:0]  mutant_group_owed;
  wire [3:0]   write_slot = slot_count + WRITE_OFFSET;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : slot
      always @(posedge clk or negedge core_reset_q_n) begin
        if (!core_reset_q_n) begin
          mutant_owed[20 * s +: 20] <= 20'd0;
        end else if (write_slot == s) begin
          mutant_owed[20 * s +: 20] <= deliver_owed;
        end
      end
    end
  endgenerate

  integer i;
  always @* begin
    mutant_group_owed = 20'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (group_slot == i) begin
        mutant_group_owed = mutant_owed[20 * i +: 20];
      end
    end
  end

  // The merge reads the owed count only when it loads a group.
  always @* begin
    if (age >= 4'd5 && (load || CHECK_ALWAYS)) begin
      assert (mutant_group_owed == group_owed);
    end
  end

endmodule

// =============================================================================
// Supporting lemmas
// =============================================================================

// The same check with the lemmas that make it inductive. The descriptor FIFO
// holds the slots just before the slot count, each of them busy, holding the
// mutant's owed count and not the slot of a group just completed. The
// merge's current group sits just before the FIFO. WRITE_OFFSET and
// COUNT_LIMIT only serve the checks that must fail.
module slot_owed_lemmas #(
  parameter WRITE_OFFSET = 0,
  parameter COUNT_LIMIT  = 15
) (
  input         clk,
  input         core_reset_n,
  input [393:0] stimulus
);

  reg [3:0] age            = 4'd0;
  reg       core_reset_q_n = 1'b0;

  wire [3:0]   slot_count;
  wire [19:0]  deliver_owed;
  wire         load;
  wire [3:0]   group_slot;
  wire [19:0]  group_owed;
  wire [63:0]  descriptor;
  wire [3:0]   descriptor_read;
  wire [3:0]   descriptor_write;
  wire [4:0]   descriptor_count;
  wire         active;
  wire [3:0]   current_slot;
  wire [15:0]  busy;
  wire [319:0] owed;
  wire         done;
  wire [3:0]   done_slot;

  // Core reset from a register
  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
    core_reset_q_n <= core_reset_n && age >= 4'd3;
  end

  slot_owed u_unit (
    .clk                             (clk),
    .core_reset_n                    (core_reset_q_n),
    .stimulus                        (stimulus),
    .\group_push_slot                (slot_count),
    .\u_scan.deliver_owed            (deliver_owed),
    .\u_merge.load                   (load),
    .\group_slot                     (group_slot),
    .\group_owed                     (group_owed),
    .\u_merge.descriptor             (descriptor),
    .\u_merge.descriptor_read        (descriptor_read),
    .\u_merge.descriptor_write       (descriptor_write),
    .\u_merge.descriptor_count       (descriptor_count),
    .\u_merge.active                 (active),
    .\u_merge.current_slot           (current_slot),
    .\u_scan.u_slot_table.busy       (busy),
    .\u_scan.u_slot_table.owed       (owed),
    .\group_done                     (done),
    .\group_done_slot                (done_slot)
  );

  // Owed counts of the mutant
  reg  [319:0] mutant_owed;
  reg  [19:0]  mutant_group_owed;
  wire [3:0]   write_slot = slot_count + WRITE_OFFSET;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : slot
      always @(posedge clk or negedge core_reset_q_n) begin
        if (!core_reset_q_n) begin
          mutant_owed[20 * s +: 20] <= 20'd0;
        end else if (write_slot == s) begin
          mutant_owed[20 * s +: 20] <= deliver_owed;
        end
      end
    end
  endgenerate

  integer i;
  always @* begin
    mutant_group_owed = 20'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (group_slot == i) begin
        mutant_group_owed = mutant_owed[20 * i +: 20];
      end
    end
  end

  // FIFO entries and slots
  // The unpacked arrays of the RTL are exposed with element 0 in the top
  // bits, so their elements are counted down from 15. Every index below is
  // a constant, to keep the model free of wide shifters.
  reg [3:0] position;
  reg [3:0] distance;
  reg       fifo_good;
  reg       slots_good;

  always @* begin
    fifo_good  = 1'b1;
    slots_good = 1'b1;
    for (i = 0; i < 16; i = i + 1) begin
      position = i - descriptor_read;
      if (position < descriptor_count
          && descriptor[4 * (15 - i) +: 4] != slot_count - descriptor_count[3:0] + position) begin
        fifo_good = 1'b0;
      end
      distance = slot_count - 4'd1 - i;
      if (distance < descriptor_count
          && (!busy[i] || (done && done_slot == i)
              || mutant_owed[20 * i +: 20] != owed[20 * (15 - i) +: 20])) begin
        slots_good = 1'b0;
      end
    end
  end

  // The checks are taken as one property, so that the solver proves them
  // together rather than each in turn.
  wire owed_good    = !load || mutant_group_owed == group_owed;
  wire count_good   = descriptor_count <= COUNT_LIMIT
                      && descriptor_write == descriptor_read + descriptor_count[3:0];
  wire current_good = !active || (busy[current_slot] && !(done && done_slot == current_slot)
                                  && current_slot == slot_count - descriptor_count[3:0] - 4'd1);

  always @* begin
    if (age >= 4'd5) begin
      assert (owed_good && count_good && fifo_good && slots_good && current_good);
    end
  end

endmodule
