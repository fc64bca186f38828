// Dependence scan that tags every source of the eight ops of a line in one cycle.
module uoc_dependence_scan (
  input  logic [511:0] line_ops,
  input  logic [7:0]   zero_marks,
  input  logic [7:0]   move_marks,
  output logic [719:0] tagged_ops
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_ARCH = 2'd1;
  localparam logic [1:0] KIND_PRODUCER = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;
  localparam logic [5:0] FLAGS_REGISTER = 6'd48;

  // One-hot selection of a row
  function automatic logic [7:0] select_row(input logic [7:0] one_hot, input logic [7:0][7:0] rows);
    select_row = '0;
    for (int a = 0; a < 8; a++) begin
      select_row = select_row | ({8{one_hot[a]}} & rows[a]);
    end
  endfunction

  // Slot number of a one-hot vector
  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = '0;
    for (int a = 0; a < 8; a++) begin
      encode = encode | ({3{one_hot[a]}} & a[2:0]);
    end
  endfunction

  // OP FIELDS
  logic [7:0][5:0] destination;
  logic [7:0]      destination_valid;
  logic [7:0][2:0][5:0] source;
  logic [7:0][2:0] source_valid;
  logic [7:0]      writes_flags;
  logic [7:0]      size_64;
  logic [7:0]      size_32;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      destination[s] = line_ops[64*s+48 +: 6];
      destination_valid[s] = line_ops[64*s+47];
      source[s][0] = line_ops[64*s+41 +: 6];
      source_valid[s][0] = line_ops[64*s+40];
      source[s][1] = line_ops[64*s+34 +: 6];
      source_valid[s][1] = line_ops[64*s+33];
      source[s][2] = line_ops[64*s+27 +: 6];
      source_valid[s][2] = line_ops[64*s+26];
      size_64[s] = line_ops[64*s+24 +: 2] == 2'd3;
      size_32[s] = line_ops[64*s+24 +: 2] == 2'd2;
      writes_flags[s] = line_ops[64*s+23];
    end
  end

  // MATCH MATRICES
  logic [7:0][2:0][7:0] writes_source;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (i < j) begin
            writes_source[j][k][i] = source_valid[j][k] && ((destination_valid[i] && destination[i] == source[j][k]) || (source[j][k] == FLAGS_REGISTER && writes_flags[i]));
          end else begin
            writes_source[j][k][i] = 1'b0;
          end
        end
      end
    end
  end

  // NEAREST PRODUCER
  logic [7:0][2:0][7:0] writer;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 8; i++) begin
          writer[j][k][i] = writes_source[j][k][i] && (writes_source[j][k] >> (i + 1)) == 8'd0;
        end
      end
    end
  end

  // MOVE CHAINS
  // ancestor[n][m] is the op reached from move m after n steps back through source 1,
  // passing only recognized moves. The first op reached that is not a move is the
  // root of the chain. Doubling keeps the walk at three selection levels.
  logic [7:1][7:0][7:0] ancestor;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ancestor[1][m] = move_marks[m] ? writer[m][0] : 8'd0;
    end
    for (int m = 0; m < 8; m++) begin
      ancestor[2][m] = select_row(ancestor[1][m], ancestor[1]);
    end
    for (int m = 0; m < 8; m++) begin
      ancestor[3][m] = select_row(ancestor[2][m], ancestor[1]);
      ancestor[4][m] = select_row(ancestor[2][m], ancestor[2]);
    end
    for (int m = 0; m < 8; m++) begin
      ancestor[5][m] = select_row(ancestor[4][m], ancestor[1]);
      ancestor[6][m] = select_row(ancestor[4][m], ancestor[2]);
      ancestor[7][m] = select_row(ancestor[4][m], ancestor[3]);
    end
  end

  // CHAIN SUMMARY
  logic [7:0] good_root;            // zero idiom or 32-bit producer that is not a move
  logic [7:0][7:1] chain_move;      // [m][n]: the n-th ancestor is a move
  logic [7:0][7:1] chain_wide;      // a 64-bit move
  logic [7:0][7:1] chain_narrow;    // a 32-bit move
  logic [7:0] chain_root_good;

  always_comb begin
    good_root = ~move_marks & (zero_marks | size_32);
    for (int m = 0; m < 8; m++) begin
      chain_root_good[m] = 1'b0;
      for (int n = 1; n < 8; n++) begin
        chain_move[m][n] = |(ancestor[n][m] & move_marks);
        chain_wide[m][n] = |(ancestor[n][m] & move_marks & size_64);
        chain_narrow[m][n] = |(ancestor[n][m] & move_marks & ~size_64);
        chain_root_good[m] = chain_root_good[m] | (|(ancestor[n][m] & good_root));
      end
    end
  end

  // ELIMINATION
  // Walking a chain from its root, a move is kept when four eliminated moves precede
  // it or when it is 32-bit behind an outside register or a wide producer, and the
  // walk restarts at every kept move. The cases below are that walk solved for each
  // chain length, so that no move waits for the decision of an earlier one.
  logic [7:0] fifth_kept;           // the fifth move from the root is kept for depth
  logic [7:0] eligible;
  logic [7:0] eliminated;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      fifth_kept[m] = 1'b0;
      eligible[m] = 1'b0;
      unique casez (chain_move[m])
        7'b??????0: begin
          eligible[m] = size_64[m] || chain_root_good[m];
        end
        7'b?????01, 7'b????011, 7'b???0111: begin
          eligible[m] = size_64[m] || chain_root_good[m] || (|chain_narrow[m]);
        end
        7'b??01111: begin
          eligible[m] = !chain_root_good[m] && (|chain_narrow[m][4:1]);
        end
        7'b?011111: begin
          fifth_kept[m] = chain_root_good[m] || (&chain_wide[m][5:2]);
          eligible[m] = fifth_kept[m] ? (size_64[m] || chain_narrow[m][1]) : chain_wide[m][5];
        end
        7'b0111111: begin
          fifth_kept[m] = chain_root_good[m] || (&chain_wide[m][6:3]);
          if (fifth_kept[m]) begin
            eligible[m] = size_64[m] || (|chain_narrow[m][2:1]);
          end else if (chain_wide[m][6]) begin
            eligible[m] = chain_wide[m][5];
          end else begin
            eligible[m] = size_64[m] || chain_narrow[m][1];
          end
        end
        default: begin
          fifth_kept[m] = chain_root_good[m] || (&chain_wide[m][7:4]);
          if (fifth_kept[m]) begin
            eligible[m] = size_64[m] || (|chain_narrow[m][3:1]);
          end else if (chain_narrow[m][7]) begin
            eligible[m] = size_64[m] || (|chain_narrow[m][2:1]);
          end else if (chain_narrow[m][6]) begin
            eligible[m] = size_64[m] || chain_narrow[m][1];
          end else begin
            eligible[m] = !chain_narrow[m][5];
          end
        end
      endcase
    end
    eliminated = move_marks & eligible;
  end

  // LOOK-THROUGH
  logic [7:0][7:0] own_source;      // source 1 tag without looking through its writer

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (writer[x][0] == 8'd0) begin
        own_source[x] = {KIND_ARCH, source[x][0]};
      end else if (|(writer[x][0] & zero_marks)) begin
        own_source[x] = {KIND_ZERO, 6'd0};
      end else begin
        own_source[x] = {KIND_PRODUCER, 3'd0, encode(writer[x][0])};
      end
    end
  end

  logic [7:0][7:0] result;          // tag given to a reader of the destination

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (!eliminated[p]) begin
        result[p] = {KIND_PRODUCER, 3'd0, p[2:0]};
      end else if (!(|(ancestor[1][p] & eliminated))) begin
        result[p] = own_source[p];
      end else if (!(|(ancestor[2][p] & eliminated))) begin
        result[p] = select_row(ancestor[1][p], own_source);
      end else if (!(|(ancestor[3][p] & eliminated))) begin
        result[p] = select_row(ancestor[2][p], own_source);
      end else begin
        result[p] = select_row(ancestor[3][p], own_source);
      end
    end
  end

  // SOURCE TAGS
  logic [7:0][2:0][7:0] source_tag;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (!source_valid[j][k]) begin
          source_tag[j][k] = {KIND_NONE, 6'd0};
        end else if (writer[j][k] == 8'd0) begin
          source_tag[j][k] = {KIND_ARCH, source[j][k]};
        end else if (|(writer[j][k] & zero_marks) && source[j][k] != FLAGS_REGISTER) begin
          source_tag[j][k] = {KIND_ZERO, 6'd0};
        end else begin
          source_tag[j][k] = select_row(writer[j][k], result);
        end
      end
    end
  end

  // TAGGED OPS
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      tagged_ops[90*s +: 90] = {eliminated[s], zero_marks[s], source_tag[s][2], source_tag[s][1], source_tag[s][0], line_ops[64*s +: 64]};
    end
  end

endmodule
