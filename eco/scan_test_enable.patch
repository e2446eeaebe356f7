diff -ruN base/rtl/tile/bdm_accumulator.sv src/rtl/tile/bdm_accumulator.sv
--- base/rtl/tile/bdm_accumulator.sv
+++ src/rtl/tile/bdm_accumulator.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic                    clk,
   input  logic                    reset_n,
-  input  logic                    test_mode,
+  input  logic                    scan_en,
 
   input  logic [11:0]             interpolated,
   input  logic [11:0]             newer_sample,
@@ -109,7 +109,7 @@
   bdm_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (result_enable || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (result_clk)
   );
 
@@ -146,7 +146,7 @@
     bdm_latch_gate u_gate (
       .clk         (clk),
       .enable      (beamlet_update),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .lclk        (beamlet_clk)
     );
 
diff -ruN base/rtl/tile/bdm_finish.sv src/rtl/tile/bdm_finish.sv
--- base/rtl/tile/bdm_finish.sv
+++ src/rtl/tile/bdm_finish.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic                          clk,
   input  logic                          reset_n,
-  input  logic                          test_mode,
+  input  logic                          scan_en,
 
   input  logic [6:0]                    dwell,
   input  logic                          threshold_zero,
@@ -80,7 +80,7 @@
     bdm_latch_gate u_gate (
       .clk         (clk),
       .enable      (entry_write),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .lclk        (entry_clk)
     );
 
@@ -190,7 +190,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (stage_load[stage] || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (stage_clk)
     );
 
