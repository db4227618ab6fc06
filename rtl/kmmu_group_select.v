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

  wire       any_match = |way_match;
  wire       second_match = |(way_match & lower_match);

  // Status
  assign hit_ways = {8{tag_match}} & way_match;
  assign hit = tag_match & any_match;
  assign multi_hit = tag_match & second_match;

  // Priority select
  // A tree of two-way selects, each taking its lower half when that half
  // matched, gives the lowest matching way in three mux levels after the
  // match bits. The fields are not gated with the tag match, to keep that
  // compare off the select path. They are only used with hit.
  wire [143:0] pair_rpn;
  wire [7:0]   pair_perm;
  wire [1:0]   quad_any;
  wire [71:0]  quad_rpn;
  wire [3:0]   quad_perm;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : pairs
      assign pair_rpn[pair*36 +: 36] = way_match[2*pair] ? way_rpn[2*pair*36 +: 36] : way_rpn[(2*pair+1)*36 +: 36];
      assign pair_perm[pair*2 +: 2]  = way_match[2*pair] ? way_perm[2*pair*2 +: 2] : way_perm[(2*pair+1)*2 +: 2];
    end
  endgenerate

  assign quad_any[0] = |way_match[1:0];
  assign quad_any[1] = |way_match[5:4];
  assign quad_rpn    = {quad_any[1] ? pair_rpn[72 +: 36] : pair_rpn[108 +: 36], quad_any[0] ? pair_rpn[0 +: 36] : pair_rpn[36 +: 36]};
  assign quad_perm   = {quad_any[1] ? pair_perm[4 +: 2] : pair_perm[6 +: 2], quad_any[0] ? pair_perm[0 +: 2] : pair_perm[2 +: 2]};

  wire lower_any = |way_match[3:0];

  assign rpn  = lower_any ? quad_rpn[0 +: 36] : quad_rpn[36 +: 36];
  assign perm = lower_any ? quad_perm[0 +: 2] : quad_perm[2 +: 2];

endmodule
