diff -ruN a/rtl/uoc_apb_registers.sv b/rtl/uoc_apb_registers.sv
--- a/rtl/uoc_apb_registers.sv
+++ b/rtl/uoc_apb_registers.sv
@@ -30,7 +30,7 @@
   output logic        invalidate
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h554F_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h554F_4302;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
   localparam logic [9:0] WORD_INVALIDATE = 10'h002;
@@ -147,7 +147,7 @@
     if (access_word == WORD_ID) begin
       read_data = BLOCK_ID;
     end else if (access_word == WORD_CTRL) begin
-      read_data = {29'd0, zero_idiom_disable, move_elim_disable, lookup_disable};
+      read_data = {28'd0, count_freeze, zero_idiom_disable, move_elim_disable, lookup_disable};
     end else if (access_word == WORD_INVALIDATE) begin
       read_data = '0;
     end else if (|counter_selected) begin
@@ -191,14 +191,17 @@
   // EVENT REGISTER
   // Events are registered once before counting, because lkp_flush and
   // ren_ready arrive late in the cycle and cannot reach a 32-bit adder.
+  // The counter freeze masks them here, so that an event registered before
+  // the freeze is still counted.
   logic [5:0] event_delayed;
   logic [3:0] line_ops_delayed;
+  logic       count_freeze;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_delayed <= '0;
     end else begin
-      event_delayed <= {line_event, flush_event, evict_event, fill_event, hit_event, rsp_event};
+      event_delayed <= {line_event, flush_event, evict_event, fill_event, hit_event, rsp_event} & ~{6{count_freeze}};
     end
   end
 
@@ -235,6 +238,15 @@
     end
   end
 
+  // COUNTER FREEZE
+  always_ff @(posedge register_clk) begin
+    if (!rst_n) begin
+      count_freeze <= 1'b0;
+    end else if (write_ctrl) begin
+      count_freeze <= access_data[3];
+    end
+  end
+
   // COUNTERS
   // In register order: responses, hits, fills, evictions, flushes, lines, ops
   logic [31:0] increment [COUNTERS];
