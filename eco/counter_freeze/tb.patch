diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -14,7 +14,7 @@
 BENCH_FILES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TB)
 BENCH_RUNS ?= test=workload test=idle test=random,seed=1 test=random,seed=2 test=invalidate \
               test=fill_lookup test=resets test=apb test=scan test=miss_flush \
-              test=defeature,seed=1 test=defeature,seed=2
+              test=defeature,seed=1 test=defeature,seed=2 test=freeze,seed=1 test=freeze,seed=2
 BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
 
 .PHONY: bench bench-build
diff -ruN a/tb/reset_check_tb.sv b/tb/reset_check_tb.sv
--- a/tb/reset_check_tb.sv
+++ b/tb/reset_check_tb.sv
@@ -10,7 +10,8 @@
   localparam int  WaitLimit = 40;
   localparam logic [47:0] HitAddress = 48'h0000_1234_5660;
   localparam logic [47:0] MissAddress = 48'h0000_0bad_0060;
-  localparam logic [31:0] IdValue = 32'h554F_4301;
+  localparam logic [31:0] IdValue = 32'h554F_4302;
+  localparam logic [31:0] CountFreeze = 32'h0000_0008;
 
   logic         clk = 1'b0;
   logic         apb_clk = 1'b0;
@@ -138,6 +139,35 @@
     apb_paddr = 'x;
   endtask
 
