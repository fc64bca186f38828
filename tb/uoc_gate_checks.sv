`timescale 1ns/1ps

package uoc_gate_check_pkg;

  typedef enum {
    PhaseBusy,
    PhaseResetFirst,                  // first edge of a reset
    PhaseReset,
    PhaseIdle
  } phase_t;

  phase_t phase;                      // of the cycle that the next clk edge ends
  int     edge_count = 0;
  int     last_gate_edge = 0;         // last edge that a root gate passed
  int     last_enable_edge = 0;       // last edge at which a macro sampled its chip enable high
  int     gates_seen = 0;
  int     macros_seen = 0;
  int     reset_checks = 0;
  int     idle_checks = 0;
  int     errors = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= 20)
      $display("GATE CHECK ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

module uoc_clock_gate_checks (
  input logic clk,
  input logic gated_clk
);

  import uoc_gate_check_pkg::*;

  string  gate;
  phase_t closing_phase = PhaseBusy;
  bit     rose = 1'b0;                // a clean 0 to 1 edge since the last falling clk edge
  bit     opened = 1'b0;              // gated_clk left 0 since the last falling clk edge

  initial begin
    gate = parent_of($sformatf("%m"));
    gates_seen++;
  end

  // A rise from 0 to X counts as a posedge, so only a known 1 counts as an edge passed.
  always @(gated_clk) begin
    if (gated_clk === 1'b1)
      rose = 1'b1;
    if (gated_clk !== 1'b0)
      opened = 1'b1;
  end

  always @(posedge clk)
    closing_phase = phase;

  always @(negedge clk) begin
    if (rose)
      last_gate_edge = edge_count;
    case (closing_phase)
      PhaseResetFirst, PhaseReset: begin
        reset_checks++;
        if (!rose)
          report($sformatf("%s passed no clock edge in reset", gate));
      end
      PhaseIdle: begin
        idle_checks++;
        if (opened)
          report($sformatf("%s opened in an idle cycle", gate));
      end
      default: ;
    endcase
    rose = 1'b0;
    opened = 1'b0;
    closing_phase = PhaseBusy;
  end

endmodule

module uoc_macro_enable_checks (
  input logic clk,
  input logic chip_enable
);

  import uoc_gate_check_pkg::*;

  string macro;

  initial begin
    macro = parent_of($sformatf("%m"));
    macros_seen++;
  end

  // The macro samples its enable at this edge, before any register behind it changes. The
  // testbench counts the edge itself only after this process has run.
  always @(posedge clk) begin
    if (chip_enable !== 1'b0)
      last_enable_edge = edge_count + 1;
    case (phase)
      PhaseReset:
        if (chip_enable !== 1'b0)
          report($sformatf("%s chip enable is %b in reset", macro, chip_enable));
      PhaseIdle:
        if (chip_enable !== 1'b0)
          report($sformatf("%s chip enable is %b in an idle cycle", macro, chip_enable));
      default: ;
    endcase
  end

endmodule

// ROOT GATES AND MACROS
bind uoc_clock_gate uoc_clock_gate_checks u_gate_checks (
  .clk       (clk),
  .gated_clk (gated_clk)
);

bind uoc_sram_64x256 uoc_macro_enable_checks u_enable_checks (
  .clk         (clk),
  .chip_enable (chip_enable)
);

bind uoc_sram_256x64 uoc_macro_enable_checks u_enable_checks (
  .clk         (clk),
  .chip_enable (chip_enable)
);
