// ============================================================================
// kmmu_group_select.v    Group tag match and eight-way select
// ============================================================================

module kmmu_group_select (
  input  [32:0]  stored_tag,
  input  [32:0]  key_tag,
  input  [7:0]   way_match,
  input  [287:0] way_rpn,
  input  [15:0]  way_perm,
  output         hit,
  output         multi_hit,
  output [7:0]   hit_ways,
  output [35:0]  rpn,
  output [1:0]   perm
);

  // Group tag
  wire tag_match = stored_tag == key_tag;

  // Lower ways
  // lower_match[w] is set when any way below w matched. It gives the
  // lowest-numbered way priority and detects a second match.
  wire [7:0] lower_match;

  assign lower_match[0] = 1'b0;

  genvar way;
  generate
    for (way = 1; way < 8; way = way + 1) begin : lower
      assign lower_match[way] = |way_match[way-1:0];
    end
  endgenerate

  wire [7:0] selected_way = way_match & ~lower_match;
  wire       any_match = |way_match;
  wire       second_match = |(way_match & lower_match);

  // Status
  assign hit_ways = {8{tag_match}} & way_match;
  assign hit = tag_match & any_match;
  assign multi_hit = tag_match & second_match;

  // One-hot select
  // The fields are not gated with the tag match, to keep that compare off the
  // select path. They are only used with hit.
  reg [35:0] rpn_select;
  reg [1:0]  perm_select;
  integer    select_way;

  always @(*) begin
    rpn_select = 36'b0;
    perm_select = 2'b0;
    for (select_way = 0; select_way < 8; select_way = select_way + 1) begin
      rpn_select = rpn_select | ({36{selected_way[select_way]}} & way_rpn[select_way*36 +: 36]);
      perm_select = perm_select | ({2{selected_way[select_way]}} & way_perm[select_way*2 +: 2]);
    end
  end

  assign rpn = rpn_select;
  assign perm = perm_select;

endmodule
