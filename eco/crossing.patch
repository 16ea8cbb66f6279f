The design's change against release 2.1's RTL (commit d14f763), written by git diff d14f763 -- rtl.
Synthesis of the base layout applies it in reverse, so that the base stages rebuild release 2.1's layout.

diff --git a/rtl/crossing_reset.sv b/rtl/crossing_reset.sv
index 561999e..c56edf8 100644
--- a/rtl/crossing_reset.sv
+++ b/rtl/crossing_reset.sv
@@ -7,7 +7,8 @@ module crossing_reset (
   output logic request,
   output logic acknowledge,
   output logic peer_in_reset,
-  output logic crossing_rst
+  output logic crossing_rst,
+  output logic request_clear
 );
 
   logic peer_acknowledge_sync;
@@ -56,4 +57,10 @@ module crossing_reset (
 
   assign crossing_rst = crossing_hold | !rst_n;
 
+  // REQUEST CLEAR
+  // A sending half clears its request toggle only while the other half holds its crossing reset: at a reset of
+  // the other domain, and at a reset of this domain once the other half has acknowledged it. A toggle cleared at
+  // the reset's first edge would reach the other half ahead of the reset request and land the held copy again.
+  assign request_clear = (crossing_hold & peer_in_reset) | (request & peer_acknowledge_sync);
+
 endmodule
diff --git a/rtl/crossing_send.sv b/rtl/crossing_send.sv
index 5eedc35..cf84fd9 100644
--- a/rtl/crossing_send.sv
+++ b/rtl/crossing_send.sv
@@ -5,6 +5,7 @@ module crossing_send #(
   input  logic             clk,
   input  logic             scan_en,
   input  logic             crossing_rst,
+  input  logic             request_clear,
   input  logic             start,
   input  logic [WIDTH-1:0] data,
   input  logic             acknowledge,   // other domain, not synchronized
@@ -28,7 +29,7 @@ module crossing_send #(
 
   // REQUEST TOGGLE
   always_ff @(posedge clk) begin
-    if (crossing_rst)
+    if (request_clear)
       request <= 1'b0;
     else if (sent)
       request <= !request;
diff --git a/rtl/engine_registers.sv b/rtl/engine_registers.sv
index 95ca156..8f44343 100644
--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -44,9 +44,11 @@ module engine_registers
   logic dclk_request;
   logic dclk_acknowledge;
   logic dclk_crossing_rst;
+  logic dclk_request_clear;
   logic fclk_request;
   logic fclk_acknowledge;
   logic fclk_crossing_rst;
+  logic fclk_request_clear;
   logic dclk_in_reset;
   logic fclk_in_reset;
 
@@ -58,7 +60,8 @@ module engine_registers
     .request          (dclk_request),
     .acknowledge      (dclk_acknowledge),
     .peer_in_reset    (fclk_in_reset),
-    .crossing_rst     (dclk_crossing_rst)
+    .crossing_rst     (dclk_crossing_rst),
+    .request_clear    (dclk_request_clear)
   );
 
   crossing_reset u_crossing_reset_fclk (
@@ -69,7 +72,8 @@ module engine_registers
     .request          (fclk_request),
     .acknowledge      (fclk_acknowledge),
     .peer_in_reset    (dclk_in_reset),
-    .crossing_rst     (fclk_crossing_rst)
+    .crossing_rst     (fclk_crossing_rst),
+    .request_clear    (fclk_request_clear)
   );
 
   // COUNTERS
@@ -124,16 +128,17 @@ module engine_registers
   crossing_send #(
     .WIDTH (CONFIG_BITS)
   ) u_config_send (
-    .clk          (fclk),
-    .scan_en      (scan_en),
-    .crossing_rst (fclk_crossing_rst),
-    .start        (config_pending),
-    .data         ({clear_request, trial_limit}),
-    .acknowledge  (config_acknowledge),
-    .sent         (config_sent),
-    .busy         (config_busy),
-    .request      (config_request),
-    .held_data    (config_held)
+    .clk           (fclk),
+    .scan_en       (scan_en),
+    .crossing_rst  (fclk_crossing_rst),
+    .request_clear (fclk_request_clear),
+    .start         (config_pending),
+    .data          ({clear_request, trial_limit}),
+    .acknowledge   (config_acknowledge),
+    .sent          (config_sent),
+    .busy          (config_busy),
+    .request       (config_request),
+    .held_data     (config_held)
   );
 
   crossing_receive #(
@@ -186,16 +191,17 @@ module engine_registers
   crossing_send #(
     .WIDTH (SNAPSHOT_BITS)
   ) u_snapshot_send (
-    .clk          (dclk),
-    .scan_en      (scan_en),
-    .crossing_rst (dclk_crossing_rst),
-    .start        (1'b1),
-    .data         (snapshot),
-    .acknowledge  (snapshot_acknowledge),
-    .sent         (),
-    .busy         (),
-    .request      (snapshot_request),
-    .held_data    (snapshot_held)
+    .clk           (dclk),
+    .scan_en       (scan_en),
+    .crossing_rst  (dclk_crossing_rst),
+    .request_clear (dclk_request_clear),
+    .start         (1'b1),
+    .data          (snapshot),
+    .acknowledge   (snapshot_acknowledge),
+    .sent          (),
+    .busy          (),
+    .request       (snapshot_request),
+    .held_data     (snapshot_held)
   );
 
   crossing_receive #(
