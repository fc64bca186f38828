`timescale 1ns/1ps

// Testbench top that dumps the activity of the block over a window of one bench run.
module power_tb;

  uoc_tb bench ();

  string test = "workload";
  string activity = "activity.vcd";
  real window_ns = 0.0;   // length of the idle window
  real start_ns;

  // The workload's window is its measured hit stream. The idle window opens when the idle test
  // starts to watch the ports and lasts as long as the workload's window (+window_ns).
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("window_ns=%f", window_ns));
    if (test == "workload")
      wait (bench.measuring);
    else
      // Polled at the clock, since a wait on a string comparison does not compile in Verilator.
      do @(posedge bench.clk); while (bench.phase != "idle");
    start_ns = $realtime;
    $dumpfile(activity);
    $dumpvars(0, power_tb.bench.dut);
    if (test == "workload")
      wait (!bench.measuring);
    else
      #(window_ns);
    $dumpflush;
    $display("ACTIVITY window %0.3f %0.3f", start_ns, $realtime);
  end

endmodule
