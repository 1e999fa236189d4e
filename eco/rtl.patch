Release 1.1 RTL: wrapped coverage

Each row quantizer reads a coverage of -4096 or below as out of range and
quantizes it as full coverage, with a wrap strobe qualified by a valid pixel.
The core keeps a sticky COVERAGE_WRAPPED flag beside DOSE_SATURATED, which is
the highest bit of the status register and of the ring's status shadow and
reads at ring bit 261.

diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index ea64e35..36cc5a0 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -30,6 +30,7 @@ module config_ring
   input  logic         bist_refused,
   input  logic         coord_clamped,
   input  logic         dose_saturated,
+  input  logic         coverage_wrapped,
   input  logic         tile_sent
 );
 
@@ -38,7 +39,7 @@ module config_ring
   // ring_clk domain
   logic [287:0] shift_reg;
   logic [256:0] hold;
-  logic [29:0]  status_shadow;
+  logic [30:0]  status_shadow;
   logic         transfer_want;
   logic         transfer_req;
   logic         transfer_launch;
@@ -54,11 +55,12 @@ module config_ring
   logic         reload_req;
   logic         status_req;
   logic         status_ack_seen;
-  logic [29:0]  status_live;
-  logic [29:0]  status_data;
+  logic [30:0]  status_live;
+  logic [30:0]  status_data;
   logic         refused_flag;
   logic         clamped_flag;
   logic         saturated_flag;
+  logic         wrapped_flag;
   logic [15:0]  tile_count;
 
   // shift register
