diff -ruN base/rtl/top/bdm_pixel_engine.sv src/rtl/top/bdm_pixel_engine.sv
--- base/rtl/top/bdm_pixel_engine.sv
+++ src/rtl/top/bdm_pixel_engine.sv
@@ -19,6 +19,7 @@
   input  logic [14:0]  height_m1,
   input  logic         revisit_enable,
   input  logic [7:0]   revisit_budget,
+  input  logic [63:0]  beamlet_enable,
   input  logic         start,
   input  logic         stop,
 
@@ -54,7 +55,7 @@
 
   logic        reduction_valid;
   logic [3:0]  reduction_slot;
-  logic [63:0] reduction_mask;
+  logic [63:0] rescan_mask;
   logic        reduction_request;
 
   logic        queue_push;
@@ -94,9 +95,10 @@
     .flag_valid        (flag_valid),
     .flag_slot         (flag_slot),
     .flag_short        (flag_short),
+    .beamlet_enable    (beamlet_enable),
     .reduction_valid   (reduction_valid),
     .reduction_slot    (reduction_slot),
-    .reduction_mask    (reduction_mask),
+    .rescan_mask       (rescan_mask),
     .reduction_request (reduction_request)
   );
 
@@ -116,7 +118,7 @@
     .stop                (stop),
     .reduction_valid     (reduction_valid),
     .reduction_slot      (reduction_slot),
-    .reduction_mask      (reduction_mask),
+    .reduction_mask      (rescan_mask),
     .reduction_request   (reduction_request),
     .queue_push          (queue_push),
     .queue_push_position (queue_push_position),
diff -ruN base/rtl/top/bdm_reduction.sv src/rtl/top/bdm_reduction.sv
--- base/rtl/top/bdm_reduction.sv
+++ src/rtl/top/bdm_reduction.sv
@@ -12,14 +12,16 @@
   input  logic [15:0] flag_slot,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [63:0] flag_short,
+  input  logic [63:0] beamlet_enable,
 
   output logic        reduction_valid,
   output logic [3:0]  reduction_slot,
-  output logic [63:0] reduction_mask,
+  output logic [63:0] rescan_mask,
   output logic        reduction_request
 );
 
   logic [63:0] mask_next;
+  logic [63:0] reduction_mask;
 
   // Mask of valid tiles
   always_comb begin
@@ -41,6 +43,9 @@
     end
   end
 
-  assign reduction_request = |reduction_mask;
+  // Disabled beamlets leave the rescan decision in the cycle after the
+  // reduction register, so that the nets from the tiles keep their loads.
+  assign rescan_mask       = reduction_mask & beamlet_enable;
+  assign reduction_request = |rescan_mask;
 
 endmodule
diff -ruN base/rtl/top/bdm_register_file.sv src/rtl/top/bdm_register_file.sv
--- base/rtl/top/bdm_register_file.sv
+++ src/rtl/top/bdm_register_file.sv
@@ -32,6 +32,7 @@
   output logic [14:0] height_m1,
   output logic        revisit_enable,
   output logic [7:0]  revisit_budget,
+  output logic [63:0] beamlet_enable,
   output logic        start,
   output logic        stop,
 
@@ -58,6 +59,7 @@
   logic        sel_revisit;
   logic        sel_drops;
   logic        sel_offset;
+  logic [3:0]  sel_enable;
   logic        mapped;
   logic        idle_only;
   logic [30:0] byte_mask;
@@ -125,11 +127,16 @@
   assign sel_drops     = request_addr == 10'h008;
   assign sel_offset    = request_addr[9:6] == 4'b0001;
 
+  // BEAMLET_ENABLE[t] at byte address 0x024 + 4t
+  for (genvar t = 0; t < 4; t++) begin : g_sel_enable
+    assign sel_enable[t] = request_addr == 10'h009 + 10'(t);
+  end
+
   assign mapped = sel_command | sel_status | sel_dwell | sel_settle | sel_origin | sel_size
-                | sel_threshold | sel_revisit | sel_drops | sel_offset;
+                | sel_threshold | sel_revisit | sel_drops | sel_offset | (|sel_enable);
 
   assign idle_only = sel_dwell | sel_settle | sel_origin | sel_size | sel_threshold
-                   | sel_revisit | sel_offset;
+                   | sel_revisit | sel_offset | (|sel_enable);
 
   // ----------------------------------------------------------------------------
   // Byte lane merge
@@ -207,6 +214,27 @@
   end
 
   // ----------------------------------------------------------------------------
+  // Beamlet enables
+  // ----------------------------------------------------------------------------
+
+  // Bits 15:0 of BEAMLET_ENABLE[t] hold beamlets 16t to 16t + 15, and the
+  // register is written only while IDLE is 1, like the configuration above.
+  for (genvar t = 0; t < 4; t++) begin : g_enable
+    logic [15:0] merged_beamlets;
+
+    assign merged_beamlets = (request_wdata[15:0] & byte_mask[15:0])
+                           | (beamlet_enable[16*t +: 16] & ~byte_mask[15:0]);
+
+    always_ff @(posedge clk or negedge reset_n) begin
+      if (!reset_n) begin
+        beamlet_enable[16*t +: 16] <= 16'hffff;
+      end else if (write_ok & sel_enable[t]) begin
+        beamlet_enable[16*t +: 16] <= merged_beamlets;
+      end
+    end
+  end
+
+  // ----------------------------------------------------------------------------
   // Start and stop pulses
   // ----------------------------------------------------------------------------
 
@@ -317,6 +345,11 @@
     if (sel_drops) begin
       read_data = {16'd0, queue_drops};
     end
+    for (int t = 0; t < 4; t++) begin
+      if (sel_enable[t]) begin
+        read_data = {16'd0, beamlet_enable[16*t +: 16]};
+      end
+    end
   end
 
   always_ff @(posedge clk or negedge reset_n) begin
diff -ruN base/rtl/top/bdm_top.sv src/rtl/top/bdm_top.sv
--- base/rtl/top/bdm_top.sv
+++ src/rtl/top/bdm_top.sv
@@ -75,6 +75,7 @@
   logic [14:0] height_m1;
   logic        revisit_enable;
   logic [7:0]  revisit_budget;
+  logic [63:0] beamlet_enable;
   logic        start;
   logic        stop;
   logic        idle;
@@ -186,6 +187,7 @@
     .height_m1      (height_m1),
     .revisit_enable (revisit_enable),
     .revisit_budget (revisit_budget),
+    .beamlet_enable (beamlet_enable),
     .start          (start),
     .stop           (stop),
     .cfg_valid      (cfg_valid),
@@ -238,6 +240,7 @@
     .height_m1      (height_m1),
     .revisit_enable (revisit_enable),
     .revisit_budget (revisit_budget),
+    .beamlet_enable (beamlet_enable),
     .start          (start),
     .stop           (stop),
     .idle           (idle),
