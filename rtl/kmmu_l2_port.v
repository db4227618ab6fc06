// ============================================================================
// kmmu_l2_port.v    L2 read requests, returns and fill beats
// ============================================================================

module kmmu_l2_port #(
  parameter WALKS = 8
) (
  input                  clk,
  input                  rst_n,

  // L2 request
  output reg             l2_req_valid,
  input                  l2_req_ready,
  output reg [55:0]      l2_req_data,

  // L2 return
  input                  l2_rsp_valid,
  input      [255:0]     l2_rsp_data,
  input      [3:0]       l2_rsp_id,

  // Reads queued at UPDATE
  input                  l2q_valid,
  input      [3:0]       l2q_walk,
  input      [47:0]      l2q_addr,
  input      [3:0]       l2q_class,
  input      [7:0]       l2q_index,

  // Walks
  input      [WALKS-1:0] walk_restart,
  input      [WALKS-1:0] walk_match,

  // Poisoning
  input                  poison_host,
  input      [7:0]       poison_host_index,
  input                  poison_guest,
  input                  poison_all,

  // Beat register r1
  output                 beat_valid,
  output     [3:0]       beat_walk,
  output                 beat_last,
  output     [63:0]      beat_entry,

  // Fill slot
  output                 fill_host,
  output                 fill_pwc,
  output     [3:0]       fill_walk,
  output     [1:0]       fill_beat_number,
  output                 fill_drop,
  output                 fill_poison,
  output reg [255:0]     fill_beat,
  output reg [63:0]      fill_entry,

  output                 busy
);

  integer k;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // One entry per walk, because a walk has at most one read
  reg [WALKS-1:0] pending;
  reg [47:0]      queue_addr [0:WALKS-1];
  reg [3:0]       queue_class [0:WALKS-1];

  wire out_free = ~l2_req_valid | l2_req_ready;

  // Lowest pending walk
  reg [WALKS-1:0] pick;
  reg             pick_found;
  reg [3:0]       pick_walk;
  reg [55:0]      pick_data;

  always @(*) begin
    pick = {WALKS{1'b0}};
    pick_found = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (pending[k] && !pick_found) begin
        pick[k] = 1'b1;
        pick_found = 1'b1;
      end
    end
  end

  always @(*) begin
    pick_walk = 4'd0;
    pick_data = 56'd0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (pick[k]) begin
        pick_walk = pick_walk | k[3:0];
        pick_data = pick_data | {k[3:0], queue_class[k], queue_addr[k]};
      end
    end
  end

  // A new read goes straight to the output when nothing waits
  wire send_pending = out_free & pick_found;
  wire send_new = out_free & ~pick_found & l2q_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_data <= 56'd0;
    end else if (send_pending) begin
      l2_req_valid <= 1'b1;
      l2_req_data <= pick_data;
    end else if (send_new) begin
      l2_req_valid <= 1'b1;
      l2_req_data <= {l2q_walk, l2q_class, l2q_addr};
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      if (!rst_n) begin
        pending[k] <= 1'b0;
      end else if (l2q_valid && !send_new && l2q_walk == k[3:0]) begin
        pending[k] <= 1'b1;
      end else if (send_pending && pick[k]) begin
        pending[k] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      if (l2q_valid && l2q_walk == k[3:0]) begin
        queue_addr[k] <= l2q_addr;
        queue_class[k] <= l2q_class;
      end
    end
  end

  // ==========================================================================
  // Outstanding reads
  // ==========================================================================

  reg        read_host [0:WALKS-1];
  reg        read_table [0:WALKS-1];
  reg [3:0]  read_offset [0:WALKS-1];
  reg [7:0]  read_index [0:WALKS-1];
  reg [WALKS-1:0] read_poison;

  always @(posedge clk) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      if (l2q_valid && l2q_walk == k[3:0]) begin
        read_host[k] <= l2q_class == 4'b0000;
        read_table[k] <= l2q_class[3] | l2q_class[2] | l2q_class[1];
        read_offset[k] <= l2q_addr[6:3];
        read_index[k] <= l2q_index;
      end
    end
  end

  // Poison marks of an invalidation window
  reg [WALKS-1:0] poison_now;

  always @(*) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      poison_now[k] = poison_all | (poison_host & read_host[k] & (read_index[k] == poison_host_index)) | (poison_guest & ~read_host[k] & walk_match[k]);
    end
  end

  // A new read clears the mark left by the walk's previous read
  always @(posedge clk) begin
    for (k = 0; k < WALKS; k = k + 1) begin
      if (!rst_n) begin
        read_poison[k] <= 1'b0;
      end else if (l2q_valid && l2q_walk == k[3:0]) begin
        read_poison[k] <= 1'b0;
      end else if (poison_now[k]) begin
        read_poison[k] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Beat register r1
  // ==========================================================================

  reg         r1_valid;
  reg [3:0]   r1_id;
  reg [1:0]   r1_beat;
  reg [255:0] r1_data;
  reg [1:0]   beat_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_id <= 4'd0;
      r1_beat <= 2'd0;
      beat_count <= 2'd0;
    end else begin
      r1_valid <= l2_rsp_valid;
      if (l2_rsp_valid) begin
        r1_id <= l2_rsp_id;
        r1_beat <= beat_count;
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  // The beat data loads in every cycle, to keep l2_rsp_valid off 256 enables.
  // It is read only while r1_valid is set.
  always @(posedge clk) begin
    r1_data <= l2_rsp_data;
  end

  // Read of the beat in r1
  reg       r1_host;
  reg       r1_table;
  reg [3:0] r1_offset;
  reg       r1_poison;
  reg       r1_restart;

  always @(*) begin
    r1_host = 1'b0;
    r1_table = 1'b0;
    r1_offset = 4'd0;
    r1_poison = 1'b0;
    r1_restart = 1'b0;
    for (k = 0; k < WALKS; k = k + 1) begin
      if (r1_id == k[3:0]) begin
        r1_host = read_host[k];
        r1_table = read_table[k];
        r1_offset = read_offset[k];
        r1_poison = read_poison[k] | poison_now[k];
        r1_restart = walk_restart[k];
      end
    end
  end

  // Guest entry
  // The entry word is taken from its own beat and held for the last one.
  reg [63:0] r1_word;

  always @(*) begin
    case (r1_offset[1:0])
      2'd0:    r1_word = r1_data[63:0];
      2'd1:    r1_word = r1_data[127:64];
      2'd2:    r1_word = r1_data[191:128];
      default: r1_word = r1_data[255:192];
    endcase
  end

  wire [63:0] entry_now = (r1_beat == r1_offset[3:2]) ? r1_word : fill_entry;

  always @(posedge clk) begin
    if (r1_valid & ~r1_host) begin
      fill_entry <= entry_now;
    end
  end

  // Group reads end in the lookup, after their own fill compare
  assign beat_valid = r1_valid & ~r1_host;
  assign beat_walk = r1_id;
  assign beat_last = r1_beat == 2'd3;
  assign beat_entry = entry_now;

  // ==========================================================================
  // Fill slot
  // ==========================================================================

  // A host read is dropped or written as a whole, decided at its first beat,
  // so a restart between beats never leaves a group half written under the
  // old tag. The written fill is then poisoned instead.
  reg drop_latch;

  wire host_drop = (r1_beat == 2'd0) ? r1_restart : drop_latch;

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_latch <= 1'b0;
    end else if (r1_valid & r1_host) begin
      drop_latch <= host_drop;
    end
  end

  assign fill_host = r1_valid & r1_host;
  assign fill_pwc = r1_valid & r1_table & beat_last & ~r1_restart;
  assign fill_walk = r1_id;
  assign fill_beat_number = r1_beat;
  assign fill_drop = r1_host ? host_drop : ~entry_now[0];
  assign fill_poison = r1_poison | (r1_host & r1_restart);

  // Beat register r2, aligned with the ISSUE register
  always @(posedge clk) begin
    if (r1_valid & r1_host) begin
      fill_beat <= r1_data;
    end
  end

  assign busy = (|pending) | l2_req_valid | r1_valid;

endmodule
