// ===================================================================
// lusaka_crs_scan_tb.sv - scan shift flush of a gate netlist
// ===================================================================

`timescale 1ns/1ps

module lusaka_crs_scan_tb;

  localparam int      CHAINS     = 8;
  localparam int      PORT_CHAIN = 7;
  localparam int      DEPTH      = 16384;
  localparam int      MARGIN     = 64;
  localparam realtime PERIOD     = 10.0;
  localparam realtime REG_OFFSET = 3.0;

  localparam bit [31:0] PREAMBLE = 32'b0011_0101_0000_1111_0110_1001_1100_0001;

  // -----------------------------------------------------------------
  // Clocks and ports
  // -----------------------------------------------------------------
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  logic [CHAINS-2:0] core_scan_in = '0;
  logic              port_scan_in = 1'b0;
  wire  [CHAINS-1:0] scan_out;

  wire         hit_ready, roi_ready, rec_valid, reg_ack;
  wire [127:0] rec_data;
  wire [31:0]  reg_rdata;

  lusaka_crs dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hit_valid (1'b0),
    .hit_ready (hit_ready),
    .hit_data  (32'd0),
    .roi_valid (1'b0),
    .roi_ready (roi_ready),
    .roi_data  (32'd0),
    .rec_valid (rec_valid),
    .rec_ready (1'b0),
    .rec_data  (rec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   ({port_scan_in, core_scan_in}),
    .scan_out  (scan_out)
  );

  // -----------------------------------------------------------------
  // Expected chains and patterns
  // -----------------------------------------------------------------
  int length [CHAINS];
  bit inverted [CHAINS];
  int pattern_length;
  int cycles [CHAINS];
  bit pattern [CHAINS][DEPTH];
  bit observed [CHAINS][DEPTH];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic prepare();
    int seed = 1;
    int longest = 0;
    bit [31:0] state;
    void'($value$plusargs("seed=%d", seed));

    for (int c = 0; c < CHAINS; c++) begin
      int flag = -1;
      length[c] = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), flag));
      if (length[c] < 1 || flag < 0 || flag > 1) begin
        $display("SCAN FAIL: no expected length and polarity for chain %0d", c);
        $fatal(1);
      end
      inverted[c] = flag[0];
      longest = (length[c] > longest) ? length[c] : longest;
    end

    // The pattern is longer than any chain, so every flip-flop holds
    // pattern bits when the window is read
    pattern_length = longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      cycles[c] = length[c] + pattern_length;
      if (cycles[c] > DEPTH) begin
        $display("SCAN FAIL: chain %0d of %0d flip-flops exceeds the bench depth", c, length[c]);
        $fatal(1);
      end
    end

    // Own random part for each chain, so that swapped chains differ
    for (int c = 0; c < CHAINS; c++) begin
      state = (32'h9e37_79b9 * (c + 1) ^ seed) | 32'd1;
      for (int k = 0; k < DEPTH; k++) begin
        state = next_state(state);
        pattern[c][k] = (k < $bits(PREAMBLE)) ? PREAMBLE[$bits(PREAMBLE) - 1 - k] : state[0];
      end
    end
  endtask

  // -----------------------------------------------------------------
  // Shift
  // -----------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge, half a
  // period away from the flip-flops' rising edge
  task automatic shift_core();
    int total = 0;
    for (int c = 0; c < CHAINS; c++)
      if (c != PORT_CHAIN && cycles[c] > total)
        total = cycles[c];
    for (int k = 0; k < total; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (c == PORT_CHAIN)
          continue;
        observed[c][k] = scan_out[c];
        core_scan_in[c] = pattern[c][k];
      end
    end
  endtask

  task automatic shift_port();
    for (int k = 0; k < cycles[PORT_CHAIN]; k++) begin
      @(negedge reg_clk);
      observed[PORT_CHAIN][k] = scan_out[PORT_CHAIN];
      port_scan_in = pattern[PORT_CHAIN][k];
    end
  endtask

  // -----------------------------------------------------------------
  // Compare
  // -----------------------------------------------------------------
  function automatic string polarity(bit flip);
    return flip ? "inverted" : "true";
  endfunction

  function automatic bit carries(int chain, int source, int delay, bit flip, int bits);
    for (int k = 0; k < bits; k++)
      if (observed[chain][k + delay] != (pattern[source][k] ^ flip))
        return 1'b0;
    return 1'b1;
  endfunction

  // Where a chain fails, the stream that it does carry is looked for
  // among all chains' patterns, delays and polarities
  task automatic diagnose(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 0; delay + MARGIN <= cycles[chain]; delay++)
        for (int flip = 0; flip < 2; flip++) begin
          int bits = cycles[chain] - delay;
          if (bits > pattern_length)
            bits = pattern_length;
          if (carries(chain, source, delay, flip[0], bits)) begin
            $display("  chain %0d carries chain %0d's pattern after %0d cycles, %s",
                     chain, source, delay, polarity(flip[0]));
            return;
          end
        end
    $display("  chain %0d carries no pattern of this bench at any delay", chain);
  endtask

  initial begin
    int failed = 0;
    string lengths = "";

    prepare();
    fork
      shift_core();
      shift_port();
    join

    $display("chain    clock  length  scan_out  mismatches  result");
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int k = 0; k < pattern_length; k++)
        if (observed[c][k + length[c]] != (pattern[c][k] ^ inverted[c])) begin
          mismatches++;
          if (first < 0)
            first = k;
        end
      $display("%5d  %7s  %6d  %8s  %10d  %s", c, c == PORT_CHAIN ? "reg_clk" : "clk", length[c],
               polarity(inverted[c]), mismatches, mismatches == 0 ? "pass" : "FAIL");
      if (mismatches != 0) begin
        $display("  first mismatch at pattern bit %0d of %0d", first, pattern_length);
        diagnose(c);
        failed++;
      end
      lengths = {lengths, $sformatf(" %0d", length[c])};
    end

    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains of lengths%s, %0d pattern bits each", CHAINS, lengths, pattern_length);
    $finish;
  end

endmodule
