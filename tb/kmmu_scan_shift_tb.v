// ============================================================================
// kmmu_scan_shift_tb.v    Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module kmmu_scan_shift_tb;

  localparam CHAINS     = 17;
  localparam MAX_CYCLES = 4096;
  localparam WINDOW     = 64;

  // ==========================================================================
  // Ports in shift
  // ==========================================================================

  reg          core_clk       = 1'b0;
  reg          cfg_clk        = 1'b0;
  reg          core_rst_n     = 1'b1;
  reg          cfg_rst_n      = 1'b1;
  reg          miss_req_valid = 1'b0;
  reg  [95:0]  miss_req_data  = 96'd0;
  reg          miss_rsp_ready = 1'b0;
  reg          l2_req_ready   = 1'b0;
  reg          l2_rsp_valid   = 1'b0;
  reg  [255:0] l2_rsp_data    = 256'd0;
  reg  [3:0]   l2_rsp_id      = 4'd0;
  reg          inv_valid      = 1'b0;
  reg  [95:0]  inv_data       = 96'd0;
  reg          reg_req        = 1'b0;
  reg          reg_write      = 1'b0;
  reg  [11:0]  reg_addr       = 12'd0;
  reg  [31:0]  reg_wdata      = 32'd0;
  reg          scan_en        = 1'b1;
  reg          scan_mode      = 1'b1;
  reg  [16:0]  scan_in        = 17'd0;

  wire         miss_req_ready;
  wire         miss_rsp_valid;
  wire [79:0]  miss_rsp_data;
  wire         l2_req_valid;
  wire [55:0]  l2_req_data;
  wire         inv_ack;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [16:0]  scan_out;

  kirkoswald_mmu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  (miss_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_id      (l2_rsp_id),
    .inv_valid      (inv_valid),
    .inv_ack        (inv_ack),
    .inv_data       (inv_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the 100 MHz shift rate, cfg_clk a quarter period behind
  always #5.0 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes at the falling edge of core_clk, and scan_out is sampled
  // 1 ns before the next rising edge. A chain of N flops then returns bit t
  // in sample t + N, and a plain wire returns it in sample t.
  reg [MAX_CYCLES-1:0] sent     [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] received [0:CHAINS-1];

  integer cycles;
  integer seed = 1;
  integer chain;
  integer cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    if (cycles < 2 * WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT ERROR: +cycles=%0d outside %0d to %0d", cycles, 2 * WINDOW, MAX_CYCLES);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      #4.0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        received[chain][cycle] = scan_out[chain];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      find_length(chain);
    $display("SCAN_SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

  // ==========================================================================
  // Length of each chain
  // ==========================================================================

  // The smallest delay at which every later sample equals the bit sent, as
  // sent or inverted, is the chain's length. At least WINDOW samples must
  // follow it, so a random match is out of the question.
  task find_length(input integer index);
    integer delay;
    integer polarity;
    integer time_step;
    integer unknown;
    reg     matched;
    reg     found;
    begin
      found = 1'b0;
      for (delay = 0; delay <= cycles - WINDOW && !found; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && !found; polarity = polarity + 1) begin
          matched = 1'b1;
          for (time_step = delay; time_step < cycles && matched; time_step = time_step + 1)
            if (received[index][time_step] !== (sent[index][time_step - delay] ^ polarity[0]))
              matched = 1'b0;
          if (matched) begin
            found = 1'b1;
            $display("CHAIN %0d length %0d inverted %0d", index, delay, polarity);
          end
        end
      end

      if (!found) begin
        unknown = 0;
        for (time_step = cycles - WINDOW; time_step < cycles; time_step = time_step + 1)
          if (received[index][time_step] !== 1'b0 && received[index][time_step] !== 1'b1)
            unknown = unknown + 1;
        $display("CHAIN %0d no match, %0d of the last %0d samples unknown", index, unknown, WINDOW);
      end
    end
  endtask

endmodule
