// ============================================================================
// kmmu_fill_checker.v    No host read of a group during its fill
// ============================================================================

`timescale 1ns/100fs

module kmmu_fill_checker (
  input       clk,
  input       rst_n,
  input       iss_valid,
  input [2:0] iss_op,
  input [3:0] iss_walk,
  input [1:0] iss_beat,
  input       iss_drop,
  input [7:0] host_index
);

  localparam [2:0] OP_HOST_LOOKUP = 3'd0;
  localparam [2:0] OP_PROBE       = 3'd2;
  localparam [2:0] OP_HOST_FILL   = 3'd3;

  // Ops in the INDEX cycle, where the macros are read and written
  wire host_read  = iss_valid & ((iss_op == OP_HOST_LOOKUP) | (iss_op == OP_PROBE));
  wire host_write = iss_valid & (iss_op == OP_HOST_FILL) & ~iss_drop;

  // A run whose log lacks this line ran without the checker
  initial $display("INFO fill order checker in %m");

  // Open fill
  // A fill opens at its first written beat and closes at its last. Beats of
  // two fills never interleave, so one open fill is tracked.
  reg       open;
  reg [7:0] open_index;
  reg [3:0] open_walk;

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (host_write && iss_beat == 2'd0) begin
      open <= 1'b1;
      open_index <= host_index;
      open_walk <= iss_walk;
    end else if (host_write && iss_beat == 2'd3) begin
      open <= 1'b0;
    end
  end

  // Host lookup or probe at the open index
  always @(posedge clk) begin
    if (rst_n && open && host_read && host_index == open_index) begin
      $display("BENCH FAIL: fill order: %s of walk %0d reads host group index %0d between the first and last beat of the fill of walk %0d, at %0.3f ns",
               (iss_op == OP_PROBE) ? "probe" : "lookup", iss_walk, host_index, open_walk, $realtime);
      $fatal(1, "fill order: host group read during its fill");
    end
  end

endmodule
