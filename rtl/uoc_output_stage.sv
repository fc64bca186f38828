// Four-line output queue whose head register drives the rename port.
module uoc_output_stage
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lkp_flush,

  // SCAN RESULT
  input  logic                      scan_valid,
  input  logic [TaggedOpsWidth-1:0] scan_ops,
  input  logic [ImmediateWidth-1:0] scan_imm,
  input  logic [AddressWidth-1:0]   scan_addr,
  input  logic [SlotWidth-1:0]      scan_last,
  output logic [2:0]                queue_count,

  // RENAME PORT
  output logic                      ren_valid,
  input  logic                      ren_ready,
  output logic [AddressWidth-1:0]   ren_addr,
  output logic [SlotWidth-1:0]      ren_last,
  output logic [TaggedOpsWidth-1:0] ren_ops,
  output logic [ImmediateWidth-1:0] ren_imm
);

  localparam int LineWidth = TaggedOpsWidth + ImmediateWidth + AddressWidth + SlotWidth;
  localparam int StoreLines = QueueLines - 1;

  logic [LineWidth-1:0]                 scan_line;
  logic [LineWidth-1:0]                 head_line;
  logic [StoreLines-1:0][LineWidth-1:0] store_line;
  logic [1:0]                           store_count;
  logic [1:0]                           store_write_pointer;
  logic [1:0]                           store_read_pointer;
  logic                                 store_empty;
  logic                                 push;
  logic                                 pop;
  logic                                 head_from_scan;
  logic                                 head_from_store;
  logic                                 store_write;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(StoreLines - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // QUEUE MOVES
  // The head is refilled from the store when it has lines, otherwise
  // straight from the scan, so a line reaches rename the cycle after SCAN.
  assign scan_line = {scan_ops, scan_imm, scan_addr, scan_last};
  assign store_empty = store_count == 2'd0;
  assign push = scan_valid & (queue_count != 3'(QueueLines));
  assign pop = ren_valid & ren_ready;
  assign head_from_scan = push & (~ren_valid | (pop & store_empty));
  assign head_from_store = pop & ~store_empty;
  assign store_write = push & ~head_from_scan;

  // HEAD
  always_ff @(posedge clk) begin
    if (head_from_scan | head_from_store) begin
      head_line <= store_empty ? scan_line : store_line[store_read_pointer];
    end
  end

  assign {ren_ops, ren_imm, ren_addr, ren_last} = head_line;

  // STORE
  always_ff @(posedge clk) begin
    for (int e = 0; e < StoreLines; e++) begin
      if (store_write && store_write_pointer == 2'(e)) begin
        store_line[e] <= scan_line;
      end
    end
  end

  // OCCUPANCY
  // A flush empties the queue after the transfer presented in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || lkp_flush) begin
      ren_valid <= 1'b0;
      store_count <= 2'd0;
      store_write_pointer <= 2'd0;
      store_read_pointer <= 2'd0;
    end
    else begin
      ren_valid <= head_from_scan | head_from_store | (ren_valid & ~pop);
      store_count <= store_count + {1'b0, store_write} - {1'b0, head_from_store};
      if (store_write) begin
        store_write_pointer <= advance(store_write_pointer);
      end
      if (head_from_store) begin
        store_read_pointer <= advance(store_read_pointer);
      end
    end
  end

  assign queue_count = {2'b00, ren_valid} + {1'b0, store_count};

endmodule
