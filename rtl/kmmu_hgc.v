// ============================================================================
// kmmu_hgc.v    Host-group cache bank with way compares
// ============================================================================

module kmmu_hgc (
  input          clk,
  input          scan_en,
  input  [7:0]   entry_ce,
  input          entry_we,
  input          tag_ce,
  input          tag_we,
  input  [7:0]   addr,
  input  [255:0] fill_beat,
  input  [32:0]  tag,
  input  [11:0]  lpid,
  input  [35:0]  gppn,
  input  [7:0]   valid_row,
  input          bist_sel,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_expect,
  output [8:0]   bist_mismatch,
  output         hit,
  output         multi_hit,
  output [7:0]   hit_ways,
  output [35:0]  rpn,
  output [1:0]   perm
);

  // Key register
  reg [11:0] read_lpid;
  reg [35:0] read_gppn;
  reg [32:0] read_tag;

  always @(posedge clk) begin
    read_lpid <= lpid;
    read_gppn <= gppn;
    read_tag <= tag;
  end

  // Entry macros and way compares
  wire [1023:0] entry_data;
  wire [7:0]    entry_read;
  wire [7:0]    way_match;
  wire [287:0]  way_rpn;
  wire [15:0]   way_perm;

  kmmu_sram_256x128 hgc_entry_0 (
    .clk       (clk),
    .ce        (entry_ce[0]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[127:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[127:0]),
    .rd_valid  (entry_read[0])
  );

  kmmu_way_compare u_way_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[0]),
    .read_data     (entry_data[127:0]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[0]),
    .bist_expect   (bist_expect),
    .match         (way_match[0]),
    .rpn           (way_rpn[35:0]),
    .perm          (way_perm[1:0]),
    .bist_mismatch (bist_mismatch[0])
  );

  kmmu_sram_256x128 hgc_entry_1 (
    .clk       (clk),
    .ce        (entry_ce[1]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[255:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[255:128]),
    .rd_valid  (entry_read[1])
  );

  kmmu_way_compare u_way_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[1]),
    .read_data     (entry_data[255:128]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[1]),
    .bist_expect   (bist_expect),
    .match         (way_match[1]),
    .rpn           (way_rpn[71:36]),
    .perm          (way_perm[3:2]),
    .bist_mismatch (bist_mismatch[1])
  );

  kmmu_sram_256x128 hgc_entry_2 (
    .clk       (clk),
    .ce        (entry_ce[2]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[127:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[383:256]),
    .rd_valid  (entry_read[2])
  );

  kmmu_way_compare u_way_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[2]),
    .read_data     (entry_data[383:256]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[2]),
    .bist_expect   (bist_expect),
    .match         (way_match[2]),
    .rpn           (way_rpn[107:72]),
    .perm          (way_perm[5:4]),
    .bist_mismatch (bist_mismatch[2])
  );

  kmmu_sram_256x128 hgc_entry_3 (
    .clk       (clk),
    .ce        (entry_ce[3]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[255:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[511:384]),
    .rd_valid  (entry_read[3])
  );

  kmmu_way_compare u_way_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[3]),
    .read_data     (entry_data[511:384]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[3]),
    .bist_expect   (bist_expect),
    .match         (way_match[3]),
    .rpn           (way_rpn[143:108]),
    .perm          (way_perm[7:6]),
    .bist_mismatch (bist_mismatch[3])
  );

  kmmu_sram_256x128 hgc_entry_4 (
    .clk       (clk),
    .ce        (entry_ce[4]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[127:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[639:512]),
    .rd_valid  (entry_read[4])
  );

  kmmu_way_compare u_way_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[4]),
    .read_data     (entry_data[639:512]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[4]),
    .bist_expect   (bist_expect),
    .match         (way_match[4]),
    .rpn           (way_rpn[179:144]),
    .perm          (way_perm[9:8]),
    .bist_mismatch (bist_mismatch[4])
  );

  kmmu_sram_256x128 hgc_entry_5 (
    .clk       (clk),
    .ce        (entry_ce[5]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[255:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[767:640]),
    .rd_valid  (entry_read[5])
  );

  kmmu_way_compare u_way_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[5]),
    .read_data     (entry_data[767:640]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[5]),
    .bist_expect   (bist_expect),
    .match         (way_match[5]),
    .rpn           (way_rpn[215:180]),
    .perm          (way_perm[11:10]),
    .bist_mismatch (bist_mismatch[5])
  );

  kmmu_sram_256x128 hgc_entry_6 (
    .clk       (clk),
    .ce        (entry_ce[6]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[127:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[895:768]),
    .rd_valid  (entry_read[6])
  );

  kmmu_way_compare u_way_6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[6]),
    .read_data     (entry_data[895:768]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[6]),
    .bist_expect   (bist_expect),
    .match         (way_match[6]),
    .rpn           (way_rpn[251:216]),
    .perm          (way_perm[13:12]),
    .bist_mismatch (bist_mismatch[6])
  );

  kmmu_sram_256x128 hgc_entry_7 (
    .clk       (clk),
    .ce        (entry_ce[7]),
    .we        (entry_we),
    .addr      (addr),
    .wd        (fill_beat[255:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (entry_data[1023:896]),
    .rd_valid  (entry_read[7])
  );

  kmmu_way_compare u_way_7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_read[7]),
    .read_data     (entry_data[1023:896]),
    .lpid          (read_lpid),
    .gppn          (read_gppn),
    .valid         (valid_row[7]),
    .bist_expect   (bist_expect),
    .match         (way_match[7]),
    .rpn           (way_rpn[287:252]),
    .perm          (way_perm[15:14]),
    .bist_mismatch (bist_mismatch[7])
  );

  // Tag macro
  wire [33:0] tag_data;
  wire        tag_read;

  kmmu_sram_256x34 hgc_tag (
    .clk       (clk),
    .ce        (tag_ce),
    .we        (tag_we),
    .addr      (addr),
    .wd        ({1'b0, tag}),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd        (tag_data),
    .rd_valid  (tag_read)
  );

  // Tag capture
  wire tag_clk;

  kmmu_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_read),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  reg [33:0] stored_tag;
  reg [32:0] key_tag;

  always @(posedge tag_clk) begin
    stored_tag <= tag_data;
    key_tag <= read_tag;
  end

  assign bist_mismatch[8] = |(stored_tag ^ {34{bist_expect}});

  // Group select
  kmmu_group_select u_select (
    .stored_tag    (stored_tag[32:0]),
    .key_tag       (key_tag),
    .way_match     (way_match),
    .way_rpn       (way_rpn),
    .way_perm      (way_perm),
    .hit           (hit),
    .multi_hit     (multi_hit),
    .hit_ways      (hit_ways),
    .rpn           (rpn),
    .perm          (perm)
  );

endmodule