+  // CTRL after a reset: bit 3, COUNT_FREEZE, must be known and clear.
+  task automatic check_ctrl(string after);
+    logic [31:0] data;
+    logic        error;
+    apb_access(1'b0, 12'h004, 'x, data, error);
+    if (error !== 1'b0 || $isunknown(data[3]) || data[3] !== 1'b0)
+      report($sformatf("CTRL reads %h with apb_pslverr %b after %s, bit 3 must be known and 0", data, error, after));
+  endtask
+
+  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
+                            output logic error);
+    @(negedge apb_clk);
+    apb_psel = 1'b1;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = wdata;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    wait_for(apb_pready, $sformatf("apb_pready for the access to %h", address), 1'b0);
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    @(negedge apb_clk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'bx;
+    apb_paddr = 'x;
+    apb_pwdata = 'x;
+  endtask
+
   function automatic logic [63:0] op(int slot);
     return 64'h0000_0000_0012_3400 | 64'(slot);
   endfunction
@@ -177,15 +207,37 @@
   endtask
 
   initial begin
+    logic [31:0] data;
+    logic        error;
     wait (rst_n && apb_rst_n);
     repeat (4) @(negedge clk);
     read_id();
+    check_ctrl("both resets");
     fill_line();
     repeat (10) @(negedge clk);
     look_up(HitAddress, 1'b1);
     repeat (4) @(negedge clk);
     look_up(MissAddress, 1'b0);
     repeat (20) @(negedge clk);
+
+    // each reset alone, with the bit set before the core reset
+    // rst_n changes just after a falling edge, so that an edge has sampled it low before the
+    // output checks next look.
+    apb_access(1'b1, 12'h004, CountFreeze, data, error);
+    @(negedge clk);
+    #(0.1);
+    rst_n = 1'b0;
+    repeat (CoreResetCycles) @(negedge clk);
+    #(0.1);
+    rst_n = 1'b1;
+    repeat (8) @(negedge clk);
+    check_ctrl("a core reset");
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (ApbResetCycles) @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    check_ctrl("an APB reset");
+    repeat (20) @(negedge clk);
     if (errors == 0) $display("RESET CHECK PASS: %0d clk and %0d apb_clk edges checked", core_edges, apb_edges);
     else $error("RESET CHECK FAIL: %0d errors, %0d after both resets were released", errors, released_errors);
     $finish;
diff -ruN a/tb/uoc_tb.sv b/tb/uoc_tb.sv
--- a/tb/uoc_tb.sv
+++ b/tb/uoc_tb.sv
@@ -93,7 +93,10 @@
   logic [2:1] model_defeature;
   logic [31:0] model_counter [COUNTERS];
   bit counter_known [COUNTERS];
-  longint events_total [COUNTERS];    // every counted event, never loaded or reset
+  longint events_total [COUNTERS];    // every event, frozen or not, never loaded or reset
+  bit model_freeze;
+  logic [31:0] counter_either [COUNTERS];   // events that COUNT_FREEZE may or may not have held back
+  int either_events [COUNTERS];
 
   lookup_t pending [$];
   line_t expected [$];
@@ -118,6 +121,7 @@
   bit exact_fills = 1'b0;             // fills are written at the edge that ends their reservation
   bit ready_seen = 1'b0;
   int ready_low_run = 0;
+  int run_fills = 0;                  // fills of the run already written
   bit run_had_lookup = 1'b0;
   int last_fill_write_edge = -1;
   int strict_from_edge = -1;          // lookups from this edge on count as free of back-pressure
@@ -139,6 +143,7 @@
   localparam real APB_PERIOD_NS = 10.0;
   bit ctrl_write_open = 1'b0;         // a CTRL write in traffic that has not yet reached every line
   logic [2:1] ctrl_write_value = 2'b00;
+  bit ctrl_write_freeze = 1'b0;
   int ctrl_writes = 0;
   int exact_writes = 0;
   bit ctrl_write_exact;               // performed at the third or fourth clk edge after its setup phase
@@ -152,6 +157,20 @@
   int boundary_lines [3];             // lines answered at the third, fourth and fifth edge
   int setting_lines [4];              // lines transferred, by the CTRL bits 2:1 that they followed
 
+  // COUNTER FREEZE
+  localparam int FREEZE_EITHER = 2;
+  localparam int HISTORY = 256;
+  int edge_freeze = 0;                // COUNT_FREEZE as the events of this edge see it, or either
+  int freeze_history [HISTORY];       // edge_freeze of the last edges, for fills written in a run
+  int window_history [HISTORY];       // 1 + 3 * new bit + edge - 3 at the third to fifth edge of a write
+  int window_events [2][3][COUNTERS]; // events at those edges, by new bit and edge
+  int freeze_writes [2];
+  bit fills_held = 1'b0;              // random traffic offers no fill
+  int fill_event_edge = -1;           // the last fill written, and the edges since the one before
+  int fill_period = 0;
+  real clk_rise_ns = 0.0;
+  real apb_rise_ns = 0.0;
+
   // TRAFFIC STATE
   logic [47:0] pool [$];
   logic [47:0] cold_pool [$];
@@ -260,18 +279,33 @@
     end
     model_disable = 1'b0;
     model_defeature = 2'b00;
+    model_freeze = 1'b0;
     for (int counter = 0; counter < COUNTERS; counter++) begin
       model_counter[counter] = '0;
       counter_known[counter] = 1'b1;
+      counter_either[counter] = '0;
+      either_events[counter] = 0;
     end
     pending.delete();
     expected.delete();
     fills_waiting.delete();
   endfunction
 
-  function automatic void model_count(int counter, int amount = 1);
-    model_counter[counter] += 32'(amount);
+  // An event at an edge is counted unless COUNT_FREEZE was set before that edge. A fill
+  // written in a run of reservations is modelled after its own edge, which event_edge names.
+  function automatic void model_count(int counter, int amount = 1, int event_edge = -1);
+    int slot = (event_edge < 0 ? edge_count : event_edge) % HISTORY;
     events_total[counter] += amount;
+    if (window_history[slot] != 0)
+      window_events[(window_history[slot] - 1) / 3][(window_history[slot] - 1) % 3][counter] += amount;
+    case (freeze_history[slot])
+      0: model_counter[counter] += 32'(amount);
+      1: ;
+      default: begin
+        counter_either[counter] += 32'(amount);
+        either_events[counter]++;
+      end
+    endcase
   endfunction
 
   function automatic int model_find(logic [47:0] address);
@@ -282,10 +316,12 @@
     return -1;
   endfunction
 
-  function automatic void model_fill(fill_t fill);
+  function automatic void model_fill(fill_t fill, int event_edge = -1);
     int row = int'(set_of(fill.address));
     int way = model_find(fill.address);
     bit evict = 1'b0;
+    fill_period = (event_edge < 0 ? edge_count : event_edge) - fill_event_edge;
+    fill_event_edge = event_edge < 0 ? edge_count : event_edge;
     if (way < 0)
       for (int candidate = 7; candidate >= 0; candidate--)
         if (!model_valid[row][candidate])
@@ -300,9 +336,9 @@
     model_ops[row][way] = scan_line(fill.ops, fill.last);
     model_imm[row][way] = fill.imm;
     model_tree[row] = plru_touch(model_tree[row], 3'(way));
-    model_count(COUNTER_FILL);
+    model_count(COUNTER_FILL, 1, event_edge);
     if (evict)
-      model_count(COUNTER_EVICT);
+      model_count(COUNTER_EVICT, 1, event_edge);
   endfunction
 
   function automatic logic [719:0] model_tagged(int row, int way, logic [2:1] setting);
@@ -367,6 +403,7 @@
     int write_edge = 0;
 
     edge_count++;
+    clk_rise_ns = $realtime;
     if (trace_from >= 0 && edge_count >= trace_from)
       $display("edge %0d rst_n %b lkp %b%b %h flush %b rsp %b%b fill %b%b %h ren %b%b %h pend %0d exp %0d",
                edge_count, rst_n, lkp_valid, lkp_ready, lkp_addr, lkp_flush, rsp_valid, rsp_hit,
@@ -400,6 +437,7 @@
       head_first_edge = -1;
       ready_seen = 1'b0;
       ready_low_run = 0;
+      run_fills = 0;
       lookup_wait = 0;
       fill_wait = 0;
       hold_line = 1'b0;
@@ -412,6 +450,37 @@
     if (ren_ready !== 1'b1)
       last_backpressure_edge = edge_count;
 
+    // A write of CTRL is performed at the third or fourth clk edge after its setup phase
+    // ends, if that comes three apb_clk cycles or more after the previous access completed
+    // and after the APB reset, and otherwise before apb_pready rises. Events at the fourth
+    // edge, or in the whole window of a write without a known edge, may see either value of
+    // COUNT_FREEZE. This comes first, because every event of the edge depends on it.
+    edge_freeze = model_freeze;
+    window_history[edge_count % HISTORY] = 0;
+    if (ctrl_write_open && setup_end_ns >= 0.0 && $realtime > setup_end_ns) begin
+      bit changes = ctrl_write_freeze != model_freeze;
+      ctrl_write_edges++;
+      write_edge = ctrl_write_edges;
+      if (write_edge == 1) begin
+        ctrl_write_exact = setup_end_ns - ctrl_previous_end_ns > 2.5 * APB_PERIOD_NS
+                           && setup_end_ns - apb_reset_end_ns > 2.5 * APB_PERIOD_NS;
+        exact_writes += ctrl_write_exact;
+        if (changes)
+          freeze_writes[ctrl_write_freeze]++;
+      end
+      if (changes && ctrl_write_exact && write_edge >= 3 && write_edge <= 5)
+        window_history[edge_count % HISTORY] = 1 + 3 * ctrl_write_freeze + write_edge - 3;
+      if (changes && (!ctrl_write_exact || write_edge == 4))
+        edge_freeze = FREEZE_EITHER;
+      if (ctrl_write_exact ? write_edge >= 5 : ready_rise_ns >= 0.0 && $realtime > ready_rise_ns) begin
+        model_defeature = ctrl_write_value;
+        model_freeze = ctrl_write_freeze;
+        edge_freeze = model_freeze;
+        ctrl_write_open = 1'b0;
+      end
+    end
+    freeze_history[edge_count % HISTORY] = edge_freeze;
+
     // rename transfer
     if (ren_valid === 1'b1) begin
       if (expected.size() == 0) begin
@@ -455,23 +524,6 @@
       end
     end
 
-    // A write of CTRL bits 2:1 is performed at the third or fourth clk edge after its setup
-    // phase ends, if that comes three apb_clk cycles or more after the previous access
-    // completed and after the APB reset, and otherwise before apb_pready rises.
-    if (ctrl_write_open && setup_end_ns >= 0.0 && $realtime > setup_end_ns) begin
-      ctrl_write_edges++;
-      write_edge = ctrl_write_edges;
-      if (write_edge == 1) begin
-        ctrl_write_exact = setup_end_ns - ctrl_previous_end_ns > 2.5 * APB_PERIOD_NS
-                           && setup_end_ns - apb_reset_end_ns > 2.5 * APB_PERIOD_NS;
-        exact_writes += ctrl_write_exact;
-      end
-      if (ctrl_write_exact ? write_edge >= 5 : ready_rise_ns >= 0.0 && $realtime > ready_rise_ns) begin
-        model_defeature = ctrl_write_value;
-        ctrl_write_open = 1'b0;
-      end
-    end
-
     // response
     response = rsp_valid === 1'b1;
     miss = 1'b0;
@@ -558,26 +610,34 @@
 
     // Fill reservations: lkp_ready is low in the cycle before a fill's first slot and in that
     // slot, and the fill is written at the edge that ends the following cycle. Back-to-back
-    // reservations are accepted only while no lookup is offered.
+    // reservations are accepted only while no lookup is offered. In such a run the fills are
+    // written at its third, fifth and later odd edges, and the last at the edge where
+    // lkp_ready rises again.
     if (exact_fills) begin
       if (lkp_ready !== 1'b1) begin
         if (ready_seen) begin
           ready_low_run++;
           run_had_lookup |= lkp_valid === 1'b1;
+          if (ready_low_run >= 3 && ready_low_run % 2 != 0 && !run_had_lookup && fills_waiting.size() != 0) begin
+            model_fill(fills_waiting.pop_front());
+            reservations++;
+            run_fills++;
+          end
         end
       end else begin
         if (ready_low_run != 0) begin
-          int count = ready_low_run / 2;
-          if (ready_low_run % 2 != 0 || count > fills_waiting.size() || (run_had_lookup && count != 1))
+          int count = ready_low_run / 2 - run_fills;
+          if (ready_low_run % 2 != 0 || count > fills_waiting.size() || (run_had_lookup && ready_low_run != 2))
             fail($sformatf("lkp_ready low for %0d cycles with %0d fills waiting%s", ready_low_run,
-                           fills_waiting.size(), run_had_lookup ? " and a lookup offered" : ""));
+                           fills_waiting.size() + run_fills, run_had_lookup ? " and a lookup offered" : ""));
           for (int index = 0; index < count && fills_waiting.size() != 0; index++) begin
-            model_fill(fills_waiting.pop_front());
+            model_fill(fills_waiting.pop_front(), edge_count - 2 * (count - 1 - index));
             reservations++;
           end
           last_fill_write_edge = edge_count;
         end
         ready_low_run = 0;
+        run_fills = 0;
         run_had_lookup = 1'b0;
         ready_seen = 1'b1;
       end
@@ -992,6 +1052,9 @@
   always @(posedge apb_rst_n)
     apb_reset_end_ns = $realtime;
 
+  always @(posedge apb_clk)
+    apb_rise_ns = $realtime;
+
   task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
     logic [31:0] ignored;
     logic error;
@@ -1029,12 +1092,12 @@
     wait (!either_window);
   endtask
 
-  // A write of CTRL bits 2:1, bit 0 clear and bits 31:3 drawn, while lines are answered. It
+  // A write of CTRL bits 3:1, bit 0 clear and bits 31:4 drawn, while lines are answered. It
   // starts more than an apb_clk cycle after the previous access completed, so that its setup
   // phase ends three cycles or more after that and the monitor knows its edge.
-  task automatic ctrl_write_in_traffic(logic [2:1] setting);
+  task automatic ctrl_write_in_traffic(logic [2:1] setting, bit freeze = 1'b0);
     logic [63:0] bits = core_random64();
-    logic [31:0] data = {bits[31:3], setting, 1'b0};
+    logic [31:0] data = {bits[31:4], freeze, setting, 1'b0};
     while ($realtime < access_end_ns + 1.5 * APB_PERIOD_NS)
       next_cycle();
     setup_end_ns = -1.0;
@@ -1042,25 +1105,48 @@
     ctrl_previous_end_ns = access_end_ns;
     ctrl_write_edges = 0;
     ctrl_write_value = setting;
+    ctrl_write_freeze = freeze;
     ctrl_writes++;
     ctrl_write_open = 1'b1;
     apb_write(OFFSET_CTRL, data);
     wait (!ctrl_write_open);
-    apb_check(OFFSET_CTRL, {29'd0, setting, 1'b0}, $sformatf("CTRL after a write of %h in traffic", data));
+    apb_check(OFFSET_CTRL, {28'd0, freeze, setting, 1'b0}, $sformatf("CTRL after a write of %h in traffic", data));
   endtask
 
+  // Events at the fourth edge of a write of COUNT_FREEZE may be counted or not: a counter then
+  // reads the model's value or that plus those events, and OP_COUNT takes the ops of a line
+  // exactly when LINE_COUNT takes the line. The reading settles the model.
   task automatic check_counters(string where);
+    bit took [COUNTERS];
     for (int counter = 0; counter < COUNTERS; counter++) begin
       logic [31:0] data;
+      logic [31:0] above;
       apb_read(counter_offset(counter), data);
-      if (counter_known[counter] && data !== model_counter[counter])
-        fail($sformatf("%s %s reads %0d, expected %0d", where, counter_name(counter), data, model_counter[counter]));
+      above = data - model_counter[counter];
+      took[counter] = either_events[counter] != 0 && above === counter_either[counter];
+      if (!counter_known[counter])
+        continue;
+      if (either_events[counter] > 1 ? above > counter_either[counter] : above !== 32'd0 && !took[counter]) begin
+        fail($sformatf("%s %s reads %0d, expected %0d%s", where, counter_name(counter), data, model_counter[counter],
+                       either_events[counter] != 0 ? $sformatf(" plus 0 or %0d", counter_either[counter]) : ""));
+        continue;
+      end
+      model_counter[counter] = data;
+    end
+    if (either_events[COUNTER_LINE] == 1 && either_events[COUNTER_OP] == 1 && took[COUNTER_LINE] != took[COUNTER_OP])
+      fail($sformatf("%s the line at the edge of a COUNT_FREEZE write is %0scounted in LINE_COUNT and %0scounted in OP_COUNT",
+                     where, took[COUNTER_LINE] ? "" : "not ", took[COUNTER_OP] ? "" : "not "));
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      counter_either[counter] = '0;
+      either_events[counter] = 0;
     end
   endtask
 
   task automatic set_counter(int counter, logic [31:0] value);
     apb_write(counter_offset(counter), value);
     model_counter[counter] = value;
+    counter_either[counter] = '0;
+    either_events[counter] = 0;
   endtask
 
   // RANDOM TRAFFIC
@@ -1095,8 +1181,10 @@
         fill_busy_until[set_of(fill_addr)] = edge_count + FILL_SETTLE;
         fill_valid = 1'b0;
       end
-      // a fill taken during a register write could be lost, so only refills are offered then
-      if (fill_valid && either_window && !fill_is_refill)
+      // A fill taken during a register write could be lost, so only refills are offered then.
+      // Around a write of COUNT_FREEZE no fill may be in flight, because its write edge is
+      // known only within FILL_SETTLE.
+      if (fill_valid && (either_window || fills_held) && !fill_is_refill)
         fill_valid = 1'b0;
       lkp_flush = 1'b0;
 
@@ -1147,7 +1235,7 @@
           set_fill(refill_requests.pop_front());
           fill_is_refill = 1'b1;
         end
-      end else if (!fill_valid && !either_window && chance(traffic_fill_percent) && pool.size() != 0) begin
+      end else if (!fill_valid && !either_window && !fills_held && chance(traffic_fill_percent) && pool.size() != 0) begin
         logic [47:0] address = pool[core_random(pool.size())];
         if (!set_has_lookup(int'(set_of(address))) && !set_quarantined[set_of(address)]) begin
           set_fill(address);
@@ -1816,20 +1904,21 @@
     for (int counter = 0; counter < COUNTERS; counter++)
       set_counter(counter, 32'h0);
 
-    // CTRL holds bits 2:0, ID ignores writes, INVALIDATE reads as zero
+    // CTRL holds bits 3:0, ID ignores writes, INVALIDATE reads as zero
     phase = "CTRL, ID and INVALIDATE";
     apb_write(OFFSET_CTRL, 32'hFFFF_FFFF);
     model_disable = 1'b1;
     model_defeature = 2'b11;
-    apb_check(OFFSET_CTRL, 32'h7, "CTRL after writing all ones");
+    model_freeze = 1'b1;
+    apb_check(OFFSET_CTRL, 32'hF, "CTRL after writing all ones");
     for (int index = 0; index < 8; index++)
       probe(pool[index]);
     offer_random_fill(pool[30]);
     quiesce();
-    // bits 2:1 stay set, so the hits below are tagged without marks
+    // bits 3:1 stay set, so the hits below are tagged without marks and not counted
     apb_write(OFFSET_CTRL, 32'hFFFF_FFFE);
     model_disable = 1'b0;
-    apb_check(OFFSET_CTRL, 32'h6, "CTRL after writing bit 0 clear");
+    apb_check(OFFSET_CTRL, 32'hE, "CTRL after writing bit 0 clear");
     for (int index = 0; index < 8; index++)
       probe(pool[index]);
     probe(pool[30]);
@@ -1854,6 +1943,7 @@
     apb_write(12'h005, 32'h1);
     model_disable = 1'b1;
     model_defeature = 2'b00;
+    model_freeze = 1'b0;
     apb_check(12'h007, 32'h1, "CTRL at offset 7");
     apb_write(12'h006, 32'h0);
     model_disable = 1'b0;
@@ -2273,10 +2363,11 @@
     end
   endtask
 
-  task automatic set_ctrl(logic [2:0] value);
-    apb_write(OFFSET_CTRL, {29'd0, value});
+  task automatic set_ctrl(logic [3:0] value);
+    apb_write(OFFSET_CTRL, {28'd0, value});
     model_disable = value[0];
     model_defeature = value[2:1];
+    model_freeze = value[3];
   endtask
 
   // The first lines filled and hit after a core reset are tagged in full, and CTRL then
@@ -2318,6 +2409,7 @@
       apb_write(OFFSET_CTRL, data);
       model_disable = data[0];
       model_defeature = data[2:1];
+      model_freeze = data[3];
       apb_check(OFFSET_CTRL, data & CTRL_BITS, $sformatf("CTRL after a write of %h", data));
       for (int index = 0; index < 8; index++)
         probe(pick_held_line());
@@ -2501,6 +2593,309 @@
     check_counters("after the defeature run");
   endtask
 
+  // TEST: COUNTER FREEZE
+  // Traffic around the writes of COUNT_FREEZE, by kind: 0 a hit every cycle, 1 hits with
+  // back-pressure and flushes, 2 fills back to back into full sets, 3 fills against a lookup
+  // every cycle, 4 random traffic. Kinds 0 to 3 look up only sets 0 to 31 and fill only sets
+  // 40 to 63, so that every fill is written at an edge that the monitor knows.
+  localparam int FREEZE_ROUNDS = 16;
+  localparam int FREEZE_KIND [FREEZE_ROUNDS] = '{0, 2, 1, 3, 2, 0, 2, 1, 3, 2, 0, 2, 3, 1, 4, 4};
+  bit stream_stop = 1'b0;
+  logic [47:0] hit_lines [$];
+
+  function automatic logic [47:0] freeze_fill_address(int kind);
+    return random_address(kind == 2 ? 40 + core_random(8) : 48 + core_random(16));
+  endfunction
+
+  // Kind 1 flushes at every edge while a write of CTRL is open, so that flushes meet its
+  // third, fourth and fifth edges.
+  task automatic freeze_stream(int kind);
+    int pressure_left = 0;
+    exact_fills = kind != 1;
+    ren_ready = 1'b1;
+    lkp_valid = kind != 2;
+    lkp_addr = hit_lines[core_random(hit_lines.size())];
+    if (kind >= 2)
+      set_fill(freeze_fill_address(kind));
+    while (!stream_stop) begin
+      next_cycle();
+      if (lookup_taken)
+        lkp_addr = hit_lines[core_random(hit_lines.size())];
+      if (fill_taken)
+        set_fill(freeze_fill_address(kind));
+      if (kind == 1) begin
+        lkp_flush = ctrl_write_open || chance(30);
+        pressure_left--;
+        if (pressure_left <= 0) begin
+          ren_ready = !ren_ready;
+          pressure_left = ren_ready ? 4 + core_random(20) : 2 + core_random(10);
+        end
+      end
+    end
+    lkp_valid = 1'b0;
+    fill_valid = 1'b0;
+    lkp_flush = 1'b0;
+  endtask
+
+  // Fills come at a steady rate in kinds 2 and 3, so the write is started at the apb_clk
+  // edge that puts a fill on the third or on the fifth edge after its setup phase, by turns.
+  // The setup phase ends at the second apb_clk edge after the write starts.
+  int fill_targets [2];
+
+  task automatic align_with_fills(bit freeze);
+    int target = fill_targets[freeze] % 2 != 0 ? 5 : 3;
+    fill_targets[freeze]++;
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      real setup_end = apb_rise_ns + 2.0 * APB_PERIOD_NS;
+      int setup_edge = edge_count + int'($floor((setup_end - clk_rise_ns) / period_ns));
+      if (fill_period > 0 && (setup_edge + target - fill_event_edge) % fill_period == 0)
+        return;
+      @(posedge apb_clk);
+      next_cycle();
+    end
+  endtask
+
+  // Random traffic holds its fills back from FILL_SETTLE cycles before a write of
+  // COUNT_FREEZE until the write has reached every event.
+  task automatic write_freeze(bit freeze, int kind);
+    fills_held = kind == 4;
+    if (fills_held)
+      wait_cycles(FILL_SETTLE + 2);
+    while ($realtime < access_end_ns + 1.5 * APB_PERIOD_NS)
+      next_cycle();
+    if (kind == 2 || kind == 3)
+      align_with_fills(freeze);
+    ctrl_write_in_traffic(model_defeature, freeze);
+    fills_held = 1'b0;
+  endtask
+
+  function automatic logic [31:0] counter_value();
+    logic [63:0] bits = core_random64();
+    return chance(50) ? 32'hFFFF_FFF0 | 32'(bits[3:0]) : bits[31:0];
+  endfunction
+
+  // The counters are read frozen while the traffic goes on, and again after it.
+  task automatic freeze_round(int kind, bit write_counters);
+    phase = $sformatf("COUNT_FREEZE set and cleared in traffic of kind %0d", kind);
+    stream_stop = 1'b0;
+    exact_fills = 1'b0;
+    fork
+      if (kind == 4)
+        traffic(60000);
+      else
+        freeze_stream(kind);
+      begin
+        wait_cycles(20 + core_random(40));
+        write_freeze(1'b1, kind);
+        wait_cycles(core_random(40));
+        check_counters("frozen in traffic,");
+        if (write_counters) begin
+          for (int counter = 0; counter < COUNTERS; counter++)
+            set_counter(counter, counter_value());
+          check_counters("written while frozen in traffic,");
+        end
+        write_freeze(1'b0, kind);
+        wait_cycles(20 + core_random(40));
+        stream_stop = 1'b1;
+        traffic_stop = 1'b1;
+      end
+    join
+    quiesce();
+    check_counters("after COUNT_FREEZE was cleared,");
+  endtask
+
+  task automatic test_freeze();
+    logic [47:0] lines [$];
+    int stalls = 0;
+
+    // ID, then every value of CTRL bits 3:0 read back with hits under each
+    phase = "ID and CTRL read-back";
+    apb_check(OFFSET_ID, ID_VALUE, "ID");
+    apb_check(OFFSET_CTRL, 32'h0, "CTRL after reset");
+    for (int index = 0; index < 64; index++) begin
+      hit_lines.push_back(random_address(index % 32));
+      offer_random_fill(hit_lines[index]);
+    end
+    for (int index = 0; index < 64; index++)
+      offer_random_fill(random_address(40 + index % 8));
+    quiesce();
+    for (int step = 0; step < 16; step++) begin
+      logic [63:0] bits = core_random64();
+      logic [31:0] data = {bits[31:4], 4'((step * 7 + seed) % 16)};
+      apb_write(OFFSET_CTRL, data);
+      model_disable = data[0];
+      model_defeature = data[2:1];
+      model_freeze = data[3];
+      apb_check(OFFSET_CTRL, data & CTRL_BITS, $sformatf("CTRL after a write of %h", data));
+      for (int index = 0; index < 4; index++)
+        probe(hit_lines[core_random(hit_lines.size())]);
+      offer_random_fill(freeze_fill_address(3));
+      quiesce(FILL_SETTLE);
+    end
+    set_ctrl(4'h0);
+    check_counters("after the read-back,");
+
+    // set and cleared in each kind of traffic, with counters written while frozen
+    for (int round = 0; round < FREEZE_ROUNDS; round++) begin
+      if (FREEZE_KIND[round] == 4 && FREEZE_KIND[round - 1] != 4) begin
+        make_pool(6, 11, 10);
+        fill_pool(40);
+        quiesce();
+      end
+      freeze_round(FREEZE_KIND[round], round % 3 == 1);
+    end
+
+    // A core reset in traffic while frozen clears the bit and the counters, and a flush in
+    // the first cycle after it is counted. In the last round the traffic goes on through
+    // the reset.
+    exact_fills = 1'b0;
+    for (int round = 0; round < 4; round++) begin
+      phase = "core reset in traffic while frozen";
+      make_pool(6, 11, 10);
+      fill_pool(40);
+      quiesce();
+      fork
+        traffic(40000);
+        begin
+          wait_cycles(30 + core_random(30));
+          write_freeze(1'b1, 4);
+          wait_cycles(40 + core_random(80));
+          if (round < 3) begin
+            traffic_stop = 1'b1;
+            rst_n = 1'b0;
+          end else begin
+            pulse_core_reset(2);
+            wait_cycles(200);
+            traffic_stop = 1'b1;
+          end
+        end
+      join
+      if (round < 3) begin
+        wait_cycles(round);
+        rst_n = 1'b1;
+        lkp_flush = 1'b1;
+        next_cycle();
+        lkp_flush = 1'b0;
+        apb_check(OFFSET_CTRL, 32'h0, "CTRL after a core reset while frozen");
+        for (int counter = 0; counter < COUNTERS; counter++)
+          apb_check(counter_offset(counter), 32'(counter == COUNTER_FLUSH),
+                    $sformatf("%s after a core reset while frozen and a flush in the first cycle", counter_name(counter)));
+      end
+      quiesce();
+      apb_check(OFFSET_CTRL, 32'h0, "CTRL after a core reset while frozen");
+      check_counters("after a core reset while frozen,");
+    end
+
+    // An APB reset alone in traffic while frozen leaves the bit and the counters. In odd
+    // rounds it cuts off an access, a write of the same CTRL value or a counter read, and an
+    // access follows in the first cycle after the reset.
+    for (int round = 0; round < 4; round++) begin
+      phase = "APB reset in traffic while frozen";
+      fill_pool(40);
+      quiesce();
+      fork
+        traffic(40000);
+        begin
+          logic [31:0] data;
+          logic [31:0] value;
+          logic [63:0] bits = core_random64();
+          wait_cycles(30 + core_random(30));
+          write_freeze(1'b1, 4);
+          value = {28'd0, 1'b1, model_defeature, 1'b0};
+          wait_cycles(core_random(40));
+          @(posedge apb_clk);
+          #(apb_drive_ns);
+          if (round % 2 != 0) begin
+            apb_psel = 1'b1;
+            apb_pwrite = round == 1;
+            apb_paddr = round == 1 ? OFFSET_CTRL : counter_offset(core_random(COUNTERS));
+            apb_pwdata = {bits[31:4], value[3:0]};
+            @(posedge apb_clk);
+            #(apb_drive_ns);
+            apb_penable = 1'b1;
+            repeat (round / 2) @(posedge apb_clk);
+            #(apb_drive_ns);
+          end
+          apb_rst_n = 1'b0;
+          apb_psel = 1'b0;
+          apb_penable = 1'b0;
+          apb_pwrite = 1'b0;
+          repeat (1 + round % 2) @(posedge apb_clk);
+          #(apb_drive_ns);
+          apb_rst_n = 1'b1;
+          apb_read(OFFSET_CTRL, data, 1'b0, 1'b1);
+          if (data !== value)
+            fail($sformatf("CTRL reads %h after an APB reset while frozen, expected %h", data, value));
+          check_counters("frozen after an APB reset,");
+          write_freeze(1'b0, 4);
+          wait_cycles(50);
+          traffic_stop = 1'b1;
+        end
+      join
+      quiesce();
+      check_counters("after an APB reset while frozen,");
+    end
+
+    // The sustained workload with the bit set: eight ops a cycle, a latency of 5 cycles, and
+    // no counter moves.
+    phase = "sustained hits while frozen";
+    apb_write(OFFSET_INVALIDATE, 32'h1);
+    model_invalidate();
+    exact_fills = 1'b1;
+    ren_ready = 1'b1;
+    for (int index = 0; index < 128; index++) begin
+      lines.push_back(random_address(index % 64));
+      offer_fill(lines[index], 3'd7, random_ops(1'b1), core_random64());
+    end
+    quiesce();
+    set_ctrl(4'h8);
+    measuring = 1'b1;
+    first_transfer_edge = -1;
+    last_transfer_edge = -1;
+    measured_ops = 0;
+    max_latency = 0;
+    latency_samples = 0;
+    lkp_valid = 1'b1;
+    lkp_addr = lines[core_random(lines.size())];
+    for (int cycle = 0; cycle < 1200; cycle++) begin
+      next_cycle();
+      if (lookup_taken)
+        lkp_addr = lines[core_random(lines.size())];
+      else
+        stalls++;
+    end
+    lkp_valid = 1'b0;
+    quiesce(8);
+    measuring = 1'b0;
+    $display("freeze: %0d ops in %0d cycles, largest latency %0d cycles over %0d lookups, with COUNT_FREEZE set",
+             measured_ops, last_transfer_edge - first_transfer_edge + 1, max_latency, latency_samples);
+    if (stalls != 0)
+      fail($sformatf("lkp_ready was low in %0d cycles of the hit stream", stalls));
+    if (measured_ops != 8 * longint'(last_transfer_edge - first_transfer_edge + 1))
+      fail($sformatf("%0d ops reached rename in %0d cycles", measured_ops, last_transfer_edge - first_transfer_edge + 1));
+    if (latency_samples < 1000 || max_latency != 5)
+      fail($sformatf("%0d lookups measured with a largest latency of %0d cycles", latency_samples, max_latency));
+    check_counters("after sustained hits while frozen,");
+    set_ctrl(4'h0);
+
+    // Every counter has met the third and fifth edge of writes that set and that clear
+    // the bit, where the interface fixes the outcome.
+    $display("freeze: %0d writes that set COUNT_FREEZE and %0d that clear it, %0d of %0d writes of CTRL at a known edge",
+             freeze_writes[1], freeze_writes[0], exact_writes, ctrl_writes);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      $display("freeze: %s events at the third, fourth and fifth edge, set %0d %0d %0d, cleared %0d %0d %0d",
+               counter_name(counter), window_events[1][0][counter], window_events[1][1][counter],
+               window_events[1][2][counter], window_events[0][0][counter], window_events[0][1][counter],
+               window_events[0][2][counter]);
+      for (int freeze = 0; freeze < 2; freeze++)
+        if (window_events[freeze][0][counter] == 0 || window_events[freeze][2][counter] == 0)
+          fail($sformatf("no %s event at the third or fifth edge of a write that %0s COUNT_FREEZE",
+                         counter_name(counter), freeze ? "sets" : "clears"));
+    end
+    if (exact_writes != ctrl_writes)
+      fail($sformatf("only %0d of %0d writes were performed at a known edge", exact_writes, ctrl_writes));
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2538,6 +2933,7 @@
       "scan": test_scan();
       "miss_flush": test_miss_flush();
       "defeature": test_defeature();
+      "freeze": test_freeze();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(4);
diff -ruN a/tb/uoc_tb_pkg.sv b/tb/uoc_tb_pkg.sv
--- a/tb/uoc_tb_pkg.sv
+++ b/tb/uoc_tb_pkg.sv
@@ -28,8 +28,8 @@
   localparam logic [11:0] OFFSET_FLUSH_COUNT = 12'h020;
   localparam logic [11:0] OFFSET_LINE_COUNT = 12'h024;
   localparam logic [11:0] OFFSET_OP_COUNT = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h554F_4301;
-  localparam logic [31:0] CTRL_BITS = 32'h0000_0007;
+  localparam logic [31:0] ID_VALUE = 32'h554F_4302;
+  localparam logic [31:0] CTRL_BITS = 32'h0000_000F;
 
   localparam int COUNTER_RSP = 0;
   localparam int COUNTER_HIT = 1;
