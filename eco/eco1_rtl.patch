--- a/rtl/kirkoswald_mmu.v
+++ b/rtl/kirkoswald_mmu.v
@@ -77,6 +77,7 @@
   // Configuration and counters
   wire [40:0] hpt_base;
   wire [5:0]  hpt_size;
+  wire        pwc_off;
   wire        config_loaded;
   wire        count_walk;
   wire        count_fault;
@@ -202,6 +203,7 @@
     .reg_rdata      (reg_rdata),
     .hpt_base       (hpt_base),
     .hpt_size       (hpt_size),
+    .pwc_off        (pwc_off),
     .config_loaded  (config_loaded),
     .count_walk     (count_walk),
     .count_fault    (count_fault),
@@ -419,6 +421,7 @@
     .scan_en           (scan_en),
     .hpt_base          (hpt_base),
     .hpt_size          (hpt_size),
+    .pwc_off           (pwc_off),
     .iss_valid         (iss_valid),
     .iss_op            (iss_op),
     .iss_walk          (iss_walk),
--- a/rtl/kmmu_cfg_regs.v
+++ b/rtl/kmmu_cfg_regs.v
@@ -17,6 +17,7 @@
 
   output reg [40:0] hpt_base,
   output reg [5:0]  hpt_size,
+  output reg        pwc_off,
   output reg        config_loaded,
 
   input             count_walk,
@@ -40,6 +41,7 @@
   localparam [9:0]  ADDR_BIST_CTRL   = 10'h004;
   localparam [9:0]  ADDR_BIST_RESULT = 10'h005;
   localparam [9:0]  ADDR_STATUS      = 10'h006;
+  localparam [9:0]  ADDR_CTRL        = 10'h007;
   localparam [9:0]  ADDR_COUNT_WALKS = 10'h008;
   localparam [9:0]  ADDR_COUNT_FAULT = 10'h009;
   localparam [9:0]  ADDR_COUNT_INVAL = 10'h00A;
@@ -139,6 +141,7 @@
 
   reg  [40:0] base_master;
   reg  [5:0]  size_master;
+  reg         pwc_off_master;
   reg  [31:0] walks_copy;
   reg  [31:0] faults_copy;
   reg  [31:0] inval_copy;
@@ -150,7 +153,8 @@
   wire        write_access = access & reg_write;
   wire        write_config = write_access & ((word_addr == ADDR_HPT_BASE_LO) |
                                              (word_addr == ADDR_HPT_BASE_HI) |
-                                             (word_addr == ADDR_HPT_SIZE));
+                                             (word_addr == ADDR_HPT_SIZE) |
+                                             (word_addr == ADDR_CTRL));
   wire        bist_running = bist_start & ~bist_ack_sync;
 
   reg  [31:0] read_value;
@@ -164,6 +168,7 @@
       ADDR_BIST_CTRL:   read_value = {21'd0, bist_running, bist_fail_copy, bist_ack_sync, 7'd0, bist_start};
       ADDR_BIST_RESULT: read_value = {21'd0, bist_result};
       ADDR_STATUS:      read_value = {30'd0, core_up_sync, config_loaded_sync};
+      ADDR_CTRL:        read_value = {31'd0, pwc_off_master};
       ADDR_COUNT_WALKS: read_value = walks_copy;
       ADDR_COUNT_FAULT: read_value = faults_copy;
       ADDR_COUNT_INVAL: read_value = inval_copy;
@@ -188,12 +193,14 @@
       base_master <= 41'd0;
       size_master <= HPT_SIZE_RESET;
       bist_start  <= 1'b0;
+      pwc_off_master <= 1'b0;
     end else if (write_access) begin
       case (word_addr)
         ADDR_HPT_BASE_LO: base_master[24:0]  <= reg_wdata[31:7];
         ADDR_HPT_BASE_HI: base_master[40:25] <= reg_wdata[15:0];
         ADDR_HPT_SIZE:    size_master        <= reg_wdata[5:0];
         ADDR_BIST_CTRL:   bist_start         <= reg_wdata[0];
+        ADDR_CTRL:        pwc_off_master     <= reg_wdata[0];
         default:          ;
       endcase
     end
@@ -205,7 +212,7 @@
 
   reg         config_wanted;
   reg         config_held;
-  reg  [46:0] config_data;
+  reg  [47:0] config_data;
 
   wire        config_free  = ~config_req & ~config_ack_sync & ~config_held;
   wire        config_start = config_free & (config_wanted | reload_req_sync);
@@ -229,7 +236,7 @@
   // Held data, loaded a cycle ahead of the request
   always @(posedge cfg_clk) begin
     if (cfg_rst_n && config_start) begin
-      config_data <= {size_master, base_master};
+      config_data <= {pwc_off_master, size_master, base_master};
     end
   end
 
@@ -249,6 +256,7 @@
     if (!core_rst_n) begin
       hpt_base      <= 41'd0;
       hpt_size      <= HPT_SIZE_RESET;
+      pwc_off       <= 1'b0;
       config_seen   <= 1'b0;
       config_loaded <= 1'b0;
       config_ack    <= 1'b0;
@@ -256,6 +264,7 @@
     end else if (config_capture) begin
       hpt_base      <= config_data[40:0];
       hpt_size      <= config_data[46:41];
+      pwc_off       <= config_data[47];
       config_seen   <= 1'b1;
       config_ack    <= 1'b1;
       if (config_seen) begin
--- a/rtl/kmmu_lookup.v
+++ b/rtl/kmmu_lookup.v
@@ -8,6 +8,7 @@
   input              scan_en,
   input      [40:0]  hpt_base,
   input      [5:0]   hpt_size,
+  input              pwc_off,
   input              iss_valid,
   input      [2:0]   iss_op,
   input      [3:0]   iss_walk,
@@ -142,7 +143,8 @@
   always @(posedge clk) begin
     read_host_set_value <= ~iss_poison & ~clear_now;
     read_pwc_set_value <= ~iss_poison & ~clear_now & ~pwc_clear_match;
-    read_leaf <= iss_lvl == 2'd0;
+    // With the PWC off every level takes the leaf's forced miss
+    read_leaf <= (iss_lvl == 2'd0) | pwc_off;
     read_op <= iss_op;
     read_walk <= iss_walk;
     read_index <= host_op ? host_index : pwc_index;
