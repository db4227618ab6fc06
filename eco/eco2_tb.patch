--- a/tb/kmmu_l2_model.sv
+++ b/tb/kmmu_l2_model.sv
@@ -26,8 +26,11 @@
   bit          reorder        = 0;
   bit          check_address  = 1;
 
-  // Random beats offered while the core is in reset, which the unit must ignore
+  // Random beats offered while the core is in reset, which the unit must ignore. The
+  // core domain enters reset at the third edge that samples rst_n low, so the beats
+  // start at that edge.
   bit          noise_in_reset = 0;
+  int unsigned low_edges      = 0;
 
   // Reads held back: [4] host group reads, [3:0] guest entry reads by level
   bit [4:0]    hold_class     = 5'b0;
@@ -152,13 +155,14 @@
   always @(posedge clk) begin
     int     pick;
     int     choices[$];
+    low_edges = rst_n ? 0 : low_edges + 1;
     if (!rst_n) begin
       pool.delete();
       id_busy = 16'd0;
       sending = 1'b0;
       stalled = 1'b0;
       req_ready <= 1'b0;
-      rsp_valid <= noise_in_reset && model::chance(50);
+      rsp_valid <= noise_in_reset && low_edges >= 3 && model::chance(50);
       rsp_id <= 4'(model::rand64());
       rsp_data <= {model::rand64(), model::rand64(), model::rand64(), model::rand64()};
     end else begin
--- a/tb/kmmu_reg_driver.sv
+++ b/tb/kmmu_reg_driver.sv
@@ -38,6 +38,7 @@
   longint      cycle        = 0;
   longint      start        = 0;
   longint      reset_edge   = -100;
+  int unsigned low_edges    = 0;
   int unsigned issued       = 0;
   int unsigned completed    = 0;
   int unsigned max_latency  = 0;
@@ -106,9 +107,11 @@
     bit        ended;
     cycle++;
     ended = 1'b0;
+    low_edges = rst_n ? 0 : low_edges + 1;
 