@@ -272,7 +272,7 @@
   bdm_clock_gate u_merge_gate (
     .clk         (clk),
     .enable      (stage_valid[3] || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (merge_clk)
   );
 
@@ -343,7 +343,7 @@
   bdm_clock_gate u_log_gate (
     .clk         (clk),
     .enable      (merge_valid || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (log_clk)
   );
 
@@ -401,7 +401,7 @@
   bdm_clock_gate u_output_gate (
     .clk         (clk),
     .enable      (log_valid || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (output_clk)
   );
 
diff -ruN base/rtl/tile/bdm_mean_divider.sv src/rtl/tile/bdm_mean_divider.sv
--- base/rtl/tile/bdm_mean_divider.sv
+++ src/rtl/tile/bdm_mean_divider.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic                   clk,
   input  logic                   reset_n,
-  input  logic                   test_mode,
+  input  logic                   scan_en,
 
   input  logic                   in_valid,
   input  logic [MERGED_BITS-1:0] in_sum,
@@ -56,7 +56,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (load_valid[stage] || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (stage_clk[stage])
     );
   end
diff -ruN base/rtl/tile/bdm_record_reader.sv src/rtl/tile/bdm_record_reader.sv
--- base/rtl/tile/bdm_record_reader.sv
+++ src/rtl/tile/bdm_record_reader.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic                 clk,
   input  logic                 reset_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
 
   input  logic                 complete_valid,
   input  logic [3:0]           complete_slot,
@@ -62,7 +62,7 @@
     bdm_latch_gate u_gate (
       .clk         (clk),
       .enable      (entry_write),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .lclk        (entry_clk)
     );
 
@@ -167,7 +167,7 @@
   bdm_mean_divider #(.SIDE_BITS(7)) u_divider (
     .clk          (clk),
     .reset_n      (reset_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .in_valid     (read_valid[READ_LATENCY]),
     .in_sum       (window_data[18:0]),
     .in_count_m1  (window_data[25:19]),
@@ -205,7 +205,7 @@
     bdm_latch_gate u_gate (
       .clk         (clk),
       .enable      (entry_write),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .lclk        (entry_clk)
     );
 
diff -ruN base/rtl/tile/bdm_snr_lane.sv src/rtl/tile/bdm_snr_lane.sv
--- base/rtl/tile/bdm_snr_lane.sv
+++ src/rtl/tile/bdm_snr_lane.sv
@@ -7,7 +7,7 @@
 (
   input  logic                     clk,
   input  logic                     reset_n,
-  input  logic                     test_mode,
+  input  logic                     scan_en,
 
   // loads of stages a, b, c and the output stage
   input  logic [3:0]               stage_enable,
@@ -41,7 +41,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (stage_enable[stage] || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (stage_clk[stage])
     );
   end
diff -ruN base/rtl/tile/bdm_tile.sv src/rtl/tile/bdm_tile.sv
--- base/rtl/tile/bdm_tile.sv
+++ src/rtl/tile/bdm_tile.sv
@@ -124,7 +124,7 @@
   bdm_tile_registers #(.BEAMLETS(BEAMLETS)) u_registers (
     .clk             (clk),
     .reset_n         (reset_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .cfg_valid       (cfg_valid_port),
     .cfg_addr        (cfg_addr_port),
     .cfg_data        (cfg_data_port),
@@ -229,7 +229,7 @@
     bdm_accumulator #(.BEAMLETS(BEAMLETS)) u_accumulator (
       .clk            (clk),
       .reset_n        (reset_n),
-      .test_mode      (test_mode),
+      .scan_en        (scan_en),
       .interpolated   (interpolated),
       .newer_sample   (newer_sample),
       .held_slot      (held_slot),
@@ -246,7 +246,7 @@
     bdm_snr_lane u_snr (
       .clk             (clk),
       .reset_n         (reset_n),
-      .test_mode       (test_mode),
+      .scan_en         (scan_en),
       .stage_enable    (final_valid[9:6]),
       .sum             (sum),
       .square_sum      (square_sum),
@@ -286,7 +286,7 @@
   bdm_finish #(.BEAMLETS(BEAMLETS)) u_finish (
     .clk                  (clk),
     .reset_n              (reset_n),
-    .test_mode            (test_mode),
+    .scan_en              (scan_en),
     .dwell                (dwell),
     .threshold_zero       (threshold_zero),
     .threshold_limit      (threshold_limit),
@@ -332,7 +332,7 @@
   bdm_record_reader #(.BEAMLETS(BEAMLETS)) u_reader (
     .clk            (clk),
     .reset_n        (reset_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .complete_valid (complete_valid),
     .complete_slot  (complete_slot),
     .complete_mask  (complete_mask),
diff -ruN base/rtl/tile/bdm_tile_registers.sv src/rtl/tile/bdm_tile_registers.sv
--- base/rtl/tile/bdm_tile_registers.sv
+++ src/rtl/tile/bdm_tile_registers.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic                      clk,
   input  logic                      reset_n,
-  input  logic                      test_mode,
+  input  logic                      scan_en,
 
   input  logic                      cfg_valid,
   input  logic [4:0]                cfg_addr,
@@ -38,7 +38,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (offset_write || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (offset_clk)
     );
 
diff -ruN base/rtl/top/bdm_delay_line.sv src/rtl/top/bdm_delay_line.sv
--- base/rtl/top/bdm_delay_line.sv
+++ src/rtl/top/bdm_delay_line.sv
@@ -7,7 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        reset_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        frame_tick,
   input  logic [5:0]  settle,
@@ -78,7 +78,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (entry_write || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (entry_clk)
     );
 
diff -ruN base/rtl/top/bdm_merge.sv src/rtl/top/bdm_merge.sv
--- base/rtl/top/bdm_merge.sv
+++ src/rtl/top/bdm_merge.sv
@@ -8,6 +8,7 @@
   input  logic         clk,
   input  logic         reset_n,
   input  logic         test_mode,
+  input  logic         scan_en,
 
   // Group descriptors in delivery order
   input  logic         group_push,
@@ -95,7 +96,7 @@
   bdm_clock_gate u_descriptor_gate (
     .clk         (clk),
     .enable      (group_push || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (descriptor_clk)
   );
 
@@ -188,7 +189,7 @@
       bdm_clock_gate u_gate (
         .clk         (clk),
         .enable      (record_open || !reset_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gclk        (record_clk)
       );
 
@@ -263,7 +264,7 @@
   bdm_clock_gate u_group_gate (
     .clk         (clk),
     .enable      (load || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (group_clk)
   );
 
diff -ruN base/rtl/top/bdm_pixel_engine.sv src/rtl/top/bdm_pixel_engine.sv
--- base/rtl/top/bdm_pixel_engine.sv
+++ src/rtl/top/bdm_pixel_engine.sv
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         reset_n,
   input  logic         test_mode,
+  input  logic         scan_en,
 
   input  logic         frame_tick,
   input  logic [6:0]   dwell,
@@ -102,7 +103,7 @@
   bdm_scan_generator u_scan (
     .clk                 (clk),
     .reset_n             (reset_n),
-    .test_mode           (test_mode),
+    .scan_en             (scan_en),
     .frame_tick          (frame_tick),
     .dwell               (dwell),
     .settle              (settle),
@@ -179,6 +180,7 @@
     .clk             (clk),
     .reset_n         (reset_n),
     .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .group_push      (group_push),
     .group_push_slot (group_push_slot),
     .group_abort     (group_abort),
diff -ruN base/rtl/top/bdm_register_file.sv src/rtl/top/bdm_register_file.sv
--- base/rtl/top/bdm_register_file.sv
+++ src/rtl/top/bdm_register_file.sv
@@ -5,7 +5,7 @@
 module bdm_register_file (
   input  logic        clk,
   input  logic        reset_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        axi_down,
 
   input  logic        request,
@@ -190,7 +190,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (control_write[r] || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (control_clk[r])
     );
   end
@@ -267,7 +267,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (enable_write || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (enable_clk)
     );
 
@@ -331,7 +331,7 @@
   bdm_clock_gate u_drops_gate (
     .clk         (clk),
     .enable      (drops_load || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (drops_clk)
   );
 
@@ -373,7 +373,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (tile_write || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (tile_clk)
     );
 
@@ -433,7 +433,7 @@
   bdm_clock_gate u_response_gate (
     .clk         (clk),
     .enable      (access || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (response_clk)
   );
 
diff -ruN base/rtl/top/bdm_scan_generator.sv src/rtl/top/bdm_scan_generator.sv
--- base/rtl/top/bdm_scan_generator.sv
+++ src/rtl/top/bdm_scan_generator.sv
@@ -7,7 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        frame_tick,
   input  logic [6:0]  dwell,
@@ -261,7 +261,7 @@
   bdm_delay_line u_delay_line (
     .clk        (clk),
     .reset_n    (reset_n),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .frame_tick (frame_tick),
     .settle     (settle),
     .push       (line_push),
@@ -285,7 +285,7 @@
   bdm_slot_table u_slot_table (
     .clk              (clk),
     .reset_n          (reset_n),
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .deliver          (deliver),
     .deliver_slot     (slot_count),
     .deliver_kind     (deliver_kind),
@@ -346,7 +346,7 @@
   bdm_clock_gate u_decision_gate (
     .clk         (clk),
     .enable      (request || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (decision_clk)
   );
 
@@ -451,7 +451,7 @@
   bdm_clock_gate u_bounds_gate (
     .clk         (clk),
     .enable      (starting || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (bounds_clk)
   );
 
@@ -552,7 +552,7 @@
   bdm_clock_gate u_command_gate (
     .clk         (clk),
     .enable      (command_load || !reset_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (command_clk)
   );
 
diff -ruN base/rtl/top/bdm_slot_table.sv src/rtl/top/bdm_slot_table.sv
--- base/rtl/top/bdm_slot_table.sv
+++ src/rtl/top/bdm_slot_table.sv
@@ -7,7 +7,7 @@
 (
   input  logic        clk,
   input  logic        reset_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        deliver,
   input  logic [3:0]  deliver_slot,
@@ -139,7 +139,7 @@
     bdm_clock_gate u_gate (
       .clk         (clk),
       .enable      (slot_write || !reset_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gclk        (slot_clk)
     );
 
diff -ruN base/rtl/top/bdm_top.sv src/rtl/top/bdm_top.sv
--- base/rtl/top/bdm_top.sv
+++ src/rtl/top/bdm_top.sv
@@ -165,7 +165,7 @@
   bdm_register_file u_register_file (
     .clk            (clk),
     .reset_n        (core_reset_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .axi_down       (axi_down),
     .request        (request),
     .request_write  (request_write),
@@ -232,6 +232,7 @@
     .clk            (clk),
     .reset_n        (core_reset_n),
     .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .frame_tick     (frame_tick),
     .dwell          (dwell),
     .settle         (settle),
