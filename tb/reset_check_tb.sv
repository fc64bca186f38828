// Checks from an all-X start that both resets leave every control output of the block known.
`timescale 1ns / 1ps

module reset_check_tb;

  localparam real ClkHalfNs = 0.588;
  localparam real ApbHalfNs = 5.0;
  localparam int  CoreResetCycles = 8;
  localparam int  ApbResetCycles = 4;
  localparam int  WaitLimit = 40;
  localparam logic [47:0] HitAddress = 48'h0000_1234_5660;
  localparam logic [47:0] MissAddress = 48'h0000_0bad_0060;
  localparam logic [31:0] IdValue = 32'h554F_4301;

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

  // Data inputs stay unknown whenever their valid is low, so that only the handshakes can
  // clear the block's state.
  uoc dut (.*);

  always #(ClkHalfNs) clk = ~clk;
  always #(ApbHalfNs) apb_clk = ~apb_clk;

  // OUTPUT CHECKS
  // Every ready, valid and response bit must be known from the first edge that samples its reset
  // low. The line and the read data are only required to be known while their valid is high.
  int  errors = 0;
  int  released_errors = 0;             // errors seen after both resets were released
  int  core_edges = 0;
  int  apb_edges = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;

  task automatic report(string what);
    errors++;
    if (rst_n && apb_rst_n) released_errors++;
    if (errors <= 20) $display("RESET CHECK ERROR at %0.3f ns: %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_edges++;
      if ($isunknown(lkp_ready)) report("lkp_ready is unknown");
      if ($isunknown(fill_ready)) report("fill_ready is unknown");
      if ($isunknown(rsp_valid)) report("rsp_valid is unknown");
      if ($isunknown(rsp_hit)) report("rsp_hit is unknown");
      if ($isunknown(ren_valid)) report("ren_valid is unknown");
      if (ren_valid === 1'b1 && $isunknown({ren_addr, ren_last, ren_ops, ren_imm}))
        report("ren_valid is high with unknown line bits");
      if (!rst_n && (lkp_ready !== 1'b0 || fill_ready !== 1'b0 || ren_valid !== 1'b0))
        report("lkp_ready, fill_ready or ren_valid is not low in reset");
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      apb_edges++;
      if ($isunknown(apb_pready)) report("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) report("apb_pslverr is unknown");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report("apb_pready is high with unknown apb_prdata");
    end
  end

  // RESETS
  initial begin
    @(posedge clk);
    @(negedge clk);
    core_checked = 1'b1;
    repeat (CoreResetCycles - 1) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_checked = 1'b1;
    repeat (ApbResetCycles - 1) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  end

  // TRAFFIC
  // A read of ID, a fill, a lookup that hits it and one that misses. The lines and responses are
  // compared as far as the check needs them.
  task automatic wait_for(const ref logic signal, input string what, input bit core);
    int waited = 0;
    while (signal !== 1'b1) begin
      if (core) @(negedge clk);
      else @(negedge apb_clk);
      if (++waited > WaitLimit) begin
        report($sformatf("no %s", what));
        return;
      end
    end
  endtask

  task automatic read_id();
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_for(apb_pready, "apb_pready for the ID read", 1'b0);
    if (apb_pslverr !== 1'b0 || apb_prdata !== IdValue)
      report($sformatf("ID read gave %h with apb_pslverr %b", apb_prdata, apb_pslverr));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  function automatic logic [63:0] op(int slot);
    return 64'h0000_0000_0012_3400 | 64'(slot);
  endfunction

  task automatic fill_line();
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = HitAddress;
    fill_last = 3'd7;
    for (int slot = 0; slot < 8; slot++) fill_ops[64 * slot +: 64] = op(slot);
    fill_imm = 64'hfeed_0000_0000_beef;
    wait_for(fill_ready, "fill_ready", 1'b1);
    @(negedge clk);
    fill_valid = 1'b0;
    fill_addr = 'x;
    fill_last = 'x;
    fill_ops = 'x;
    fill_imm = 'x;
  endtask

  task automatic look_up(logic [47:0] address, bit hit);
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_addr = address;
    wait_for(lkp_ready, "lkp_ready", 1'b1);
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_addr = 'x;
    wait_for(rsp_valid, "rsp_valid", 1'b1);
    if (rsp_hit !== hit) report($sformatf("lookup of %h answered rsp_hit %b", address, rsp_hit));
    if (!hit) return;
    wait_for(ren_valid, "ren_valid", 1'b1);
    if (ren_addr !== address || ren_last !== 3'd7 || ren_imm !== 64'hfeed_0000_0000_beef)
      report($sformatf("line of %h came back as %h, last %0d", address, ren_addr, ren_last));
    for (int slot = 0; slot < 8; slot++)
      if (ren_ops[90 * slot +: 64] !== op(slot)) report($sformatf("op %0d of the line differs", slot));
  endtask

  initial begin
    wait (rst_n && apb_rst_n);
    repeat (4) @(negedge clk);
    read_id();
    fill_line();
    repeat (10) @(negedge clk);
    look_up(HitAddress, 1'b1);
    repeat (4) @(negedge clk);
    look_up(MissAddress, 1'b0);
    repeat (20) @(negedge clk);
    if (errors == 0) $display("RESET CHECK PASS: %0d clk and %0d apb_clk edges checked", core_edges, apb_edges);
    else $error("RESET CHECK FAIL: %0d errors, %0d after both resets were released", errors, released_errors);
    $finish;
  end

  initial begin
    #(2us);
    $error("RESET CHECK FAIL: out of time");
    $finish;
  end

endmodule
