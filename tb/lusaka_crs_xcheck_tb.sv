// ===================================================================
// lusaka_crs_xcheck_tb.sv - no unknown outputs or registers after reset
// ===================================================================

`timescale 1ns/1ps

module lusaka_crs_xcheck_tb;

  localparam real CLK_PERIOD     = 1.176;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  NUM_ENGINES    = 4;
  localparam int  UNKNOWN_CYCLES = 40;
  localparam int  IDLE_CYCLES    = 3000;
  localparam int  ACK_TIMEOUT    = 40;
  localparam int  MAX_FAILURES   = 10;

  // rst_n rises six reg_clk cycles after both pins fall, the shortest
  // core reset allowed at power-up. The 0.2 ns keeps its edge clear of
  // both clocks.
  localparam real CORE_RESET_TIME = 6.0 * REG_CLK_PERIOD + 0.2;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hit_valid;
  wire          hit_ready;
  logic [31:0]  hit_data;
  logic         roi_valid;
  wire          roi_ready;
  logic [31:0]  roi_data;
  wire          rec_valid;
  logic         rec_ready;
  wire  [127:0] rec_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  lusaka_crs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data),
    .roi_valid (roi_valid),
    .roi_ready (roi_ready),
    .roi_data  (roi_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // =================================================================
  // Checks
  // =================================================================

  bit checking = 1'b0;
  bit access_open = 1'b0;
  int failures = 0;
  int samples = 0;

  task automatic fail(input string message);
    failures++;
    $display("XCHECK FAIL at %0.1f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES)
      $fatal(1, "%0d failed checks after reset", failures);
  endtask

  task automatic check_outputs(input string edge_name);
    if ($isunknown({hit_ready, roi_ready, rec_valid, reg_ack, scan_out}))
      fail($sformatf("unknown control output on %s: hit_ready %b roi_ready %b rec_valid %b reg_ack %b scan_out %b",
                     edge_name, hit_ready, roi_ready, rec_valid, reg_ack, scan_out));
    samples++;
  endtask

  always @(posedge clk)
    if (checking)
      check_outputs("clk");

  always @(posedge reg_clk)
    if (checking)
      check_outputs("reg_clk");

  // Acknowledge only inside a read, read data known with it
  bit unknown_reported = 1'b0;

  always @(negedge reg_clk)
    if (checking) begin
      if (reg_ack === 1'b1 && !access_open)
        fail("reg_ack high with no access in progress");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata) && !unknown_reported) begin
        unknown_reported = 1'b1;
        fail($sformatf("reg_rdata %h unknown while reg_ack is high", reg_rdata));
      end
      if (reg_ack !== 1'b1)
        unknown_reported = 1'b0;
    end

  // =================================================================
  // Register reads
  // =================================================================

  int reads = 0;

  task automatic read_register(input logic [7:0] address, input string name,
                               input logic [31:0] expected, input logic [31:0] mask);
    int waited;
    logic [31:0] value;

    @(posedge reg_clk);
    #2.0;
    access_open = 1'b1;
    reg_req     = 1'b1;
    reg_write   = 1'b0;
    reg_addr    = address;
    reg_wdata   = '0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "no reg_ack within %0d reg_clk cycles of the read of %s", ACK_TIMEOUT, name);
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    if ($isunknown(value) || (value & mask) !== expected)
      fail($sformatf("%s (0x%02h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, value, expected, mask));

    @(posedge reg_clk);
    #2.0;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        $fatal(1, "reg_ack still high %0d reg_clk cycles after the read of %s", ACK_TIMEOUT, name);
    end while (reg_ack !== 1'b0);
    access_open = 1'b0;
    reads++;
  endtask

  string counter_names [16] = '{
    "FRAMES", "HITS", "DROPPED_HITS", "CANDIDATES",
    "CAND_OVERFLOW", "DROPPED_RECTS", "STALE_LISTS", "UNPAIRED_PAGES",
    "ROI_SEEDS", "DISPATCHED", "CONSUMED", "NONMAX",
    "HOLDS", "RECORDS", "EDGE_RECORDS", "LIMIT_RECORDS"
  };

  // =================================================================
  // Sequence
  // =================================================================

  initial begin
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    hit_valid = 1'bx;
    hit_data  = 'x;
    roi_valid = 1'bx;
    roi_data  = 'x;
    rec_ready = 1'bx;
    reg_req   = 1'bx;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    scan_en   = 1'bx;
    test_mode = 1'bx;
    scan_in   = 'x;
    repeat (UNKNOWN_CYCLES)
      @(posedge clk);

    // Idle inputs, then both resets
    hit_valid = 1'b0;
    hit_data  = '0;
    roi_valid = 1'b0;
    roi_data  = '0;
    rec_ready = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    #0.3;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    fork
      // The internal resets follow the pins on the third edge of each
      // clock, so the pins are known from the fourth
      begin
        repeat (4)
          @(posedge reg_clk);
        repeat (4)
          @(posedge clk);
        #0.1;
        checking = 1'b1;
        check_outputs("reset");
      end

      // Core first, register port at the next reg_clk cycle
      begin
        #(CORE_RESET_TIME);
        rst_n = 1'b1;
        @(posedge reg_clk);
        #2.0;
        reg_rst_n = 1'b1;
      end
    join

    repeat (IDLE_CYCLES)
      @(posedge clk);

    // Reset values
    read_register(8'h00, "ID", 32'h4C43_5253, '1);
    read_register(8'h01, "THRESH", 32'h0000_0104, '1);
    read_register(8'h02, "ENGINE_EN", 32'((1 << NUM_ENGINES) - 1), '1);
    read_register(8'h03, "STATUS", 32'(NUM_ENGINES), 32'h0000_000F);
    for (int i = 0; i < 16; i++)
      read_register(8'h10 + 8'(i), counter_names[i], 32'd0, '1);

    if (failures != 0)
      $fatal(1, "%0d failed checks after reset", failures);
    $display("XCHECK PASS: %0d samples of hit_ready, roi_ready, rec_valid, reg_ack and scan_out known after reset, %0d registers read at their reset values",
             samples, reads);
    $finish;
  end

endmodule
