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

  // REPLACEMENT STATE OF THE COMPARE SET
  output logic [SetWidth-1:0]      compare_set,
  input  logic [Ways-1:0]          set_valid,
  input  logic [TreeWidth-1:0]     set_tree,
  output logic                     replace_update,
  output logic [WayWidth-1:0]      replace_way,
  output logic                     evict_event,

  // DATA MACRO CONTROL
  output logic [1:0]               data_enable,
  output logic                     data_write,
  output logic [1:0][7:0]          data_address,

  // RESPONSE AND DATA STAGE
  output logic                     rsp_valid,
  output logic                     rsp_hit,
  output logic                     data_half,
  output logic [AddressWidth-1:0]  data_addr,
  output logic [SlotWidth-1:0]     data_last,
  output logic [Slots-1:0]         data_zero_marks,
  output logic [Slots-1:0]         data_move_marks
);

  logic [1:0][AddressWidth-1:0] skid_entry;
  logic [AddressWidth-1:0]      skid_head;
  logic [AddressWidth-1:0]      compare_addr;
  logic [TagWidth-1:0]          compare_tag;
  logic                         fill_tag_slot;
  logic [SetWidth-1:0]          tag_address;
  logic [1:0]                   tag_enable;
  logic [MetaRowWidth-1:0]      tag_read_data [2];
  logic [MetaRowWidth-1:0]      tag_write_data [2];
  logic [MetaWidth-1:0]         way_meta [Ways];
  logic [MetaWidth-1:0]         fill_meta;
  logic [Ways-1:0]              match;
  logic                         any_match;
  logic                         lookup_go;
  logic [Ways-1:0]              invalid_ways;
  logic [Ways-1:0]              lowest_invalid;
  logic                         any_invalid;
  logic [WayWidth-1:0]          victim;
  logic [Ways-1:0]              victim_onehot;
  logic [Ways-1:0]              fallback_onehot;
  logic                         fill_fallback;
  logic [Ways-1:0]              way_select;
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
  assign tag_address = fill_tag_slot ? set_of(fill_head_addr) : set_of(skid_head);

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign tag_enable[h] = lookup_issue | fill_probe | (fill_write & (|way_select[HalfWays*h +: HalfWays]));

    uoc_sram_64x256 u_tag_ram (
      .clk          (clk),
      .chip_enable  (tag_enable[h]),
      .write_enable (fill_compare),
      .address      (tag_address),
      .write_data   (tag_write_data[h]),
      .read_data    (tag_read_data[h])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_issue | fill_probe) begin
      compare_addr <= fill_probe ? fill_head_addr : skid_head;
    end
  end

  // COMPARE
  assign compare_set = set_of(compare_addr);
  assign compare_tag = tag_of(compare_addr);

  for (genvar w = 0; w < Ways; w++) begin : g_way
    assign way_meta[w] = tag_read_data[w / HalfWays][MetaWidth*(w % HalfWays) +: MetaWidth];
    assign match[w] = set_valid[w] & (way_meta[w][TagWidth-1:0] == compare_tag);
  end

  assign any_match = |match;
  assign lookup_go = compare_valid & ~miss_kill & ~lookup_disable;

  // FILL WAY CHOICE
  // The fallback comes from flops and settles before the tag macro output,
  // so only the match reaches the data macro pins.
  assign invalid_ways = ~set_valid;
  assign lowest_invalid = invalid_ways & (~invalid_ways + 8'd1);
  assign any_invalid = |invalid_ways;
  assign victim[2] = set_tree[0];
  assign victim[1] = victim[2] ? set_tree[2] : set_tree[1];
  assign victim[0] = set_tree[{1'b1, victim[2], victim[1]} - 3'd1];
  assign victim_onehot = 8'd1 << victim;
  assign fallback_onehot = any_invalid ? lowest_invalid : victim_onehot;
  assign fill_fallback = fill_compare & ~any_match;
  assign way_select = match | ({Ways{fill_fallback}} & fallback_onehot);

  // DATA MACRO CONTROL
  for (genvar h = 0; h < 2; h++) begin : g_data_half
    logic [HalfWays-1:0] half_select;

    assign half_select = way_select[HalfWays*h +: HalfWays];
    assign data_enable[h] = (lookup_go | fill_write) & (|half_select);
    assign data_address[h][7:2] = compare_set;
    assign data_address[h][1] = half_select[2] | half_select[3];
    assign data_address[h][0] = half_select[1] | half_select[3];
  end

  assign data_write = fill_compare;

  // TAG WRITE-BACK
  assign fill_meta = {
    {(MetaWidth - MetaSpareLsb){1'b0}},
    fill_move_marks,
    fill_zero_marks,
    fill_head_last,
    tag_of(fill_head_addr)
  };

  for (genvar w = 0; w < Ways; w++) begin : g_merge
    assign tag_write_data[w / HalfWays][MetaWidth*(w % HalfWays) +: MetaWidth] = way_select[w] ? fill_meta : way_meta[w];
  end

  // REPLACEMENT UPDATE
  // A lookup discarded at this edge by a miss or a flush leaves the tree alone.
  assign replace_update = (lookup_go & any_match & ~lkp_flush) | fill_write;
  assign replace_way[2] = |way_select[7:4];
  assign replace_way[1] = way_select[2] | way_select[3] | way_select[6] | way_select[7];
  assign replace_way[0] = way_select[1] | way_select[3] | way_select[5] | way_select[7];
  assign evict_event = fill_write & ~any_match & ~any_invalid;

  // RESPONSE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
    end
    else begin
      rsp_valid <= compare_valid & ~pipeline_kill;
      if (compare_valid) begin
        rsp_hit <= any_match & ~lookup_disable;
      end
    end
  end

  // DATA STAGE
  always_comb begin
    hit_info = '0;
    for (int w = 0; w < Ways; w++) begin
      hit_info = hit_info | ({MetaInfoWidth{match[w]}} & way_meta[w][MetaLastLsb +: MetaInfoWidth]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_valid) begin
      data_half <= |match[7:4];
      data_addr <= compare_addr;
      data_last <= hit_info[0 +: SlotWidth];
      data_zero_marks <= hit_info[MetaZeroLsb-MetaLastLsb +: Slots];
      data_move_marks <= hit_info[MetaMoveLsb-MetaLastLsb +: Slots];
    end
  end

endmodule
