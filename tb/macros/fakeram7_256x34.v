// ============================================================================
// fakeram7_256x34.v    Behavioural model of the fakeram7_256x34 macro
// ============================================================================

// Same pins and read timing as the kit's model, but a write replaces the
// word instead of ORing into it. The read data on a write cycle is the old
// word, as in the kit's model, and a cycle without ce_in leaves rd_out X.

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 34;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  integer word;

  // Fault injection
  // +macro_fault=NAME holds read data bit 33 at 0 in every instance whose
  // path contains NAME. The engine writes that bit of hgc_tag and pwc_tag
  // as 0, so the fault shows only in memory BIST.
  reg [BITS-1:0] stuck_low = {BITS{1'b0}};

  initial begin : fault_select
    string target;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", target)) begin
      for (int position = 0; position + target.len() <= path.len(); position++) begin
        if (path.substr(position, position + target.len() - 1) == target) begin
          stuck_low[BITS-1] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // Unknown control with chip enable spoils every word
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          memory[word] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in] & ~stuck_low;
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
