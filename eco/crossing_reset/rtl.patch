diff -ruN a/rtl/uoc_apb_registers.sv b/rtl/uoc_apb_registers.sv
--- a/rtl/uoc_apb_registers.sv
+++ b/rtl/uoc_apb_registers.sv
@@ -44,6 +44,7 @@
   logic        access_write;
   logic [31:0] access_data;
   logic [1:0]  settle_count;
+  logic        access_open;         // from the end of the setup phase to the completion
   logic        start;
   logic        complete;
   logic [31:0] response_data;
@@ -60,6 +61,7 @@
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       request <= 1'b0;
+      access_open <= 1'b0;
       settle_count <= 2'd3;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
@@ -70,6 +72,11 @@
       end else if (complete) begin
         request <= 1'b0;
       end
+      if (complete) begin
+        access_open <= 1'b0;
+      end else if (apb_psel && !apb_pready) begin
+        access_open <= 1'b1;
+      end
       if (settle_count != 2'd0) begin
         settle_count <= settle_count - 2'd1;
       end
@@ -92,6 +99,7 @@
 
   // CROSSING
   logic request_synced;
+  logic open_synced;
   logic acknowledge;
 
   uoc_synchronizer u_sync_request (
@@ -100,6 +108,12 @@
     .q   (request_synced)
   );
 
+  uoc_synchronizer u_sync_open (
+    .clk (clk),
+    .d   (access_open),
+    .q   (open_synced)
+  );
+
   uoc_synchronizer u_sync_acknowledge (
     .clk (apb_clk),
     .d   (acknowledge),
@@ -109,7 +123,7 @@
   // CLK SIDE
   logic perform;
   logic allowed;
-  logic reset_seen;                 // a core reset since the clk side last saw the request low
+  logic reset_seen;                 // a core reset since the clk side last saw no access open
   logic [1:0] reset_delayed;        // rst_n at the last two edges
 
   assign perform = request_synced && !acknowledge;
@@ -121,12 +135,14 @@
     acknowledge <= request_synced;
   end
 
-  // The synchronized request lags by up to three edges, so a low level seen in the
-  // first two cycles after a reset may predate it. The flag is kept through them, and
-  // a request raised before the reset ended is then answered with an error.
+  // The synchronized levels lag by up to three edges, so a low level seen in the first
+  // two cycles after a reset may predate it. The flag is kept through them, and an access
+  // opened before the reset ended is then answered with an error. The open level rises
+  // at the end of the setup phase even where the previous acknowledge holds the request
+  // back, so such a request still finds the flag.
   always_ff @(posedge clk) begin
     reset_delayed <= {reset_delayed[0], rst_n};
-    reset_seen <= !rst_n || (reset_seen && (request_synced || !(&reset_delayed)));
+    reset_seen <= !rst_n || (reset_seen && (request_synced || open_synced || !(&reset_delayed)));
   end
 
   // DECODE
