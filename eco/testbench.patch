Release 1.1 testbench: the wrap cases

The directed test gains tags 8 to 15: overlaps that read in range or clamp,
out-of-range tiles of 8, 15 and 24 full-dose squares and of up-traced ones, a
wrap in the rows of each row quantizer, and one in the last pixel of the last
tile. The status reads check bit 261. The bench reads its cases from the
tree that holds it, so that the change's copy reads its own.

--- a/tb/drumlin_tb.sv
+++ b/tb/drumlin_tb.sv
@@ -15,6 +15,10 @@
   localparam real RING_PERIOD_NS = 10.0;
   localparam int CLEAR_CYCLES = 256;
 
+  // COVERAGE_WRAPPED is declared here rather than taken from drumlin_pkg, so
+  // that the bench still builds against release 1.0, whose package lacks it.
+  localparam int RING_WRAP_BIT = 261;
+
   // Ports
   logic         clk;
   logic         rst_n;
@@ -266,6 +270,7 @@
   int  tiles_since_reset;
   bit  sticky_clamped;
   bit  sticky_saturated;
+  bit  sticky_wrapped;
 
   function automatic logic [63:0] expected_word(input int t, input int c, input int w);
     return exp_mem[(tile_block(t) + c) * WORDS_PER_TILE + w];
@@ -333,6 +338,9 @@
           if ((tile_flags(t) & 2) != 0) begin
             sticky_saturated = 1'b1;
           end
+          if ((tile_flags(t) & 4) != 0) begin
+            sticky_wrapped = 1'b1;
+          end
           tiles_out++;
           tiles_since_reset++;
           sb_word = 0;
@@ -352,6 +360,7 @@
     tiles_since_reset = 0;
     sticky_clamped = 1'b0;
     sticky_saturated = 1'b0;
+    sticky_wrapped = 1'b0;
   endtask
 
   task automatic wait_drained(input longint limit, input string what);
@@ -570,6 +579,7 @@
   bit           rd_bist_refused;
   bit           rd_clamped;
   bit           rd_saturated;
+  bit           rd_wrapped;
   logic [9:0]   rd_bist_fail;
   logic [15:0]  rd_tile_count;
 
@@ -585,10 +595,11 @@
     rd_bist_refused = sr[RING_BIST_REFUSED];
     rd_clamped = sr[RING_COORD_CLAMPED];
     rd_saturated = sr[RING_DOSE_SATURATED];
+    rd_wrapped = sr[RING_WRAP_BIT];
     rd_bist_fail = sr[RING_BIST_FAIL +: 10];
     rd_tile_count = sr[RING_TILE_COUNT +: 16];
-    $display("ring status: done %0b refused %0b clamped %0b saturated %0b fail %03h tile_count %0d",
-             rd_bist_done, rd_bist_refused, rd_clamped, rd_saturated, rd_bist_fail, rd_tile_count);
+    $display("ring status: done %0b refused %0b clamped %0b saturated %0b wrapped %0b fail %03h tile_count %0d",
+             rd_bist_done, rd_bist_refused, rd_clamped, rd_saturated, rd_wrapped, rd_bist_fail, rd_tile_count);
   endtask
 
   // Status against the scoreboard; the snapshot may be 8 ring periods old, so wait first.
@@ -606,6 +617,9 @@
     if (rd_saturated !== sticky_saturated) begin
       fail($sformatf("%s: DOSE_SATURATED %0b, expected %0b", what, rd_saturated, sticky_saturated));
     end
