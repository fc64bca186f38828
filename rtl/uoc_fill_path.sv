// Fill buffer, idiom recognition of the head line and the data of a fill's write slot.
module uoc_fill_path
  import uoc_pkg::*;
#(
  parameter int FILL_DEPTH = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // FILL PORT
  input  logic                      fill_push,
  input  logic [AddressWidth-1:0]   fill_addr,
  input  logic [SlotWidth-1:0]      fill_last,
  input  logic [LineOpsWidth-1:0]   fill_ops,
  input  logic [ImmediateWidth-1:0] fill_imm,

  // BUFFER CONTROL
  input  logic                      fill_pop,
  input  logic                      invalidate,
  output logic [1:0]                fill_count_next,
  output logic                      fill_room_next,
  output logic                      fill_pending,

  // HEAD LINE
  output logic [AddressWidth-1:0]   head_addr,
  output logic [SlotWidth-1:0]      head_last,
  output logic [LineOpsWidth-1:0]   head_ops,
  output logic [ImmediateWidth-1:0] head_imm,
  output logic [Slots-1:0]          zero_marks,
  output logic [Slots-1:0]          move_marks
);

  localparam int PointerWidth = (FILL_DEPTH > 1) ? $clog2(FILL_DEPTH) : 1;
  localparam int CountWidth = $clog2(FILL_DEPTH + 1);

  logic [FILL_DEPTH-1:0][AddressWidth-1:0]   entry_addr;
  logic [FILL_DEPTH-1:0][SlotWidth-1:0]      entry_last;
  logic [FILL_DEPTH-1:0][LineOpsWidth-1:0]   entry_ops;
  logic [FILL_DEPTH-1:0][ImmediateWidth-1:0] entry_imm;
  logic [PointerWidth-1:0]                   write_pointer;
  logic [PointerWidth-1:0]                   read_pointer;
  logic [CountWidth-1:0]                     count;
  logic [CountWidth-1:0]                     count_next;
  logic [Slots-1:0]                          slot_kept;
  logic [LineOpsWidth-1:0]                   trimmed_ops;

  function automatic logic [PointerWidth-1:0] advance(input logic [PointerWidth-1:0] pointer);
    return (pointer == PointerWidth'(FILL_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // OCCUPANCY
  always_comb begin
    if (invalidate) begin
      count_next = '0;
    end
    else begin
      count_next = count + CountWidth'(fill_push) - CountWidth'(fill_pop);
    end
  end

  assign fill_count_next = 2'(count_next);
  assign fill_room_next = count_next != CountWidth'(FILL_DEPTH);
  assign fill_pending = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      count <= count_next;
      if (fill_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (fill_pop) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // ENTRY WRITE
  // Slots above the last op are stored as zero, so they carry no marks and
  // leave the scan as all-zero tagged ops.
  assign slot_kept = ~(8'hfe << fill_last);

  for (genvar s = 0; s < Slots; s++) begin : g_trim
    assign trimmed_ops[OpWidth*s +: OpWidth] = slot_kept[s] ? fill_ops[OpWidth*s +: OpWidth] : '0;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_DEPTH; e++) begin
      if (fill_push && write_pointer == PointerWidth'(e)) begin
        entry_addr[e] <= fill_addr;
        entry_last[e] <= fill_last;
        entry_ops[e] <= trimmed_ops;
        entry_imm[e] <= fill_imm;
      end
    end
  end

  // HEAD LINE
  assign head_addr = entry_addr[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_ops = entry_ops[read_pointer];
  assign head_imm = entry_imm[read_pointer];

  for (genvar s = 0; s < Slots; s++) begin : g_recognizer
    uoc_idiom_recognizer u_recognizer (
      .op              (head_ops[OpWidth*s +: OpWidth]),
      .zero_idiom      (zero_marks[s]),
      .eliminable_move (move_marks[s])
    );
  end

endmodule
