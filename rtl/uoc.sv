// Micro-op cache: 64 sets of 8 ways of decoded lines, filled by the decoders and read out to rename.
module uoc
  import uoc_pkg::*;
#(
  parameter int FILL_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [47:0]  lkp_addr,
  input  logic         lkp_flush,
  output logic         rsp_valid,
  output logic         rsp_hit,

  // FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [47:0]  fill_addr,
  input  logic [2:0]   fill_last,
  input  logic [511:0] fill_ops,
  input  logic [63:0]  fill_imm,

  // RENAME
  output logic         ren_valid,
  input  logic         ren_ready,
  output logic [47:0]  ren_addr,
  output logic [2:0]   ren_last,
  output logic [719:0] ren_ops,
  output logic [63:0]  ren_imm,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

  logic                      lookup_clk;
  logic                      data_clk;
  logic                      queue_clk;
  logic                      fill_clk;
  logic                      replace_clk;
  logic                      lookup_clock_enable;
  logic                      data_clock_enable;
  logic                      queue_clock_enable;
  logic                      fill_clock_enable;
  logic                      replace_clock_enable;

  logic                      fill_push;
  logic [1:0]                fill_count_next;
  logic                      fill_room_next;
  logic                      fill_pending;
  logic [1:0]                skid_write;
  logic                      skid_read_pointer;
  logic                      lookup_issue;
  logic                      fill_probe;
  logic                      fill_compare;
  logic                      fill_write;
  logic                      compare_valid;
  logic                      miss_kill;
  logic                      pipeline_kill;
  logic                      line_in_data;
  logic                      scan_valid;
  logic [2:0]                queue_count;
  logic                      lookup_disable;
  logic                      invalidate;

  logic [AddressWidth-1:0]   fill_head_addr;
  logic [SlotWidth-1:0]      fill_head_last;
  logic [LineOpsWidth-1:0]   fill_head_ops;
  logic [ImmediateWidth-1:0] fill_head_imm;
  logic [Slots-1:0]          fill_zero_marks;
  logic [Slots-1:0]          fill_move_marks;

  logic [SetWidth-1:0]       tag_set;
  logic [Ways-1:0]           tag_set_valid;
  logic [SetWidth-1:0]       compare_set;
  logic [TreeWidth-1:0]      compare_tree;
  logic                      replace_update;
  logic [WayWidth-1:0]       match_way;
  logic                      use_fallback;
  logic [WayWidth-1:0]       fallback_way;
  logic                      evict_event;
  logic                      commit_pending;
  logic                      commit_fill;
  logic [SetWidth-1:0]       commit_set;
  logic [WayWidth-1:0]       commit_way;

  logic [1:0]                data_enable;
  logic                      data_write;
  logic [1:0][7:0]           data_address;
  logic [AddressWidth-1:0]   data_addr;
  logic [SlotWidth-1:0]      data_last;
  logic [Slots-1:0]          data_zero_marks;
  logic [Slots-1:0]          data_move_marks;

  logic [LineOpsWidth-1:0]   line_ops;
  logic [ImmediateWidth-1:0] line_imm;
  logic [AddressWidth-1:0]   line_addr;
  logic [SlotWidth-1:0]      line_last;
  logic [Slots-1:0]          line_zero_marks;
  logic [Slots-1:0]          line_move_marks;
  logic [TaggedOpsWidth-1:0] tagged_ops;

  logic                      line_event;
  logic [3:0]                line_event_ops;

  // ROOT CLOCK GATES
  uoc_clock_gate u_cg_lookup (
    .clk         (clk),
    .enable      (lookup_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  uoc_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  uoc_clock_gate u_cg_queue (
    .clk         (clk),
    .enable      (queue_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  uoc_clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (fill_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  uoc_clock_gate u_cg_replace (
    .clk         (clk),
    .enable      (replace_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (replace_clk)
  );

  // CONTROL
  uoc_pipeline_control u_pipeline_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lkp_valid            (lkp_valid),
    .lkp_ready            (lkp_ready),
    .lkp_flush            (lkp_flush),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_push            (fill_push),
    .fill_count_next      (fill_count_next),
    .fill_room_next       (fill_room_next),
    .fill_pending         (fill_pending),
    .invalidate           (invalidate),
    .skid_write           (skid_write),
    .skid_read_pointer    (skid_read_pointer),
    .lookup_issue         (lookup_issue),
    .fill_probe           (fill_probe),
    .fill_compare         (fill_compare),
    .fill_write           (fill_write),
    .compare_valid        (compare_valid),
    .rsp_valid            (rsp_valid),
    .rsp_hit              (rsp_hit),
    .miss_kill            (miss_kill),
    .pipeline_kill        (pipeline_kill),
    .line_in_data         (line_in_data),
    .scan_valid           (scan_valid),
    .queue_count          (queue_count),
    .commit_pending       (commit_pending),
    .lookup_clock_enable  (lookup_clock_enable),
    .data_clock_enable    (data_clock_enable),
    .queue_clock_enable   (queue_clock_enable),
    .fill_clock_enable    (fill_clock_enable),
    .replace_clock_enable (replace_clock_enable)
  );

  // TAG AND COMPARE
  uoc_tag_lookup u_tag_lookup (
    .clk               (clk),
    .gated_clk         (lookup_clk),
    .rst_n             (rst_n),
    .lkp_addr          (lkp_addr),
    .skid_write        (skid_write),
    .skid_read_pointer (skid_read_pointer),
    .lookup_issue      (lookup_issue),
    .fill_probe        (fill_probe),
    .fill_compare      (fill_compare),
    .fill_write        (fill_write),
    .compare_valid     (compare_valid),
    .miss_kill         (miss_kill),
    .pipeline_kill     (pipeline_kill),
    .lkp_flush         (lkp_flush),
    .lookup_disable    (lookup_disable),
    .fill_head_addr    (fill_head_addr),
    .fill_head_last    (fill_head_last),
    .fill_zero_marks   (fill_zero_marks),
    .fill_move_marks   (fill_move_marks),
    .tag_set           (tag_set),
    .tag_set_valid     (tag_set_valid),
    .compare_set       (compare_set),
    .compare_tree      (compare_tree),
    .replace_update    (replace_update),
    .match_way         (match_way),
    .use_fallback      (use_fallback),
    .fallback_way      (fallback_way),
    .evict_event       (evict_event),
    .commit_fill       (commit_fill),
    .commit_set        (commit_set),
    .commit_way        (commit_way),
    .data_enable       (data_enable),
    .data_write        (data_write),
    .data_address      (data_address),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .data_addr         (data_addr),
    .data_last         (data_last),
    .data_zero_marks   (data_zero_marks),
    .data_move_marks   (data_move_marks)
  );

  uoc_replacement u_replacement (
    .clk            (replace_clk),
    .rst_n          (rst_n),
    .tag_set        (tag_set),
    .tag_set_valid  (tag_set_valid),
    .tree_capture   (fill_probe),
    .compare_set    (compare_set),
    .compare_tree   (compare_tree),
    .compare_active (compare_valid | fill_compare),
    .update         (replace_update),
    .match_way      (match_way),
    .use_fallback   (use_fallback),
    .fallback_way   (fallback_way),
    .valid_write    (fill_write),
    .invalidate     (invalidate),
    .commit_pending (commit_pending),
    .commit_fill    (commit_fill),
    .commit_set     (commit_set),
    .commit_way     (commit_way)
  );

  // DATA READ
  uoc_data_read u_data_read (
    .clk             (clk),
    .gated_clk       (data_clk),
    .data_enable     (data_enable),
    .data_write      (data_write),
    .data_address    (data_address),
    .fill_ops        (fill_head_ops),
    .fill_imm        (fill_head_imm),
    .compare_valid   (compare_valid),
    .line_load       (line_in_data),
    .data_addr       (data_addr),
    .data_last       (data_last),
    .data_zero_marks (data_zero_marks),
    .data_move_marks (data_move_marks),
    .line_ops        (line_ops),
    .line_imm        (line_imm),
    .line_addr       (line_addr),
    .line_last       (line_last),
    .line_zero_marks (line_zero_marks),
    .line_move_marks (line_move_marks)
  );

  // SCAN
  uoc_dependence_scan u_dependence_scan (
    .line_ops   (line_ops),
    .zero_marks (line_zero_marks),
    .move_marks (line_move_marks),
    .tagged_ops (tagged_ops)
  );

  // OUTPUT QUEUE
  uoc_output_stage u_output_stage (
    .clk         (queue_clk),
    .rst_n       (rst_n),
    .lkp_flush   (lkp_flush),
    .scan_valid  (scan_valid),
    .scan_ops    (tagged_ops),
    .scan_imm    (line_imm),
    .scan_addr   (line_addr),
    .scan_last   (line_last),
    .queue_count (queue_count),
    .ren_valid   (ren_valid),
    .ren_ready   (ren_ready),
    .ren_addr    (ren_addr),
    .ren_last    (ren_last),
    .ren_ops     (ren_ops),
    .ren_imm     (ren_imm)
  );

  // FILL PATH
  uoc_fill_path #(
    .FILL_DEPTH (FILL_DEPTH)
  ) u_fill_path (
    .clk               (fill_clk),
    .rst_n             (rst_n),
    .fill_push         (fill_push),
    .fill_addr         (fill_addr),
    .fill_last         (fill_last),
    .fill_ops          (fill_ops),
    .fill_imm          (fill_imm),
    .fill_pop          (commit_fill),
    .invalidate        (invalidate),
    .fill_count_next   (fill_count_next),
    .fill_room_next    (fill_room_next),
    .fill_pending      (fill_pending),
    .head_addr         (fill_head_addr),
    .head_last         (fill_head_last),
    .head_ops          (fill_head_ops),
    .head_imm          (fill_head_imm),
    .zero_marks        (fill_zero_marks),
    .move_marks        (fill_move_marks)
  );

  // REGISTERS AND COUNTERS
  assign line_event = ren_valid & ren_ready;
  assign line_event_ops = {1'b0, ren_last} + 4'd1;

  uoc_apb_registers u_apb_registers (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rsp_event      (rsp_valid),
    .hit_event      (line_in_data),
    .fill_event     (fill_write),
    .evict_event    (evict_event),
    .flush_event    (lkp_flush & rst_n),
    .line_event     (line_event),
    .line_ops       (line_event_ops),
    .lookup_disable (lookup_disable),
    .invalidate     (invalidate)
  );

endmodule
