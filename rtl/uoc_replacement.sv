// Valid bits and tree pseudo-LRU state of every set, with flash invalidate.
module uoc_replacement
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SetWidth-1:0]  set_index,
  output logic [Ways-1:0]      set_valid,
  output logic [TreeWidth-1:0] set_tree,
  input  logic                 update,
  input  logic [WayWidth-1:0]  update_way,
  input  logic                 valid_write,
  input  logic                 invalidate
);

  logic [Sets-1:0][Ways-1:0]      valid_bits;
  logic [Sets-1:0][TreeWidth-1:0] tree;
  logic [TreeWidth-1:0]           tree_touch;
  logic [TreeWidth-1:0]           tree_value;
  logic [Ways-1:0]                way_onehot;

  // TREE UPDATE
  // Using way w points every node on its path away from it.
  assign tree_touch[0] = 1'b1;
  assign tree_touch[1] = ~update_way[2];
  assign tree_touch[2] = update_way[2];
  assign tree_touch[3] = ~update_way[2] & ~update_way[1];
  assign tree_touch[4] = ~update_way[2] & update_way[1];
  assign tree_touch[5] = update_way[2] & ~update_way[1];
  assign tree_touch[6] = update_way[2] & update_way[1];
  assign tree_value[0] = ~update_way[2];
  assign tree_value[2:1] = {2{~update_way[1]}};
  assign tree_value[6:3] = {4{~update_way[0]}};

  always_ff @(posedge clk) begin
    for (int s = 0; s < Sets; s++) begin
      if (!rst_n) begin
        tree[s] <= '0;
      end
      else if (update && set_index == SetWidth'(s)) begin
        for (int k = 0; k < TreeWidth; k++) begin
          if (tree_touch[k]) begin
            tree[s][k] <= tree_value[k];
          end
        end
      end
    end
  end

  // VALID BITS
  assign way_onehot = 8'd1 << update_way;

  always_ff @(posedge clk) begin
    for (int s = 0; s < Sets; s++) begin
      if (!rst_n || invalidate) begin
        valid_bits[s] <= '0;
      end
      else if (valid_write && set_index == SetWidth'(s)) begin
        valid_bits[s] <= valid_bits[s] | way_onehot;
      end
    end
  end

  // READ OF THE COMPARE SET
  assign set_valid = valid_bits[set_index];
  assign set_tree = tree[set_index];

endmodule