-    // the port logic leaves reset three edges after the last one that saw rst_n low;
-    // an ack sampled here was launched before this edge, so this edge's sample counts later
+    // The port logic enters reset at the third edge that sees rst_n low and leaves it
+    // three edges after the last. An ack sampled here was launched before this edge, so
+    // this edge's sample counts later.
     ready_edge = reset_edge + 3;
 
     if (armed && !ack && rdata != 32'd0)
@@ -137,12 +140,13 @@
       active = 1'b0;
     end
 
-    if (!rst_n) begin
+    if (low_edges >= 3) begin
       reset_edge = cycle;
       armed = 1'b1;
     end
 
-    if (!rst_n && !start_in_reset) begin
+    // a transfer acknowledged before the port logic enters reset is carried out
+    if (low_edges >= 3 && !start_in_reset) begin
       if (active) begin
         results[completed] = 32'hDEAD_BEEF;
         completed++;
--- a/tb/kmmu_tb.sv
+++ b/tb/kmmu_tb.sv
@@ -213,6 +213,10 @@
   real         write_ack_ns       = 0.0;
   real         cfg_reset_ns       = 0.0;
 
+  // HPT registers written since the last cfg reset alone ([0] BASE_LO, [1] BASE_HI,
+  // [2] SIZE). Until all three are set, no configuration write reaches the core.
+  bit [2:0]    hpt_rewritten      = 3'b111;
+
   int          return_beat        = 0;
   int          launch_countdown   = -1;
   bit [3:0]    core_reset_history = 4'd0;
@@ -293,7 +297,11 @@
     bit recent_reset;
     int tag;
     in_reset = !core_rst_n;
-    recent_reset = |core_reset_history[2:0];
+
+    // The core domain enters reset at the third edge that samples core_rst_n low and
+    // leaves it at the third edge after the rise, so the ports are checked from the
+    // fourth edge of the reset to the third after it
+    recent_reset = core_reset_history[2];
 
     // nothing is offered or accepted while the core is in reset
     if (recent_reset) begin
@@ -642,8 +650,11 @@
     bit [31:0]   result;
     bit          config_write = config_register(address);
     bit          next_off = (address[11:2] == REG_CTRL[11:2]) ? value[0] : reg_ctrl[0];
+    bit [2:0]    hpt_bit = {address[11:2] == REG_SIZE[11:2], address[11:2] == REG_BASE_HI[11:2],
+                            address[11:2] == REG_BASE_LO[11:2]};
+    bit          held = (hpt_rewritten | hpt_bit) != 3'b111;
     int unsigned number;
-    if (config_write) begin
+    if (config_write && !held) begin
       transfer_number++;
       number = transfer_number;
       transfer_open = 1'b1;
@@ -653,6 +664,8 @@
     u_reg.access(1'b1, address, value, result);
     write_acked = (result != 32'hDEAD_BEEF);
     write_ack_ns = $realtime;
+    if (write_acked)
+      hpt_rewritten |= hpt_bit;
     if (address[11:2] == REG_BASE_LO[11:2])
       reg_base_lo = {value[31:7], 7'b0};
     if (address[11:2] == REG_BASE_HI[11:2])
@@ -661,7 +674,7 @@
       reg_size = {26'b0, value[5:0]};
     if (address[11:2] == REG_CTRL[11:2])
       reg_ctrl = {31'b0, value[0]};
-    if (config_write && result != 32'hDEAD_BEEF)
+    if (config_write && !held && result != 32'hDEAD_BEEF)
       fork
         begin
           automatic int unsigned pending_number = number;
@@ -737,15 +750,17 @@
     core_rst_n = 1'b1;
   endtask
 
-  // A cfg reset alone leaves the core its copies, but a transfer still open may be lost
-  task automatic cfg_reset_pulse();
+  // A cfg reset alone leaves the core its copies, which it keeps until the three HPT
+  // registers are written again. A transfer still open may be lost.
+  task automatic cfg_reset_pulse(real length_ns = 40.0);
     @(posedge cfg_clk);
     #9.8;
     cfg_rst_n = 1'b0;
     cfg_reset_ns = $realtime;
     transfer_number++;
     transfer_open = 1'b0;
-    #40.0;
+    hpt_rewritten = 3'b000;
+    #(length_ns);
     cfg_rst_n = 1'b1;
     reg_base_lo = 32'd0;
     reg_base_hi = 32'd0;
@@ -775,6 +790,55 @@
     reg_size = 32'd8;
   endtask
 
+  // Verdict of one case, whose misses model::fail has already counted
+  function automatic void case_verdict(string label, int unsigned errors_before, string figures);
+    if (errors == errors_before)
+      $display("PASS %s: %s", label, figures);
+    else
+      $display("FAIL %s: %0d errors, %s", label, errors - errors_before, figures);
+  endfunction
+
+  task automatic wait_quiet_within(int limit, string label);
+    longint start = core_cycle;
+    @(posedge core_clk);
+    while (!quiet() && core_cycle - start < limit)
+      @(posedge core_clk);
+    if (!quiet()) begin
+      model::fail($sformatf("%s: traffic still in flight %0d cycles later", label, limit));
+      dump_state(label);
+    end
+    wait_cycles(2);
+  endtask
+
+  // Register at a position of one of the six HPT write orders (0 HPT_BASE_LO,
+  // 1 HPT_BASE_HI, 2 HPT_SIZE)
+  function automatic int hpt_at(int unsigned order, int position);
+    int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
+    return orders[order % 6][position];
+  endfunction
+
+  function automatic string hpt_order_text(int unsigned order);
+    string names[3] = '{"HPT_BASE_LO", "HPT_BASE_HI", "HPT_SIZE"};
+    return $sformatf("%s, %s, %s", names[hpt_at(order, 0)], names[hpt_at(order, 1)], names[hpt_at(order, 2)]);
+  endfunction
+
+  // HPT register k written with the value in use
+  task automatic hpt_write(int k);
+    case (k)
+      0:       register_write(REG_BASE_LO, {hpt_base[24:0], 7'(model::rand64())});
+      1:       register_write(REG_BASE_HI, {16'(model::rand64()), hpt_base[40:25]});
+      default: register_write(REG_SIZE, {26'(model::rand64()), hpt_size});
+    endcase
+  endtask
+
+  // Rewrite after a cfg reset alone: the three HPT registers, then STATUS
+  task automatic rewrite_hpt(string label, int unsigned order = 0);
+    for (int position = 0; position < 3; position++)
+      hpt_write(hpt_at(order, position));
+    wait_cfg_cycles(11);
+    expect_reg(REG_STATUS, 32'h3, $sformatf("%s: STATUS after the rewrite", label));
+  endtask
+
   // BIST start write; miss_req_ready must be low a few cycles after it, through the end
   // of the run and until start is written 0 again
   task automatic bist_start();
@@ -1239,6 +1303,167 @@
   endtask
 
   // ==========================================================================
+  // Test: mbist, cancel of a pending run
+  // ==========================================================================
+
+  // A run made pending behind a group read that the L2 holds, then cancelled by a cfg
+  // reset alone (reset_ns above 0) or by a write of start 0. No run may follow, so the
+  // groups cached before still hit.
+  task automatic bist_cancel(bit [11:0] lpid, bit [35:0] cached, int delay, real reset_ns);
+    int unsigned errors_before = errors;
+    int unsigned count_before;
+    int unsigned reads_before;
+    bit [35:0]   page;
+    bit [47:0]   group;
+    bit [31:0]   value;
+    bit          left_pending = 1'b0;
+    bit          watching = 1'b1;
+    longint      start;
+    longint      reference = 0;
+    longint      response_at = -1;
+    longint      first_high = -1;
+    longint      fell = -1;
+    longint      deadline;
+    int          hit_latency;
+    string       ready_text;
+    response_t   got;
+    string       label;
+
+    if (reset_ns > 0.0)
+      label = $sformatf("BIST cancel by a %0.0f ns cfg reset, %0d cycles pending", reset_ns, delay);
+    else
+      label = $sformatf("BIST cancel by start 0, %0d cycles pending", delay);
+
+    // idle block, the cached page hitting, a new page alone in its group elsewhere
+    start = core_cycle;
+    while (miss_req_ready !== 1'b1 && core_cycle - start < 4000)
+      @(posedge core_clk);
+    wait_quiet();
+    run_one(host_only(lpid, cached), got);
+    do
+      page = model::lone_gppn(lpid);
+    while (model::host_cache_index(lpid, page) == model::host_cache_index(lpid, cached));
+    void'(model::host_map(lpid, page, model::new_rpn(), 2'b01));
+    group = model::group_address(lpid, page);
+
+    // group read held at the L2 port
+    u_l2.ready_percent = 0;
+    wait_cycles(2);
+    count_before = responses;
+    send(host_only(lpid, page));
+    start = core_cycle;
+    while (l2_req_valid !== 1'b1 && core_cycle - start < 200)
+      @(posedge core_clk);
+    if (l2_req_valid !== 1'b1)
+      model::fail($sformatf("%s: no group read presented", label));
+
+    // pending run
+    bist_start();
+    start = core_cycle;
+    while (miss_req_ready === 1'b1 && core_cycle - start < 20)
+      @(posedge core_clk);
+    if (miss_req_ready === 1'b1)
+      model::fail($sformatf("%s: miss_req_ready still high 20 cycles after the start write", label));
+    repeat (delay) begin
+      @(posedge core_clk);
+      if (miss_req_ready === 1'b1 || l2_req_valid !== 1'b1)
+        left_pending = 1'b1;
+    end
+    if (left_pending)
+      model::fail($sformatf("%s: miss_req_ready rose or the group read left before the cancel", label));
+
+    // cancel, then the read is taken and the walk completes
+    no_accept_from = -1;
+    fork
+      while (watching) begin
+        @(posedge core_clk);
+        if (miss_req_ready === 1'b1) begin
+          if (first_high < 0)
+            first_high = core_cycle;
+        end else if (first_high >= 0 && fell < 0)
+          fell = core_cycle;
+      end
+      begin
+        if (reset_ns > 0.0)
+          cfg_reset_pulse(reset_ns);
+        else
+          bist_finish();
+        reference = core_cycle;
+        u_l2.ready_percent = 100;
+        while (responses == count_before && core_cycle - reference < 600)
+          @(posedge core_clk);
+        if (responses != count_before)
+          response_at = core_cycle;
+        wait_cycles(300);
+        watching = 1'b0;
+      end
+    join
+
+    // miss_req_ready back within 20 cycles of the cancel or of the walk's response
+    deadline = ((response_at > reference) ? response_at : reference) + 20;
+    if (response_at < 0)
+      model::fail($sformatf("%s: no response for the held walk within 600 cycles", label));
+    if (first_high < 0) begin
+      model::fail($sformatf("%s: miss_req_ready still low 300 cycles after the walk", label));
+      while (miss_req_ready !== 1'b1 && core_cycle - reference < 6000)
+        @(posedge core_clk);
+      ready_text = $sformatf("miss_req_ready low until %0d cycles from the %s", core_cycle - reference,
+                             (reset_ns > 0.0) ? "release" : "reg_ack");
+    end else if (first_high > deadline)
+      model::fail($sformatf("%s: miss_req_ready rose %0d cycles after the cancel, %0d after the response (20)",
+                            label, first_high - reference, first_high - response_at));
+    if (fell >= 0)
+      model::fail($sformatf("%s: miss_req_ready fell again %0d cycles after the cancel", label, fell - reference));
+    if (first_high >= 0)
+      ready_text = $sformatf("miss_req_ready high %0d cycles from the %s", first_high - reference,
+                             (reset_ns > 0.0) ? "release" : "reg_ack");
+    register_read(REG_BIST_CTRL, value);
+    if ((value & 32'h501) != 32'd0)
+      model::fail($sformatf("%s: BIST_CTRL %h after the cancel (start, done and running 0)", label, value));
+
+    // the caches kept their valid bits, so both pages hit
+    if (reset_ns > 0.0)
+      rewrite_hpt(label);
+    reads_before = u_l2.count_at(group);
+    run_one(host_only(lpid, page), got);
+    hit_latency = last_latency;
+    if (last_latency != 6 || u_l2.count_at(group) != reads_before)
+      model::fail($sformatf("%s: the walked page took %0d cycles and %0d group reads after the cancel (6 and 0)",
+                            label, last_latency, u_l2.count_at(group) - reads_before));
+    run_one(host_only(lpid, cached), got);
+    if (last_latency != 6)
+      model::fail($sformatf("%s: the page cached before the start took %0d cycles (6)", label, last_latency));
+    register_read(REG_BIST_CTRL, value);
+    if ((value & 32'h501) != 32'd0)
+      model::fail($sformatf("%s: BIST_CTRL %h after the hits (start, done and running 0)", label, value));
+
+    case_verdict(label, errors_before,
+                 $sformatf("%s, walk response after %0d, hit in %0d cycles, BIST_CTRL %h",
+                           ready_text, response_at - reference, hit_latency, value));
+  endtask
+
+  task automatic test_bist_cancel();
+    bit [11:0] lpid = 12'(model::rand64());
+    bit [35:0] cached;
+    int        delays[4] = '{5, 47, 133, 300};
+    real       lengths[4] = '{40.0, 80.0, 57.0, 66.0};
+    response_t got;
+
+    u_l2.latency = 13;
+    u_l2.latency_spread = 0;
+    u_l2.reorder = 0;
+    u_l2.ready_percent = 100;
+    rsp_ready_percent = 100;
+    cached = model::new_data_page(lpid, 2'b10);
+    run_one(host_only(lpid, cached), got);
+    foreach (delays[i]) begin
+      bist_cancel(lpid, cached, delays[i], 0.0);
+      bist_cancel(lpid, cached, delays[i], lengths[i]);
+    end
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Test: invalidate
   // ==========================================================================
 
@@ -1993,6 +2218,171 @@
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Test: cfg_reset, rewrite of the configuration
+  // ==========================================================================
+
+  // Walks in flight through a cfg reset alone and the rewrite after it in HPT write order
+  // order, with CTRL written first if ctrl_first. The tables never change, so every
+  // response is the one they give.
+  task automatic rewrite_in_flight(bit ctrl_first, int unsigned order, string label);
+    int unsigned errors_before = errors;
+    int unsigned accepted_before;
+    int unsigned responses_before;
+    int          traffic_cycles = int'(model::urange(50, 150));
+    int          in_flight = 0;
+    bit          off = 1'(model::rand64());
+    longint      start;
+
+    // cold caches, then requests at full rate
+    invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
+    wait_quiet();
+    accepted_before = accepted;
+    responses_before = responses;
+    max_live = 10;
+    traffic_on = 1'b1;
+    wait_cycles(traffic_cycles);
+    traffic_on = 1'b0;
+    req_queue.delete();
+    start = core_cycle;
+    while (presenting && core_cycle - start < 2000)
+      @(posedge core_clk);
+
+    cfg_reset_pulse();
+    wait_cfg_cycles(3);
+    for (int t = 0; t < 16; t++)
+      if (live[t])
+        in_flight++;
+    if (ctrl_first)
+      register_write(REG_CTRL, {31'(model::rand64()), off});
+    rewrite_hpt(label, order);
+
+    wait_quiet_within(3000, label);
+    max_live = 16;
+    if (responses - responses_before != accepted - accepted_before)
+      model::fail($sformatf("%s: %0d responses for %0d requests", label, responses - responses_before,
+                            accepted - accepted_before));
+    if (in_flight == 0)
+      model::fail($sformatf("bench: %s had no walk in flight at the rewrite", label));
+    case_verdict(label, errors_before,
+                 $sformatf("writes %s, %0d cycles of traffic, %0d walks in flight at the first write, %0d responses checked",
+                           hpt_order_text(order), traffic_cycles, in_flight, responses - responses_before));
+    if (ctrl_first && off)
+      set_pwc_off(1'b0);
+  endtask
+
+  // A host entry removed after a cfg reset alone, while only the first written HPT
+  // registers of order have been rewritten. The invalidation must probe with the kept
+  // configuration, so the page faults once the rewrite is complete.
+  task automatic rewrite_stale_entry(int unsigned order, int written, string label);
+    int unsigned errors_before = errors;
+    bit [11:0]   lpid = 12'(model::rand64());
+    bit [5:0]    size = 6'(model::urange(12, 24));
+    bit [35:0]   page;
+    change_c     c;
+    response_t   got;
+
+    setup(size);
+    invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
+    page = model::new_data_page(lpid, 2'b11);
+    run_one(host_only(lpid, page), got);
+    run_one(host_only(lpid, page), got);
+    if (got.status != ST_OK || last_latency != 6)
+      model::fail($sformatf("bench: %s: page %h not cached (status %0d, %0d cycles)", label, page,
+                            got.status, last_latency));
+
+    cfg_reset_pulse();
+    wait_cfg_cycles(8);
+    for (int position = 0; position < written; position++)
+      hpt_write(hpt_at(order, position));
+    wait_cfg_cycles(11);
+    model::change_begin("host entry removed between HPT writes");
+    model::host_unmap(lpid, page);
+    c = model::change_end(1);
+    invalidate(INV_HOST, lpid, 7'd0, page, c);
+    for (int position = written; position < 3; position++)
+      hpt_write(hpt_at(order, position));
+    wait_cfg_cycles(11);
+    expect_reg(REG_STATUS, 32'h3, $sformatf("%s: STATUS", label));
+
+    run_one(host_only(lpid, page), got);
+    if (got.status != ST_HOST)
+      model::fail($sformatf("%s: page %h gave status %0d rpn %h after its entry was invalidated (host fault)",
+                            label, page, got.status, got.rpn));
+    case_verdict(label, errors_before,
+                 $sformatf("writes %s with the invalidation after %0d, base %h, size %0d, status %0d",
+                           hpt_order_text(order), written, {hpt_base, 7'b0}, size, got.status));
+  endtask
+
+  // STATUS read after a cfg reset alone, raised in the reset and held (start 0) or raised
+  // at the first, second or third cfg_clk edge after the release
+  task automatic status_after_cfg_reset(real length_ns, int start);
+    int unsigned errors_before = errors;
+    int unsigned number;
+    bit [31:0]   value;
+    string       label = $sformatf("STATUS after a %0.0f ns cfg reset, read from cycle %0d", length_ns, start);
+
+    wait_cfg_cycles(12);
+    expect_reg(REG_STATUS, 32'h3, $sformatf("%s: STATUS before", label));
+    // the cfg domain is in reset from the third edge after the fall
+    fork
+      cfg_reset_pulse(length_ns);
+      if (start == 0) begin
+        @(negedge cfg_rst_n);
+        wait_cfg_cycles(3);
+        #1.0;
+        u_reg.start_in_reset = 1'b1;
+        number = u_reg.post(1'b0, REG_STATUS, 32'd0);
+      end
+    join
+
+    // The driver raises a posted command at the next edge, so the post waits past the edge
+    if (start > 1) begin
+      wait_cfg_cycles(start - 1);
+      #1.0;
+    end
+    if (start > 0)
+      number = u_reg.post(1'b0, REG_STATUS, 32'd0);
+    wait (u_reg.completed > number);
+    u_reg.start_in_reset = 1'b0;
+    value = u_reg.result_of(number);
+    if (value != 32'h3)
+      model::fail($sformatf("%s: first reg_ack gave %h (3)", label, value));
+    case_verdict(label, errors_before, $sformatf("first reg_ack gave %h", value));
+  endtask
+
+  task automatic test_cfg_rewrite();
+    real   lengths[3] = '{40.0, 63.0, 80.0};
+    string label;
+
+    setup(6'(model::urange(12, 24)));
+    pool.delete();
+    build_traffic(16);
+    u_l2.latency_spread = 0;
+    u_l2.reorder = 0;
+    rsp_ready_percent = 100;
+    // in order, then with HPT_SIZE first and HPT_BASE_LO last
+    for (int k = 0; k < 4; k++) begin
+      if (k[0])
+        label = $sformatf("walks across a cfg reset and a rewrite with CTRL first, round %0d", k / 2);
+      else
+        label = $sformatf("walks across a cfg reset and a rewrite, round %0d", k / 2);
+      rewrite_in_flight(k[0], (k < 2) ? 0 : (k == 2) ? 5 : 3, label);
+    end
+
+    // The cache tag holds the group number without the base, so the probe shows a lost
+    // size but not a lost base. The partial rewrites therefore leave HPT_SIZE last.
+    rewrite_stale_entry(0, 1, "stale entry across a partial rewrite, round 0");
+    rewrite_stale_entry(2, 1, "stale entry across a partial rewrite, round 1");
+    rewrite_stale_entry(2, 2, "stale entry across a partial rewrite, round 2");
+
+    foreach (lengths[i])
+      for (int start = 0; start < 4; start++)
+        status_after_cfg_reset(lengths[i], start);
+    rewrite_hpt("STATUS cases");
+    check_counters();
+  endtask
+
   task automatic test_resets();
     bit [40:0]   base = random_base();
     bit [5:0]    sizes[2] = '{6'd9, 6'd10};
@@ -3381,8 +3771,8 @@
       default:                                                   watchdog_ns = 40000.0;
     endcase
 
-    // both resets from power-on, for the longer minimum. They fall just after time 0, so
-    // the synchronizers see an asynchronous assertion from any initial state.
+    // both resets from power-on, for the longer minimum. They fall just after time 0
+    // with both clocks running, so the synchronizers sample them from any initial state.
     #0.1;
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -3396,14 +3786,20 @@
       "latency":    test_latency();
       "sustained":  test_sustained();
       "virus":      test_virus();
-      "mbist":      test_mbist();
+      "mbist": begin
+        test_mbist();
+        test_bist_cancel();
+      end
       "invalidate": test_invalidate();
       "counterexamples": begin
         test_counterexamples();
         test_index_conflict();
       end
       "core_reset": test_core_reset();
-      "cfg_reset":  test_cfg_reset();
+      "cfg_reset": begin
+        test_cfg_reset();
+        test_cfg_rewrite();
+      end
       "resets": begin
         test_resets();
         test_ctrl_resets();
--- a/tb/kmmu_reset_x_tb.v
+++ b/tb/kmmu_reset_x_tb.v
@@ -130,14 +130,16 @@
   // ==========================================================================
 
   initial begin
-    // both resets together, each for its own minimum length
+    // both resets together: the cfg reset for its minimum length, and the
+    // core reset until 3 cfg_clk cycles after cfg_rst_n falls, as the
+    // specification's power-on rule asks (section 13.1)
     #2.0;
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
-    #8.888;
+    #30.888;
     core_rst_n = 1'b1;
     core_armed = 1'b1;
-    #31.112;
+    #9.112;
     cfg_rst_n = 1'b1;
     cfg_armed = 1'b1;
     #400.0;
