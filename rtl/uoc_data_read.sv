// Op and immediate macros, way-half bank select and the data register feeding the scan.
module uoc_data_read
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,

  // MACRO CONTROL FROM COMPARE
  input  logic [1:0]                data_enable,
  input  logic                      data_write,
  input  logic [1:0][7:0]           data_address,
  input  logic [LineOpsWidth-1:0]   fill_ops,
  input  logic [ImmediateWidth-1:0] fill_imm,

  // DATA STAGE
  input  logic                      compare_valid,
  input  logic                      line_load,
  input  logic [AddressWidth-1:0]   data_addr,
  input  logic [SlotWidth-1:0]      data_last,
  input  logic [Slots-1:0]          data_zero_marks,
  input  logic [Slots-1:0]          data_move_marks,

  // DATA REGISTER
  output logic [LineOpsWidth-1:0]   line_ops,
  output logic [ImmediateWidth-1:0] line_imm,
  output logic [AddressWidth-1:0]   line_addr,
  output logic [SlotWidth-1:0]      line_last,
  output logic [Slots-1:0]          line_zero_marks,
  output logic [Slots-1:0]          line_move_marks
);

  logic [Slots-1:0]          slot_half;
  logic                      imm_half;
  logic [OpWidth-1:0]        op_read_data [Slots][2];
  logic [ImmediateWidth-1:0] imm_read_data [2];
  logic [LineOpsWidth-1:0]   bank_ops;
  logic [ImmediateWidth-1:0] bank_imm;

  // BANK SELECT
  // Each slot keeps its own copy of the half that was read, taken from the
  // chip enable that already runs to its macros, so no single flop drives
  // the select across the whole die.
  always_ff @(posedge gated_clk) begin
    if (compare_valid) begin
      slot_half <= {Slots{data_enable[1]}};
      imm_half <= data_enable[1];
    end
  end

  // OP MACROS
  for (genvar s = 0; s < Slots; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      uoc_sram_256x64 u_op_ram (
        .clk          (clk),
        .chip_enable  (data_enable[h]),
        .write_enable (data_write),
        .address      (data_address[h]),
        .write_data   (fill_ops[OpWidth*s +: OpWidth]),
        .read_data    (op_read_data[s][h])
      );
    end

    assign bank_ops[OpWidth*s +: OpWidth] = slot_half[s] ? op_read_data[s][1] : op_read_data[s][0];
  end

  // IMMEDIATE MACROS
  for (genvar h = 0; h < 2; h++) begin : g_imm_half
    uoc_sram_256x64 u_imm_ram (
      .clk          (clk),
      .chip_enable  (data_enable[h]),
      .write_enable (data_write),
      .address      (data_address[h]),
      .write_data   (fill_imm),
      .read_data    (imm_read_data[h])
    );
  end

  assign bank_imm = imm_half ? imm_read_data[1] : imm_read_data[0];

  // DATA REGISTER
  always_ff @(posedge gated_clk) begin
    if (line_load) begin
      line_ops <= bank_ops;
      line_imm <= bank_imm;
      line_addr <= data_addr;
      line_last <= data_last;
      line_zero_marks <= data_zero_marks;
      line_move_marks <= data_move_marks;
    end
  end

endmodule
