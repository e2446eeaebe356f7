diff -ruN base/rtl/tile/bdm_accumulator.sv src/rtl/tile/bdm_accumulator.sv
--- base/rtl/tile/bdm_accumulator.sv
+++ src/rtl/tile/bdm_accumulator.sv
@@ -19,6 +19,7 @@
   input  logic                    fetch_restart,
   input  logic                    update_valid,
   input  logic [2:0]              update_slot,
+  input  logic                    result_enable,
 
   output logic [11:0]             held_sample,
   output logic [SUM_BITS-1:0]     sum_result,
@@ -101,7 +102,18 @@
   assign sum_next    = sum_fetched + SUM_BITS'(value_add);
   assign square_next = square_fetched + SQUARE_BITS'(square);
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  // The totals leave the accumulator only on a pixel's last frame, so the
+  // result registers load only then. The gate is open in reset and test mode.
+  logic result_clk;
+
+  bdm_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (result_enable || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge reset_n) begin
     if (!reset_n) begin
       sum_result    <= '0;
       square_result <= '0;
diff -ruN base/rtl/tile/bdm_finish.sv src/rtl/tile/bdm_finish.sv
--- base/rtl/tile/bdm_finish.sv
+++ src/rtl/tile/bdm_finish.sv
@@ -158,38 +158,72 @@
   logic [3:1][12:0]             stage_partial;
   logic [3:1]                   stage_variance_zero;
   logic [3:1]                   stage_parity;
