// Idiom recognizer that marks zero idioms and eliminable moves in one fill op.
module uoc_idiom_recognizer (
  // Only the fields of the idiom table are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        zero_idiom,
  output logic        eliminable_move
);

  localparam logic [5:0] FLAGS_REGISTER = 6'd48;

  // OP FIELDS
  logic [9:0] opcode;
  logic [5:0] destination;
  logic       destination_valid;
  logic [5:0] source_1;
  logic       source_1_valid;
  logic [5:0] source_2;
  logic       source_2_valid;
  logic       source_3_valid;
  logic       full_width;         // 32 or 64 bits
  logic       writes_flags;
  logic       vex_form;

  assign opcode = op[63:54];
  assign destination = op[53:48];
  assign destination_valid = op[47];
  assign source_1 = op[46:41];
  assign source_1_valid = op[40];
  assign source_2 = op[39:34];
  assign source_2_valid = op[33];
  assign source_3_valid = op[26];
  assign full_width = op[25];
  assign writes_flags = op[23];
  assign vex_form = op[22];

  // OPCODE CLASSES
  logic is_move;
  logic is_integer_zeroing;
  logic is_vector_zeroing;
  logic same_sources;

  assign is_move = opcode == 10'h010;
  assign is_integer_zeroing = opcode == 10'h020 || opcode == 10'h021;
  assign is_vector_zeroing = opcode >= 10'h030 && opcode <= 10'h036;
  assign same_sources = source_1_valid && source_2_valid && source_1 == source_2;

  // MARKS
  assign zero_idiom = destination_valid && same_sources && ((is_integer_zeroing && full_width) || (is_vector_zeroing && vex_form));

  assign eliminable_move = is_move && full_width && destination_valid && source_1_valid && destination != FLAGS_REGISTER && source_1 != FLAGS_REGISTER && !source_2_valid && !source_3_valid && !writes_flags;

endmodule
