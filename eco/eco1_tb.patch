--- a/tb/kmmu_l2_model.sv
+++ b/tb/kmmu_l2_model.sv
@@ -119,6 +119,8 @@
 
     id_busy[r.id] = 1'b1;
     id_class[r.id] = read_class;
+    if (read_class != 4'b0000)
+      guest_read_cycle[model::guest_read_key(read_class, data[47:0])] = core_cycle;
     class_reads[read_class]++;
     pool.push_back(r);
     reads++;
--- a/tb/kmmu_ref_model.sv
+++ b/tb/kmmu_ref_model.sv
@@ -67,6 +67,13 @@
   bit [31:0] reg_base_lo = 32'd0;
   bit [31:0] reg_base_hi = 32'd0;
   bit [31:0] reg_size    = 32'd8;
+  bit [31:0] reg_ctrl    = 32'd0;
+
+  // The core's copy of CTRL.pwc_off. While pwc_off_known is 0, a transfer or a cfg reset
+  // may have left either value in the core. Every lookup from cycle pwc_off_since samples it.
+  bit        pwc_off       = 1'b0;
+  bit        pwc_off_known = 1'b1;
+  longint    pwc_off_since = 0;
 
   // ==========================================================================
   // Memory image and pending changes
@@ -78,6 +85,9 @@
   // 4 KiB pages already holding table or host-table data
   bit        page_used [longint unsigned];
 
+  // Last cycle in which the L2 took a guest entry read, by class and address
+  longint    guest_read_cycle [longint unsigned];
+
   class change_c;
     bit [47:0] address[$];
     bit [63:0] old_value[$];
@@ -455,6 +465,53 @@
       return ok;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Page-walk cache off
+    // ------------------------------------------------------------------------
+
+    static function automatic longint unsigned guest_read_key(bit [3:0] read_class, bit [47:0] address);
+      return longint'({read_class, address});
+    endfunction
+
+    // Every guest lookup of a walk accepted in cycle accept is forced to miss
+    static function automatic bit pwc_forced(longint accept);
+      return pwc_off_known && pwc_off && pwc_off_since <= accept;
+    endfunction
+
+    // A walk whose guest lookups all missed has read each guest level that it reached
+    // over L2 since its acceptance, in some mix of unsettled changes that gives its response
+    static function automatic bit guest_levels_read(request_t r, response_t got, longint accept);
+      int unsigned     variants;
+      walk_t           w;
+      bit              all_read;
+      longint unsigned key;
+      bit [3:0]        read_class;
+      build_view(int'(r.tag), 0);
+      variants = 1 << view.size();
+      for (int unsigned mask = 0; mask < variants; mask++) begin
+        view_mask = ~mask;
+        w = walk(r);
+        if (walk_response(r, w) != got)
+          continue;
+        all_read = 1;
+        for (int i = 0; i < 4; i++)
+          if (i < int'(w.guest_steps)) begin
+            read_class = 4'b1000 >> i;
+            key = guest_read_key(read_class, w.guest_address[i]);
+            if (!guest_read_cycle.exists(key) || guest_read_cycle[key] < accept)
+              all_read = 0;
+          end
+        if (all_read) begin
+          view.delete();
+          view_mask = 0;
+          return 1;
+        end
+      end
+      view.delete();
+      view_mask = 0;
+      return 0;
+    endfunction
+
     // L2 read that some outstanding walk can make
     static function automatic bit l2_read_expected(bit [47:0] address, bit [3:0] read_class);
       int unsigned variants;
--- a/tb/kmmu_tb.sv
+++ b/tb/kmmu_tb.sv
@@ -131,6 +131,7 @@
   localparam bit [11:0] REG_BIST_CTRL   = 12'h010;
   localparam bit [11:0] REG_BIST_RESULT = 12'h014;
   localparam bit [11:0] REG_STATUS      = 12'h018;
+  localparam bit [11:0] REG_CTRL        = 12'h01C;
   localparam bit [11:0] REG_COUNT_WALKS = 12'h020;
   localparam bit [11:0] REG_COUNT_FAULT = 12'h024;
   localparam bit [11:0] REG_COUNT_INVAL = 12'h028;
@@ -180,6 +181,7 @@
   longint      latency_sum       = 0;
   response_t   last_response     = '0;
   longint      taken_cycle[16];
+  int unsigned forced_walks      = 0;
 
   // latency of each host-only response by its page, while a test asks for it
   bit          record_latency    = 1'b0;
@@ -204,6 +206,13 @@
                                       "hgc_tag", "pwc_data", "pwc_tag"};
   bit [10:0]   fault_map          = 11'd0;
 
+  // configuration transfers and pwc_off
+  int unsigned transfer_number    = 0;
+  bit          transfer_open      = 1'b0;
+  bit          write_acked        = 1'b0;
+  real         write_ack_ns       = 0.0;
+  real         cfg_reset_ns       = 0.0;
+
   int          return_beat        = 0;
   int          launch_countdown   = -1;
   bit [3:0]    core_reset_history = 4'd0;
@@ -242,6 +251,12 @@
     if (!model::response_allowed(r, got, expected))
       model::fail($sformatf("wrong response for %s: got %s, expected %s", model::request_text(r),
                      model::response_text(got), model::response_text(expected)));
+    else if (!r.kind && model::pwc_forced(accept_cycle[got.tag])) begin
+      forced_walks++;
+      if (!model::guest_levels_read(r, got, accept_cycle[got.tag]))
+        model::fail($sformatf("walk accepted in cycle %0d with pwc_off 1 skipped a guest level read: %s",
+                       accept_cycle[got.tag], model::request_text(r)));
+    end
     last_latency = int'(rsp_first_cycle - accept_cycle[got.tag]);
     latency_sum += longint'(last_latency);
     if (record_latency && r.kind)
@@ -535,6 +550,39 @@
     wait_quiet();
   endtask
 
+  // A repeated walk shows the core's pwc_off at the L2 port: its three table levels are
+  // read only while every guest lookup is forced to miss
+  task automatic pwc_probe(request_t r, string label, output bit off);
+    response_t   got;
+    int unsigned guest_before;
+    int unsigned leaf_before;
+    run_one(r, got);
+    guest_before = u_l2.guest_reads;
+    leaf_before = u_l2.leaf_reads;
+    run_one(r, got);
+    off = (u_l2.guest_reads - guest_before == 3);
+    if (u_l2.leaf_reads - leaf_before != 1 || (u_l2.guest_reads != guest_before && !off))
+      model::fail($sformatf("%s: repeated walk made %0d table reads and %0d leaf reads (0 or 3, and 1)",
+                     label, u_l2.guest_reads - guest_before, u_l2.leaf_reads - leaf_before));
+  endtask
+
+  task automatic expect_pwc_off(request_t r, bit expected, string label);
+    bit off;
+    pwc_probe(r, label, off);
+    if (off != expected)
+      model::fail($sformatf("%s: the core uses pwc_off %0d, expected %0d", label, off, expected));
+  endtask
+
+  // Conflict-free probe walk
+  function automatic request_t probe_walk(space_t s);
+    bit [35:0] vpn;
+    do
+      vpn = 36'(model::rand64());
+    while (!walk_conflict_free(nested(s, vpn)));
+    model::guest_map(s.lpid, s.root, vpn, model::new_data_page(s.lpid, 2'b11), 2'b11);
+    return nested(s, vpn);
+  endfunction
+
   task automatic post_invalidation(bit [1:0] kind, bit [11:0] lpid, bit [6:0] ctx, bit [35:0] page,
                                    change_c settles, int launch_class = -1, int launch_delay = 0);
     inv_item item = new;
@@ -570,16 +618,76 @@
     u_reg.reg_read(address, value);
   endtask
 
+  function automatic bit config_register(bit [11:0] address);
+    return address[11:2] == REG_BASE_LO[11:2] || address[11:2] == REG_BASE_HI[11:2]
+        || address[11:2] == REG_SIZE[11:2] || address[11:2] == REG_CTRL[11:2];
+  endfunction
+
+  // The core uses a written configuration no later than 10 cfg_clk cycles after its
+  // reg_ack. A later write or a cfg reset takes over the pending value.
+  task automatic settle_transfer(int unsigned number);
+    wait_cfg_cycles(10);
+    if (number != transfer_number)
+      return;
+    transfer_open = 1'b0;
+    if (!pwc_off_known || pwc_off != reg_ctrl[0]) begin
+      pwc_off = reg_ctrl[0];
+      pwc_off_known = 1'b1;
+      pwc_off_since = core_cycle;
+    end
+  endtask
+
+  // Every configuration write sends pwc_off with the host table registers
   task automatic register_write(bit [11:0] address, bit [31:0] value);
-    u_reg.reg_write(address, value);
+    bit [31:0]   result;
+    bit          config_write = config_register(address);
+    bit          next_off = (address[11:2] == REG_CTRL[11:2]) ? value[0] : reg_ctrl[0];
+    int unsigned number;
+    if (config_write) begin
+      transfer_number++;
+      number = transfer_number;
+      transfer_open = 1'b1;
+      if (!(pwc_off_known && pwc_off == next_off))
+        pwc_off_known = 1'b0;
+    end
+    u_reg.access(1'b1, address, value, result);
+    write_acked = (result != 32'hDEAD_BEEF);
+    write_ack_ns = $realtime;
     if (address[11:2] == REG_BASE_LO[11:2])
       reg_base_lo = {value[31:7], 7'b0};
     if (address[11:2] == REG_BASE_HI[11:2])
       reg_base_hi = {16'b0, value[15:0]};
     if (address[11:2] == REG_SIZE[11:2])
       reg_size = {26'b0, value[5:0]};
+    if (address[11:2] == REG_CTRL[11:2])
+      reg_ctrl = {31'b0, value[0]};
+    if (config_write && result != 32'hDEAD_BEEF)
+      fork
+        begin
+          automatic int unsigned pending_number = number;
+          settle_transfer(pending_number);
+        end
+      join_none
   endtask
 
+  // CTRL write in use by the core
+  task automatic set_pwc_off(bit off);
+    longint start = core_cycle;
+    register_write(REG_CTRL, {31'(model::rand64()), off});
+    while (!(pwc_off_known && pwc_off == off) && core_cycle - start < 1000)
+      @(posedge core_clk);
+    if (!(pwc_off_known && pwc_off == off))
+      model::fail("bench: CTRL write never settled");
+  endtask
+
+  // A core reset reloads the registers as they stand, unless a transfer is still open
+  always @(posedge core_rst_n)
+    if (!transfer_open) begin
+      pwc_off = reg_ctrl[0];
+      pwc_off_known = 1'b1;
+      pwc_off_since = core_cycle;
+    end
+
   task automatic expect_reg(bit [11:0] address, bit [31:0] value, string what);
     bit [31:0] got;
     register_read(address, got);
@@ -629,15 +737,20 @@
     core_rst_n = 1'b1;
   endtask
 
+  // A cfg reset alone leaves the core its copies, but a transfer still open may be lost
   task automatic cfg_reset_pulse();
     @(posedge cfg_clk);
     #9.8;
     cfg_rst_n = 1'b0;
+    cfg_reset_ns = $realtime;
+    transfer_number++;
+    transfer_open = 1'b0;
     #40.0;
     cfg_rst_n = 1'b1;
     reg_base_lo = 32'd0;
     reg_base_hi = 32'd0;
     reg_size = 32'd8;
+    reg_ctrl = 32'd0;
   endtask
 
   task automatic both_reset_pulse(bit core_short);
@@ -646,6 +759,9 @@
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     core_resets++;
+    transfer_number++;
+    transfer_open = 1'b0;
+    reg_ctrl = 32'd0;
     if (core_short) begin
       #(8.0 * period_ns);
       core_rst_n = 1'b1;
@@ -902,20 +1018,38 @@
   // Test: sustained
   // ==========================================================================
 
-  task automatic sustained_phase(space_t s, bit [35:0] vpn_base, string label, output real interval);
+  // With the page-walk cache on, only the first walks in flight read the shared table
+  // levels. With it off, every walk reads each of them once.
+  task automatic sustained_phase(space_t s, bit [35:0] vpn_base, string label, real limit, output real interval);
     int unsigned first = responses;
     longint      latency_before = latency_sum;
+    int unsigned class_before[4];
+    int unsigned reads;
+    bit          off = pwc_off_known && pwc_off;
     localparam int WARM = 256;
     localparam int MEASURED = 1024;
-    for (int i = 0; i < WARM + MEASURED + 16; i++)
+    localparam int TOTAL = WARM + MEASURED + 16;
+    for (int level = 1; level <= 4; level++)
+      class_before[level - 1] = u_l2.class_reads[4'b0001 << (level - 1)];
+    for (int i = 0; i < TOTAL; i++)
       send(nested(s, vpn_base | 36'(i % 64)));
     wait_quiet();
     interval = real'(response_cycle[first + WARM + MEASURED] - response_cycle[first + WARM]) / real'(MEASURED);
     $display("INFO sustained %s: mean walk latency %0.2f cycles over the run", label,
              real'(latency_sum - latency_before) / real'(responses - first));
     $display("INFO sustained %s: %0.3f cycles per translation", label, interval);
-    if (interval > 9.0)
-      model::fail($sformatf("sustained %s: %0.3f cycles per translation (9 or fewer)", label, interval));
+    if (limit > 0.0 && interval > limit)
+      model::fail($sformatf("sustained %s: %0.3f cycles per translation (%0.1f or fewer)", label, interval, limit));
+
+    for (int level = 1; level <= 4; level++) begin
+      reads = u_l2.class_reads[4'b0001 << (level - 1)] - class_before[level - 1];
+      $display("INFO sustained %s: %0d level-%0d reads for %0d walks", label, reads, level, TOTAL);
+      if ((level == 1 || off) && reads != TOTAL)
+        model::fail($sformatf("sustained %s: %0d level-%0d reads for %0d walks (one each)", label, reads, level, TOTAL));
+      if (level > 1 && !off && reads > 10)
+        model::fail($sformatf("sustained %s: %0d level-%0d reads, so the page-walk cache missed (10 or fewer)",
+                       label, reads, level));
+    end
   endtask
 
   task automatic test_sustained();
@@ -923,8 +1057,13 @@
     space_t    s;
     bit [35:0] finals[32];
     bit [35:0] vpn_base;
+    bit [35:0] low_base;
     real       low_interval;
     real       high_interval;
+    request_t  r;
+    response_t got;
+    int unsigned guest_before;
+    int unsigned leaf_before;
 
     setup(6'd8);
     s = new_space(lpid, 7'(model::rand64()));
@@ -932,22 +1071,51 @@
       finals[i] = model::new_data_page(lpid, 2'(model::urange(0, 3)));
 
     // lowest gigabyte: level-4 and level-3 prefixes are zero
-    vpn_base = {18'd0, 9'h0C3, 9'd0};
+    low_base = {18'd0, 9'h0C3, 9'd0};
     for (int i = 0; i < 64; i++)
-      model::guest_map(lpid, s.root, vpn_base | 36'(i), finals[i % 32], 2'(model::urange(0, 3)));
-    sustained_phase(s, vpn_base, "low addresses", low_interval);
+      model::guest_map(lpid, s.root, low_base | 36'(i), finals[i % 32], 2'(model::urange(0, 3)));
+    sustained_phase(s, low_base, "low addresses", 9.0, low_interval);
 
     do
       vpn_base = {27'(model::rand64()), 9'd0};
     while (!walk_conflict_free(nested(s, vpn_base)));
     for (int i = 0; i < 64; i++)
       model::guest_map(lpid, s.root, vpn_base | 36'(i), finals[(i + 7) % 32], 2'(model::urange(0, 3)));
-    sustained_phase(s, vpn_base, "high addresses", high_interval);
+    sustained_phase(s, vpn_base, "high addresses", 9.0, high_interval);
 
     $display("INFO sustained: %0d of %0d L2 returns started late because the return bus was busy",
              u_l2.late, u_l2.reads);
     $display("FIGURE sustained_interval_cycles %0.3f",
              (low_interval > high_interval) ? low_interval : high_interval);
+
+    // same workload, PWC off
+    set_pwc_off(1'b1);
+    $display("INFO sustained: pwc_off 1 in use from cycle %0d", core_cycle);
+    sustained_phase(s, low_base, "low addresses, PWC off", 0.0, low_interval);
+    sustained_phase(s, vpn_base, "high addresses, PWC off", 0.0, high_interval);
+    $display("FIGURE sustained_interval_pwc_off_cycles %0.3f",
+             (low_interval > high_interval) ? low_interval : high_interval);
+
+    // Fills made while the cache is off keep it current, so a walk seen only then hits
+    // as soon as pwc_off is cleared, without an invalidation
+    do
+      r = probe_walk(s);
+    while (model::pwc_index(r.vpn, 4) == model::pwc_index(vpn_base, 4)
+           || model::pwc_index(r.vpn, 3) == model::pwc_index(vpn_base, 3)
+           || model::pwc_index(r.vpn, 2) == model::pwc_index(vpn_base, 2));
+    guest_before = u_l2.guest_reads;
+    run_one(r, got);
+    if (u_l2.guest_reads - guest_before != 3)
+      model::fail($sformatf("sustained: new walk with pwc_off 1 made %0d table reads (3)", u_l2.guest_reads - guest_before));
+    set_pwc_off(1'b0);
+    for (int k = 0; k < 2; k++) begin
+      guest_before = u_l2.guest_reads;
+      leaf_before = u_l2.leaf_reads;
+      run_one(k ? nested(s, vpn_base | 36'(5)) : r, got);
+      if (u_l2.guest_reads != guest_before || u_l2.leaf_reads - leaf_before != 1 || (k == 0 && last_latency != 64))
+        model::fail($sformatf("sustained: walk %0d after pwc_off was cleared made %0d table reads in %0d cycles (none, 64)",
+                       k, u_l2.guest_reads - guest_before, last_latency));
+    end
     check_counters();
   endtask
 
@@ -1011,6 +1179,8 @@
     response_t   got;
     int unsigned count_before;
     int unsigned guest_before;
+    request_t    probe;
+    bit [31:0]   value;
 
     setup(6'd8);
     s = new_space(lpid, 7'(model::rand64()));
@@ -1038,6 +1208,21 @@
     if (u_l2.guest_reads - guest_before != 3)
       model::fail($sformatf("walk after memory BIST made %0d non-leaf reads (3)", u_l2.guest_reads - guest_before));
 
+    // CTRL written during the run
+    probe = probe_walk(s);
+    expect_pwc_off(probe, 1'b0, "before a CTRL write in memory BIST");
+    bist_start();
+    wait_cycles(600);
+    register_write(REG_CTRL, 32'h1);
+    wait_cfg_cycles(12);
+    do
+      register_read(REG_BIST_CTRL, value);
+    while (!value[8]);
+    bist_finish();
+    expect_pwc_off(probe, 1'b1, "after a CTRL write in memory BIST");
+    set_pwc_off(1'b0);
+    expect_pwc_off(probe, 1'b0, "after CTRL was cleared");
+
     // traffic in flight, with slow L2 returns
     u_l2.latency = 30;
     u_l2.latency_spread = 20;
@@ -1079,6 +1264,167 @@
       model::fail("held response lost");
   endtask
 
+  // Invalidations made while pwc_off is 1 must still clear the page-walk cache, so the
+  // first walks after it is cleared read the changed entries
+  task automatic pwc_off_clears(bit [11:0] lpid);
+    space_t    s = new_space(lpid, 7'h45);
+    request_t  r;
+    bit [35:0] table_gppn;
+    bit [35:0] final_gppn;
+    bit [1:0]  kinds[3] = '{INV_GUEST, INV_PARTITION, INV_GLOBAL};
+    change_c   c;
+    response_t got;
+    for (int k = 0; k < 3; k++) begin
+      set_pwc_off(1'b0);
+      r = probe_walk(s);
+      run_one(r, got);
+      set_pwc_off(1'b1);
+      run_one(r, got);
+      table_gppn = model::new_table(lpid);
+      final_gppn = model::new_data_page(lpid, 2'(k));
+      model::change_begin("level-2 entry moved with the cache off");
+      model::guest_set(lpid, s.root, r.vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
+      model::guest_map(lpid, s.root, r.vpn, final_gppn, 2'b11);
+      c = model::change_end(1);
+      invalidate(kinds[k], lpid, s.ctx, r.vpn, c);
+      set_pwc_off(1'b0);
+      run_one(r, got);
+      if (got.gppn != final_gppn)
+        model::fail($sformatf("invalidation of kind %0d made with pwc_off 1 left the old level-2 entry cached", kinds[k]));
+    end
+  endtask
+
+  // pwc_off flipped in mid-traffic beside guest, partition and global invalidations,
+  // each launched in a cycle around a PWC fill of level 2, 3 or 4. The two walks of the
+  // conflicting pair differ only in vpn[35], so they evict each other at every level and
+  // fills continue whatever pwc_off is.
+  task automatic pwc_off_traffic(bit [11:0] lpid);
+    space_t    s = new_space(lpid, 7'h44);
+    bit [35:0] vpns[$];
+    bit [35:0] unique_vpns[8];
+    bit [35:0] bases[2];
+    bit [35:0] pair;
+    bit [35:0] vpn;
+    bit [35:0] table_gppn;
+    bit [1:0]  kind;
+    bit [3:0]  launch;
+    int unsigned responses_before = responses;
+    int unsigned forced_before = forced_walks;
+    int        level;
+    int        prefix_low;
+    change_c   c;
+    request_t  saved[$] = pool;
+    response_t got;
+
+    pair = 36'(model::rand64());
+    vpns.push_back(pair);
+    vpns.push_back(pair ^ 36'h8_0000_0000);
+    foreach (bases[b]) begin
+      bases[b] = 36'(model::rand64()) & ~36'h1FF;
+      for (int i = 0; i < 4; i++)
+        vpns.push_back(bases[b] | 36'(i * 37));
+    end
+    foreach (unique_vpns[u]) begin
+      unique_vpns[u] = 36'(model::rand64());
+      vpns.push_back(unique_vpns[u]);
+    end
+    pool.delete();
+    foreach (vpns[i]) begin
+      model::guest_map(lpid, s.root, vpns[i], model::new_data_page(lpid, 2'(i)), 2'(i));
+      pool.push_back(nested(s, vpns[i]));
+    end
+    pool.push_back(nested(s, vpns[0]));
+    pool.push_back(nested(s, vpns[1]));
+
+    $display("INFO invalidate: pwc_off in mid-traffic at cycle %0d", core_cycle);
+    traffic_depth = 6;
+    traffic_on = 1'b1;
+    wait_cycles(200);
+    for (int round = 0; round < 18; round++) begin
+      kind = (round % 3 == 0) ? INV_GUEST : (round % 3 == 1) ? INV_PARTITION : INV_GLOBAL;
+      launch = 4'b0010 << ((round / 3) % 3);
+
+      // A guest invalidation covers one vpn, so it moves the level-2 entry of a vpn that
+      // shares none of it. The others move a level-3 or level-4 entry under shared walks
+      // and remap every vpn below it.
+      model::change_begin("table entry moved beside a pwc_off change");
+      if (kind == INV_GUEST) begin
+        vpn = unique_vpns[round % 8];
+        table_gppn = model::new_table(lpid);
+        model::guest_set(lpid, s.root, vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
+        model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'(round)), 2'(round));
+      end else begin
+        vpn = bases[round % 2];
+        level = 3 + (round / 2) % 2;
+        prefix_low = (level == 4) ? 27 : 18;
+        table_gppn = model::new_table(lpid);
+        model::guest_set(lpid, s.root, vpn, level, model::guest_entry(1'b1, table_gppn, 2'b00));
+        foreach (vpns[i])
+          if ((vpns[i] >> prefix_low) == (vpn >> prefix_low))
+            model::guest_map(lpid, s.root, vpns[i], model::new_data_page(lpid, 2'(i)), 2'(round + i));
+      end
+      c = model::change_end(1);
+      fork
+        post_invalidation(kind, lpid, s.ctx, vpn, c, launch, round % 6);
+        if (round % 4 != 3) begin
+          wait_cycles(model::urange(0, 80));
+          register_write(REG_CTRL, {31'(model::rand64()), !reg_ctrl[0]});
+        end
+      join
+      wait_invalidations();
+      wait_cycles(model::urange(100, 400));
+    end
+    traffic_on = 1'b0;
+    traffic_depth = 3;
+    wait_quiet();
+    $display("INFO invalidate: %0d responses in 18 rounds of pwc_off changes, %0d of them from walks forced to miss throughout",
+             responses - responses_before, forced_walks - forced_before);
+
+    // final tables, then hits again
+    set_pwc_off(1'b0);
+    foreach (vpns[i])
+      run_one(nested(s, vpns[i]), got);
+    expect_pwc_off(probe_walk(s), 1'b0, "after pwc_off in mid-traffic");
+    pool = saved;
+  endtask
+
+  // Counterexample 5.4 with the cache off: the walk that is forced to miss reads the old
+  // level-2 entry while the cache still holds it, and a guest invalidation is launched in
+  // each cycle around its fill. After pwc_off is cleared the new entry must be used.
+  task automatic pwc_off_fill_race(bit [11:0] lpid);
+    space_t      s = new_space(lpid, 7'h46);
+    bit [35:0]   vpn;
+    bit [35:0]   table_gppn;
+    bit [35:0]   final_gppn;
+    int unsigned reads_before;
+    change_c     c;
+    response_t   got;
+    for (int delay = 0; delay < 6; delay++) begin
+      vpn = 36'(model::rand64());
+      model::guest_map(lpid, s.root, vpn, model::new_data_page(lpid, 2'b11), 2'b11);
+      set_pwc_off(1'b0);
+      run_one(nested(s, vpn), got);
+      set_pwc_off(1'b1);
+      table_gppn = model::new_table(lpid);
+      final_gppn = model::new_data_page(lpid, 2'b10);
+      model::write64(model::entry_address(lpid, table_gppn, model::table_index(vpn, 1)),
+                     model::guest_entry(1'b1, final_gppn, 2'b11));
+      reads_before = u_l2.class_reads[4'b0010];
+      send(nested(s, vpn));
+      while (u_l2.class_reads[4'b0010] == reads_before)
+        @(posedge core_clk);
+      model::change_begin("level-2 entry moved after the L2 took it, cache off");
+      model::guest_set(lpid, s.root, vpn, 2, model::guest_entry(1'b1, table_gppn, 2'b00));
+      c = model::change_end(1);
+      post_invalidation(INV_GUEST, lpid, s.ctx, vpn, c, 4'b0010, delay);
+      wait_quiet();
+      set_pwc_off(1'b0);
+      run_one(nested(s, vpn), got);
+      if (got.gppn != final_gppn)
+        model::fail($sformatf("fill race with pwc_off 1, launch %0d: walk used the old level-2 entry", delay));
+    end
+  endtask
+
   task automatic test_invalidate();
     bit [11:0]   lpid_a;
     bit [11:0]   lpid_b;
@@ -1344,6 +1690,15 @@
     for (int i = 0; i < 16; i++)
       send(nested(sb, vpns[i]));
     wait_quiet();
+    rsp_ready_percent = 100;
+
+    $display("INFO invalidate: page-walk cache off at cycle %0d", core_cycle);
+    pwc_off_clears(lpid_a);
+    pwc_off_fill_race(lpid_a);
+    u_l2.latency_spread = 12;
+    u_l2.reorder = 1;
+    rsp_ready_percent = 85;
+    pwc_off_traffic(lpid_a);
     check_counters();
   endtask
 
@@ -1716,13 +2071,212 @@
     check_counters();
   endtask
 
+
+  // ==========================================================================
+  // Test: resets around a CTRL write
+  // ==========================================================================
+
+  // Core reset of the minimum length. The probe walk and a global invalidation wait at
+  // their ports from the assertion, so both are offered in the first cycle after it.
+  task automatic ctrl_core_reset(request_t probe);
+    real phase = $realtime - 0.556 - period_ns * $floor(($realtime - 0.556) / period_ns);
+
+    // an assertion on a core_clk edge leaves the bench's port checks a cycle early
+    if (phase < 0.15 || phase > period_ns - 0.15)
+      #0.3;
+    core_rst_n = 1'b0;
+    core_resets++;
+    if (!presenting) begin
+      req_queue.delete();
+      send(probe);
+    end
+    post_invalidation(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
+    #(8.0 * period_ns);
+    core_rst_n = 1'b1;
+  endtask
+
+  // cfg reset of the minimum length. The write in progress is dropped at the first edge in
+  // reset, then a CTRL read is held from within the reset into its first cycle after.
+  task automatic ctrl_cfg_reset(output bit [31:0] ctrl_after);
+    int unsigned number;
+    fork
+      cfg_reset_pulse();
+      begin
+        @(negedge cfg_rst_n);
+        wait_cfg_cycles(2);
+        u_reg.start_in_reset = 1'b1;
+        number = u_reg.post(1'b0, REG_CTRL, 32'd0);
+      end
+    join
+    wait (u_reg.completed > number);
+    u_reg.start_in_reset = 1'b0;
+    ctrl_after = u_reg.result_of(number);
+  endtask
+
+  // After a core reset alone the core runs on the registers as last written
+  task automatic ctrl_after_core_reset(request_t probe, bit off, int unsigned host_reads, string label);
+    longint start;
+    after_reset_checks(label, host_reads);
+    expect_reg(REG_CTRL, {31'd0, off}, $sformatf("%s: CTRL", label));
+    start = core_cycle;
+    while (!pwc_off_known && core_cycle - start < 1000)
+      @(posedge core_clk);
+    expect_pwc_off(probe, off, label);
+    expect_reg(REG_STATUS, 32'h3, $sformatf("%s: STATUS", label));
+  endtask
+
+  // After a cfg reset alone CTRL reads 0 while the core keeps pwc_off, whichever value it
+  // holds, until the next configuration write sends 0
+  task automatic ctrl_after_cfg_reset(request_t probe, bit [31:0] ctrl_after, int expected, string label,
+                                      output bit off);
+    if (ctrl_after != 32'd0)
+      model::fail($sformatf("%s: CTRL read in the first cycle after the cfg reset gave %h (0)", label, ctrl_after));
+    wait_quiet();
+    pwc_probe(probe, label, off);
+    if (expected >= 0 && off != expected[0])
+      model::fail($sformatf("%s: the core uses pwc_off %0d after the cfg reset, expected %0d", label, off, expected));
+    $display("INFO %s: the core uses pwc_off %0d (%s)", label, off, (expected < 0) ? "either allowed" : "required");
+    pwc_off = off;
+    pwc_off_known = 1'b1;
+    pwc_off_since = core_cycle;
+    transfer_open = 1'b0;
+    expect_pwc_off(probe, off, $sformatf("%s, kept", label));
+    expect_reg(REG_CTRL, 32'd0, $sformatf("%s: CTRL", label));
+    configure(hpt_base, hpt_size);
+    expect_pwc_off(probe, 1'b0, $sformatf("%s, after a host table write", label));
+  endtask
+
+  task automatic test_ctrl_resets();
+    space_t      s;
+    request_t    probe;
+    bit          off;
+    bit          old;
+    bit          ready_seen;
+    bit          used[4];
+    bit [31:0]   ctrl_after;
+    real         offset_ns;
+    int          expected;
+    int unsigned host_reads;
+    string       label;
+
+    // Reset values equal the configuration in use, so only pwc_off can differ after a reload
+    configure(41'd0, 6'd8);
+    invalidate(INV_GLOBAL, 12'd0, 7'd0, 36'd0, null);
+    s = new_space(12'(model::rand64()), 7'(model::rand64()));
+    probe = probe_walk(s);
+    set_pwc_off(1'b0);
+
+    // Core reset from 45 ns before the write's first cycle to 115 ns after it. The write
+    // lands in the reload, in the reset or anywhere in the transfer.
+    $display("INFO resets: core reset around a CTRL write at cycle %0d", core_cycle);
+    for (int k = 0; k < 49; k++) begin
+      off = !reg_ctrl[0];
+      offset_ns = -45.0 + 3.0 * period_ns * real'(k);
+      label = $sformatf("core reset %0.1f ns after a CTRL write of %0d", offset_ns, off);
+      host_reads = u_l2.host_reads;
+      @(posedge cfg_clk);
+      #1.0;
+      fork
+        begin
+          #40.0;
+          register_write(REG_CTRL, {31'(model::rand64()), off});
+        end
+        begin
+          #(49.0 + offset_ns);
+          ctrl_core_reset(probe);
+        end
+      join
+      ctrl_after_core_reset(probe, off, host_reads, label);
+    end
+
+    // second core reset in the reload
+    $display("INFO resets: second core reset in the reload at cycle %0d", core_cycle);
+    for (int k = 0; k < 41; k++) begin
+      off = !reg_ctrl[0];
+      label = $sformatf("second core reset %0d cycles into the reload, CTRL write of %0d", 4 * k, off);
+      host_reads = u_l2.host_reads;
+      @(posedge cfg_clk);
+      #1.0;
+      fork
+        begin
+          #40.0;
+          register_write(REG_CTRL, {31'(model::rand64()), off});
+        end
+        begin
+          #51.0;
+          ctrl_core_reset(probe);
+          wait_cycles(4 * k);
+          #(0.3 * period_ns);
+          ctrl_core_reset(probe);
+        end
+      join
+      ctrl_after_core_reset(probe, off, host_reads, label);
+    end
+
+    // cfg reset in each cycle of a CTRL write's transfer, from each value. The write
+    // starts with the crossing idle or just behind another write whose transfer still runs.
+    $display("INFO resets: cfg reset around a CTRL write at cycle %0d", core_cycle);
+    for (int k = 0; k < 12; k++)
+      for (int variant = 0; variant < 4; variant++) begin
+        old = variant[0];
+        set_pwc_off(old);
+        wait_cfg_cycles(10);
+        if (variant[1])
+          register_write(REG_CTRL, {31'(model::rand64()), old});
+        label = $sformatf("cfg reset %0d cycles into a CTRL write of %0d%s", k, !old,
+                          variant[1] ? " behind another" : "");
+        fork
+          register_write(REG_CTRL, {31'(model::rand64()), !old});
+          begin
+            @(posedge reg_req);
+            wait_cfg_cycles(k);
+            ctrl_cfg_reset(ctrl_after);
+          end
+        join
+        expected = (write_acked && cfg_reset_ns >= write_ack_ns + 100.0) ? int'(!old) : -1;
+        ctrl_after_cfg_reset(probe, ctrl_after, expected, label, off);
+        used[variant] = (off != old);
+
+        // Both values meet the same phase of the transfer, so they share one outcome
+        if (variant[0] && used[variant] != used[variant - 1])
+          model::fail($sformatf("%s: the write of 1 was %s and the write of 0 %s in the same phase", label,
+                                used[variant - 1] ? "used" : "lost", used[variant] ? "used" : "lost"));
+      end
+
+    // cfg reset in each cycle of the reload after a core reset, with pwc_off at 1. The
+    // core comes out on the reset values, or keeps 1 if it captured its second transfer.
+    $display("INFO resets: cfg reset in the reload after a core reset at cycle %0d", core_cycle);
+    for (int k = 0; k < 14; k++) begin
+      set_pwc_off(1'b1);
+      label = $sformatf("cfg reset %0d cycles after a core reset", k);
+      host_reads = u_l2.host_reads;
+      transfer_open = 1'b1;
+      pwc_off_known = 1'b0;
+      ready_seen = 1'b0;
+      ctrl_core_reset(probe);
+      wait_cfg_cycles(k);
+      fork
+        ctrl_cfg_reset(ctrl_after);
+        begin
+          while (cfg_rst_n)
+            @(posedge core_clk) ready_seen |= (miss_req_ready === 1'b1);
+        end
+      join
+      after_reset_checks(label, host_reads);
+      ctrl_after_cfg_reset(probe, ctrl_after, ready_seen ? 1 : -1, label, off);
+    end
+
+    configure(41'd0, 6'd8);
+    check_counters();
+  endtask
+
   // ==========================================================================
   // Test: regs
   // ==========================================================================
 
   task automatic test_regs();
     bit [31:0] value;
-    bit [11:0] reserved[8] = '{12'h01C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+    bit [11:0] reserved[8] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
     bit [11:0] lpid = 12'(model::rand64());
     bit [35:0] gppn;
     bit [40:0] base;
@@ -1738,10 +2292,28 @@
     expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL");
     expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT");
     expect_reg(REG_STATUS, 32'h3, "STATUS");
+    expect_reg(REG_CTRL, 32'd0, "CTRL");
     expect_reg(REG_COUNT_WALKS, 32'd0, "COUNT_WALKS");
     expect_reg(REG_COUNT_FAULT, 32'd0, "COUNT_FAULTS");
     expect_reg(REG_COUNT_INVAL, 32'd0, "COUNT_INVAL");
 
+    // CTRL field and its neighbours
+    register_write(REG_CTRL, 32'hFFFF_FFFF);
+    expect_reg(REG_CTRL, 32'h1, "CTRL after a write of ones");
+    register_write(REG_CTRL, 32'hFFFF_FFFE);
+    expect_reg(REG_CTRL, 32'h0, "CTRL after a write of ones but bit 0");
+    register_write(REG_CTRL | 12'h3, 32'h1);
+    expect_reg(REG_CTRL | 12'h2, 32'h1, "CTRL, low address bits set");
+    for (int i = 0; i < 6; i++) begin
+      value = 32'(model::rand64());
+      register_write(REG_CTRL, value);
+      expect_reg(REG_CTRL, {31'd0, value[0]}, "CTRL");
+    end
+    expect_reg(REG_BASE_LO, 32'd0, "HPT_BASE_LO after CTRL writes");
+    expect_reg(REG_BASE_HI, 32'd0, "HPT_BASE_HI after CTRL writes");
+    expect_reg(REG_SIZE, 32'd8, "HPT_SIZE after CTRL writes");
+    expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL after CTRL writes");
+
     // field widths
     register_write(REG_BASE_LO, 32'hFFFF_FFFF);
     register_write(REG_BASE_HI, 32'hFFFF_FFFF);
@@ -1749,6 +2321,7 @@
     expect_reg(REG_BASE_LO, 32'hFFFF_FF80, "HPT_BASE_LO");
     expect_reg(REG_BASE_HI, 32'h0000_FFFF, "HPT_BASE_HI");
     expect_reg(REG_SIZE, 32'h0000_003F, "HPT_SIZE");
+    expect_reg(REG_CTRL, reg_ctrl, "CTRL after host table writes");
     for (int i = 0; i < 6; i++) begin
       value = 32'(model::rand64());
       register_write(REG_BASE_LO | 12'(i % 4), value);
@@ -1777,6 +2350,7 @@
       expect_reg(reserved[i], 32'd0, "reserved address");
     end
     expect_reg(REG_SIZE, reg_size, "HPT_SIZE after reserved writes");
+    expect_reg(REG_CTRL, reg_ctrl, "CTRL after reserved writes");
 
     // back-to-back transfers with reg_req held high
     u_reg.back_to_back = 1'b1;
@@ -1825,6 +2399,13 @@
     // BIST_CTRL and BIST_RESULT at done, with any macro that +macro_fault fails
     run_bist("result fields", '0, 1'b0);
     run_one(host_only(lpid, gppn), got);
+
+    // CTRL after a cfg reset
+    register_write(REG_CTRL, 32'h1);
+    expect_reg(REG_CTRL, 32'h1, "CTRL before a cfg reset");
+    cfg_reset_pulse();
+    expect_reg(REG_CTRL, 32'h0, "CTRL after a cfg reset");
+    expect_reg(REG_SIZE, 32'd8, "HPT_SIZE after a cfg reset");
     check_counters();
   endtask
 
@@ -1964,6 +2545,10 @@
       end
       if (inv_done == inv_posted)
         random_change(spaces, vpns);
+
+      // pwc_off flip beside it
+      if (model::chance(40))
+        register_write(REG_CTRL, {31'(model::rand64()), !reg_ctrl[0]});
     end
     traffic_on = 1'b0;
     wait_quiet();
@@ -2787,10 +3372,12 @@
         model::fail($sformatf("+macro_fault=%s names neither hgc_tag nor pwc_tag", fault_name));
     end
     case (test_name)
-      "sustained", "mbist", "core_reset", "cfg_reset": watchdog_ns = 60000.0;
+      "mbist", "core_reset", "cfg_reset":              watchdog_ns = 60000.0;
+      "sustained":                                     watchdog_ns = 100000.0;
       "sweep":                                         watchdog_ns = 400000.0;
+      "invalidate":                                    watchdog_ns = 80000.0;
       "reload_race":                                   watchdog_ns = 200000.0;
-      "resets":                                        watchdog_ns = 260000.0;
+      "resets":                                        watchdog_ns = 500000.0;
       default:                                                   watchdog_ns = 40000.0;
     endcase
 
@@ -2819,6 +3406,7 @@
       "cfg_reset":  test_cfg_reset();
       "resets": begin
         test_resets();
+        test_ctrl_resets();
         test_reload_race(seed);
       end
       "regs":       test_regs();
@@ -2831,6 +3419,8 @@
     $display("INFO %s: %0d responses (%0d faults), %0d invalidations, %0d L2 reads, seed %0d",
              test_name, responses, faults_total, inv_done, u_l2.reads, seed);
     $display("INFO %s: at most %0d walks in flight", test_name, most_in_flight);
+    if (forced_walks > 0)
+      $display("INFO %s: %0d walks checked for a read of every guest level with pwc_off 1", test_name, forced_walks);
     finished = 1'b1;
     $finish(0);
   end
