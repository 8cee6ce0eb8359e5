--- a/rtl/demapper.sv
+++ b/rtl/demapper.sv
@@ -33,7 +33,10 @@
 
   // resets
 
+  // line_rst is also the asynchronous set of the ring node's line reset catch
+  /* verilator lint_off SYNCASYNCNET */
   logic line_rst;
+  /* verilator lint_on SYNCASYNCNET */
   logic ring_rst;
 
   reset_sync u_line_reset (
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -109,9 +109,12 @@
   logic                     snapshot_clk;
   logic [SNAPSHOT_BITS-1:0] snapshot;
 
+  // The handshake keeps its state through a line reset, so that the snapshot
+  // is loaded again only for a request that the reset did not answer. A
+  // cleared acknowledge would reload it while a copy of the old value runs.
   bit_sync u_request_sync (
     .clk (line_clk),
-    .rst (line_rst),
+    .rst (1'b0),
     .d   (request),
     .q   (request_line)
   );
@@ -119,9 +122,7 @@
   assign capture = !line_rst && request_line != acknowledge;
 
   always_ff @(posedge line_clk) begin
-    if (line_rst) begin
-      acknowledge <= 1'b0;
-    end else begin
+    if (!line_rst) begin
       acknowledge <= request_line;
     end
   end
@@ -160,10 +161,22 @@
     .q   (acknowledge_ring)
   );
 
+  // A line reset of any length sets the catch at once, and the catch holds
+  // until the synchronizer has taken it, so no reset falls between samples.
+  logic line_reset_caught;
+
+  always_ff @(posedge ring_clk or posedge line_rst) begin
+    if (line_rst) begin
+      line_reset_caught <= 1'b1;
+    end else if (ring_rst || line_in_reset) begin
+      line_reset_caught <= 1'b0;
+    end
+  end
+
   bit_sync u_line_reset_sync (
     .clk (ring_clk),
     .rst (ring_rst),
-    .d   (line_rst),
+    .d   (line_reset_caught),
     .q   (line_in_reset)
   );
 
@@ -180,7 +193,9 @@
   end
 
   assign settled = settle[2];
-  assign caught_up = settled && acknowledge_ring == request;
+  // No request is raised while the line domain is in reset, so that an
+  // acknowledge that was never cleared is known again before the next one.
+  assign caught_up = settled && acknowledge_ring == request && !line_in_reset;
   assign copy = caught_up && acknowledge_ring != acknowledge_seen && !line_in_reset;
 
   always_ff @(posedge ring_clk) begin