+  logic [3:1]                   stage_load;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      stage_valid         <= '0;
-      stage_write         <= '0;
-      stage_merged        <= '0;
-      stage_last          <= '0;
-      stage_beamlet       <= '0;
-      stage_sum           <= '0;
-      stage_partial       <= '0;
-      stage_variance_zero <= '0;
-      stage_parity        <= '0;
-    end else begin
-      stage_valid[1]         <= entry_valid;
-      stage_write[1]         <= entry_write;
-      stage_merged[1]        <= merge_request;
-      stage_last[1]          <= entry_valid && entry_lane && (entry_slot == 3'(LAST_SLOT));
-      stage_beamlet[1]       <= entry_beamlet;
-      stage_sum[1]           <= entry_sum;
-      stage_partial[1]       <= entry_partial;
-      stage_variance_zero[1] <= entry_variance_zero;
-      stage_parity[1]        <= entry_parity;
+      stage_valid  <= '0;
+      stage_write  <= '0;
+      stage_merged <= '0;
+      stage_last   <= '0;
+    end else begin
+      stage_valid[1]  <= entry_valid;
+      stage_write[1]  <= entry_write;
+      stage_merged[1] <= merge_request;
+      stage_last[1]   <= entry_valid && entry_lane && (entry_slot == 3'(LAST_SLOT));
       for (int stage = 2; stage <= 3; stage++) begin
-        stage_valid[stage]         <= stage_valid[stage-1];
-        stage_write[stage]         <= stage_write[stage-1];
-        stage_merged[stage]        <= stage_merged[stage-1];
-        stage_last[stage]          <= stage_last[stage-1];
-        stage_beamlet[stage]       <= stage_beamlet[stage-1];
-        stage_sum[stage]           <= stage_sum[stage-1];
-        stage_partial[stage]       <= stage_partial[stage-1];
-        stage_variance_zero[stage] <= stage_variance_zero[stage-1];
-        stage_parity[stage]        <= stage_parity[stage-1];
+        stage_valid[stage]  <= stage_valid[stage-1];
+        stage_write[stage]  <= stage_write[stage-1];
+        stage_merged[stage] <= stage_merged[stage-1];
+        stage_last[stage]   <= stage_last[stage-1];
+      end
+    end
+  end
+
+  // Stage data, gated by the valid that feeds them
+  assign stage_load = {stage_valid[2:1], entry_valid};
+
+  for (genvar stage = 1; stage <= 3; stage++) begin : g_stage
+    logic stage_clk;
+
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (stage_load[stage] || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (stage_clk)
+    );
+
+    if (stage == 1) begin : g_entry
+      always_ff @(posedge stage_clk or negedge reset_n) begin
+        if (!reset_n) begin
+          stage_beamlet[1]       <= '0;
+          stage_sum[1]           <= '0;
+          stage_partial[1]       <= '0;
+          stage_variance_zero[1] <= 1'b0;
+          stage_parity[1]        <= 1'b0;
+        end else begin
+          stage_beamlet[1]       <= entry_beamlet;
+          stage_sum[1]           <= entry_sum;
+          stage_partial[1]       <= entry_partial;
+          stage_variance_zero[1] <= entry_variance_zero;
+          stage_parity[1]        <= entry_parity;
+        end
+      end
+    end else begin : g_shift
+      always_ff @(posedge stage_clk or negedge reset_n) begin
+        if (!reset_n) begin
+          stage_beamlet[stage]       <= '0;
+          stage_sum[stage]           <= '0;
+          stage_partial[stage]       <= '0;
+          stage_variance_zero[stage] <= 1'b0;
+          stage_parity[stage]        <= 1'b0;
+        end else begin
+          stage_beamlet[stage]       <= stage_beamlet[stage-1];
+          stage_sum[stage]           <= stage_sum[stage-1];
+          stage_partial[stage]       <= stage_partial[stage-1];
+          stage_variance_zero[stage] <= stage_variance_zero[stage-1];
+          stage_parity[stage]        <= stage_parity[stage-1];
+        end
       end
     end
   end
@@ -220,12 +254,29 @@
   logic [12:0]            merge_partial;
   logic                   merge_variance_zero;
   logic                   merge_parity;
+  logic                   merge_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      merge_valid         <= 1'b0;
-      merge_write         <= 1'b0;
-      merge_last          <= 1'b0;
+      merge_valid <= 1'b0;
+      merge_write <= 1'b0;
+      merge_last  <= 1'b0;
+    end else begin
+      merge_valid <= stage_valid[3];
+      merge_write <= stage_write[3];
+      merge_last  <= stage_last[3];
+    end
+  end
+
+  bdm_clock_gate u_merge_gate (
+    .clk         (clk),
+    .enable      (stage_valid[3] || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (merge_clk)
+  );
+
+  always_ff @(posedge merge_clk or negedge reset_n) begin
+    if (!reset_n) begin
       merge_beamlet       <= '0;
       merged_sum          <= '0;
       merged_count_m1     <= '0;
@@ -233,9 +284,6 @@
       merge_variance_zero <= 1'b0;
       merge_parity        <= 1'b0;
     end else begin
-      merge_valid         <= stage_valid[3];
-      merge_write         <= stage_write[3];
-      merge_last          <= stage_last[3];
       merge_beamlet       <= stage_beamlet[3];
       merged_sum          <= merged_sum_next;
       merged_count_m1     <= merged_count_m1_next;
@@ -277,12 +325,29 @@
   logic [12:0]            log_partial;
   logic                   log_variance_zero;
   logic                   log_parity;
+  logic                   log_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      log_valid         <= 1'b0;
-      log_write         <= 1'b0;
-      log_last          <= 1'b0;
+      log_valid <= 1'b0;
+      log_write <= 1'b0;
+      log_last  <= 1'b0;
+    end else begin
+      log_valid <= merge_valid;
+      log_write <= merge_write;
+      log_last  <= merge_last;
+    end
+  end
+
+  bdm_clock_gate u_log_gate (
+    .clk         (clk),
+    .enable      (merge_valid || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (log_clk)
+  );
+
+  always_ff @(posedge log_clk or negedge reset_n) begin
+    if (!reset_n) begin
       log_beamlet       <= '0;
       log_sum           <= '0;
       log_count_m1      <= '0;
@@ -293,9 +358,6 @@
       log_variance_zero <= 1'b0;
       log_parity        <= 1'b0;
     end else begin
-      log_valid         <= merge_valid;
-      log_write         <= merge_write;
-      log_last          <= merge_last;
       log_beamlet       <= merge_beamlet;
       log_sum           <= merged_sum;
       log_count_m1      <= merged_count_m1;
@@ -323,18 +385,36 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       write_enable   <= 1'b0;
-      write_address  <= '0;
-      write_data     <= '0;
       complete_valid <= 1'b0;
-      complete_slot  <= '0;
-      complete_mask  <= '0;
     end else begin
       write_enable   <= log_write;
-      write_address  <= {pixel_slot[log_parity], log_beamlet};
-      write_data     <= {3'd0, pixel_kind[log_parity], short_final, log_count_m1, log_sum};
       complete_valid <= log_valid && log_last;
-      complete_slot  <= pixel_slot[log_parity];
-      complete_mask  <= pixel_mask[log_parity];
+    end
+  end
+
+  // The window takes write_address and write_data only with write_enable,
+  // and the record reader takes complete_slot and complete_mask only with
+  // complete_valid, so they load only with log_valid.
+  logic output_clk;
+
+  bdm_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (log_valid || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (output_clk)
+  );
+
+  always_ff @(posedge output_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      write_address <= '0;
+      write_data    <= '0;
+      complete_slot <= '0;
+      complete_mask <= '0;
+    end else begin
+      write_address <= {pixel_slot[log_parity], log_beamlet};
+      write_data    <= {3'd0, pixel_kind[log_parity], short_final, log_count_m1, log_sum};
+      complete_slot <= pixel_slot[log_parity];
+      complete_mask <= pixel_mask[log_parity];
     end
   end
 
diff -ruN base/rtl/tile/bdm_mean_divider.sv src/rtl/tile/bdm_mean_divider.sv
--- base/rtl/tile/bdm_mean_divider.sv
+++ src/rtl/tile/bdm_mean_divider.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                   clk,
   input  logic                   reset_n,
+  input  logic                   test_mode,
 
   input  logic                   in_valid,
   input  logic [MERGED_BITS-1:0] in_sum,
@@ -27,11 +28,38 @@
   localparam int STAGES = MEAN_BITS / 2;
 
   logic                 stage_valid     [STAGES+1];
+  // Every stage of these arrays has its own gated clock.
+  /* verilator lint_off MULTIDRIVEN */
   logic [7:0]           stage_divisor   [STAGES+1];
   logic [9:0]           stage_triple    [STAGES];
   logic [6:0]           stage_remainder [STAGES];
   logic [15:0]          stage_bits      [STAGES+1];
   logic [SIDE_BITS-1:0] stage_side      [STAGES+1];
+  /* verilator lint_on MULTIDRIVEN */
+
+  // --------------------------------------------------------------------------
+  // Stage clock gates
+  // --------------------------------------------------------------------------
+
+  // The data of a stage load only with the valid that feeds them. The valid
+  // flops stay on the free clock, because a gated valid would hold its one.
+  logic [STAGES:0] load_valid;
+  logic [STAGES:0] stage_clk;
+
+  assign load_valid[0] = in_valid;
+
+  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_gate
+    if (stage > 0) begin : g_feed
+      assign load_valid[stage] = stage_valid[stage-1];
+    end
+
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (load_valid[stage] || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (stage_clk[stage])
+    );
+  end
 
   // --------------------------------------------------------------------------
   // Divisor multiples
@@ -43,14 +71,20 @@
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      stage_valid[0]     <= 1'b0;
+      stage_valid[0] <= 1'b0;
+    end else begin
+      stage_valid[0] <= in_valid;
+    end
+  end
+
+  always_ff @(posedge stage_clk[0] or negedge reset_n) begin
+    if (!reset_n) begin
       stage_divisor[0]   <= '0;
       stage_triple[0]    <= '0;
       stage_remainder[0] <= '0;
       stage_bits[0]      <= '0;
       stage_side[0]      <= '0;
     end else begin
-      stage_valid[0]     <= in_valid;
       stage_divisor[0]   <= divisor;
       stage_triple[0]    <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
       stage_remainder[0] <= in_sum[18:12];
@@ -100,12 +134,18 @@
 
     always_ff @(posedge clk or negedge reset_n) begin
       if (!reset_n) begin
-        stage_valid[stage+1]   <= 1'b0;
+        stage_valid[stage+1] <= 1'b0;
+      end else begin
+        stage_valid[stage+1] <= stage_valid[stage];
+      end
+    end
+
+    always_ff @(posedge stage_clk[stage+1] or negedge reset_n) begin
+      if (!reset_n) begin
         stage_divisor[stage+1] <= '0;
         stage_bits[stage+1]    <= '0;
         stage_side[stage+1]    <= '0;
       end else begin
-        stage_valid[stage+1]   <= stage_valid[stage];
         stage_divisor[stage+1] <= stage_divisor[stage];
         stage_bits[stage+1]    <= {stage_bits[stage][13:0], digit};
         stage_side[stage+1]    <= stage_side[stage];
@@ -113,7 +153,7 @@
     end
 
     if (stage < STAGES - 1) begin : g_carry
-      always_ff @(posedge clk or negedge reset_n) begin
+      always_ff @(posedge stage_clk[stage+1] or negedge reset_n) begin
         if (!reset_n) begin
           stage_triple[stage+1]    <= '0;
           stage_remainder[stage+1] <= '0;
diff -ruN base/rtl/tile/bdm_pixel_control.sv src/rtl/tile/bdm_pixel_control.sv
--- base/rtl/tile/bdm_pixel_control.sv
+++ src/rtl/tile/bdm_pixel_control.sv
@@ -39,6 +39,7 @@
   output logic                   result_valid,
   output logic [2:0]             result_slot,
   output logic                   result_parity,
+  output logic [9:5]             final_valid,
 
   // pixel descriptors by parity
   output logic [1:0][1:0]        pixel_kind,
@@ -237,6 +238,11 @@
   assign result_slot    = tag_slot[STAGES];
   assign result_parity  = tag_parity[STAGES];
 
+  // Last-frame reads by stage, for the result clock gates
+  for (genvar stage = 5; stage <= 9; stage++) begin : g_final
+    assign final_valid[stage] = tag_valid[stage] && tag_final[stage];
+  end
+
   // --------------------------------------------------------------------------
   // Flag port
   // --------------------------------------------------------------------------
diff -ruN base/rtl/tile/bdm_record_reader.sv src/rtl/tile/bdm_record_reader.sv
--- base/rtl/tile/bdm_record_reader.sv
+++ src/rtl/tile/bdm_record_reader.sv
@@ -168,6 +168,7 @@
   bdm_mean_divider #(.SIDE_BITS(7)) u_divider (
     .clk          (clk),
     .reset_n      (reset_n),
+    .test_mode    (test_mode),
     .in_valid     (read_valid[READ_LATENCY]),
     .in_sum       (window_data[18:0]),
     .in_count_m1  (window_data[25:19]),
diff -ruN base/rtl/tile/bdm_snr_lane.sv src/rtl/tile/bdm_snr_lane.sv
--- base/rtl/tile/bdm_snr_lane.sv
+++ src/rtl/tile/bdm_snr_lane.sv
@@ -7,6 +7,10 @@
 (
   input  logic                     clk,
   input  logic                     reset_n,
+  input  logic                     test_mode,
+
+  // loads of stages a, b, c and the output stage
+  input  logic [3:0]               stage_enable,
 
   input  logic [SUM_BITS-1:0]      sum,
   input  logic [SQUARE_BITS-1:0]   square_sum,
@@ -26,6 +30,23 @@
   localparam int EXPONENT_BITS = 6;
 
   // --------------------------------------------------------------------------
+  // Stage clock gates
+  // --------------------------------------------------------------------------
+
+  // A lane result is used only on a pixel's last frame, so each stage loads
+  // only when that read reaches it. The gates are open in reset and test mode.
+  logic [3:0] stage_clk;
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (stage_enable[stage] || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (stage_clk[stage])
+    );
+  end
+
+  // --------------------------------------------------------------------------
   // Partial products and lg(S)
   // --------------------------------------------------------------------------
 
@@ -56,7 +77,7 @@
   logic                sum_zero_a;
   logic [SUM_BITS-1:0] sum_a;
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge stage_clk[0] or negedge reset_n) begin
     if (!reset_n) begin
       sum_square_digit <= '{default: '0};
       sum_cross_01     <= '0;
@@ -102,7 +123,7 @@
                         VARIANCE_BITS'({sum_cross_02, 13'd0});
   assign bound_next   = signed'({1'b0, sum_log_a, 1'b0}) + signed'({4'd0, dwell_log}) - threshold_limit;
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge stage_clk[1] or negedge reset_n) begin
     if (!reset_n) begin
       variance   <= '0;
       bound_b    <= '0;
@@ -135,7 +156,7 @@
     .mantissa (mantissa_next)
   );
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge stage_clk[2] or negedge reset_n) begin
     if (!reset_n) begin
       exponent        <= '0;
       mantissa        <= '0;
@@ -170,7 +191,7 @@
   assign variance_log = {exponent, fraction};
   assign partial_next = signed'({3'd0, dwell_log, 1'b0}) - signed'({1'b0, variance_log});
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge stage_clk[3] or negedge reset_n) begin
     if (!reset_n) begin
       short_new     <= 1'b0;
       sum_out       <= '0;
diff -ruN base/rtl/tile/bdm_tile.sv src/rtl/tile/bdm_tile.sv
--- base/rtl/tile/bdm_tile.sv
+++ src/rtl/tile/bdm_tile.sv
@@ -152,6 +152,7 @@
   logic                      result_valid;
   logic [2:0]                result_slot;
   logic                      result_parity;
+  logic [9:5]                final_valid;
   logic [1:0][1:0]           pixel_kind;
   logic [1:0][3:0]           pixel_slot;
   logic [1:0][3:0]           pixel_src_slot;
@@ -182,6 +183,7 @@
     .result_valid   (result_valid),
     .result_slot    (result_slot),
     .result_parity  (result_parity),
+    .final_valid    (final_valid),
     .pixel_kind     (pixel_kind),
     .pixel_slot     (pixel_slot),
     .pixel_src_slot (pixel_src_slot),
@@ -235,6 +237,7 @@
       .fetch_restart  (fetch_restart),
       .update_valid   (update_valid),
       .update_slot    (update_slot),
+      .result_enable  (final_valid[5]),
       .held_sample    (held_sample),
       .sum_result     (sum),
       .square_result  (square_sum)
@@ -243,6 +246,8 @@
     bdm_snr_lane u_snr (
       .clk             (clk),
       .reset_n         (reset_n),
+      .test_mode       (test_mode),
+      .stage_enable    (final_valid[9:6]),
       .sum             (sum),
       .square_sum      (square_sum),
       .dwell           (dwell),
diff -ruN base/rtl/top/bdm_delay_line.sv src/rtl/top/bdm_delay_line.sv
--- base/rtl/top/bdm_delay_line.sv
+++ src/rtl/top/bdm_delay_line.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        test_mode,
 
   input  logic        frame_tick,
   input  logic [5:0]  settle,
@@ -67,18 +68,30 @@
     end
   end
 
-  // Entries
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      for (int i = 0; i < DEPTH; i++) begin
-        entry_due[i]  <= 6'd0;
-        entry_kind[i] <= 2'd0;
-        entry_x[i]    <= 15'd0;
+  // Entries, one clock gate each
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = push && !flush && (write_ptr == PTR_BITS'(entry));
+
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_write || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        entry_due[entry]  <= 6'd0;
+        entry_kind[entry] <= 2'd0;
+        entry_x[entry]    <= 15'd0;
+      end else begin
+        entry_due[entry]  <= frame_count + settle;
+        entry_kind[entry] <= push_kind;
+        entry_x[entry]    <= push_x;
       end
-    end else if (push && !flush) begin
-      entry_due[write_ptr]  <= frame_count + settle;
-      entry_kind[write_ptr] <= push_kind;
-      entry_x[write_ptr]    <= push_x;
     end
   end
 
diff -ruN base/rtl/top/bdm_merge.sv src/rtl/top/bdm_merge.sv
--- base/rtl/top/bdm_merge.sv
+++ src/rtl/top/bdm_merge.sv
@@ -7,6 +7,7 @@
 (
   input  logic         clk,
   input  logic         reset_n,
+  input  logic         test_mode,
 
   // Group descriptors in delivery order
   input  logic         group_push,
@@ -44,6 +45,7 @@
   logic [4:0]  descriptor_count;
   logic        descriptor_remove;
   logic        load;
+  logic        descriptor_clk;
 
   // Current group
   logic        active;
@@ -51,6 +53,7 @@
   logic [4:0]  owed [4];
   logic        position_pending;
   logic [29:0] position;
+  logic        group_clk;
 
   // Record FIFOs
   logic [29:0] record [4][FIFO_DEPTH];
@@ -59,6 +62,7 @@
   logic [2:0]  record_count [4];
   logic [2:0]  record_count_next [4];
   logic [3:0]  ready_delayed;
+  logic [3:0]  record_due;
   logic [3:0]  room;
 
   // Selection
@@ -88,17 +92,30 @@
              && descriptor_count != 5'd0
              && !(group_abort && descriptor_count == 5'd1);
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  bdm_clock_gate u_descriptor_gate (
+    .clk         (clk),
+    .enable      (group_push || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (descriptor_clk)
+  );
+
+  always_ff @(posedge descriptor_clk or negedge reset_n) begin
     if (!reset_n) begin
       for (int i = 0; i < 16; i++) begin
         descriptor[i] <= 4'd0;
       end
+    end else begin
+      descriptor[descriptor_write] <= group_push_slot;
+    end
+  end
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
       descriptor_read  <= 4'd0;
       descriptor_write <= 4'd0;
       descriptor_count <= 5'd0;
     end else begin
       if (group_push) begin
-        descriptor[descriptor_write] <= group_push_slot;
         descriptor_write <= descriptor_write + 4'd1;
       end else if (descriptor_remove) begin
         descriptor_write <= descriptor_write - 4'd1;
@@ -134,19 +151,16 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       for (int t = 0; t < 4; t++) begin
-        for (int i = 0; i < FIFO_DEPTH; i++) begin
-          record[t][i] <= 30'd0;
-        end
         record_read[t]  <= 2'd0;
         record_write[t] <= 2'd0;
         record_count[t] <= 3'd0;
       end
       rec_ready     <= 4'd0;
       ready_delayed <= 4'd0;
+      record_due    <= 4'd0;
     end else begin
       for (int t = 0; t < 4; t++) begin
         if (rec_valid[t]) begin
-          record[t][record_write[t]] <= {rec_data[32*t+30 +: 2], rec_data[32*t +: 28]};
           record_write[t] <= record_write[t] + 2'd1;
         end
         if (pop[t]) begin
@@ -156,7 +170,45 @@
       end
       rec_ready     <= room;
       ready_delayed <= rec_ready;
+      record_due    <= ready_delayed;
+    end
+  end
+
+  // Record entries, one clock gate each. rec_valid of the far tile arrives
+  // too late for a gate enable, so the gate opens on record_due, which is
+  // high in every cycle in which the tile can send, and rec_valid still
+  // selects the load.
+  for (genvar t = 0; t < 4; t++) begin : g_tile
+    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_record
+      logic record_open;
+      logic record_clk;
+
+      assign record_open = record_due[t] && (record_write[t] == 2'(i));
+
+      bdm_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (record_open || !reset_n),
+        .test_enable (test_mode),
+        .gclk        (record_clk)
+      );
+
+      always_ff @(posedge record_clk or negedge reset_n) begin
+        if (!reset_n) begin
+          record[t][i] <= 30'd0;
+        end else if (rec_valid[t] && record_write[t] == 2'(i)) begin
+          record[t][i] <= {rec_data[32*t+30 +: 2], rec_data[32*t +: 28]};
+        end
+      end
+    end
+
+    // synthesis translate_off
+    always @(posedge clk) begin
+      if (reset_n && !test_mode) begin
+        assert (!rec_valid[t] || record_due[t])
+          else $error("rec_valid[%0d] outside its record gate", t);
+      end
     end
+    // synthesis translate_on
   end
 
   // ----------------------------------------------------------------------------
@@ -208,23 +260,36 @@
   assign position_clear = !position_pending || taken[0];
   assign finishing = active && (&tile_clear) && position_clear;
 
+  bdm_clock_gate u_group_gate (
+    .clk         (clk),
+    .enable      (load || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (group_clk)
+  );
+
+  always_ff @(posedge group_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      current_slot <= 4'd0;
+      position     <= 30'd0;
+    end else begin
+      current_slot <= group_slot;
+      position     <= group_position;
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       active           <= 1'b0;
-      current_slot     <= 4'd0;
       for (int t = 0; t < 4; t++) begin
         owed[t] <= 5'd0;
       end
       position_pending <= 1'b0;
-      position         <= 30'd0;
     end else if (load) begin
       active           <= 1'b1;
-      current_slot     <= group_slot;
       for (int t = 0; t < 4; t++) begin
         owed[t] <= group_owed[5*t +: 5];
       end
       position_pending <= group_kind == DEFL_REPLAY;
-      position         <= group_position;
     end else if (finishing || (group_abort && descriptor_count == 5'd0)) begin
       active <= 1'b0;
     end else begin
diff -ruN base/rtl/top/bdm_pixel_engine.sv src/rtl/top/bdm_pixel_engine.sv
--- base/rtl/top/bdm_pixel_engine.sv
+++ src/rtl/top/bdm_pixel_engine.sv
@@ -5,10 +5,7 @@
 module bdm_pixel_engine (
   input  logic         clk,
   input  logic         reset_n,
-  // The engine has no clock gate.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         test_mode,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic         frame_tick,
   input  logic [6:0]   dwell,
@@ -105,6 +102,7 @@
   bdm_scan_generator u_scan (
     .clk                 (clk),
     .reset_n             (reset_n),
+    .test_mode           (test_mode),
     .frame_tick          (frame_tick),
     .dwell               (dwell),
     .settle              (settle),
@@ -180,6 +178,7 @@
   bdm_merge u_merge (
     .clk             (clk),
     .reset_n         (reset_n),
+    .test_mode       (test_mode),
     .group_push      (group_push),
     .group_push_slot (group_push_slot),
     .group_abort     (group_abort),
diff -ruN base/rtl/top/bdm_register_file.sv src/rtl/top/bdm_register_file.sv
--- base/rtl/top/bdm_register_file.sv
+++ src/rtl/top/bdm_register_file.sv
@@ -5,6 +5,7 @@
 module bdm_register_file (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        test_mode,
   input  logic        axi_down,
 
   input  logic        request,
@@ -177,39 +178,74 @@
   // Control registers
   // ----------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  // Each register has its own clock gate, open only on an accepted write
+  // that selects it. The gates stay open in reset.
+  logic [5:0] control_write;
+  logic [5:0] control_clk;
+
+  assign control_write = {sel_revisit, sel_threshold, sel_size, sel_origin, sel_settle, sel_dwell}
+                       & {6{write_ok}};
+
+  for (genvar r = 0; r < 6; r++) begin : g_control
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (control_write[r] || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (control_clk[r])
+    );
+  end
+
+  always_ff @(posedge control_clk[0] or negedge reset_n) begin
+    if (!reset_n) begin
+      dwell <= 7'd4;
+    end else begin
+      dwell <= merged_dwell;
+    end
+  end
+
+  always_ff @(posedge control_clk[1] or negedge reset_n) begin
+    if (!reset_n) begin
+      settle <= '0;
+    end else begin
+      settle <= merged_settle;
+    end
+  end
+
+  always_ff @(posedge control_clk[2] or negedge reset_n) begin
+    if (!reset_n) begin
+      origin_x <= '0;
+      origin_y <= '0;
+    end else begin
+      origin_x <= merged_x;
+      origin_y <= merged_y;
+    end
+  end
+
+  always_ff @(posedge control_clk[3] or negedge reset_n) begin
+    if (!reset_n) begin
+      width_m1  <= '0;
+      height_m1 <= '0;
+    end else begin
+      width_m1  <= merged_width;
+      height_m1 <= merged_height;
+    end
+  end
+
+  always_ff @(posedge control_clk[4] or negedge reset_n) begin
+    if (!reset_n) begin
+      threshold <= '0;
+    end else begin
+      threshold <= merged_threshold;
+    end
+  end
+
+  always_ff @(posedge control_clk[5] or negedge reset_n) begin
     if (!reset_n) begin
-      dwell          <= 7'd4;
-      settle         <= '0;
-      origin_x       <= '0;
-      origin_y       <= '0;
-      width_m1       <= '0;
-      height_m1      <= '0;
-      threshold      <= '0;
       revisit_enable <= 1'b0;
       revisit_budget <= '0;
-    end else if (write_ok) begin
-      if (sel_dwell) begin
-        dwell <= merged_dwell;
-      end
-      if (sel_settle) begin
-        settle <= merged_settle;
-      end
-      if (sel_origin) begin
-        origin_x <= merged_x;
-        origin_y <= merged_y;
-      end
-      if (sel_size) begin
-        width_m1  <= merged_width;
-        height_m1 <= merged_height;
-      end
-      if (sel_threshold) begin
-        threshold <= merged_threshold;
-      end
-      if (sel_revisit) begin
-        revisit_enable <= merged_enable;
-        revisit_budget <= merged_budget;
-      end
+    end else begin
+      revisit_enable <= merged_enable;
+      revisit_budget <= merged_budget;
     end
   end
 
@@ -221,14 +257,24 @@
   // register is written only while IDLE is 1, like the configuration above.
   for (genvar t = 0; t < 4; t++) begin : g_enable
     logic [15:0] merged_beamlets;
+    logic        enable_write;
+    logic        enable_clk;
 
     assign merged_beamlets = (request_wdata[15:0] & byte_mask[15:0])
                            | (beamlet_enable[16*t +: 16] & ~byte_mask[15:0]);
+    assign enable_write    = write_ok & sel_enable[t];
 
-    always_ff @(posedge clk or negedge reset_n) begin
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (enable_write || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (enable_clk)
+    );
+
+    always_ff @(posedge enable_clk or negedge reset_n) begin
       if (!reset_n) begin
         beamlet_enable[16*t +: 16] <= 16'hffff;
-      end else if (write_ok & sel_enable[t]) begin
+      end else begin
         beamlet_enable[16*t +: 16] <= merged_beamlets;
       end
     end
@@ -276,7 +322,20 @@
     end
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  // The counter holds unless a drop or a clear is seen.
+  logic drops_load;
+  logic drops_clk;
+
+  assign drops_load = queue_drop | clear_low | clear_high;
+
+  bdm_clock_gate u_drops_gate (
+    .clk         (clk),
+    .enable      (drops_load || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (drops_clk)
+  );
+
+  always_ff @(posedge drops_clk or negedge reset_n) begin
     if (!reset_n) begin
       queue_drops <= '0;
     end else begin
@@ -297,23 +356,37 @@
 
   for (genvar t = 0; t < 4; t++) begin : g_cfg
     logic tile_offset_write;
+    logic tile_write;
+    logic tile_clk;
 
     assign tile_offset_write = offset_write & (request_addr[5:4] == t[1:0]);
+    assign tile_write        = tile_offset_write | broadcast_write;
 
     always_ff @(posedge clk or negedge reset_n) begin
       if (!reset_n) begin
-        cfg_valid[t]           <= 1'b0;
+        cfg_valid[t] <= 1'b0;
+      end else begin
+        cfg_valid[t] <= tile_write;
+      end
+    end
+
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (tile_write || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (tile_clk)
+    );
+
+    always_ff @(posedge tile_clk or negedge reset_n) begin
+      if (!reset_n) begin
         cfg_addr[5*t+4:5*t]    <= '0;
         cfg_data[16*t+15:16*t] <= '0;
+      end else if (tile_offset_write) begin
+        cfg_addr[5*t+4:5*t]    <= {1'b0, request_addr[3:0]};
+        cfg_data[16*t+15:16*t] <= {8'd0, request_wdata[7:0]};
       end else begin
-        cfg_valid[t] <= tile_offset_write | broadcast_write;
-        if (tile_offset_write) begin
-          cfg_addr[5*t+4:5*t]    <= {1'b0, request_addr[3:0]};
-          cfg_data[16*t+15:16*t] <= {8'd0, request_wdata[7:0]};
-        end else if (broadcast_write) begin
-          cfg_addr[5*t+4:5*t]    <= broadcast_addr;
-          cfg_data[16*t+15:16*t] <= broadcast_data;
-        end
+        cfg_addr[5*t+4:5*t]    <= broadcast_addr;
+        cfg_data[16*t+15:16*t] <= broadcast_data;
       end
     end
   end
@@ -355,11 +428,20 @@
     end
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  logic response_clk;
+
+  bdm_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (access || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (response_clk)
+  );
+
+  always_ff @(posedge response_clk or negedge reset_n) begin
     if (!reset_n) begin
       response_error <= 1'b0;
       response_data  <= '0;
-    end else if (access) begin
+    end else begin
       response_error <= ~mapped | (request_write & write_error);
       if (!request_write) begin
         response_data <= read_data;
diff -ruN base/rtl/top/bdm_scan_generator.sv src/rtl/top/bdm_scan_generator.sv
--- base/rtl/top/bdm_scan_generator.sv
+++ src/rtl/top/bdm_scan_generator.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        test_mode,
 
   input  logic        frame_tick,
   input  logic [6:0]  dwell,
@@ -118,6 +119,7 @@
   logic [3:0]     decision_slot;
   logic [63:0]    decision_mask;
   logic [29:0]    decision_position;
+  logic           decision_clk;
 
   // Control terms
   logic           running;
@@ -172,6 +174,10 @@
   logic [1:0]     line_head_kind;
   logic [14:0]    line_head_x;
 
+  logic           bounds_clk;
+  logic           command_load;
+  logic           command_clk;
+
   // ----------------------------------------------------------------------------
   // Issue
   // ----------------------------------------------------------------------------
@@ -255,6 +261,7 @@
   bdm_delay_line u_delay_line (
     .clk        (clk),
     .reset_n    (reset_n),
+    .test_mode  (test_mode),
     .frame_tick (frame_tick),
     .settle     (settle),
     .push       (line_push),
@@ -278,6 +285,7 @@
   bdm_slot_table u_slot_table (
     .clk              (clk),
     .reset_n          (reset_n),
+    .test_mode        (test_mode),
     .deliver          (deliver),
     .deliver_slot     (slot_count),
     .deliver_kind     (deliver_kind),
@@ -325,21 +333,32 @@
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      decision_revisit  <= 1'b0;
-      decision_push     <= 1'b0;
-      decision_drop     <= 1'b0;
-      decision_slot     <= 4'd0;
-      decision_mask     <= 64'd0;
-      decision_position <= 30'd0;
+      decision_revisit <= 1'b0;
+      decision_push    <= 1'b0;
+      decision_drop    <= 1'b0;
     end else begin
       decision_revisit <= request && grant;
       decision_push    <= request && !grant && !full_next;
       decision_drop    <= request && !grant && full_next;
-      if (request) begin
-        decision_slot     <= reduction_slot;
-        decision_mask     <= reduction_mask;
-        decision_position <= flag_position;
-      end
+    end
+  end
+
+  bdm_clock_gate u_decision_gate (
+    .clk         (clk),
+    .enable      (request || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (decision_clk)
+  );
+
+  always_ff @(posedge decision_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      decision_slot     <= 4'd0;
+      decision_mask     <= 64'd0;
+      decision_position <= 30'd0;
+    end else begin
+      decision_slot     <= reduction_slot;
+      decision_mask     <= reduction_mask;
+      decision_position <= flag_position;
     end
   end
 
@@ -429,16 +448,29 @@
     end
   end
 
+  bdm_clock_gate u_bounds_gate (
+    .clk         (clk),
+    .enable      (starting || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (bounds_clk)
+  );
+
+  always_ff @(posedge bounds_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      last_x <= 15'd0;
+      last_y <= 15'd0;
+    end else begin
+      last_x <= origin_x + width_m1;
+      last_y <= origin_y + height_m1;
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       line_y        <= 15'd0;
-      last_x        <= 15'd0;
-      last_y        <= 15'd0;
       line_revisits <= 8'd0;
     end else if (starting) begin
       line_y        <= origin_y;
-      last_x        <= origin_x + width_m1;
-      last_y        <= origin_y + height_m1;
       line_revisits <= 8'd0;
     end else if (line_advance) begin
       line_y        <= line_y + 15'd1;
@@ -507,27 +539,39 @@
     end
   end
 
+  assign command_load = preempt || deliver;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      pcmd_valid    <= 1'b0;
+      pcmd_valid <= 1'b0;
+    end else begin
+      pcmd_valid <= command_load;
+    end
+  end
+
+  bdm_clock_gate u_command_gate (
+    .clk         (clk),
+    .enable      (command_load || !reset_n),
+    .test_enable (test_mode),
+    .gclk        (command_clk)
+  );
+
+  always_ff @(posedge command_clk or negedge reset_n) begin
+    if (!reset_n) begin
       pcmd_kind     <= 3'd0;
       pcmd_slot     <= 4'd0;
       pcmd_src_slot <= 4'd0;
       pcmd_mask     <= 64'd0;
     end else if (preempt) begin
-      pcmd_valid    <= 1'b1;
       pcmd_kind     <= CMD_ABORT;
       pcmd_slot     <= 4'd0;
       pcmd_src_slot <= 4'd0;
       pcmd_mask     <= 64'd0;
-    end else if (deliver) begin
-      pcmd_valid    <= 1'b1;
+    end else begin
       pcmd_kind     <= {1'b0, deliver_kind};
       pcmd_slot     <= slot_count;
       pcmd_src_slot <= deliver_kind == DEFL_REVISIT ? decision_slot : 4'd0;
       pcmd_mask     <= deliver_mask;
-    end else begin
-      pcmd_valid    <= 1'b0;
     end
   end
 
diff -ruN base/rtl/top/bdm_slot_table.sv src/rtl/top/bdm_slot_table.sv
--- base/rtl/top/bdm_slot_table.sv
+++ src/rtl/top/bdm_slot_table.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        test_mode,
 
   input  logic        deliver,
   input  logic [3:0]  deliver_slot,
@@ -128,20 +129,32 @@
     end
   end
 
-  // Group contents, written at delivery
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      for (int s = 0; s < 16; s++) begin
-        kind[s]     <= 2'd0;
-        source[s]   <= 4'd0;
-        owed[s]     <= 20'd0;
-        position[s] <= 30'd0;
+  // Group contents, one clock gate per slot
+  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
+    logic slot_write;
+    logic slot_clk;
+
+    assign slot_write = deliver && (deliver_slot == 4'(slot));
+
+    bdm_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (slot_write || !reset_n),
+      .test_enable (test_mode),
+      .gclk        (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        kind[slot]     <= 2'd0;
+        source[slot]   <= 4'd0;
+        owed[slot]     <= 20'd0;
+        position[slot] <= 30'd0;
+      end else begin
+        kind[slot]     <= deliver_kind;
+        source[slot]   <= deliver_source;
+        owed[slot]     <= deliver_owed;
+        position[slot] <= deliver_position;
       end
-    end else if (deliver) begin
-      kind[deliver_slot]     <= deliver_kind;
-      source[deliver_slot]   <= deliver_source;
-      owed[deliver_slot]     <= deliver_owed;
-      position[deliver_slot] <= deliver_position;
     end
   end
 
diff -ruN base/rtl/top/bdm_top.sv src/rtl/top/bdm_top.sv
--- base/rtl/top/bdm_top.sv
+++ src/rtl/top/bdm_top.sv
@@ -165,6 +165,7 @@
   bdm_register_file u_register_file (
     .clk            (clk),
     .reset_n        (core_reset_n),
+    .test_mode      (test_mode),
     .axi_down       (axi_down),
     .request        (request),
     .request_write  (request_write),
