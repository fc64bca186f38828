diff -ruN a/tb/uoc_tb.sv b/tb/uoc_tb.sv
--- a/tb/uoc_tb.sv
+++ b/tb/uoc_tb.sv
@@ -44,7 +44,7 @@
   localparam int CLEAN_EDGES = 16;    // ren_ready high this long before a lookup means no back-pressure
   localparam int FILL_SETTLE = 24;    // a fill is written within this many edges of its transfer
   localparam int WINDOW_MARGIN = 4;   // edges after apb_pready in which a CTRL or INVALIDATE write may still act
-  localparam real WATCHDOG_NS = 150_000.0;
+  localparam real WATCHDOG_NS = 500_000.0;
 
   string test_name = "workload";
   int unsigned seed = 1;
@@ -195,6 +195,12 @@
   longint events_at_end [COUNTERS];
   real clk_pause_ns = 0.0;
 
+  // RESETS ACROSS BACK-TO-BACK ACCESSES
+  typedef enum int {PLACE_AHEAD, PLACE_BOUNDARY, PLACE_OVERLAP, PLACE_LATE, PLACE_BEHIND} reset_place_t;
+  real reset_first_ns = -1.0;         // first and last clk edges that sampled rst_n low
+  real reset_last_ns = -1.0;
+  int place_trials [2][5];
+
   // RANDOM NUMBERS
   // Own generators keep every run repeatable across simulators.
   longint unsigned core_state;
@@ -1055,6 +1061,13 @@
   always @(posedge apb_clk)
     apb_rise_ns = $realtime;
 
