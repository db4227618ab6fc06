// ============================================================================
// kmmu_walk_table.v    Walk contexts, admission and responses
// ============================================================================

module kmmu_walk_table #(
  parameter WALKS = 8
) (
  input                        clk,
  input                        rst_n,
  input                        scan_en,

  // Miss request and response
  input                        miss_req_valid,
  output reg                   miss_req_ready,
  input      [95:0]            miss_req_data,
  output reg                   miss_rsp_valid,
  input                        miss_rsp_ready,
  output reg [79:0]            miss_rsp_data,

  // Admission
  input                        config_loaded,
  input                        bist_hold,

  // Scheduler
  output     [WALKS-1:0]       walk_ready,
  output     [WALKS*WALKS-1:0] walk_older,
  output     [WALKS*4-1:0]     walk_step,
  output     [WALKS*12-1:0]    walk_lpid,
  output     [WALKS*36-1:0]    walk_gppn,
  output     [WALKS*7-1:0]     walk_ctx,
  output     [WALKS*36-1:0]    walk_vpn,
  input      [WALKS-1:0]       issue_grant,

  // Lookup result
  input                        res_valid,
  input      [2:0]             res_op,
  input      [3:0]             res_walk,
  input                        res_hit,
  input      [35:0]            res_rpn,
  input      [1:0]             res_perm,
  input      [63:0]            res_entry,
  input      [40:0]            res_group,
  input      [7:0]             res_index,

  // L2 port
  output                       l2q_valid,
  output     [3:0]             l2q_walk,
  output     [47:0]            l2q_addr,
  output     [3:0]             l2q_class,
  output     [7:0]             l2q_index,
  input                        beat_valid,
  input      [3:0]             beat_walk,
  input                        beat_last,
  input      [63:0]            beat_entry,
  output     [WALKS-1:0]       walk_restart,

  // Own fill compare
  input                        group_done,
  input      [3:0]             group_walk,
  input                        group_hit,
  input      [35:0]            group_rpn,
  input      [1:0]             group_perm,

  // Invalidation
  input                        inv_mark_window,
  input      [1:0]             inv_type,
  input      [11:0]            inv_lpid,
  input      [6:0]             inv_ctx,
  input      [35:0]            inv_page,
  input                        inv_capture,
  output     [WALKS-1:0]       inv_match,
  output                       inv_holding,

  // Status
  output                       walks_empty,
  output reg                   count_walk,
  output reg                   count_fault
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam [2:0] STATE_FREE  = 3'd0;
  localparam [2:0] STATE_READY = 3'd1;
  localparam [2:0] STATE_BUSY  = 3'd2;
  localparam [2:0] STATE_WAIT  = 3'd3;
  localparam [2:0] STATE_DONE  = 3'd4;

  // Steps H0 G4 H1 G3 H2 G2 H3 G1 H4: host steps even, guest steps odd
  localparam [3:0] STEP_H0 = 4'd0;
  localparam [3:0] STEP_G4 = 4'd1;
  localparam [3:0] STEP_G3 = 4'd3;
  localparam [3:0] STEP_G2 = 4'd5;
  localparam [3:0] STEP_G1 = 4'd7;
  localparam [3:0] STEP_H4 = 4'd8;

  localparam [2:0] OP_HOST_LOOKUP  = 3'd0;
  localparam [2:0] OP_GUEST_LOOKUP = 3'd1;

  localparam [1:0] STATUS_OK          = 2'b00;
  localparam [1:0] STATUS_GUEST_FAULT = 2'b01;
  localparam [1:0] STATUS_HOST_FAULT  = 2'b10;

  localparam [1:0] INV_HOST      = 2'd0;
  localparam [1:0] INV_GUEST     = 2'd1;
  localparam [1:0] INV_PARTITION = 2'd2;

  integer k;

  // ==========================================================================
  // Per-walk buses
  // ==========================================================================

  wire [WALKS*3-1:0]  state_bus;
  wire [WALKS-1:0]    restart_bus;
  wire [WALKS*4-1:0]  tag_bus;
  wire [WALKS-1:0]    kind_bus;
  wire [WALKS*36-1:0] rpn_bus;
  wire [WALKS*2-1:0]  perm_bus;
  wire [WALKS*2-1:0]  status_bus;
  wire [WALKS-1:0]    free_vec;
  wire [WALKS-1:0]    done_vec;
  wire [WALKS*36-1:0] root_bus;
  wire [WALKS*144-1:0] slot_bus;
  wire [WALKS*4-1:0]  known_bus;
  wire [WALKS-1:0]    hold_bus;
  wire [WALKS-1:0]    hold_flops;

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Lowest free walk
  reg [WALKS-1:0] alloc_onehot;
  reg             alloc_found;

  always @(*) begin
    alloc_onehot = {WALKS{1'b0}};
    alloc_found = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (free_vec[k] && !alloc_found) begin
        alloc_onehot[k] = 1'b1;
        alloc_found = 1'b1;
      end
    end
  end

  wire accept = miss_req_valid & miss_req_ready;
  wire [WALKS-1:0] accept_vec = {WALKS{accept}} & alloc_onehot;

  // Age matrix: older[i*WALKS+j] set when walk i was accepted before walk j
  // The lowest free walk is made the youngest in every cycle, accepted or not,
  // to keep miss_req_valid off these enables. Only the order among walks in
  // use is read, and that order is the same.
  reg [WALKS*WALKS-1:0] older;
  integer row;
  integer col;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (row = 0; row < WALKS; row = row + 1) begin
        for (col = 0; col < WALKS; col = col + 1) begin
          older[row*WALKS+col] <= row < col;
        end
      end
    end else if (alloc_found) begin
      for (row = 0; row < WALKS; row = row + 1) begin
        for (col = 0; col < WALKS; col = col + 1) begin
          if (alloc_onehot[row]) begin
            older[row*WALKS+col] <= 1'b0;
          end else if (alloc_onehot[col]) begin
            older[row*WALKS+col] <= 1'b1;
          end
        end
      end
    end
  end

  assign walk_older = older;

  // ==========================================================================
  // Update from a lookup result
  // ==========================================================================

  // Context of the walk in UPDATE
  reg [2:0]  upd_state;
  reg [3:0]  upd_step;
  reg        upd_kind;
  reg [3:0]  upd_tag;
  reg [35:0] upd_gppn;
  reg [35:0] upd_old_rpn;
  reg [1:0]  upd_old_perm;
  reg [35:0] upd_vpn;
  reg        upd_restart;

  always @(*) begin
    upd_state = 3'd0;
    upd_step = 4'd0;
    upd_kind = 1'b0;
    upd_tag = 4'd0;
    upd_gppn = 36'd0;
    upd_old_rpn = 36'd0;
    upd_old_perm = 2'd0;
    upd_vpn = 36'd0;
    upd_restart = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (res_walk == k[3:0]) begin
        upd_state = upd_state | state_bus[k*3 +: 3];
        upd_step = upd_step | walk_step[k*4 +: 4];
        upd_kind = upd_kind | kind_bus[k];
        upd_tag = upd_tag | tag_bus[k*4 +: 4];
        upd_gppn = upd_gppn | walk_gppn[k*36 +: 36];
        upd_old_rpn = upd_old_rpn | rpn_bus[k*36 +: 36];
        upd_old_perm = upd_old_perm | perm_bus[k*2 +: 2];
        upd_vpn = upd_vpn | walk_vpn[k*36 +: 36];
        upd_restart = upd_restart | restart_bus[k];
      end
    end
  end

  wire res_lookup = res_valid & ((res_op == OP_HOST_LOOKUP) | (res_op == OP_GUEST_LOOKUP));
  wire upd_fire = res_lookup & (upd_state == STATE_BUSY);
  wire upd_host = res_op == OP_HOST_LOOKUP;
  wire upd_live = upd_fire & ~upd_restart;

  // Outcome
  // A host lookup that misses always refills. Its fault, if any, comes from
  // the walk's own fill.
  wire upd_host_hit = upd_host & res_hit;
  wire upd_host_miss = upd_host & ~res_hit;
  wire upd_guest_hit = ~upd_host & res_hit;
  wire upd_guest_miss = ~upd_host & ~res_hit;
  wire upd_last_step = upd_step == STEP_H4;
  wire upd_translated = upd_host_hit & upd_last_step;
  wire upd_finish = upd_live & upd_translated;
  wire upd_advance = upd_live & ((upd_host_hit & ~upd_last_step) | upd_guest_hit);
  wire upd_miss = upd_live & (upd_host_miss | upd_guest_miss);

  // New values
  wire [1:0]  upd_final_perm = upd_kind ? res_perm : (res_perm & upd_old_perm);
  wire [35:0] upd_rpn = upd_host_hit ? res_rpn : 36'd0;
  wire [1:0]  upd_perm = upd_translated ? upd_final_perm : 2'd0;
  wire [35:0] upd_new_gppn = res_entry[47:12];

  // L2 read on a miss
  // Guest entry address is the table page plus nine vpn bits of the level.
  wire [1:0] upd_level = ~upd_step[2:1];
  reg  [8:0] upd_table_index;

  always @(*) begin
    case (upd_level)
      2'd3:    upd_table_index = upd_vpn[35:27];
      2'd2:    upd_table_index = upd_vpn[26:18];
      2'd1:    upd_table_index = upd_vpn[17:9];
      default: upd_table_index = upd_vpn[8:0];
    endcase
  end

  assign l2q_valid = upd_miss;
  assign l2q_walk = res_walk;
  assign l2q_addr = upd_host ? {res_group, 7'd0} : {upd_old_rpn, upd_table_index, 3'd0};
  assign l2q_class = upd_host ? 4'b0000 : (4'b0001 << upd_level);
  assign l2q_index = res_index;

  // ==========================================================================
  // Update from a completed L2 read
  // ==========================================================================

  // An entry read ends with its last beat in r1, and a group read two cycles
  // after its last beat, when its own fill has been compared. Beats of two
  // reads never interleave, so both never come in one cycle.
  wire       return_valid = (beat_valid & beat_last) | group_done;
  wire [3:0] return_walk = group_done ? group_walk : beat_walk;

  reg [2:0]  beat_state;
  reg [3:0]  beat_step;
  reg        beat_kind;
  reg [3:0]  beat_tag;
  reg [35:0] beat_gppn;
  reg [1:0]  beat_old_perm;
  reg        beat_restart;

  always @(*) begin
    beat_state = 3'd0;
    beat_step = 4'd0;
    beat_kind = 1'b0;
    beat_tag = 4'd0;
    beat_gppn = 36'd0;
    beat_old_perm = 2'd0;
    beat_restart = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (return_walk == k[3:0]) begin
        beat_state = beat_state | state_bus[k*3 +: 3];
        beat_step = beat_step | walk_step[k*4 +: 4];
        beat_kind = beat_kind | kind_bus[k];
        beat_tag = beat_tag | tag_bus[k*4 +: 4];
        beat_gppn = beat_gppn | walk_gppn[k*36 +: 36];
        beat_old_perm = beat_old_perm | perm_bus[k*2 +: 2];
        beat_restart = beat_restart | restart_bus[k];
      end
    end
  end

  wire beat_fire = return_valid & (beat_state == STATE_WAIT);
  wire beat_live = beat_fire & ~beat_restart;
  wire beat_guest = beat_step[0];
  wire beat_last_step = beat_step == STEP_H4;
  wire beat_leaf = beat_step == STEP_G1;

  // Outcome
  // A group with no entry for the key ends the walk with a host fault.
  wire beat_host_hit = ~beat_guest & group_hit;
  wire beat_translated = beat_host_hit & beat_last_step;
  wire beat_finish = beat_live & (beat_guest ? ~beat_entry[0] : ~beat_host_hit | beat_last_step);
  wire beat_advance = beat_live & (beat_guest ? beat_entry[0] : beat_host_hit & ~beat_last_step);

  // New values
  wire [35:0] beat_new_gppn = beat_entry[47:12];
  wire [1:0]  beat_final_perm = beat_kind ? group_perm : (group_perm & beat_old_perm);
  wire [35:0] beat_rpn = beat_translated ? group_rpn : 36'd0;
  wire [1:0]  beat_perm = beat_translated ? beat_final_perm : 2'd0;
  wire [1:0]  beat_status = beat_guest ? STATUS_GUEST_FAULT : (beat_translated ? STATUS_OK : STATUS_HOST_FAULT);

  // ==========================================================================
  // Response register
  // ==========================================================================

  // Oldest walk in DONE
  reg [WALKS-1:0] done_oldest;
  reg             done_blocked;

  always @(*) begin
    done_oldest = {WALKS{1'b0}};
    for (row = 0; row < WALKS; row = row + 1) begin
      done_blocked = 1'b0;
      for (col = 0; col < WALKS; col = col + 1) begin
        if (col != row) begin
          done_blocked = done_blocked | (done_vec[col] & older[col*WALKS+row]);
        end
      end
      done_oldest[row] = done_vec[row] & ~done_blocked;
    end
  end

  reg [79:0] done_data;

  always @(*) begin
    done_data = 80'd0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (done_oldest[k]) begin
        done_data = done_data | {walk_gppn[k*36 +: 36], rpn_bus[k*36 +: 36], perm_bus[k*2 +: 2], status_bus[k*2 +: 2], tag_bus[k*4 +: 4]};
      end
    end
  end

  // Load order: UPDATE, then a last beat, then the oldest DONE walk
  // The candidate is chosen without miss_rsp_ready, which arrives late from
  // the port, so the ready only enables the load and never steers the mux.
  wire cand_upd = upd_finish;
  wire cand_beat = ~upd_finish & beat_finish;
  wire cand_done = ~upd_finish & ~beat_finish & (|done_vec);
  wire cand_any = cand_upd | cand_beat | cand_done;

  reg [79:0] cand_data;

  always @(*) begin
    if (cand_upd) begin
      cand_data = {upd_gppn, upd_rpn, upd_perm, STATUS_OK, upd_tag};
    end else if (cand_beat) begin
      cand_data = {beat_gppn, beat_rpn, beat_perm, beat_status, beat_tag};
    end else begin
      cand_data = done_data;
    end
  end

  wire rsp_taken = miss_rsp_valid & miss_rsp_ready;
  wire rsp_free = ~miss_rsp_valid | miss_rsp_ready;
  wire load_upd = rsp_free & cand_upd;
  wire load_beat = rsp_free & cand_beat;
  wire load_done = rsp_free & cand_done;
  wire load_any = rsp_free & cand_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_rsp_valid <= 1'b0;
      miss_rsp_data <= 80'd0;
    end else if (load_any) begin
      miss_rsp_valid <= 1'b1;
      miss_rsp_data <= cand_data;
    end else if (miss_rsp_ready) begin
      miss_rsp_valid <= 1'b0;
    end
  end

  // Walk loaded into the response register
  // Its context is freed at once. The register keeps the fields that an
  // invalidation matches, so inv_ack still waits for the held response.
  reg [WALKS-1:0] cand_vec;

  always @(*) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      cand_vec[k] = (cand_upd & (res_walk == k[3:0])) | (cand_beat & (return_walk == k[3:0])) | (cand_done & done_oldest[k]);
    end
  end

  wire [WALKS-1:0] load_vec = cand_vec & {WALKS{rsp_free}};

  reg [11:0]  load_lpid;
  reg [6:0]   load_ctx;
  reg         load_kind;
  reg [35:0]  load_vpn;
  reg [35:0]  load_root;
  reg [143:0] load_slots;
  reg [3:0]   load_known;
  reg         load_hold;

  always @(*) begin
    load_lpid = 12'd0;
    load_ctx = 7'd0;
    load_kind = 1'b0;
    load_vpn = 36'd0;
    load_root = 36'd0;
    load_slots = 144'd0;
    load_known = 4'd0;
    load_hold = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (cand_vec[k]) begin
        load_lpid = load_lpid | walk_lpid[k*12 +: 12];
        load_ctx = load_ctx | walk_ctx[k*7 +: 7];
        load_kind = load_kind | kind_bus[k];
        load_vpn = load_vpn | walk_vpn[k*36 +: 36];
        load_root = load_root | root_bus[k*36 +: 36];
        load_slots = load_slots | slot_bus[k*144 +: 144];
        load_known = load_known | known_bus[k*4 +: 4];
        load_hold = load_hold | hold_bus[k];
      end
    end
  end

  reg [11:0]  rsp_lpid;
  reg [6:0]   rsp_ctx;
  reg         rsp_kind;
  reg [35:0]  rsp_vpn;
  reg [35:0]  rsp_root;
  reg [143:0] rsp_slots;
  reg [3:0]   rsp_known;

  always @(posedge clk) begin
    if (load_any) begin
      rsp_lpid <= load_lpid;
      rsp_ctx <= load_ctx;
      rsp_kind <= load_kind;
      rsp_vpn <= load_vpn;
      rsp_root <= load_root;
      rsp_slots <= load_slots;
      rsp_known <= load_known;
    end
  end

  // Invalidation match of the held response
  wire rsp_lpid_match = rsp_lpid == inv_lpid;
  wire rsp_root_match = ~rsp_kind & (rsp_root == inv_page);
  wire rsp_slot1_match = rsp_known[0] & (rsp_slots[35:0] == inv_page);
  wire rsp_slot2_match = rsp_known[1] & (rsp_slots[71:36] == inv_page);
  wire rsp_slot3_match = rsp_known[2] & (rsp_slots[107:72] == inv_page);
  wire rsp_slot4_match = rsp_known[3] & (rsp_slots[143:108] == inv_page);
  wire rsp_host_match = rsp_lpid_match & (rsp_root_match | rsp_slot1_match | rsp_slot2_match | rsp_slot3_match | rsp_slot4_match);
  wire rsp_exact_match = (rsp_ctx == inv_ctx) & (rsp_vpn == inv_page);

  reg rsp_match;

  always @(*) begin
    case (inv_type)
      INV_HOST:      rsp_match = rsp_host_match;
      INV_GUEST:     rsp_match = rsp_exact_match;
      INV_PARTITION: rsp_match = rsp_lpid_match;
      default:       rsp_match = 1'b1;
    endcase
  end

  // Pending acknowledge of the held response
  // A DONE walk's mark moves with it into the response register.
  reg rsp_hold;

  wire rsp_hold_now = rsp_hold | (inv_mark_window & miss_rsp_valid & rsp_match);

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_hold <= 1'b0;
    end else if (inv_capture) begin
      rsp_hold <= 1'b0;
    end else if (load_any) begin
      rsp_hold <= load_hold;
    end else if (rsp_taken) begin
      rsp_hold <= 1'b0;
    end else begin
      rsp_hold <= rsp_hold_now;
    end
  end

  assign inv_holding = (|hold_flops) | rsp_hold;

  // Counters
  always @(posedge clk) begin
    if (!rst_n) begin
      count_walk <= 1'b0;
      count_fault <= 1'b0;
    end else begin
      count_walk <= rsp_taken;
      count_fault <= rsp_taken & (miss_rsp_data[5:4] != STATUS_OK);
    end
  end

  // ==========================================================================
  // Request ready
  // ==========================================================================

  // Computed a cycle ahead from the walks free after this cycle
  // An accepted request takes the lowest free walk, so a second free walk is
  // then needed. The accept term only selects between the two results at the
  // end, to keep miss_req_valid late in the path.
  wire free_other = |(free_vec & ~alloc_onehot);
  wire free_next = (|load_vec) | (accept ? free_other : alloc_found);

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_req_ready <= 1'b0;
    end else begin
      miss_req_ready <= free_next & config_loaded & ~bist_hold;
    end
  end

  // ==========================================================================
  // Walk contexts
  // ==========================================================================

  genvar walk;
  generate
    for (walk = 0; walk < WALKS; walk = walk + 1) begin : walks
      localparam [3:0] WALK_ID = walk;

      // Control flags
      reg  [2:0]  state;
      reg         restart;

      // Request fields
      reg  [3:0]  tag;
      reg         kind;
      reg  [11:0] lpid;
      reg  [6:0]  ctx;
      reg  [35:0] vpn;
      reg  [35:0] root;

      // Progress fields
      reg  [3:0]  step;
      reg  [35:0] gppn;
      reg  [35:0] slot1;
      reg  [35:0] slot2;
      reg  [35:0] slot3;
      reg  [35:0] slot4;
      reg  [4:1]  known;
      reg  [35:0] rpn;
      reg  [1:0]  perm;
      reg  [1:0]  status;

      // Events
      wire accept_here = accept_vec[walk];
      // Decoded from this walk's own state, because they also enable its clock gate
      wire update_here = res_lookup & (res_walk == WALK_ID) & (state == STATE_BUSY);
      wire beat_here = return_valid & (return_walk == WALK_ID) & (state == STATE_WAIT);
      wire issued_here = issue_grant[walk];
      wire done_here = load_done & done_oldest[walk];
      wire restart_ready = (state == STATE_READY) & restart;
      wire restart_update = update_here & restart;
      wire restart_beat = beat_here & restart;
      wire restart_here = restart_ready | restart_update | restart_beat;
      wire active = (state == STATE_READY) | (state == STATE_BUSY) | (state == STATE_WAIT);

      // Combined update of this walk
      wire        event_advance = update_here ? upd_advance : (beat_here & beat_advance);
      wire [35:0] event_gppn = update_here ? upd_new_gppn : beat_new_gppn;
      wire        event_gppn_write = update_here ? ~upd_host : beat_guest;
      wire        event_finish = update_here ? upd_finish : (beat_here & beat_finish);
      wire        event_load = update_here ? load_upd : load_beat;
      wire        event_set_perm = beat_here & beat_advance & beat_leaf;
      wire        event_host_hit = update_here ? upd_host_hit : (beat_here & beat_host_hit);
      wire [35:0] event_rpn = update_here ? res_rpn : group_rpn;
      wire [3:0]  event_step = step + 4'd1;
      wire [2:0]  event_slot = event_step[3:1];
      wire        slot_write = event_advance & event_gppn_write;

      // State
      always @(posedge clk) begin
        if (!rst_n) begin
          state <= STATE_FREE;
        end else if (accept_here) begin
          state <= STATE_READY;
        end else if (issued_here) begin
          state <= STATE_BUSY;
        end else if (restart_update | restart_beat) begin
          state <= STATE_READY;
        end else if (event_finish) begin
          state <= event_load ? STATE_FREE : STATE_DONE;
        end else if (update_here & upd_miss) begin
          state <= STATE_WAIT;
        end else if (update_here | beat_here) begin
          state <= STATE_READY;
        end else if (done_here) begin
          state <= STATE_FREE;
        end
      end

      // Restart mark
      // A mark in the cycle of a restart is kept, so the walk restarts once more.
      wire mark = inv_mark_window & inv_match[walk];

      always @(posedge clk) begin
        if (!rst_n) begin
          restart <= 1'b0;
        end else if (mark) begin
          restart <= 1'b1;
        end else if (restart_here | accept_here) begin
          restart <= 1'b0;
        end
      end

      // Clock gates
      // The lowest free walk loads the request port in every cycle, so its gate
      // enables and load selects need no miss_req_valid. A free walk's fields
      // are read by nothing until it is accepted.
      wire free = state == STATE_FREE;
      wire request_clk;
      wire progress_clk;
      wire progress_write = alloc_onehot[walk] | restart_here | update_here | beat_here;

      // Gates stay open in reset, so every flop sees the reset edges
      kmmu_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (alloc_onehot[walk] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (request_clk)
      );

      kmmu_clock_gate u_progress_gate (
        .clk     (clk),
        .enable  (progress_write | ~rst_n),
        .scan_en (scan_en),
        .gclk    (progress_clk)
      );

      // Request fields
      always @(posedge request_clk) begin
        tag <= miss_req_data[3:0];
        kind <= miss_req_data[4];
        lpid <= miss_req_data[16:5];
        ctx <= miss_req_data[23:17];
        vpn <= miss_req_data[59:24];
        root <= miss_req_data[95:60];
      end

      // Progress fields
      always @(posedge progress_clk) begin
        if (free) begin
          step <= miss_req_data[4] ? STEP_H4 : STEP_H0;
          gppn <= miss_req_data[4] ? miss_req_data[59:24] : miss_req_data[95:60];
          slot4 <= miss_req_data[59:24];
          known <= {miss_req_data[4], 3'b000};
        end else if (restart_here) begin
          step <= kind ? STEP_H4 : STEP_H0;
          gppn <= kind ? vpn : root;
          slot4 <= vpn;
          known <= {kind, 3'b000};
        end else if (event_advance) begin
          step <= event_step;
          if (event_gppn_write) begin
            gppn <= event_gppn;
          end
          if (slot_write && event_slot == 3'd1) begin
            slot1 <= event_gppn;
          end
          if (slot_write && event_slot == 3'd2) begin
            slot2 <= event_gppn;
          end
          if (slot_write && event_slot == 3'd3) begin
            slot3 <= event_gppn;
          end
          if (slot_write && event_slot == 3'd4) begin
            slot4 <= event_gppn;
          end
          if (slot_write) begin
            known[event_slot] <= 1'b1;
          end
        end
      end

      // Table rpn, leaf permission and response fields
      always @(posedge progress_clk) begin
        if (event_host_hit & ~restart) begin
          rpn <= event_rpn;
        end else if (event_finish) begin
          rpn <= 36'd0;
        end
        if (event_set_perm) begin
          perm <= beat_entry[2:1];
        end else if (event_finish) begin
          perm <= update_here ? upd_perm : beat_perm;
        end
        if (event_finish) begin
          status <= update_here ? STATUS_OK : beat_status;
        end
      end

      // Invalidation match
      // Indices of the page-walk cache follow from vpn, so the levels whose
      // lookup has issued and the vpn bits above each index stand for the
      // recorded indices.
      wire lpid_match = lpid == inv_lpid;
      wire root_match = ~kind & (root == inv_page);
      wire slot1_match = known[1] & (slot1 == inv_page);
      wire slot2_match = known[2] & (slot2 == inv_page);
      wire slot3_match = known[3] & (slot3 == inv_page);
      wire slot4_match = known[4] & (slot4 == inv_page);
      wire host_match = lpid_match & (root_match | slot1_match | slot2_match | slot3_match | slot4_match);
      wire issued = (state == STATE_BUSY) | (state == STATE_WAIT);
      wire level4_known = (step > STEP_G4) | ((step == STEP_G4) & issued);
      wire level3_known = (step > STEP_G3) | ((step == STEP_G3) & issued);
      wire level2_known = (step > STEP_G2) | ((step == STEP_G2) & issued);
      wire level4_match = level4_known & (vpn[34:27] == inv_page[34:27]);
      wire level3_match = level3_known & (vpn[25:18] == inv_page[25:18]);
      wire level2_match = level2_known & (vpn[16:9] == inv_page[16:9]);
      wire exact_match = (ctx == inv_ctx) & (vpn == inv_page);
      wire index_match = ~kind & (level4_match | level3_match | level2_match);

      reg mark_match;
      reg hold_match;

      always @(*) begin
        case (inv_type)
          INV_HOST: begin
            mark_match = host_match;
            hold_match = host_match;
          end
          INV_GUEST: begin
            mark_match = index_match | exact_match;
            hold_match = exact_match;
          end
          INV_PARTITION: begin
            mark_match = 1'b1;
            hold_match = lpid_match;
          end
          default: begin
            mark_match = 1'b1;
            hold_match = 1'b1;
          end
        endcase
      end

      assign inv_match[walk] = active & mark_match;

      // Pending acknowledge of a DONE walk
      reg  hold;
      wire hold_now = hold | (inv_mark_window & (state == STATE_DONE) & hold_match);

      always @(posedge clk) begin
        if (!rst_n) begin
          hold <= 1'b0;
        end else if (inv_capture | load_vec[walk]) begin
          hold <= 1'b0;
        end else begin
          hold <= hold_now;
        end
      end

      assign hold_bus[walk] = hold_now;
      assign hold_flops[walk] = hold;

      // Outputs
      assign state_bus[walk*3 +: 3] = state;
      assign restart_bus[walk] = restart;
      assign tag_bus[walk*4 +: 4] = tag;
      assign kind_bus[walk] = kind;
      assign rpn_bus[walk*36 +: 36] = rpn;
      assign perm_bus[walk*2 +: 2] = perm;
      assign status_bus[walk*2 +: 2] = status;
      assign free_vec[walk] = free;
      assign done_vec[walk] = state == STATE_DONE;
      assign walk_ready[walk] = (state == STATE_READY) & ~restart;
      assign walk_step[walk*4 +: 4] = step;
      assign walk_lpid[walk*12 +: 12] = lpid;
      assign walk_gppn[walk*36 +: 36] = gppn;
      assign walk_ctx[walk*7 +: 7] = ctx;
      assign walk_vpn[walk*36 +: 36] = vpn;
      assign walk_restart[walk] = restart;
      assign root_bus[walk*36 +: 36] = root;
      assign slot_bus[walk*144 +: 144] = {slot4, slot3, slot2, slot1};
      assign known_bus[walk*4 +: 4] = known;
    end
  endgenerate

  assign walks_empty = &free_vec;

endmodule
