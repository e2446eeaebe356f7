diff -ruN base/model/__init__.py src/model/__init__.py
--- base/model/__init__.py
+++ src/model/__init__.py
@@ -4,9 +4,10 @@
 
 from model.snr import LG_TABLE, is_short, is_short_exact, lg, snr_level
 from model.bdm_model import (
-    BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT, KIND_MERGED, KIND_NEW,
-    KIND_POSITION, KIND_REPLAY, QUEUE_DEPTH, RESCAN_LATENCY, Group, Issue,
-    Record, ScanResult, ScanSettings, compare_output, describe_word,
+    ADDR_ENABLE, ADDR_OFFSET, BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT,
+    ENABLE_ALL, KIND_MERGED, KIND_NEW, KIND_POSITION, KIND_REPLAY, OKAY,
+    QUEUE_DEPTH, RESCAN_LATENCY, SLVERR, TILES, Group, Issue, Record,
+    Registers, ScanResult, ScanSettings, compare_output, describe_word,
     interpolated, issue_cycle, last_read_cycle, position_word, record_for,
     run_scan, sample_at, words_from_beats,
 )
diff -ruN base/model/bdm_model.py src/model/bdm_model.py
--- base/model/bdm_model.py
+++ src/model/bdm_model.py
@@ -35,6 +35,9 @@
 QUEUE_DEPTH      = 256
 DELAY_LINE_DEPTH = 16
 DROPS_MAX        = (1 << 16) - 1
+TILES            = 4
+TILE_BEAMLETS    = BEAMLETS // TILES
+ENABLE_ALL       = (1 << TILE_BEAMLETS) - 1
 
 # Record kinds
 KIND_NEW      = 0
@@ -182,6 +185,11 @@
     revisit_enable: bool = False
     revisit_budget: int = 0
     offsets: tuple = (0,) * BEAMLETS
+    beamlet_enable: tuple = (ENABLE_ALL,) * TILES     # BEAMLET_ENABLE[t]
+
+    def enabled(self):
+        """64-bit mask of the beamlets that take part in the rescan decision."""
+        return sum(code << TILE_BEAMLETS * t for t, code in enumerate(self.beamlet_enable))
 
     def check(self):
         if not DWELL_MIN <= self.dwell <= DWELL_MAX:
@@ -194,6 +202,9 @@
             raise ValueError(f"revisit budget {self.revisit_budget} outside 0..255")
         if len(self.offsets) != BEAMLETS or not all(0 <= o < 256 for o in self.offsets):
             raise ValueError("offsets must be 64 codes of 8 bits")
+        if (len(self.beamlet_enable) != TILES
+                or not all(0 <= code <= ENABLE_ALL for code in self.beamlet_enable)):
+            raise ValueError("beamlet enables must be 4 codes of 16 bits")
         for origin, size in ((self.x0, self.width), (self.y0, self.height)):
             if size < 1 or origin < 0 or origin + size > 1 << COORD_BITS:
                 raise ValueError(f"raster {origin}+{size} outside 15-bit positions")
@@ -228,6 +239,110 @@
 
 
 # ----------------------------------------------------------------------------
