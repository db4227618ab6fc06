// ============================================================================
// kmmu_valid_array.v    Host entry and page-walk cache valid flops
// ============================================================================

module kmmu_valid_array (
  input        clk,
  input        rst_n,
  input        clear_all,
  input  [7:0] index,
  output [7:0] host_row,
  output       pwc_bit,
  input        host_write,
  input        host_write_value,
  input        host_clear,
  input  [7:0] host_clear_index,
  input  [7:0] host_clear_ways,
  input        pwc_write,
  input        pwc_write_value,
  input        pwc_clear,
  input  [7:0] pwc_clear_index4,
  input  [7:0] pwc_clear_index3,
  input  [7:0] pwc_clear_index2
);

  // Row decoders
  // Each index is decoded once, through two 4-to-16 predecoders, instead of
  // comparing it against every row number.
  function [255:0] rows_of;
    input [7:0] row_index;
    reg   [15:0] high;
    reg   [15:0] low;
    integer      position;
    begin
      for (position = 0; position < 16; position = position + 1) begin
        high[position] = row_index[7:4] == position[3:0];
        low[position] = row_index[3:0] == position[3:0];
      end
      for (position = 0; position < 256; position = position + 1) begin
        rows_of[position] = high[position / 16] & low[position % 16];
      end
    end
  endfunction

  wire [255:0] index_rows      = rows_of(index);
  wire [255:0] host_clear_rows = {256{host_clear}} & rows_of(host_clear_index);
  wire [255:0] pwc_clear_any   = rows_of(pwc_clear_index4) | rows_of(pwc_clear_index3) | rows_of(pwc_clear_index2);
  wire [255:0] pwc_clear_rows  = {256{pwc_clear}} & pwc_clear_any;

  wire [2047:0] host_bits;
  wire [255:0]  pwc_bits;

  genvar row;
  generate
    for (row = 0; row < 256; row = row + 1) begin : rows

      // Host row
      // A write sets or clears the whole row. Clears win over the write.
      reg  [7:0] host_valid;
      wire       host_write_hit = host_write & index_rows[row];
      wire [7:0] host_written   = host_write_hit ? {8{host_write_value}} : host_valid;
      wire [7:0] host_kept      = ~({8{host_clear_rows[row]}} & host_clear_ways);

      always @(posedge clk) begin
        if (!rst_n || clear_all) begin
          host_valid <= 8'h00;
        end else begin
          host_valid <= host_written & host_kept;
        end
      end

      assign host_bits[row*8 +: 8] = host_valid;

      // Page-walk cache entry
      reg pwc_valid;

      always @(posedge clk) begin
        if (!rst_n || clear_all || pwc_clear_rows[row]) begin
          pwc_valid <= 1'b0;
        end else if (pwc_write && index_rows[row]) begin
          pwc_valid <= pwc_write_value;
        end
      end

      assign pwc_bits[row] = pwc_valid;
    end
  endgenerate

  // Read port
  // The row is picked by the low index bits within each group of 16 rows and
  // then by the high bits, each an AND-OR of decoded lines. This is shallower
  // than the shifter that an indexed part-select becomes.
  wire [15:0] index_low  = 16'd1 << index[3:0];
  wire [15:0] index_high = 16'd1 << index[7:4];

  reg [127:0] group_host;
  reg [15:0]  group_pwc;
  reg [7:0]   read_host;
  reg         read_pwc;
  integer     group;
  integer     member;

  always @(*) begin
    group_host = 128'd0;
    group_pwc = 16'd0;
    for (group = 0; group < 16; group = group + 1) begin
      for (member = 0; member < 16; member = member + 1) begin
        group_host[group*8 +: 8] = group_host[group*8 +: 8] | ({8{index_low[member]}} & host_bits[(group*16+member)*8 +: 8]);
        group_pwc[group] = group_pwc[group] | (index_low[member] & pwc_bits[group*16+member]);
      end
    end
  end

  always @(*) begin
    read_host = 8'd0;
    read_pwc = 1'b0;
    for (group = 0; group < 16; group = group + 1) begin
      read_host = read_host | ({8{index_high[group]}} & group_host[group*8 +: 8]);
      read_pwc = read_pwc | (index_high[group] & group_pwc[group]);
    end
  end

  assign host_row = read_host;
  assign pwc_bit = read_pwc;

endmodule
