`timescale 1ns/1ps

package uoc_tb_pkg;

  // OP FORMAT
  localparam logic [9:0] OPCODE_MOV = 10'h010;
  localparam logic [9:0] OPCODE_XOR = 10'h020;
  localparam logic [9:0] OPCODE_SUB = 10'h021;
  localparam logic [9:0] OPCODE_VECTOR_FIRST = 10'h030;
  localparam logic [9:0] OPCODE_VECTOR_LAST = 10'h036;
  localparam logic [5:0] FLAGS_REGISTER = 6'd48;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_ARCH = 2'd1;
  localparam logic [1:0] KIND_PRODUCER = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  localparam int MAX_MOVE_DEPTH = 3;

  // REGISTERS
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_INVALIDATE = 12'h008;
  localparam logic [11:0] OFFSET_RSP_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_HIT_COUNT = 12'h014;
  localparam logic [11:0] OFFSET_FILL_COUNT = 12'h018;
  localparam logic [11:0] OFFSET_EVICT_COUNT = 12'h01C;
  localparam logic [11:0] OFFSET_FLUSH_COUNT = 12'h020;
  localparam logic [11:0] OFFSET_LINE_COUNT = 12'h024;
  localparam logic [11:0] OFFSET_OP_COUNT = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h554F_4301;

  localparam int COUNTER_RSP = 0;
  localparam int COUNTER_HIT = 1;
  localparam int COUNTER_FILL = 2;
  localparam int COUNTER_EVICT = 3;
  localparam int COUNTER_FLUSH = 4;
  localparam int COUNTER_LINE = 5;
  localparam int COUNTER_OP = 6;
  localparam int COUNTERS = 7;

  function automatic logic [11:0] counter_offset(int counter);
    return 12'h010 + 12'(4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      COUNTER_RSP: return "RSP_COUNT";
      COUNTER_HIT: return "HIT_COUNT";
      COUNTER_FILL: return "FILL_COUNT";
      COUNTER_EVICT: return "EVICT_COUNT";
      COUNTER_FLUSH: return "FLUSH_COUNT";
      COUNTER_LINE: return "LINE_COUNT";
      default: return "OP_COUNT";
    endcase
  endfunction

  // OP FIELDS
  function automatic logic [63:0] make_op(logic [9:0] opcode, logic dst_valid, logic [5:0] dst,
                                          logic src1_valid, logic [5:0] src1,
                                          logic src2_valid, logic [5:0] src2,
                                          logic src3_valid, logic [5:0] src3,
                                          logic [1:0] size, logic flags, logic vex,
                                          logic [21:0] low);
    return {opcode, dst, dst_valid, src1, src1_valid, src2, src2_valid, src3, src3_valid,
            size, flags, vex, low};
  endfunction

  function automatic logic [5:0] source_register(logic [63:0] op, int index);
    case (index)
      0: return op[46:41];
      1: return op[39:34];
      default: return op[32:27];
    endcase
  endfunction

  function automatic logic source_valid(logic [63:0] op, int index);
    case (index)
      0: return op[40];
      1: return op[33];
      default: return op[26];
    endcase
  endfunction

  function automatic logic writes_register(logic [63:0] op, logic [5:0] register);
    return (op[47] && op[53:48] == register) || (register == FLAGS_REGISTER && op[23]);
  endfunction

  // IDIOM RECOGNIZER
  // Bit 0 is the zero-idiom mark, bit 1 the eliminable-move mark.
  function automatic logic [1:0] recognize(logic [63:0] op);
    logic [9:0] opcode;
    logic wide;
    logic same_sources;
    opcode = op[63:54];
    wide = op[25];
    same_sources = op[40] && op[33] && op[46:41] == op[39:34];
    if (opcode == OPCODE_MOV)
      return {wide && op[47] && op[40] && op[53:48] != FLAGS_REGISTER
              && op[46:41] != FLAGS_REGISTER && !op[33] && !op[26] && !op[23], 1'b0};
    if (opcode == OPCODE_XOR || opcode == OPCODE_SUB)
      return {1'b0, wide && same_sources && op[47]};
    if (opcode >= OPCODE_VECTOR_FIRST && opcode <= OPCODE_VECTOR_LAST)
      return {1'b0, op[22] && same_sources && op[47]};
    return 2'b00;
  endfunction

  // DEPENDENCE SCAN
  function automatic logic [719:0] scan_line(logic [511:0] line_ops, logic [2:0] last);
    logic [63:0] ops [8];
    logic [1:0] marks [8];
    logic [7:0] tags [8][3];
    int depths [8][3];
    logic eliminated [8];
    logic [719:0] result;

    for (int slot = 0; slot < 8; slot++) begin
      ops[slot] = slot <= int'(last) ? line_ops[64 * slot +: 64] : 64'd0;
      marks[slot] = recognize(ops[slot]);
      eliminated[slot] = 1'b0;
    end

    for (int slot = 0; slot < 8; slot++) begin
      for (int index = 0; index < 3; index++) begin
        logic [5:0] register;
        int producer;
        tags[slot][index] = 8'd0;
        depths[slot][index] = 0;
        if (source_valid(ops[slot], index)) begin
          register = source_register(ops[slot], index);
          producer = -1;
          for (int earlier = slot - 1; earlier >= 0; earlier--) begin
            if (producer < 0 && writes_register(ops[earlier], register))
              producer = earlier;
          end
          if (producer < 0) begin
            tags[slot][index] = {KIND_ARCH, register};
          end else if (marks[producer][0] && register != FLAGS_REGISTER) begin
            tags[slot][index] = {KIND_ZERO, 6'd0};
          end else if (eliminated[producer] && register == ops[producer][53:48]) begin
            tags[slot][index] = tags[producer][0];
            depths[slot][index] = depths[producer][0] + 1;
          end else begin
            tags[slot][index] = {KIND_PRODUCER, 6'(producer)};
          end
        end
      end

      if (marks[slot][1]) begin
        logic eligible;
        logic [7:0] source;
        source = tags[slot][0];
        if (ops[slot][25:24] == 2'd3)
          eligible = 1'b1;
        else
          eligible = source[7:6] == KIND_ZERO
                     || (source[7:6] == KIND_PRODUCER && ops[source[2:0]][25:24] == 2'd2);
        eliminated[slot] = eligible && depths[slot][0] <= MAX_MOVE_DEPTH;
      end
    end

    for (int slot = 0; slot < 8; slot++)
      result[90 * slot +: 90] = {eliminated[slot], marks[slot][0], tags[slot][2], tags[slot][1],
                                 tags[slot][0], ops[slot]};
    return result;
  endfunction

  function automatic logic [511:0] clear_above_last(logic [511:0] line_ops, logic [2:0] last);
    logic [511:0] result;
    for (int slot = 0; slot < 8; slot++)
      result[64 * slot +: 64] = slot <= int'(last) ? line_ops[64 * slot +: 64] : 64'd0;
    return result;
  endfunction

  // PSEUDO-LRU
  function automatic logic [2:0] plru_victim(logic [6:0] tree);
    logic [2:0] way;
    way[2] = tree[0];
    way[1] = tree[1 + way[2]];
    way[0] = tree[3 + 2 * way[2] + way[1]];
    return way;
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] tree, logic [2:0] way);
    logic [6:0] result;
    result = tree;
    result[0] = !way[2];
    result[1 + way[2]] = !way[1];
    result[3 + 2 * way[2] + way[1]] = !way[0];
    return result;
  endfunction

  // ADDRESSES
  function automatic logic [5:0] set_of(logic [47:0] address);
    return address[10:5];
  endfunction

  function automatic logic [47:0] line_address(logic [36:0] upper, logic [5:0] set, logic [4:0] offset);
    return {upper, set, offset};
  endfunction

endpackage
