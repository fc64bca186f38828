diff -ruN a/rtl/uoc.sv b/rtl/uoc.sv
--- a/rtl/uoc.sv
+++ b/rtl/uoc.sv
@@ -82,6 +82,8 @@
   logic                      scan_valid;
   logic [2:0]                queue_count;
   logic                      lookup_disable;
+  logic                      move_elim_disable;
+  logic                      zero_idiom_disable;
   logic                      invalidate;
 
   logic [AddressWidth-1:0]   fill_head_addr;
@@ -276,6 +278,8 @@
     .data_last       (data_last),
     .data_zero_marks (data_zero_marks),
     .data_move_marks (data_move_marks),
+    .move_elim_disable  (move_elim_disable),
+    .zero_idiom_disable (zero_idiom_disable),
     .line_ops        (line_ops),
     .line_imm        (line_imm),
     .line_addr       (line_addr),
@@ -361,6 +365,8 @@
     .line_event     (line_event),
     .line_ops       (line_event_ops),
     .lookup_disable (lookup_disable),
+    .move_elim_disable  (move_elim_disable),
+    .zero_idiom_disable (zero_idiom_disable),
     .invalidate     (invalidate)
   );
 
diff -ruN a/rtl/uoc_apb_registers.sv b/rtl/uoc_apb_registers.sv
--- a/rtl/uoc_apb_registers.sv
+++ b/rtl/uoc_apb_registers.sv
@@ -25,6 +25,8 @@
   input  logic        line_event,
   input  logic [3:0]  line_ops,
   output logic        lookup_disable,
+  output logic        move_elim_disable,
+  output logic        zero_idiom_disable,
   output logic        invalidate
 );
 
@@ -145,7 +147,7 @@
     if (access_word == WORD_ID) begin
       read_data = BLOCK_ID;
     end else if (access_word == WORD_CTRL) begin
-      read_data = {31'd0, lookup_disable};
+      read_data = {29'd0, zero_idiom_disable, move_elim_disable, lookup_disable};
     end else if (access_word == WORD_INVALIDATE) begin
       read_data = '0;
     end else if (|counter_selected) begin
@@ -222,6 +224,17 @@
     end
   end
 
+  // DEFEATURE BITS
+  always_ff @(posedge register_clk) begin
+    if (!rst_n) begin
+      move_elim_disable <= 1'b0;
+      zero_idiom_disable <= 1'b0;
+    end else if (write_ctrl) begin
+      move_elim_disable <= access_data[1];
+      zero_idiom_disable <= access_data[2];
+    end
+  end
+
   // COUNTERS
   // In register order: responses, hits, fills, evictions, flushes, lines, ops
   logic [31:0] increment [COUNTERS];
diff -ruN a/rtl/uoc_data_read.sv b/rtl/uoc_data_read.sv
--- a/rtl/uoc_data_read.sv
+++ b/rtl/uoc_data_read.sv
@@ -20,6 +20,10 @@
   input  logic [Slots-1:0]          data_zero_marks,
   input  logic [Slots-1:0]          data_move_marks,
 
+  // DEFEATURE BITS
+  input  logic                      move_elim_disable,
+  input  logic                      zero_idiom_disable,
+
   // DATA REGISTER
   output logic [LineOpsWidth-1:0]   line_ops,
   output logic [ImmediateWidth-1:0] line_imm,
@@ -78,14 +82,16 @@
   assign bank_imm = imm_half ? imm_read_data[1] : imm_read_data[0];
 
   // DATA REGISTER
+  // The defeature bits clear the marks as a line enters SCAN, so the stored line keeps them
+  // and a line already in SCAN or the queue is not changed by a write of CTRL.
   always_ff @(posedge gated_clk) begin
     if (line_load) begin
       line_ops <= bank_ops;
       line_imm <= bank_imm;
       line_addr <= data_addr;
       line_last <= data_last;
-      line_zero_marks <= data_zero_marks;
-      line_move_marks <= data_move_marks;
+      line_zero_marks <= data_zero_marks & ~{Slots{zero_idiom_disable}};
+      line_move_marks <= data_move_marks & ~{Slots{move_elim_disable}};
     end
   end
 
