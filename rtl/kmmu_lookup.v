// ============================================================================
// kmmu_lookup.v    Lookup pipeline from index to result register
// ============================================================================

module kmmu_lookup (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [40:0]  hpt_base,
  input      [5:0]   hpt_size,
  input              iss_valid,
  input      [2:0]   iss_op,
  input      [3:0]   iss_walk,
  input      [11:0]  iss_lpid,
  input      [35:0]  iss_gppn,
  input      [6:0]   iss_ctx,
  input      [1:0]   iss_lvl,
  input      [35:0]  iss_vpn,
  input      [1:0]   iss_beat,
  input              iss_drop,
  input              iss_poison,
  input      [255:0] fill_beat,
  input      [63:0]  fill_entry,
  input              clear_all,
  input              pwc_clear,
  input      [7:0]   pwc_clear_index4,
  input      [7:0]   pwc_clear_index3,
  input      [7:0]   pwc_clear_index2,
  input              bist_active,
  input              bist_ce,
  input              bist_we,
  input      [7:0]   bist_addr,
  input              bist_data,
  input              bist_expect,
  output     [10:0]  bist_mismatch,
  output reg         res_valid,
  output reg [2:0]   res_op,
  output reg [3:0]   res_walk,
  output reg         res_hit,
  output reg         res_multi_hit,
  output reg [35:0]  res_rpn,
  output reg [1:0]   res_perm,
  output reg [63:0]  res_entry,
  output reg [40:0]  res_group,
  output reg [7:0]   res_index,
  output reg         group_done,
  output     [3:0]   group_walk,
  output reg         group_hit,
  output reg [35:0]  group_rpn,
  output reg [1:0]   group_perm
);

  localparam [2:0] OP_HOST_LOOKUP  = 3'd0;
  localparam [2:0] OP_GUEST_LOOKUP = 3'd1;
  localparam [2:0] OP_PROBE        = 3'd2;
  localparam [2:0] OP_HOST_FILL    = 3'd3;
  localparam [2:0] OP_PWC_FILL     = 3'd4;

  // ==========================================================================
  // INDEX stage
  // ==========================================================================

  // Op decode
  wire host_lookup  = iss_valid & (iss_op == OP_HOST_LOOKUP);
  wire guest_lookup = iss_valid & (iss_op == OP_GUEST_LOOKUP);
  wire probe        = iss_valid & (iss_op == OP_PROBE);
  wire host_fill    = iss_valid & (iss_op == OP_HOST_FILL) & ~iss_drop;
  wire pwc_fill     = iss_valid & (iss_op == OP_PWC_FILL) & ~iss_drop;
  wire host_read    = host_lookup | probe;
  wire last_beat    = iss_beat == 2'd3;
  wire host_op      = (iss_op == OP_HOST_LOOKUP) | (iss_op == OP_PROBE) | (iss_op == OP_HOST_FILL);

  // Host hash
  wire [7:0]  host_index;
  wire [32:0] host_tag;
  wire [40:0] host_group;

  kmmu_host_hash u_hash (
    .lpid          (iss_lpid),
    .gppn          (iss_gppn),
    .hpt_base      (hpt_base),
    .hpt_size      (hpt_size),
    .index         (host_index),
    .tag           (host_tag),
    .group_address (host_group)
  );

  // Host bank enables
  // Fill beat k writes the pair 2k and 2k+1. The tag goes with the last beat.
  wire [3:0] beat_select = 4'b0001 << iss_beat;
  wire [7:0] pair_select = {{2{beat_select[3]}}, {2{beat_select[2]}}, {2{beat_select[1]}}, {2{beat_select[0]}}};
  wire [7:0] entry_ce    = {8{host_read}} | ({8{host_fill}} & pair_select);
  wire       tag_ce      = host_read | (host_fill & last_beat);

  // Page-walk cache enables
  wire pwc_ce = guest_lookup | pwc_fill;

  // Clears
  // A clear in the INDEX cycle of a fill also cancels the set that the fill
  // makes one cycle later, so that a clear always wins over a fill in flight.
  // BIST holds every valid bit clear for the whole run.
  wire [7:0] pwc_index;
  wire       clear_now       = clear_all | bist_active;
  wire       pwc_clear_hit4  = pwc_index == pwc_clear_index4;
  wire       pwc_clear_hit3  = pwc_index == pwc_clear_index3;
  wire       pwc_clear_hit2  = pwc_index == pwc_clear_index2;
  wire       pwc_clear_match = pwc_clear & (pwc_clear_hit4 | pwc_clear_hit3 | pwc_clear_hit2);

  // INDEX register
  reg         read_valid;
  reg         read_host_lookup;
  reg         read_guest_lookup;
  reg         read_probe;
  reg         read_host_set;
  reg         read_pwc_set;
  reg         read_host_set_value;
  reg         read_pwc_set_value;
  reg         read_leaf;
  reg [2:0]   read_op;
  reg [3:0]   read_walk;
  reg [7:0]   read_index;
  reg [40:0]  read_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_host_lookup <= 1'b0;
      read_guest_lookup <= 1'b0;
      read_probe <= 1'b0;
      read_host_set <= 1'b0;
      read_pwc_set <= 1'b0;
    end else begin
      read_valid <= iss_valid;
      read_host_lookup <= host_lookup;
      read_guest_lookup <= guest_lookup;
      read_probe <= probe;
      read_host_set <= host_fill & last_beat;
      read_pwc_set <= pwc_fill;
    end
  end

  always @(posedge clk) begin
    read_host_set_value <= ~iss_poison & ~clear_now;
    read_pwc_set_value <= ~iss_poison & ~clear_now & ~pwc_clear_match;
    read_leaf <= iss_lvl == 2'd0;
    read_op <= iss_op;
    read_walk <= iss_walk;
    read_index <= host_op ? host_index : pwc_index;
    read_group <= host_group;
  end

  // Own fill compare
  // Each beat of a group fill is compared with the key of the walk that read
  // the group, which the fill op carries. The walk takes its result from here
  // and not from a second lookup, which another walk's fill at the same index
  // could overwrite first, so each host step reads its group once.
  wire         fill_op       = iss_valid & (iss_op == OP_HOST_FILL);
  wire [127:0] fill_low      = fill_beat[127:0];
  wire [127:0] fill_high     = fill_beat[255:128];
  wire         low_match     = fill_low[127] & (fill_low[111:100] == iss_lpid) & (fill_low[99:64] == iss_gppn);
  wire         high_match    = fill_high[127] & (fill_high[111:100] == iss_lpid) & (fill_high[99:64] == iss_gppn);
  wire         found_earlier = (iss_beat != 2'd0) & group_hit;

  always @(posedge clk) begin
    if (fill_op) begin
      group_hit <= found_earlier | low_match | high_match;
      if (!found_earlier) begin
        group_rpn <= low_match ? fill_low[35:0] : fill_high[35:0];
        group_perm <= low_match ? fill_low[37:36] : fill_high[37:36];
      end
    end
  end

  // Dropped fills also end here, so that their walk restarts
  always @(posedge clk) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else begin
      group_done <= fill_op & last_beat;
    end
  end

  assign group_walk = read_walk;

  // ==========================================================================
  // Valid flops and cache banks
  // ==========================================================================

  // Valid flops
  // Fills set valid bits one cycle after their macro write, from the INDEX
  // register. A lookup reads them one cycle after its macro read, so it sees
  // a group and its valid bits from the same point in time. A probe clears
  // its ways from the result register, in the UPDATE cycle.
  wire [7:0] host_row;
  wire       pwc_bit;
  reg        res_probe_clear;
  reg [7:0]  res_probe_ways;

  kmmu_valid_array u_valid (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_all        (clear_now),
    .index            (read_index),
    .host_row         (host_row),
    .pwc_bit          (pwc_bit),
    .host_write       (read_host_set),
    .host_write_value (read_host_set_value),
    .host_clear       (res_probe_clear),
    .host_clear_index (res_index),
    .host_clear_ways  (res_probe_ways),
    .pwc_write        (read_pwc_set),
    .pwc_write_value  (read_pwc_set_value),
    .pwc_clear        (pwc_clear),
    .pwc_clear_index4 (pwc_clear_index4),
    .pwc_clear_index3 (pwc_clear_index3),
    .pwc_clear_index2 (pwc_clear_index2)
  );

  // Host-group cache
  wire        host_hit;
  wire        host_multi_hit;
  wire [7:0]  host_hit_ways;
  wire [35:0] host_rpn;
  wire [1:0]  host_perm;

  kmmu_hgc u_hgc (
    .clk           (clk),
    .scan_en       (scan_en),
    .entry_ce      (entry_ce),
    .entry_we      (host_fill),
    .tag_ce        (tag_ce),
    .tag_we        (host_fill),
    .addr          (host_index),
    .fill_beat     (fill_beat),
    .tag           (host_tag),
    .lpid          (iss_lpid),
    .gppn          (iss_gppn),
    .valid_row     (host_row),
    .bist_sel      (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[8:0]),
    .hit           (host_hit),
    .multi_hit     (host_multi_hit),
    .hit_ways      (host_hit_ways),
    .rpn           (host_rpn),
    .perm          (host_perm)
  );

  // Page-walk cache
  wire        pwc_hit;
  wire [63:0] pwc_entry;

  kmmu_pwc u_pwc (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (pwc_ce),
    .we            (pwc_fill),
    .ctx           (iss_ctx),
    .lvl           (iss_lvl),
    .vpn           (iss_vpn),
    .fill_entry    (fill_entry),
    .valid         (pwc_bit & ~read_leaf),
    .bist_sel      (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[10:9]),
    .index         (pwc_index),
    .hit           (pwc_hit),
    .entry         (pwc_entry)
  );

  // ==========================================================================
  // READ stage
  // ==========================================================================

  // READ register
  reg         compare_valid;
  reg         compare_host_lookup;
  reg         compare_guest_lookup;
  reg         compare_probe;
  reg [2:0]   compare_op;
  reg [3:0]   compare_walk;
  reg [7:0]   compare_index;
  reg [40:0]  compare_group;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_host_lookup <= 1'b0;
      compare_guest_lookup <= 1'b0;
      compare_probe <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_host_lookup <= read_host_lookup;
      compare_guest_lookup <= read_guest_lookup;
      compare_probe <= read_probe;
    end
  end

  always @(posedge clk) begin
    compare_op <= read_op;
    compare_walk <= read_walk;
    compare_index <= read_index;
    compare_group <= read_group;
  end

  // ==========================================================================
  // COMPARE stage
  // ==========================================================================

  // Result register
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_multi_hit <= 1'b0;
      res_probe_clear <= 1'b0;
    end else begin
      res_valid <= compare_valid;
      res_hit <= ((compare_host_lookup | compare_probe) & host_hit) | (compare_guest_lookup & pwc_hit);
      res_multi_hit <= compare_host_lookup & host_multi_hit;
      res_probe_clear <= compare_probe;
    end
  end

  always @(posedge clk) begin
    res_op <= compare_op;
    res_walk <= compare_walk;
    res_rpn <= host_rpn;
    res_perm <= host_perm;
    res_entry <= pwc_entry;
    res_group <= compare_group;
    res_index <= compare_index;
    res_probe_ways <= host_hit_ways;
  end

endmodule
