`timescale 1ns/1ps

module uoc_pointer_checks #(
  parameter int ENTRIES = 3,
  parameter int POINTER_WIDTH = 2,
  parameter string ARRAY = "array"
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [POINTER_WIDTH-1:0] write_pointer,
  input logic [POINTER_WIDTH-1:0] read_pointer
);

  string test_name = "workload";
  string instance_name;
  logic armed = 1'b0;                 // a reset edge has set both pointers

  initial begin
    void'($value$plusargs("test=%s", test_name));
    instance_name = $sformatf("%m");
  end

  // Registers start random or unknown, so the check waits for the first edge that
  // samples rst_n low. From then on every change of a pointer is checked at once,
  // because the block's clock is gated and a late value might see no further edge.
  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
  end

  task automatic report(string name, logic [POINTER_WIDTH-1:0] pointer);
    $display("BENCH FAIL %s, pointer check: %s %s is %0d, past the last entry %0d (%s, %0.3f ns)",
             test_name, ARRAY, name, pointer, ENTRIES - 1, instance_name, $realtime);
    $fatal(1, "%s %s left its array", ARRAY, name);
  endtask

  always @(write_pointer or read_pointer) begin
    if (armed) begin
      if ($isunknown(write_pointer) || write_pointer >= ENTRIES)
        report("write pointer", write_pointer);
      if ($isunknown(read_pointer) || read_pointer >= ENTRIES)
        report("read pointer", read_pointer);
    end
  end

endmodule

// FILL BUFFER AND OUTPUT STORE
bind uoc_fill_path uoc_pointer_checks #(
  .ENTRIES       (FILL_DEPTH),
  .POINTER_WIDTH (PointerWidth),
  .ARRAY         ("fill buffer")
) u_pointer_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer)
);

bind uoc_output_stage uoc_pointer_checks #(
  .ENTRIES       (StoreLines),
  .POINTER_WIDTH (2),
  .ARRAY         ("output store")
) u_pointer_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_pointer (store_write_pointer),
  .read_pointer  (store_read_pointer)
);