+# Registers
+# ----------------------------------------------------------------------------
+
+OKAY   = 0
+SLVERR = 2
+
+ADDR_COMMAND     = 0x000
+ADDR_STATUS      = 0x004
+ADDR_DWELL       = 0x008
+ADDR_SETTLE      = 0x00C
+ADDR_ORIGIN      = 0x010
+ADDR_SIZE        = 0x014
+ADDR_THRESHOLD   = 0x018
+ADDR_REVISIT     = 0x01C
+ADDR_QUEUE_DROPS = 0x020
+ADDR_ENABLE      = 0x024        # BEAMLET_ENABLE[t] at 0x024 + 4t, from release 1.1
+ADDR_OFFSET      = 0x100        # OFFSET[g] at 0x100 + 4g
+
+# Stored fields and reset values of the registers that software writes
+REGISTER_FIELDS = {
+    ADDR_DWELL:     (0x0000007F, DWELL_MIN),
+    ADDR_SETTLE:    (0x0000003F, 0),
+    ADDR_ORIGIN:    (0x7FFF7FFF, 0),
+    ADDR_SIZE:      (0x7FFF7FFF, 0),
+    ADDR_THRESHOLD: (0x00000FFF, 0),
+    ADDR_REVISIT:   (0x0000FF01, 0),
+    **{ADDR_ENABLE + 4 * t: (ENABLE_ALL, ENABLE_ALL) for t in range(TILES)},
+    **{ADDR_OFFSET + 4 * g: (0x000000FF, 0) for g in range(BEAMLETS)},
+}
+
+
+def strobe_mask(strobe):
+    return sum(0xFF << 8 * lane for lane in range(4) if strobe >> lane & 1)
+
+
+class Registers:
+    """Register map as software sees it: responses, stored fields, settings.
+
+    STATUS reads IDLE alone and QUEUE_DROPS reads 0, since both follow the
+    scan; COMMAND only answers.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.values = {address: value for address, (_, value) in REGISTER_FIELDS.items()}
+
+    def write(self, address, data, strobe=0xF, idle=True):
+        address &= ~3
+        if address == ADDR_COMMAND:
+            start = data & 1 and strobe & 1
+            stop = data >> 1 & 1 and strobe & 1
+            if start and not stop and (not idle or self.raster_overflow()):
+                return SLVERR
+            return OKAY
+        if address in (ADDR_STATUS, ADDR_QUEUE_DROPS):
+            return OKAY
+        if address not in REGISTER_FIELDS:
+            return SLVERR
+        if not idle:
+            return SLVERR
+        field, _ = REGISTER_FIELDS[address]
+        lanes = strobe_mask(strobe)
+        value = (self.values[address] & ~lanes | data & lanes) & field
+        if address == ADDR_DWELL and not DWELL_MIN <= value <= DWELL_MAX:
+            return SLVERR
+        if address >= ADDR_OFFSET and not strobe & 1:
+            return OKAY
+        self.values[address] = value
+        return OKAY
+
+    def read(self, address, idle=True):
+        address &= ~3
+        if address in (ADDR_COMMAND, ADDR_QUEUE_DROPS):
+            return OKAY, 0
+        if address == ADDR_STATUS:
+            return OKAY, int(idle)
+        if address not in REGISTER_FIELDS:
+            return SLVERR, 0
+        if address >= ADDR_OFFSET:
+            return OKAY, 0
+        return OKAY, self.values[address]
+
+    def raster_overflow(self):
+        origin, size = self.values[ADDR_ORIGIN], self.values[ADDR_SIZE]
+        return any((origin >> shift & 0x7FFF) + (size >> shift & 0x7FFF) + 1 > 1 << COORD_BITS
+                   for shift in (0, 16))
+
+    def settings(self):
+        """ScanSettings of a START under these register values."""
+        values = self.values
+        return ScanSettings(
+            dwell=values[ADDR_DWELL], settle=values[ADDR_SETTLE],
+            x0=values[ADDR_ORIGIN] & 0x7FFF, y0=values[ADDR_ORIGIN] >> 16,
+            width=(values[ADDR_SIZE] & 0x7FFF) + 1, height=(values[ADDR_SIZE] >> 16) + 1,
+            threshold=values[ADDR_THRESHOLD],
+            revisit_enable=bool(values[ADDR_REVISIT] & 1),
+            revisit_budget=values[ADDR_REVISIT] >> 8,
+            offsets=tuple(values[ADDR_OFFSET + 4 * g] for g in range(BEAMLETS)),
+            beamlet_enable=tuple(values[ADDR_ENABLE + 4 * t] for t in range(TILES)))
+
+
+# ----------------------------------------------------------------------------
 # Frame times
 # ----------------------------------------------------------------------------
 
@@ -296,6 +411,7 @@
         self.line_revisits = 0
         self.next_issue = None
         self.finished = False
+        self.enabled = settings.enabled()
 
     def stopped_by(self, cycle):
         return self.stop_cycle is not None and cycle >= self.stop_cycle
@@ -318,9 +434,13 @@
         # Without smp_valid gaps the decision (R+12) and its handling (R+13)
         # fall between the ticks of frames F+2 and F+3, so they see the state
         # after tick F+2 and act before tick F+3. A request handled in or after
-        # the STOP cycle is dropped uncounted, with no abort.
+        # the STOP cycle is dropped uncounted, with no abort. Disabled beamlets
+        # leave the mask here and keep their short bits in the records.
         pixel = self.pending_flags.pop(frame, None)
-        if pixel is None or pixel.short_mask == 0:
+        if pixel is None:
+            return
+        mask = pixel.short_mask & self.enabled
+        if mask == 0:
             return
         last_read = last_read_cycle(pixel.last_frame)
         if self.stopped_by(last_read + HANDLE_DELAY):
@@ -329,14 +449,14 @@
         settings = self.settings
         if (settings.revisit_enable and not self.line_done
                 and self.line_revisits < settings.revisit_budget):
-            self.preempt(pixel, frame, last_read)
+            self.preempt(pixel, mask, frame, last_read)
         elif self.queue_level < QUEUE_DEPTH:
-            self.queue.append((pixel.x, pixel.y, pixel.short_mask))
+            self.queue.append((pixel.x, pixel.y, mask))
             self.queue_level += 1
         else:
             self.queue_drops = min(self.queue_drops + 1, DROPS_MAX)
 
-    def preempt(self, pixel, frame, last_read):
+    def preempt(self, pixel, mask, frame, last_read):
         # abort the pixel in progress
         victim = self.accumulating
         abort_cycle = last_read + HANDLE_DELAY
@@ -355,7 +475,7 @@
         # Revisit, strobed at R+14 and pushed at the next tick even when STOP
         # has come in between, since its strobe was made.
         revisit = self.new_pixel(DEFL_REVISIT, pixel.x, pixel.y, frame)
-        revisit.mask = pixel.short_mask
+        revisit.mask = mask
         revisit.source = pixel
         self.issues.append(Issue(last_read + RESCAN_LATENCY, DEFL_REVISIT,
                                  pixel.x, pixel.y))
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
diff -ruN base/tb/bdm_ref_pkg.sv src/tb/bdm_ref_pkg.sv
--- base/tb/bdm_ref_pkg.sv
+++ src/tb/bdm_ref_pkg.sv
@@ -102,6 +102,7 @@
     int unsigned seed;
     int          mode;
     bit [63:0]   dark;
+    bit [63:0]   low;
     int          burst_permille;
     int          burst_length;
     int          burst_left;
@@ -133,6 +134,7 @@
       seed           = (first_seed == 0) ? 1 : first_seed;
       mode           = 0;
       dark           = '0;
+      low            = '0;
       burst_permille = 0;
       burst_length   = 1;
       burst_left     = 0;
@@ -144,7 +146,8 @@
 
     // Mode 0 draws every sample uniformly. Mode 1 holds each beamlet near its
     // own level, except noisy beamlets, which jump between the two ends of
-    // the range and so fail any threshold. Mode 2 grades the signal-to-noise
+    // the range and so fail any threshold, and low beamlets, which stay
+    // within 0 to 63 and fail a high one. Mode 2 grades the signal-to-noise
     // ratio over the beamlets: every eighth one is dark with sparse
     // full-scale spikes, and the others spread over a width that halves from
     // one beamlet to the next. Mode 3 repeats a pattern of ladder_period
@@ -174,6 +177,8 @@
           value = (frames % ladder_period == 0) ? ladder_high[g % 16] : ladder_low[g % 16];
         else if (noisy[g])
           value = (next_random(seed) & 1) ? 3900 + random_below(seed, 196) : random_below(seed, 200);
+        else if (low[g])
+          value = random_below(seed, 64);
         else
           value = 600 + 47 * g + random_below(seed, 8);
         samples.push_back(12'(value));
diff -ruN base/tb/bdm_tb.sv src/tb/bdm_tb.sv
--- base/tb/bdm_tb.sv
+++ src/tb/bdm_tb.sv
@@ -96,6 +96,7 @@
   localparam bit [11:0] ADDR_THRESHOLD   = 12'h018;
   localparam bit [11:0] ADDR_REVISIT     = 12'h01C;
   localparam bit [11:0] ADDR_QUEUE_DROPS = 12'h020;
+  localparam bit [11:0] ADDR_ENABLE      = 12'h024;
   localparam bit [11:0] ADDR_OFFSET      = 12'h100;
 
   localparam bit [1:0]  OKAY             = 2'b00;
@@ -121,6 +122,7 @@
   int unsigned gap_seed;
   int unsigned ready_seed;
   int unsigned axi_seed;
+  int unsigned mask_seed;
 
   task automatic fail(input string message);
     error_count++;
@@ -274,6 +276,7 @@
 
   function automatic bit is_idle_only(bit [11:0] address);
     return (address >= ADDR_DWELL && address <= ADDR_REVISIT) ||
+           (address >= ADDR_ENABLE && address < ADDR_ENABLE + 12'd16) ||
            (address >= ADDR_OFFSET && address < ADDR_OFFSET + 12'd256);
   endfunction
 
@@ -285,6 +288,8 @@
       ADDR_SIZE:      return 32'h7FFF_7FFF;
       ADDR_THRESHOLD: return 32'h0000_0FFF;
       ADDR_REVISIT:   return 32'h0000_FF01;
+      ADDR_ENABLE, ADDR_ENABLE + 12'd4, ADDR_ENABLE + 12'd8, ADDR_ENABLE + 12'd12:
+                      return 32'h0000_FFFF;
       default:        return 32'h0000_00FF;
     endcase
   endfunction
@@ -297,6 +302,7 @@
     shadow[ADDR_SIZE]      = 0;
     shadow[ADDR_THRESHOLD] = 0;
     shadow[ADDR_REVISIT]   = 0;
+    for (int t = 0; t < 4; t++) shadow[ADDR_ENABLE + 4*t] = 32'h0000_FFFF;
     for (int g = 0; g < 64; g++) shadow[ADDR_OFFSET + 4*g] = 0;
   endtask
 
@@ -304,6 +310,12 @@
     return int'(shadow[ADDR_OFFSET + 4*beamlet]);
   endfunction
 
+  function automatic bit [63:0] enables_in_shadow();
+    bit [63:0] beamlets;
+    for (int t = 0; t < 4; t++) beamlets[16*t +: 16] = shadow[ADDR_ENABLE + 4*t][15:0];
+    return beamlets;
+  endfunction
+
   // ===========================================================================
   // Scan bookkeeping
   // ===========================================================================
@@ -324,6 +336,7 @@
   int        scan_total;
   bit        scan_enable;
   int        scan_budget;
+  bit [63:0] scan_beamlets;
 
   int        issue_frame    [longint];
   longint    issue_cycle    [longint];
@@ -333,6 +346,7 @@
   bit        merged_done    [int];
   bit        replay_done    [int];
   bit [63:0] short_mask     [int];
+  bit [63:0] rescan_mask    [int];
   longint    flag_cycle     [int];
   longint    line_last_first [int];
   longint    line_last_final [int];
@@ -375,6 +389,11 @@
   int        max_queue_level   = 0;
   bit        seen_replaying    = 1'b0;
 
+  // short beamlets that the enables kept out of the rescan decision
+  bit [63:0] masked_seen       = '0;
+  int        masked_pixels     = 0;
+  int        masked_only       = 0;
+
   function automatic longint issue_key(int kind, int index);
     return (longint'(kind) << 32) | longint'(index);
   endfunction
@@ -398,6 +417,7 @@
     merged_done.delete();
     replay_done.delete();
     short_mask.delete();
+    rescan_mask.delete();
     flag_cycle.delete();
     reference.stored.delete();
     line_last_first.delete();
@@ -428,6 +448,7 @@
     scan_total     = scan_width * scan_height;
     scan_enable    = shadow[ADDR_REVISIT][0];
     scan_budget    = int'(shadow[ADDR_REVISIT][15:8]);
+    scan_beamlets  = enables_in_shadow();
     reference.dwell     = scan_dwell;
     reference.settle    = scan_settle;
     reference.threshold = scan_threshold;
@@ -534,11 +555,12 @@
           if (raster_frame < 0 || !evaluate_pixel(raster_frame)) begin
             fail($sformatf("revisit of %s before its pixel was accumulated", place(index)));
           end else begin
-            mask    = reference.mask;
+            mask    = reference.mask & scan_beamlets;
             latency = int'(cycle - last_read_cycle(raster_frame));
             if (latency > max_latency) max_latency = latency;
             if (mask == 0)
-              fail($sformatf("revisit of %s, which has no short beamlet", place(index)));
+              fail($sformatf("revisit of %s, which has no enabled short beamlet (short 0x%016h, enabled 0x%016h)",
+                             place(index), reference.mask, scan_beamlets));
             if (latency > LOOP_LIMIT)
               fail($sformatf("rescan latency %0d cycles for %s, limit %0d", latency, place(index), LOOP_LIMIT));
             else if (latency != LOOP_CYCLES)
@@ -619,7 +641,13 @@
     mask = reference.mask;
     reference.expect_new(index);
     if (ladder_watch && scan_threshold != 0) note_ladder();
-    short_mask[index] = mask;
+    short_mask[index]  = mask;
+    rescan_mask[index] = mask & scan_beamlets;
+    if ((mask & ~scan_beamlets) != 0) begin
+      masked_seen |= mask & ~scan_beamlets;
+      masked_pixels++;
+      if (rescan_mask[index] == 0) masked_only++;
+    end
     flag_cycle[index] = last_read_cycle(frame) + 11;
     new_done[index]   = 1'b1;
     next_new_index++;
@@ -662,7 +690,7 @@
     group_kind  = 1;
     group_index = index;
     group_frame = frame;
-    group_mask  = short_mask[index];
+    group_mask  = rescan_mask[index];
     group_seen  = '0;
   endtask
 
@@ -679,8 +707,8 @@
     line = index / scan_width;
     if (next_new_index != (line + 1) * scan_width)
       fail($sformatf("replay group of %s while %0d new groups have left", place(index), next_new_index));
-    if (!short_mask.exists(index) || short_mask[index] == 0)
-      fail($sformatf("replay group of %s, which has no short beamlet", place(index)));
+    if (!rescan_mask.exists(index) || rescan_mask[index] == 0)
+      fail($sformatf("replay group of %s, which has no enabled short beamlet", place(index)));
     if (revisit_strobe.exists(index))
       fail($sformatf("replay group of %s, which was revisited", place(index)));
     if (replay_done.exists(index))
@@ -693,7 +721,7 @@
       fail($sformatf("replay group of %s without a replay issue that could complete", place(index)));
       return;
     end
-    mask = short_mask.exists(index) ? short_mask[index] : '0;
+    mask = rescan_mask.exists(index) ? rescan_mask[index] : '0;
     reference.expect_replay();
     replay_done[index] = 1'b1;
     groups_replay++;
@@ -1111,6 +1139,7 @@
   task automatic apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
     bit [31:0] value;
     if (!is_idle_only(address)) return;
+    address[1:0] = 2'b00;
     value = shadow[address];
     for (int b = 0; b < 4; b++)
       if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
@@ -1311,8 +1340,8 @@
       fail($sformatf("scan %0d delivered %0d of %0d new groups", scan_number, next_new_index, scan_total));
 
     drops = 0;
-    foreach (short_mask[index]) begin
-      if (short_mask[index] == 0) continue;
+    foreach (rescan_mask[index]) begin
+      if (rescan_mask[index] == 0) continue;
       request = flag_cycle[index];
       if (scan_stopped && request + 2 >= stop_cycle) continue;
       granted = revisit_strobe.exists(index);
@@ -1367,6 +1396,46 @@
   endtask
 
   // ===========================================================================
+  // Beamlet enables
+  // ===========================================================================
+  task automatic set_enables(bit [63:0] beamlets);
+    for (int t = 0; t < 4; t++)
+      reg_write(ADDR_ENABLE + 12'(4 * t), {16'hFFFF, beamlets[16*t +: 16]}, OKAY);
+  endtask
+
+  // Clears one to four random beamlets of every tile, then applies keep and
+  // clear, so a run keeps the beamlets that its own checks need.
+  function automatic bit [63:0] draw_enables(bit [63:0] keep, bit [63:0] clear);
+    bit [63:0] beamlets;
+    int        cleared;
+    beamlets = '1;
+    for (int t = 0; t < 4; t++) begin
+      cleared = 1 + random_below(mask_seed, 4);
+      for (int i = 0; i < cleared; i++) beamlets[16*t + random_below(mask_seed, 16)] = 1'b0;
+    end
+    return (beamlets | keep) & ~clear;
+  endfunction
+
+  task automatic random_enables(bit [63:0] keep, bit [63:0] clear);
+    bit [63:0] beamlets;
+    beamlets = draw_enables(keep, clear);
+    set_enables(beamlets);
+    $display("[cycle %0d] beamlet enables 0x%016h", cycle, beamlets);
+  endtask
+
+  // Short beamlets of new pixels must have been left out of the decision by
+  // the enables, and where alone is set some pixel must have had no enabled
+  // short beamlet.
+  task automatic require_masked(bit [63:0] beamlets, bit alone, string what);
+    if ((masked_seen & beamlets) != beamlets)
+      fail($sformatf("%s: disabled short beamlets 0x%016h, the run needs 0x%016h", what, masked_seen, beamlets));
+    if (alone && masked_only == 0)
+      fail($sformatf("%s: no pixel was short in disabled beamlets alone", what));
+    $display("[cycle %0d] %0d pixels with disabled short beamlets, %0d of them with no enabled one", cycle,
+             masked_pixels, masked_only);
+  endtask
+
+  // ===========================================================================
   // Resets
   // ===========================================================================
   task automatic core_reset_pulse(int low_cycles);
@@ -1425,19 +1494,25 @@
   endtask
 
   task automatic run_rescan();
-    int settles [3];
-    int start;
+    int        settles [3];
+    int        start;
+    int        edges [2];
     cycle_limit    = 60000;
     reference.mode = 1;
     strict_timing  = 1'b1;
     settles        = '{0, 31, 63};
 
+    // Each D=4 scan disables the last beamlets of two tiles and makes them
+    // short in pixels of their own.
     foreach (settles[s]) begin
       reference.burst_permille = 30;
       reference.burst_length   = 1;
+      edges = '{16 * s + 15, 16 * ((s + 3) % 4) + 15};
       configure(4, settles[s], 4095, 10, 5 + s, 40, 1, 1'b1, 255);
+      random_enables(64'h1 << (2 + s), (64'h1 << edges[0]) | (64'h1 << edges[1]));
       start = frame_start.size();
       force_burst(start + settles[s] + 6, 1, 2 + s);
+      for (int j = 0; j < 6; j++) force_burst(start + 2 * settles[s] + 40 + 20 * j, 1, edges[j % 2]);
       run_scan(8000);
       require_revisits(1, "rescan at D=4");
     end
@@ -1445,33 +1520,79 @@
     reference.burst_permille = 0;
     foreach (settles[s]) begin
       configure(64, settles[s], 4095, 300, 9, 4, 1, 1'b1, 255);
+      random_enables(64'h1 << 3, '0);
       start = frame_start.size();
       force_burst(start + settles[s] + 10, 40, 3);
       force_burst(start + settles[s] + 200, 40, 5);
       run_scan(12000);
       require_revisits(1, "rescan at D=64");
     end
+    require_masked((64'h1 << 15) | (64'h1 << 31) | (64'h1 << 47) | (64'h1 << 63), 1'b1, "rescan");
   endtask
 
   task automatic run_dark64();
-    int short_missing;
-    cycle_limit    = 30000;
+    int        short_missing;
+    int        rescanned;
+    bit [63:0] low;
+    string     state;
+    cycle_limit    = 45000;
     reference.mode = 1;
     strict_timing  = 1'b1;
-    reference.dark = 64'h1 << 21;
+
+    // Beamlet 47 is dark as well but disabled, so it stays out of every
+    // merged and replay group.
+    reference.dark = (64'h1 << 21) | (64'h1 << 47);
     configure(64, 2, 4095, 12, 30, 4, 2, 1'b1, 255);
+    random_enables(64'h1 << 21, 64'h1 << 47);
     run_scan(25000);
 
     short_missing = 0;
     for (int index = 0; index < scan_total; index++) begin
-      if (!short_mask.exists(index) || !short_mask[index][21]) short_missing++;
+      if (!short_mask.exists(index) || !short_mask[index][21] || !short_mask[index][47]) short_missing++;
       if (issue_total.exists(issue_key(1, index)) && issue_total[issue_key(1, index)] > 1)
         fail($sformatf("%s revisited %0d times", place(index), issue_total[issue_key(1, index)]));
     end
-    if (short_missing != 0) fail($sformatf("%0d pixels without the dark beamlet short", short_missing));
+    if (short_missing != 0) fail($sformatf("%0d pixels without both dark beamlets short", short_missing));
     require_revisits(2, "dark beamlet");
     if (replay_done.num() == 0) fail("no replay at the line ends");
     if (max_queue_level == 0) fail("the queue was never seen holding a request");
+    require_masked(64'h1 << 47, 1'b0, "dark beamlet");
+
+    // Two low-signal beamlets are short in every pixel, first enabled and
+    // then disabled, with every other beamlet at its reset enable.
+    reference.dark = '0;
+    low            = (64'h1 << 30) | (64'h1 << 49);
+    reference.low  = low;
+    for (int pass = 0; pass < 2; pass++) begin
+      configure(4, 2, 4095, 70, 12 + pass, 10, 2, 1'b1, 255);
+      set_enables(pass == 0 ? '1 : ~low);
+      max_queue_level = 0;
+      run_scan(12000);
+
+      short_missing = 0;
+      rescanned     = 0;
+      for (int index = 0; index < scan_total; index++) begin
+        if (!short_mask.exists(index) || (short_mask[index] & low) != low) short_missing++;
+        if (revisit_strobe.exists(index) || replay_done.exists(index)) rescanned++;
+      end
+      if (short_missing != 0)
+        fail($sformatf("pass %0d: %0d new groups without both low beamlets short", pass, short_missing));
+      state = (pass == 0) ? "enabled" : "disabled";
+      $display("[cycle %0d] low beamlets %s: %0d of %0d positions rescanned, %0d revisits, %0d replays, queue level up to %0d",
+               cycle, state, rescanned, scan_total, scan_revisits,
+               replay_done.num(), max_queue_level);
+      if (pass == 0) begin
+        if (rescanned != scan_total) fail($sformatf("%0d of %0d positions rescanned with the low beamlets enabled", rescanned, scan_total));
+        require_revisits(4, "low beamlets enabled");
+        if (replay_done.num() == 0) fail("no replay with the low beamlets enabled");
+      end else begin
+        if (rescanned != 0 || scan_revisits != 0)
+          fail($sformatf("%0d positions rescanned with the low beamlets disabled", rescanned));
+        if (max_queue_level != 0)
+          fail($sformatf("queue level %0d with the low beamlets disabled", max_queue_level));
+      end
+    end
+    reference.low = '0;
   endtask
 
   task automatic run_preempt();
@@ -1485,11 +1606,13 @@
       reference.burst_permille = 8;
       reference.burst_length   = 1;
       configure(4, settles[s], 4095, 50, 60, 40, 1, 1'b1, 255);
+      random_enables((64'h1 << 1) | (64'h1 << 4), 64'h1 << 63);
       start = frame_start.size();
       force_burst(start + settles[s] + 6, 1, 1);
       // Frames between an abort and the revisit's settle are read by no
       // pixel, so the second burst waits out the settle latency twice.
       force_burst(start + 2 * settles[s] + 30, 1, 4);
+      for (int j = 0; j < 3; j++) force_burst(start + 2 * settles[s] + 60 + 24 * j, 1, 63);
       run_scan(8000);
       require_revisits(2, "pre-emption");
       foreach (revisit_strobe[index]) begin
@@ -1498,6 +1621,7 @@
           fail($sformatf("%s was not issued again after the revisit of %s", place(index + 1), place(index)));
       end
     end
+    require_masked(64'h1 << 63, 1'b1, "pre-emption");
   endtask
 
   task automatic run_window();
@@ -1508,6 +1632,7 @@
     reference.burst_length   = 1;
     ready_percent            = 55;
     configure(4, 40, 4095, 7, 3, 40, 2, 1'b1, 255);
+    random_enables('0, '0);
     start_scan();
     ready_low_from  = cycle + 900;
     ready_low_until = cycle + 1300;
@@ -1530,6 +1655,7 @@
     set_offset(5, first_offset);
     set_offset(40, second_offset);
     configure(4, 3, 4095, 5, 5, 16, 3, 1'b1, 255);
+    random_enables('0, '0);
     start_scan();
     repeat (500) @(negedge clk);
 
@@ -1584,6 +1710,7 @@
     reg_check(ADDR_STATUS, 32'h1);
     reg_check(ADDR_DWELL, 4);
     reg_check(ADDR_QUEUE_DROPS, 0);
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_FFFF);
   endtask
 
   task automatic run_resets();
@@ -1602,6 +1729,7 @@
     set_offset(5, 8'hA3);
     set_offset(40, 8'h1D);
     configure(4, 6, 4095, 100, 50, 20, 3, 1'b1, 3);
+    random_enables('0, '0);
     start_scan();
     repeat (700) @(negedge clk);
     fork
@@ -1613,6 +1741,7 @@
     join
     reg_check(ADDR_DWELL, 4);
     reg_check(ADDR_SETTLE, 6);
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), shadow[ADDR_ENABLE + 4*t]);
     reg_write(ADDR_THRESHOLD, 12, SLVERR);
 
     repeat (500) @(negedge clk);
@@ -1862,17 +1991,40 @@
     reg_check(ADDR_QUEUE_DROPS, 0);
     reg_check(ADDR_COMMAND, 0);
     reg_check(ADDR_OFFSET + 12'd28, 0);
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_FFFF);
 
     // unmapped addresses
-    reg_read(12'h024, data, SLVERR);
-    if (data != 0) fail("unmapped read 0x024 returned data");
+    reg_read(12'h034, data, SLVERR);
+    if (data != 0) fail("unmapped read 0x034 returned data");
+    reg_read(12'h03B, data, SLVERR);
     reg_read(12'h0FC, data, SLVERR);
     reg_read(12'h200, data, SLVERR);
     reg_read(12'hFFC, data, SLVERR);
     if (data != 0) fail("unmapped read 0xFFC returned data");
-    reg_write(12'h024, 32'h1, SLVERR);
+    reg_write(12'h034, 32'h1, SLVERR);
     reg_write(12'hA00, 32'h1, SLVERR);
 
+    // beamlet enables, a pattern of its own in each tile
+    for (int t = 0; t < 4; t++)
+      reg_write(ADDR_ENABLE + 12'(4 * t), {16'hFFFF, 16'h5A0F ^ 16'(t * 16'h1111)}, OKAY);
+    for (int t = 0; t < 4; t++)
+      reg_check(ADDR_ENABLE + 12'(4 * t), {16'h0, 16'h5A0F ^ 16'(t * 16'h1111)});
+    reg_write_strobe(ADDR_ENABLE + 12'd4, 32'hFFFF_C3C3, 4'b0001, OKAY);
+    reg_check(ADDR_ENABLE + 12'd4, 32'h0000_4BC3);
+    reg_write_strobe(ADDR_ENABLE + 12'd8, 32'hFFFF_C3C3, 4'b0010, OKAY);
+    reg_check(ADDR_ENABLE + 12'd8, 32'h0000_C32D);
+    reg_write_strobe(ADDR_ENABLE + 12'd12, 32'hFFFF_0000, 4'b1100, OKAY);
+    reg_check(ADDR_ENABLE + 12'd12, 32'h0000_693C);
+    reg_check(ADDR_ENABLE + 12'd2, 32'h0000_5A0F);
+    reg_check(ADDR_QUEUE_DROPS, 0);
+    for (int t = 0; t < 4; t++) begin
+      reg_write(ADDR_ENABLE + 12'(4 * t), 32'h0000_0000, OKAY);
+      reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_0000);
+      reg_write(ADDR_ENABLE + 12'(4 * t), 32'h0000_8000, OKAY);
+    end
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_8000);
+    set_enables('1);
+
     // ranges and fields
     reg_write(ADDR_DWELL, 3, SLVERR);
     reg_write(ADDR_DWELL, 65, SLVERR);
@@ -1931,6 +2083,9 @@
     repeat (100) @(negedge clk);
     reg_write(ADDR_COMMAND, 32'h1, SLVERR);
     reg_write(ADDR_DWELL, 8, SLVERR);
+    for (int t = 0; t < 4; t++) reg_write(ADDR_ENABLE + 12'(4 * t), 32'h0000_0000, SLVERR);
+    reg_write_strobe(ADDR_ENABLE + 12'd12, 32'h0000_7FFF, 4'b0011, SLVERR);
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_FFFF);
     stop_scan();
     reg_write(ADDR_OFFSET + 12'd36, 32'h2A, SLVERR);
     attempts = 0;
@@ -1960,6 +2115,7 @@
     last_read = frame_start[issue] + 8 * (scan_settle + scan_dwell - 1) + 7 + 4;
     while (cycle < last_read - 3) @(negedge clk);
     reg_write(ADDR_DWELL, 8, SLVERR);
+    reg_write(ADDR_ENABLE + 12'd8, 32'h0000_0000, SLVERR);
     read_status(status);
     if (status[0]) fail("STATUS IDLE while the last pixel was being tested");
     attempts = 0;
@@ -1975,6 +2131,7 @@
     wait_idle(cycle + 2000);
     finish_scan(1'b1);
     reg_check(ADDR_DWELL, 8);
+    for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_FFFF);
   endtask
 
   task automatic run_replay();
@@ -1982,6 +2139,7 @@
     reference.mode = 1;
     reference.dark = (64'h1 << 10) | (64'h1 << 44);
     configure(4, 5, 4095, 1000, 2000, 300, 1, 1'b0, 0);
+    random_enables(64'h1 << 10, 64'h1 << 44);
     start_scan();
     ready_low_from  = cycle + 3000;
     ready_low_until = cycle + 3500;
@@ -1994,12 +2152,14 @@
     reg_write(ADDR_QUEUE_DROPS, 32'h0, OKAY);
     reg_check(ADDR_QUEUE_DROPS, 0);
 
-    reference.dark           = 64'h1 << 3;
+    reference.dark           = (64'h1 << 3) | (64'h1 << 15);
     reference.burst_permille = 0;
     ready_percent            = 70;
     configure(4, 9, 4095, 3, 4, 12, 2, 1'b1, 2);
+    random_enables(64'h1 << 3, 64'h1 << 15);
     run_scan(12000);
     require_revisits(4, "revisit budget");
+    require_masked((64'h1 << 15) | (64'h1 << 44), 1'b0, "replay");
   endtask
 
   task automatic run_gaps();
@@ -2012,9 +2172,11 @@
     gap_between_percent      = 40;
     gap_between_max          = 6;
     configure(4, 3, 4095, 17, 9, 24, 2, 1'b1, 255);
+    random_enables('0, '0);
     run_scan(15000);
     require_revisits(1, "gaps at D=4");
     configure(8, 20, 4095, 2, 2, 12, 1, 1'b1, 255);
+    random_enables('0, '0);
     run_scan(15000);
   endtask
 
@@ -2035,9 +2197,14 @@
     gap_seed   = 32'h0BAD_5EED ^ (run_seed * 32'h85EB_CA6B);
     ready_seed = 32'h5A5A_1357 ^ (run_seed * 32'hC2B2_AE35);
     axi_seed   = 32'h7F4A_7C15 ^ (run_seed * 32'h27D4_EB2F);
+    mask_seed  = 32'h3C6E_F372 ^ (run_seed * 32'h1656_67B1);
     if (gap_seed == 0)    gap_seed    = 1;
     if (ready_seed == 0)  ready_seed  = 1;
     if (axi_seed == 0)    axi_seed    = 1;
+    if (mask_seed == 0)   mask_seed   = 1;
+    // every run draws its own enables
+    foreach (test_name[i]) mask_seed = mask_seed * 31 + test_name[i];
+    if (mask_seed == 0) mask_seed = 1;
     reset_shadow();
     $display("test %s seed %0d", test_name, run_seed);
 
diff -ruN base/tests/test_model.py src/tests/test_model.py
--- base/tests/test_model.py
+++ src/tests/test_model.py
@@ -9,8 +9,9 @@
 import pytest
 
 from model import (
-    BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT, KIND_MERGED, KIND_NEW,
-    KIND_REPLAY, LG_TABLE, QUEUE_DEPTH, ScanSettings, compare_output,
+    ADDR_ENABLE, ADDR_OFFSET, BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT,
+    ENABLE_ALL, KIND_MERGED, KIND_NEW, KIND_REPLAY, LG_TABLE, OKAY,
+    QUEUE_DEPTH, SLVERR, TILES, Registers, ScanSettings, compare_output,
     interpolated, is_short, is_short_exact, lg, position_word, record_for,
     run_scan, snr_level, words_from_beats,
 )
@@ -615,6 +616,154 @@
 
 
 # ----------------------------------------------------------------------------
+# Beamlet enables
+# ----------------------------------------------------------------------------
+
+
+def enable_codes(*disabled):
+    """BEAMLET_ENABLE[0..3] with the given global beamlets cleared."""
+    codes = [ENABLE_ALL] * TILES
+    for g in disabled:
+        codes[g // 16] &= ~(1 << g % 16)
+    return tuple(codes)
+
+
+def short_bits(group, beamlet):
+    return [w >> 23 & 1 for w in group.words if w >> 30 != 3 and w >> 24 & 0x3F == beamlet]
+
+
+def test_enable_registers_reset_and_read_back():
+    registers = Registers()
+    for t in range(TILES):
+        for byte in range(4):
+            assert registers.read(ADDR_ENABLE + 4 * t + byte) == (OKAY, 0xFFFF)
+    for t in range(TILES):
+        assert registers.write(ADDR_ENABLE + 4 * t, 0xFFFF0000 | 0x5A0F ^ 0x1111 * t) == OKAY
+    assert [registers.read(ADDR_ENABLE + 4 * t)[1] for t in range(TILES)] == [
+        0x5A0F, 0x4B1E, 0x782D, 0x693C]
+    assert registers.settings().beamlet_enable == (0x5A0F, 0x4B1E, 0x782D, 0x693C)
+    assert registers.settings().enabled() == 0x693C_782D_4B1E_5A0F
+
+
+def test_enable_registers_byte_strobes():
+    registers = Registers()
+    registers.write(ADDR_ENABLE + 4, 0x1234)
+    assert registers.write(ADDR_ENABLE + 4, 0xFFFFC3C3, strobe=0b0001) == OKAY
+    assert registers.read(ADDR_ENABLE + 4)[1] == 0x12C3
+    assert registers.write(ADDR_ENABLE + 4, 0xFFFF5A5A, strobe=0b0010) == OKAY
+    assert registers.read(ADDR_ENABLE + 4)[1] == 0x5AC3
+    assert registers.write(ADDR_ENABLE + 4, 0xFFFF0000, strobe=0b1100) == OKAY
+    assert registers.read(ADDR_ENABLE + 4)[1] == 0x5AC3
+
+
+def test_enable_registers_are_idle_only():
+    registers = Registers()
+    for t in range(TILES):
+        assert registers.write(ADDR_ENABLE + 4 * t, 0, idle=False) == SLVERR
+        assert registers.write(ADDR_ENABLE + 4 * t, 0, strobe=0b0011, idle=False) == SLVERR
+    assert all(registers.read(ADDR_ENABLE + 4 * t)[1] == 0xFFFF for t in range(TILES))
+
+
+def test_unmapped_range_after_the_enable_registers():
+    registers = Registers()
+    for address in range(0x034, 0x100, 4):
+        assert registers.read(address) == (SLVERR, 0)
+        assert registers.write(address, 0xFFFFFFFF) == SLVERR
+    for address in range(0x200, 0x1000, 0x100):
+        assert registers.read(address) == (SLVERR, 0)
+    assert registers.read(ADDR_OFFSET + 4 * 63) == (OKAY, 0)
+    assert registers.values == Registers().values
+
+
+def test_enable_codes_are_checked():
+    with pytest.raises(ValueError):
+        run_scan(scene(10), ScanSettings(beamlet_enable=(ENABLE_ALL,) * 3))
+    with pytest.raises(ValueError):
+        run_scan(scene(10), ScanSettings(beamlet_enable=(0x10000, 0, 0, 0)))
+
+
+@pytest.mark.parametrize("disabled", [False, True])
+def test_low_beamlets_enabled_then_disabled(disabled):
+    low = (15, 63)
+    width, height = 6, 2
+    settings = ScanSettings(dwell=4, settle=2, width=width, height=height,
+                            threshold=DARK_THRESHOLD, revisit_enable=True,
+                            revisit_budget=255,
+                            beamlet_enable=enable_codes(*low) if disabled else enable_codes())
+    result = run_scan(scene(600, dark_beamlets=low), settings)
+
+    rescans = [(i.kind, i.x, i.y) for i in result.issues if i.kind != DEFL_RASTER]
+    new_groups = [g for g in result.groups if g.kind == KIND_NEW]
+    assert len(new_groups) == width * height
+    for group in new_groups:
+        assert short_bits(group, 15) == [1] and short_bits(group, 63) == [1]
+    if disabled:
+        assert rescans == []
+        assert [g.kind for g in result.groups] == [KIND_NEW] * width * height
+    else:
+        positions = sorted((x, y) for _, x, y in rescans)
+        assert positions == [(x, y) for x in range(width) for y in range(height)]
+        assert any(kind == DEFL_REVISIT for kind, _, _ in rescans)
+        assert any(kind == DEFL_REPLAY for kind, _, _ in rescans)
+    assert result.queue_drops == 0 and result.queue_level == 0
+
+
+def test_disabled_beamlet_leaves_merged_and_replay_groups():
+    settings = ScanSettings(dwell=4, settle=0, width=5, threshold=DARK_THRESHOLD,
+                            revisit_enable=True, revisit_budget=255,
+                            beamlet_enable=enable_codes(47))
+    result = run_scan(scene(200, dark_beamlets=[31, 47]), settings)
+
+    rescanned = [g for g in result.groups if g.kind != KIND_NEW]
+    assert {g.kind for g in rescanned} == {KIND_MERGED, KIND_REPLAY}
+    for group in rescanned:
+        records = [w for w in group.words if w >> 30 != 3]
+        assert [w >> 24 & 0x3F for w in records] == [31]
+    for group in result.groups:
+        if group.kind == KIND_NEW:
+            assert short_bits(group, 47) == [1]
+
+
+def test_short_only_in_a_disabled_beamlet_is_not_queued():
+    width = 264
+    settings = ScanSettings(dwell=4, settle=0, width=width, threshold=DARK_THRESHOLD,
+                            beamlet_enable=enable_codes(40))
+    odd_frames = [frame for frame in range(4 * width) if frame // 4 % 2]
+    samples = scene(2300, dark_beamlets=[40])
+    samples[41] = scene(2300, dark_beamlets=[41], dark_frames=odd_frames)[41]
+    result = run_scan(samples, settings)
+
+    # Every pixel is short in 40, which alone would overflow the queue as in
+    # the full-queue test; only the odd pixels, short in 41, are queued.
+    new_groups = [g for g in result.groups if g.kind == KIND_NEW]
+    assert all(short_bits(g, 40) == [1] for g in new_groups)
+    assert [g.x for g in new_groups if short_bits(g, 41) == [1]] == list(range(1, width, 2))
+    assert [i.x for i in result.issues if i.kind == DEFL_REPLAY] == list(range(1, width, 2))
+    assert result.queue_drops == 0 and result.queue_level == 0
+
+
+@pytest.mark.parametrize("edge", [15, 31, 47, 63])
+def test_preemption_keeps_its_latency_with_beamlets_disabled(edge):
+    dwell, settle, start = 4, 0, 1
+    short_first = start + 2 * dwell + settle
+    samples = scene(200, dark_beamlets=[45, edge],
+                    dark_frames=range(short_first, short_first + dwell))
+    settings = ScanSettings(dwell=dwell, settle=settle, x0=10, y0=4, width=8,
+                            threshold=DARK_THRESHOLD, revisit_enable=True,
+                            revisit_budget=8, beamlet_enable=enable_codes(edge))
+    result = run_scan(samples, settings, start_frame=start)
+    read = last_read(short_first, dwell)
+    assert [i.cycle - read for i in result.issues if i.kind == DEFL_REVISIT] == [14]
+    merged = [g for g in result.groups if g.kind == KIND_MERGED]
+    assert len(merged) == 1 and [w >> 24 & 0x3F for w in merged[0].words] == [45]
+
+    alone = dataclasses.replace(settings, beamlet_enable=enable_codes(edge, 45))
+    result = run_scan(samples, alone, start_frame=start)
+    assert all(i.kind == DEFL_RASTER for i in result.issues)
+    assert len(result.groups) == 8
+
+
+# ----------------------------------------------------------------------------
 # Output comparison
 # ----------------------------------------------------------------------------
 
