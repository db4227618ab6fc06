// ============================================================================
// kirkoswald_mmu.v    Nested address translation engine, top level
// ============================================================================

module kirkoswald_mmu #(
  parameter WALKS = 10
) (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  // Miss request and response
  input          miss_req_valid,
  output         miss_req_ready,
  input  [95:0]  miss_req_data,
  output         miss_rsp_valid,
  input          miss_rsp_ready,
  output [79:0]  miss_rsp_data,

  // L2 read
  output         l2_req_valid,
  input          l2_req_ready,
  output [55:0]  l2_req_data,
  input          l2_rsp_valid,
  input  [255:0] l2_rsp_data,
  input  [3:0]   l2_rsp_id,

  // Invalidation
  input          inv_valid,
  output         inv_ack,
  input  [95:0]  inv_data,

  // Register port
  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  // Test
  input          scan_en,
  input          scan_mode,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  kmmu_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  kmmu_reset_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Configuration and counters
  wire [40:0] hpt_base;
  wire [5:0]  hpt_size;
  wire        config_loaded;
  wire        count_walk;
  wire        count_fault;
  wire        count_inval;

  // BIST
  wire        bist_start_req;
  wire        bist_start_ack;
  wire        bist_pending;
  wire        bist_active;
  wire        bist_ce;
  wire        bist_we;
  wire [7:0]  bist_addr;
  wire        bist_data;
  wire        bist_expect;
  wire [10:0] bist_mismatch;
  wire        bist_fail;
  wire [10:0] bist_fail_map;
  wire        engine_idle;

  // Walks to scheduler
  wire [WALKS-1:0]       walk_ready;
  wire [WALKS*WALKS-1:0] walk_older;
  wire [WALKS*4-1:0]     walk_step;
  wire [WALKS*12-1:0]    walk_lpid;
  wire [WALKS*36-1:0]    walk_gppn;
  wire [WALKS*7-1:0]     walk_ctx;
  wire [WALKS*36-1:0]    walk_vpn;
  wire [WALKS-1:0]       issue_grant;
  wire [WALKS-1:0]       walk_restart;
  wire                   walks_empty;

  // ISSUE register
  wire        iss_valid;
  wire [2:0]  iss_op;
  wire [3:0]  iss_walk;
  wire [11:0] iss_lpid;
  wire [35:0] iss_gppn;
  wire [6:0]  iss_ctx;
  wire [1:0]  iss_lvl;
  wire [35:0] iss_vpn;
  wire [1:0]  iss_beat;
  wire        iss_drop;
  wire        iss_poison;
  wire        pipe_busy;

  // Result register
  wire        res_valid;
  wire [2:0]  res_op;
  wire [3:0]  res_walk;
  wire        res_hit;
  wire        res_multi_hit;
  wire [35:0] res_rpn;
  wire [1:0]  res_perm;
  wire [63:0] res_entry;
  wire [40:0] res_group;
  wire [7:0]  res_index;

  // Own fill compare
  wire        group_done;
  wire [3:0]  group_walk;
  wire        group_hit;
  wire [35:0] group_rpn;
  wire [1:0]  group_perm;

  // L2 port
  wire         l2q_valid;
  wire [3:0]   l2q_walk;
  wire [47:0]  l2q_addr;
  wire [3:0]   l2q_class;
  wire [7:0]   l2q_index;
  wire         beat_valid;
  wire [3:0]   beat_walk;
  wire         beat_last;
  wire [63:0]  beat_entry;
  wire         fill_host;
  wire         fill_pwc;
  wire [3:0]   fill_walk;
  wire [1:0]   fill_beat_number;
  wire         fill_drop;
  wire         fill_poison;
  wire [255:0] fill_beat;
  wire [63:0]  fill_entry;
  wire         l2_busy;

  // Invalidation
  wire             inv_mark_window;
  wire [1:0]       inv_type;
  wire [11:0]      inv_lpid;
  wire [6:0]       inv_ctx;
  wire [35:0]      inv_page;
  wire [35:0]      walk_page;
  wire             inv_capture;
  wire [WALKS-1:0] inv_match;
  wire             inv_holding;
  wire             probe_req;
  wire             probe_grant;
  wire             probe_busy;
  wire             poison_host;
  wire [7:0]       poison_host_index;
  wire             poison_guest;
  wire             poison_all;
  wire             inv_clear_all;
  wire             pwc_clear;
  wire [7:0]       pwc_clear_index4;
  wire [7:0]       pwc_clear_index3;
  wire [7:0]       pwc_clear_index2;

  // ==========================================================================
  // Configuration and BIST
  // ==========================================================================

  kmmu_cfg_regs u_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .hpt_base       (hpt_base),
    .hpt_size       (hpt_size),
    .config_loaded  (config_loaded),
    .count_walk     (count_walk),
    .count_fault    (count_fault),
    .count_inval    (count_inval),
    .bist_start_req (bist_start_req),
    .bist_start_ack (bist_start_ack),
    .bist_fail      (bist_fail),
    .bist_fail_map  (bist_fail_map)
  );

  // Nothing may reach the macros or wait on L2 while the march runs
  assign engine_idle = walks_empty & ~l2_busy & ~pipe_busy & ~probe_busy;

  // Requests stay refused after the run until software drops the start bit
  wire bist_hold = bist_pending | bist_active | bist_start_ack;

  kmmu_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .start_req   (bist_start_req),
    .start_ack   (bist_start_ack),
    .engine_idle (engine_idle),
    .pending     (bist_pending),
    .active      (bist_active),
    .ce          (bist_ce),
    .we          (bist_we),
    .addr        (bist_addr),
    .data        (bist_data),
    .\expect     (bist_expect),
    .mismatch    (bist_mismatch),
    .fail        (bist_fail),
    .fail_map    (bist_fail_map)
  );

  // ==========================================================================
  // Walk control
  // ==========================================================================

  kmmu_walk_table #(
    .WALKS (WALKS)
  ) u_walks (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .miss_req_valid    (miss_req_valid),
    .miss_req_ready    (miss_req_ready),
    .miss_req_data     (miss_req_data),
    .miss_rsp_valid    (miss_rsp_valid),
    .miss_rsp_ready    (miss_rsp_ready),
    .miss_rsp_data     (miss_rsp_data),
    .config_loaded     (config_loaded),
    .bist_hold         (bist_hold),
    .walk_ready        (walk_ready),
    .walk_older        (walk_older),
    .walk_step         (walk_step),
    .walk_lpid         (walk_lpid),
    .walk_gppn         (walk_gppn),
    .walk_ctx          (walk_ctx),
    .walk_vpn          (walk_vpn),
    .issue_grant       (issue_grant),
    .res_valid         (res_valid),
    .res_op            (res_op),
    .res_walk          (res_walk),
    .res_hit           (res_hit),
    .res_rpn           (res_rpn),
    .res_perm          (res_perm),
    .res_entry         (res_entry),
    .res_group         (res_group),
    .res_index         (res_index),
    .l2q_valid         (l2q_valid),
    .l2q_walk          (l2q_walk),
    .l2q_addr          (l2q_addr),
    .l2q_class         (l2q_class),
    .l2q_index         (l2q_index),
    .beat_valid        (beat_valid),
    .beat_walk         (beat_walk),
    .beat_last         (beat_last),
    .beat_entry        (beat_entry),
    .walk_restart      (walk_restart),
    .group_done        (group_done),
    .group_walk        (group_walk),
    .group_hit         (group_hit),
    .group_rpn         (group_rpn),
    .group_perm        (group_perm),
    .inv_mark_window   (inv_mark_window),
    .inv_type          (inv_type),
    .inv_lpid          (inv_lpid),
    .inv_ctx           (inv_ctx),
    .inv_page          (walk_page),
    .inv_capture       (inv_capture),
    .inv_match         (inv_match),
    .inv_holding       (inv_holding),
    .walks_empty       (walks_empty),
    .count_walk        (count_walk),
    .count_fault       (count_fault)
  );

  kmmu_scheduler #(
    .WALKS (WALKS)
  ) u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bist_active      (bist_active),
    .walk_ready       (walk_ready),
    .walk_older       (walk_older),
    .walk_step        (walk_step),
    .walk_lpid        (walk_lpid),
    .walk_gppn        (walk_gppn),
    .walk_ctx         (walk_ctx),
    .walk_vpn         (walk_vpn),
    .issue_grant      (issue_grant),
    .fill_host        (fill_host),
    .fill_pwc         (fill_pwc),
    .fill_walk        (fill_walk),
    .fill_beat_number (fill_beat_number),
    .fill_drop        (fill_drop),
    .fill_poison      (fill_poison),
    .probe_req        (probe_req),
    .probe_lpid       (inv_lpid),
    .probe_gppn       (inv_page),
    .probe_grant      (probe_grant),
    .res_valid        (res_valid),
    .pipe_busy        (pipe_busy),
    .iss_valid        (iss_valid),
    .iss_op           (iss_op),
    .iss_walk         (iss_walk),
    .iss_lpid         (iss_lpid),
    .iss_gppn         (iss_gppn),
    .iss_ctx          (iss_ctx),
    .iss_lvl          (iss_lvl),
    .iss_vpn          (iss_vpn),
    .iss_beat         (iss_beat),
    .iss_drop         (iss_drop),
    .iss_poison       (iss_poison)
  );

  kmmu_l2_port #(
    .WALKS (WALKS)
  ) u_l2 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_data       (l2_req_data),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_id         (l2_rsp_id),
    .l2q_valid         (l2q_valid),
    .l2q_walk          (l2q_walk),
    .l2q_addr          (l2q_addr),
    .l2q_class         (l2q_class),
    .l2q_index         (l2q_index),
    .walk_restart      (walk_restart),
    .walk_match        (inv_match),
    .poison_host       (poison_host),
    .poison_host_index (poison_host_index),
    .poison_guest      (poison_guest),
    .poison_all        (poison_all),
    .beat_valid        (beat_valid),
    .beat_walk         (beat_walk),
    .beat_last         (beat_last),
    .beat_entry        (beat_entry),
    .fill_host         (fill_host),
    .fill_pwc          (fill_pwc),
    .fill_walk         (fill_walk),
    .fill_beat_number  (fill_beat_number),
    .fill_drop         (fill_drop),
    .fill_poison       (fill_poison),
    .fill_beat         (fill_beat),
    .fill_entry        (fill_entry),
    .busy              (l2_busy)
  );

  kmmu_invalidate u_inv (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .inv_valid         (inv_valid),
    .inv_ack           (inv_ack),
    .inv_data          (inv_data),
    .hpt_base          (hpt_base),
    .hpt_size          (hpt_size),
    .bist_active       (bist_active),
    .probe_req         (probe_req),
    .probe_grant       (probe_grant),
    .res_valid         (res_valid),
    .res_op            (res_op),
    .walk_holding      (inv_holding),
    .capture           (inv_capture),
    .mark_window       (inv_mark_window),
    .inv_type          (inv_type),
    .inv_lpid          (inv_lpid),
    .inv_ctx           (inv_ctx),
    .inv_page          (inv_page),
    .walk_page         (walk_page),
    .poison_host       (poison_host),
    .poison_host_index (poison_host_index),
    .poison_guest      (poison_guest),
    .poison_all        (poison_all),
    .clear_all         (inv_clear_all),
    .pwc_clear         (pwc_clear),
    .pwc_clear_index4  (pwc_clear_index4),
    .pwc_clear_index3  (pwc_clear_index3),
    .pwc_clear_index2  (pwc_clear_index2),
    .probe_busy        (probe_busy),
    .count_inval       (count_inval)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  kmmu_lookup u_lookup (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .hpt_base          (hpt_base),
    .hpt_size          (hpt_size),
    .iss_valid         (iss_valid),
    .iss_op            (iss_op),
    .iss_walk          (iss_walk),
    .iss_lpid          (iss_lpid),
    .iss_gppn          (iss_gppn),
    .iss_ctx           (iss_ctx),
    .iss_lvl           (iss_lvl),
    .iss_vpn           (iss_vpn),
    .iss_beat          (iss_beat),
    .iss_drop          (iss_drop),
    .iss_poison        (iss_poison),
    .fill_beat         (fill_beat),
    .fill_entry        (fill_entry),
    .clear_all         (inv_clear_all),
    .pwc_clear         (pwc_clear),
    .pwc_clear_index4  (pwc_clear_index4),
    .pwc_clear_index3  (pwc_clear_index3),
    .pwc_clear_index2  (pwc_clear_index2),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch),
    .res_valid         (res_valid),
    .res_op            (res_op),
    .res_walk          (res_walk),
    .res_hit           (res_hit),
    .res_multi_hit     (res_multi_hit),
    .res_rpn           (res_rpn),
    .res_perm          (res_perm),
    .res_entry         (res_entry),
    .res_group         (res_group),
    .res_index         (res_index),
    .group_done        (group_done),
    .group_walk        (group_walk),
    .group_hit         (group_hit),
    .group_rpn         (group_rpn),
    .group_perm        (group_perm)
  );

endmodule
