// ============================================================================
// kmmu_invalidate.v    Invalidation bus, probes, clears and restarts
// ============================================================================

module kmmu_invalidate (
  input                  clk,
  input                  rst_n,

  // Invalidation bus
  input                  inv_valid,
  output reg             inv_ack,
  input      [95:0]      inv_data,

  // Configuration and mode
  input      [40:0]      hpt_base,
  input      [5:0]       hpt_size,
  input                  bist_active,

  // Probe
  output                 probe_req,
  input                  probe_grant,
  input                  res_valid,
  input      [2:0]       res_op,

  // Walks
  input                  walk_holding,
  output                 capture,
  output                 mark_window,
  output reg [1:0]       inv_type,
  output reg [11:0]      inv_lpid,
  output reg [6:0]       inv_ctx,
  output reg [35:0]      inv_page,
  output reg [35:0]      walk_page,

  // Poisoning of fills
  output                 poison_host,
  output     [7:0]       poison_host_index,
  output                 poison_guest,
  output                 poison_all,

  // Valid bit clears
  output                 clear_all,
  output                 pwc_clear,
  output     [7:0]       pwc_clear_index4,
  output     [7:0]       pwc_clear_index3,
  output     [7:0]       pwc_clear_index2,

  output                 probe_busy,
  output reg             count_inval
);

  localparam [2:0] STATE_IDLE       = 3'd0;
  localparam [2:0] STATE_PROBE      = 3'd1;
  localparam [2:0] STATE_PROBE_WAIT = 3'd2;
  localparam [2:0] STATE_CLOSE      = 3'd3;
  localparam [2:0] STATE_CLEAR      = 3'd4;
  localparam [2:0] STATE_ACK_WAIT   = 3'd5;

  localparam [1:0] INV_HOST  = 2'd0;
  localparam [1:0] INV_GUEST = 2'd1;

  localparam [2:0] OP_PROBE = 3'd2;

  // Window of guest, partition and global invalidations
  localparam [2:0] CLEAR_CYCLES = 3'd2;

  reg [2:0] state;
  reg [2:0] clear_count;

  // ==========================================================================
  // Capture
  // ==========================================================================

  wire idle = state == STATE_IDLE;

  // inv_valid is still high in the cycle of inv_ack
  assign capture = idle & inv_valid & ~inv_ack;

  // The fields load in every idle cycle, to keep inv_valid off their enables.
  // Nothing reads them while the unit is idle.
  always @(posedge clk) begin
    if (!rst_n) begin
      inv_type <= INV_HOST;
      inv_lpid <= 12'd0;
      inv_ctx <= 7'd0;
      inv_page <= 36'd0;
    end else if (idle) begin
      inv_type <= inv_data[1:0];
      inv_lpid <= inv_data[16:5];
      inv_ctx <= inv_data[23:17];
      inv_page <= inv_data[59:24];
    end
  end

  // Page copy for the walk table's compares, placed beside them
  // It has no reset, which also keeps synthesis from merging it with inv_page.
  always @(posedge clk) begin
    if (idle) begin
      walk_page <= inv_data[59:24];
    end
  end

  // Host group index of the invalidated page
  wire [7:0]  hash_index;
  wire [32:0] hash_tag;
  wire [40:0] hash_group;

  kmmu_host_hash u_hash (
    .lpid          (inv_lpid),
    .gppn          (inv_page),
    .hpt_base      (hpt_base),
    .hpt_size      (hpt_size),
    .index         (hash_index),
    .tag           (hash_tag),
    .group_address (hash_group)
  );

  assign poison_host_index = hash_index;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  wire probe_done = res_valid & (res_op == OP_PROBE);
  wire clear_last = clear_count == CLEAR_CYCLES - 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      clear_count <= 3'd0;
      inv_ack <= 1'b0;
    end else begin
      inv_ack <= 1'b0;
      case (state)
        STATE_IDLE: begin
          clear_count <= 3'd0;
          if (capture) begin
            state <= (inv_data[1:0] == INV_HOST) ? STATE_PROBE : STATE_CLEAR;
          end
        end
        // During BIST every valid bit is held clear, so no probe is needed
        STATE_PROBE: begin
          if (bist_active) begin
            state <= STATE_CLOSE;
          end else if (probe_grant) begin
            state <= STATE_PROBE_WAIT;
          end
        end
        STATE_PROBE_WAIT: begin
          if (probe_done) begin
            state <= STATE_CLOSE;
          end
        end
        STATE_CLOSE: begin
          state <= STATE_ACK_WAIT;
        end
        STATE_CLEAR: begin
          clear_count <= clear_count + 3'd1;
          if (clear_last) begin
            state <= STATE_ACK_WAIT;
          end
        end
        default: begin
          if (!walk_holding) begin
            inv_ack <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign probe_req = (state == STATE_PROBE) & ~bist_active;
  assign probe_busy = (state == STATE_PROBE) | (state == STATE_PROBE_WAIT);

  // ==========================================================================
  // Window
  // ==========================================================================

  wire host_window = (state == STATE_PROBE) | (state == STATE_PROBE_WAIT) | (state == STATE_CLOSE);
  wire clear_window = state == STATE_CLEAR;
  wire guest_type = inv_type == INV_GUEST;

  assign mark_window = host_window | clear_window;

  assign poison_host = host_window;
  assign poison_guest = clear_window & guest_type;
  assign poison_all = clear_window & ~guest_type;

  assign clear_all = clear_window & ~guest_type;
  assign pwc_clear = clear_window & guest_type;
  assign pwc_clear_index4 = inv_page[34:27] ^ 8'hA5;
  assign pwc_clear_index3 = inv_page[25:18] ^ 8'h5A;
  assign pwc_clear_index2 = inv_page[16:9];

  // Counter pulse
  always @(posedge clk) begin
    if (!rst_n) begin
      count_inval <= 1'b0;
    end else begin
      count_inval <= inv_ack;
    end
  end

endmodule