@@ -66,7 +68,7 @@ module config_ring
     if (ring_rst) begin
       shift_reg <= {31'd0, HOLD_DEFAULT};
     end else if (ring_capture) begin
-      shift_reg <= {status_shadow[29:4], 1'b0, status_shadow[3:0], 1'b0, hold[255:0]};
+      shift_reg <= {status_shadow[29:4], status_shadow[30], status_shadow[3:0], 1'b0, hold[255:0]};
     end else if (ring_shift) begin
       shift_reg <= {ring_in, shift_reg[287:1]};
     end
@@ -137,7 +139,7 @@ module config_ring
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
-      status_shadow <= 30'd0;
+      status_shadow <= 31'd0;
     end else if (status_ack) begin
       status_shadow <= status_data;
     end
@@ -202,18 +204,22 @@ module config_ring
       refused_flag <= 1'b0;
       clamped_flag <= 1'b0;
       saturated_flag <= 1'b0;
+      wrapped_flag <= 1'b0;
       tile_count <= 16'd0;
     end else begin
       refused_flag <= refused_flag | bist_refused;
       clamped_flag <= clamped_flag | coord_clamped;
       saturated_flag <= saturated_flag | dose_saturated;
+      wrapped_flag <= wrapped_flag | coverage_wrapped;
       if (tile_sent) begin
         tile_count <= tile_count + 16'd1;
       end
     end
   end
 
-  assign status_live = {tile_count, bist_fail, saturated_flag, clamped_flag, refused_flag, bist_done};
+  // The wrap flag is appended as the highest index, so the other bits keep
+  // their places; the ring's capture puts it at bit 261.
+  assign status_live = {wrapped_flag, tile_count, bist_fail, saturated_flag, clamped_flag, refused_flag, bist_done};
 
   // status handshake toward the ring
   sync_2ff u_status_ack_sync (
diff --git a/rtl/drumlin_pkg.sv b/rtl/drumlin_pkg.sv
index aacfb2b..1e1c0f9 100644
--- a/rtl/drumlin_pkg.sv
+++ b/rtl/drumlin_pkg.sv
@@ -41,6 +41,7 @@ package drumlin_pkg;
   parameter int RING_BIST_REFUSED = 258;
   parameter int RING_COORD_CLAMPED = 259;
   parameter int RING_DOSE_SATURATED = 260;
+  parameter int RING_COVERAGE_WRAPPED = 261;
   parameter int RING_BIST_FAIL = 262;
   parameter int RING_TILE_COUNT = 272;
 
diff --git a/rtl/drumlin_rast.sv b/rtl/drumlin_rast.sv
index d32d987..f97053f 100644
--- a/rtl/drumlin_rast.sv
+++ b/rtl/drumlin_rast.sv
@@ -68,6 +68,7 @@ module drumlin_rast
   logic         bist_refused;
   logic         coord_clamped;
   logic         dose_saturated;
+  logic         coverage_wrapped;
   logic         tile_sent;
 
   config_ring u_config_ring (
@@ -91,6 +92,7 @@ module drumlin_rast
     .bist_refused   (bist_refused),
     .coord_clamped  (coord_clamped),
     .dose_saturated (dose_saturated),
+    .coverage_wrapped (coverage_wrapped),
     .tile_sent      (tile_sent)
   );
 
@@ -428,6 +430,7 @@ module drumlin_rast
   // row quantizers, row 4g + j on quantizer j
   logic [3:0]             lvl_valid;
   logic [3:0][3:0]        lvl;
+  logic [3:0]             row_wrapped;
 
   for (genvar j = 0; j < 4; j++) begin : g_row
     row_quantizer u_row_quantizer (
@@ -440,10 +443,13 @@ module drumlin_rast
       .px_area      (px_area[j]),
       .thresholds   (px_thresholds),
       .lvl_valid    (lvl_valid[j]),
-      .lvl          (lvl[j])
+      .lvl          (lvl[j]),
+      .coverage_wrapped (row_wrapped[j])
     );
   end
 
+  assign coverage_wrapped = |row_wrapped;
+
   // gray output
   logic pack_valid;
   logic pack_empty;
diff --git a/rtl/row_quantizer.sv b/rtl/row_quantizer.sv
index 5b542aa..83efd3e 100644
--- a/rtl/row_quantizer.sv
+++ b/rtl/row_quantizer.sv
@@ -4,6 +4,11 @@
 // threshold, so the carry loop in the second stage compares the carried error
 // directly against those limits. The new error is formed for all 16 levels in
 // parallel with the compares and picked by the level count.
+//
+// Coverage is read as a signed 16-bit number. A reading of -4096 or below is
+// out of range (the running sum wrapped): the pixel is quantized as full
+// coverage and the wrap strobe reports it. Readings from -4095 to -1 come
+// from rounding and clamp to 0.
 module row_quantizer
   import drumlin_pkg::*;
 (
@@ -16,7 +21,8 @@ module row_quantizer
   input  logic [15:0]  px_area,
   input  logic [239:0] thresholds,
   output logic         lvl_valid,
-  output logic [3:0]   lvl
+  output logic [3:0]   lvl,
+  output logic         coverage_wrapped
 );
 
   logic gclk;
@@ -26,6 +32,7 @@ module row_quantizer
   logic [15:0] sum_base;
   logic [15:0] coverage;
   logic [12:0] coverage_clamped;
+  logic        out_of_range;
   logic [239:0] limit_next;
 
   logic        pixel_valid;
@@ -53,9 +60,14 @@ module row_quantizer
   assign sum_base = px_row_start ? 16'd0 : cover_sum;
   assign coverage = sum_base + px_area;
 
+  // -4096 or below: bit 15 set, and bits 14 to 12 not all set or bits 11 to 0
+  // all clear. Written on the bits, so that -32768 cannot overflow it.
+  assign out_of_range = coverage[15] & (~&coverage[14:12] | ~|coverage[11:0]);
+  assign coverage_wrapped = px_valid & out_of_range;
+
   always_comb begin
     if (coverage[15]) begin
-      coverage_clamped = 13'd0;
+      coverage_clamped = out_of_range ? 13'd4096 : 13'd0;
     end else if (coverage[14:0] > 15'd4096) begin
       coverage_clamped = 13'd4096;
     end else begin
