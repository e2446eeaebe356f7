diff -ruN base/model/__init__.py src/model/__init__.py
--- base/model/__init__.py
+++ src/model/__init__.py
@@ -4,7 +4,9 @@
 
 from model.snr import LG_TABLE, is_short, is_short_exact, lg, snr_level
 from model.bdm_model import (
-    ADDR_ENABLE, ADDR_OFFSET, BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT,
+    ADDR_COMMAND, ADDR_ENABLE, ADDR_OFFSET, ADDR_ORIGIN, ADDR_QUEUE_DROPS,
+    ADDR_SIZE, ADDR_THRESHOLD, BEAMLETS, DEFL_RASTER, DEFL_REPLAY,
+    DEFL_REVISIT,
     ENABLE_ALL, KIND_MERGED, KIND_NEW, KIND_POSITION, KIND_REPLAY, OKAY,
     QUEUE_DEPTH, RESCAN_LATENCY, SLVERR, TILES, Group, Issue, Record,
     Registers, ScanResult, ScanSettings, compare_output, describe_word,
diff -ruN base/model/bdm_model.py src/model/bdm_model.py
--- base/model/bdm_model.py
+++ src/model/bdm_model.py
@@ -277,8 +277,8 @@
 class Registers:
     """Register map as software sees it: responses, stored fields, settings.
 
-    STATUS reads IDLE alone and QUEUE_DROPS reads 0, since both follow the
-    scan; COMMAND only answers.
+    STATUS reads IDLE alone, since it follows the scan. QUEUE_DROPS counts
+    the drops reported by drop(), and COMMAND only answers.
     """
 
     def __init__(self):
@@ -286,16 +286,38 @@
 
     def reset(self):
         self.values = {address: value for address, (_, value) in REGISTER_FIELDS.items()}
+        self.queue_drops = 0
 
-    def write(self, address, data, strobe=0xF, idle=True):
-        address &= ~3
+    def write(self, address, data, strobe=0xF, idle=True, drop=False):
+        """Response of a write; drop is a request dropped in the same cycle."""
+        if drop and idle:
+            raise ValueError("the queue is empty while IDLE is 1, so nothing is dropped")
+        response = self._write(address & ~3, data, strobe, idle)
+
+        # A drop in the cycle of a clear is counted after the clear.
+        if drop:
+            self.drop()
+        return response
+
+    def drop(self, count=1):
+        self.queue_drops = min(self.queue_drops + count, DROPS_MAX)
+
+    def _write(self, address, data, strobe, idle):
         if address == ADDR_COMMAND:
             start = data & 1 and strobe & 1
             stop = data >> 1 & 1 and strobe & 1
-            if start and not stop and (not idle or self.raster_overflow()):
-                return SLVERR
+            if start and not stop:
+                if not idle or self.raster_overflow():
+                    return SLVERR
+
+                # From release 1.2 an accepted START clears both lanes. The
+                # queue is empty at START, so no drop of the new scan is lost.
+                self.queue_drops = 0
+            return OKAY
+        if address == ADDR_QUEUE_DROPS:
+            self.queue_drops &= ~strobe_mask(strobe & 0b0011)
             return OKAY
-        if address in (ADDR_STATUS, ADDR_QUEUE_DROPS):
+        if address == ADDR_STATUS:
             return OKAY
         if address not in REGISTER_FIELDS:
             return SLVERR
@@ -313,8 +335,10 @@
 
     def read(self, address, idle=True):
         address &= ~3
-        if address in (ADDR_COMMAND, ADDR_QUEUE_DROPS):
+        if address == ADDR_COMMAND:
             return OKAY, 0
+        if address == ADDR_QUEUE_DROPS:
+            return OKAY, self.queue_drops
         if address == ADDR_STATUS:
             return OKAY, int(idle)
         if address not in REGISTER_FIELDS:
diff -ruN base/rtl/top/bdm_register_file.sv src/rtl/top/bdm_register_file.sv
--- base/rtl/top/bdm_register_file.sv
+++ src/rtl/top/bdm_register_file.sv
@@ -258,8 +258,11 @@
   // cycle of a clear is counted after the clear.
   assign drops_plus_one = queue_drops + 16'd1;
   assign drops_count    = queue_drop & ~&queue_drops;
-  assign clear_low      = write_ok & sel_drops & request_wstrb[0];
-  assign clear_high     = write_ok & sel_drops & request_wstrb[1];
+
+  // The start pulse clears both lanes one cycle after the accepted START,
+  // long before the empty queue can drop a request of the new scan.
+  assign clear_low      = (write_ok & sel_drops & request_wstrb[0]) | start;
+  assign clear_high     = (write_ok & sel_drops & request_wstrb[1]) | start;
 
   always_comb begin
     drops_next = drops_count ? drops_plus_one : queue_drops;
diff -ruN base/tb/bdm_ref_pkg.sv src/tb/bdm_ref_pkg.sv
--- base/tb/bdm_ref_pkg.sv
+++ src/tb/bdm_ref_pkg.sv
@@ -242,4 +242,32 @@
 
   endclass
 
+  // ===========================================================================
+  // Queue drop counter
+  // ===========================================================================
+  // QUEUE_DROPS as software sees it. An accepted START clears both lanes,
+  // and a write clears the lanes of WSTRB[1:0] whatever its data.
+  class bdm_drop_counter;
+
+    bit [15:0] value;
+
+    function new();
+      value = '0;
+    endfunction
+
+    function void start();
+      value = '0;
+    endfunction
+
+    function void clear(bit [3:0] strobe);
+      if (strobe[0]) value[7:0]  = '0;
+      if (strobe[1]) value[15:8] = '0;
+    endfunction
+
+    function void add(int drops);
+      value = (int'(value) + drops > 65535) ? 16'hFFFF : 16'(int'(value) + drops);
+    endfunction
+
+  endclass
+
 endpackage
diff -ruN base/tb/bdm_tb.sv src/tb/bdm_tb.sv
--- base/tb/bdm_tb.sv
+++ src/tb/bdm_tb.sv
@@ -271,8 +271,9 @@
   // ===========================================================================
   // Register shadow
   // ===========================================================================
-  bit [31:0] shadow [int];
-  int        offset_frame_mark = -100;
+  bit [31:0]       shadow [int];
+  int              offset_frame_mark = -100;
+  bdm_drop_counter drop_counter;
 
   function automatic bit is_idle_only(bit [11:0] address);
     return (address >= ADDR_DWELL && address <= ADDR_REVISIT) ||
@@ -295,6 +296,7 @@
   endfunction
 
   task automatic reset_shadow();
+    drop_counter = new();
     shadow.delete();
     shadow[ADDR_DWELL]     = 4;
     shadow[ADDR_SETTLE]    = 0;
@@ -1138,6 +1140,8 @@
 
   task automatic apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
     bit [31:0] value;
+    if (address[11:2] == ADDR_QUEUE_DROPS[11:2]) drop_counter.clear(strobe);
+    if (address[11:2] == ADDR_COMMAND[11:2] && strobe[0] && data[1:0] == 2'b01) drop_counter.start();
     if (!is_idle_only(address)) return;
     address[1:0] = 2'b00;
     value = shadow[address];
@@ -1262,6 +1266,14 @@
     check_status(status);
   endtask
 
+  task automatic expect_drops(string when);
+    bit [31:0] data;
+    reg_read(ADDR_QUEUE_DROPS, data, OKAY);
+    if (data != drop_counter.value)
+      fail($sformatf("QUEUE_DROPS reads 0x%04h %s, expected 0x%04h", data, when, drop_counter.value));
+    $display("[cycle %0d] QUEUE_DROPS 0x%04h %s", cycle, data, when);
+  endtask
+
   task automatic set_offset(int beamlet, int offset);
     reg_write(ADDR_OFFSET + 12'(4 * beamlet), offset, OKAY);
   endtask
@@ -1281,17 +1293,23 @@
   // ===========================================================================
   task automatic start_scan();
     bit [31:0] status;
+    bit [15:0] held;
     // The held sample x[f-k-1] comes from the previous frame's read, so two
     // frames must pass with new offsets before a pixel starts.
     while (frame_start.size() < offset_frame_mark + 4) @(negedge clk);
     clear_scan_state();
     snapshot_scan();
-    reg_write(ADDR_QUEUE_DROPS, 0, OKAY);
+
+    // The START alone clears QUEUE_DROPS. The write without strobes clears
+    // nothing, and it keeps the access sequence and timing of every run.
+    held = drop_counter.value;
+    reg_write_strobe(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 4'b0000, OKAY);
     scan_number++;
     scan_active  = 1'b1;
     scan_stopped = 1'b0;
     idle_claimed = 1'b0;
     reg_write(ADDR_COMMAND, 32'h1, OKAY);
+    if (held != 0) expect_drops($sformatf("at the first read after START, 0x%04h before it", held));
     reg_read(ADDR_STATUS, status, OKAY);
     if (status[1:0] != 2'b10)
       fail($sformatf("STATUS 0x%08h right after START, expected SCANNING without IDLE", status));
@@ -1368,12 +1386,19 @@
       if (!merged_done.exists(index))
         fail($sformatf("revisit of %s without a merged group", place(index)));
 
+    // Queue entries discarded at STOP are not counted, so a stopped scan
+    // with requests left has no predicted count.
     drops_total += drops;
+    if (!scan_stopped)
+      drop_counter.add(drops);
+    else if (drops > 0)
+      fail($sformatf("scan %0d stopped with %0d requests left, the bench cannot predict QUEUE_DROPS",
+                     scan_number, drops));
     if (check_drops && !scan_stopped) begin
       reg_read(ADDR_QUEUE_DROPS, data, OKAY);
-      if (data != (drops > 65535 ? 65535 : drops))
-        fail($sformatf("QUEUE_DROPS reads %0d, %0d short pixels were neither revisited nor replayed",
-                       data, drops));
+      if (data != drop_counter.value)
+        fail($sformatf("QUEUE_DROPS reads %0d, expected %0d from %0d short pixels of scan %0d neither revisited nor replayed",
+                       data, drop_counter.value, drops, scan_number));
     end
     $display("[cycle %0d] scan %0d done: %0d new groups, %0d revisits, %0d replays left, %0d drops",
              cycle, scan_number, next_new_index, scan_revisits, replay_done.num(), drops);
@@ -2134,11 +2159,20 @@
     for (int t = 0; t < 4; t++) reg_check(ADDR_ENABLE + 12'(4 * t), 32'h0000_FFFF);
   endtask
 
+  // QUEUE_DROPS must hold a count in both byte lanes
+  task automatic require_both_lanes(string what);
+    if (drop_counter.value[15:8] == 0 || drop_counter.value[7:0] == 0)
+      fail($sformatf("%s: QUEUE_DROPS 0x%04h leaves a byte lane at 0", what, drop_counter.value));
+  endtask
+
   task automatic run_replay();
-    cycle_limit    = 60000;
+    bit [31:0] earlier;
+    bit [31:0] later;
+    int        polls;
+    cycle_limit    = 80000;
     reference.mode = 1;
     reference.dark = (64'h1 << 10) | (64'h1 << 44);
-    configure(4, 5, 4095, 1000, 2000, 300, 1, 1'b0, 0);
+    configure(4, 5, 4095, 1000, 2000, 560, 1, 1'b0, 0);
     random_enables(64'h1 << 10, 64'h1 << 44);
     start_scan();
     ready_low_from  = cycle + 3000;
@@ -2149,8 +2183,44 @@
     if (max_queue_level != 256) fail($sformatf("largest queue level seen %0d, not 256", max_queue_level));
     if (groups_replay < 200) fail($sformatf("only %0d replay groups", groups_replay));
     if (!seen_replaying) fail("STATUS never showed REPLAYING during the line end");
-    reg_write(ADDR_QUEUE_DROPS, 32'h0, OKAY);
-    reg_check(ADDR_QUEUE_DROPS, 0);
+    require_both_lanes("first full queue");
+
+    // count kept by commands that start nothing
+    reg_write(ADDR_ORIGIN, {1'b0, 15'd2000, 1'b0, 15'd32300}, OKAY);
+    reg_write(ADDR_COMMAND, 32'h1, SLVERR);
+    expect_drops("after a START refused for the raster");
+    reg_write(ADDR_COMMAND, 32'h3, OKAY);
+    expect_drops("after START with STOP");
+    reg_write_strobe(ADDR_COMMAND, 32'h1, 4'b1110, OKAY);
+    reg_write_strobe(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 4'b1100, OKAY);
+    expect_drops("after writes without WSTRB[0]");
+    reg_check(ADDR_STATUS, 32'h1);
+
+    // second full queue, cleared by its START alone
+    configure(4, 5, 4095, 1000, 2001, 600, 1, 1'b0, 0);
+    random_enables(64'h1 << 10, 64'h1 << 44);
+    start_scan();
+    polls = 0;
+    do begin
+      repeat (200) @(negedge clk);
+      reg_read(ADDR_QUEUE_DROPS, earlier, OKAY);
+      polls++;
+    end while (earlier < 16 && polls < 100);
+    if (earlier < 16) fail($sformatf("%0d drops in the second full queue before the refused START", earlier));
+    reg_write(ADDR_COMMAND, 32'h1, SLVERR);
+    reg_read(ADDR_QUEUE_DROPS, later, OKAY);
+    if (later < earlier)
+      fail($sformatf("QUEUE_DROPS fell from %0d to %0d over a START refused while scanning", earlier, later));
+    $display("[cycle %0d] QUEUE_DROPS %0d, then %0d after a START refused while scanning", cycle, earlier, later);
+    wait_idle(cycle + 40000);
+    finish_scan(1'b1);
+    require_both_lanes("second full queue");
+
+    // lane-wise write clear
+    reg_write_strobe(ADDR_QUEUE_DROPS, 32'h0000_0000, 4'b0010, OKAY);
+    expect_drops("after a write with WSTRB[1] alone");
+    reg_write_strobe(ADDR_QUEUE_DROPS, 32'hFFFF_FFFF, 4'b0001, OKAY);
+    expect_drops("after a write with WSTRB[0] alone");
 
     reference.dark           = (64'h1 << 3) | (64'h1 << 15);
     reference.burst_permille = 0;
diff -ruN base/tests/test_model.py src/tests/test_model.py
--- base/tests/test_model.py
+++ src/tests/test_model.py
@@ -9,7 +9,9 @@
 import pytest
 
 from model import (
-    ADDR_ENABLE, ADDR_OFFSET, BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT,
+    ADDR_COMMAND, ADDR_ENABLE, ADDR_OFFSET, ADDR_ORIGIN, ADDR_QUEUE_DROPS,
+    ADDR_SIZE, ADDR_THRESHOLD, BEAMLETS, DEFL_RASTER, DEFL_REPLAY,
+    DEFL_REVISIT,
     ENABLE_ALL, KIND_MERGED, KIND_NEW, KIND_REPLAY, LG_TABLE, OKAY,
     QUEUE_DEPTH, SLVERR, TILES, Registers, ScanSettings, compare_output,
     interpolated, is_short, is_short_exact, lg, position_word, record_for,
@@ -616,6 +618,108 @@
 
 
 # ----------------------------------------------------------------------------
+# Queue drop counter
+# ----------------------------------------------------------------------------
+
+START = 0b01
+STOP  = 0b10
+
+
+def registers_with_drops(count):
+    registers = Registers()
+    registers.drop(count)
+    return registers
+
+
+def drops_of(registers):
+    return registers.read(ADDR_QUEUE_DROPS)[1]
+
+
+def test_drops_count_up_to_the_limit():
+    registers = Registers()
+    assert registers.read(ADDR_QUEUE_DROPS) == (OKAY, 0)
+    registers.drop(3)
+    assert registers.read(ADDR_QUEUE_DROPS + 2) == (OKAY, 3)
+    registers.drop(1 << 16)
+    assert drops_of(registers) == 0xFFFF
+
+
+def test_drops_write_clears_by_lane():
+    registers = registers_with_drops(0x1234)
+    assert registers.write(ADDR_QUEUE_DROPS, 0xFFFFFFFF, strobe=0b1100) == OKAY
+    assert drops_of(registers) == 0x1234
+    assert registers.write(ADDR_QUEUE_DROPS, 0xFFFFFFFF, strobe=0b0010) == OKAY
+    assert drops_of(registers) == 0x0034
+    registers.drop(0x1200)
+    assert registers.write(ADDR_QUEUE_DROPS, 0, strobe=0b0001, idle=False) == OKAY
+    assert drops_of(registers) == 0x1200
+    assert registers.write(ADDR_QUEUE_DROPS, 0) == OKAY
+    assert drops_of(registers) == 0
+
+
+@pytest.mark.parametrize("strobe, before, after", [
+    (0b0011, 0x1234, 0x0001),
+    (0b0001, 0x1234, 0x1201),
+    (0b0010, 0x1234, 0x0035),
+    (0b0010, 0x12FF, 0x0100),
+    (0b0001, 0xFFFF, 0xFF01),
+    (0b1100, 0xFFFF, 0xFFFF),
+])
+def test_drop_in_the_cycle_of_a_clear(strobe, before, after):
+    registers = registers_with_drops(before)
+    assert registers.write(ADDR_QUEUE_DROPS, 0, strobe=strobe, idle=False, drop=True) == OKAY
+    assert drops_of(registers) == after
+
+
+def test_no_drop_while_idle():
+    with pytest.raises(ValueError):
+        Registers().write(ADDR_QUEUE_DROPS, 0, drop=True)
+
+
+def test_accepted_start_clears_both_lanes():
+    registers = registers_with_drops(0x1234)
+    assert registers.write(ADDR_COMMAND + 1, START) == OKAY
+    assert drops_of(registers) == 0
+
+
+def test_refused_start_and_start_with_stop_keep_drops():
+    registers = registers_with_drops(0x0123)
+    assert registers.write(ADDR_COMMAND, START, idle=False) == SLVERR
+    assert registers.write(ADDR_COMMAND, START, idle=False, drop=True) == SLVERR
+    assert registers.write(ADDR_COMMAND, START | STOP) == OKAY
+    assert registers.write(ADDR_COMMAND, START | STOP, idle=False, drop=True) == OKAY
+    assert registers.write(ADDR_COMMAND, START, strobe=0b1110) == OKAY
+    assert drops_of(registers) == 0x0125
+
+    # raster overflow in x, then in y
+    assert registers.write(ADDR_ORIGIN, 32760) == OKAY
+    assert registers.write(ADDR_SIZE, 15) == OKAY
+    assert registers.write(ADDR_COMMAND, START) == SLVERR
+    assert registers.write(ADDR_ORIGIN, 32767 << 16) == OKAY
+    assert registers.write(ADDR_SIZE, 1 << 16) == OKAY
+    assert registers.write(ADDR_COMMAND, START) == SLVERR
+    assert drops_of(registers) == 0x0125
+
+
+def test_each_scan_counts_its_own_drops():
+    registers = Registers()
+    samples = scene(2300, dark_beamlets=[40])
+    registers.write(ADDR_ORIGIN, 7000 << 16 | 100)
+    registers.write(ADDR_THRESHOLD, DARK_THRESHOLD)
+
+    # 264 and 260 pixels, all short, drop 7 and then 3 requests
+    counts = []
+    for width in (264, 260):
+        registers.write(ADDR_SIZE, width - 1)
+        assert registers.write(ADDR_COMMAND, START) == OKAY
+        assert drops_of(registers) == 0
+        result = run_scan(samples, registers.settings())
+        registers.drop(result.queue_drops)
+        counts.append(drops_of(registers))
+    assert counts == [7, 3]
+
+
+# ----------------------------------------------------------------------------
 # Beamlet enables
 # ----------------------------------------------------------------------------
 
