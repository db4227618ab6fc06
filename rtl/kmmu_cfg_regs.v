// ============================================================================
// kmmu_cfg_regs.v    Register port, configuration and clock crossings
// ============================================================================

module kmmu_cfg_regs (
  input             cfg_clk,
  input             cfg_rst_n,
  input             core_clk,
  input             core_rst_n,

  input             reg_req,
  output reg        reg_ack,
  input             reg_write,
  input      [11:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,

  output reg [40:0] hpt_base,
  output reg [5:0]  hpt_size,
  output reg        config_loaded,

  input             count_walk,
  input             count_fault,
  input             count_inval,

  output            bist_start_req,
  input             bist_start_ack,
  input             bist_fail,
  input      [10:0] bist_fail_map
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [9:0]  ADDR_ID          = 10'h000;
  localparam [9:0]  ADDR_HPT_BASE_LO = 10'h001;
  localparam [9:0]  ADDR_HPT_BASE_HI = 10'h002;
  localparam [9:0]  ADDR_HPT_SIZE    = 10'h003;
  localparam [9:0]  ADDR_BIST_CTRL   = 10'h004;
  localparam [9:0]  ADDR_BIST_RESULT = 10'h005;
  localparam [9:0]  ADDR_STATUS      = 10'h006;
  localparam [9:0]  ADDR_COUNT_WALKS = 10'h008;
  localparam [9:0]  ADDR_COUNT_FAULT = 10'h009;
  localparam [9:0]  ADDR_COUNT_INVAL = 10'h00A;

  localparam [31:0] ID_VALUE         = 32'h4B4D_4D55;
  localparam [5:0]  HPT_SIZE_RESET   = 6'd8;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  reg         config_req;
  reg         config_ack;
  reg         reload_req;
  reg         core_up;
  reg         count_req;
  reg         count_ack;
  reg         bist_start;

  wire        config_req_sync;
  wire        config_ack_sync;
  wire        reload_req_sync;
  wire        config_loaded_sync;
  wire        core_up_sync;
  wire        count_req_sync;
  wire        count_ack_sync;
  wire        bist_ack_sync;

  // cfg to core
  kmmu_sync_bit u_config_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  kmmu_sync_bit u_count_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_ack),
    .q     (count_ack_sync)
  );

  kmmu_sync_bit u_bist_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_start),
    .q     (bist_start_req)
  );

  // core to cfg
  kmmu_sync_bit u_config_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  kmmu_sync_bit u_reload_req_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (reload_req),
    .q     (reload_req_sync)
  );

  kmmu_sync_bit u_config_loaded_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (config_loaded),
    .q     (config_loaded_sync)
  );

  kmmu_sync_bit u_core_up_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  kmmu_sync_bit u_count_req_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (count_req),
    .q     (count_req_sync)
  );

  kmmu_sync_bit u_bist_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (bist_start_ack),
    .q     (bist_ack_sync)
  );

  // ==========================================================================
  // Register port (cfg_clk)
  // ==========================================================================

  reg  [40:0] base_master;
  reg  [5:0]  size_master;
  reg  [31:0] walks_copy;
  reg  [31:0] faults_copy;
  reg  [31:0] inval_copy;
  reg  [10:0] bist_result;
  reg         bist_fail_copy;

  wire        access       = reg_req & ~reg_ack;
  wire [9:0]  word_addr    = reg_addr[11:2];
  wire        write_access = access & reg_write;
  wire        write_config = write_access & ((word_addr == ADDR_HPT_BASE_LO) |
                                             (word_addr == ADDR_HPT_BASE_HI) |
                                             (word_addr == ADDR_HPT_SIZE));
  wire        bist_running = bist_start & ~bist_ack_sync;

  reg  [31:0] read_value;

  always @(*) begin
    case (word_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_HPT_BASE_LO: read_value = {base_master[24:0], 7'd0};
      ADDR_HPT_BASE_HI: read_value = {16'd0, base_master[40:25]};
      ADDR_HPT_SIZE:    read_value = {26'd0, size_master};
      ADDR_BIST_CTRL:   read_value = {21'd0, bist_running, bist_fail_copy, bist_ack_sync, 7'd0, bist_start};
      ADDR_BIST_RESULT: read_value = {21'd0, bist_result};
      ADDR_STATUS:      read_value = {30'd0, core_up_sync, config_loaded_sync};
      ADDR_COUNT_WALKS: read_value = walks_copy;
      ADDR_COUNT_FAULT: read_value = faults_copy;
      ADDR_COUNT_INVAL: read_value = inval_copy;
      default:          read_value = 32'd0;
    endcase
  end

  // Acknowledge one cycle after the request is seen
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= access;
      reg_rdata <= (access & ~reg_write) ? read_value : 32'd0;
    end
  end

  // Writable registers
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      base_master <= 41'd0;
      size_master <= HPT_SIZE_RESET;
      bist_start  <= 1'b0;
    end else if (write_access) begin
      case (word_addr)
        ADDR_HPT_BASE_LO: base_master[24:0]  <= reg_wdata[31:7];
        ADDR_HPT_BASE_HI: base_master[40:25] <= reg_wdata[15:0];
        ADDR_HPT_SIZE:    size_master        <= reg_wdata[5:0];
        ADDR_BIST_CTRL:   bist_start         <= reg_wdata[0];
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Configuration transfer, cfg side
  // ==========================================================================

  reg         config_wanted;
  reg         config_held;
  reg  [46:0] config_data;

  wire        config_free  = ~config_req & ~config_ack_sync & ~config_held;
  wire        config_start = config_free & (config_wanted | reload_req_sync);

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_wanted <= 1'b0;
      config_held   <= 1'b0;
      config_req    <= 1'b0;
    end else begin
      config_wanted <= write_config | (config_wanted & ~config_start);
      config_held   <= config_start;
      if (config_held) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // Held data, loaded a cycle ahead of the request
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && config_start) begin
      config_data <= {size_master, base_master};
    end
  end

  // ==========================================================================
  // Configuration transfer, core side
  // ==========================================================================

  wire        config_capture = config_req_sync & ~config_ack;

  // Only the second transfer captured after a core reset releases the core.
  // The first may have started before the reset ended, with values that a
  // write during the reset replaced, while the second starts after the first
  // one's request has fallen.
  reg         config_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hpt_base      <= 41'd0;
      hpt_size      <= HPT_SIZE_RESET;
      config_seen   <= 1'b0;
      config_loaded <= 1'b0;
      config_ack    <= 1'b0;
      reload_req    <= 1'b0;
    end else if (config_capture) begin
      hpt_base      <= config_data[40:0];
      hpt_size      <= config_data[46:41];
      config_seen   <= 1'b1;
      config_ack    <= 1'b1;
      if (config_seen) begin
        config_loaded <= 1'b1;
        reload_req    <= 1'b0;
      end
    end else begin
      if (!config_req_sync) begin
        config_ack  <= 1'b0;
      end
      if (!config_loaded) begin
        reload_req  <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // ==========================================================================
  // Counters, core side
  // ==========================================================================

  reg  [31:0] walks_count;
  reg  [31:0] faults_count;
  reg  [31:0] inval_count;
  reg  [5:0]  count_guard;
  reg         count_held;
  reg  [95:0] count_data;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      walks_count  <= 32'd0;
      faults_count <= 32'd0;
      inval_count  <= 32'd0;
    end else begin
      walks_count  <= walks_count + {31'd0, count_walk};
      faults_count <= faults_count + {31'd0, count_fault};
      inval_count  <= inval_count + {31'd0, count_inval};
    end
  end

  // The cfg side can still capture up to three cfg_clk cycles after the
  // request drops, so the held data is not reloaded until 32 core_clk
  // cycles after a core reset. The ack synchronizer also reads a false 0 in
  // that time.
  wire        guard_done  = count_guard[5];
  wire        count_start = guard_done & ~count_req & ~count_ack_sync & ~count_held;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_guard <= 6'd0;
    end else if (!guard_done) begin
      count_guard <= count_guard + 6'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_held <= 1'b0;
      count_req  <= 1'b0;
    end else begin
      count_held <= count_start;
      if (count_held) begin
        count_req <= 1'b1;
      end else if (count_ack_sync) begin
        count_req <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && count_start) begin
      count_data <= {inval_count, faults_count, walks_count};
    end
  end

  // ==========================================================================
  // Counters and BIST result, cfg side
  // ==========================================================================

  wire        count_capture = count_req_sync & ~count_ack;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      walks_copy  <= 32'd0;
      faults_copy <= 32'd0;
      inval_copy  <= 32'd0;
      count_ack   <= 1'b0;
    end else if (count_capture) begin
      walks_copy  <= count_data[31:0];
      faults_copy <= count_data[63:32];
      inval_copy  <= count_data[95:64];
      count_ack   <= 1'b1;
    end else if (!count_req_sync) begin
      count_ack   <= 1'b0;
    end
  end

  // The core holds fail and the fail map stable while its ack is high
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bist_result    <= 11'd0;
      bist_fail_copy <= 1'b0;
    end else if (bist_ack_sync) begin
      bist_result    <= bist_fail_map;
      bist_fail_copy <= bist_fail;
    end
  end

endmodule
