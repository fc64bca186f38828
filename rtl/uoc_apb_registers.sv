// APB slave for the control and counter registers, which live in the clk domain.
module uoc_apb_registers (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  // The request is raised from the setup phase on, so the enable is not needed, and
  // bits 1:0 of the byte address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rsp_event,
  input  logic        hit_event,
  input  logic        fill_event,
  input  logic        evict_event,
  input  logic        flush_event,
  input  logic        line_event,
  input  logic [3:0]  line_ops,
  output logic        lookup_disable,
  output logic        invalidate
);

  localparam logic [31:0] BLOCK_ID = 32'h554F_4301;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_INVALIDATE = 10'h002;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h004;
  localparam int COUNTERS = 7;

  // APB SIDE
  logic        request;
  logic        acknowledge_synced;
  logic [9:0]  access_word;
  logic        access_write;
  logic [31:0] access_data;
  logic [1:0]  settle_count;
  logic        start;
  logic        complete;
  logic [31:0] response_data;
  logic        response_error;

  // The request rises at the edge that ends the setup phase, or later if the crossing
  // is still busy.
  assign start = apb_psel && !apb_pready && !request && !acknowledge_synced && settle_count == 2'd0;
  assign complete = request && acknowledge_synced;

  // An APB reset can drop a request that the clk side has yet to answer, and the
  // acknowledge of that request reaches this side only later. The settle count keeps
  // the next request back until such an acknowledge is visible here.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      settle_count <= 2'd3;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      apb_pready <= complete;
      apb_pslverr <= complete && response_error;
      if (complete) begin
        apb_prdata <= response_data;
      end
    end
  end

  // Held for the crossing while the request is high
  always_ff @(posedge apb_clk) begin
    if (start) begin
      access_word <= apb_paddr[11:2];
      access_write <= apb_pwrite;
      access_data <= apb_pwdata;
    end
  end

  // CROSSING
  logic request_synced;
  logic acknowledge;

  uoc_synchronizer u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  uoc_synchronizer u_sync_acknowledge (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // CLK SIDE
  logic perform;
  logic allowed;
  logic reset_seen;                 // a core reset since the clk side last saw the request low
  logic [1:0] reset_delayed;        // rst_n at the last two edges

  assign perform = request_synced && !acknowledge;
  assign allowed = rst_n && !reset_seen;

  // The acknowledge and the response take no core reset, so that an access performed
  // before a core reset still completes with its own response.
  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  // The synchronized request lags by up to three edges, so a low level seen in the
  // first two cycles after a reset may predate it. The flag is kept through them, and
  // a request raised before the reset ended is then answered with an error.
  always_ff @(posedge clk) begin
    reset_delayed <= {reset_delayed[0], rst_n};
    reset_seen <= !rst_n || (reset_seen && (request_synced || !(&reset_delayed)));
  end

  // DECODE
  logic [31:0] count [COUNTERS];
  logic [COUNTERS-1:0] counter_selected;
  logic        mapped;
  logic [31:0] read_data;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_selected[i] = access_word == WORD_FIRST_COUNTER + 10'(i);
    end
  end

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    if (access_word == WORD_ID) begin
      read_data = BLOCK_ID;
    end else if (access_word == WORD_CTRL) begin
      read_data = {31'd0, lookup_disable};
    end else if (access_word == WORD_INVALIDATE) begin
      read_data = '0;
    end else if (|counter_selected) begin
      for (int i = 0; i < COUNTERS; i++) begin
        read_data = read_data | ({32{counter_selected[i]}} & count[i]);
      end
    end else begin
      mapped = 1'b0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (perform) begin
      response_error <= !allowed || !mapped;
      response_data <= (allowed && mapped && !access_write) ? read_data : 32'd0;
    end
  end

  // WRITES
  logic                writing;
  logic                write_ctrl;
  logic [COUNTERS-1:0] write_counter;

  assign writing = perform && allowed && access_write;
  assign write_ctrl = writing && access_word == WORD_CTRL;
  assign write_counter = {COUNTERS{writing}} & counter_selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= writing && access_word == WORD_INVALIDATE && access_data[0];
    end
  end

  // REGISTER CLOCK GATE
  logic register_enable;
  logic register_clk;

  // EVENT REGISTER
  // Events are registered once before counting, because lkp_flush and
  // ren_ready arrive late in the cycle and cannot reach a 32-bit adder.
  logic [5:0] event_delayed;
  logic [3:0] line_ops_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_delayed <= '0;
    end else begin
      event_delayed <= {line_event, flush_event, evict_event, fill_event, hit_event, rsp_event};
    end
  end

  always_ff @(posedge clk) begin
    line_ops_delayed <= line_ops;
  end

  assign register_enable = !rst_n || perform || (|event_delayed);

  uoc_clock_gate u_cg_regs (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // CONTROL
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      lookup_disable <= 1'b0;
    end else if (write_ctrl) begin
      lookup_disable <= access_data[0];
    end
  end

  // COUNTERS
  // In register order: responses, hits, fills, evictions, flushes, lines, ops
  logic [31:0] increment [COUNTERS];

  always_comb begin
    increment[0] = {31'd0, event_delayed[0]};
    increment[1] = {31'd0, event_delayed[1]};
    increment[2] = {31'd0, event_delayed[2]};
    increment[3] = {31'd0, event_delayed[3]};
    increment[4] = {31'd0, event_delayed[4]};
    increment[5] = {31'd0, event_delayed[5]};
    increment[6] = event_delayed[5] ? {28'd0, line_ops_delayed} : 32'd0;
  end

  // A write takes the place of the event counted at the same edge.
  always_ff @(posedge register_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (write_counter[i]) begin
        count[i] <= access_data;
      end else begin
        count[i] <= count[i] + increment[i];
      end
    end
  end

endmodule
