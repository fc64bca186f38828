diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -13,7 +13,8 @@
 BENCH_TB := tb/uoc_tb_pkg.sv tb/uoc_tb.sv tb/uoc_pointer_checks.sv
 BENCH_FILES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TB)
 BENCH_RUNS ?= test=workload test=idle test=random,seed=1 test=random,seed=2 test=invalidate \
-              test=fill_lookup test=resets test=apb test=scan test=miss_flush
+              test=fill_lookup test=resets test=apb test=scan test=miss_flush \
+              test=defeature,seed=1 test=defeature,seed=2
 BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
 
 .PHONY: bench bench-build
diff -ruN a/tb/uoc_tb.sv b/tb/uoc_tb.sv
--- a/tb/uoc_tb.sv
+++ b/tb/uoc_tb.sv
@@ -70,6 +70,10 @@
     int accept_edge;
     int response_edge;
     bit clean;
+    logic [2:1] setting;              // CTRL bits 2:1 that ops follows
+    logic [2:1] other_setting;        // the bits being written, for a line in a write's window
+    logic [719:0] other_ops;
+    int window;                       // that write, or 0 outside a window
   } line_t;
 
   typedef struct {
@@ -86,6 +90,7 @@
   logic [63:0] model_imm [64][8];
   logic [6:0] model_tree [64];
   bit model_disable;
+  logic [2:1] model_defeature;
   logic [31:0] model_counter [COUNTERS];
   bit counter_known [COUNTERS];
   longint events_total [COUNTERS];    // every counted event, never loaded or reset
@@ -130,6 +135,23 @@
   int last_transfer_edge = -1;
   longint measured_ops = 0;
 
+  // DEFEATURE WRITES
+  localparam real APB_PERIOD_NS = 10.0;
+  bit ctrl_write_open = 1'b0;         // a CTRL write in traffic that has not yet reached every line
+  logic [2:1] ctrl_write_value = 2'b00;
+  int ctrl_writes = 0;
+  int exact_writes = 0;
+  bit ctrl_write_exact;               // performed at the third or fourth clk edge after its setup phase
+  int ctrl_write_edges;               // clk edges since its setup phase ended
+  real ctrl_previous_end_ns;          // the previous access completed here
+  int switched_window = 0;            // the last write whose new tagging has reached rename
+  real setup_end_ns = -1.0;
+  real ready_rise_ns = -1.0;
+  real apb_reset_end_ns = 0.0;
+  int window_lines [2];               // lines of a window that followed the old and the new bits
+  int boundary_lines [3];             // lines answered at the third, fourth and fifth edge
+  int setting_lines [4];              // lines transferred, by the CTRL bits 2:1 that they followed
+
   // TRAFFIC STATE
   logic [47:0] pool [$];
   logic [47:0] cold_pool [$];
@@ -237,6 +259,7 @@
         model_valid[row][way] = 1'b0;
     end
     model_disable = 1'b0;
+    model_defeature = 2'b00;
     for (int counter = 0; counter < COUNTERS; counter++) begin
       model_counter[counter] = '0;
       counter_known[counter] = 1'b1;
@@ -282,6 +305,12 @@
       model_count(COUNTER_EVICT);
   endfunction
 
+  function automatic logic [719:0] model_tagged(int row, int way, logic [2:1] setting);
+    if (setting == 2'b00)
+      return model_ops[row][way];
+    return defeature_scan::line(untagged_ops(model_ops[row][way]), model_last[row][way], setting);
+  endfunction
+
   function automatic void model_invalidate();
     for (int row = 0; row < 64; row++)
       for (int way = 0; way < 8; way++)
@@ -294,15 +323,33 @@
   endfunction
 
   function automatic void compare_line(line_t line);
+    logic [719:0] ops = line.ops;
     if (ren_addr !== line.address || ren_last !== line.last || ren_imm !== line.imm) begin
       fail($sformatf("ren line %s, expected %s", describe_line(ren_addr, ren_last, ren_imm),
                      describe_line(line.address, line.last, line.imm)));
       return;
     end
+
+    // A line answered during a write of CTRL follows the old or the new bits, and once one
+    // line of that write has the new, no later one may have the old.
+    if (line.window != 0 && line.other_ops !== line.ops) begin
+      if (ren_ops === line.other_ops) begin
+        ops = line.other_ops;
+        switched_window = line.window;
+      end else if (ren_ops === line.ops && switched_window == line.window) begin
+        fail($sformatf("line %h follows CTRL bits 2:1 of %b from before write %0d, after a line that followed the new %b",
+                       line.address, line.setting, line.window, line.other_setting));
+        return;
+      end else if (ren_ops !== line.ops) begin
+        fail($sformatf("ren_ops of line %h follow neither CTRL bits 2:1 of %b nor the %b of write %0d",
+                       line.address, line.setting, line.other_setting, line.window));
+        return;
+      end
+    end
     for (int slot = 0; slot < 8; slot++)
-      if (ren_ops[90 * slot +: 90] !== line.ops[90 * slot +: 90]) begin
-        fail($sformatf("ren_ops slot %0d of line %h is %h, expected %h", slot, line.address,
-                       ren_ops[90 * slot +: 90], line.ops[90 * slot +: 90]));
+      if (ren_ops[90 * slot +: 90] !== ops[90 * slot +: 90]) begin
+        fail($sformatf("ren_ops slot %0d of line %h is %h, expected %h with CTRL bits 2:1 of %b", slot, line.address,
+                       ren_ops[90 * slot +: 90], ops[90 * slot +: 90], line.setting));
         return;
       end
     if (file_expected.exists(line.address)) begin
@@ -317,6 +364,7 @@
     bit miss;
     bit accept;
     int backpressure_before;
+    int write_edge = 0;
 
     edge_count++;
     if (trace_from >= 0 && edge_count >= trace_from)
@@ -389,6 +437,12 @@
         if (ren_ready === 1'b1) begin
           void'(expected.pop_front());
           head_first_edge = -1;
+          if (head.window != 0 && head.other_ops !== head.ops) begin
+            window_lines[ren_ops === head.other_ops]++;
+            setting_lines[ren_ops === head.other_ops ? head.other_setting : head.setting]++;
+          end else begin
+            setting_lines[head.setting]++;
+          end
           model_count(COUNTER_LINE);
           model_count(COUNTER_OP, int'(head.last) + 1);
           if (measuring) begin
@@ -401,6 +455,23 @@
       end
     end
 
+    // A write of CTRL bits 2:1 is performed at the third or fourth clk edge after its setup
+    // phase ends, if that comes three apb_clk cycles or more after the previous access
+    // completed and after the APB reset, and otherwise before apb_pready rises.
+    if (ctrl_write_open && setup_end_ns >= 0.0 && $realtime > setup_end_ns) begin
+      ctrl_write_edges++;
+      write_edge = ctrl_write_edges;
+      if (write_edge == 1) begin
+        ctrl_write_exact = setup_end_ns - ctrl_previous_end_ns > 2.5 * APB_PERIOD_NS
+                           && setup_end_ns - apb_reset_end_ns > 2.5 * APB_PERIOD_NS;
+        exact_writes += ctrl_write_exact;
+      end
+      if (ctrl_write_exact ? write_edge >= 5 : ready_rise_ns >= 0.0 && $realtime > ready_rise_ns) begin
+        model_defeature = ctrl_write_value;
+        ctrl_write_open = 1'b0;
+      end
+    end
+
     // response
     response = rsp_valid === 1'b1;
     miss = 1'b0;
@@ -428,10 +499,20 @@
           fail($sformatf("lookup of %h: rsp_hit %b, expected %b", entry.address, rsp_hit, model_hit));
         end
         if (rsp_hit === 1'b1 && way >= 0) begin
+          logic [719:0] ops = model_tagged(row, way, model_defeature);
+          logic [719:0] other_ops = ops;
+          int window = 0;
+          if (ctrl_write_open && write_edge != 0 && (!ctrl_write_exact || write_edge == 4)) begin
+            window = ctrl_writes;
+            other_ops = model_tagged(row, way, ctrl_write_value);
+          end
+          if (ctrl_write_exact && write_edge >= 3 && write_edge <= 5)
+            boundary_lines[write_edge - 3]++;
           model_tree[row] = plru_touch(model_tree[row], 3'(way));
-          expected.push_back('{address: entry.address, last: model_last[row][way], ops: model_ops[row][way],
+          expected.push_back('{address: entry.address, last: model_last[row][way], ops: ops,
                                imm: model_imm[row][way], accept_edge: entry.accept_edge,
-                               response_edge: edge_count, clean: entry.clean});
+                               response_edge: edge_count, clean: entry.clean, setting: model_defeature,
+                               other_setting: ctrl_write_value, other_ops: other_ops, window: window});
         end
       end
     end
@@ -635,12 +716,153 @@
     return ops;
   endfunction
 
+  // DEFEATURE LINES
+  // Groups of ops that show both marks: zero idioms of 32 and 64 bits read by 32-bit moves
+  // and other ops, move chains of both widths behind outside, 16-bit, 32-bit and 64-bit
+  // producers, flag producers with their readers, and ops of the mix above.
+  bit visible_lines = 1'b0;           // set_fill takes these lines
+  logic [511:0] visible_ops [$];
+  logic [2:0] visible_last [$];
+  int visible_next = 0;
+  logic [63:0] group_ops [$];
+
+  function automatic logic [5:0] integer_register();
+    return 6'(core_random(12));
+  endfunction
+
+  function automatic logic [63:0] visible_move(logic [5:0] destination, logic [5:0] source, logic [1:0] size);
+    logic [63:0] bits = core_random64();
+    return make_op(OPCODE_MOV, 1'b1, destination, 1'b1, source, 1'b0, 6'd0, 1'b0, 6'd0, size,
+                   1'b0, 1'b0, bits[21:0]);
+  endfunction
+
+  function automatic logic [63:0] visible_zero_idiom(logic [5:0] destination, logic [1:0] size);
+    logic [63:0] bits = core_random64();
+    return make_op(chance(50) ? OPCODE_XOR : OPCODE_SUB, 1'b1, destination, 1'b1, destination, 1'b1, destination,
+                   1'b0, 6'd0, size, chance(70), 1'b0, bits[21:0]);
+  endfunction
+
+  // An ADD, or an ADC that also reads the flags
+  function automatic logic [63:0] visible_alu(logic [5:0] destination, logic [5:0] first, logic [5:0] second,
+                                              logic [1:0] size, bit flags, bit reads_flags);
+    logic [63:0] bits = core_random64();
+    return make_op(reads_flags ? 10'h041 : 10'h040, 1'b1, destination, 1'b1, first, 1'b1, second,
+                   reads_flags, FLAGS_REGISTER, size, flags, 1'b0, bits[21:0]);
+  endfunction
+
+  function automatic void add_group();
+    logic [5:0] first = integer_register();
+    logic [5:0] second = integer_register();
+    logic [5:0] third = integer_register();
+    logic [63:0] bits = core_random64();
+    case (core_random(5))
+      0: begin
+        group_ops.push_back(visible_zero_idiom(first, chance(50) ? 2'd3 : 2'd2));
+        if (chance(75))
+          group_ops.push_back(visible_move(second, first, 2'd2));
+        if (chance(40))
+          group_ops.push_back(visible_move(third, chance(50) ? first : second, 2'd3));
+        group_ops.push_back(visible_alu(integer_register(), chance(50) ? first : second, third,
+                                        2'(2 + core_random(2)), chance(50), chance(40)));
+      end
+      1: begin
+        logic [5:0] vector = 6'(16 + core_random(8));
+        group_ops.push_back(make_op(OPCODE_VECTOR_FIRST + 10'(core_random(7)), 1'b1, vector, 1'b1, vector,
+                                    1'b1, vector, 1'b0, 6'd0, 2'(core_random(4)), 1'b0, 1'b1, bits[21:0]));
+        if (chance(50))
+          group_ops.push_back(visible_move(6'(16 + core_random(8)), vector, chance(50) ? 2'd3 : 2'd2));
+        group_ops.push_back(make_op(10'h037, 1'b1, 6'(16 + core_random(8)), 1'b1, vector, 1'b1, vector,
+                                    1'b0, 6'd0, 2'd3, 1'b0, 1'b1, bits[43:22]));
+      end
+      2: begin
+        logic [5:0] source = first;
+        case (core_random(5))
+          0: group_ops.push_back(visible_alu(first, second, third, 2'd2, chance(50), 1'b0));
+          1: group_ops.push_back(visible_alu(first, second, third, 2'd3, chance(50), 1'b0));
+          2: group_ops.push_back(visible_alu(first, second, third, 2'd1, chance(50), 1'b0));
+          3: group_ops.push_back(visible_zero_idiom(first, chance(50) ? 2'd3 : 2'd2));
+          default: ;
+        endcase
+        repeat (1 + core_random(5)) begin
+          logic [5:0] destination = integer_register();
+          group_ops.push_back(visible_move(destination, source, chance(50) ? 2'd3 : 2'd2));
+          source = destination;
+        end
+        group_ops.push_back(visible_alu(integer_register(), source, integer_register(), 2'd3, chance(50), chance(30)));
+      end
+      3: begin
+        if (chance(50))
+          group_ops.push_back(visible_zero_idiom(first, chance(50) ? 2'd3 : 2'd2));
+        else
+          group_ops.push_back(visible_alu(first, second, third, 2'(2 + core_random(2)), 1'b1, 1'b0));
+        if (chance(50))
+          group_ops.push_back(visible_move(second, first, 2'd2));
+        group_ops.push_back(visible_alu(integer_register(), chance(50) ? first : second, third,
+                                        2'd3, chance(50), 1'b1));
+      end
+      default: group_ops.push_back(random_op(1'b0));
+    endcase
+  endfunction
+
+  function automatic bit tagged_apart(logic [511:0] ops, logic [2:0] last);
+    logic [719:0] tagging [4];
+    for (int setting = 0; setting < 4; setting++) begin
+      tagging[setting] = defeature_scan::line(ops, last, 2'(setting));
+      for (int other = 0; other < setting; other++)
+        if (tagging[other] === tagging[setting])
+          return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A line is kept once the four settings of CTRL bits 2:1 tag it four ways, so that a line
+  // tagged by the wrong setting is caught. After seven draws, slot 0 is made an eliminated
+  // 64-bit move and slot 1 a zero idiom, which sets any line apart. Lines of two to eight
+  // ops are drawn, and the slots above the last op carry garbage.
+  function automatic void draw_visible_lines(int count);
+    for (int index = 0; index < count; index++) begin
+      logic [511:0] ops;
+      logic [2:0] last = 3'(1 + core_random(7));
+      int attempt = 0;
+      bit apart = 1'b0;
+      draw_registers();
+      line_destinations.delete();
+      chain_line = 1'b0;
+      while (!apart && attempt < 8) begin
+        group_ops.delete();
+        while (group_ops.size() < 8)
+          add_group();
+        for (int slot = 0; slot < 8; slot++)
+          ops[64 * slot +: 64] = group_ops[slot];
+        if (attempt == 7) begin
+          ops[63:0] = visible_move(6'd2, 6'd3, 2'd3);
+          ops[127:64] = visible_zero_idiom(6'd1, 2'd2);
+        end
+        apart = tagged_apart(ops, last);
+        attempt++;
+      end
+      if (!apart)
+        fail("a defeature line is tagged alike by two settings");
+      for (int slot = 0; slot < 8; slot++)
+        if (slot > int'(last))
+          ops[64 * slot +: 64] = core_random64();
+      visible_ops.push_back(ops);
+      visible_last.push_back(last);
+    end
+  endfunction
+
   task automatic set_fill(logic [47:0] address);
     logic [2:0] last = 3'(core_random(8));
     fill_valid = 1'b1;
     fill_addr = address;
+    if (visible_lines) begin
+      last = visible_last[visible_next];
+      fill_ops = visible_ops[visible_next];
+      visible_next = (visible_next + 1) % visible_ops.size();
+    end else begin
+      fill_ops = random_line_ops(last);
+    end
     fill_last = last;
-    fill_ops = random_line_ops(last);
     fill_imm = core_random64();
   endtask
 
@@ -741,6 +963,7 @@
     access_start_ns = $realtime;
     events_at_start = events_total;
     @(posedge apb_clk);
+    setup_end_ns = $realtime;
     #(apb_drive_ns);
     apb_penable = 1'b1;
     access_phase_ns = $realtime;
@@ -763,6 +986,12 @@
     apb_pwrite = 1'b0;
   endtask
 
+  always @(posedge apb_pready)
+    ready_rise_ns = $realtime;
+
+  always @(posedge apb_rst_n)
+    apb_reset_end_ns = $realtime;
+
   task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
     logic [31:0] ignored;
     logic error;
@@ -800,6 +1029,26 @@
     wait (!either_window);
   endtask
 
+  // A write of CTRL bits 2:1, bit 0 clear and bits 31:3 drawn, while lines are answered. It
+  // starts more than an apb_clk cycle after the previous access completed, so that its setup
+  // phase ends three cycles or more after that and the monitor knows its edge.
+  task automatic ctrl_write_in_traffic(logic [2:1] setting);
+    logic [63:0] bits = core_random64();
+    logic [31:0] data = {bits[31:3], setting, 1'b0};
+    while ($realtime < access_end_ns + 1.5 * APB_PERIOD_NS)
+      next_cycle();
+    setup_end_ns = -1.0;
+    ready_rise_ns = -1.0;
+    ctrl_previous_end_ns = access_end_ns;
+    ctrl_write_edges = 0;
+    ctrl_write_value = setting;
+    ctrl_writes++;
+    ctrl_write_open = 1'b1;
+    apb_write(OFFSET_CTRL, data);
+    wait (!ctrl_write_open);
+    apb_check(OFFSET_CTRL, {29'd0, setting, 1'b0}, $sformatf("CTRL after a write of %h in traffic", data));
+  endtask
+
   task automatic check_counters(string where);
     for (int counter = 0; counter < COUNTERS; counter++) begin
       logic [31:0] data;
@@ -1567,18 +1816,20 @@
     for (int counter = 0; counter < COUNTERS; counter++)
       set_counter(counter, 32'h0);
 
-    // CTRL holds bit 0 only, ID ignores writes, INVALIDATE reads as zero
+    // CTRL holds bits 2:0, ID ignores writes, INVALIDATE reads as zero
     phase = "CTRL, ID and INVALIDATE";
     apb_write(OFFSET_CTRL, 32'hFFFF_FFFF);
     model_disable = 1'b1;
-    apb_check(OFFSET_CTRL, 32'h1, "CTRL after writing all ones");
+    model_defeature = 2'b11;
+    apb_check(OFFSET_CTRL, 32'h7, "CTRL after writing all ones");
     for (int index = 0; index < 8; index++)
       probe(pool[index]);
     offer_random_fill(pool[30]);
     quiesce();
+    // bits 2:1 stay set, so the hits below are tagged without marks
     apb_write(OFFSET_CTRL, 32'hFFFF_FFFE);
     model_disable = 1'b0;
-    apb_check(OFFSET_CTRL, 32'h0, "CTRL after writing bit 0 clear");
+    apb_check(OFFSET_CTRL, 32'h6, "CTRL after writing bit 0 clear");
     for (int index = 0; index < 8; index++)
       probe(pool[index]);
     probe(pool[30]);
@@ -1602,6 +1853,7 @@
     phase = "byte addresses";
     apb_write(12'h005, 32'h1);
     model_disable = 1'b1;
+    model_defeature = 2'b00;
     apb_check(12'h007, 32'h1, "CTRL at offset 7");
     apb_write(12'h006, 32'h0);
     model_disable = 1'b0;
@@ -2008,6 +2260,247 @@
     check_counters("after the miss and flush cases");
   endtask
 
+  // TEST: DEFEATURE BITS
+  // A tour through every change between the four settings of CTRL bits 2:1, which the seed
+  // may reverse.
+  localparam logic [1:0] SETTING_TOUR [13] = '{2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd3, 2'd1, 2'd2, 2'd1, 2'd3,
+                                               2'd2, 2'd3, 2'd0};
+
+  task automatic write_tour(int gap);
+    for (int step = 1; step < 13; step++) begin
+      wait_cycles(gap + core_random(gap));
+      ctrl_write_in_traffic(seed % 2 != 0 ? SETTING_TOUR[step] : SETTING_TOUR[12 - step]);
+    end
+  endtask
+
+  task automatic set_ctrl(logic [2:0] value);
+    apb_write(OFFSET_CTRL, {29'd0, value});
+    model_disable = value[0];
+    model_defeature = value[2:1];
+  endtask
+
+  // The first lines filled and hit after a core reset are tagged in full, and CTRL then
+  // reads zero.
+  task automatic check_lines_after_reset();
+    int full_lines = setting_lines[0];
+    phase = "first lines after a core reset";
+    ren_ready = 1'b1;
+    for (int index = 0; index < 8; index++)
+      offer_random_fill(pool[index]);
+    wait_cycles(FILL_SETTLE);
+    for (int index = 0; index < 8; index++)
+      offer_lookup(pool[index]);
+    quiesce(4);
+    if (setting_lines[0] - full_lines < 8)
+      fail($sformatf("%0d of 8 lines after the reset reached rename", setting_lines[0] - full_lines));
+    apb_check(OFFSET_CTRL, 32'h0, "CTRL after a core reset");
+    fill_pool(40);
+    quiesce();
+  endtask
+
+  task automatic test_defeature();
+    logic [47:0] stream_lines [$];
+    logic [47:0] fresh [$];
+    logic [1:0] restore [5] = '{2'd3, 2'd1, 2'd0, 2'd2, 2'd0};
+    int stalls = 0;
+    bit stream_stop;
+    draw_visible_lines(512);
+    visible_lines = 1'b1;
+
+    // every value read back, with hits under each
+    phase = "CTRL read-back";
+    make_pool(8, 8, 6);
+    fill_pool(64);
+    quiesce();
+    for (int value = 0; value < 8; value++) begin
+      logic [63:0] bits = core_random64();
+      logic [31:0] data = {bits[31:3], 3'(value)};
+      apb_write(OFFSET_CTRL, data);
+      model_disable = data[0];
+      model_defeature = data[2:1];
+      apb_check(OFFSET_CTRL, data & CTRL_BITS, $sformatf("CTRL after a write of %h", data));
+      for (int index = 0; index < 8; index++)
+        probe(pick_held_line());
+      quiesce(4);
+    end
+    set_ctrl(3'd0);
+
+    // A lookup every cycle, first with ren_ready high, then with lines held in the queue
+    // across each write.
+    phase = "writes in a sustained hit stream";
+    exact_fills = 1'b1;
+    ren_ready = 1'b1;
+    for (int index = 0; index < 64; index++) begin
+      stream_lines.push_back(random_address(index % 32));
+      offer_random_fill(stream_lines[index]);
+    end
+    quiesce();
+    for (int pressure = 0; pressure < 2; pressure++) begin
+      // Back-pressure also holds lkp_ready low, which the fill reservation check would take
+      // for fills, and this stream has none.
+      exact_fills = pressure == 0;
+      stream_stop = 1'b0;
+      fork
+        begin
+          int pressure_left = 0;
+          lkp_valid = 1'b1;
+          lkp_addr = stream_lines[core_random(stream_lines.size())];
+          while (!stream_stop) begin
+            next_cycle();
+            if (lookup_taken)
+              lkp_addr = stream_lines[core_random(stream_lines.size())];
+            else if (pressure == 0)
+              stalls++;
+            pressure_left--;
+            if (pressure != 0 && pressure_left <= 0) begin
+              ren_ready = !ren_ready;
+              pressure_left = ren_ready ? 4 + core_random(24) : 2 + core_random(12);
+            end
+          end
+          lkp_valid = 1'b0;
+        end
+        begin
+          write_tour(20);
+          wait_cycles(20);
+          stream_stop = 1'b1;
+        end
+      join
+      quiesce();
+    end
+    if (stalls != 0)
+      fail($sformatf("lkp_ready was low in %0d cycles of the hit stream", stalls));
+
+    // fills back to back into sets that the stream does not read
+    phase = "writes during fills";
+    exact_fills = 1'b1;
+    stream_stop = 1'b0;
+    fork
+      begin
+        lkp_valid = 1'b1;
+        lkp_addr = stream_lines[core_random(stream_lines.size())];
+        set_fill(random_address(32 + core_random(32)));
+        while (!stream_stop) begin
+          next_cycle();
+          if (lookup_taken)
+            lkp_addr = stream_lines[core_random(stream_lines.size())];
+          if (fill_taken) begin
+            fresh.push_back(fill_addr);
+            set_fill(random_address(32 + core_random(32)));
+          end
+        end
+        lkp_valid = 1'b0;
+        fill_valid = 1'b0;
+      end
+      begin
+        write_tour(15);
+        wait_cycles(20);
+        stream_stop = 1'b1;
+      end
+    join
+    quiesce();
+
+    // the lines filled during the writes under each setting
+    phase = "lines filled during writes";
+    for (int setting = 3; setting >= 0; setting--) begin
+      int looked_up = 0;
+      set_ctrl({2'(setting), 1'b0});
+      foreach (fresh[index])
+        if (looked_up < 64 && model_find(fresh[index]) >= 0) begin
+          offer_lookup(fresh[index]);
+          looked_up++;
+        end
+      quiesce(4);
+      if (looked_up < 32)
+        fail($sformatf("only %0d lines filled during the writes are held", looked_up));
+    end
+
+    // random traffic with back-pressure, flushes, misses and fills
+    phase = "writes in random traffic";
+    exact_fills = 1'b0;
+    make_pool(6, 11, 10);
+    fill_pool(40);
+    quiesce();
+    fork
+      traffic(40000);
+      begin
+        write_tour(40);
+        wait_cycles(100);
+        traffic_stop = 1'b1;
+      end
+    join
+    quiesce();
+
+    // Lines filled with both bits set are tagged in full once the bits are cleared again,
+    // and so are lines filled before.
+    phase = "stored lines as the bits are cleared";
+    set_ctrl(3'd6);
+    fresh.delete();
+    for (int index = 0; index < 16; index++) begin
+      fresh.push_back(random_address(free_row(index * 4)));
+      offer_random_fill(fresh[index]);
+    end
+    wait_cycles(FILL_SETTLE);
+    foreach (restore[step]) begin
+      set_ctrl({restore[step], 1'b0});
+      foreach (fresh[index])
+        offer_lookup(fresh[index]);
+      for (int index = 0; index < 16; index++)
+        offer_lookup(pick_held_line());
+      quiesce(4);
+    end
+
+    // A core reset in mid-traffic clears the bits.
+    for (int round = 0; round < 3; round++) begin
+      phase = "core reset in mid-traffic";
+      fork
+        traffic(40000);
+        begin
+          wait_cycles(50);
+          ctrl_write_in_traffic(2'(round + 1));
+          wait_cycles(100 + core_random(100));
+          pulse_core_reset(1 + round);
+          traffic_stop = 1'b1;
+        end
+      join
+      check_lines_after_reset();
+    end
+
+    // A write whose access phase meets a core reset never survives it, whether it was
+    // refused or performed before the reset began.
+    for (int round = 0; round < 6; round++) begin
+      logic [31:0] data;
+      logic error;
+      phase = "write of CTRL under a core reset";
+      quiesce(4);
+      fork
+        apb_access(1'b1, OFFSET_CTRL, {29'd0, 2'(1 + round % 3), 1'b0}, data, error);
+        begin
+          wait (apb_penable === 1'b1);
+          wait_cycles(2 * round);
+          pulse_core_reset(1 + round % 3);
+        end
+      join
+      check_lines_after_reset();
+    end
+
+    visible_lines = 1'b0;
+    $display("defeature: %0d writes in traffic, %0d performed at a known edge, with %0d, %0d and %0d lines answered at the third, fourth and fifth edge",
+             ctrl_writes, exact_writes, boundary_lines[0], boundary_lines[1], boundary_lines[2]);
+    $display("defeature: %0d lines of the fourth edge followed the old bits and %0d the new",
+             window_lines[0], window_lines[1]);
+    $display("defeature: lines by CTRL bits 2:1, 00 %0d, 01 %0d, 10 %0d, 11 %0d",
+             setting_lines[0], setting_lines[1], setting_lines[2], setting_lines[3]);
+    if (exact_writes != ctrl_writes)
+      fail($sformatf("only %0d of %0d writes were performed at a known edge", exact_writes, ctrl_writes));
+    if (boundary_lines[0] < 10 || boundary_lines[2] < 10)
+      fail($sformatf("only %0d lines answered at the third edge of a write and %0d at the fifth",
+                     boundary_lines[0], boundary_lines[2]));
+    for (int setting = 0; setting < 4; setting++)
+      if (setting_lines[setting] < 100)
+        fail($sformatf("only %0d lines with CTRL bits 2:1 of %b", setting_lines[setting], 2'(setting)));
+    check_counters("after the defeature run");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2044,6 +2537,7 @@
       "apb": test_apb();
       "scan": test_scan();
       "miss_flush": test_miss_flush();
+      "defeature": test_defeature();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(4);
diff -ruN a/tb/uoc_tb_pkg.sv b/tb/uoc_tb_pkg.sv
--- a/tb/uoc_tb_pkg.sv
+++ b/tb/uoc_tb_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] OFFSET_LINE_COUNT = 12'h024;
   localparam logic [11:0] OFFSET_OP_COUNT = 12'h028;
   localparam logic [31:0] ID_VALUE = 32'h554F_4301;
+  localparam logic [31:0] CTRL_BITS = 32'h0000_0007;
 
   localparam int COUNTER_RSP = 0;
   localparam int COUNTER_HIT = 1;
@@ -106,7 +107,10 @@
   endfunction
 
   // DEPENDENCE SCAN
-  function automatic logic [719:0] scan_line(logic [511:0] line_ops, logic [2:0] last);
+  // The defeature bits scan the line as if the recognizers had set no mark of that kind.
+  function automatic logic [719:0] scan_line(logic [511:0] line_ops, logic [2:0] last,
+                                             logic move_elim_disable = 1'b0,
+                                             logic zero_idiom_disable = 1'b0);
     logic [63:0] ops [8];
     logic [1:0] marks [8];
     logic [7:0] tags [8][3];
@@ -117,6 +121,10 @@
     for (int slot = 0; slot < 8; slot++) begin
       ops[slot] = slot <= int'(last) ? line_ops[64 * slot +: 64] : 64'd0;
       marks[slot] = recognize(ops[slot]);
+      if (zero_idiom_disable)
+        marks[slot][0] = 1'b0;
+      if (move_elim_disable)
+        marks[slot][1] = 1'b0;
       eliminated[slot] = 1'b0;
     end
 
@@ -165,6 +173,21 @@
     return result;
   endfunction
 
+  // The testbench reaches the scan by the defeature settings through this class, because
+  // the compiled testbench expands a plain function at every call and the scan is large.
+  class defeature_scan;
+    static function logic [719:0] line(logic [511:0] line_ops, logic [2:0] last, logic [2:1] setting);
+      return scan_line(line_ops, last, setting[1], setting[2]);
+    endfunction
+  endclass
+
+  function automatic logic [511:0] untagged_ops(logic [719:0] tagged_ops);
+    logic [511:0] result;
+    for (int slot = 0; slot < 8; slot++)
+      result[64 * slot +: 64] = tagged_ops[90 * slot +: 64];
+    return result;
+  endfunction
+
   function automatic logic [511:0] clear_above_last(logic [511:0] line_ops, logic [2:0] last);
     logic [511:0] result;
     for (int slot = 0; slot < 8; slot++)
