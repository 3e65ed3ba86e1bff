--- a/rtl/dql_ring.v
+++ b/rtl/dql_ring.v
@@ -102,7 +102,7 @@
 
     always @(*) begin
         case (serve_address)
-            ADDRESS_ID:     read_value = 8'hD1;
+            ADDRESS_ID:     read_value = 8'hD2;
             ADDRESS_MODE:   read_value = {5'd0, mode};
             ADDRESS_CREDIT: read_value = {4'd0, credit};
             ADDRESS_SNAP:   read_value = {7'd0, snap_in_flight};
@@ -208,8 +208,10 @@
 
     always @(posedge ring_clk) begin
         if (ring_reset) begin
-            snap_request    <= 1'b0;
-            snap_ack_seen   <= 1'b0;
+            // A running core would take a request toggled back to 0 as a snapshot and restart its
+            // counters, so the reset keeps the toggle and drops only a request still in flight.
+            snap_request    <= snap_request & core_alive_sync;
+            snap_ack_seen   <= snap_request & core_alive_sync;
             snap_wait       <= 2'd0;
             snap_core_reset <= 1'b0;
         end else begin
@@ -330,11 +332,33 @@
     assign desc_credit   = core_credit_desc;
     assign fill_credit   = core_credit_fill;
 
+    // SNAPSHOT, CORE SIDE
+    // The acknowledge follows the request like the configuration one. A request seen during a core reset
+    // is answered with zero, the counters' value after the reset.
+    reg  snap_ack_reg;
+    wire snap_take;
+    wire snap_take_clk;
+
+    assign snap_take = snap_request_sync ^ snap_ack_reg;
+    assign snap_ack  = snap_ack_reg;
+
+    always @(posedge clk) begin
+        snap_ack_reg <= snap_request_sync;
+    end
+
     // COUNTERS
+    // A snapshot restarts both counters from the event of its own edge, so ROWS and STALLS read the
+    // counts since the previous snapshot. A counter stops at 0xFFFF_FFFF, and only a restart or a core
+    // reset takes it back.
     reg        taken_reg;
     reg        stalled_reg;
     reg [31:0] rows_count;
     reg [31:0] stalls_count;
+    wire       row_event;
+    wire       stall_event;
+
+    assign row_event   = taken_reg && core_mode[2];
+    assign stall_event = stalled_reg && core_mode[2];
 
     always @(posedge clk) begin
         if (core_reset) begin
@@ -345,29 +369,20 @@
         end else begin
             taken_reg   <= row_taken;
             stalled_reg <= row_stalled;
-            if (taken_reg && core_mode[2]) begin
-                rows_count <= rows_count + 32'd1;
-            end
-            if (stalled_reg && core_mode[2]) begin
-                stalls_count <= stalls_count + 32'd1;
+            if (snap_take) begin
+                rows_count   <= {31'd0, row_event};
+                stalls_count <= {31'd0, stall_event};
+            end else begin
+                if (row_event && !(&rows_count)) begin
+                    rows_count <= rows_count + 32'd1;
+                end
+                if (stall_event && !(&stalls_count)) begin
+                    stalls_count <= stalls_count + 32'd1;
+                end
             end
         end
     end
 
-    // SNAPSHOT, CORE SIDE
-    // The acknowledge follows the request like the configuration one. A request seen during a core reset
-    // is answered with zero, the counters' value after the reset.
-    reg  snap_ack_reg;
-    wire snap_take;
-    wire snap_take_clk;
-
-    assign snap_take = snap_request_sync ^ snap_ack_reg;
-    assign snap_ack  = snap_ack_reg;
-
-    always @(posedge clk) begin
-        snap_ack_reg <= snap_request_sync;
-    end
-
     dql_clock_gate u_snap_take_gate (
         .clk         (clk),
         .enable      (snap_take),
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "nantahala_dql",
   "files": [
-    "rtl/dql_clock_gate.v",
-    "rtl/dql_ctrl.v",
-    "rtl/dql_cturn.v",
-    "rtl/dql_cturn_array.v",
-    "rtl/dql_cturn_scale.v",
-    "rtl/dql_fill.v",
-    "rtl/dql_lane.v",
-    "rtl/dql_line_map.v",
-    "rtl/dql_out.v",
-    "rtl/dql_reset_sync.v",
-    "rtl/dql_ring.v",
-    "rtl/dql_sram_256x128.v",
-    "rtl/dql_sram_256x32.v",
-    "rtl/dql_stab.v",
-    "rtl/dql_sync.v",
-    "rtl/dql_unpack.v",
-    "rtl/dql_wbuf.v",
-    "rtl/nantahala_dql.v"
+    "build/eco/src/rtl/dql_clock_gate.v",
+    "build/eco/src/rtl/dql_ctrl.v",
+    "build/eco/src/rtl/dql_cturn.v",
+    "build/eco/src/rtl/dql_cturn_array.v",
+    "build/eco/src/rtl/dql_cturn_scale.v",
+    "build/eco/src/rtl/dql_fill.v",
+    "build/eco/src/rtl/dql_lane.v",
+    "build/eco/src/rtl/dql_line_map.v",
+    "build/eco/src/rtl/dql_out.v",
+    "build/eco/src/rtl/dql_reset_sync.v",
+    "build/eco/src/rtl/dql_ring.v",
+    "build/eco/src/rtl/dql_sram_256x128.v",
+    "build/eco/src/rtl/dql_sram_256x32.v",
+    "build/eco/src/rtl/dql_stab.v",
+    "build/eco/src/rtl/dql_sync.v",
+    "build/eco/src/rtl/dql_unpack.v",
+    "build/eco/src/rtl/dql_wbuf.v",
+    "build/eco/src/rtl/nantahala_dql.v"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "nantahala_dql_tb",
     "files": [
-      "tb/nantahala_dql_tb.sv"
+      "build/eco/src/tb/nantahala_dql_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases/bench/*.hex"
+      "build/eco/src/tests/cases/bench/*.hex"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -72,7 +72,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/dql_model.py",
+  "model": "build/eco/src/model/dql_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram7_256x32"
--- a/model/dql_model.py
+++ b/model/dql_model.py
@@ -21,13 +21,15 @@
 REGISTER_ROWS = 0x04
 REGISTER_STALLS = 0x08
 
-ID_VALUE = 0xD1
+ID_VALUE = 0xD2
 MODE_RESET = 0x07
 CREDIT_RESET = 0x0F
 
 CMD_WRITE = 0x80
 CMD_SERVED = 0x40
 
+COUNT_LIMIT = 0xFFFFFFFF
+
 
 def row_words(fmt):
     return 8 if fmt >= INT8 else 4
@@ -299,6 +301,33 @@
         return ((self.credit >> 2) & 3) + 1
 
 
+# CORE COUNTERS
+
+class EventCounters:
+    """Row and stall counters of the core, one clk edge at a time."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.rows = 0
+        self.stalls = 0
+
+    def edge(self, row, stall, count_enable, snapshot=False):
+        """Count the edge's events. A snapshot returns the counts it copies, and the
+        counters restart from the events of its own edge."""
+        row = int(bool(row and count_enable))
+        stall = int(bool(stall and count_enable))
+        if snapshot:
+            held = (self.rows, self.stalls)
+            self.rows = row
+            self.stalls = stall
+            return held
+        self.rows = min(self.rows + row, COUNT_LIMIT)
+        self.stalls = min(self.stalls + stall, COUNT_LIMIT)
+        return None
+
+
 class RingNode:
     """A ring node at byte level, which returns the byte it passes on for each byte in."""
 
--- a/model/test_dql_model.py
+++ b/model/test_dql_model.py
@@ -309,7 +309,7 @@
 
 def test_register_reset_values():
     registers = m.RingRegisters()
-    expected = {0: 0xD1, 1: 0x07, 2: 0x0F, 3: 0x00}
+    expected = {0: 0xD2, 1: 0x07, 2: 0x0F, 3: 0x00}
     for address in range(32):
         assert registers.read(address) == expected.get(address, 0)
 
@@ -323,7 +323,7 @@
     assert node.packet(0, 0x82, 0xA6) == [0, 0xC2, 0xA6]
     assert node.packet(0, 0x22, 0) == [0, 0x62, 0x06]       # bit 5 passes
     assert node.packet(0, 0x80, 0x00) == [0, 0xC0, 0x00]    # ID is read-only
-    assert node.packet(0, 0x00, 0) == [0, 0x40, 0xD1]
+    assert node.packet(0, 0x00, 0) == [0, 0x40, 0xD2]
     assert node.packet(0, 0x9F, 0x12) == [0, 0xDF, 0x12]
     assert node.packet(0, 0x1F, 0x77) == [0, 0x5F, 0x00]
 
@@ -361,3 +361,79 @@
     registers.take_snapshot(0x12345678, 0x9ABCDEF0)
     assert [registers.read(4 + i) for i in range(4)] == [0x78, 0x56, 0x34, 0x12]
     assert [registers.read(8 + i) for i in range(4)] == [0xF0, 0xDE, 0xBC, 0x9A]
+
+
+# COUNTERS
+
+def test_counters_count_enabled_events():
+    counters = m.EventCounters()
+    for row, stall, enable in ((1, 0, 1), (0, 1, 1), (1, 0, 0), (0, 1, 0), (1, 0, 1), (0, 0, 1)):
+        counters.edge(row, stall, enable)
+    assert (counters.rows, counters.stalls) == (2, 1)
+
+
+def test_snapshot_restarts_from_its_own_edge():
+    counters = m.EventCounters()
+    for _ in range(5):
+        counters.edge(1, 0, 1)
+    counters.edge(0, 1, 1)
+    assert counters.edge(1, 0, 1, snapshot=True) == (5, 1)
+    assert (counters.rows, counters.stalls) == (1, 0)
+    assert counters.edge(0, 1, 1, snapshot=True) == (1, 0)
+    assert (counters.rows, counters.stalls) == (0, 1)
+    assert counters.edge(0, 0, 1, snapshot=True) == (0, 1)
+    assert (counters.rows, counters.stalls) == (0, 0)
+
+
+def test_snapshot_with_count_enable_clear():
+    counters = m.EventCounters()
+    counters.edge(1, 0, 1)
+    assert counters.edge(1, 0, 0, snapshot=True) == (1, 0)
+    assert (counters.rows, counters.stalls) == (0, 0)
+    counters.edge(0, 1, 0)
+    assert (counters.rows, counters.stalls) == (0, 0)
+
+
+def test_consecutive_snapshots_add_up():
+    rng = random.Random(11)
+    counters = m.EventCounters()
+    rows = stalls = 0
+    copied_rows = copied_stalls = 0
+    for _ in range(5000):
+        row = rng.random() < 0.6
+        stall = not row and rng.random() < 0.5
+        enable = rng.random() < 0.8
+        rows += row and enable
+        stalls += stall and enable
+        held = counters.edge(row, stall, enable, snapshot=rng.random() < 0.05)
+        if held is not None:
+            copied_rows += held[0]
+            copied_stalls += held[1]
+    assert copied_rows + counters.rows == rows
+    assert copied_stalls + counters.stalls == stalls
+
+
+def test_counters_stop_at_limit():
+    counters = m.EventCounters()
+    counters.rows = m.COUNT_LIMIT - 1
+    counters.stalls = m.COUNT_LIMIT
+    counters.edge(1, 0, 1)
+    counters.edge(1, 1, 1)
+    assert (counters.rows, counters.stalls) == (m.COUNT_LIMIT, m.COUNT_LIMIT)
+
+
+def test_limit_left_by_snapshot_and_reset():
+    counters = m.EventCounters()
+    counters.rows = counters.stalls = m.COUNT_LIMIT
+    assert counters.edge(1, 0, 1, snapshot=True) == (m.COUNT_LIMIT, m.COUNT_LIMIT)
+    assert (counters.rows, counters.stalls) == (1, 0)
+    counters.rows = counters.stalls = m.COUNT_LIMIT
+    counters.reset()
+    assert (counters.rows, counters.stalls) == (0, 0)
+
+
+def test_snapshot_of_limit_reads_back():
+    registers = m.RingRegisters()
+    registers.take_snapshot(m.COUNT_LIMIT, 0)
+    assert [registers.read(4 + i) for i in range(4)] == [0xFF] * 4
+    assert [registers.read(8 + i) for i in range(4)] == [0x00] * 4
--- a/tb/nantahala_dql_tb.sv
+++ b/tb/nantahala_dql_tb.sv
@@ -41,6 +41,7 @@
   localparam [4:0] REG_SNAP = 5'h03;
   localparam [4:0] REG_ROWS = 5'h04;
   localparam [4:0] REG_STALLS = 5'h08;
+  localparam [7:0] ID_VALUE = 8'hD2;
 
   localparam integer READY_ALWAYS = 0;
   localparam integer READY_RANDOM = 1;
@@ -51,6 +52,10 @@
   localparam integer KIND_RING = 1;
   localparam integer KIND_BOTH = 2;
 
+  localparam integer WATCH_OFF = 0;
+  localparam integer WATCH_ROWS = 1;
+  localparam integer WATCH_STALLS = 2;
+
   localparam real RING_PERIOD_NS = 5.0;
   localparam real RESET_MIN_NS = 4.0 * RING_PERIOD_NS;
 
@@ -235,9 +240,21 @@
   bit  fill_fire_before;        // beat taken at the edge before
 
   // COUNTERS AS THE CORE SHOULD SEE THEM
+  // Events are totalled over the run. The bench knows the clk edge where a
+  // counter restarts only within a window, so it keeps the earliest and the
+  // latest total that the restart can follow.
   bit          count_on;
-  int unsigned expected_rows;
-  int unsigned expected_stalls;
+  int unsigned counted_rows;
+  int unsigned counted_stalls;
+  int unsigned rows_start_early;
+  int unsigned rows_start_late;
+  int unsigned stalls_start_early;
+  int unsigned stalls_start_late;
+  int unsigned snap_rows_begin;         // totals when the SNAP write goes out
+  int unsigned snap_stalls_begin;
+  int          event_watch;             // edges that must each have a row or a stall
+  int          event_misses;
+  int          snapshots_since_ring_reset;  // SNAP writes taken since the last ring reset
 
   // OPERAND READY
   int          ready_mode;
@@ -845,10 +862,12 @@
     end
     if (count_on) begin
       if (op_fire)
-        expected_rows = expected_rows + 1;
+        counted_rows = counted_rows + 1;
       if (op_valid && !op_ready)
-        expected_stalls = expected_stalls + 1;
+        counted_stalls = counted_stalls + 1;
     end
+    if ((event_watch == WATCH_ROWS && !op_fire) || (event_watch == WATCH_STALLS && !(op_valid && !op_ready)))
+      event_misses = event_misses + 1;
   endtask
 
   initial begin
@@ -875,8 +894,7 @@
     pending_head = 0;
     row_offset = 0;
     last_row_cycle = -1;
-    expected_rows = 0;
-    expected_stalls = 0;
+    restart_counts();
     held_row = 0;
     focus_active = 0;
     measuring = 0;
@@ -1071,6 +1089,7 @@
   task automatic take_snapshot();
     reg [7:0] value;
     ring_write(REG_SNAP, 8'h01);
+    snapshots_since_ring_reset = snapshots_since_ring_reset + 1;
     for (int poll = 0; poll < 20; poll++) begin
       ring_read(REG_SNAP, value);
       if (!value[0])
@@ -1087,17 +1106,97 @@
     end
   endtask
 
-  task automatic snapshot_check(input string where);
+  // counts with the core just reset
+  task automatic restart_counts();
+    rows_start_early = counted_rows;
+    rows_start_late = counted_rows;
+    stalls_start_early = counted_stalls;
+    stalls_start_late = counted_stalls;
+  endtask
+
+  function automatic int unsigned rows_since_restart();
+    rows_since_restart = counted_rows - rows_start_early;
+  endfunction
+
+  function automatic int unsigned stalls_since_restart();
+    stalls_since_restart = counted_stalls - stalls_start_early;
+  endfunction
+
+  // One counter read after a snapshot. The snapshot was taken at an edge
+  // between the SNAP write and the SNAP read of 0, and the counter restarted
+  // there, so the value also moves the start of the next count. A value that
+  // fails leaves the whole window as the next start.
+  task automatic judge_count(input string where, input string name, input [31:0] value, input int unsigned begin_total,
+                             input int unsigned end_total, inout int unsigned start_early, inout int unsigned start_late);
+    int unsigned least;
+    int unsigned most;
+    int unsigned next_early;
+    int unsigned next_late;
+    least = begin_total > start_late ? begin_total - start_late : 0;
+    most = end_total - start_early;
+    if (value < least || value > most) begin
+      if (least == most)
+        fail($sformatf("%s: %s expected %0d actual %0d", where, name, least, value));
+      else
+        fail($sformatf("%s: %s expected within %0d..%0d, actual %0d", where, name, least, most, value));
+      start_early = begin_total;
+      start_late = end_total;
+      return;
+    end
+    next_early = start_early + value > begin_total ? start_early + value : begin_total;
+    next_late = start_late + value < end_total ? start_late + value : end_total;
+    start_early = next_early;
+    start_late = next_late < next_early ? next_early : next_late;
+  endtask
+
+  task automatic snapshot_begin();
+    snap_rows_begin = counted_rows;
+    snap_stalls_begin = counted_stalls;
+  endtask
+
+  task automatic snapshot_end(input string where);
     reg [31:0] rows;
     reg [31:0] stalls;
-    wait_quiet();
-    take_snapshot();
+    int unsigned rows_end;
+    int unsigned stalls_end;
+    rows_end = counted_rows;
+    stalls_end = counted_stalls;
     read_counter(REG_ROWS, rows);
     read_counter(REG_STALLS, stalls);
-    if (rows !== expected_rows)
-      fail($sformatf("%s: ROWS expected %0d actual %0d", where, expected_rows, rows));
-    if (stalls !== expected_stalls)
-      fail($sformatf("%s: STALLS expected %0d actual %0d", where, expected_stalls, stalls));
+    $display("COUNTS %s: ROWS %0d STALLS %0d", where, rows, stalls);
+    judge_count(where, "ROWS", rows, snap_rows_begin, rows_end, rows_start_early, rows_start_late);
+    judge_count(where, "STALLS", stalls, snap_stalls_begin, stalls_end, stalls_start_early, stalls_start_late);
+  endtask
+
+  // a snapshot whatever the traffic, judged against the counts since the last one
+  task automatic snapshot_counts(input string where);
+    snapshot_begin();
+    take_snapshot();
+    snapshot_end(where);
+  endtask
+
+  task automatic snapshot_check(input string where);
+    wait_quiet();
+    snapshot_counts(where);
+  endtask
+
+  // A snapshot with a row taken, or a stall, at every clk edge from the SNAP
+  // write to the SNAP read of 0, so that the edge that takes it has one.
+  // With op_ready low the first row stays offered, which gives the stalls.
+  task automatic snapshot_on_events(input int kind, input string where);
+    set_ready(kind == WATCH_STALLS ? READY_LOW : READY_ALWAYS, 100);
+    start_segment(1);
+    wait_cycles(40);
+    event_misses = 0;
+    event_watch = kind;
+    snapshot_counts(where);
+    event_watch = WATCH_OFF;
+    if (event_misses != 0)
+      fail($sformatf("%s: expected a %s at every clk edge while the snapshot was in flight; actual %0d edges without", where,
+                     kind == WATCH_STALLS ? "stall" : "row", event_misses));
+    set_ready(READY_ALWAYS, 100);
+    wait_segment(1, 20000);
+    snapshot_check($sformatf("%s, the next snapshot", where));
   endtask
 
   // SEGMENTS
@@ -1204,6 +1303,7 @@
     if (ring) begin
       ring_rst_n = 1'b0;
       ring_resets = ring_resets + 1;
+      snapshots_since_ring_reset = 0;
     end
   endtask
 
@@ -1377,14 +1477,11 @@
     reg [7:0] value;
     int credit_one_beats;
     int credit_four_beats;
-    reg [31:0] rows_low;
-    reg [31:0] rows_high;
-    reg [31:0] rows_seen;
 
     // RESET VALUES
     for (int address = 0; address < 32; address++) begin
       case (address)
-        0: ring_expect(address[4:0], 8'hD1, "ID");
+        0: ring_expect(address[4:0], ID_VALUE, "ID");
         1: ring_expect(address[4:0], 8'h07, "MODE");
         2: ring_expect(address[4:0], 8'h0F, "CREDIT");
         3: ring_expect(address[4:0], 8'h00, "SNAP");
@@ -1405,7 +1502,7 @@
     ring_expect(REG_CREDIT, 8'h05, "CREDIT after 0xA5");
     ring_write(REG_CREDIT, 8'h0F);
     ring_write(REG_ID, 8'h00);
-    ring_expect(REG_ID, 8'hD1, "ID after a write");
+    ring_expect(REG_ID, ID_VALUE, "ID after a write");
     for (int address = 4; address < 32; address += 3) begin
       ring_write(address[4:0], 8'hFF);
       ring_expect(address[4:0], 8'h00, "read-only or spare after a write");
@@ -1468,16 +1565,23 @@
     set_ready(READY_RANDOM, 80);
     start_segment(1);
     wait_cycles(40);
-    rows_low = expected_rows;
-    take_snapshot();
-    rows_high = expected_rows;
-    read_counter(REG_ROWS, rows_seen);
-    if (rows_seen < rows_low || rows_seen > rows_high)
-      fail($sformatf("snapshot during traffic: expected ROWS within %0d..%0d, actual %0d", rows_low, rows_high, rows_seen));
+    snapshot_counts("snapshot during traffic");
     wait_segment(1, 20000);
     set_ready(READY_ALWAYS, 100);
     snapshot_check("counters after a snapshot during traffic");
 
+    // EVENTS ON THE SNAPSHOT'S OWN EDGE
+    snapshot_on_events(WATCH_ROWS, "snapshot among rows");
+    snapshot_on_events(WATCH_STALLS, "snapshot among stalls");
+    write_mode(8'h03);
+    snapshot_on_events(WATCH_ROWS, "snapshot among rows with COUNT_EN 0");
+    snapshot_on_events(WATCH_STALLS, "snapshot among stalls with COUNT_EN 0");
+    write_mode(8'h07);
+    set_ready(READY_RANDOM, 60);
+    run_segment(1, 20000);
+    set_ready(READY_ALWAYS, 100);
+    snapshot_check("counters after COUNT_EN 0 and back");
+
     // DESCRIPTOR CREDIT
     for (int credit = 1; credit <= 4; credit++) begin
       write_credit(8'h0C | (credit - 1));
@@ -1507,9 +1611,26 @@
     ring_write(REG_CREDIT, 8'h0F);
     ring_write(REG_MODE, 8'h07);
     config_settle();
-    ring_write(REG_SNAP, 8'h01);
-    ring_write(REG_SNAP, 8'h01);
-    snapshot_check("after two SNAP writes");
+
+    // Two SNAP writes with no idle byte between them, so the second finds the
+    // first in flight and must be ignored.
+    snapshot_begin();
+    for (int i = 0; i < 2; i++) begin
+      ring_byte(1, 8'h00);
+      ring_byte(1, 8'h80 | REG_SNAP);
+      ring_byte(1, 8'h01);
+    end
+    ring_byte(0, 8'h00);
+    @(negedge ring_clk);
+    #0.1;
+    snapshots_since_ring_reset = snapshots_since_ring_reset + 1;
+    value = 8'h01;
+    for (int poll = 0; poll < 20 && value[0]; poll++)
+      ring_read(REG_SNAP, value);
+    if (value[0])
+      fail("after two SNAP writes: SNAP bit 0 stayed high for 20 reads");
+    snapshot_end("after two SNAP writes");
+    snapshot_check("after two SNAP writes, the next snapshot");
   endtask
 
   // one reset in mid-traffic
@@ -1531,7 +1652,7 @@
 
     if (kind == KIND_RING) begin
       // The core keeps its copies, so traffic runs on until the reset values land.
-      ring_expect(REG_ID, 8'hD1, "ID in the first packet after a ring reset");
+      ring_expect(REG_ID, ID_VALUE, "ID in the first packet after a ring reset");
       wait_segment(1, 20000);
       ring_expect(REG_CREDIT, 8'h0F, "CREDIT after a ring reset");
       ring_expect(REG_MODE, 8'h07, "MODE after a ring reset");
@@ -1681,6 +1802,18 @@
       ring_reset_raised_phase();
     end
 
+    // SNAPSHOTS NEXT TO A RESET
+    case (kind)
+      KIND_CORE:
+        for (int shift = -1; shift <= 3; shift++)
+          snapshot_leaving_core_reset(shift);
+      KIND_RING: begin
+        counts_across_ring_reset(1);
+        counts_across_ring_reset(2);
+      end
+      default: snapshot_after_both_resets();
+    endcase
+
     // A RING PACKET CUT BY A RING RESET
     if (kind != KIND_CORE) begin
       fork
@@ -1735,6 +1868,7 @@
     ring_byte(1, 8'h80 | REG_SNAP);
     ring_byte(1, 8'h01);
     snap_data_ns = last_ring_rise + RING_PERIOD_NS;
+    snapshots_since_ring_reset = snapshots_since_ring_reset + 1;
     -> snap_data_driven;
 
     // the read's DATA byte goes in at ring edge read_edge
@@ -1797,8 +1931,8 @@
       run_segment(3, 4000);
     set_ready(READY_ALWAYS, 100);
     wait_quiet();
-    rows_before = expected_rows;
-    stalls_before = expected_stalls;
+    rows_before = rows_since_restart();
+    stalls_before = stalls_since_restart();
 
     // RESET AND SNAPSHOT
     case (kind)
@@ -1909,6 +2043,106 @@
     snapshot_check("counters after the snapshot sweep");
   endtask
 
+  // SNAPSHOT AS THE CORE LEAVES RESET
+  // The SNAP write goes out during a core reset, and rst_n is first sampled
+  // high at a clk edge placed by shift against the ring edge that takes the
+  // DATA byte: edge 0 is the first clk edge after it, -1 the last one at or
+  // before it. Over shifts -1 to 3 the core takes the snapshot in its last
+  // cycles in reset and its first cycles out of it. ROWS and STALLS must read
+  // 0, and the next snapshot must give every event since.
+  task automatic snapshot_leaving_core_reset(input int shift);
+    reg [7:0] busy;
+    real step_ns;
+    real previous_ns;
+    real planned_ns;
+    real sample_ns;
+    real read_ns;
+    int  edges;
+    string where;
+
+    set_ready(READY_RANDOM, 60);
+    run_segment(3, 4000);
+    set_ready(READY_ALWAYS, 100);
+    wait_quiet();
+    @(posedge clk);
+    previous_ns = $realtime;
+    @(posedge clk);
+    step_ns = $realtime - previous_ns;
+    assert_pins(1, 0);
+    #(RESET_MIN_NS);
+    snapshot_begin();
+    fork
+      snap_write_then_read(3, busy, read_ns);
+      begin
+        @(snap_data_driven);
+        edges = 1;
+        while (last_clk_rise + edges * step_ns <= snap_data_ns + 0.0005)
+          edges = edges + 1;
+        edges = edges + shift;
+        planned_ns = last_clk_rise + edges * step_ns;
+        repeat (edges - 1) @(posedge clk);
+        #(0.3 * step_ns);
+        release_pins(1, 0);
+        @(posedge clk);
+        sample_ns = $realtime;
+      end
+    join
+    where = $sformatf("snapshot with rst_n first sampled high at clk edge %0d from the DATA byte", shift);
+    if (sample_ns - planned_ns > 0.0005 || planned_ns - sample_ns > 0.0005)
+      fail($sformatf("%s: rst_n expected first sampled high at %0.3f ns, actual %0.3f ns", where, planned_ns, sample_ns));
+    for (int poll = 0; poll < 20 && busy[0]; poll++)
+      ring_read(REG_SNAP, busy);
+    if (busy[0])
+      fail($sformatf("%s: SNAP bit 0 stayed high for 20 reads", where));
+    snapshot_end(where);
+    wait_ready_after_reset();
+    set_ready(READY_RANDOM, 60);
+    run_segment(3, 4000);
+    set_ready(READY_ALWAYS, 100);
+    snapshot_check($sformatf("%s, the next snapshot", where));
+  endtask
+
+  // COUNTS ACROSS A RING RESET
+  // A ring reset clears ROWS and STALLS in the ring and leaves the core's
+  // counters running, so the first snapshot after it still gives the counts
+  // since the snapshot before it. The ring reset comes in traffic after an
+  // odd or an even number of snapshots since the last ring reset, and the
+  // SNAP write is the first packet after it.
+  task automatic counts_across_ring_reset(input int snapshots);
+    string where;
+    wait_quiet();
+    if (snapshots_since_ring_reset % 2)
+      snapshot_check("before a ring reset, to even the SNAP writes");
+    hold_pins(0, 1, RESET_MIN_NS);
+    config_settle();
+    for (int i = 0; i < snapshots; i++)
+      snapshot_check($sformatf("snapshot %0d of %0d after a ring reset", i + 1, snapshots));
+    where = $sformatf("first packet after a ring reset that followed %0d snapshots", snapshots);
+    set_ready(READY_RANDOM, 70);
+    start_segment(1);
+    wait_cycles(60);
+    hold_pins(0, 1, RESET_MIN_NS);
+    snapshot_counts(where);
+    wait_segment(1, 20000);
+    set_ready(READY_ALWAYS, 100);
+    snapshot_check($sformatf("%s, the next snapshot", where));
+  endtask
+
+  // SNAPSHOT AFTER BOTH RESETS
+  // Both resets in traffic, and a SNAP write as the first packet after them.
+  task automatic snapshot_after_both_resets();
+    set_ready(READY_RANDOM, 70);
+    start_segment(1);
+    wait_cycles(60);
+    hold_pins(1, 1, RESET_MIN_NS);
+    abort_segment();
+    snapshot_counts("first packet after both resets");
+    wait_ready_after_reset();
+    run_segment(1, 20000);
+    set_ready(READY_ALWAYS, 100);
+    snapshot_check("first packet after both resets, the next snapshot");
+  endtask
+
   task automatic test_review();
     int switch_gap;
     run_segment(0, 20000);
@@ -2026,8 +2260,14 @@
     fill_fire_last = 0;
     fill_fire_before = 0;
     count_on = 1;
-    expected_rows = 0;
-    expected_stalls = 0;
+    counted_rows = 0;
+    counted_stalls = 0;
+    restart_counts();
+    snap_rows_begin = 0;
+    snap_stalls_begin = 0;
+    event_watch = WATCH_OFF;
+    event_misses = 0;
+    snapshots_since_ring_reset = 0;
     random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
     if (random_state == 0)
       random_state = 32'h1;
