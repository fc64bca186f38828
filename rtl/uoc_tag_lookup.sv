// Lookup buffer, tag macros, way compare and way choice, and the hit or miss response.
module uoc_tag_lookup
  import uoc_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,

  // LOOKUP BUFFER
  input  logic [AddressWidth-1:0]  lkp_addr,
  input  logic [1:0]               skid_write,
  input  logic                     skid_read_pointer,

  // SLOT CONTROL
  input  logic                     lookup_issue,
  input  logic                     fill_probe,
  input  logic                     fill_compare,
  input  logic                     fill_write,
  input  logic                     compare_valid,
  input  logic                     miss_kill,
  input  logic                     pipeline_kill,
  input  logic                     lkp_flush,
  input  logic                     lookup_disable,

  // FILL HEAD
  input  logic [AddressWidth-1:0]  fill_head_addr,
  input  logic [SlotWidth-1:0]     fill_head_last,
  input  logic [Slots-1:0]         fill_zero_marks,
  input  logic [Slots-1:0]         fill_move_marks,

  // REPLACEMENT STATE
  output logic [SetWidth-1:0]      tag_set,
  input  logic [Ways-1:0]          tag_set_valid,
  output logic [SetWidth-1:0]      compare_set,
  input  logic [TreeWidth-1:0]     compare_tree,
  output logic                     replace_update,
  output logic [WayWidth-1:0]      match_way,
  output logic                     use_fallback,
  output logic [WayWidth-1:0]      fallback_way,
  output logic                     evict_event,
  input  logic                     commit_fill,
  input  logic [SetWidth-1:0]      commit_set,
  input  logic [WayWidth-1:0]      commit_way,

  // DATA MACRO CONTROL
  output logic [1:0]               data_enable,
  output logic                     data_write,
  output logic [1:0][7:0]          data_address,

  // RESPONSE AND DATA STAGE
  output logic                     rsp_valid,
  output logic                     rsp_hit,
  output logic [AddressWidth-1:0]  data_addr,
  output logic [SlotWidth-1:0]     data_last,
  output logic [Slots-1:0]         data_zero_marks,
  output logic [Slots-1:0]         data_move_marks
);

  logic [1:0][AddressWidth-1:0] skid_entry;
  logic [AddressWidth-1:0]      skid_head;
  logic [AddressWidth-1:0]      compare_addr;
  logic [TagWidth-1:0]          compare_tag;
  logic [TagWidth-1:0]          fill_tag;
  logic [Ways-1:0]              compare_set_valid;
  logic                         fill_tag_slot;
  logic [1:0]                   tag_enable;
  logic [MetaRowWidth-1:0]      tag_read_data [2];
  logic [MetaRowWidth-1:0]      tag_write_data [2];
  logic [MetaWidth-1:0]         way_meta [Ways];
  logic [MetaSpareLsb-1:0]      fill_meta;
  logic                         lookup_go;
  logic [Ways-1:0]              lookup_valid;
  logic [Ways-1:0]              fill_valid;
  logic [Ways-1:0]              tag_equal;
  logic [Ways-1:0]              fill_tag_equal;
  logic [Ways-1:0]              hit_way;
  logic [Ways-1:0]              same_way;
  logic                         any_hit;
  logic                         any_same;
  logic [Ways-1:0]              invalid_ways;
  logic [Ways-1:0]              lowest_invalid;
  logic                         any_invalid;
  logic [WayWidth-1:0]          victim;
  logic [Ways-1:0]              victim_onehot;
  logic [Ways-1:0]              fallback_onehot;
  logic                         fill_fallback;
  logic [Ways-1:0]              fill_way;
  logic [Ways-1:0]              fill_new_tag;
  logic [Ways-1:0]              matched_way;
  logic [MetaInfoWidth-1:0]     hit_info;

  // LOOKUP BUFFER
  always_ff @(posedge gated_clk) begin
    if (skid_write[0]) begin
      skid_entry[0] <= lkp_addr;
    end
    if (skid_write[1]) begin
      skid_entry[1] <= lkp_addr;
    end
  end

  assign skid_head = skid_entry[skid_read_pointer];

  // TAG READ
  // The fill owns both of its slots, the probe read and the write-back.
  assign fill_tag_slot = fill_probe | fill_compare;
  assign tag_set = fill_tag_slot ? set_of(fill_head_addr) : set_of(skid_head);

  // The write-back rewrites both halves, the one without the chosen way
  // with its own row, so the chip enables stay off the compare.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign tag_enable[h] = lookup_issue | fill_probe | fill_write;

    uoc_sram_64x256 u_tag_ram (
      .clk          (clk),
      .chip_enable  (tag_enable[h]),
      .write_enable (fill_compare),
      .address      (tag_set),
      .write_data   (tag_write_data[h]),
      .read_data    (tag_read_data[h])
    );
  end

  // The set's valid bits travel with the tag read, so COMPARE starts from
  // flops instead of a 64-way select.
  always_ff @(posedge gated_clk) begin
    if (lookup_issue | fill_probe) begin
      compare_addr <= fill_probe ? fill_head_addr : skid_head;
      compare_set_valid <= tag_set_valid;
    end
    if (fill_probe) begin
      fill_tag <= tag_of(fill_head_addr);
    end
  end

  // COMPARE
  // Lookups and fills get their own valid bits, gated from flops, and the
  // fill its own tag register and comparators. A lookup hit then never waits
  // for the fill's way choice, and each compare drives half the load.
  assign compare_set = set_of(compare_addr);
  assign compare_tag = tag_of(compare_addr);
  assign lookup_go = compare_valid & ~miss_kill & ~lookup_disable;
  assign lookup_valid = compare_set_valid & {Ways{lookup_go}};
  assign fill_valid = compare_set_valid & {Ways{fill_compare}};

  for (genvar w = 0; w < Ways; w++) begin : g_way
    assign way_meta[w] = tag_read_data[w / HalfWays][MetaWidth*(w % HalfWays) +: MetaWidth];
    assign tag_equal[w] = way_meta[w][TagWidth-1:0] == compare_tag;
    assign fill_tag_equal[w] = way_meta[w][TagWidth-1:0] == fill_tag;
    assign hit_way[w] = lookup_valid[w] & tag_equal[w];
    assign same_way[w] = fill_valid[w] & fill_tag_equal[w];
  end

  assign any_hit = |hit_way;
  assign any_same = |same_way;

  // FILL WAY CHOICE
  assign invalid_ways = ~compare_set_valid;
  assign lowest_invalid = invalid_ways & (~invalid_ways + 8'd1);
  assign any_invalid = |invalid_ways;
  assign victim[2] = compare_tree[0];
  assign victim[1] = victim[2] ? compare_tree[2] : compare_tree[1];
  assign victim[0] = compare_tree[{1'b1, victim[2], victim[1]} - 3'd1];
  assign victim_onehot = 8'd1 << victim;
  assign fallback_onehot = any_invalid ? lowest_invalid : victim_onehot;
  assign fill_fallback = fill_compare & ~any_same;
  assign fill_way = same_way | ({Ways{fill_fallback}} & fallback_onehot);

  // DATA MACRO CONTROL
  // A fill writes its ops in the cycle after COMPARE, from the commit
  // register. That cycle never holds a lookup in COMPARE, because its TAG
  // slot was the fill's write-back.
  for (genvar h = 0; h < 2; h++) begin : g_data_half
    logic [HalfWays-1:0] half_hit;
    logic                commit_here;

    assign half_hit = hit_way[HalfWays*h +: HalfWays];
    assign commit_here = commit_fill & (commit_way[2] == 1'(h));
    assign data_enable[h] = (|half_hit) | commit_here;
    assign data_address[h][7:2] = commit_fill ? commit_set : compare_set;
    assign data_address[h][1] = half_hit[2] | half_hit[3] | (commit_fill & commit_way[1]);
    assign data_address[h][0] = half_hit[1] | half_hit[3] | (commit_fill & commit_way[0]);
  end

  assign data_write = commit_fill;

  // TAG WRITE-BACK
  assign fill_meta = {
    fill_move_marks,
    fill_zero_marks,
    fill_head_last,
    tag_of(fill_head_addr)
  };

  // A way with the same tag keeps its tag bits, so only the fallback way
  // takes the new tag, and the late per-way select reaches just the 19 bits
  // of last index and marks. The spare bits are always written as zero.
  assign fill_new_tag = fallback_onehot & {Ways{fill_fallback}};

  for (genvar w = 0; w < Ways; w++) begin : g_merge
    localparam int Lsb = MetaWidth * (w % HalfWays);

    assign tag_write_data[w / HalfWays][Lsb +: TagWidth] = fill_new_tag[w] ? fill_meta[TagWidth-1:0] : way_meta[w][TagWidth-1:0];
    assign tag_write_data[w / HalfWays][Lsb+MetaLastLsb +: MetaInfoWidth] = fill_way[w] ? fill_meta[MetaLastLsb +: MetaInfoWidth] : way_meta[w][MetaLastLsb +: MetaInfoWidth];
    assign tag_write_data[w / HalfWays][Lsb+MetaSpareLsb +: MetaWidth-MetaSpareLsb] = '0;
  end

  // REPLACEMENT UPDATE
  // A lookup discarded at this edge by a miss or a flush leaves the tree
  // alone. The way goes to the commit register in parts, the matching way
  // and the fallback with its select, so the compare meets no way choice.
  assign matched_way = hit_way | same_way;
  assign replace_update = (any_hit & ~lkp_flush) | fill_write;
  assign use_fallback = fill_fallback;
  assign evict_event = fill_write & ~any_same & ~any_invalid;

  always_comb begin
    match_way = '0;
    fallback_way = '0;
    for (int w = 0; w < Ways; w++) begin
      match_way = match_way | ({WayWidth{matched_way[w]}} & WayWidth'(w));
      fallback_way = fallback_way | ({WayWidth{fallback_onehot[w]}} & WayWidth'(w));
    end
  end

  // RESPONSE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
    end
    else begin
      rsp_valid <= compare_valid & ~pipeline_kill;
      if (compare_valid) begin
        rsp_hit <= any_hit;
      end
    end
  end

  // DATA STAGE
  always_comb begin
    hit_info = '0;
    for (int w = 0; w < Ways; w++) begin
      hit_info = hit_info | ({MetaInfoWidth{hit_way[w]}} & way_meta[w][MetaLastLsb +: MetaInfoWidth]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_valid) begin
      data_addr <= compare_addr;
      data_last <= hit_info[0 +: SlotWidth];
      data_zero_marks <= hit_info[MetaZeroLsb-MetaLastLsb +: Slots];
      data_move_marks <= hit_info[MetaMoveLsb-MetaLastLsb +: Slots];
    end
  end

endmodule
