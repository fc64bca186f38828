`timescale 1ns/1ps

module uoc_tb;
  import uoc_tb_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lkp_valid = 1'b0;
  logic lkp_ready;
  logic [47:0] lkp_addr = '0;
  logic lkp_flush = 1'b0;
  logic rsp_valid;
  logic rsp_hit;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [47:0] fill_addr = '0;
  logic [2:0] fill_last = '0;
  logic [511:0] fill_ops = '0;
  logic [63:0] fill_imm = '0;
  logic ren_valid;
  logic ren_ready = 1'b0;
  logic [47:0] ren_addr;
  logic [2:0] ren_last;
  logic [719:0] ren_ops;
  logic [63:0] ren_imm;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  uoc dut (.*);

  // SETTINGS
  localparam int CLEAN_EDGES = 16;    // ren_ready high this long before a lookup means no back-pressure
  localparam int FILL_SETTLE = 24;    // a fill is written within this many edges of its transfer
  localparam int WINDOW_MARGIN = 4;   // edges after apb_pready in which a CTRL or INVALIDATE write may still act
  localparam real WATCHDOG_NS = 150_000.0;

  string test_name = "workload";
  int unsigned seed = 1;
  int trace_from = -1;                // +trace=EDGE prints every edge from EDGE on
  string phase = "reset";             // the step of the test, named in failures
  real period_ns = 1.176;
  real drive_delay_ns = 0.3;
  real apb_phase_ns = 0.0;
  real apb_drive_ns = 1.0;

  // REFERENCE MODEL STATE
  typedef struct {
    logic [47:0] address;
    int accept_edge;
    bit clean;
  } lookup_t;

  typedef struct {
    logic [47:0] address;
    logic [2:0] last;
    logic [719:0] ops;
    logic [63:0] imm;
    int accept_edge;
    int response_edge;
    bit clean;
  } line_t;

  typedef struct {
    logic [47:0] address;
    logic [2:0] last;
    logic [511:0] ops;
    logic [63:0] imm;
  } fill_t;

  bit model_valid [64][8];
  logic [47:0] model_address [64][8];
  logic [2:0] model_last [64][8];
  logic [719:0] model_ops [64][8];
  logic [63:0] model_imm [64][8];
  logic [6:0] model_tree [64];
  bit model_disable;
  logic [31:0] model_counter [COUNTERS];
  bit counter_known [COUNTERS];
  longint events_total [COUNTERS];    // every counted event, never loaded or reset

  lookup_t pending [$];
  line_t expected [$];
  fill_t fills_waiting [$];
  logic [719:0] file_expected [logic [47:0]];

  // MONITOR STATE
  int errors = 0;
  int edge_count = 0;
  bit reset_edge = 1'b0;              // the last edge sampled rst_n low
  bit lookup_taken = 1'b0;            // transfers at the last edge
  bit fill_taken = 1'b0;
  int last_backpressure_edge = 0;
  bit hold_line = 1'b0;
  logic [47:0] held_addr;
  logic [2:0] held_last;
  logic [719:0] held_ops;
  logic [63:0] held_imm;
  int head_first_edge = -1;
  int lookup_wait = 0;
  int fill_wait = 0;
  bit exact_fills = 1'b0;             // fills are written at the edge that ends their reservation
  bit ready_seen = 1'b0;
  int ready_low_run = 0;
  bit run_had_lookup = 1'b0;
  int last_fill_write_edge = -1;
  int strict_from_edge = -1;          // lookups from this edge on count as free of back-pressure
  int reservations = 0;
  bit either_window = 1'b0;           // responses may see the old or the new CTRL or valid bits
  int window_close_edge = -1;
  int window_action = 0;              // 1 invalidate, 2 set LOOKUP_DISABLE, 3 clear it
  int drops_by_miss = 0;
  int drops_by_flush = 0;
  int lines_dropped = 0;
  int max_latency = 0;
  int latency_samples = 0;
  bit measuring = 1'b0;
  int first_transfer_edge = -1;
  int last_transfer_edge = -1;
  longint measured_ops = 0;

  // TRAFFIC STATE
  logic [47:0] pool [$];
  logic [47:0] cold_pool [$];
  logic [47:0] background_lines [$];
  logic [47:0] refill_requests [$];
  int fill_busy_until [64];
  bit set_quarantined [64];
  bit traffic_stop = 1'b0;
  bit traffic_force_ready = 1'b0;
  bit traffic_backpressure = 1'b1;
  int traffic_lookup_percent = 70;
  int traffic_fill_percent = 12;
  int traffic_flush_per_mille = 15;
  int traffic_cold_percent = 8;
  bit fill_is_refill = 1'b0;

  // APB STATE
  real access_start_ns;
  real access_phase_ns;
  real access_end_ns;
  longint events_at_start [COUNTERS];
  longint events_at_end [COUNTERS];
  real clk_pause_ns = 0.0;

  // RANDOM NUMBERS
  // Own generators keep every run repeatable across simulators.
  longint unsigned core_state;
  longint unsigned apb_state;
  longint unsigned clock_state;

  function automatic longint unsigned shuffle(longint unsigned x);
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    return x;
  endfunction

  function automatic longint unsigned core_random64();
    core_state = shuffle(core_state);
    return core_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned core_random(int unsigned limit);
    longint unsigned value;
    value = core_random64();
    return limit == 0 ? 0 : 32'(value >> 32) % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return core_random(100) < percent;
  endfunction

  function automatic int unsigned apb_random(int unsigned limit);
    apb_state = shuffle(apb_state);
    return limit == 0 ? 0 : 32'((apb_state * 64'h2545_F491_4F6C_DD1D) >> 32) % limit;
  endfunction

  function automatic real jitter_ns();
    clock_state = shuffle(clock_state);
    return (real'(32'((clock_state * 64'h2545_F491_4F6C_DD1D) >> 32) % 41) - 20.0) * 0.001;
  endfunction

  // CLOCKS
  // apb_clk runs at 10 ns with a phase that depends on the seed and up to 20 ps of jitter
  // in each half period, so that its edges sweep across the clk cycle.
  // clk_pause_ns stretches one low phase, as a stopped core clock would.
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (!clk && clk_pause_ns > 0.0) begin
        #(clk_pause_ns);
        clk_pause_ns = 0.0;
      end
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase_ns);
    forever begin
      #(5.0 + jitter_ns()) apb_clk = 1'b1;
      #(5.0 + jitter_ns()) apb_clk = 1'b0;
    end
  endtask

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s, %s: %s (edge %0d, %0.3f ns)", test_name, phase, message, edge_count, $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

  // REFERENCE MODEL
  function automatic void model_reset();
    for (int row = 0; row < 64; row++) begin
      model_tree[row] = '0;
      for (int way = 0; way < 8; way++)
        model_valid[row][way] = 1'b0;
    end
    model_disable = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      model_counter[counter] = '0;
      counter_known[counter] = 1'b1;
    end
    pending.delete();
    expected.delete();
    fills_waiting.delete();
  endfunction

  function automatic void model_count(int counter, int amount = 1);
    model_counter[counter] += 32'(amount);
    events_total[counter] += amount;
  endfunction

  function automatic int model_find(logic [47:0] address);
    int row = int'(set_of(address));
    for (int way = 0; way < 8; way++)
      if (model_valid[row][way] && model_address[row][way] == address)
        return way;
    return -1;
  endfunction

  function automatic void model_fill(fill_t fill);
    int row = int'(set_of(fill.address));
    int way = model_find(fill.address);
    bit evict = 1'b0;
    if (way < 0)
      for (int candidate = 7; candidate >= 0; candidate--)
        if (!model_valid[row][candidate])
          way = candidate;
    if (way < 0) begin
      way = int'(plru_victim(model_tree[row]));
      evict = 1'b1;
    end
    model_valid[row][way] = 1'b1;
    model_address[row][way] = fill.address;
    model_last[row][way] = fill.last;
    model_ops[row][way] = scan_line(fill.ops, fill.last);
    model_imm[row][way] = fill.imm;
    model_tree[row] = plru_touch(model_tree[row], 3'(way));
    model_count(COUNTER_FILL);
    if (evict)
      model_count(COUNTER_EVICT);
  endfunction

  function automatic void model_invalidate();
    for (int row = 0; row < 64; row++)
      for (int way = 0; way < 8; way++)
        model_valid[row][way] = 1'b0;
  endfunction

  // MONITOR
  function automatic string describe_line(logic [47:0] address, logic [2:0] last, logic [63:0] imm);
    return $sformatf("addr %h last %0d imm %h", address, last, imm);
  endfunction

  function automatic void compare_line(line_t line);
    if (ren_addr !== line.address || ren_last !== line.last || ren_imm !== line.imm) begin
      fail($sformatf("ren line %s, expected %s", describe_line(ren_addr, ren_last, ren_imm),
                     describe_line(line.address, line.last, line.imm)));
      return;
    end
    for (int slot = 0; slot < 8; slot++)
      if (ren_ops[90 * slot +: 90] !== line.ops[90 * slot +: 90]) begin
        fail($sformatf("ren_ops slot %0d of line %h is %h, expected %h", slot, line.address,
                       ren_ops[90 * slot +: 90], line.ops[90 * slot +: 90]));
        return;
      end
    if (file_expected.exists(line.address)) begin
      if (file_expected[line.address] !== ren_ops)
        fail($sformatf("ren_ops of line %h differ from tests/cases/scan_expected.hex", line.address));
    end
  endfunction

  // One clk edge: the transfers that complete at it, in the order that the specification gives.
  task automatic monitor_edge();
    bit response;
    bit miss;
    bit accept;
    int backpressure_before;

    edge_count++;
    if (trace_from >= 0 && edge_count >= trace_from)
      $display("edge %0d rst_n %b lkp %b%b %h flush %b rsp %b%b fill %b%b %h ren %b%b %h pend %0d exp %0d",
               edge_count, rst_n, lkp_valid, lkp_ready, lkp_addr, lkp_flush, rsp_valid, rsp_hit,
               fill_valid, fill_ready, fill_addr, ren_valid, ren_ready, ren_addr, pending.size(), expected.size());
    lookup_taken = 1'b0;
    fill_taken = 1'b0;

    // rename port holds while back-pressured
    if (hold_line) begin
      if (ren_valid !== 1'b1)
        fail("ren_valid fell while ren_ready was low");
      else if (ren_addr !== held_addr || ren_last !== held_last || ren_ops !== held_ops || ren_imm !== held_imm)
        fail("ren_* changed while ren_valid was high and ren_ready low");
    end
    hold_line = rst_n === 1'b1 && ren_valid === 1'b1 && ren_ready === 1'b0 && lkp_flush === 1'b0;
    held_addr = ren_addr;
    held_last = ren_last;
    held_ops = ren_ops;
    held_imm = ren_imm;

    // outputs after an edge that sampled rst_n low
    if (reset_edge && (lkp_ready !== 1'b0 || fill_ready !== 1'b0 || ren_valid !== 1'b0 || rsp_valid !== 1'b0))
      fail($sformatf("in reset lkp_ready %b fill_ready %b ren_valid %b rsp_valid %b",
                     lkp_ready, fill_ready, ren_valid, rsp_valid));

    // Every transfer at a reset edge is void, and the reset clears the core side.
    if (rst_n !== 1'b1) begin
      model_reset();
      reset_edge = 1'b1;
      last_backpressure_edge = edge_count;
      head_first_edge = -1;
      ready_seen = 1'b0;
      ready_low_run = 0;
      lookup_wait = 0;
      fill_wait = 0;
      hold_line = 1'b0;
      if (either_window)
        window_close_edge = edge_count;
      return;
    end
    reset_edge = 1'b0;
    backpressure_before = last_backpressure_edge;
    if (ren_ready !== 1'b1)
      last_backpressure_edge = edge_count;

    // rename transfer
    if (ren_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("ren_valid with no line expected (%s)", describe_line(ren_addr, ren_last, ren_imm)));
      end else begin
        line_t head = expected[0];
        compare_line(head);
        if (head_first_edge < 0) begin
          head_first_edge = edge_count;
          if (edge_count < head.response_edge + 2)
            fail($sformatf("line %h presented %0d edges after its response", head.address,
                           edge_count - head.response_edge));
          if (head.clean && backpressure_before < head.accept_edge - CLEAN_EDGES) begin
            int latency = edge_count - head.accept_edge;
            latency_samples++;
            if (latency > max_latency)
              max_latency = latency;
            if (latency != 5)
              fail($sformatf("line %h reached rename %0d cycles after its lookup, expected 5",
                             head.address, latency));
          end
        end
        if (ren_ready === 1'b1) begin
          void'(expected.pop_front());
          head_first_edge = -1;
          model_count(COUNTER_LINE);
          model_count(COUNTER_OP, int'(head.last) + 1);
          if (measuring) begin
            if (first_transfer_edge < 0)
              first_transfer_edge = edge_count;
            last_transfer_edge = edge_count;
            measured_ops += longint'(head.last) + 1;
          end
        end
      end
    end

    // response
    response = rsp_valid === 1'b1;
    miss = 1'b0;
    if (response) begin
      model_count(COUNTER_RSP);
      if (rsp_hit === 1'b1)
        model_count(COUNTER_HIT);
      miss = rsp_hit !== 1'b1;
      if (pending.size() == 0) begin
        fail("rsp_valid with no lookup outstanding");
      end else begin
        lookup_t entry = pending.pop_front();
        int way = model_find(entry.address);
        int row = int'(set_of(entry.address));
        bit model_hit = way >= 0 && !model_disable;
        if (edge_count < entry.accept_edge + 3)
          fail($sformatf("response to %h %0d edges after its lookup", entry.address, edge_count - entry.accept_edge));
        else if (entry.clean && edge_count != entry.accept_edge + 3)
          fail($sformatf("response to %h %0d edges after its lookup, expected 3",
                         entry.address, edge_count - entry.accept_edge));
        if (either_window) begin
          if (rsp_hit === 1'b1 && way < 0)
            fail($sformatf("lookup of %h hit a line that is not held", entry.address));
        end else if (rsp_hit !== model_hit) begin
          fail($sformatf("lookup of %h: rsp_hit %b, expected %b", entry.address, rsp_hit, model_hit));
        end
        if (rsp_hit === 1'b1 && way >= 0) begin
          model_tree[row] = plru_touch(model_tree[row], 3'(way));
          expected.push_back('{address: entry.address, last: model_last[row][way], ops: model_ops[row][way],
                               imm: model_imm[row][way], accept_edge: entry.accept_edge,
                               response_edge: edge_count, clean: entry.clean});
        end
      end
    end

    // lookup transfer, flush and the drop after a miss
    accept = lkp_valid === 1'b1 && lkp_ready === 1'b1;
    if (lkp_flush === 1'b1) begin
      model_count(COUNTER_FLUSH);
      drops_by_flush += pending.size();
      lines_dropped += expected.size();
      pending.delete();
      expected.delete();
      head_first_edge = -1;
    end
    if (miss) begin
      drops_by_miss += pending.size() + (accept ? 1 : 0);
      pending.delete();
    end
    if (accept) begin
      lookup_taken = 1'b1;
      // A lookup that waits behind one delayed by back-pressure is delayed too.
      if (!miss) begin
        bit clean = last_backpressure_edge < edge_count - CLEAN_EDGES;
        foreach (pending[index])
          clean &= pending[index].clean;
        if (strict_from_edge >= 0 && edge_count >= strict_from_edge)
          clean = 1'b1;
        pending.push_back('{address: lkp_addr, accept_edge: edge_count, clean: clean});
      end
    end
    if (expected.size() > 5)
      fail($sformatf("%0d lines answered and not yet taken by rename", expected.size()));

    // fill transfer
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      fill_t fill = '{address: fill_addr, last: fill_last, ops: fill_ops, imm: fill_imm};
      fill_taken = 1'b1;
      if (exact_fills)
        fills_waiting.push_back(fill);
      else
        model_fill(fill);
    end

    // Fill reservations: lkp_ready is low in the cycle before a fill's first slot and in that
    // slot, and the fill is written at the edge that ends the following cycle. Back-to-back
    // reservations are accepted only while no lookup is offered.
    if (exact_fills) begin
      if (lkp_ready !== 1'b1) begin
        if (ready_seen) begin
          ready_low_run++;
          run_had_lookup |= lkp_valid === 1'b1;
        end
      end else begin
        if (ready_low_run != 0) begin
          int count = ready_low_run / 2;
          if (ready_low_run % 2 != 0 || count > fills_waiting.size() || (run_had_lookup && count != 1))
            fail($sformatf("lkp_ready low for %0d cycles with %0d fills waiting%s", ready_low_run,
                           fills_waiting.size(), run_had_lookup ? " and a lookup offered" : ""));
          for (int index = 0; index < count && fills_waiting.size() != 0; index++) begin
            model_fill(fills_waiting.pop_front());
            reservations++;
          end
          last_fill_write_edge = edge_count;
        end
        ready_low_run = 0;
        run_had_lookup = 1'b0;
        ready_seen = 1'b1;
      end
    end

    // progress
    if (lkp_valid === 1'b1 && lkp_ready !== 1'b1 && last_backpressure_edge < edge_count - 40)
      lookup_wait++;
    else
      lookup_wait = 0;
    if (lookup_wait == 24)
      fail("lookup offered for 24 cycles without back-pressure and not accepted");
    if (fill_valid === 1'b1 && fill_ready !== 1'b1)
      fill_wait++;
    else
      fill_wait = 0;
    if (fill_wait == 32)
      fail("fill offered for 32 cycles and not accepted");
    if (expected.size() != 0 && last_backpressure_edge < edge_count - 24
        && expected[0].response_edge < edge_count - 24)
      fail($sformatf("line %h answered 24 cycles ago has not reached rename", expected[0].address));
    if (pending.size() != 0 && last_backpressure_edge < edge_count - 40
        && pending[0].accept_edge < edge_count - 40)
      fail($sformatf("lookup of %h accepted 40 cycles ago has no response", pending[0].address));

    // register writes that reach the core
    if (either_window && window_close_edge >= 0 && edge_count >= window_close_edge) begin
      case (window_action)
        1: model_invalidate();
        2: model_disable = 1'b1;
        3: model_disable = 1'b0;
        default: ;
      endcase
      either_window = 1'b0;
      window_close_edge = -1;
      window_action = 0;
    end
  endtask

  always @(posedge clk)
    monitor_edge();

  // DRIVER HELPERS
  // Inputs change a quarter period after the edge, when the flops behind every output have settled.
  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  function automatic logic [47:0] random_address(int row);
    logic [63:0] bits = core_random64();
    return {bits[36:0], 6'(row), bits[63:59]};
  endfunction

  // Each line draws five registers, so that chains, flags and idioms are frequent while every
  // register number still turns up across lines.
  logic [5:0] line_registers [5];

  function automatic void draw_registers();
    for (int index = 0; index < 5; index++)
      line_registers[index] = 6'(core_random(64));
    if (chance(40))
      line_registers[4] = FLAGS_REGISTER;
  endfunction

  function automatic logic [5:0] pick_register(bit wide);
    if (wide)
      return 6'(core_random(64));
    return line_registers[core_random(5)];
  endfunction

  // Half of the first sources read the destination of an earlier op of the line, which
  // builds move chains, and the flags are read in every source field.
  logic [5:0] line_destinations [$];
  bit chain_line;                     // most ops are 64-bit moves of the last destination

  function automatic logic [63:0] random_op(bit wide);
    logic [9:0] opcode;
    logic [5:0] destination;
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] third;
    logic [63:0] bits;
    bit is_move;
    case (core_random(14))
      0, 1, 2, 11: opcode = OPCODE_MOV;
      3: opcode = OPCODE_XOR;
      4: opcode = OPCODE_SUB;
      5: opcode = 10'h030 + 10'(core_random(7));
      6: opcode = 10'h037;
      7: opcode = 10'h022;
      8: opcode = 10'h041;
      9: opcode = 10'(core_random(1024));
      default: opcode = 10'h040;
    endcase
    if (chain_line && chance(60))
      opcode = OPCODE_MOV;
    is_move = opcode == OPCODE_MOV;
    destination = pick_register(wide);
    if (chain_line && line_destinations.size() != 0)
      first = line_destinations[line_destinations.size() - 1];
    else if (line_destinations.size() != 0 && chance(50))
      first = line_destinations[core_random(line_destinations.size())];
    else
      first = pick_register(wide);
    second = chance(50) ? first : chance(20) ? FLAGS_REGISTER : pick_register(wide);
    third = chance(40) ? FLAGS_REGISTER : pick_register(wide);
    line_destinations.push_back(destination);
    bits = core_random64();
    return make_op(opcode, chance(85), destination, chance(88), first,
                   is_move ? chance(15) : chance(75), second, chance(30), third,
                   chain_line && chance(80) ? 2'd3 : chance(70) ? 2'(2 + core_random(2)) : 2'(core_random(2)),
                   chance(chain_line ? 10 : 35), chance(60), bits[21:0]);
  endfunction

  function automatic logic [511:0] random_ops(bit wide);
    logic [511:0] ops;
    draw_registers();
    line_destinations.delete();
    chain_line = chance(30);
    for (int slot = 0; slot < 8; slot++)
      ops[64 * slot +: 64] = random_op(wide);
    return ops;
  endfunction

  // Slots above the last op carry garbage, which the block must store as zero.
  function automatic logic [511:0] random_line_ops(logic [2:0] last);
    logic [511:0] ops = random_ops(1'b0);
    for (int slot = 0; slot < 8; slot++)
      if (slot > int'(last))
        ops[64 * slot +: 64] = core_random64();
    return ops;
  endfunction

  task automatic set_fill(logic [47:0] address);
    logic [2:0] last = 3'(core_random(8));
    fill_valid = 1'b1;
    fill_addr = address;
    fill_last = last;
    fill_ops = random_line_ops(last);
    fill_imm = core_random64();
  endtask

  task automatic offer_lookup(logic [47:0] address);
    lkp_valid = 1'b1;
    lkp_addr = address;
    do next_cycle(); while (!lookup_taken);
    lkp_valid = 1'b0;
  endtask

  // A lookup far enough from the next one that a miss drops nothing.
  task automatic probe(logic [47:0] address);
    offer_lookup(address);
    wait_cycles(3);
  endtask

  task automatic offer_fill(logic [47:0] address, logic [2:0] last, logic [511:0] ops, logic [63:0] imm);
    fill_valid = 1'b1;
    fill_addr = address;
    fill_last = last;
    fill_ops = ops;
    fill_imm = imm;
    do next_cycle(); while (!fill_taken);
    fill_valid = 1'b0;
  endtask

  task automatic offer_random_fill(logic [47:0] address);
    set_fill(address);
    do next_cycle(); while (!fill_taken);
    fill_valid = 1'b0;
  endtask

  task automatic quiesce(int cycles = 32);
    int waited = 0;
    lkp_valid = 1'b0;
    fill_valid = 1'b0;
    lkp_flush = 1'b0;
    ren_ready = 1'b1;
    next_cycle();
    while ((pending.size() != 0 || expected.size() != 0 || fills_waiting.size() != 0) && waited < 400) begin
      next_cycle();
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("no quiet after 400 cycles: %0d lookups, %0d lines and %0d fills outstanding",
                     pending.size(), expected.size(), fills_waiting.size()));
    wait_cycles(cycles);
  endtask

  // RESETS
  task automatic start_resets();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge apb_clk);
        #(apb_drive_ns);
        apb_rst_n = 1'b1;
      end
    join_none
    wait_cycles(10);
    rst_n = 1'b1;
    wait (apb_rst_n === 1'b1);
    wait_cycles(3);
  endtask

  task automatic wait_ready_after_reset();
    int waited = 0;
    while (lkp_ready !== 1'b1 || fill_ready !== 1'b1) begin
      next_cycle();
      if (++waited > 64) begin
        fail("lkp_ready and fill_ready did not rise after reset");
        break;
      end
    end
  endtask

  task automatic pulse_core_reset(int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // APB MASTER
  // With now set, psel rises at once instead of after the next apb_clk edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 1'b0);
    int waited = 0;
    if (!now) begin
      @(posedge apb_clk);
      #(apb_drive_ns);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(apb_random(32'hFFFF_FFFF));
    access_start_ns = $realtime;
    events_at_start = events_total;
    @(posedge apb_clk);
    #(apb_drive_ns);
    apb_penable = 1'b1;
    access_phase_ns = $realtime;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      if (++waited > 200) begin
        fail($sformatf("APB access to %h not completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    access_end_ns = $realtime;
    events_at_end = events_total;
    #(apb_drive_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit now = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error, now);
    if (error !== expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  // A write of CTRL or INVALIDATE while lookups run. Responses from the start of the access
  // until a few edges after apb_pready may see the old or the new state.
  task automatic apb_write_in_traffic(logic [11:0] address, logic [31:0] data);
    either_window = 1'b1;
    window_close_edge = -1;
    apb_write(address, data);
    if (address[11:2] == OFFSET_INVALIDATE[11:2])
      window_action = data[0] ? 1 : 0;
    else
      window_action = data[0] ? 2 : 3;
    window_close_edge = edge_count + WINDOW_MARGIN;
    wait (!either_window);
  endtask

  task automatic check_counters(string where);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [31:0] data;
      apb_read(counter_offset(counter), data);
      if (counter_known[counter] && data !== model_counter[counter])
        fail($sformatf("%s %s reads %0d, expected %0d", where, counter_name(counter), data, model_counter[counter]));
    end
  endtask

  task automatic set_counter(int counter, logic [31:0] value);
    apb_write(counter_offset(counter), value);
    model_counter[counter] = value;
  endtask

  // RANDOM TRAFFIC
  // A lookup is never outstanding in a set while a fill of that set is in flight, so the
  // model can write fills at their transfer and evaluate lookups at their response.
  function automatic bit set_has_lookup(int row);
    if (lkp_valid && int'(set_of(lkp_addr)) == row)
      return 1'b1;
    foreach (pending[index])
      if (int'(set_of(pending[index].address)) == row)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit set_may_look_up(int row);
    if (set_quarantined[row])
      return 1'b0;
    if (fill_valid && int'(set_of(fill_addr)) == row)
      return 1'b0;
    return edge_count > fill_busy_until[row];
  endfunction

  task automatic traffic(int cycles);
    int phase_left = 0;
    int mode = 0;
    traffic_stop = 1'b0;
    for (int cycle = 0; cycle < cycles && !traffic_stop; cycle++) begin
      next_cycle();
      if (lkp_valid && lookup_taken)
        lkp_valid = 1'b0;
      if (fill_valid && fill_taken) begin
        fill_busy_until[set_of(fill_addr)] = edge_count + FILL_SETTLE;
        fill_valid = 1'b0;
      end
      // a fill taken during a register write could be lost, so only refills are offered then
      if (fill_valid && either_window && !fill_is_refill)
        fill_valid = 1'b0;
      lkp_flush = 1'b0;

      // rename back-pressure in phases
      if (phase_left == 0) begin
        phase_left = 20 + core_random(160);
        mode = traffic_backpressure ? core_random(5) : 0;
        if (mode == 4)
          phase_left = 10 + core_random(50);
      end
      phase_left--;
      case (mode)
        0, 1: ren_ready = 1'b1;
        2: ren_ready = chance(50);
        3: ren_ready = chance(12);
        default: ren_ready = 1'b0;
      endcase
      if (traffic_force_ready)
        ren_ready = 1'b1;

      // redirects
      if (core_random(1000) < traffic_flush_per_mille) begin
        lkp_flush = 1'b1;
        if (chance(50))
          lkp_valid = 1'b0;
      end

      // lookups
      if (!lkp_valid && chance(traffic_lookup_percent)) begin
        logic [47:0] address;
        bit found = 1'b0;
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          if (chance(traffic_cold_percent) || pool.size() == 0)
            address = cold_pool[core_random(cold_pool.size())];
          else
            address = pool[core_random(pool.size())];
          found = set_may_look_up(int'(set_of(address)));
        end
        if (found) begin
          lkp_valid = 1'b1;
          lkp_addr = address;
        end
      end

      // fills
      if (!fill_valid && refill_requests.size() != 0) begin
        if (!set_has_lookup(int'(set_of(refill_requests[0])))) begin
          set_fill(refill_requests.pop_front());
          fill_is_refill = 1'b1;
        end
      end else if (!fill_valid && !either_window && chance(traffic_fill_percent) && pool.size() != 0) begin
        logic [47:0] address = pool[core_random(pool.size())];
        if (!set_has_lookup(int'(set_of(address))) && !set_quarantined[set_of(address)]) begin
          set_fill(address);
          fill_is_refill = 1'b0;
        end
      end
    end
    lkp_valid = 1'b0;
    fill_valid = 1'b0;
    lkp_flush = 1'b0;
    next_cycle();
    if (fill_taken)
      fill_busy_until[set_of(fill_addr)] = edge_count + FILL_SETTLE;
  endtask

  task automatic make_pool(int sets, int lines_per_set, int cold);
    int rows [$];
    pool.delete();
    cold_pool.delete();
    for (int index = 0; index < sets; index++)
      rows.push_back(int'((index * 13 + core_random(4) * 16 + 3) % 64));
    foreach (rows[index]) begin
      logic [47:0] first = random_address(rows[index]);
      pool.push_back(first);
      // a neighbour that differs only in the entry offset
      pool.push_back({first[47:5], first[4:0] ^ 5'(1 + core_random(31))});
      for (int line = 2; line < lines_per_set; line++)
        pool.push_back(random_address(rows[index]));
    end
    for (int index = 0; index < cold; index++)
      cold_pool.push_back(random_address(rows[core_random(rows.size())]));
    for (int row = 0; row < 64; row++) begin
      fill_busy_until[row] = 0;
      set_quarantined[row] = 1'b0;
    end
  endtask

  task automatic fill_pool(int count);
    for (int index = 0; index < count && index < pool.size(); index++)
      offer_random_fill(pool[index]);
  endtask

  // A line of the pool that the model holds, in a set that may be looked up now.
  function automatic logic [47:0] pick_held_line();
    for (int attempt = 0; attempt < 200; attempt++) begin
      logic [47:0] line = pool[core_random(pool.size())];
      if (model_find(line) >= 0 && set_may_look_up(int'(set_of(line))))
        return line;
    end
    return cold_pool[0];
  endfunction

  function automatic bit pool_row(int row);
    foreach (pool[index])
      if (int'(set_of(pool[index])) == row)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_row(int start);
    for (int step = 0; step < 64; step++)
      if (!pool_row((start + step) % 64))
        return (start + step) % 64;
    return start % 64;
  endfunction

  // TEST: SUSTAINED HITS
  task automatic test_workload();
    logic [47:0] lines [$];
    int stalls = 0;
    real stream_start_ns;
    real stream_end_ns;
    phase = "workload";
    exact_fills = 1'b1;
    ren_ready = 1'b1;
    for (int index = 0; index < 128; index++)
      lines.push_back(random_address(index % 64));
    foreach (lines[index])
      offer_fill(lines[index], 3'd7, random_ops(1'b1), core_random64());
    quiesce();

    measuring = 1'b1;
    stream_start_ns = $realtime;
    lkp_valid = 1'b1;
    lkp_addr = lines[core_random(lines.size())];
    for (int cycle = 0; cycle < 2400; cycle++) begin
      next_cycle();
      if (lookup_taken)
        lkp_addr = lines[core_random(lines.size())];
      else
        stalls++;
    end
    lkp_valid = 1'b0;
    quiesce(8);
    stream_end_ns = $realtime;
    measuring = 1'b0;

    if (stalls != 0)
      fail($sformatf("lkp_ready was low in %0d cycles of the hit stream", stalls));
    if (last_transfer_edge <= first_transfer_edge)
      fail("no lines reached rename");
    else
      $display("FIGURE ops_per_cycle %0.3f", real'(measured_ops) / real'(last_transfer_edge - first_transfer_edge + 1));
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.1f", stream_end_ns);
    if (latency_samples < 2000)
      fail($sformatf("only %0d lookups measured", latency_samples));
    if (max_latency > 6)
      fail($sformatf("lookup latency of %0d cycles is above the bound of 6", max_latency));
    check_counters("after the workload");
  endtask

  // TEST: IDLE
  task automatic test_idle();
    logic [47:0] addr;
    logic [2:0] last;
    logic [719:0] ops;
    logic [63:0] imm;
    logic [31:0] prdata;
    logic pslverr;
    wait_cycles(16);
    addr = ren_addr;
    last = ren_last;
    ops = ren_ops;
    imm = ren_imm;
    prdata = apb_prdata;
    pslverr = apb_pslverr;
    phase = "idle";
    for (int cycle = 0; cycle < 3000 && errors < 10; cycle++) begin
      next_cycle();
      if (lkp_ready !== 1'b1 || fill_ready !== 1'b1)
        fail($sformatf("idle lkp_ready %b fill_ready %b", lkp_ready, fill_ready));
      if (rsp_valid !== 1'b0 || ren_valid !== 1'b0 || apb_pready !== 1'b0)
        fail($sformatf("idle rsp_valid %b ren_valid %b apb_pready %b", rsp_valid, ren_valid, apb_pready));
      if (ren_addr !== addr || ren_last !== last || ren_ops !== ops || ren_imm !== imm)
        fail("ren_* toggled while idle");
      if (apb_prdata !== prdata || apb_pslverr !== pslverr)
        fail("APB outputs toggled while idle");
    end
  endtask

  // TEST: RANDOM TRAFFIC
  // Every set is filled, then each round hits a few of its ways and fills one more line. The
  // line that the model's tree names as the victim must then miss, while the others still hit.
  task automatic sweep_sets(int rounds);
    logic [47:0] victims [64];
    phase = "pseudo-LRU in every set";
    for (int row = 0; row < 64; row++)
      for (int way = 0; way < 8; way++)
        offer_random_fill(random_address(row));
    quiesce();
    for (int round = 0; round < rounds; round++) begin
      for (int row = 0; row < 64; row++)
        repeat (1 + core_random(5))
          offer_lookup(model_address[row][core_random(8)]);
      quiesce(4);
      for (int row = 0; row < 64; row++) begin
        victims[row] = model_address[row][plru_victim(model_tree[row])];
        offer_random_fill(random_address(row));
      end
      quiesce();
      for (int row = 0; row < 64; row++)
        probe(victims[row]);
      quiesce(4);
    end
    for (int row = 0; row < 64; row++)
      for (int way = 0; way < 8; way++)
        offer_lookup(model_address[row][way]);
    quiesce(4);
  endtask

  task automatic test_random();
    sweep_sets(12);
    phase = "random traffic";
    make_pool(6, 11, 10);
    fill_pool(24);
    quiesce();
    traffic(9000);
    quiesce(48);
    if (drops_by_miss == 0 || drops_by_flush == 0 || lines_dropped == 0)
      fail($sformatf("traffic dropped %0d lookups by misses, %0d by flushes and %0d lines",
                     drops_by_miss, drops_by_flush, lines_dropped));
    if (model_counter[COUNTER_EVICT] == 0)
      fail("traffic evicted no line");
    $display("random: %0d responses, %0d hits, %0d fills, %0d evictions, %0d flushes, %0d lines, %0d and %0d lookups and %0d lines dropped",
             model_counter[COUNTER_RSP], model_counter[COUNTER_HIT], model_counter[COUNTER_FILL],
             model_counter[COUNTER_EVICT], model_counter[COUNTER_FLUSH], model_counter[COUNTER_LINE],
             drops_by_miss, drops_by_flush, lines_dropped);
    check_counters("after random traffic");
  endtask

  // TEST: FLASH INVALIDATE AND LOOKUP_DISABLE IN TRAFFIC
  task automatic traffic_with_write(int lead, logic [11:0] address, logic [31:0] data, int tail, bit window);
    fork
      traffic(lead + tail + 4000);
      begin
        wait_cycles(lead);
        if (window)
          apb_write_in_traffic(address, data);
        else
          apb_write(address, data);
        wait_cycles(tail);
        traffic_stop = 1'b1;
      end
    join
  endtask

  task automatic test_invalidate();
    int quarantine [$];
    logic [47:0] uncertain [$];
    phase = "invalidate in traffic";
    make_pool(8, 10, 8);
    fill_pool(60);
    quiesce();
    for (int round = 0; round < 5; round++) begin
      // A fill taken during the write may be lost or kept, so it goes to a set that no
      // lookup reads until the same line is filled again.
      quarantine.delete();
      uncertain.delete();
      for (int index = 0; index < 2; index++) begin
        logic [47:0] line = pool[core_random(pool.size())];
        if (!set_quarantined[set_of(line)]) begin
          set_quarantined[set_of(line)] = 1'b1;
          quarantine.push_back(int'(set_of(line)));
          uncertain.push_back(line);
        end
      end
      fork
        traffic(5000);
        begin
          wait_cycles(150 + core_random(200));
          foreach (uncertain[index])
            refill_requests.push_back(uncertain[index]);
          apb_write_in_traffic(OFFSET_INVALIDATE, round == 3 ? 32'hFFFF_FFFF : 32'h1);
          foreach (uncertain[index])
            refill_requests.push_back(uncertain[index]);
          while (refill_requests.size() != 0 || fill_valid)
            next_cycle();
          wait_cycles(FILL_SETTLE + 2);
          foreach (quarantine[index])
            set_quarantined[quarantine[index]] = 1'b0;
          wait_cycles(300);
          traffic_stop = 1'b1;
        end
      join
      refill_requests.delete();
      quiesce();
      // Fills in flight at the invalidate may or may not have been counted.
      counter_known[COUNTER_FILL] = 1'b0;
      counter_known[COUNTER_EVICT] = 1'b0;
    end

    // after an invalidate every lookup misses until its line is filled again
    phase = "invalidate then lookups";
    apb_write_in_traffic(OFFSET_INVALIDATE, 32'h1);
    for (int index = 0; index < 16; index++)
      offer_lookup(pool[index]);
    quiesce();
    fill_pool(30);
    quiesce();
    for (int index = 0; index < 12; index++)
      probe(pool[index]);
    quiesce();

    // a write with bit 0 clear changes nothing
    phase = "INVALIDATE written with bit 0 clear";
    traffic_with_write(100, OFFSET_INVALIDATE, 32'hFFFF_FFFE, 200, 1'b0);
    quiesce();

    // LOOKUP_DISABLE in mid-traffic, without back-pressure
    phase = "LOOKUP_DISABLE in traffic";
    traffic_force_ready = 1'b1;
    traffic_with_write(150, OFFSET_CTRL, 32'h1, 300, 1'b1);
    quiesce();
    traffic_with_write(150, OFFSET_CTRL, 32'h0, 300, 1'b1);
    quiesce();
    traffic_force_ready = 1'b0;
    check_counters("after the invalidate run");
  endtask

  // TEST: FILLS AGAINST LOOKUPS
  // A lookup is offered every cycle from the background lines. A fill of line is offered in
  // cycle 4 and line is looked up in cycle 4 + offset, and ten cycles later when twice is set.
  task automatic stream_around_fill(logic [47:0] line, int offset, bit twice, output int accept_edge);
    accept_edge = -1;
    lkp_valid = 1'b1;
    lkp_addr = background_lines[core_random(background_lines.size())];
    for (int cycle = 0; cycle < 36; cycle++) begin
      if (cycle == 4)
        set_fill(line);
      if (cycle == 4 + offset || (twice && cycle == 14 + offset))
        lkp_addr = line;
      next_cycle();
      if (fill_taken)
        fill_valid = 1'b0;
      if (lookup_taken) begin
        if (lkp_addr == line && accept_edge < 0)
          accept_edge = edge_count;
        lkp_addr = background_lines[core_random(background_lines.size())];
      end
    end
    lkp_valid = 1'b0;
  endtask

  task automatic test_fill_lookup();
    int seen_before = 0;
    int seen_after = 0;
    int seen_boundary_before = 0;
    int seen_boundary_after = 0;
    logic [47:0] full_set [$];
    exact_fills = 1'b1;
    ren_ready = 1'b1;
    background_lines.delete();
    for (int index = 0; index < 24; index++)
      background_lines.push_back(random_address(32 + index % 12));
    foreach (background_lines[index])
      offer_random_fill(background_lines[index]);
    quiesce();

    // one fill of a new line, which is looked up once around its write edge
    phase = "fill of a new line around its lookup";
    for (int offset = -3; offset <= 10; offset++)
      for (int twice = 0; twice < 2; twice++) begin
        int accept_edge;
        int delta;
        stream_around_fill(random_address(5), offset, twice, accept_edge);
        quiesce(4);
        delta = accept_edge - (last_fill_write_edge - 1);
        if (accept_edge >= 0) begin
          seen_before += delta <= -2;
          seen_after += delta >= 1;
          seen_boundary_before += delta == -2;
          seen_boundary_after += delta == 1;
        end
      end
    if (seen_boundary_before == 0 || seen_boundary_after == 0)
      fail($sformatf("lookups met the write edge %0d times from the cycle before the reservation and %0d times right after it",
                     seen_boundary_before, seen_boundary_after));
    $display("fill against lookups: %0d lookups before the write edge, %0d after", seen_before, seen_after);

    // a line filled again with new content while it is looked up
    phase = "line filled again around its lookup";
    for (int offset = -3; offset <= 8; offset++) begin
      logic [47:0] line = random_address(6);
      int accept_edge;
      offer_random_fill(line);
      quiesce(4);
      stream_around_fill(line, offset, 1'b1, accept_edge);
      quiesce(4);
    end

    // a full set, with hits of its lines around a fill that evicts one of them
    phase = "full set around a fill";
    for (int index = 0; index < 8; index++) begin
      full_set.push_back(random_address(7));
      offer_random_fill(full_set[index]);
    end
    quiesce();
    for (int offset = 0; offset < 12; offset++) begin
      logic [47:0] line = random_address(7);
      set_fill(line);
      lkp_valid = 1'b1;
      lkp_addr = full_set[core_random(8)];
      for (int cycle = 0; cycle < 24; cycle++) begin
        next_cycle();
        if (fill_taken)
          fill_valid = 1'b0;
        if (lookup_taken)
          lkp_addr = cycle < offset ? full_set[core_random(8)] : background_lines[core_random(background_lines.size())];
      end
      lkp_valid = 1'b0;
      quiesce(4);
      full_set.push_back(line);
      foreach (full_set[index])
        probe(full_set[index]);
      quiesce(4);
      for (int index = full_set.size() - 1; index >= 0; index--)
        if (model_find(full_set[index]) < 0)
          full_set.delete(index);
      if (full_set.size() != 8)
        fail($sformatf("the model holds %0d lines of the full set", full_set.size()));
    end

    // fills back to back while a lookup is offered every cycle
    phase = "fills back to back against lookups";
    begin
      int lookups = 0;
      int fills = 0;
      int cycles = 0;
      int start_reservations = reservations;
      lkp_valid = 1'b1;
      lkp_addr = background_lines[core_random(background_lines.size())];
      set_fill(random_address(8));
      while (fills < 30 && cycles < 400) begin
        next_cycle();
        cycles++;
        if (lookup_taken) begin
          lookups++;
          lkp_addr = background_lines[core_random(background_lines.size())];
        end
        if (fill_taken) begin
          fills++;
          set_fill(random_address(8 + (fills / 6) % 4));
        end
      end
      fill_valid = 1'b0;
      lkp_valid = 1'b0;
      quiesce();
      if (reservations - start_reservations != fills)
        fail($sformatf("%0d fills made %0d reservations", fills, reservations - start_reservations));
      if (cycles > 3 * fills + 12)
        fail($sformatf("%0d fills took %0d cycles against a stream of lookups", fills, cycles));
      if (lookups * 3 + 6 < cycles)
        fail($sformatf("%0d lookups accepted in %0d cycles of fills", lookups, cycles));
      $display("fill stream: %0d fills and %0d lookups in %0d cycles", fills, lookups, cycles);
    end

    // Back-pressure, then fills back to back against a lookup offered every cycle. Once
    // ren_ready has been high for a while, every lookup must reach rename in 5 cycles again.
    phase = "lookups after back-pressure against fills back to back";
    exact_fills = 1'b0;
    begin
      int fills = 0;
      ren_ready = 1'b0;
      lkp_valid = 1'b1;
      lkp_addr = background_lines[core_random(background_lines.size())];
      for (int cycle = 0; cycle < 150; cycle++) begin
        if (cycle == 30) begin
          ren_ready = 1'b1;
          strict_from_edge = edge_count + 1 + 2 * CLEAN_EDGES;
          set_fill(random_address(9));
        end
        next_cycle();
        if (lookup_taken)
          lkp_addr = background_lines[core_random(background_lines.size())];
        if (fill_taken) begin
          fills++;
          set_fill(random_address(9 + fills % 3));
        end
      end
      fill_valid = 1'b0;
      lkp_valid = 1'b0;
      quiesce();
      strict_from_edge = -1;
    end
    exact_fills = 1'b1;

    // fills back to back with no lookup
    phase = "fills back to back alone";
    begin
      logic [47:0] lines [$];
      for (int index = 0; index < 20; index++) begin
        lines.push_back(random_address(index < 12 ? 12 : 13 + index % 2));
        offer_random_fill(lines[index]);
      end
      quiesce();
      foreach (lines[index])
        probe(lines[index]);
      for (int index = 0; index < 8; index++)
        probe(background_lines[index]);
      quiesce();
    end
    check_counters("after fills against lookups");
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [47:0] filled;
    logic [47:0] void_fill;
    logic [47:0] late_fill;
    int spare_row;
    make_pool(6, 8, 6);
    fill_pool(30);
    quiesce();
    spare_row = free_row(0);

    // core reset in mid-traffic, with a lookup, a fill and a rename transfer at its first edge
    phase = "core reset in mid-traffic";
    for (int round = 0; round < 4; round++) begin
      int waited = 0;
      set_counter(COUNTER_RSP, 32'h1234_0000 + round);
      apb_write(OFFSET_CTRL, 32'h0);
      fork
        traffic(2300);
        begin
          wait_cycles(300);
          traffic_stop = 1'b1;
        end
      join
      filled = pick_held_line();
      ren_ready = 1'b1;
      lkp_valid = 1'b1;
      lkp_addr = filled;
      // wait for a cycle in which a lookup, a fill and a line would all be transferred
      while (!(ren_valid === 1'b1 && lkp_ready === 1'b1 && fill_ready === 1'b1) && waited < 200) begin
        next_cycle();
        waited++;
        if (lookup_taken || !set_may_look_up(int'(set_of(lkp_addr))))
          lkp_addr = pick_held_line();
      end
      if (waited >= 200)
        fail("no cycle with a lookup, a fill and a line all ready");
      set_fill(random_address(spare_row));
      void_fill = fill_addr;
      rst_n = 1'b0;
      wait_cycles(round == 0 ? 1 : round * 3);

      // transfers offered in the first cycle after the reset
      rst_n = 1'b1;
      lkp_valid = 1'b1;
      lkp_addr = filled;
      late_fill = random_address((spare_row + 32) % 64);
      while (pool_row(int'(set_of(late_fill))) || set_of(late_fill) == set_of(void_fill))
        late_fill = random_address(core_random(64));
      set_fill(late_fill);
      while (lkp_valid || fill_valid) begin
        next_cycle();
        if (lookup_taken)
          lkp_valid = 1'b0;
        if (fill_taken)
          fill_valid = 1'b0;
      end
      wait_cycles(FILL_SETTLE + 4);
      probe(void_fill);
      probe(late_fill);
      probe(filled);
      quiesce();
      check_counters("after a core reset");
      fill_pool(30);
      quiesce();
    end

    // Core reset while lines and lookups wait behind back-pressure, with no transfer going on
    phase = "core reset with lines waiting";
    for (int round = 0; round < 3; round++) begin
      quiesce(4);
      ren_ready = 1'b0;
      lkp_valid = 1'b1;
      lkp_addr = pick_held_line();
      for (int cycle = 0; cycle < 30; cycle++) begin
        next_cycle();
        if (lookup_taken)
          lkp_addr = pick_held_line();
      end
      lkp_valid = 1'b0;
      wait_cycles(8);
      pulse_core_reset(1 + round);
      wait_ready_after_reset();
      ren_ready = 1'b1;
      wait_cycles(16);
      fill_pool(30);
      quiesce();
    end

    // CTRL is cleared by a core reset
    phase = "CTRL and core reset";
    apb_write(OFFSET_CTRL, 32'h1);
    model_disable = 1'b1;
    probe(pool[0]);
    pulse_core_reset(2);
    wait_ready_after_reset();
    apb_check(OFFSET_CTRL, 32'h0, "CTRL after a core reset");

    // reset from idle with lines held: the lines are gone
    phase = "core reset from idle";
    fill_pool(30);
    quiesce();
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    quiesce();
    pulse_core_reset(4);
    wait_ready_after_reset();
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    quiesce();

    // APB reset alone in the middle of an access, while lookups hit
    phase = "APB reset mid-access";
    fill_pool(30);
    quiesce();
    set_counter(COUNTER_EVICT, 32'h0000_0077);
    for (int round = 0; round < 6; round++) begin
      logic [31:0] evict;
      fork
        begin
          for (int index = 0; index < 60; index++)
            probe(pool[index % 24]);
        end
        begin
          @(posedge apb_clk);
          #(apb_drive_ns);
          apb_psel = 1'b1;
          apb_pwrite = 1'b1;
          apb_paddr = OFFSET_EVICT_COUNT;
          apb_pwdata = 32'h0000_0AB0 + round;
          @(posedge apb_clk);
          #(apb_drive_ns);
          apb_penable = 1'b1;
          repeat (round % 3) @(posedge apb_clk);
          #(apb_drive_ns * real'(1 + round % 4));
          apb_rst_n = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (1 + round % 2) @(posedge apb_clk);
          #(apb_drive_ns);
          // an access in the first cycle after the APB reset
          apb_rst_n = 1'b1;
          apb_read(OFFSET_CTRL, data, 1'b0, 1'b1);
          if (data !== 32'd0)
            fail($sformatf("CTRL reads %h after an APB reset", data));
        end
      join
      quiesce();
      apb_read(OFFSET_EVICT_COUNT, evict);
      if (evict !== model_counter[COUNTER_EVICT] && evict !== 32'h0000_0AB0 + round)
        fail($sformatf("EVICT_COUNT reads %h after an interrupted write of %h", evict, 32'h0000_0AB0 + round));
      model_counter[COUNTER_EVICT] = evict;
      check_counters("after an APB reset");
    end
  endtask

  // TEST: REGISTERS
  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped [16] = '{12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h104, 12'h108, 12'h110,
                                   12'h204, 12'h404, 12'h408, 12'h804, 12'h808, 12'h828, 12'hFFC, 12'h40C};
    make_pool(4, 10, 6);

    // reset values
    phase = "register reset values";
    apb_check(OFFSET_ID, ID_VALUE, "ID");
    apb_check(OFFSET_CTRL, 32'd0, "CTRL");
    apb_check(OFFSET_INVALIDATE, 32'd0, "INVALIDATE");
    check_counters("after reset");

    // traffic with every kind of event
    phase = "counters after traffic";
    fill_pool(40);
    offer_random_fill(pool[0]);
    quiesce();
    traffic(1500);
    quiesce();
    check_counters("after traffic");

    // a write loads the counter, which counts on from there and wraps
    phase = "counter writes and wrap";
    for (int counter = 0; counter < COUNTERS; counter++)
      set_counter(counter, 32'hA5A5_0000 + 32'(counter * 16));
    check_counters("after writes");
    traffic(600);
    quiesce();
    check_counters("after counting on");
    for (int counter = 0; counter < COUNTERS; counter++)
      set_counter(counter, counter == COUNTER_OP ? 32'hFFFF_FFFD : 32'hFFFF_FFFF);
    offer_random_fill(random_address(free_row(0)));
    wait_cycles(FILL_SETTLE);
    for (int index = 0; index < 6; index++)
      offer_lookup(pool[index]);
    lkp_flush = 1'b1;
    next_cycle();
    lkp_flush = 1'b0;
    quiesce();
    check_counters("after wrapping");
    for (int counter = 0; counter < COUNTERS; counter++)
      set_counter(counter, 32'h0);

    // CTRL holds bit 0 only, ID ignores writes, INVALIDATE reads as zero
    phase = "CTRL, ID and INVALIDATE";
    apb_write(OFFSET_CTRL, 32'hFFFF_FFFF);
    model_disable = 1'b1;
    apb_check(OFFSET_CTRL, 32'h1, "CTRL after writing all ones");
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    offer_random_fill(pool[30]);
    quiesce();
    apb_write(OFFSET_CTRL, 32'hFFFF_FFFE);
    model_disable = 1'b0;
    apb_check(OFFSET_CTRL, 32'h0, "CTRL after writing bit 0 clear");
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    probe(pool[30]);
    quiesce();
    apb_write(OFFSET_ID, 32'h0);
    apb_check(OFFSET_ID, ID_VALUE, "ID after a write");
    apb_write(OFFSET_INVALIDATE, 32'hFFFF_FFFE);
    apb_check(OFFSET_INVALIDATE, 32'd0, "INVALIDATE");
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    quiesce();
    apb_write(OFFSET_INVALIDATE, 32'h1);
    model_invalidate();
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    quiesce();
    fill_pool(40);
    quiesce();

    // byte addresses within a register
    phase = "byte addresses";
    apb_write(12'h005, 32'h1);
    model_disable = 1'b1;
    apb_check(12'h007, 32'h1, "CTRL at offset 7");
    apb_write(12'h006, 32'h0);
    model_disable = 1'b0;
    apb_check(12'h003, ID_VALUE, "ID at offset 3");
    apb_check(12'h02B, model_counter[COUNTER_OP], "OP_COUNT at offset 2B");

    // unmapped offsets: an error, zero data and no effect
    phase = "unmapped offsets";
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1'b1);
      if (data !== 32'd0)
        fail($sformatf("read of unmapped %h returned %h", unmapped[index], data));
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(OFFSET_CTRL, 32'd0, "CTRL after writes to unmapped offsets");
    for (int index = 0; index < 8; index++)
      probe(pool[index]);
    quiesce();
    check_counters("after writes to unmapped offsets");

    // A counter written while it counts holds the written value plus the events after the
    // edge that performs the write, which lies between psel and apb_pready.
    phase = "counter writes while counting";
    for (int round = 0; round < 9; round++) begin
      int counter = round % 3 == 0 ? COUNTER_RSP : round % 3 == 1 ? COUNTER_LINE : COUNTER_OP;
      logic [31:0] value = 32'h0100_0000 * (round + 1);
      longint low;
      longint high;
      ren_ready = 1'b1;
      fork
        begin
          lkp_valid = 1'b1;
          lkp_addr = pick_held_line();
          repeat (140) begin
            next_cycle();
            if (lookup_taken)
              lkp_addr = pick_held_line();
          end
          lkp_valid = 1'b0;
        end
        begin
          wait_cycles(20 + round);
          apb_write(counter_offset(counter), value);
        end
      join
      quiesce(4);
      low = longint'(value) + events_total[counter] - events_at_end[counter];
      high = longint'(value) + events_total[counter] - events_at_start[counter];
      apb_read(counter_offset(counter), data);
      if (data < low || data > high)
        fail($sformatf("%s reads %0d after a write of %0d in traffic, expected %0d to %0d",
                       counter_name(counter), data, value, low, high));
      model_counter[counter] = data;
      check_counters("after a counter write in traffic");
    end

    // The core clock stops for a while during accesses, so that the crossing sees both orders.
    phase = "core clock stopped during accesses";
    for (int round = 0; round < 24; round++) begin
      logic [11:0] address = round % 4 < 2 ? OFFSET_CTRL : OFFSET_HIT_COUNT;
      logic [31:0] value = round % 4 == 0 ? 32'(round % 8 == 0) : 32'h0005_0000 + 32'(round);
      logic error;
      fork
        apb_access(round % 2 == 0, address, value, data, error);
        begin
          #(real'(core_random(40)) * 1.0);
          clk_pause_ns = 2.0 + real'(core_random(30));
        end
      join
      wait_cycles(4);
      if (error !== 1'b0)
        fail($sformatf("access to %h with the core clock stopped ended with pslverr", address));
      if (round % 2 == 0) begin
        if (address == OFFSET_CTRL)
          model_disable = value[0];
        else
          model_counter[COUNTER_HIT] = value;
      end else if (data !== (address == OFFSET_CTRL ? 32'(model_disable) : model_counter[COUNTER_HIT])) begin
        fail($sformatf("read of %h with the core clock stopped returned %h", address, data));
      end
    end
    apb_write(OFFSET_CTRL, 32'h0);
    model_disable = 1'b0;
    check_counters("after accesses with the core clock stopped");

    // core reset pulses of 1 to 3 cycles at many phases of writes and reads
    phase = "core reset across APB accesses";
    for (int width = 1; width <= 3; width++)
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset < 46; offset += offset < 20 ? 1 : 3)
          apb_reset_phase(width, kind, offset);
    apb_write(OFFSET_CTRL, 32'h0);
    apb_write(OFFSET_RSP_COUNT, 32'h0);
    check_counters("after reset pulses");
  endtask

  // kind 0 writes CTRL, 1 writes RSP_COUNT, 2 reads CTRL and 3 reads RSP_COUNT.
  // A reset that ends before psel leaves the access alone. One that meets the access phase,
  // from penable to the edge that samples apb_pready, must be seen by it: a write never
  // survives, and a read ends with an error or the value from before the reset. A reset
  // within the setup phase alone may come before the request is raised, so either outcome
  // is allowed. Two apb_clk cycles and six clk cycles after psel the request has crossed,
  // so a reset that starts later finds the access performed, which then ends with OKAY.
  task automatic apb_reset_phase(int width, int kind, int offset);
    logic [11:0] address = kind[0] ? OFFSET_RSP_COUNT : OFFSET_CTRL;
    logic [31:0] preset = kind[0] ? 32'h00C0_FFEE : 32'h1;
    logic [31:0] written = kind[0] ? 32'h0BAD_F00D + 32'(offset) : 32'h1;
    logic [31:0] data;
    logic error;
    real pulse_start;
    real pulse_end;
    bit ahead;
    bit behind;
    bit setup_only;
    bit performed;
    string where;
    apb_write(address, kind >= 2 ? preset : 32'h0);
    fork
      begin
        wait_cycles(offset);
        pulse_start = $realtime;
        rst_n = 1'b0;
        wait_cycles(width);
        rst_n = 1'b1;
        pulse_end = $realtime;
      end
      apb_access(kind < 2, address, written, data, error);
    join
    wait_cycles(4);
    ahead = pulse_end < access_start_ns;
    behind = pulse_start > access_end_ns;
    setup_only = !ahead && pulse_end < access_phase_ns;
    performed = !behind && pulse_start > access_start_ns + 20.0 + 6.0 * period_ns;
    where = $sformatf("a core reset of %0d cycles from %0.1f ns to %0.1f ns after psel, penable at %0.1f ns and apb_pready sampled at %0.1f ns",
                      width, pulse_start - access_start_ns, pulse_end - access_start_ns,
                      access_phase_ns - access_start_ns, access_end_ns - access_start_ns);
    if (kind < 2) begin
      logic [31:0] readback;
      if ((ahead || behind || performed) && error !== 1'b0)
        fail($sformatf("write with %s ended with pslverr", where));
      apb_read(address, readback);
      if (ahead ? readback !== written : setup_only ? readback !== written && readback !== 32'h0 : readback !== 32'h0)
        fail($sformatf("%s reads %h after a write of %h with %s", address == OFFSET_CTRL ? "CTRL" : "RSP_COUNT",
                       readback, written, where));
    end else begin
      if (ahead) begin
        if (error !== 1'b0 || data !== 32'h0)
          fail($sformatf("read with %s returned %h with pslverr %b", where, data, error));
      end else if (behind || performed) begin
        if (error !== 1'b0 || data !== preset)
          fail($sformatf("read with %s returned %h with pslverr %b", where, data, error));
      end else if (error === 1'b0 && data !== preset && !(setup_only && data === 32'h0)) begin
        fail($sformatf("read with %s returned %h with OKAY", where, data));
      end
    end
    // The next access starts with its own write, so the model only follows the reset here.
    model_disable = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++)
      model_counter[counter] = '0;
  endtask

  // TEST: DEPENDENCE SCAN
  task automatic test_scan();
    logic [519:0] file_lines [2048];
    logic [719:0] file_tagged [2048];
    logic [47:0] addresses [$];
    int cases = 0;
    exact_fills = 1'b1;
    ren_ready = 1'b1;
    $readmemh("tests/cases/scan_lines.hex", file_lines);
    $readmemh("tests/cases/scan_expected.hex", file_tagged);
    while (cases < 2048 && file_lines[cases][519:516] === 4'h1)
      cases++;
    if (cases < 40)
      fail($sformatf("only %0d cases read from tests/cases", cases));

    // directed and generated cases from the files
    phase = "scan cases from tests/cases";
    // Sixty-four cases at a time, one a set, are filled and then looked up.
    for (int first = 0; first < cases; first += 64) begin
      addresses.delete();
      for (int index = first; index < cases && index < first + 64; index++) begin
        logic [47:0] address = random_address(index % 64);
        if (scan_line(file_lines[index][511:0], file_lines[index][514:512]) !== file_tagged[index])
          fail($sformatf("case %0d: the bench's scan and tests/cases/scan_expected.hex differ", index));
        file_expected[address] = file_tagged[index];
        addresses.push_back(address);
        offer_fill(address, file_lines[index][514:512], file_lines[index][511:0], core_random64());
      end
      wait_cycles(8);
      foreach (addresses[index])
        offer_lookup(addresses[index]);
      quiesce(4);
    end

    // Chains of five to eight moves with every pattern of widths, at every start slot, behind
    // an outside register and behind 64-bit, 32-bit and 16-bit producers and a zero idiom.
    phase = "long move chains with every width pattern";
    begin
      logic [511:0] chains [$];
      logic [2:0] lasts [$];
      for (int length = 5; length <= 8; length++)
        for (int start = 0; start + length <= 8; start++)
          for (int root = 0; root < 5; root++)
            if (root == 0 || start > 0)
              for (int pattern = 0; pattern < (1 << length); pattern++) begin
                logic [511:0] ops = '0;
                for (int slot = 0; slot < start; slot++)
                  ops[64 * slot +: 64] = make_op(10'h051, 1'b0, 6'd0, 1'b1, 6'd6, 1'b0, 6'd0, 1'b0, 6'd0,
                                                 2'd3, 1'b0, 1'b0, 22'd0);
                case (root)
                  1: ops[64 * (start - 1) +: 64] = make_op(10'h040, 1'b1, 6'd8, 1'b1, 6'd8, 1'b1, 6'd2,
                                                           1'b0, 6'd0, 2'd3, 1'b1, 1'b0, 22'd0);
                  2: ops[64 * (start - 1) +: 64] = make_op(10'h040, 1'b1, 6'd8, 1'b1, 6'd8, 1'b1, 6'd2,
                                                           1'b0, 6'd0, 2'd2, 1'b1, 1'b0, 22'd0);
                  3: ops[64 * (start - 1) +: 64] = make_op(10'h040, 1'b1, 6'd8, 1'b1, 6'd8, 1'b1, 6'd2,
                                                           1'b0, 6'd0, 2'd1, 1'b1, 1'b0, 22'd0);
                  4: ops[64 * (start - 1) +: 64] = make_op(OPCODE_XOR, 1'b1, 6'd8, 1'b1, 6'd8, 1'b1, 6'd8,
                                                           1'b0, 6'd0, 2'd2, 1'b1, 1'b0, 22'd0);
                  default: ;
                endcase
                for (int step = 0; step < length; step++)
                  ops[64 * (start + step) +: 64] = make_op(OPCODE_MOV, 1'b1, 6'(9 + step), 1'b1, 6'(8 + step),
                                                           1'b0, 6'd0, 1'b0, 6'd0, pattern[step] ? 2'd3 : 2'd2,
                                                           1'b0, 1'b0, 22'(pattern));
                chains.push_back(ops);
                lasts.push_back(3'(start + length - 1));
              end
      for (int first = 0; first < chains.size(); first += 64) begin
        addresses.delete();
        for (int index = first; index < chains.size() && index < first + 64; index++) begin
          addresses.push_back(random_address(index % 64));
          offer_fill(addresses[index - first], lasts[index], chains[index], core_random64());
        end
        wait_cycles(8);
        foreach (addresses[index])
          offer_lookup(addresses[index]);
        quiesce(4);
      end
    end

    // random lines through fill and lookup
    phase = "random lines through the scan";
    for (int round = 0; round < 16; round++) begin
      addresses.delete();
      for (int index = 0; index < 64; index++) begin
        addresses.push_back(random_address((index * 5 + round) % 64));
        offer_random_fill(addresses[index]);
      end
      wait_cycles(8);
      foreach (addresses[index])
        offer_lookup(addresses[index]);
      quiesce();
    end
    check_counters("after the scan cases");
  endtask

  // TEST: MISS AND FLUSH ORDERING
  task automatic test_miss_flush();
    logic [47:0] hits [$];
    logic [47:0] misses [$];
    logic [47:0] row_lines [$];
    int drops_before;
    for (int index = 0; index < 12; index++) begin
      hits.push_back(random_address(20 + index));
      offer_random_fill(hits[index]);
    end
    for (int index = 0; index < 8; index++)
      misses.push_back(random_address(20 + index));
    quiesce();

    // (a) older hits, a hit A, a miss B and younger hits, with ren_ready low
    phase = "older hits, a miss and younger hits with ren_ready low";
    for (int variant = 0; variant < 16; variant++) begin
      int older = variant % 7;
      drops_before = drops_by_miss;
      ren_ready = 1'b0;
      fork
        begin
          for (int index = 0; index < older; index++)
            offer_lookup(hits[index]);
          offer_lookup(hits[8]);
          offer_lookup(misses[variant % 8]);
          offer_lookup(hits[9]);
          offer_lookup(hits[10]);
          offer_lookup(hits[11]);
        end
        begin
          wait_cycles(variant < 8 ? 24 : 2 + variant - 8);
          ren_ready = 1'b1;
        end
      join
      quiesce(4);
      if (variant < 4 && drops_by_miss == drops_before)
        fail($sformatf("case %0d: no lookup after the miss was dropped", variant));
    end

    // Held back-pressure from an empty pipeline: tag reads go on while the queue and the
    // lines in SCAN, DATA and COMPARE come to at most four, so five hits are answered.
    phase = "hits against held back-pressure";
    for (int variant = 0; variant < 4; variant++) begin
      longint hits_before = events_total[COUNTER_HIT];
      ren_ready = 1'b0;
      lkp_valid = 1'b1;
      lkp_addr = hits[core_random(12)];
      for (int cycle = 0; cycle < 40; cycle++) begin
        next_cycle();
        if (lookup_taken)
          lkp_addr = hits[core_random(12)];
        if (variant >= 2 && cycle % 3 == 0)
          lkp_valid = !lkp_valid;
      end
      lkp_valid = 1'b0;
      if (events_total[COUNTER_HIT] - hits_before != 5)
        fail($sformatf("%0d hits answered while ren_ready was held low", events_total[COUNTER_HIT] - hits_before));
      quiesce(4);
    end

    // (b) a flush at every position of a stream of hits, with and without back-pressure
    phase = "flush at every position";
    for (int pressure = 0; pressure < 3; pressure++)
      for (int position = 0; position < 14; position++) begin
        ren_ready = pressure == 0;
        lkp_valid = 1'b1;
        lkp_addr = hits[core_random(12)];
        for (int cycle = 0; cycle < 24; cycle++) begin
          lkp_flush = cycle == position || (pressure == 2 && cycle == position + 1);
          if (pressure == 2 && cycle > position + 3)
            ren_ready = chance(50);
          next_cycle();
          if (lookup_taken)
            lkp_addr = hits[core_random(12)];
        end
        lkp_flush = 1'b0;
        lkp_valid = 1'b0;
        wait_cycles(pressure == 1 ? 10 : 2);
        quiesce(4);
      end

    // a flush in the cycle of a hit response, of a rename transfer and of a miss response
    phase = "flush with a response or a transfer";
    for (int variant = 0; variant < 3; variant++) begin
      int waited = 0;
      ren_ready = 1'b1;
      lkp_valid = 1'b1;
      lkp_addr = hits[core_random(12)];
      forever begin
        next_cycle();
        if (lookup_taken)
          lkp_addr = (variant == 2 && chance(30)) ? misses[core_random(8)] : hits[core_random(12)];
        waited++;
        if (waited > 6 && (variant == 0 && rsp_valid === 1'b1 && rsp_hit === 1'b1
                           || variant == 1 && ren_valid === 1'b1
                           || variant == 2 && rsp_valid === 1'b1 && rsp_hit === 1'b0)) begin
          // With a miss in the same cycle, the lookup transferred at the flush edge is discarded.
          lkp_flush = 1'b1;
          lkp_addr = hits[core_random(12)];
          next_cycle();
          lkp_flush = 1'b0;
          break;
        end
        if (waited > 200) begin
          fail("no cycle for the flush case");
          break;
        end
      end
      lkp_valid = 1'b0;
      quiesce(4);
    end

    // Discarded hits leave the pseudo-LRU: in a full set a hit of the victim way is dropped by a
    phase = "discarded hits and the pseudo-LRU";
    // flush in TAG or COMPARE or by an older miss, and a fill must still evict that way.
    for (int variant = 0; variant < 8; variant++) begin
      int row = 40 + variant;
      logic [47:0] victim_line;
      row_lines.delete();
      for (int index = 0; index < 8; index++) begin
        row_lines.push_back(random_address(row));
        offer_random_fill(row_lines[index]);
      end
      quiesce(4);
      victim_line = model_address[row][plru_victim(model_tree[row])];
      if (variant < 4) begin
        offer_lookup(victim_line);
        wait_cycles(variant % 2);
        lkp_flush = 1'b1;
        next_cycle();
        lkp_flush = 1'b0;
      end else begin
        offer_lookup(random_address(row));
        for (int index = 0; index < 1 + variant % 2; index++)
          offer_lookup(victim_line);
      end
      quiesce(4);
      offer_random_fill(random_address(row));
      wait_cycles(FILL_SETTLE);
      foreach (row_lines[index])
        probe(row_lines[index]);
      quiesce(4);
      if (model_find(victim_line) >= 0)
        fail($sformatf("case %0d: the model kept the victim line", variant));
    end
    check_counters("after the miss and flush cases");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace=%d", trace_from));
    drive_delay_ns = period_ns * 0.25;
    core_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    apb_state = shuffle(core_state ^ 64'h5851_F42D_4C95_7F2D);
    clock_state = shuffle(apb_state ^ 64'h1405_7B7E_F767_814F);
    void'(core_random64());
    apb_phase_ns = real'(apb_random(1000)) * 0.01;
    model_reset();
    fork
      run_clk();
      run_apb_clk();
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    start_resets();
    wait_ready_after_reset();
    phase = "setup";
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "invalidate": test_invalidate();
      "fill_lookup": test_fill_lookup();
      "resets": test_resets();
      "apb": test_apb();
      "scan": test_scan();
      "miss_flush": test_miss_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
