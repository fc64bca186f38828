// Shifts a stream through every scan chain of the netlist and records what leaves the chains.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxCycles = 4096;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  stimulus [MaxCycles];
  logic [47:0]  ren_addr;
  logic [2:0]   ren_last;
  logic [719:0] ren_ops;
  logic [63:0]  ren_imm;
  logic [31:0]  apb_prdata;
  logic         lkp_ready, rsp_valid, rsp_hit, fill_ready, ren_valid, apb_pready, apb_pslverr;

  // Functional inputs are held idle, since scan_en selects the scan inputs of every flop.
  uoc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .lkp_valid   (1'b0),
    .lkp_ready   (lkp_ready),
    .lkp_addr    (48'd0),
    .lkp_flush   (1'b0),
    .rsp_valid   (rsp_valid),
    .rsp_hit     (rsp_hit),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_addr   (48'd0),
    .fill_last   (3'd0),
    .fill_ops    (512'd0),
    .fill_imm    (64'd0),
    .ren_valid   (ren_valid),
    .ren_ready   (1'b0),
    .ren_addr    (ren_addr),
    .ren_last    (ren_last),
    .ren_ops     (ren_ops),
    .ren_imm     (ren_imm),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // Both clocks run at the shift period in phase. A new scan_in word is applied while the clocks
  // are low, and scan_out is recorded half a period after each rising edge.
  int    cycles;
  real   half_period_ns;
  string stimulus_file;
  string observed_file;
  int    observed;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN SHIFT needs +stimulus, +observed and +cycles");
    end
    if (cycles > MaxCycles) $fatal(1, "SCAN SHIFT cycles above %0d", MaxCycles);
    if (!$value$plusargs("period_ns=%f", half_period_ns)) half_period_ns = 10.0;
    half_period_ns = half_period_ns / 2.0;
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) $fatal(1, "SCAN SHIFT cannot write %s", observed_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(half_period_ns);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(half_period_ns);
      clk = 1'b0;
      apb_clk = 1'b0;
      $fwrite(observed, "%04h\n", scan_out);
    end
    $fclose(observed);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
