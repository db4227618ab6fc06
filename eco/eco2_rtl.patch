--- a/rtl/kmmu_cfg_regs.v
+++ b/rtl/kmmu_cfg_regs.v
@@ -107,16 +107,18 @@
     .q     (reload_req_sync)
   );
 
+  // The status levels are not cleared by a cfg reset, so STATUS reads true
+  // from the first reg_ack after it
   kmmu_sync_bit u_config_loaded_sync (
     .clk   (cfg_clk),
-    .rst_n (cfg_rst_n),
+    .rst_n (1'b1),
     .d     (config_loaded),
     .q     (config_loaded_sync)
   );
 
   kmmu_sync_bit u_core_up_sync (
     .clk   (cfg_clk),
-    .rst_n (cfg_rst_n),
+    .rst_n (1'b1),
     .d     (core_up),
     .q     (core_up_sync)
   );
@@ -213,9 +215,27 @@
   reg         config_wanted;
   reg         config_held;
   reg  [47:0] config_data;
+  reg  [2:0]  hpt_written;
 
+  // Once a configuration register is written after a cfg reset, no transfer
+  // starts, a reload included, until HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE
+  // have each been written since that reset. Otherwise the core would hash
+  // with new values mixed with reset values while it keeps its cached groups.
+  wire        hpt_complete = &hpt_written;
   wire        config_free  = ~config_req & ~config_ack_sync & ~config_held;
-  wire        config_start = config_free & (config_wanted | reload_req_sync);
+  wire        config_start = config_free & (config_wanted | reload_req_sync) &
+                             (hpt_complete | ~config_wanted);
+
+  // HPT registers written since the cfg reset
+  always @(posedge cfg_clk) begin
+    if (!cfg_rst_n) begin
+      hpt_written <= 3'd0;
+    end else if (write_access) begin
+      hpt_written <= hpt_written | {word_addr == ADDR_HPT_SIZE,
+                                    word_addr == ADDR_HPT_BASE_HI,
+                                    word_addr == ADDR_HPT_BASE_LO};
+    end
+  end
 
   always @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
--- a/rtl/kmmu_mbist.v
+++ b/rtl/kmmu_mbist.v
@@ -164,9 +164,13 @@
           end
         end
 
-        // First write of up(w0) goes out with the BIST select
+        // First write of up(w0) goes out with the BIST select. A start
+        // withdrawn while the run waits for the engine cancels it.
         STATE_WAIT: begin
-          if (engine_idle) begin
+          if (!start_req) begin
+            pending <= 1'b0;
+            state   <= STATE_IDLE;
+          end else if (engine_idle) begin
             active    <= 1'b1;
             element   <= ELEMENT_W0;
             second_op <= 1'b0;
@@ -229,7 +233,7 @@
   // These hold the data of the done crossing and are not reset, so a core
   // reset cannot change them while the cfg side samples them.
   always @(posedge clk) begin
-    if (state == STATE_WAIT && engine_idle) begin
+    if (state == STATE_WAIT && engine_idle && start_req) begin
       fail     <= 1'b0;
       fail_map <= 11'd0;
     end else if (check_pipe[1]) begin
--- a/rtl/kmmu_reset_sync.v
+++ b/rtl/kmmu_reset_sync.v
@@ -1,5 +1,5 @@
 // ============================================================================
-// kmmu_reset_sync.v    Reset synchronizer, asynchronous assert
+// kmmu_reset_sync.v    Reset synchronizer, sampled on its own clock
 // ============================================================================
 
 module kmmu_reset_sync (
@@ -12,15 +12,12 @@
   reg stage1;
   reg stage2;
 
-  // Plain flops with asynchronous clear, kept out of the scan chains
-  always @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
+  // Plain flops, kept out of the scan chains. The raw reset is sampled for
+  // its assertion as well as its release, so rst_n_out changes only on a
+  // clock edge and every flop that takes it enters reset on the same edge.
+  always @(posedge clk) begin
+    stage1 <= rst_n_in;
+    stage2 <= stage1;
   end
 
   assign rst_n_out = scan_mode | stage2;
