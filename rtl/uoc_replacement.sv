// Valid bits and tree pseudo-LRU state of every set, with flash invalidate.
module uoc_replacement
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // TAG STAGE READ
  input  logic [SetWidth-1:0]  tag_set,
  output logic [Ways-1:0]      tag_set_valid,
  input  logic                 tree_capture,

  // COMPARE STAGE READ AND UPDATE
  input  logic [SetWidth-1:0]  compare_set,
  output logic [TreeWidth-1:0] compare_tree,
  input  logic                 compare_active,
  input  logic                 update,
  input  logic [WayWidth-1:0]  match_way,
  input  logic                 use_fallback,
  input  logic [WayWidth-1:0]  fallback_way,
  input  logic                 valid_write,
  input  logic                 invalidate,

  // COMMIT OF THE PREVIOUS COMPARE
  output logic                 commit_pending,
  output logic                 commit_fill,
  output logic [SetWidth-1:0]  commit_set,
  output logic [WayWidth-1:0]  commit_way
);

  logic [Sets-1:0][Ways-1:0]      valid_bits;
  logic [Sets-1:0][TreeWidth-1:0] tree;
  logic [TreeWidth-1:0]           tree_touch;
  logic [TreeWidth-1:0]           tree_value;
  logic [TreeWidth-1:0]           tag_tree;
  logic [TreeWidth-1:0]           captured_tree;
  logic [Ways-1:0]                commit_onehot;
  logic [WayWidth-1:0]            commit_match_way;
  logic                           commit_use_fallback;
  logic [WayWidth-1:0]            commit_fallback_way;

  // COMMIT REGISTER
  // Updates decided in COMPARE are written one cycle later, so the compare
  // and way select do not reach the 960 state flops. Reads that could see a
  // pending update take it from this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_fill <= 1'b0;
    end
    else begin
      commit_pending <= update;
      commit_fill <= valid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_active) begin
      commit_set <= compare_set;
      commit_match_way <= match_way;
      commit_use_fallback <= use_fallback;
      commit_fallback_way <= fallback_way;
    end
  end

  assign commit_way = commit_use_fallback ? commit_fallback_way : commit_match_way;

  // TREE UPDATE
  // Using way w points every node on its path away from it.
  assign tree_touch[0] = 1'b1;
  assign tree_touch[1] = ~commit_way[2];
  assign tree_touch[2] = commit_way[2];
  assign tree_touch[3] = ~commit_way[2] & ~commit_way[1];
  assign tree_touch[4] = ~commit_way[2] & commit_way[1];
  assign tree_touch[5] = commit_way[2] & ~commit_way[1];
  assign tree_touch[6] = commit_way[2] & commit_way[1];
  assign tree_value[0] = ~commit_way[2];
  assign tree_value[2:1] = {2{~commit_way[1]}};
  assign tree_value[6:3] = {4{~commit_way[0]}};

  always_ff @(posedge clk) begin
    for (int s = 0; s < Sets; s++) begin
      if (!rst_n) begin
        tree[s] <= '0;
      end
      else if (commit_pending && commit_set == SetWidth'(s)) begin
        for (int k = 0; k < TreeWidth; k++) begin
          if (tree_touch[k]) begin
            tree[s][k] <= tree_value[k];
          end
        end
      end
    end
  end

  // VALID BITS
  // A fill committing at the invalidate edge is cleared with the rest.
  assign commit_onehot = 8'd1 << commit_way;

  always_ff @(posedge clk) begin
    for (int s = 0; s < Sets; s++) begin
      if (!rst_n || invalidate) begin
        valid_bits[s] <= '0;
      end
      else if (commit_fill && commit_set == SetWidth'(s)) begin
        valid_bits[s] <= valid_bits[s] | commit_onehot;
      end
    end
  end

  // READS WITH THE PENDING COMMIT
  always_comb begin
    tag_set_valid = valid_bits[tag_set];
    if (commit_fill && commit_set == tag_set) begin
      tag_set_valid = tag_set_valid | commit_onehot;
    end
    if (invalidate) begin
      tag_set_valid = '0;
    end
  end

  // Only a fill reads the tree. Its probe captures the set's tree with the
  // update committing then, and its COMPARE adds the one committing next.
  for (genvar k = 0; k < TreeWidth; k++) begin : g_forward
    assign tag_tree[k] = (commit_pending && commit_set == tag_set && tree_touch[k]) ? tree_value[k] : tree[tag_set][k];
    assign compare_tree[k] = (commit_pending && commit_set == compare_set && tree_touch[k]) ? tree_value[k] : captured_tree[k];
  end

  always_ff @(posedge clk) begin
    if (tree_capture) begin
      captured_tree <= tag_tree;
    end
  end

endmodule
