// ============================================================================
// kmmu_tb.sv    Self-checking testbench of kirkoswald_mmu
// ============================================================================

`timescale 1ns/100fs

module kmmu_tb;

  import kmmu_ref_model::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          period_ns      = 1.111;
  real          watchdog_ns    = 100000.0;
  logic         core_clk       = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         cfg_rst_n      = 1'b1;

  logic         miss_req_valid = 1'b0;
  logic         miss_req_ready;
  logic [95:0]  miss_req_data  = 96'd0;
  logic         miss_rsp_valid;
  logic         miss_rsp_ready = 1'b0;
  logic [79:0]  miss_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [55:0]  l2_req_data;
  logic         l2_rsp_valid;
  logic [255:0] l2_rsp_data;
  logic [3:0]   l2_rsp_id;
  logic         inv_valid      = 1'b0;
  logic         inv_ack;
  logic [95:0]  inv_data       = 96'd0;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [16:0]  scan_in        = 17'd0;
  logic [16:0]  scan_out;

  kirkoswald_mmu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  (miss_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_id      (l2_rsp_id),
    .inv_valid      (inv_valid),
    .inv_ack        (inv_ack),
    .inv_data       (inv_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kmmu_l2_model u_l2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req_valid (l2_req_valid),
    .req_ready (l2_req_ready),
    .req_data  (l2_req_data),
    .rsp_valid (l2_rsp_valid),
    .rsp_data  (l2_rsp_data),
    .rsp_id    (l2_rsp_id)
  );

  kmmu_reg_driver u_reg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  // Core clock from +period_ns, low phase first
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // cfg_clk at 10 ns. Its edges sit off the picosecond grid of core_clk, so no event
  // timed from one clock can land on an edge of the other.
  initial begin
    #3.7005;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_BASE_LO     = 12'h004;
  localparam bit [11:0] REG_BASE_HI     = 12'h008;
  localparam bit [11:0] REG_SIZE        = 12'h00C;
  localparam bit [11:0] REG_BIST_CTRL   = 12'h010;
  localparam bit [11:0] REG_BIST_RESULT = 12'h014;
  localparam bit [11:0] REG_STATUS      = 12'h018;
  localparam bit [11:0] REG_COUNT_WALKS = 12'h020;
  localparam bit [11:0] REG_COUNT_FAULT = 12'h024;
  localparam bit [11:0] REG_COUNT_INVAL = 12'h028;
  localparam bit [31:0] ID_VALUE        = 32'h4B4D_4D55;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // An item with launch_class set is offered only once beat 0 of a read of that class
  // has been seen, launch_delay cycles later
  class inv_item;
    invalidation_t data;
    change_c       settles;
    int            launch_class = -1;
    int            launch_delay = 0;
  endclass

  // requester
  request_t    req_queue[$];
  request_t    presented        = '0;
  bit          presenting       = 1'b0;
  int unsigned req_gap_percent  = 0;
  int unsigned max_live         = 16;
  longint      accept_cycle [16];
  int unsigned accepted         = 0;
  longint      no_accept_from   = -1;
  int unsigned most_in_flight   = 0;

  // background traffic from a pool of requests
  request_t    pool[$];
  bit          traffic_on       = 1'b0;
  int unsigned traffic_depth    = 3;

  // responder
  int unsigned rsp_ready_percent = 100;
  bit          rsp_hold          = 1'b0;
  bit          rsp_stalled       = 1'b0;
  bit [79:0]   rsp_stall_data    = 80'd0;
  bit          rsp_new           = 1'b1;
  longint      rsp_first_cycle   = 0;
  int unsigned responses         = 0;
  int unsigned faults_total      = 0;
  longint      response_cycle[$];
  int          last_latency      = 0;
  response_t   got_unused;
  longint      latency_sum       = 0;
  response_t   last_response     = '0;
  longint      taken_cycle[16];

  // latency of each host-only response by its page, while a test asks for it
  bit          record_latency    = 1'b0;
  int          page_latency[bit [35:0]];

  // counts since the last core reset, as the registers hold them
  int unsigned count_walks       = 0;
  int unsigned count_faults      = 0;
  int unsigned count_inval       = 0;

  // invalidations
  inv_item     inv_queue[$];
  inv_item     inv_current       = null;
  bit          inv_ack_before    = 1'b0;
  longint      inv_ack_cycle     = 0;
  int unsigned inv_done          = 0;
  int unsigned inv_posted        = 0;

  // memory BIST result expected from +macro_fault, in BIST_RESULT order
  string       macro_names[11]    = '{"hgc_entry_0", "hgc_entry_1", "hgc_entry_2", "hgc_entry_3",
                                      "hgc_entry_4", "hgc_entry_5", "hgc_entry_6", "hgc_entry_7",
                                      "hgc_tag", "pwc_data", "pwc_tag"};
  bit [10:0]   fault_map          = 11'd0;

  int          return_beat        = 0;
  int          launch_countdown   = -1;
  bit [3:0]    core_reset_history = 4'd0;
  int unsigned core_resets        = 0;

  // ==========================================================================
  // Core-domain ports
  // ==========================================================================

  function automatic int free_tag();
    int choices[$];
    int in_flight = 0;
    for (int tag = 0; tag < 16; tag++)
      if (live[tag])
        in_flight++;
    if (in_flight >= int'(max_live))
      return -1;
    for (int tag = 0; tag < 16; tag++)
      if (!live[tag])
        choices.push_back(tag);
    if (choices.size() == 0)
      return -1;
    return choices[model::urange(0, choices.size() - 1)];
  endfunction

  function automatic void take_response(response_t got);
    request_t  r;
    response_t expected;
    if (!live[got.tag]) begin
      model::fail($sformatf("response for tag %0d that is not outstanding: %s", got.tag, model::response_text(got)));
      return;
    end
    r = live_request[got.tag];
    if (got.status == 2'b11)
      model::fail("response status 2'b11");
    if (!model::response_allowed(r, got, expected))
      model::fail($sformatf("wrong response for %s: got %s, expected %s", model::request_text(r),
                     model::response_text(got), model::response_text(expected)));
    last_latency = int'(rsp_first_cycle - accept_cycle[got.tag]);
    latency_sum += longint'(last_latency);
    if (record_latency && r.kind)
      page_latency[r.vpn] = last_latency;
    last_response = got;
    taken_cycle[got.tag] = core_cycle;
    live[got.tag] = 1'b0;
    legacy[got.tag].delete();
    model::prune_additions();
    responses++;
    count_walks++;
    if (got.status != ST_OK) begin
      count_faults++;
      faults_total++;
    end
    response_cycle.push_back(core_cycle);
  endfunction

  function automatic void inv_acknowledged();
    response_t waiting = miss_rsp_data;
    if (miss_rsp_valid && !miss_rsp_ready && live[waiting.tag]
        && model::request_matches(live_request[waiting.tag], inv_current.data))
      model::fail($sformatf("inv_ack (kind %0d page %h) while a matching response waits: %s",
                     inv_current.data.kind, inv_current.data.page, model::request_text(live_request[waiting.tag])));
    model::settle(inv_current.settles);
    inv_current = null;
    inv_done++;
    count_inval++;
    inv_ack_cycle = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    bit recent_reset;
    int tag;
    in_reset = !core_rst_n;
    recent_reset = |core_reset_history[2:0];

    // nothing is offered or accepted while the core is in reset
    if (recent_reset) begin
      if (miss_req_ready === 1'b1)
        model::fail("miss_req_ready high in core reset");
      if (miss_rsp_valid === 1'b1)
        model::fail("miss_rsp_valid high in core reset");
      if (l2_req_valid === 1'b1)
        model::fail("l2_req_valid high in core reset");
      if (inv_ack === 1'b1)
        model::fail("inv_ack high in core reset");
    end

    if (in_reset) begin
      for (int t = 0; t < 16; t++) begin
        live[t] = 1'b0;
        legacy[t].delete();
      end
      rsp_stalled = 1'b0;
      rsp_new = 1'b1;
      inv_ack_before = 1'b0;
      return_beat = 0;
      count_walks = 0;
      count_faults = 0;
      count_inval = 0;
    end else begin

      // response port
      if (rsp_stalled && !(miss_rsp_valid === 1'b1 && miss_rsp_data == rsp_stall_data))
        model::fail($sformatf("miss_rsp changed while stalled: valid %b data %h, was %h",
                       miss_rsp_valid, miss_rsp_data, rsp_stall_data));
      if (miss_rsp_valid === 1'b1) begin
        if (rsp_new) begin
          rsp_first_cycle = core_cycle;
          rsp_new = 1'b0;
        end
        if (miss_rsp_ready) begin
          take_response(miss_rsp_data);
          rsp_new = 1'b1;
        end
      end
      rsp_stalled = (miss_rsp_valid === 1'b1) && !miss_rsp_ready;
      rsp_stall_data = miss_rsp_data;

      // request port
      if (miss_req_valid && miss_req_ready === 1'b1) begin
        if (no_accept_from >= 0 && core_cycle >= no_accept_from)
          model::fail("miss request accepted while a memory BIST start request is high");
        live_request[presented.tag] = presented;
        live[presented.tag] = 1'b1;
        legacy[presented.tag].delete();
        accept_cycle[presented.tag] = core_cycle;
        live_accept[presented.tag] = core_cycle;
        presenting = 1'b0;
        accepted++;
        tag = 0;
        for (int t = 0; t < 16; t++)
          if (live[t])
            tag++;
        if (tag > int'(most_in_flight))
          most_in_flight = tag;
      end

      // invalidation port
      if (inv_ack === 1'b1) begin
        if (inv_ack_before)
          model::fail("inv_ack high in two consecutive cycles");
        else if (!inv_valid || inv_current == null)
          model::fail("inv_ack without an invalidation");
        else
          inv_acknowledged();
      end
      inv_ack_before = (inv_ack === 1'b1);

      // L2 return beats, for invalidations launched against a fill
      if (l2_rsp_valid) begin
        if (return_beat == 0 && inv_current == null && inv_queue.size() > 0 && launch_countdown < 0
            && inv_queue[0].launch_class == int'(u_l2.id_class[l2_rsp_id]))
          launch_countdown = inv_queue[0].launch_delay;
        return_beat = (return_beat + 1) % 4;
      end
    end
    core_reset_history = {core_reset_history[2:0], in_reset};

    // background traffic
    if (traffic_on && pool.size() > 0 && req_queue.size() < traffic_depth)
      req_queue.push_back(pool[model::urange(0, pool.size() - 1)]);

    // next request
    if (!presenting && req_queue.size() > 0 && !model::chance(req_gap_percent)) begin
      tag = free_tag();
      if (tag >= 0) begin
        presented = req_queue.pop_front();
        presented.tag = 4'(tag);
        if (presented.kind)
          presented.root = 36'(model::rand64());
        presenting = 1'b1;
      end
    end
    miss_req_valid <= presenting;
    miss_req_data <= presenting ? 96'(presented) : {model::rand64(), model::rand64()};
    miss_rsp_ready <= !rsp_hold && model::chance(rsp_ready_percent);

    // next invalidation
    if (inv_current == null && inv_queue.size() > 0) begin
      if (inv_queue[0].launch_class < 0)
        inv_current = inv_queue.pop_front();
      else if (launch_countdown == 0) begin
        inv_current = inv_queue.pop_front();
        launch_countdown = -1;
      end else if (launch_countdown > 0)
        launch_countdown--;
    end
    inv_valid <= (inv_current != null);
    // Coverage builds evaluate both arms of a conditional, so no ?: on a handle
    if (inv_current != null)
      inv_data <= 96'(inv_current.data);
    else
      inv_data <= {model::rand64(), model::rand64()};
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  typedef struct packed {
    bit [11:0] lpid;
    bit [6:0]  ctx;
    bit [35:0] root;
  } space_t;

  function automatic space_t new_space(bit [11:0] lpid, bit [6:0] ctx);
    space_t s;
    s.lpid = lpid;
    s.ctx = ctx;
    s.root = model::new_root(lpid);
    return s;
  endfunction

  function automatic request_t nested(space_t s, bit [35:0] vpn);
    request_t r = '0;
    r.kind = 1'b0;
    r.lpid = s.lpid;
    r.ctx = s.ctx;
    r.vpn = vpn;
    r.root = s.root;
    return r;
  endfunction

  function automatic request_t host_only(bit [11:0] lpid, bit [35:0] gppn);
    request_t r = '0;
    r.kind = 1'b1;
    r.lpid = lpid;
    r.ctx = 7'(model::rand64());
    r.vpn = gppn;
    return r;
  endfunction

  // A repeated walk hits every cache only if its own entries do not evict each other
  function automatic bit walk_conflict_free(request_t r);
    walk_t     w;
    bit [40:0] group_i;
    bit [40:0] group_j;
    bit [7:0]  index4;
    bit [7:0]  index3;
    bit [7:0]  index2;
    view.delete();
    w = model::walk(r);
    index4 = model::pwc_index(r.vpn, 4);
    index3 = model::pwc_index(r.vpn, 3);
    index2 = model::pwc_index(r.vpn, 2);
    if (!r.kind && (index4 == index3 || index4 == index2 || index3 == index2))
      return 0;
    for (int i = 0; i < int'(w.host_steps); i++)
      for (int j = 0; j < i; j++) begin
        group_i = model::host_group(r.lpid, w.host_gppn[i]);
        group_j = model::host_group(r.lpid, w.host_gppn[j]);
        if (group_i[7:0] == group_j[7:0] && group_i != group_j)
          return 0;
      end
    return 1;
  endfunction

  function automatic void dump_state(string label);
    int in_flight = 0;
    for (int t = 0; t < 16; t++)
      if (live[t])
        in_flight++;
    $display("INFO %s: presenting %b, %0d in flight, %0d queued, invalidation %s (%0d of %0d acknowledged)",
             label, presenting, in_flight, req_queue.size(), (inv_current != null) ? "open" : "none",
             inv_done, inv_posted);
    $display("INFO %s: %0d L2 reads pending, busy ids %h, miss_req_ready %b",
             label, u_l2.pool.size(), u_l2.id_busy, miss_req_ready);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_cfg_cycles(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  function automatic bit quiet();
    for (int t = 0; t < 16; t++)
      if (live[t])
        return 0;
    return req_queue.size() == 0 && !presenting && inv_current == null && inv_queue.size() == 0;
  endfunction

  task automatic wait_quiet();
    @(posedge core_clk);
    while (!quiet())
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic wait_held_count(int unsigned count);
    longint start = core_cycle;
    while (u_l2.held < count && core_cycle - start < 2000)
      @(posedge core_clk);
    if (u_l2.held < count)
      model::fail($sformatf("only %0d L2 reads held, %0d expected", u_l2.held, count));
  endtask

  task automatic wait_held();
    longint start = core_cycle;
    while (u_l2.held == 0 && core_cycle - start < 2000)
      @(posedge core_clk);
    if (u_l2.held == 0)
      model::fail("no L2 read reached the held class");
  endtask

  task automatic wait_responses(int unsigned target, int limit, string label);
    longint start = core_cycle;
    while (responses < target && core_cycle - start < limit)
      @(posedge core_clk);
    if (responses < target)
      model::fail($sformatf("%s: no response within %0d cycles", label, limit));
  endtask

  task automatic send(request_t r);
    req_queue.push_back(r);
  endtask

  // One request alone; returns its response
  task automatic run_one(request_t r, output response_t got);
    int unsigned count_before = responses;
    wait_quiet();
    send(r);
    while (responses == count_before)
      @(posedge core_clk);
    got = last_response;
    wait_quiet();
  endtask

  task automatic post_invalidation(bit [1:0] kind, bit [11:0] lpid, bit [6:0] ctx, bit [35:0] page,
                                   change_c settles, int launch_class = -1, int launch_delay = 0);
    inv_item item = new;
    invalidation_t d;
    item.launch_class = launch_class;
    item.launch_delay = launch_delay;
    d = {model::rand64(), model::rand64()};
    d.kind = kind;
    if (kind == INV_HOST || kind == INV_PARTITION)
      d.lpid = lpid;
    if (kind == INV_GUEST)
      d.ctx = ctx;
    if (kind == INV_HOST || kind == INV_GUEST)
      d.page = page;
    item.data = d;
    item.settles = settles;
    inv_queue.push_back(item);
    inv_posted++;
  endtask

  task automatic wait_invalidations();
    while (inv_done < inv_posted)
      @(posedge core_clk);
  endtask

  task automatic invalidate(bit [1:0] kind, bit [11:0] lpid, bit [6:0] ctx, bit [35:0] page,
                            change_c settles);
    post_invalidation(kind, lpid, ctx, page, settles);
    wait_invalidations();
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] value);
    u_reg.reg_read(address, value);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] value);
    u_reg.reg_write(address, value);
    if (address[11:2] == REG_BASE_LO[11:2])
      reg_base_lo = {value[31:7], 7'b0};
    if (address[11:2] == REG_BASE_HI[11:2])
      reg_base_hi = {16'b0, value[15:0]};
    if (address[11:2] == REG_SIZE[11:2])
      reg_size = {26'b0, value[5:0]};
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] got;
    register_read(address, got);
    if (got != value)
      model::fail($sformatf("register %h (%s) reads %h, expected %h", address, what, got, value));
  endtask

  // Registers to the core; the crossing takes a few cfg cycles per write
  task automatic configure(bit [40:0] base, bit [5:0] size);
    register_write(REG_BASE_LO, {base[24:0], 7'(model::rand64())});
    register_write(REG_BASE_HI, {16'(model::rand64()), base[40:25]});
    register_write(REG_SIZE, {26'(model::rand64()), size});
    wait_cfg_cycles(16);
    hpt_base = base;
    hpt_size = size;
  endtask

  function automatic bit [40:0] random_base();
    bit [47:0] address = 48'hA0_0000_0000 | (48'(model::rand64()) & 48'h0F_FFF0_0000);
    return address[47:7];
  endfunction

  // HPT image for a new configuration, written from then on by host_map
  task automatic setup(bit [5:0] size);
    bit [40:0] base = random_base();
    images.delete();
    model::image_add(base, size);
    configure(base, size);
  endtask

  // STATUS and the COUNT registers lag the core by up to 10 cfg_clk cycles
  task automatic check_counters();
    wait_quiet();
    wait_cfg_cycles(12);
    expect_reg(REG_COUNT_WALKS, count_walks, "COUNT_WALKS");
    expect_reg(REG_COUNT_FAULT, count_faults, "COUNT_FAULTS");
    expect_reg(REG_COUNT_INVAL, count_inval, "COUNT_INVAL");
  endtask

  // Resets at their minimum lengths, released just count_before an edge of their clock
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(period_ns * (0.2 + 0.6 * real'(model::urange(0, 100)) / 100.0));
    core_rst_n = 1'b0;
    core_resets++;
    #(8.0 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #9.8;
    cfg_rst_n = 1'b0;
    #40.0;
    cfg_rst_n = 1'b1;
    reg_base_lo = 32'd0;
    reg_base_hi = 32'd0;
    reg_size = 32'd8;
  endtask

  task automatic both_reset_pulse(bit core_short);
    @(posedge cfg_clk);
    #9.8;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_resets++;
    if (core_short) begin
      #(8.0 * period_ns);
      core_rst_n = 1'b1;
      #(40.0 - 8.0 * period_ns);
    end else
      #40.0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_base_lo = 32'd0;
    reg_base_hi = 32'd0;
    reg_size = 32'd8;
  endtask

  // BIST start write; miss_req_ready must be low a few cycles after it, through the end
  // of the run and until start is written 0 again
  task automatic bist_start();
    register_write(REG_BIST_CTRL, 32'h1);
    no_accept_from = core_cycle + 20;
    $display("INFO BIST start written at cycle %0d", core_cycle);
  endtask

  task automatic bist_finish();
    $display("INFO BIST start cleared at cycle %0d", core_cycle);
    no_accept_from = -1;
    register_write(REG_BIST_CTRL, 32'h0);
  endtask

  // Memory BIST from the register port; a request and an invalidation are posted while it runs
  task automatic run_bist(string label, request_t probe, bit use_probe);
    bit [31:0]   value;
    bit [31:0]   expected;
    int          polls = 0;
    bist_start();
    wait_cfg_cycles(4);
    if (use_probe) begin
      send(probe);
      post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
    end
    do begin
      wait_cfg_cycles(4);
      register_read(REG_BIST_CTRL, value);
      if (!value[8] && value != 32'h401)
        model::fail($sformatf("%s: BIST_CTRL %h while the run is requested", label, value));
      if (polls == 3)
        expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT before done");
      polls++;
    end while (!value[8] && polls < 400);
    if (!value[8])
      model::fail($sformatf("%s: memory BIST never finished (BIST_CTRL %h)", label, value));
    $display("INFO %s: BIST done seen at cycle %0d", label, core_cycle);
    expected = (fault_map != 11'd0) ? 32'h301 : 32'h101;
    if (value != expected)
      model::fail($sformatf("%s: BIST_CTRL %h at done (%h)", label, value, expected));
    if (use_probe && inv_done < inv_posted)
      model::fail($sformatf("%s: invalidation not acknowledged during memory BIST", label));
    expect_reg(REG_BIST_RESULT, {21'd0, fault_map}, "BIST_RESULT");
    bist_finish();
    polls = 0;
    do begin
      wait_cfg_cycles(2);
      register_read(REG_BIST_CTRL, value);
      polls++;
    end while (value[8] && polls < 50);
    // fail and BIST_RESULT keep the completed run's result after done falls
    expected = (fault_map != 11'd0) ? 32'h200 : 32'h0;
    if (value != expected)
      model::fail($sformatf("%s: BIST_CTRL %h after the start bit was cleared (%h)", label, value, expected));
    expect_reg(REG_BIST_RESULT, {21'd0, fault_map}, "BIST_RESULT after done");
    if (fault_map != 11'd0)
      $display("INFO %s: memory BIST reported fail map %h", label, fault_map);
    else
      $display("INFO %s: memory BIST passed", label);
  endtask

  // BIST left with its start bit set: 0 pending behind a held response, 1 run active, 2 done
  task automatic bist_to_phase(int phase);
    bit [31:0] value;
    int        polls = 0;
    if (phase == 0) begin
      rsp_hold = 1'b1;
      traffic_on = 1'b1;
      wait_cycles(200);
      traffic_on = 1'b0;
    end else
      wait_quiet();
    bist_start();
    if (phase == 0)
      wait_cycles(60);
    else if (phase == 1)
      wait_cycles(1000);
    else begin
      do begin
        wait_cfg_cycles(4);
        register_read(REG_BIST_CTRL, value);
        polls++;
      end while (!value[8] && polls < 400);
      if (!value[8])
        model::fail($sformatf("memory BIST did not finish (BIST_CTRL %h)", value));
    end
  endtask

  // After a reset met a BIST request: no run starts, traffic flows with start still as the
  // reset left it (a cfg reset lets a run in progress complete first), then start is cleared
  task automatic bist_not_restarted(string label, bit start_after);
    bit [31:0]   value;
    int unsigned count_before = responses;
    longint      start = core_cycle;
    rsp_hold = 1'b0;
    traffic_on = 1'b1;
    while (responses < count_before + 8 && core_cycle - start < 4000)
      @(posedge core_clk);
    traffic_on = 1'b0;
    if (responses < count_before + 8)
      model::fail($sformatf("%s: no traffic within 4000 cycles", label));
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      register_read(REG_BIST_CTRL, value);
      if (value != (start_after ? 32'h401 : 32'h0))
        model::fail($sformatf("%s: BIST_CTRL %h after the reset", label, value));
      wait_cfg_cycles(5);
    end
    bist_finish();
    wait_cfg_cycles(12);
    expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL after start was cleared");
    run_one(pool[0], got_unused);
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    bit [11:0] lpid = 12'(model::rand64());
    bit [35:0] pages[16];
    space_t    s;
    response_t got;
    int        worst = 0;
    int unsigned leaf_before;
    int unsigned reads_before;
    bit [35:0] vpn;

    setup(6'd8);
    foreach (pages[i])
      pages[i] = model::new_data_page(lpid, 2'(i));
    foreach (pages[i])
      run_one(host_only(lpid, pages[i]), got);

    // uncontended host-group hits
    repeat (2)
      foreach (pages[i]) begin
        run_one(host_only(lpid, pages[i]), got);
        if (last_latency != 6)
          model::fail($sformatf("host-only hit took %0d cycles (6)", last_latency));
        if (last_latency > worst)
          worst = last_latency;
      end
    $display("FIGURE host_hit_latency_cycles %0d", worst);

    // best-case nested walk, at a high and at a low address
    s = new_space(lpid, 7'(model::rand64()));
    for (int k = 0; k < 4; k++) begin
      do begin
        vpn = 36'(model::rand64());
        if (k >= 2)
          vpn[35:18] = 18'd0;
      end while (!walk_conflict_free(nested(s, vpn)));
      model::guest_map(s.lpid, s.root, vpn, model::new_data_page(lpid, 2'b11), 2'(k));
      run_one(nested(s, vpn), got);
      if (got.status != ST_OK)
        model::fail("nested walk set-up did not translate");
      repeat (2) begin
        leaf_before = u_l2.leaf_reads;
        reads_before = u_l2.reads;
        run_one(nested(s, vpn), got);
        if (last_latency != 64)
          model::fail($sformatf("best-case nested walk at vpn %h took %0d cycles (64)", vpn, last_latency));
        if (u_l2.reads - reads_before != 1 || u_l2.leaf_reads - leaf_before != 1)
          model::fail($sformatf("repeated walk at vpn %h made %0d L2 reads (only the leaf expected)",
                         vpn, u_l2.reads - reads_before));
      end
    end
    full_group_hits(lpid);
    check_counters();
  endtask

  // Full host groups in 16 index ranges, so every way of every entry macro and
  // every part of the valid-bit read is used. Each page must hit once its group is
  // filled, and after a core reset, which clears the valid bits but not the macros,
  // each must miss and find a remapped page.
  task automatic full_group_hits(bit [11:0] lpid);
    bit [35:0]   pages[$];
    bit [35:0]   page;
    bit [40:0]   group;
    bit [47:0]   addresses[16];
    bit [63:0]   high;
    change_c     c;
    response_t   got;
    int unsigned reads_before;

    for (int range = 0; range < 16; range++) begin
      page = model::new_gppn(lpid, 16 * range + int'(model::urange(0, 15)));
      group = model::host_group(lpid, page);
      addresses[range] = model::group_address(lpid, page);
      void'(model::host_map(lpid, page, model::new_rpn(), 2'(range)));
      pages.push_back(page);
      while (model::group_has_room(lpid, page)) begin
        page = model::new_gppn(lpid, -1, int'(group));
        void'(model::host_map(lpid, page, model::new_rpn(), 2'(range)));
        pages.push_back(page);
      end
    end
    foreach (pages[i])
      run_one(host_only(lpid, pages[i]), got);

    reads_before = u_l2.reads;
    foreach (pages[i]) begin
      run_one(host_only(lpid, pages[i]), got);
      if (last_latency != 6)
        model::fail($sformatf("full group: page %h took %0d cycles (6)", pages[i], last_latency));
    end
    if (u_l2.reads != reads_before)
      model::fail($sformatf("full group: %0d L2 reads for pages that were cached", u_l2.reads - reads_before));

    // Each way in turn is remapped and invalidated while the rest of its group stays
    // valid. Its cleared valid bit must make the next lookup refill the group.
    for (int range = 0; range < 16; range++)
      for (int way = 0; way < 8; way++) begin
        high = model::peek64(addresses[range] + 48'(16 * way + 8));
        if (!high[63])
          continue;
        model::change_begin("remap of one way");
        model::host_remap(high[47:36], high[35:0], model::new_rpn(), 2'(way));
        c = model::change_end(1);
        invalidate(INV_HOST, high[47:36], 7'd0, high[35:0], c);
        reads_before = u_l2.count_at(addresses[range]);
        run_one(host_only(high[47:36], high[35:0]), got);
        if (u_l2.count_at(addresses[range]) - reads_before != 1 || got.status != ST_OK)
          model::fail($sformatf("full group: way %0d of index %h hit after its host page invalidation",
                                way, addresses[range][14:7]));
      end

    core_reset_pulse();
    foreach (pages[i])
      model::host_remap(lpid, pages[i], model::new_rpn(), 2'(i));
    reads_before = u_l2.reads;
    foreach (pages[i])
      run_one(host_only(lpid, pages[i]), got);
    if (u_l2.reads - reads_before < 16)
      model::fail($sformatf("full group: %0d group reads after a core reset (16 or more)", u_l2.reads - reads_before));
    $display("INFO latency: %0d pages in 16 full groups hit, and missed after a core reset", pages.size());
  endtask

  // ==========================================================================
  // Test: sustained
  // ==========================================================================

  task automatic sustained_phase(space_t s, bit [35:0] vpn_base, string label, output real interval);
    int unsigned first = responses;
    longint      latency_before = latency_sum;
    localparam int WARM = 256;
    localparam int MEASURED = 1024;
    for (int i = 0; i < WARM + MEASURED + 16; i++)
      send(nested(s, vpn_base | 36'(i % 64)));
    wait_quiet();
    interval = real'(response_cycle[first + WARM + MEASURED] - response_cycle[first + WARM]) / real'(MEASURED);
    $display("INFO sustained %s: mean walk latency %0.2f cycles over the run", label,
             real'(latency_sum - latency_before) / real'(responses - first));
    $display("INFO sustained %s: %0.3f cycles per translation", label, interval);
    if (interval > 9.0)
      model::fail($sformatf("sustained %s: %0.3f cycles per translation (9 or fewer)", label, interval));
  endtask

  task automatic test_sustained();
    bit [11:0] lpid = 12'(model::rand64());
    space_t    s;
    bit [35:0] finals[32];
    bit [35:0] vpn_base;
    real       low_interval;
    real       high_interval;

    setup(6'd8);
    s = new_space(lpid, 7'(model::rand64()));
    foreach (finals[i])
      finals[i] = model::new_data_page(lpid, 2'(model::urange(0, 3)));

    // lowest gigabyte: level-4 and level-3 prefixes are zero
    vpn_base = {18'd0, 9'h0C3, 9'd0};
    for (int i = 0; i < 64; i++)
      model::guest_map(lpid, s.root, vpn_base | 36'(i), finals[i % 32], 2'(model::urange(0, 3)));
    sustained_phase(s, vpn_base, "low addresses", low_interval);

    do
      vpn_base = {27'(model::rand64()), 9'd0};
    while (!walk_conflict_free(nested(s, vpn_base)));
    for (int i = 0; i < 64; i++)
      model::guest_map(lpid, s.root, vpn_base | 36'(i), finals[(i + 7) % 32], 2'(model::urange(0, 3)));
    sustained_phase(s, vpn_base, "high addresses", high_interval);

    $display("INFO sustained: %0d of %0d L2 returns started late because the return bus was busy",
             u_l2.late, u_l2.reads);
    $display("FIGURE sustained_interval_cycles %0.3f",
             (low_interval > high_interval) ? low_interval : high_interval);
    check_counters();
  endtask

  // ==========================================================================
  // Test: virus
  // ==========================================================================

  task automatic test_virus();
    bit [11:0] lpid[2];
    bit [35:0] key[2][8][8];
    bit [35:0] pattern[2];
    bit [35:0] gppn;
    bit [40:0] group;
    bit [40:0] mask;
    longint    first_cycle;
    longint    last_cycle;
    int unsigned first;
    int unsigned total = 1900;

    setup(6'd9);
    mask = model::size_mask(hpt_size);
    lpid[0] = 12'h555;
    lpid[1] = 12'hAAA;
    pattern[0] = 36'h5_5555_5555;
    pattern[1] = 36'hA_AAAA_AAAA;

    // eight full groups per pattern, all cached at once
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 8; g++)
        for (int w = 0; w < 8; w++) begin
          gppn = (pattern[p] ^ {w[2:0], 15'd0, 18'd0}) & ~36'(mask);
          group = model::host_group(lpid[p], gppn);
          gppn = gppn | 36'((group ^ 41'(p * 256 + g * 16 + 3 + p * 8)) & mask);
          key[p][g][w] = gppn;
          void'(model::host_map(lpid[p], gppn, pattern[p] ^ {33'd0, w[2:0]}, p ? 2'b10 : 2'b01, w));
        end

    // alternate patterns so every compare input toggles each lookup
    first = responses;
    for (int i = 0; i < int'(total); i++)
      send(host_only(lpid[i % 2], key[i % 2][(i / 16) % 8][(i / 2) % 8]));
    while (responses < first + 256)
      @(posedge core_clk);
    first_cycle = core_cycle;
    wait_quiet();
    last_cycle = response_cycle[first + total - 1];
    $display("INFO virus: %0.3f host lookups per cycle after warm-up",
             real'(total - 256) / real'(last_cycle - first_cycle));
    check_counters();
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  task automatic test_mbist();
    bit [11:0]   lpid = 12'(model::rand64());
    space_t      s;
    bit [35:0]   page;
    bit [35:0]   vpn;
    response_t   got;
    int unsigned count_before;
    int unsigned guest_before;

    setup(6'd8);
    s = new_space(lpid, 7'(model::rand64()));
    for (int i = 0; i < 24; i++) begin
      vpn = 36'(model::rand64());
      model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'(i)), 2'(i >> 2));
      pool.push_back(nested(s, vpn));
      pool.push_back(host_only(lpid, model::new_data_page(lpid, 2'(i))));
    end
    page = model::new_data_page(lpid, 2'b11);
    run_one(host_only(lpid, page), got);
    run_one(host_only(lpid, page), got);
    run_one(pool[0], got);

    // idle engine; a request and an invalidation arrive while it runs
    run_bist("idle", host_only(lpid, model::lone_gppn(lpid)), 1'b1);
    wait_quiet();
    count_before = u_l2.count_at(model::group_address(lpid, page));
    run_one(host_only(lpid, page), got);
    run_one(host_only(lpid, page), got);
    if (u_l2.count_at(model::group_address(lpid, page)) - count_before != 1)
      model::fail("host group not fetched exactly once after memory BIST");
    guest_before = u_l2.guest_reads;
    run_one(pool[0], got);
    if (u_l2.guest_reads - guest_before != 3)
      model::fail($sformatf("walk after memory BIST made %0d non-leaf reads (3)", u_l2.guest_reads - guest_before));

    // traffic in flight, with slow L2 returns
    u_l2.latency = 30;
    u_l2.latency_spread = 20;
    u_l2.reorder = 1;
    u_l2.ready_percent = 70;
    rsp_ready_percent = 80;
    traffic_on = 1'b1;
    wait_cycles(300);
    run_bist("busy", pool[1], 1'b1);
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Test: invalidate
  // ==========================================================================

  // Held response, then a matching invalidation: inv_ack must wait for it
  task automatic held_response_case(request_t r, bit [1:0] kind, bit [35:0] page, change_c settles);
    int unsigned count_before = responses;
    wait_quiet();
    rsp_hold = 1'b1;
    send(r);
    while (!(miss_rsp_valid === 1'b1))
      @(posedge core_clk);
    wait_cycles(3);
    post_invalidation(kind, r.lpid, r.ctx, page, settles);
    wait_cycles(80);
    if (inv_done != inv_posted)
      $display("INFO held response: inv_ack waits for the response (kind %0d)", kind);
    else
      model::fail($sformatf("inv_ack (kind %0d) sent while the matching response was held", kind));
    rsp_hold = 1'b0;
    wait_invalidations();
    wait_quiet();
    if (responses != count_before + 1)
      model::fail("held response lost");
  endtask

  task automatic test_invalidate();
    bit [11:0]   lpid_a;
    bit [11:0]   lpid_b;
    space_t      sa;
    space_t      sb;
    space_t      sc;
    bit [35:0]   vpns[16];
    bit [35:0]   finals[16];
    bit [35:0]   page;
    bit [35:0]   other;
    bit [35:0]   keys[5];
    bit [35:0]   absent;
    bit [47:0]   group;
    bit [40:0]   group_number;
    bit [35:0]   table_gppn;
    bit [35:0]   rpn;
    bit [35:0]   vpn;
    change_c     c;
    response_t   got;
    int unsigned count_before;
    int          tries;

    lpid_a = 12'(model::rand64());
    lpid_b = lpid_a ^ 12'h801;
    setup(6'd9);

    // two partitions on the same virtual pages, distinct ctx
    sa = new_space(lpid_a, 7'h11);
    sb = new_space(lpid_b, 7'h22);
    sc = new_space(lpid_a, 7'h12);
    foreach (vpns[i]) begin
      vpns[i] = 36'(model::rand64());
      finals[i] = model::new_data_page(lpid_a, 2'(i));
      model::guest_map(lpid_a, sa.root, vpns[i], finals[i], 2'b11);
      model::guest_map(lpid_b, sb.root, vpns[i], model::new_data_page(lpid_b, 2'(i + 1)), 2'(i));
      if (i % 2 == 0) begin
        model::guest_map(lpid_a, sc.root, vpns[i], model::new_data_page(lpid_a, 2'(i + 2)), 2'(i + 1));
        pool.push_back(nested(sc, vpns[i]));
      end
      pool.push_back(nested(sa, vpns[i]));
      pool.push_back(nested(sb, vpns[i]));
      pool.push_back(host_only(lpid_a, finals[i]));
    end

    // every kind in mid-traffic
    $display("INFO invalidate: every kind in mid-traffic at cycle %0d", core_cycle);
    u_l2.latency_spread = 12;
    u_l2.reorder = 1;
    rsp_ready_percent = 85;
    traffic_on = 1'b1;
    wait_cycles(400);
    for (int round = 0; round < 3; round++) begin
      model::change_begin("remap final page");
      model::host_remap(lpid_a, finals[round], model::new_rpn(), 2'(model::urange(0, 3)));
      c = model::change_end(1);
      invalidate(INV_HOST, lpid_a, 7'd0, finals[round], c);
      wait_cycles(model::urange(20, 120));

      model::change_begin("leaf entry");
      model::guest_set(lpid_a, sa.root, vpns[4 + round], 1, model::guest_entry(1'b1, finals[8 + round], 2'b01));
      c = model::change_end(1);
      invalidate(INV_GUEST, lpid_a, sa.ctx, vpns[4 + round], c);
      wait_cycles(model::urange(20, 120));

      model::change_begin("leaf entry cleared");
      model::guest_set(lpid_b, sb.root, vpns[7 + round], 1, model::guest_entry(1'b0, 36'd0, 2'b00));
      c = model::change_end(1);
      invalidate(INV_GUEST, lpid_b, sb.ctx, vpns[7 + round], c);
      wait_cycles(model::urange(20, 120));

      table_gppn = model::new_table(lpid_a);
      vpn = vpns[10 + round];
      model::change_begin("level-2 entry of one partition");
      model::guest_set(lpid_a, sa.root, vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
      model::guest_set(lpid_a, sa.root, vpn, 1, model::guest_entry(1'b1, finals[round], 2'b10));
      c = model::change_end(1);
      invalidate(INV_PARTITION, lpid_a, 7'd0, 36'd0, c);
      wait_cycles(model::urange(20, 120));

      model::change_begin("final page removed");
      model::host_unmap(lpid_a, finals[13 + round]);
      c = model::change_end(1);
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, c);
      wait_cycles(model::urange(20, 120));
    end
    traffic_on = 1'b0;
    wait_quiet();
    u_l2.latency_spread = 0;
    u_l2.reorder = 0;
    rsp_ready_percent = 100;

    // R4: held responses, one of each kind
    $display("INFO invalidate: held responses at cycle %0d", core_cycle);
    page = model::new_data_page(lpid_a, 2'b01);
    run_one(host_only(lpid_a, page), got);
    model::change_begin("remap held page");
    model::host_remap(lpid_a, page, model::new_rpn(), 2'b10);
    c = model::change_end(1);
    held_response_case(host_only(lpid_a, page), INV_HOST, page, c);
    run_one(host_only(lpid_a, page), got);

    run_one(nested(sa, vpns[0]), got);
    model::change_begin("leaf of held walk");
    model::guest_set(lpid_a, sa.root, vpns[0], 1, model::guest_entry(1'b1, page, 2'b11));
    c = model::change_end(1);
    held_response_case(nested(sa, vpns[0]), INV_GUEST, vpns[0], c);
    run_one(nested(sa, vpns[0]), got);

    model::change_begin("leaf of held partition");
    page = model::new_data_page(lpid_b, 2'b01);
    model::guest_set(lpid_b, sb.root, vpns[1], 1, model::guest_entry(1'b1, page, 2'b11));
    c = model::change_end(1);
    held_response_case(nested(sb, vpns[1]), INV_PARTITION, 36'd0, c);
    run_one(nested(sb, vpns[1]), got);
    run_one(nested(sa, vpns[1]), got);

    model::change_begin("leaf before global");
    model::guest_set(lpid_a, sa.root, vpns[2], 1, model::guest_entry(1'b1, finals[5], 2'b11));
    c = model::change_end(1);
    held_response_case(nested(sa, vpns[2]), INV_GLOBAL, 36'd0, c);
    run_one(nested(sa, vpns[2]), got);

    // review case 1: group with all valid bits cached, page absent
    $display("INFO invalidate: case 1 at cycle %0d", core_cycle);
    keys[0] = model::lone_gppn(lpid_a);
    group = model::group_address(lpid_a, keys[0]);
    group_number = model::host_group(lpid_a, keys[0]);
    for (int i = 1; i < 5; i++)
      keys[i] = model::new_gppn(lpid_a, -1, int'(group_number));
    for (int i = 0; i < 5; i++)
      model::write_host_entry(group, i, 1'b1, lpid_a, keys[i], model::new_rpn(), 2'(i));
    absent = model::new_gppn(lpid_a, -1, int'(group_number));
    model::write_host_entry(group, 6, 1'b0, lpid_a, absent, model::new_rpn(), 2'b11);
    run_one(host_only(lpid_a, keys[0]), got);
    count_before = u_l2.count_at(group);
    run_one(host_only(lpid_a, absent), got);
    if (got.status != ST_HOST)
      model::fail("case 1: absent page in a cached group did not fault");
    if (u_l2.count_at(group) - count_before != 1)
      model::fail($sformatf("case 1: fault fetched the group %0d times (1)", u_l2.count_at(group) - count_before));
    model::change_begin("page added to a free slot");
    model::write_host_entry(group, 5, 1'b1, lpid_a, absent, model::new_rpn(), 2'b01);
    c = model::change_end(1);
    invalidate(INV_HOST, lpid_a, 7'd0, absent, c);
    count_before = u_l2.count_at(group);
    run_one(host_only(lpid_a, absent), got);
    if (got.status != ST_OK)
      model::fail("case 1: page added to a free slot did not translate");
    if (u_l2.count_at(group) - count_before != 1)
      model::fail($sformatf("case 1: retry fetched the group %0d times (1)", u_l2.count_at(group) - count_before));

    // review case 2 and R8: entry deleted, neighbour still hits
    $display("INFO invalidate: case 2 at cycle %0d", core_cycle);
    model::change_begin("entry valid bit cleared");
    model::write_host_entry(group, 5, 1'b0, lpid_a, absent, model::new_rpn(), 2'b01);
    c = model::change_end(1);
    invalidate(INV_HOST, lpid_a, 7'd0, absent, c);
    count_before = u_l2.count_at(group);
    run_one(host_only(lpid_a, keys[1]), got);
    if (got.status != ST_OK || u_l2.count_at(group) != count_before)
      model::fail("R8: neighbour of an invalidated entry did not hit");
    for (int k = 0; k < 3; k++) begin
      other = (k == 2) ? model::new_gppn(lpid_a, -1, int'(group_number)) : absent;
      count_before = u_l2.count_at(group);
      run_one(host_only(lpid_a, other), got);
      if (got.status != ST_HOST)
        model::fail("case 2: deleted page did not fault");
      if (u_l2.count_at(group) - count_before != 1)
        model::fail($sformatf("case 2: fault fetched the group %0d times (1)", u_l2.count_at(group) - count_before));
    end
    model::change_begin("entry rewritten");
    model::write_host_entry(group, 2, 1'b1, lpid_a, keys[2], model::new_rpn(), 2'b11);
    c = model::change_end(1);
    invalidate(INV_HOST, lpid_a, 7'd0, keys[2], c);
    count_before = u_l2.count_at(group);
    run_one(host_only(lpid_a, keys[2]), got);
    run_one(host_only(lpid_a, keys[3]), got);
    if (u_l2.count_at(group) - count_before != 1)
      model::fail("R8: rewritten entry not fetched exactly once");

    // R3: restart while the walk's host fill is outstanding
    $display("INFO invalidate: R3 host fill at cycle %0d", core_cycle);
    page = model::lone_gppn(lpid_a);
    void'(model::host_map(lpid_a, page, model::new_rpn(), 2'b01));
    u_l2.hold_class = 5'b10000;
    send(host_only(lpid_a, page));
    wait_held();
    model::change_begin("remap during fill");
    model::host_remap(lpid_a, page, model::new_rpn(), 2'b10);
    c = model::change_end(1);
    invalidate(INV_HOST, lpid_a, 7'd0, page, c);
    wait_cycles(40);
    u_l2.hold_class = 5'b00000;
    wait_quiet();

    // review case 3 and R3: the walk's group is replaced, then its entry invalidated
    $display("INFO invalidate: case 3 at cycle %0d", core_cycle);
    table_gppn = model::new_table(lpid_a, 5);
    sc = new_space(lpid_a, 7'h33);
    vpn = 36'(model::rand64());
    model::guest_set(lpid_a, sc.root, vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
    model::guest_map(lpid_a, sc.root, vpn, finals[3], 2'b11);
    run_one(nested(sc, vpn), got);
    other = model::new_gppn(lpid_a, -1, 5 + 256);
    void'(model::host_map(lpid_a, other, model::new_rpn(), 2'b11));
    u_l2.hold_class = 5'b00001;
    send(nested(sc, vpn));
    wait_held();
    count_before = responses;
    send(host_only(lpid_a, other));
    wait_responses(count_before + 1, 2000, "case 3: host-only walk beside a waiting walk");
    rpn = model::new_rpn();
    model::write64({rpn, 12'b0} | {36'b0, model::table_index(vpn, 1), 3'b0},
                   model::guest_entry(1'b1, finals[4], 2'b11));
    model::change_begin("level-1 table moved");
    model::host_remap(lpid_a, table_gppn, rpn, 2'b00);
    c = model::change_end(1);
    invalidate(INV_HOST, lpid_a, 7'd0, table_gppn, c);
    wait_cycles(40);
    u_l2.hold_class = 5'b00000;
    wait_quiet();
    if (last_response.gppn != finals[4])
      model::fail("case 3: walk kept the level-1 table it used before the invalidation");

    // review case 4: three page-walk cache hits at low addresses
    $display("INFO invalidate: case 4 at cycle %0d", core_cycle);
    for (int i = 0; i < 3; i++) begin
      tries = 0;
      do begin
        vpn = {18'd0, 18'(model::rand64())};
        model::guest_map(lpid_a, sa.root, vpn, model::new_data_page(lpid_a, 2'b11), 2'b11);
        tries++;
      end while (!walk_conflict_free(nested(sa, vpn)) && tries < 50);
      run_one(nested(sa, vpn), got);
      count_before = u_l2.reads;
      run_one(nested(sa, vpn), got);
      if (u_l2.reads - count_before != 1 || last_latency != 64)
        model::fail($sformatf("case 4: low-address walk %h made %0d L2 reads in %0d cycles (1 in 64)",
                       vpn, u_l2.reads - count_before, last_latency));
    end

    // two hits in one group, a table error: the lowest way wins
    keys[0] = model::lone_gppn(lpid_a);
    group = model::group_address(lpid_a, keys[0]);
    model::write_host_entry(group, 6, 1'b1, lpid_a, keys[0], model::new_rpn(), 2'b01);
    model::write_host_entry(group, 3, 1'b1, lpid_a, keys[0], model::new_rpn(), 2'b10);
    model::write_host_entry(group, 4, 1'b1, lpid_a, keys[0], model::new_rpn(), 2'b11);
    run_one(host_only(lpid_a, keys[0]), got);
    run_one(host_only(lpid_a, keys[0]), got);

    // R11: a partition invalidation leaves the other partition's walks alone
    $display("INFO invalidate: R11 at cycle %0d", core_cycle);
    model::change_begin("partition a leaf");
    model::guest_set(lpid_a, sa.root, vpns[5], 1, model::guest_entry(1'b1, finals[6], 2'b10));
    c = model::change_end(1);
    rsp_ready_percent = 80;
    for (int i = 0; i < 16; i++) begin
      send(nested(sa, vpns[i]));
      send(nested(sb, vpns[i]));
    end
    post_invalidation(INV_PARTITION, lpid_a, 7'd0, 36'd0, c);
    wait_quiet();
    for (int i = 0; i < 16; i++)
      send(nested(sb, vpns[i]));
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Test: counterexamples of the protocol models
  // ==========================================================================

  task automatic test_counterexamples();
    bit [11:0]   lpid = 12'(model::rand64());
    bit [35:0]   key;
    bit [35:0]   added;
    bit [35:0]   removed;
    bit [47:0]   group;
    bit [40:0]   group_number;
    space_t      s;
    bit [35:0]   vpn;
    bit [35:0]   table_gppn;
    bit [35:0]   final_gppn;
    change_c     c;
    response_t   got;
    int unsigned reads_before;
    int unsigned host_before;
    int unsigned count_before;

    setup(6'd9);

    // 5.1: an older fill of the group lands after the walk's own; the walk must refetch, not fault
    for (int round = 0; round < 2; round++) begin
      key = model::lone_gppn(lpid);
      group = model::group_address(lpid, key);
      group_number = model::host_group(lpid, key);
      model::write_host_entry(group, 0, 1'b1, lpid, key, model::new_rpn(), 2'b11);
      added = model::new_gppn(lpid, -1, int'(group_number));
      u_l2.hold_class = 5'b10000;
      u_l2.newest_first = 1'b1;
      count_before = responses;
      send(host_only(lpid, key));
      wait_held_count(1);
      model::change_begin("page added while a fill is out");
      model::write_host_entry(group, 1 + round, 1'b1, lpid, added, model::new_rpn(), 2'b01);
      c = model::change_end(0, 1'b1);
      send(host_only(lpid, added));
      wait_held_count(2);
      wait_cycles(20);
      reads_before = u_l2.count_at(group);
      u_l2.hold_class = 5'b00000;
      wait_responses(count_before + 2, 2000, "counterexample 5.1");
      wait_quiet();
      u_l2.newest_first = 1'b0;
      $display("INFO counterexample 5.1 round %0d: %0d more group reads after the release", round,
               u_l2.count_at(group) - reads_before);
    end

    // 5.3: partition invalidation launched in each cycle around the last beat of a group fill
    u_l2.latency = 20;
    for (int delay = 0; delay < 6; delay++) begin
      key = model::lone_gppn(lpid);
      group = model::group_address(lpid, key);
      group_number = model::host_group(lpid, key);
      removed = model::new_gppn(lpid, -1, int'(group_number));
      model::write_host_entry(group, 0, 1'b1, lpid, key, model::new_rpn(), 2'b11);
      model::write_host_entry(group, 5, 1'b1, lpid, removed, model::new_rpn(), 2'b11);
      host_before = u_l2.host_reads;
      send(host_only(lpid, key));
      while (u_l2.host_reads == host_before)
        @(posedge core_clk);
      model::change_begin("entry removed after the L2 took the group");
      model::host_unmap(lpid, removed);
      c = model::change_end(1);
      post_invalidation(INV_PARTITION, lpid, 7'd0, 36'd0, c, 0, delay);
      wait_quiet();
      run_one(host_only(lpid, removed), got);
      if (got.status != ST_HOST)
        model::fail($sformatf("counterexample 5.3, launch %0d: removed entry still translates", delay));
    end

    // 5.4: guest invalidation launched in each cycle around a level-2 PWC fill
    s = new_space(lpid, 7'(model::rand64()));
    for (int delay = 0; delay < 6; delay++) begin
      vpn = 36'(model::rand64());
      model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'b11), 2'b11);
      run_one(nested(s, vpn), got);
      table_gppn = model::new_table(lpid);
      final_gppn = model::new_data_page(lpid, 2'b10);
      model::write64(model::entry_address(lpid, table_gppn, model::table_index(vpn, 1)),
                     model::guest_entry(1'b1, final_gppn, 2'b11));
      invalidate(INV_GUEST, lpid, s.ctx, vpn, null);
      reads_before = u_l2.class_reads[4'b0010];
      send(nested(s, vpn));
      while (u_l2.class_reads[4'b0010] == reads_before)
        @(posedge core_clk);
      model::change_begin("level-2 entry moved after the L2 took it");
      model::guest_set(lpid, s.root, vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
      c = model::change_end(1);
      post_invalidation(INV_GUEST, lpid, s.ctx, vpn, c, 4'b0010, delay);
      wait_quiet();
      run_one(nested(s, vpn), got);
      if (got.gppn != final_gppn)
        model::fail($sformatf("counterexample 5.4, launch %0d: walk used the old level-2 entry", delay));
    end
    u_l2.latency = 13;
    check_counters();
  endtask

  // ==========================================================================
  // Test: core_reset, cfg_reset, resets
  // ==========================================================================

  task automatic build_traffic(int count);
    bit [11:0] lpid = 12'(model::rand64());
    space_t    s;
    bit [35:0] vpn;
    s = new_space(lpid, 7'(model::rand64()));
    for (int i = 0; i < count; i++) begin
      vpn = 36'(model::rand64());
      model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'(i)), 2'(i >> 2));
      pool.push_back(nested(s, vpn));
      pool.push_back(host_only(lpid, model::new_data_page(lpid, 2'(i))));
    end
  endtask

  // A request and an invalidation posted once the reset is asserted, so both wait at the
  // ports and are offered in the first cycle after it
  task automatic post_accesses();
    req_queue.delete();
    send(pool[model::urange(0, pool.size() - 1)]);
    post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
  endtask

  task automatic after_reset_checks(string label, int unsigned host_reads_before);
    bit [31:0]   status;
    int unsigned count_before = responses;
    longint      start = core_cycle;
    while (responses == count_before && core_cycle - start < 3000)
      @(posedge core_clk);
    if (responses == count_before) begin
      register_read(REG_STATUS, status);
      model::fail($sformatf("%s: no translation within 3000 cycles of the reset (STATUS %h)", label, status));
      dump_state(label);
    end
    else
      $display("INFO %s: first response %0d cycles after the reset", label, core_cycle - start);
    wait_quiet();
    if (u_l2.host_reads == host_reads_before)
      model::fail($sformatf("%s: no host group read after the reset", label));
  endtask

  task automatic test_core_reset();
    int unsigned host_reads;
    int unsigned walks_before;
    bit [31:0]   value;
    bit [40:0]   base = random_base();

    // two sizes on one base, so a write of HPT_SIZE alone switches between images
    images.delete();
    model::image_add(base, 6'd9);
    model::image_add(base, 6'd10);
    configure(base, 6'd9);
    build_traffic(16);
    u_l2.latency_spread = 20;
    u_l2.reorder = 1;
    u_l2.ready_percent = 80;
    u_l2.noise_in_reset = 1'b1;
    rsp_ready_percent = 80;

    // mid-traffic: plain, with a held response, with an invalidation open
    for (int k = 0; k < 3; k++) begin
      traffic_on = 1'b1;
      wait_cycles(model::urange(150, 400));
      if (k == 1)
        rsp_hold = 1'b1;
      if (k == 2)
        post_invalidation(INV_HOST, pool[1].lpid, 7'd0, pool[1].vpn, null);
      wait_cycles(model::urange(0, 30));
      traffic_on = 1'b0;
      host_reads = u_l2.host_reads;
      fork
        core_reset_pulse();
        begin
          @(negedge core_rst_n);
          post_accesses();
          rsp_hold = 1'b0;
          void'(u_reg.post(1'b0, REG_STATUS, 32'd0));
        end
      join
      after_reset_checks($sformatf("core reset %0d", k), host_reads);
      expect_reg(REG_STATUS, 32'h3, "STATUS");
      expect_reg(REG_BASE_LO, reg_base_lo, "HPT_BASE_LO");
      check_counters();
    end

    // long core reset: the register port answers, a configuration write and a BIST
    // start made during it take effect only as the specification says
    wait_quiet();
    walks_before = count_walks;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    core_resets++;
    wait_cfg_cycles(4);
    expect_reg(REG_STATUS, 32'h0, "STATUS in core reset");
    expect_reg(REG_COUNT_WALKS, walks_before, "COUNT_WALKS in core reset");
    register_write(REG_SIZE, 32'd10);
    bist_start();
    no_accept_from = -1;
    wait_cfg_cycles(2);
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    hpt_size = 6'd10;
    host_reads = u_l2.host_reads;
    send(pool[0]);
    after_reset_checks("long core reset", host_reads);
    bist_not_restarted("BIST start written in core reset", 1'b1);
    run_bist("after a start written in core reset", pool[0], 1'b0);
    check_counters();

    // R5: core reset with BIST pending, running and done, start left at 1
    for (int phase = 0; phase < 3; phase++) begin
      bist_to_phase(phase);
      fork
        core_reset_pulse();
        begin
          @(negedge core_rst_n);
          post_accesses();
          no_accept_from = -1;
        end
      join
      bist_not_restarted($sformatf("core reset in BIST phase %0d", phase), 1'b1);
    end
    run_bist("after core resets", pool[0], 1'b0);
    check_counters();
  endtask

  task automatic test_cfg_reset();
    int unsigned count_before;
    bit [31:0]   value;
    setup(6'd9);
    build_traffic(16);
    u_l2.latency_spread = 20;
    u_l2.reorder = 1;
    rsp_ready_percent = 80;

    for (int k = 0; k < 3; k++) begin
      traffic_on = 1'b1;
      wait_cycles(model::urange(100, 300));
      count_before = responses;
      u_reg.start_in_reset = 1'b1;
      fork
        cfg_reset_pulse();
        begin
          @(negedge cfg_rst_n);
          void'(u_reg.post(1'b0, REG_ID, 32'd0));
        end
      join
      u_reg.start_in_reset = 1'b0;
      register_read(REG_COUNT_WALKS, value);
      if (value != 32'd0 && value > count_walks)
        model::fail($sformatf("COUNT_WALKS %h just after a cfg reset (0 or at most %h)", value, count_walks));
      expect_reg(REG_ID, ID_VALUE, "ID after cfg reset");
      expect_reg(REG_BASE_LO, 32'd0, "HPT_BASE_LO after cfg reset");
      expect_reg(REG_BASE_HI, 32'd0, "HPT_BASE_HI after cfg reset");
      expect_reg(REG_SIZE, 32'd8, "HPT_SIZE after cfg reset");
      expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL after cfg reset");
      wait_cycles(300);
      if (responses - count_before < 3)
        model::fail("traffic stalled by a cfg reset");
      traffic_on = 1'b0;
      check_counters();
      expect_reg(REG_STATUS, 32'h3, "STATUS");
    end

    // R5: cfg reset with BIST pending, running and done
    for (int phase = 0; phase < 3; phase++) begin
      bist_to_phase(phase);
      fork
        cfg_reset_pulse();
        begin
          @(negedge cfg_rst_n);
          no_accept_from = -1;
        end
      join
      bist_not_restarted($sformatf("cfg reset in BIST phase %0d", phase), 1'b0);
    end

    // writes after the reset send the whole configuration again
    configure(hpt_base, hpt_size);
    post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    check_counters();
  endtask

  task automatic test_resets();
    bit [40:0]   base = random_base();
    bit [5:0]    sizes[2] = '{6'd9, 6'd10};
    int          which = 0;
    int unsigned host_reads;

    // both sizes share one base, so one register write switches between images
    images.delete();
    model::image_add(41'd0, 6'd8);
    model::image_add(base, sizes[0]);
    model::image_add(base, sizes[1]);
    build_traffic(12);
    configure(base, sizes[0]);
    u_l2.latency_spread = 10;
    u_l2.reorder = 1;
    u_l2.noise_in_reset = 1'b1;
    rsp_ready_percent = 85;

    // both resets together, from traffic; the core then runs on the reset values
    for (int k = 0; k < 2; k++) begin
      traffic_on = 1'b1;
      wait_cycles(model::urange(100, 400));
      traffic_on = 1'b0;
      host_reads = u_l2.host_reads;
      fork
        both_reset_pulse(k == 1);
        begin
          @(negedge core_rst_n);
          post_accesses();
          hpt_base = 41'd0;
          hpt_size = 6'd8;
        end
      join
      after_reset_checks($sformatf("both resets %0d", k), host_reads);
      expect_reg(REG_BASE_LO, 32'd0, "HPT_BASE_LO");
      expect_reg(REG_STATUS, 32'h3, "STATUS");
      check_counters();
      configure(base, sizes[0]);
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
    end

    // cfg reset in each cycle of a configuration transfer
    for (int k = 0; k < 10; k++) begin
      which = 1 - which;
      fork
        register_write(REG_SIZE, {26'd0, sizes[which]});
        begin
          @(posedge reg_req);
          wait_cfg_cycles(k);
          cfg_reset_pulse();
        end
      join
      configure(base, sizes[which]);
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
      for (int i = 0; i < 3; i++)
        send(pool[model::urange(0, pool.size() - 1)]);
      wait_quiet();
    end

    // cfg reset in each cycle of the reload that follows a core reset
    for (int k = 0; k < 8; k++) begin
      fork
        core_reset_pulse();
        begin
          @(posedge core_rst_n);
          wait_cfg_cycles(k);
          cfg_reset_pulse();
        end
      join
      configure(base, sizes[which]);
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
      for (int i = 0; i < 3; i++)
        send(pool[model::urange(0, pool.size() - 1)]);
      wait_quiet();
    end
    check_counters();
  endtask

  // ==========================================================================
  // Test: regs
  // ==========================================================================

  task automatic test_regs();
    bit [31:0] value;
    bit [11:0] reserved[8] = '{12'h01C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    bit [11:0] lpid = 12'(model::rand64());
    bit [35:0] gppn;
    bit [40:0] base;
    response_t got;
    int unsigned numbers[16];

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_ID | 12'h3, ID_VALUE, "ID, low address bits set");
    expect_reg(REG_BASE_LO, 32'd0, "HPT_BASE_LO");
    expect_reg(REG_BASE_HI, 32'd0, "HPT_BASE_HI");
    expect_reg(REG_SIZE, 32'd8, "HPT_SIZE");
    expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL");
    expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT");
    expect_reg(REG_STATUS, 32'h3, "STATUS");
    expect_reg(REG_COUNT_WALKS, 32'd0, "COUNT_WALKS");
    expect_reg(REG_COUNT_FAULT, 32'd0, "COUNT_FAULTS");
    expect_reg(REG_COUNT_INVAL, 32'd0, "COUNT_INVAL");

    // field widths
    register_write(REG_BASE_LO, 32'hFFFF_FFFF);
    register_write(REG_BASE_HI, 32'hFFFF_FFFF);
    register_write(REG_SIZE, 32'hFFFF_FFFF);
    expect_reg(REG_BASE_LO, 32'hFFFF_FF80, "HPT_BASE_LO");
    expect_reg(REG_BASE_HI, 32'h0000_FFFF, "HPT_BASE_HI");
    expect_reg(REG_SIZE, 32'h0000_003F, "HPT_SIZE");
    for (int i = 0; i < 6; i++) begin
      value = 32'(model::rand64());
      register_write(REG_BASE_LO | 12'(i % 4), value);
      expect_reg(REG_BASE_LO, {value[31:7], 7'd0}, "HPT_BASE_LO");
      value = 32'(model::rand64());
      register_write(REG_BASE_HI, value);
      expect_reg(REG_BASE_HI, {16'd0, value[15:0]}, "HPT_BASE_HI");
      value = 32'(model::rand64());
      register_write(REG_SIZE, value);
      expect_reg(REG_SIZE, {26'd0, value[5:0]}, "HPT_SIZE");
    end

    // read-only and reserved addresses
    register_write(REG_ID, 32'h0);
    register_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    register_write(REG_STATUS, 32'h0);
    register_write(REG_COUNT_WALKS, 32'h1234_5678);
    register_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT after a write");
    expect_reg(REG_STATUS, 32'h3, "STATUS after a write");
    expect_reg(REG_COUNT_WALKS, 32'd0, "COUNT_WALKS after a write");
    expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL after a write of RO bits");
    foreach (reserved[i]) begin
      register_write(reserved[i], 32'(model::rand64()));
      expect_reg(reserved[i], 32'd0, "reserved address");
    end
    expect_reg(REG_SIZE, reg_size, "HPT_SIZE after reserved writes");

    // back-to-back transfers with reg_req held high
    u_reg.back_to_back = 1'b1;
    for (int i = 0; i < 8; i++) begin
      void'(u_reg.post(1'b1, REG_BASE_HI, 32'(i * 3)));
      numbers[2 * i] = u_reg.post(1'b0, REG_ID, 32'd0);
      numbers[2 * i + 1] = u_reg.post(1'b0, REG_BASE_HI, 32'd0);
    end
    void'(u_reg.post(1'b1, REG_BASE_LO, 32'hFFFF_FFFF));
    register_read(REG_BASE_HI, value);
    reg_base_hi = 32'd21;
    reg_base_lo = 32'hFFFF_FF80;
    for (int i = 0; i < 8; i++) begin
      if (u_reg.result_of(numbers[2 * i]) != ID_VALUE)
        model::fail($sformatf("back-to-back read of ID gave %h", u_reg.result_of(numbers[2 * i])));
      if (u_reg.result_of(numbers[2 * i + 1]) != 32'(i * 3))
        model::fail($sformatf("back-to-back read of HPT_BASE_HI gave %h (%h)",
                              u_reg.result_of(numbers[2 * i + 1]), i * 3));
    end
    if (value != 32'd21)
      model::fail($sformatf("back-to-back transfers: HPT_BASE_HI reads %h (21)", value));
    expect_reg(REG_BASE_LO, 32'hFFFF_FF80, "HPT_BASE_LO after back-to-back writes");
    u_reg.back_to_back = 1'b0;
    if (u_reg.max_latency > 4)
      model::fail("register latency above 4 cycles");

    // configuration in use, including the clamped sizes
    for (int k = 0; k < 3; k++) begin
      base = random_base();
      images.delete();
      case (k)
        0: begin model::image_add(base, 6'd3); configure(base, 6'd3); end
        1: begin model::image_add(base, 6'd12); configure(base, 6'd12); end
        default: begin model::image_add(base, 6'd63); configure(base, 6'd63); end
      endcase
      expect_reg(REG_SIZE, reg_size, "HPT_SIZE");
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
      for (int i = 0; i < 6; i++) begin
        gppn = model::new_data_page(lpid, 2'(i));
        run_one(host_only(lpid, gppn), got);
        if (got.status != ST_OK)
          model::fail($sformatf("size register %0d: host-only translation failed", reg_size));
      end
    end

    // BIST_CTRL and BIST_RESULT at done, with any macro that +macro_fault fails
    run_bist("result fields", '0, 1'b0);
    run_one(host_only(lpid, gppn), got);
    check_counters();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic random_change(space_t spaces[3], bit [35:0] vpns[3][12]);
    change_c   c;
    int        s = model::urange(0, 2);
    int        v = model::urange(0, 11);
    bit [35:0] vpn = vpns[s][v];
    bit [63:0] leaf = model::guest_get(spaces[s].lpid, spaces[s].root, vpn, 1);
    bit [35:0] leaf_table = model::table_for(spaces[s].lpid, spaces[s].root, vpn, 1);
    bit [47:0] leaf_address = model::entry_address(spaces[s].lpid, leaf_table, model::table_index(vpn, 1));
    bit [35:0] rpn;
    if (model::word_pending(leaf_address))
      return;
    // remaps and additions outnumber removals, so most responses stay translations
    case (model::chance(50) ? 4 : model::urange(0, 5))
      0: begin
        model::change_begin("random leaf");
        model::guest_set(spaces[s].lpid, spaces[s].root, vpn, 1,
                  model::guest_entry(model::chance(90), model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3))),
                                     2'(model::urange(0, 3))));
        c = model::change_end(1);
        post_invalidation(INV_GUEST, spaces[s].lpid, spaces[s].ctx, vpn, c);
      end
      1: if (leaf[0] && model::host_lookup_now(spaces[s].lpid, leaf[47:12], rpn)) begin
        model::change_begin("random remap");
        model::host_remap(spaces[s].lpid, leaf[47:12], model::new_rpn(), 2'(model::urange(0, 3)));
        c = model::change_end(1);
        post_invalidation(INV_HOST, spaces[s].lpid, 7'd0, leaf[47:12], c);
      end
      2: if (leaf[0]) begin
        model::change_begin("random unmap");
        model::host_unmap(spaces[s].lpid, leaf[47:12]);
        c = model::change_end(1);
        post_invalidation(model::chance(50) ? INV_HOST : INV_PARTITION, spaces[s].lpid, 7'd0, leaf[47:12], c);
      end
      3: begin
        model::change_begin("random leaf, global");
        model::guest_set(spaces[s].lpid, spaces[s].root, vpn, 1,
                  model::guest_entry(1'b1, model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3))),
                                     2'(model::urange(0, 3))));
        c = model::change_end(1);
        post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, c);
      end
      4: begin
        // additions need no invalidation
        vpn = 36'(model::rand64());
        model::change_begin("new mapping");
        model::guest_map(spaces[s].lpid, spaces[s].root, vpn,
                         model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3))), 2'(model::urange(0, 3)));
        c = model::change_end(0, 1'b1);
        pool.push_back(nested(spaces[s], vpn));
        model::change_begin("new host entry");
        pool.push_back(host_only(spaces[s].lpid, model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3)))));
        c = model::change_end(0, 1'b1);
      end
      default:
        post_invalidation(2'(model::urange(0, 3)), spaces[s].lpid, spaces[s].ctx, vpn, null);
    endcase
  endtask

  task automatic test_random();
    bit [11:0] lpid[2];
    space_t    spaces[3];
    bit [35:0] vpns[3][12];
    bit [35:0] gppn;
    bit [35:0] table_gppn;
    int        level;
    int        groups[$];

    setup(6'(model::urange(9, 10)));
    lpid[0] = 12'(model::rand64());
    lpid[1] = lpid[0] ^ 12'(model::urange(1, 4095));
    spaces[0] = new_space(lpid[0], 7'(model::rand64()));
    spaces[1] = new_space(lpid[0], spaces[0].ctx ^ 7'h40);
    spaces[2] = new_space(lpid[1], spaces[0].ctx ^ 7'h21);

    // walks over shared tables, with faults at every level
    for (int s = 0; s < 3; s++)
      for (int v = 0; v < 12; v++) begin
        vpns[s][v] = (v > 0 && model::chance(50)) ? (vpns[s][model::urange(0, v - 1)] ^ 36'(model::urange(1, 600)))
                                          : 36'(model::rand64());
        if (model::chance(20))
          vpns[s][v][35:18] = 18'(model::urange(0, 3));
        model::guest_map(spaces[s].lpid, spaces[s].root, vpns[s][v],
                  model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3))), 2'(model::urange(0, 3)));
        pool.push_back(nested(spaces[s], vpns[s][v]));
        if (model::chance(40))
          pool.push_back(host_only(spaces[s].lpid, model::new_data_page(spaces[s].lpid, 2'(model::urange(0, 3)))));
      end
    for (int k = 0; k < 6; k++) begin
      pool.push_back(host_only(lpid[k % 2], model::new_gppn(lpid[k % 2])));
      pool.push_back(nested(spaces[k % 3], 36'(model::rand64())));
      level = model::urange(1, 4);
      gppn = 36'(model::rand64());
      model::guest_map(spaces[k % 3].lpid, spaces[k % 3].root, gppn,
                model::new_data_page(spaces[k % 3].lpid, 2'b11), 2'b11);
      if (level > 1)
        model::guest_set(spaces[k % 3].lpid, spaces[k % 3].root, gppn, level,
                         model::guest_entry(1'b0, 36'(model::rand64()), 2'b11));
      pool.push_back(nested(spaces[k % 3], gppn));
      gppn = 36'(model::rand64());
      model::guest_map(spaces[k % 3].lpid, spaces[k % 3].root, gppn, model::new_gppn(spaces[k % 3].lpid), 2'b11);
      pool.push_back(nested(spaces[k % 3], gppn));
      gppn = 36'(model::rand64());
      table_gppn = model::new_gppn(spaces[k % 3].lpid);
      model::guest_set(spaces[k % 3].lpid, spaces[k % 3].root, gppn, 3, model::guest_entry(1'b1, table_gppn, 2'b11));
      pool.push_back(nested(spaces[k % 3], gppn));
    end

    // back-pressure everywhere, reordered returns
    u_l2.latency = 1;
    u_l2.latency_spread = 40;
    u_l2.reorder = 1;
    u_l2.ready_percent = 60;
    rsp_ready_percent = 70;
    req_gap_percent = 10;
    traffic_depth = 4;
    traffic_on = 1'b1;
    for (int step = 0; step < 40; step++) begin
      wait_cycles(model::urange(100, 500));
      if (step % 6 == 5) begin
        // R7: returns while every walk is ready to issue
        u_l2.ready_percent = 100;
        rsp_ready_percent = 100;
        req_gap_percent = 0;
        u_l2.latency_spread = 4;
        wait_cycles(300);
        u_l2.ready_percent = 60;
        rsp_ready_percent = 70;
        req_gap_percent = 10;
        u_l2.latency_spread = 40;
      end
      if (inv_done == inv_posted)
        random_change(spaces, vpns);
    end
    traffic_on = 1'b0;
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Test: sweep
  // ==========================================================================

  // One request alone, answered within a bound
  task automatic run_bounded(request_t r, string label, output response_t got);
    int unsigned count_before;
    wait_quiet();
    count_before = responses;
    send(r);
    wait_responses(count_before + 1, 3000, label);
    got = last_response;
    wait_quiet();
  endtask

  // Walks have settled once the L2 side has been idle for some cycles, because a walk ends
  // at most one host step after its last read
  task automatic wait_l2_idle(int cycles);
    int quiet_cycles = 0;
    longint start = core_cycle;
    while (quiet_cycles < cycles && core_cycle - start < 5000) begin
      @(posedge core_clk);
      if (u_l2.pool.size() == 0 && !u_l2.sending && l2_req_valid !== 1'b1)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
  endtask

  // Every size code on a random base, with the group address checked by the L2 model
  task automatic sweep_sizes();
    bit [11:0] lpid;
    bit [40:0] base;
    bit [35:0] gppn;
    response_t got;
    for (int size = 0; size < 64; size++) begin
      base = random_base() | 41'(model::urange(0, 8191));
      images.delete();
      model::image_add(base, 6'(size));
      configure(base, 6'(size));
      invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
      for (int i = 0; i < 2; i++) begin
        // lpid reaches hash bits 40 to 29, so its high bits take both values
        lpid = 12'(model::rand64());
        lpid[11:8] = i[0] ? lpid[11:8] | 4'h1 : lpid[11:8] & 4'hE;
        gppn = model::new_data_page(lpid, 2'(i + size));
        run_bounded(host_only(lpid, gppn), $sformatf("size %0d", size), got);
        if (got.status != ST_OK)
          model::fail($sformatf("size %0d: host-only translation failed", size));
      end
    end
  endtask

  // A host group cached at every index: one fill, then a hit
  task automatic sweep_host_rows(bit [11:0] lpid);
    bit [35:0]   gppn;
    bit [47:0]   group;
    int unsigned count_before;
    response_t   got;
    for (int index = 0; index < 256; index++) begin
      gppn = model::new_gppn(lpid, index);
      void'(model::host_map(lpid, gppn, model::new_rpn(), 2'(index)));
      group = model::group_address(lpid, gppn);
      run_bounded(host_only(lpid, gppn), $sformatf("host row %0d", index), got);
      count_before = u_l2.count_at(group);
      run_bounded(host_only(lpid, gppn), $sformatf("host row %0d again", index), got);
      if (u_l2.count_at(group) != count_before || got.status != ST_OK)
        model::fail($sformatf("host row %0d: repeated lookup did not hit", index));
    end
  endtask

  // Every page-walk cache row filled, hit, then invalidated and checked after later fills.
  // Walk j uses rows 3j, 3j + 1 and 3j + 2 at levels 4, 3 and 2. The repeated walk is
  // accepted once in an even and once in an odd cycle, so each row is read in both
  // phases after its fill.
  task automatic sweep_pwc_rows(space_t s);
    bit [35:0]   vpns[86];
    bit [35:0]   vpn;
    bit [7:0]    row;
    bit [35:0]   table_gppn;
    change_c     c;
    response_t   got;
    int unsigned guest_before;
    int unsigned leaf_before;
    longint      accepted_in[2];
    for (int j = 0; j < 86; j++) begin
      vpn = 36'(model::rand64());
      row = 8'(3 * j);
      vpn[34:27] = row ^ 8'hA5;
      row = 8'(3 * j + 1);
      vpn[25:18] = row ^ 8'h5A;
      row = 8'(3 * j + 2);
      vpn[16:9] = row;
      vpns[j] = vpn;
      model::guest_map(s.lpid, s.root, vpn, model::new_data_page(s.lpid, 2'(j)), 2'(j >> 2));
      run_bounded(nested(s, vpn), $sformatf("PWC rows of walk %0d", j), got);
      for (int phase = 0; phase < 2; phase++) begin
        wait_quiet();
        while (core_cycle % 2 != phase)
          @(posedge core_clk);
        guest_before = u_l2.guest_reads;
        leaf_before = u_l2.leaf_reads;
        run_bounded(nested(s, vpn), $sformatf("PWC rows of walk %0d again", j), got);
        accepted_in[phase] = accept_cycle[got.tag];
        if (u_l2.guest_reads != guest_before || u_l2.leaf_reads != leaf_before + 1)
          model::fail($sformatf("PWC rows %0d to %0d: repeated walk made %0d table reads (none)",
                         3 * j, 3 * j + 2, u_l2.guest_reads - guest_before));
      end
      if (accepted_in[0] % 2 == accepted_in[1] % 2)
        model::fail($sformatf("bench: repeated walks of PWC rows %0d to %0d accepted in cycles of one phase",
                       3 * j, 3 * j + 2));

      // new subtree from the top entry, so a stale row at any level gives the old page
      table_gppn = model::new_table(s.lpid);
      model::change_begin("level-4 entry replaced");
      model::guest_set(s.lpid, s.root, vpn, 4, model::guest_entry(1'b1, table_gppn, 2'b00));
      model::guest_map(s.lpid, s.root, vpn, model::new_data_page(s.lpid, 2'(j + 1)), 2'(j));
      c = model::change_end(1);
      invalidate(INV_GUEST, s.lpid, s.ctx, vpn, c);
      if (j > 0) begin
        guest_before = u_l2.guest_reads;
        run_bounded(nested(s, vpns[j - 1]), $sformatf("PWC rows of walk %0d after invalidation", j - 1), got);
        if (u_l2.guest_reads - guest_before != 3)
          model::fail($sformatf("PWC rows %0d to %0d: walk after invalidation made %0d table reads (3)",
                         3 * j - 3, 3 * j - 1, u_l2.guest_reads - guest_before));
      end
    end
    run_bounded(nested(s, vpns[85]), "PWC rows of the last walk after invalidation", got);
  endtask

  // A held response loaded from each walk context, with each ctx bit at 0 and at 1, against a
  // guest page invalidation. The walks before it wait on held level-4 reads.
  task automatic sweep_ctx(bit [11:0] lpid);
    space_t      s;
    space_t      filler;
    bit [35:0]   vpn;
    bit [35:0]   filler_vpn;
    bit [6:0]    pattern;
    int unsigned inv_before;
    response_t   got;
    filler = new_space(lpid, 7'(model::rand64()));
    for (int k = 0; k < 10; k++)
      for (int half = 0; half < 2; half++) begin
        pattern = half ? ~pattern : 7'(model::rand64());
        s = new_space(lpid, pattern);

        // The walk must hit at level 4 when repeated, because its level-4 read is held
        do
          vpn = 36'(model::rand64());
        while (!walk_conflict_free(nested(s, vpn)));
        model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'b11), 2'(k));
        run_bounded(nested(s, vpn), "ctx pattern set-up", got);
        rsp_hold = 1'b1;
        u_l2.hold_class = 5'b01000;
        for (int f = 0; f < k; f++) begin
          filler_vpn = 36'(model::rand64());
          model::guest_map(lpid, filler.root, filler_vpn, model::new_data_page(lpid, 2'b01), 2'b01);
          send(nested(filler, filler_vpn));
        end
        send(nested(s, vpn));
        while (miss_rsp_valid !== 1'b1)
          @(posedge core_clk);
        wait_cycles(3);
        inv_before = inv_done;
        post_invalidation(INV_GUEST, lpid, pattern, vpn, null);
        wait_cycles(60);
        if (inv_done != inv_before)
          model::fail($sformatf("ctx %h: inv_ack while its response from walk %0d was held", pattern, k));
        rsp_hold = 1'b0;
        wait_invalidations();
        u_l2.hold_class = 5'b00000;
        wait_quiet();
      end
  endtask

  // Ten walks held DONE behind a stalled response port; an invalidation that matches one
  // walk only must wait for its response. Every walk has its own lpid, ctx and pages.
  // A response parked in the response register, so the walks after it keep their contexts
  task automatic hold_response_register(request_t plug);
    longint start = core_cycle;
    send(plug);
    while (miss_rsp_valid !== 1'b1 && core_cycle - start < 3000)
      @(posedge core_clk);
    if (miss_rsp_valid !== 1'b1)
      model::fail("parked response never arrived");
  endtask

  task automatic sweep_held_walks();
    request_t    plug = host_only(12'h3C3, model::new_data_page(12'h3C3, 2'b11));
    space_t      spaces[10];
    bit [35:0]   vpns[10];
    bit [35:0]   final_gppn;
    bit [35:0]   page;
    bit [63:0]   entry;
    int unsigned inv_before;
    int          target_tag;
    response_t   got;
    for (int k = 0; k < 10; k++) begin
      spaces[k] = new_space(12'(model::rand64()), 7'(model::rand64()));
      spaces[k].ctx[0] = k[0];
      vpns[k] = 36'(model::rand64());
      do
        final_gppn = model::new_data_page(spaces[k].lpid, 2'(k));
      while (final_gppn[20]);
      model::guest_map(spaces[k].lpid, spaces[k].root, vpns[k], final_gppn, 2'(k + 1));
      run_bounded(nested(spaces[k], vpns[k]), "held walks set-up", got);
    end
    for (int target = 0; target < 10; target++)
      for (int kind = 0; kind < 7; kind++) begin
        wait_quiet();
        rsp_hold = 1'b1;
        hold_response_register(plug);
        for (int k = 0; k < 10; k++)
          send(nested(spaces[k], vpns[k]));
        wait_cycles(40);
        wait_l2_idle(30);
        inv_before = inv_done;
        case (kind)
          0: post_invalidation(INV_HOST, spaces[target].lpid, 7'd0, spaces[target].root, null);
          1, 2, 3, 4: begin
            page = model::table_for(spaces[target].lpid, spaces[target].root, vpns[target], 4 - kind);
            if (kind == 4) begin
              entry = model::guest_get(spaces[target].lpid, spaces[target].root, vpns[target], 1);
              page = entry[47:12];
            end
            post_invalidation(INV_HOST, spaces[target].lpid, 7'd0, page, null);
          end
          5: post_invalidation(INV_GUEST, 12'd0, spaces[target].ctx, vpns[target], null);
          default: post_invalidation(INV_PARTITION, spaces[target].lpid, 7'd0, 36'd0, null);
        endcase
        wait_cycles(60);
        if (inv_done != inv_before)
          model::fail($sformatf("held walks: inv_ack (case %0d) while walk %0d held a matching response",
                         kind, target));

        // The walks leave through a stalling port, so the target's response can wait
        // in the response register after its turn comes. It must still precede inv_ack.
        target_tag = -1;
        for (int t = 0; t < 16; t++)
          if (live[t] && !live_request[t].kind && live_request[t].lpid == spaces[target].lpid
              && live_request[t].vpn == vpns[target])
            target_tag = t;
        rsp_ready_percent = 30;
        rsp_hold = 1'b0;
        wait_invalidations();
        wait_quiet();
        rsp_ready_percent = 100;
        if (target_tag < 0)
          model::fail($sformatf("held walks: walk %0d was not outstanding", target));
        else if (taken_cycle[target_tag] >= inv_ack_cycle)
          model::fail($sformatf("held walks: inv_ack (case %0d) in cycle %0d, before walk %0d's response in cycle %0d",
                         kind, inv_ack_cycle, target, taken_cycle[target_tag]));
      end
    wait_quiet();
  endtask

  // A walk in each walk context waits on its held entry read at level 4, 3 or 2, or on its
  // leaf read, and the walks before it hold responses. An invalidation that meets it only by a
  // recorded index, by partition, globally or by the host page of its level-1 table must
  // restart it. Only the level-1 table is moved, because a host invalidation leaves the
  // page-walk cache entries read from a moved upper table in place.
  task automatic sweep_marks(bit [11:0] lpid);
    space_t      s;
    bit [11:0]   filler_lpid = lpid ^ 12'h5A5;
    bit [35:0]   fillers[10];
    request_t    plug;
    bit [35:0]   vpn;
    bit [35:0]   other;
    bit [35:0]   table_gppn;
    bit [35:0]   rpn;
    change_c     c;
    response_t   got;
    int          level;
    foreach (fillers[k]) begin
      fillers[k] = model::new_data_page(filler_lpid, 2'(k));
      run_bounded(host_only(filler_lpid, fillers[k]), "filler set-up", got);
    end
    plug = host_only(filler_lpid, model::new_data_page(filler_lpid, 2'b10));
    for (int target = 0; target < 10; target++)
      for (int kind = 0; kind < 6; kind++) begin
        level = (kind < 3) ? 4 - kind : 1;
        s = new_space(lpid, 7'(model::rand64()));
        vpn = 36'(model::rand64());
        model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'(kind)), 2'(target));
        wait_quiet();
        rsp_hold = 1'b1;
        hold_response_register(plug);
        for (int k = 0; k < target; k++)
          send(host_only(filler_lpid, fillers[k]));
        wait_cycles(10);
        wait_l2_idle(20);
        u_l2.hold_class = (kind < 3) ? 5'b00001 << (level - 1) : 5'b00001;
        send(nested(s, vpn));
        wait_held();

        // the entry or table that the walk waits on is replaced
        model::change_begin("entry or table under a waiting walk");
        if (kind < 5) begin
          if (level > 1) begin
            table_gppn = model::new_table(lpid);
            model::guest_set(lpid, s.root, vpn, level, model::guest_entry(1'b1, table_gppn, 2'b00));
          end
        end else begin
          table_gppn = model::table_for(lpid, s.root, vpn, 1);
          rpn = model::new_rpn();
          model::write64({rpn, 12'b0} | {36'b0, model::table_index(vpn, 1), 3'b0},
                         model::guest_entry(1'b1, model::new_data_page(lpid, 2'b11), 2'b11));
          model::host_remap(lpid, table_gppn, rpn, 2'(target));
        end
        if (kind < 5)
          model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'(target)), 2'(kind));
        c = model::change_end(1);
        case (kind)
          0: other = vpn ^ 36'h8_0000_0000;
          1: other = vpn ^ 36'h0_0800_0000;
          2: other = vpn ^ 36'h0_0804_0000;
          default: other = vpn;
        endcase
        case (kind)
          3: post_invalidation(INV_PARTITION, lpid, 7'd0, 36'd0, c);
          4: post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, c);
          5: post_invalidation(INV_HOST, lpid, 7'd0, table_gppn, c);
          default: post_invalidation(INV_GUEST, lpid, s.ctx ^ 7'h01, other, c);
        endcase
        wait_cycles(30);
        rsp_hold = 1'b0;
        wait_invalidations();
        u_l2.hold_class = 5'b00000;
        wait_quiet();
      end
  endtask

  task automatic test_sweep();
    bit [11:0] lpid = 12'(model::rand64());
    space_t    s;

    $display("INFO sweep: HPT sizes at cycle %0d", core_cycle);
    sweep_sizes();
    setup(6'd8);
    $display("INFO sweep: host cache rows at cycle %0d", core_cycle);
    sweep_host_rows(lpid);
    setup(6'd9);
    $display("INFO sweep: page-walk cache rows at cycle %0d", core_cycle);
    s = new_space(lpid, 7'(model::rand64()));
    sweep_pwc_rows(s);
    $display("INFO sweep: ctx patterns at cycle %0d", core_cycle);
    sweep_ctx(lpid);
    $display("INFO sweep: held walks at cycle %0d", core_cycle);
    sweep_held_walks();
    $display("INFO sweep: marks of waiting walks at cycle %0d", core_cycle);
    sweep_marks(lpid);
    check_counters();
  endtask

  // ==========================================================================
  // Test: reload_race
  // ==========================================================================

  // Every sweep point has its own slot of cfg_clk cycles at a fixed time, so a point
  // replayed alone meets the same phase between the two clocks as in the sweep
  localparam int RACE_FIRST_EDGE       = 100;
  localparam int RACE_SLOT_EDGES       = 48;
  localparam int RACE_HANDSHAKE_POINTS = 96;

  // The handshake closes two crossings into cfg_clk (3 cycles each) after the core
  // captures the reload, so the reload sweep runs this far past the rise of miss_req_ready
  localparam int RACE_CLOSE_CYCLES     = 60;

  longint      race_first_edge    = RACE_FIRST_EDGE;
  bit [11:0]   race_lpid;
  bit [40:0]   race_bases[3];
  int          race_current       = 0;
  int unsigned race_points        = 0;
  int          race_reload_points = 0;
  real         race_longest       = 0.0;
  string       race_failed[$];

  // cfg_clk rises at 3.7005 ns and every 10 ns after it
  function automatic real cfg_edge_time(longint edge_number);
    return 3.7005 + 10.0 * real'(edge_number);
  endfunction

  function automatic longint last_cfg_edge_before(real time_ns);
    return longint'($floor((time_ns - 3.7005) / 10.0));
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic string race_sweep_name(bit handshake);
    if (handshake)
      return "handshake";
    return "reload";
  endfunction

  // The handshake sweep comes first, so no slot depends on the measured reload length
  function automatic longint race_slot(bit handshake, int offset);
    return longint'(race_first_edge + RACE_SLOT_EDGES * (1 + (handshake ? 0 : RACE_HANDSHAKE_POINTS) + offset));
  endfunction

  // Base the core holds before a point: a handshake point writes two new bases, a reload
  // point one
  function automatic int race_base_before(bit handshake, int offset);
    return handshake ? (2 * offset) % 3 : (2 * RACE_HANDSHAKE_POINTS + offset) % 3;
  endfunction

  // A new page mapped only under the configuration the model holds, so a walk on any
  // other configuration reads an empty group and ends with a host fault
  function automatic request_t race_probe();
    images.delete();
    model::image_add(hpt_base, hpt_size);
    return host_only(race_lpid, model::new_data_page(race_lpid, 2'b11));
  endfunction

  // HPT_BASE_LO write sampled by the port at cfg_clk rising edge edge_number. The driver
  // is idle, so a command posted after edge edge_number - 2 is driven at edge_number - 1.
  task automatic race_write(longint edge_number, int base);
    wait_until(cfg_edge_time(edge_number - 2) + 1.0);
    if (u_reg.active || u_reg.queue.size() != 0)
      model::fail($sformatf("bench: register port busy before the write at cfg edge %0d", edge_number));
    void'(u_reg.post(1'b1, REG_BASE_LO, {race_bases[base][24:0], 7'(model::rand64())}));
    reg_base_lo = {race_bases[base][24:0], 7'b0};
  endtask

  task automatic race_reset_level(bit level);
    core_rst_n = level;
    if (!level)
      core_resets++;
  endtask

  // Reload points reset the core, then reset it again offset core_clk cycles after the
  // release, while the reload transfer is in flight. Handshake points write HPT_BASE_LO
  // and reset the core offset cycles after the write. Either way a write lands at the last
  // cfg_clk edge before the final release, and the core must come out on that value.
  task automatic race_point(bit handshake, int offset, int unsigned seed);
    longint      slot = race_slot(handshake, offset);
    real         start = cfg_edge_time(slot);
    real         reset_time;
    real         release_time;
    longint      write_edge;
    bit          late_write;
    int          target;
    int unsigned errors_before = errors;
    int unsigned count_before = responses;
    string       label = $sformatf("%s point %0d", race_sweep_name(handshake), offset);
    response_t   got;

    if ($realtime > start - 1.0)
      model::fail($sformatf("bench: %s starts at %0.3f ns, after its slot at %0.3f ns", label, $realtime, start));
    if (!quiet())
      model::fail($sformatf("bench: %s starts with traffic in flight", label));

    // reload sweep
    if (!handshake) begin
      reset_time = start + 3.0 + real'(8 + offset) * period_ns;
      release_time = reset_time + 8.0 * period_ns;
      write_edge = last_cfg_edge_before(release_time);
      target = (race_current + 1) % 3;
      fork
        begin
          wait_until(start + 3.0);
          race_reset_level(1'b0);
          #(8.0 * period_ns);
          race_reset_level(1'b1);
          wait_until(reset_time);
          race_reset_level(1'b0);
          hpt_base = race_bases[target];
          send(race_probe());
          #(8.0 * period_ns);
          race_reset_level(1'b1);
        end
        race_write(write_edge, target);
      join

    // handshake sweep, with the first write at edge slot + 2
    end else begin
      target = (race_current + 1) % 3;
      race_write(slot + 2, target);
      reset_time = cfg_edge_time(slot + 2) + 0.3 + real'(offset) * period_ns;
      release_time = reset_time + 8.0 * period_ns;
      write_edge = last_cfg_edge_before(release_time);
      late_write = write_edge >= slot + 5;
      if (late_write)
        target = (race_current + 2) % 3;
      else
        write_edge = slot + 2;
      fork
        begin
          wait_until(reset_time);
          race_reset_level(1'b0);
          hpt_base = race_bases[target];
          send(race_probe());
          #(8.0 * period_ns);
          race_reset_level(1'b1);
        end
        if (late_write)
          race_write(write_edge, target);
      join
    end

    // first translation after the release, then one after every transfer has settled
    wait_responses(count_before + 1, 3000, label);
    race_current = target;
    wait_quiet();
    wait_until(cfg_edge_time(write_edge) + 120.0);
    run_bounded(race_probe(), $sformatf("%s, settled", label), got);
    expect_reg(REG_STATUS, 32'h3, "STATUS after the release");
    race_points++;
    if ($realtime - start > race_longest)
      race_longest = $realtime - start;

    if (errors != errors_before) begin
      race_failed.push_back(label);
      $display("INFO reload_race: %s failed (write at cfg edge %0d, release at %0.3f ns); replay with +test=reload_race +seed=%0d +sweep=%s +offset=%0d",
               label, write_edge, release_time, seed, race_sweep_name(handshake), offset);
    end
  endtask

  // A core reset in its own slot sets the length of the reload sweep
  task automatic race_calibrate();
    longint released;
    wait_until(cfg_edge_time(RACE_FIRST_EDGE) + 3.0);
    race_reset_level(1'b0);
    #(8.0 * period_ns);
    race_reset_level(1'b1);
    released = core_cycle;
    while (miss_req_ready !== 1'b1 && core_cycle - released < 2000)
      @(posedge core_clk);
    if (miss_req_ready !== 1'b1)
      model::fail("reload_race: miss_req_ready still low 2000 cycles after a core reset");
    race_reload_points = int'(core_cycle - released) + RACE_CLOSE_CYCLES;
    $display("INFO reload_race: miss_req_ready rises %0d core_clk cycles after the release of a core reset, so the reload sweep has %0d points",
             core_cycle - released, race_reload_points);
    wait_quiet();
  endtask

  task automatic test_reload_race(int unsigned seed);
    string sweep = "";
    int    offset = -1;
    bit    replay;

    replay = $value$plusargs("sweep=%s", sweep) && $value$plusargs("offset=%d", offset);

    // after another test in the same run, the slots start later
    if (last_cfg_edge_before($realtime) + 10 > race_first_edge)
      race_first_edge = last_cfg_edge_before($realtime) + 10;
    race_lpid = 12'(model::rand64());
    race_bases[0] = random_base();
    race_bases[1] = race_bases[0] ^ (41'd1 << 10);
    race_bases[2] = race_bases[0] ^ (41'd1 << 11);
    race_current = replay ? race_base_before(sweep == "handshake", offset) : 0;
    images.delete();
    model::image_add(race_bases[race_current], 6'd9);
    configure(race_bases[race_current], 6'd9);
    race_calibrate();

    if (replay) begin
      $display("INFO reload_race: replay of the %s point at offset %0d", sweep, offset);
      if (sweep == "reload" && offset >= 0 && offset < race_reload_points)
        race_point(1'b0, offset, seed);
      else if (sweep == "handshake" && offset >= 0 && offset < RACE_HANDSHAKE_POINTS)
        race_point(1'b1, offset, seed);
      else
        model::fail($sformatf("no sweep point %s at offset %0d", sweep, offset));
    end else begin
      for (int k = 0; k < RACE_HANDSHAKE_POINTS; k++)
        race_point(1'b1, k, seed);
      for (int k = 0; k < race_reload_points; k++)
        race_point(1'b0, k, seed);
    end

    $display("INFO reload_race: %0d of %0d points failed, the longest took %0.1f ns of its %0d ns slot",
             race_failed.size(), race_points, race_longest, 10 * RACE_SLOT_EDGES);
    foreach (race_failed[i])
      if (i < 16)
        $display("INFO reload_race: failed at %s", race_failed[i]);
    check_counters();
  endtask

  // ==========================================================================
  // Test: index_conflict
  // ==========================================================================

  // Host-only walks whose groups share one cache index under different tags. Each host
  // step reads its group at most once between restarts, and a walk responds within
  // 110 + 9D + 37 (WALKS - 1) cycles of acceptance (Kirkoswald-MMU specification,
  // section 7.4), where D is the L2 latency.
  function automatic int conflict_refill_bound(int walks);
    return 1;
  endfunction

  function automatic int conflict_cycle_bound(int walks);
    return 110 + 9 * int'(u_l2.latency) + 37 * (10 - 1);
  endfunction

  task automatic conflict_round(bit [11:0] lpid, int walks, int spacing, bit show_walks,
                                inout int worst_latency, inout int worst_refills);
    bit [35:0]   pages[10];
    bit [47:0]   groups[10];
    int unsigned reads_before[10];
    int          index = model::urange(0, 255);
    int          cycle_bound = conflict_cycle_bound(walks);
    int          refill_bound = conflict_refill_bound(walks);
    int          latency;
    int          refills;
    int          round_latency = 0;
    int          round_refills = 0;
    int unsigned count_before;
    longint      start;
    longint      age;
    bit          stuck = 1'b0;
    string       label = $sformatf("%0d walks, spacing %0d, index %0d", walks, spacing, index);

    for (int j = 0; j < walks; j++) begin
      pages[j] = model::new_gppn(lpid, -1, index + 256 * j);
      void'(model::host_map(lpid, pages[j], model::new_rpn(), 2'(j)));
      groups[j] = model::group_address(lpid, pages[j]);
    end
    wait_quiet();
    page_latency.delete();
    record_latency = 1'b1;
    foreach (reads_before[j])
      reads_before[j] = (j < walks) ? u_l2.count_at(groups[j]) : 0;

    // requests spaced by acceptance slots
    count_before = responses;
    start = core_cycle;
    for (int j = 0; j < walks; j++) begin
      send(host_only(lpid, pages[j]));
      wait_cycles(spacing);
    end
    while (responses < count_before + walks && !stuck) begin
      @(posedge core_clk);
      for (int t = 0; t < 16; t++) begin
        age = core_cycle - accept_cycle[t];
        if (live[t] && age > longint'(cycle_bound))
          stuck = 1'b1;
      end
      if (core_cycle - start > 20000)
        stuck = 1'b1;
    end
    record_latency = 1'b0;

    // each walk against the bound
    for (int j = 0; j < walks; j++) begin
      refills = int'(u_l2.count_at(groups[j]) - reads_before[j]);
      latency = page_latency.exists(pages[j]) ? page_latency[pages[j]] : -1;
      if (show_walks || latency < 0 || latency > cycle_bound || refills > refill_bound)
        $display("INFO index_conflict: %s: walk %0d (gppn %h) %s, %0d refills", label, j, pages[j],
                 (latency < 0) ? "unfinished" : $sformatf("took %0d cycles", latency), refills);
      if (latency < 0)
        model::fail($sformatf("index_conflict: %s: walk %0d unfinished after %0d cycles, %0d refills (bound %0d cycles)",
                       label, j, core_cycle - start, refills, cycle_bound));
      else if (latency > cycle_bound)
        model::fail($sformatf("index_conflict: %s: walk %0d took %0d cycles (bound %0d)", label, j, latency, cycle_bound));
      if (refills > refill_bound)
        model::fail($sformatf("index_conflict: %s: walk %0d refilled %0d times (bound %0d)", label, j, refills, refill_bound));
      if (latency > round_latency)
        round_latency = latency;
      if (refills > round_refills)
        round_refills = refills;
    end
    $display("INFO index_conflict: %s: worst walk %0d cycles, most refills %0d (bounds %0d cycles, %0d refills)",
             label, round_latency, round_refills, cycle_bound, refill_bound);
    if (round_latency > worst_latency)
      worst_latency = round_latency;
    if (round_refills > worst_refills)
      worst_refills = round_refills;

    // A core reset clears walks that never finish, so the later rounds still run
    if (stuck) begin
      req_queue.delete();
      core_reset_pulse();
      wait_quiet();
    end
  endtask

  // Ten walks kept in flight on one index: a finished walk is replaced at once by a walk
  // on a group that no walk in flight uses. Each walk is held to the ten-walk bound.
  task automatic conflict_stream(bit [11:0] lpid, int total, inout int worst_latency, inout int worst_refills);
    localparam int GROUPS = 16;
    bit [35:0]   pages[GROUPS];
    bit [47:0]   groups[GROUPS];
    bit          busy[GROUPS];
    int unsigned reads_before[GROUPS];
    longint      sent_cycle[GROUPS];
    int          index = model::urange(0, 255);
    int          walks = 10;
    int          cycle_bound = conflict_cycle_bound(walks);
    int          refill_bound = conflict_refill_bound(walks);
    int          in_flight = 0;
    int          sent = 0;
    int          finished = 0;
    int          latency;
    int          refills;
    int          next = 0;
    int          late = 0;
    bit          stuck = 1'b0;
    longint      start = core_cycle;
    string       label = $sformatf("stream of %0d walks, index %0d", total, index);

    for (int g = 0; g < GROUPS; g++) begin
      pages[g] = model::new_gppn(lpid, -1, index + 256 * g);
      void'(model::host_map(lpid, pages[g], model::new_rpn(), 2'(g)));
      groups[g] = model::group_address(lpid, pages[g]);
      busy[g] = 1'b0;
    end
    wait_quiet();
    page_latency.delete();
    record_latency = 1'b1;

    while (finished < total && !stuck) begin

      // refill the walk contexts
      while (in_flight < walks && sent < total) begin
        while (busy[next])
          next = (next + 1) % GROUPS;
        busy[next] = 1'b1;
        reads_before[next] = u_l2.count_at(groups[next]);
        sent_cycle[next] = core_cycle;
        send(host_only(lpid, pages[next]));
        in_flight++;
        sent++;
      end
      @(posedge core_clk);

      // finished walks, and walks past the bound
      for (int g = 0; g < GROUPS; g++) begin
        if (!busy[g])
          continue;
        refills = int'(u_l2.count_at(groups[g]) - reads_before[g]);
        if (page_latency.exists(pages[g])) begin
          latency = page_latency[pages[g]];
          page_latency.delete(pages[g]);
          busy[g] = 1'b0;
          in_flight--;
          finished++;
          if (latency > cycle_bound || refills > refill_bound) begin
            late++;
            if (late <= 8)
              model::fail($sformatf("index_conflict: %s: walk on group %0d took %0d cycles with %0d refills (bounds %0d cycles, %0d refills)",
                             label, g, latency, refills, cycle_bound, refill_bound));
          end
          if (latency > worst_latency)
            worst_latency = latency;
          if (refills > worst_refills)
            worst_refills = refills;
        end else if (core_cycle - sent_cycle[g] > longint'(4 * cycle_bound)) begin
          model::fail($sformatf("index_conflict: %s: walk on group %0d unfinished after %0d cycles, %0d refills (bound %0d cycles)",
                         label, g, core_cycle - sent_cycle[g], refills, cycle_bound));
          stuck = 1'b1;
        end
      end
    end
    record_latency = 1'b0;
    $display("INFO index_conflict: %s: %0d finished in %0d cycles, %0d over the bounds, worst %0d cycles, most refills %0d",
             label, finished, core_cycle - start, late, worst_latency, worst_refills);

    if (stuck) begin
      req_queue.delete();
      core_reset_pulse();
      wait_quiet();
    end
  endtask

  task automatic test_index_conflict();
    bit [11:0] lpid = 12'(model::rand64());
    int        spacings[6] = '{0, 1, 2, 3, 5, 8};
    int        worst_latency = 0;
    int        worst_refills = 0;

    // 16 groups at every index
    setup(6'd12);

    // two walks, the second offered in each cycle of the first one's refill
    for (int spacing = 0; spacing <= int'(u_l2.latency) + 10; spacing++)
      conflict_round(lpid, 2, spacing, 1'b0, worst_latency, worst_refills);
    $display("INFO index_conflict: two walks: worst %0d cycles, most refills %0d", worst_latency, worst_refills);

    // ten walks, one per walk context
    worst_latency = 0;
    worst_refills = 0;
    foreach (spacings[i])
      conflict_round(lpid, 10, spacings[i], 1'b1, worst_latency, worst_refills);
    $display("INFO index_conflict: ten walks: worst %0d cycles, most refills %0d", worst_latency, worst_refills);

    // ten walks in flight, replaced as they finish
    worst_latency = 0;
    worst_refills = 0;
    conflict_stream(lpid, 100, worst_latency, worst_refills);
    check_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string       test_name = "random";
  string       fault_name;
  int unsigned seed      = 1;
  bit          finished  = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model::random_seed(seed);
    if ($value$plusargs("macro_fault=%s", fault_name)) begin
      foreach (macro_names[i])
        if (fault_name == macro_names[i])
          fault_map[i] = 1'b1;
      // Only the 256x34 model has the fault hook
      if (fault_map != 11'h100 && fault_map != 11'h400)
        model::fail($sformatf("+macro_fault=%s names neither hgc_tag nor pwc_tag", fault_name));
    end
    case (test_name)
      "sustained", "mbist", "core_reset", "cfg_reset": watchdog_ns = 60000.0;
      "sweep":                                         watchdog_ns = 400000.0;
      "reload_race":                                   watchdog_ns = 200000.0;
      "resets":                                        watchdog_ns = 260000.0;
      default:                                                   watchdog_ns = 40000.0;
    endcase

    // both resets from power-on, for the longer minimum. They fall just after time 0, so
    // the synchronizers see an asynchronous assertion from any initial state.
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #40.0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cfg_cycles(4);
    wait_cycles(4);

    case (test_name)
      "latency":    test_latency();
      "sustained":  test_sustained();
      "virus":      test_virus();
      "mbist":      test_mbist();
      "invalidate": test_invalidate();
      "counterexamples": begin
        test_counterexamples();
        test_index_conflict();
      end
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "resets": begin
        test_resets();
        test_reload_race(seed);
      end
      "regs":       test_regs();
      "sweep":      test_sweep();
      "random":     test_random();
      "reload_race": test_reload_race(seed);
      "index_conflict": test_index_conflict();
      default:      model::fail($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO %s: %0d responses (%0d faults), %0d invalidations, %0d L2 reads, seed %0d",
             test_name, responses, faults_total, inv_done, u_l2.reads, seed);
    $display("INFO %s: at most %0d walks in flight", test_name, most_in_flight);
    finished = 1'b1;
    $finish(0);
  end

  initial begin
    #1000.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    model::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    dump_state("watchdog");
    $finish(0);
  end

  final begin
    if (errors == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
  end

endmodule
