// Issue, fill slot, flush and miss-drop control of the lookup pipeline.
module uoc_pipeline_control
  import uoc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // LOOKUP PORT
  input  logic       lkp_valid,
  output logic       lkp_ready,
  input  logic       lkp_flush,

  // FILL PORT
  input  logic       fill_valid,
  output logic       fill_ready,
  output logic       fill_push,
  input  logic [1:0] fill_count_next,     // lines in the buffer after this edge
  input  logic       fill_room_next,      // buffer has a free entry after this edge
  input  logic       fill_pending,

  // REGISTER SIDE
  input  logic       invalidate,

  // LOOKUP BUFFER
  output logic [1:0] skid_write,
  output logic       skid_read_pointer,

  // TAG AND COMPARE
  output logic       lookup_issue,
  output logic       fill_probe,
  output logic       fill_compare,
  output logic       fill_write,
  output logic       compare_valid,
  input  logic       rsp_valid,
  input  logic       rsp_hit,
  output logic       miss_kill,
  output logic       pipeline_kill,

  // DATA, SCAN AND QUEUE
  output logic       line_in_data,
  output logic       scan_valid,
  input  logic [2:0] queue_count,

  // REPLACEMENT STATE
  input  logic       commit_pending,

  // CLOCK GATE ENABLES
  output logic       lookup_clock_enable,
  output logic       data_clock_enable,
  output logic       queue_clock_enable,
  output logic       fill_clock_enable,
  output logic       replace_clock_enable
);

  typedef enum logic [1:0] {
    SlotIdle,
    SlotReserve,
    SlotProbe,
    SlotWrite
  } slot_state_t;

  slot_state_t slot_state;
  slot_state_t slot_state_next;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write_pointer;
  logic        lookup_push;
  logic        lookup_slot_free;
  logic [2:0]  lines_ahead;
  logic        lines_fit;
  logic        queue_full;
  logic        fill_waiting;
  logic        ready_room;

  // KILLS
  assign miss_kill = rsp_valid & ~rsp_hit;
  assign pipeline_kill = lkp_flush | miss_kill;

  // FILL SLOTS
  // The head line leaves the buffer at the end of the cycle after its
  // write-back, once its ops are written, so a fill in its write slot still
  // counts itself.
  assign fill_waiting = (slot_state == SlotWrite) ? (fill_count_next > 2'd1) : (fill_count_next != 2'd0);

  always_comb begin
    slot_state_next = slot_state;
    case (slot_state)
      SlotIdle:    slot_state_next = fill_waiting ? SlotReserve : SlotIdle;
      SlotReserve: slot_state_next = SlotProbe;
      SlotProbe:   slot_state_next = SlotWrite;
      SlotWrite:   slot_state_next = fill_waiting ? SlotReserve : SlotIdle;
      default:     slot_state_next = SlotIdle;
    endcase
    if (invalidate) begin
      slot_state_next = SlotIdle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= SlotIdle;
    end
    else begin
      slot_state <= slot_state_next;
    end
  end

  assign fill_probe = slot_state == SlotProbe;
  assign fill_compare = slot_state == SlotWrite;
  assign fill_write = fill_compare & ~invalidate;
  assign fill_push = fill_valid & fill_ready & ~invalidate;

  // A full buffer still takes a line in the cycle after the write slot,
  // because the head leaves at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end
    else begin
      fill_ready <= fill_room_next | fill_compare;
    end
  end

  // ISSUE RULE
  // Lines that will reach the queue ahead of a new tag read, counted from
  // registers with no pops assumed.
  assign lines_ahead = queue_count + {2'b00, scan_valid} + {2'b00, line_in_data} + {2'b00, compare_valid};
  assign lines_fit = lines_ahead <= 3'(QueueLines);
  assign lookup_slot_free = (slot_state == SlotIdle) | (slot_state == SlotReserve);
  assign lookup_issue = (skid_count != 2'd0) & lookup_slot_free & lines_fit & ~miss_kill;

  // LOOKUP BUFFER
  assign lookup_push = lkp_valid & lkp_ready & ~miss_kill;
  assign skid_write[0] = lookup_push & ~skid_write_pointer;
  assign skid_write[1] = lookup_push & skid_write_pointer;

  always_comb begin
    if (pipeline_kill) begin
      skid_count_next = {1'b0, lookup_push};
    end
    else begin
      skid_count_next = skid_count + {1'b0, lookup_push} - {1'b0, lookup_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ lookup_push;
      if (pipeline_kill) begin
        skid_read_pointer <= skid_write_pointer;
      end
      else begin
        skid_read_pointer <= skid_read_pointer ^ lookup_issue;
      end
    end
  end

  // A fill reserves the cycle before its probe and the probe itself. In the
  // write slot no lookup issues, so a new lookup is taken there only into an
  // empty buffer. Otherwise a lookup left over from back-pressure would make
  // every later one wait for the fills that follow.
  assign ready_room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & (slot_state_next == SlotIdle));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready <= 1'b0;
    end
    else begin
      lkp_ready <= ready_room & (slot_state_next != SlotReserve) & (slot_state_next != SlotProbe);
    end
  end

  // STAGE VALIDS
  assign line_in_data = rsp_valid & rsp_hit;
  assign queue_full = queue_count == 3'(QueueLines);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      scan_valid <= 1'b0;
    end
    else begin
      compare_valid <= lookup_issue & ~pipeline_kill;
      scan_valid <= ~lkp_flush & (line_in_data | (scan_valid & queue_full));
    end
  end

  // CLOCK GATE ENABLES
  assign lookup_clock_enable = ~rst_n | lkp_valid | (skid_count != 2'd0) | compare_valid | rsp_valid | fill_probe;
  assign data_clock_enable = ~rst_n | compare_valid | line_in_data;
  assign queue_clock_enable = ~rst_n | scan_valid | (queue_count != 3'd0);
  assign fill_clock_enable = ~rst_n | fill_valid | fill_pending;
  assign replace_clock_enable = ~rst_n | fill_probe | compare_valid | fill_compare | commit_pending | invalidate;

endmodule
