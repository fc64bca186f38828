// Holds the root clock gates and the macro chip enables to their rules in reset and in idle cycles.
`timescale 1ns/1ps

module gate_check_tb;

  import uoc_gate_check_pkg::*;

  localparam real ClkHalfNs = 0.588;
  localparam real ApbHalfNs = 5.0;
  localparam int  QuietCycles = 16;
  localparam int  DerivedTail = 9;    // last line taken into a full fill buffer
  localparam int  ResetCycles = 8;
  localparam int  MidResetCycles = 4;
  localparam int  IdleWindow = 40;
  localparam int  WaitLimit = 60;
  localparam int  Gates = 6;
  localparam int  Macros = 20;
  localparam logic [47:0] LineA = 48'h0000_1357_0020;
  localparam logic [47:0] LineB = 48'h0000_1357_0840;
  localparam logic [47:0] LineC = 48'h0000_2468_0c60;
  localparam logic [47:0] LineD = 48'h0000_2468_1480;
  localparam logic [47:0] Missing = 48'h0000_0bad_0020;
  localparam logic [47:0] StreamBase = 48'h0000_3579_0000;
  localparam logic [47:0] LineStep = 48'h20;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         lkp_valid = 1'b0;
  logic [47:0]  lkp_addr;
  logic         lkp_flush = 1'b0;
  logic         fill_valid = 1'b0;
  logic [47:0]  fill_addr;
  logic [2:0]   fill_last;
  logic [511:0] fill_ops;
  logic [63:0]  fill_imm;
  logic         ren_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;

  logic         lkp_ready, rsp_valid, rsp_hit, fill_ready, ren_valid;
  logic [47:0]  ren_addr;
  logic [2:0]   ren_last;
  logic [719:0] ren_ops;
  logic [63:0]  ren_imm;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [15:0]  scan_out;

  // Data inputs are unknown while their valid is low, so no enable may depend on them.
  uoc dut (.*);

  always #(ClkHalfNs) clk = ~clk;
  always #(ApbHalfNs) apb_clk = ~apb_clk;

  // PHASE OF EACH CYCLE
  // A cycle is quiet when no request is presented and no line waits at rename. It is idle when it
  // and the 16 cycles before it are quiet, or every cycle since the reset ended.
  logic quiet;
  int   quiet_cycles = 0;
  int   reset_edges = 0;
  int   last_request_edge = 0;
  int   tail_cycles = 0;

  assign quiet = !lkp_valid && !fill_valid && !lkp_flush && !apb_psel && ren_valid === 1'b0;

  always_comb begin
    if (rst_n !== 1'b1)
      phase = (reset_edges == 0) ? PhaseResetFirst : PhaseReset;
    else if (quiet && quiet_cycles >= QuietCycles)
      phase = PhaseIdle;
    else
      phase = PhaseBusy;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n !== 1'b1) begin
      reset_edges <= reset_edges + 1;
      quiet_cycles <= QuietCycles;
    end
    else begin
      reset_edges <= 0;
      if (!quiet) begin
        quiet_cycles <= 0;
        last_request_edge <= edge_count + 1;
      end
      else if (quiet_cycles < QuietCycles) begin
        quiet_cycles <= quiet_cycles + 1;
      end
    end
  end

  // REGISTERS BEHIND THE GATES
  // Every register with a reset, by gate. The data register has none.
  task automatic check_reset_state();
    if ($isunknown({dut.u_tag_lookup.rsp_valid, dut.u_tag_lookup.rsp_hit}))
      report("response registers behind u_cg_lookup are unknown after reset");
    if ($isunknown({dut.u_output_stage.ren_valid, dut.u_output_stage.store_count,
                    dut.u_output_stage.store_write_pointer, dut.u_output_stage.store_read_pointer}))
      report("output queue registers behind u_cg_queue are unknown after reset");
    if ($isunknown({dut.u_fill_path.count, dut.u_fill_path.write_pointer, dut.u_fill_path.read_pointer}))
      report("fill buffer registers behind u_cg_fill are unknown after reset");
    if ($isunknown({dut.u_replacement.commit_pending, dut.u_replacement.commit_fill,
                    dut.u_replacement.valid_bits, dut.u_replacement.tree}))
      report("replacement registers behind u_cg_replace are unknown after reset");
    if ($isunknown(dut.u_apb_registers.lookup_disable))
      report("CTRL behind u_cg_regs is unknown after reset");
    for (int i = 0; i < 7; i++)
      if ($isunknown(dut.u_apb_registers.count[i]))
        report($sformatf("counter %0d behind u_cg_regs is unknown after reset", i));
  endtask

  // STIMULUS
  task automatic wait_for(const ref logic signal, input string what);
    int waited = 0;
    do begin
      @(posedge clk);
      if (++waited > WaitLimit) begin
        report($sformatf("no %s", what));
        return;
      end
    end while (signal !== 1'b1);
  endtask

  function automatic logic [63:0] op(logic [47:0] address, int slot);
    return {address[31:0], 32'(slot)};
  endfunction

  task automatic fill_line(logic [47:0] address);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = address;
    fill_last = 3'd7;
    for (int slot = 0; slot < 8; slot++)
      fill_ops[64 * slot +: 64] = op(address, slot);
    fill_imm = {16'h1111, address};
    wait_for(fill_ready, "fill_ready");
    @(negedge clk);
    fill_valid = 1'b0;
    fill_addr = 'x;
    fill_last = 'x;
    fill_ops = 'x;
    fill_imm = 'x;
  endtask

  task automatic look_up(logic [47:0] address);
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_addr = address;
    wait_for(lkp_ready, "lkp_ready");
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_addr = 'x;
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      if (++waited > WaitLimit) begin
        report("no apb_pready");
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    lkp_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    check_reset_state();
    rst_n = 1'b1;
  endtask

  // Missing lookups, each held on lkp_valid until taken, for as long as the stream offers fills.
  bit fills_offered;

  task automatic missing_lookups();
    int count = 0;
    while (!fills_offered) begin
      int waited = 0;
      @(negedge clk);
      lkp_valid = 1'b1;
      lkp_addr = Missing + 48'(count++) * LineStep;
      while (lkp_ready !== 1'b1) begin
        @(negedge clk);
        if (++waited > WaitLimit) begin
          report("no lkp_ready during the fill stream");
          break;
        end
      end
    end
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_addr = 'x;
  endtask

  // Fills back to back, the next offered in the cycle after each transfer.
  task automatic fill_stream(int lines);
    logic [47:0] address;
    fills_offered = 1'b0;
    for (int line = 0; line < lines; line++) begin
      int waited = 0;
      @(negedge clk);
      address = StreamBase + 48'(line) * LineStep;
      fill_valid = 1'b1;
      fill_addr = address;
      fill_last = 3'd7;
      for (int slot = 0; slot < 8; slot++)
        fill_ops[64 * slot +: 64] = op(address, slot);
      fill_imm = {16'h2222, address};
      if (line == lines - 1)
        fills_offered = 1'b1;
      while (fill_ready !== 1'b1) begin
        @(negedge clk);
        if (++waited > WaitLimit) begin
          report("no fill_ready during the fill stream");
          break;
        end
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_addr = 'x;
    fill_last = 'x;
    fill_ops = 'x;
    fill_imm = 'x;
  endtask

  task automatic fills_and_missing_lookups(int lines);
    fork
      fill_stream(lines);
      missing_lookups();
    join
  endtask

  // An idle window must start within the quiet cycles of the rule. The last gate edge and the
  // last chip enable after the last request give the tail, which must stay within the derived one.
  task automatic idle_window(string after, bit measure_tail);
    int waited = 0;
    int gate_tail;
    int enable_tail;
    int tail;
    while (phase != PhaseIdle) begin
      @(negedge clk);
      if (++waited > QuietCycles + WaitLimit) begin
        report($sformatf("no idle cycle after %s", after));
        return;
      end
    end
    repeat (IdleWindow) @(negedge clk);
    if (measure_tail) begin
      gate_tail = (last_gate_edge > last_request_edge) ? last_gate_edge - last_request_edge : 0;
      enable_tail = (last_enable_edge > last_request_edge) ? last_enable_edge - last_request_edge : 0;
      tail = (gate_tail > enable_tail) ? gate_tail : enable_tail;
      $display("GATE CHECK tail after %s: last gate edge %0d and last chip enable %0d cycles after the last request",
               after, gate_tail, enable_tail);
      if (tail > DerivedTail)
        report($sformatf("tail of %0d cycles after %s, over the derived %0d", tail, after, DerivedTail));
      if (tail > tail_cycles)
        tail_cycles = tail;
    end
  endtask

  initial begin
    repeat (ResetCycles) @(negedge clk);
    check_reset_state();
    rst_n = 1'b1;
    idle_window("the first reset", 1'b0);
  end

  initial begin
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (IdleWindow + 4) @(negedge clk);

    apb_access(1'b0, 12'h000, 'x);
    apb_access(1'b1, 12'h004, 32'd0);
    idle_window("two APB accesses", 1'b1);

    fill_line(LineA);
    fill_line(LineB);
    fill_line(LineC);
    idle_window("three fills", 1'b1);

    look_up(LineA);
    look_up(LineB);
    look_up(Missing);
    idle_window("two hits and a miss", 1'b1);

    fills_and_missing_lookups(3);
    idle_window("three fills back to back with missing lookups", 1'b1);

    // From the fourth line on, each is taken into a full buffer, which gives the longest tail.
    fills_and_missing_lookups(6);
    idle_window("six fills back to back with missing lookups", 1'b1);

    // Lines held in the queue and a fill in the buffer when the reset comes.
    ren_ready = 1'b0;
    look_up(LineA);
    look_up(LineB);
    look_up(LineC);
    fill_line(LineD);
    reset_core(MidResetCycles);
    ren_ready = 1'b1;
    idle_window("a reset in mid-traffic", 1'b0);

    if (gates_seen != Gates || macros_seen != Macros)
      report($sformatf("checkers bound to %0d gates and %0d macros, not %0d and %0d",
                       gates_seen, macros_seen, Gates, Macros));
    if (reset_checks < Gates * (ResetCycles + MidResetCycles))
      report($sformatf("only %0d gate edges checked in reset", reset_checks));
    if (idle_checks < Gates * 7 * IdleWindow)
      report($sformatf("only %0d gate cycles checked idle", idle_checks));
    if (tail_cycles < DerivedTail)
      report($sformatf("longest tail of %0d cycles, short of the derived %0d", tail_cycles, DerivedTail));

    if (errors == 0)
      $display("GATE CHECK PASS: %0d gates and %0d macros, %0d gate edges in reset and %0d gate cycles idle checked, longest tail %0d cycles",
               gates_seen, macros_seen, reset_checks, idle_checks, tail_cycles);
    else
      $error("GATE CHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5us);
    $error("GATE CHECK FAIL: out of time");
    $finish;
  end

endmodule