+  always @(posedge clk)
+    if (rst_n === 1'b0) begin
+      if (reset_first_ns < 0.0)
+        reset_first_ns = $realtime;
+      reset_last_ns = $realtime;
+    end
+
   task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
     logic [31:0] ignored;
     logic error;
@@ -2035,6 +2048,28 @@
       for (int kind = 0; kind < 4; kind++)
         for (int offset = 0; offset < 46; offset += offset < 20 ? 1 : 3)
           apb_reset_phase(width, kind, offset);
+
+    // core resets of 1 to 6 cycles across two back-to-back accesses
+    phase = "core reset across back-to-back accesses";
+    for (int kind = 0; kind < 2; kind++)
+      for (int width = 1; width <= 6; width++) begin
+        bit behind = 1'b0;
+        for (int offset = 0; !behind && offset < 250; offset++)
+          back_to_back_reset(kind, width, offset, behind);
+        if (!behind)
+          fail($sformatf("%0d-cycle resets never came after the second access", width));
+      end
+    for (int kind = 0; kind < 2; kind++) begin
+      string access = kind == 0 ? "write" : "read";
+      $display("back-to-back %s under a core reset: %0d ahead of c0, %0d at c0, %0d from c1 on, %0d after apb_pready rose, %0d after the access",
+               access, place_trials[kind][PLACE_AHEAD], place_trials[kind][PLACE_BOUNDARY],
+               place_trials[kind][PLACE_OVERLAP], place_trials[kind][PLACE_LATE], place_trials[kind][PLACE_BEHIND]);
+      for (int place = 0; place < 5; place++)
+        if (place_trials[kind][place] == 0) begin
+          reset_place_t missing = reset_place_t'(place);
+          fail($sformatf("no back-to-back %s met a reset in place %s", access, missing.name()));
+        end
+    end
     apb_write(OFFSET_CTRL, 32'h0);
     apb_write(OFFSET_RSP_COUNT, 32'h0);
     check_counters("after reset pulses");
@@ -2105,6 +2140,148 @@
       model_counter[counter] = '0;
   endtask
 
+  // Where the last reset's low clk edges lie against an access. c0 is the last clk edge at or
+  // before the apb_clk edge that ended the setup phase, including one at the same instant.
+  function automatic reset_place_t reset_place(real setup, real ready, real done);
+    if (reset_first_ns > done)
+      return PLACE_BEHIND;
+    if (reset_last_ns > setup)
+      return reset_first_ns >= ready ? PLACE_LATE : PLACE_OVERLAP;
+    if (setup - reset_last_ns < period_ns - 0.0005)
+      return PLACE_BOUNDARY;
+    return PLACE_AHEAD;
+  endfunction
+
+  function automatic int clk_edge_of(real time_ns, real setup);
+    return int'($ceil((time_ns - setup) / period_ns - 1.0e-6));
+  endfunction
+
+  function automatic string describe_reset(int width, real setup, real done);
+    return $sformatf("a %0d-cycle core reset low at clk edges %0d to %0d (c1 is 1) and apb_pready sampled %0.3f ns after the setup phase",
+                     width, clk_edge_of(reset_first_ns, setup), clk_edge_of(reset_last_ns, setup), done - setup);
+  endfunction
+
+  // A reset whose low edges all come before c0 leaves the access alone, so the access is performed
+  // after it. One with its last low edge at c0 may do either. One with a low edge from c1 to the
+  // edge that samples apb_pready makes a write end without effect, and a read with an error or
+  // the value from before the reset. A reset that begins after apb_pready rose finds the access
+  // performed and answered with OKAY.
+  function automatic void check_read_in_reset(reset_place_t place, logic error, logic [31:0] data,
+                                              logic [31:0] value_before, logic [31:0] value_after, string what, string where);
+    bit good;
+    string expected;
+    case (place)
+      PLACE_AHEAD: begin
+        good = error === 1'b0 && data === value_after;
+        expected = $sformatf("OKAY and %h", value_after);
+      end
+      PLACE_BOUNDARY: begin
+        good = error === 1'b1 || error === 1'b0 && data === value_after;
+        expected = $sformatf("an error, or OKAY and %h", value_after);
+      end
+      PLACE_OVERLAP: begin
+        good = error === 1'b1 || error === 1'b0 && data === value_before;
+        expected = $sformatf("an error, or OKAY and %h", value_before);
+      end
+      default: begin
+        good = error === 1'b0 && data === value_before;
+        expected = $sformatf("OKAY and %h", value_before);
+      end
+    endcase
+    if (!good)
+      fail($sformatf("%s returned %h with pslverr %b, expected %s, with %s", what, data, error, expected, where));
+  endfunction
+
+  function automatic void check_write_in_reset(reset_place_t place, logic error, logic [31:0] readback,
+                                               logic [31:0] written, string what, string where);
+    bit good;
+    string expected;
+    case (place)
+      PLACE_AHEAD: begin
+        good = error === 1'b0 && readback === written;
+        expected = $sformatf("OKAY and %h", written);
+      end
+      PLACE_BOUNDARY: begin
+        good = error === 1'b1 && readback === 32'h0 || error === 1'b0 && readback === written;
+        expected = $sformatf("an error and 0, or OKAY and %h", written);
+      end
+      PLACE_OVERLAP: begin
+        good = !$isunknown(error) && readback === 32'h0;
+        expected = "0";
+      end
+      default: begin
+        good = error === 1'b0 && readback === 32'h0;
+        expected = "OKAY and 0";
+      end
+    endcase
+    if (!good)
+      fail($sformatf("%s ended with pslverr %b and reads %h after the reset, expected %s, with %s",
+                     what, error, readback, expected, where));
+  endfunction
+
+  // kind 0 reads ID and then writes CTRL, kind 1 writes CTRL and then reads FILL_COUNT. The second
+  // access starts its setup phase in the apb_clk cycle after the first completes. The reset begins
+  // offset clk edges after the first access raises psel, and the sweep moves it on until it comes
+  // after the second access has completed.
+  task automatic back_to_back_reset(int kind, int width, int offset, output bit behind);
+    logic [31:0] loaded = 32'd1234;
+    logic [31:0] written = 32'h6;
+    logic [31:0] first_data;
+    logic [31:0] data;
+    logic [31:0] readback;
+    logic first_error;
+    logic error;
+    real first_setup;
+    real first_ready;
+    real first_done;
+    real setup;
+    real ready;
+    real done;
+    reset_place_t first_place;
+    reset_place_t place;
+    string first_where;
+    string where;
+    if (kind == 1)
+      apb_write(OFFSET_FILL_COUNT, loaded);
+    reset_first_ns = -1.0;
+    reset_last_ns = -1.0;
+    fork
+      begin
+        @(posedge apb_psel);
+        wait_cycles(offset);
+        pulse_core_reset(width);
+      end
+      begin
+        apb_access(kind == 1, kind == 1 ? OFFSET_CTRL : OFFSET_ID, written, first_data, first_error);
+        first_setup = setup_end_ns;
+        first_ready = ready_rise_ns;
+        first_done = access_end_ns;
+        apb_access(kind == 0, kind == 0 ? OFFSET_CTRL : OFFSET_FILL_COUNT, written, data, error, 1'b1);
+        setup = setup_end_ns;
+        ready = ready_rise_ns;
+        done = access_end_ns;
+      end
+    join
+    wait_cycles(4);
+    apb_read(OFFSET_CTRL, readback);
+
+    first_place = reset_place(first_setup, first_ready, first_done);
+    place = reset_place(setup, ready, done);
+    first_where = describe_reset(width, first_setup, first_done);
+    where = describe_reset(width, setup, done);
+    behind = place == PLACE_BEHIND;
+    place_trials[kind][place]++;
+    if (kind == 0) begin
+      check_read_in_reset(first_place, first_error, first_data, ID_VALUE, ID_VALUE, "read of ID", first_where);
+      check_write_in_reset(place, error, readback, written, "back-to-back write of CTRL", where);
+    end else begin
+      check_write_in_reset(first_place, first_error, readback, written, "write of CTRL", first_where);
+      check_read_in_reset(place, error, data, loaded, 32'd0, "back-to-back read of FILL_COUNT", where);
+    end
+    if (readback !== 32'h0)
+      apb_write(OFFSET_CTRL, 32'h0);
+  endtask
+
   // TEST: DEPENDENCE SCAN
   task automatic test_scan();
     logic [519:0] file_lines [2048];