+    if (rd_wrapped !== sticky_wrapped) begin
+      fail($sformatf("%s: COVERAGE_WRAPPED %0b, expected %0b", what, rd_wrapped, sticky_wrapped));
+    end
     if (rd_bist_fail !== 10'd0) begin
       fail($sformatf("%s: BIST_FAIL %03h", what, rd_bist_fail));
     end
@@ -680,6 +694,16 @@
     rst_n = 1'b1;
   endtask
 
+  // Core reset with no traffic, back once the reload has been answered
+  task automatic core_reset_alone(input string what);
+    longint rise;
+    core_reset_assert(0.5);
+    flush_expected();
+    repeat (3) @(posedge clk);
+    core_reset_release();
+    wait_edge_ready(2000, what, rise);
+  endtask
+
   // Abort the driver and forget the output in flight once the core is in reset
   task automatic abort_driver();
     drv_abort = 1'b1;
@@ -693,8 +717,12 @@
 
   task automatic load_case(input string name);
     string base;
+    string bench_file;
     logic [127:0] head;
-    base = {"tests/cases/", name};
+    // Cases lie in tests/cases of the tree that holds this bench, which for
+    // the change is its patched copy under build/.
+    bench_file = `__FILE__;
+    base = {bench_file.substr(0, bench_file.len() - 17), "tests/cases/", name};
     $readmemh({base, ".tile"}, tile_mem);
     $readmemh({base, ".rec"}, rec_mem);
     $readmemh({base, ".cfg"}, cfg_mem);
@@ -891,6 +919,32 @@
     end
     wait_drained(80000, "directed");
     check_status("directed end");
+
+    // R15: readings below zero from rounding clamp to 0, overlaps of 7, 16 and 17
+    // read in range, and none of them sets COVERAGE_WRAPPED
+    core_reset_alone("core reset after the overlapping figures");
+    check_status("core reset alone after a wrap");
+    send_tag(8);
+    wait_drained(20000, "readings in range");
+    check_status("readings in range");
+
+    // R15: each out-of-range tile prints full and sets the flag, which a core reset clears
+    for (int tag = 9; tag <= 14; tag++) begin
+      send_tag(tag);
+      wait_drained(20000, "out-of-range readings");
+      check_status($sformatf("out-of-range tile, tag %0d", tag));
+      core_reset_alone("core reset after an out-of-range tile");
+      check_status($sformatf("core reset alone after tag %0d", tag));
+    end
+
+    // R19: the last pixel of the last tile wraps. The core then idles long enough
+    // for every clock gate to close before the capture.
+    send_tag(15);
+    wait_drained(20000, "wrap in the last row group");
+    repeat (2000) @(posedge clk);
+    check_status("wrap in the last row group, then idle");
+    core_reset_alone("core reset after the last tile");
+    check_status("directed end, after a core reset alone");
   endtask
 
   // Configuration switch. A tile is sent only after the previous tile's output has
@@ -1188,6 +1242,32 @@
     wait_drained(20000, "after the ring resets");
     check_status("after the ring resets");
 
+    // Ring reset while rst_n holds the core. The status handshake stays down,
+    // so the capture at the first edge the ring takes must read the reset
+    // value in every status bit, although the shadow held a tile count before.
+    core_reset_assert(0.5);
+    flush_expected();
+    ring_idle(5);
+    ring_rst_n = 1'b0;
+    repeat (2) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge ring_clk);
+    ring_capture = 1'b1;
+    @(negedge ring_clk);
+    ring_capture = 1'b0;
+    ring_shift_now(zeros, seen);
+    $display("capture after a ring reset with rst_n low: SR[287:256] %h", seen[RING_BITS-1:RING_BIST_START]);
+    if (seen[RING_BITS-1:RING_BIST_START] !== '0) begin
+      fail($sformatf("capture after a ring reset with rst_n low: SR[287:256] %h, expected 0 (COVERAGE_WRAPPED %0b)",
+                     seen[RING_BITS-1:RING_BIST_START], seen[RING_WRAP_BIT]));
+    end
+    if (seen[255:0] !== default_config()) begin
+      fail($sformatf("capture after a ring reset with rst_n low: holding registers %h, expected defaults", seen[255:0]));
+    end
+    core_reset_release();
+    wait_edge_ready(2000, "core reset released after a ring reset", rise);
+    check_status("core reset released after a ring reset");
+
     // Ring reset held over the reload after a core reset: defaults arrive after it
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
@@ -1499,6 +1579,7 @@
     tiles_since_reset = 0;
     sticky_clamped = 1'b0;
     sticky_saturated = 1'b0;
+    sticky_wrapped = 1'b0;
     gray_mode = 0;
     gray_percent = 100;
     gray_hold = 1'b0;
