// ===================================================================
// lusaka_crs_xcheck_tb.sv - no unknown control outputs after reset
// ===================================================================

`timescale 1ns/1ps

module lusaka_crs_xcheck_tb;

  localparam real CLK_PERIOD     = 1.176;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  UNKNOWN_CYCLES = 40;
  localparam int  RESET_CYCLES   = 40;
  localparam int  IDLE_CYCLES    = 3000;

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

  lusaka_crs dut (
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
  int failures = 0;
  int samples = 0;

  task automatic check_outputs(input string edge_name);
    if ($isunknown({hit_ready, roi_ready, rec_valid, reg_ack, scan_out})) begin
      failures++;
      $display("XCHECK FAIL at %0t ns on %s: hit_ready %b roi_ready %b rec_valid %b reg_ack %b scan_out %b",
               $time, edge_name, hit_ready, roi_ready, rec_valid, reg_ack, scan_out);
      if (failures >= 10)
        $fatal(1, "unknown control outputs after reset");
    end
    samples++;
  endtask

  always @(posedge clk)
    if (checking)
      check_outputs("clk");

  always @(posedge reg_clk)
    if (checking)
      check_outputs("reg_clk");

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

    // The internal resets follow the pins on the third edge of each
    // clock, so the pins are known from the fourth
    repeat (4)
      @(posedge reg_clk);
    repeat (4)
      @(posedge clk);
    #0.1;
    checking = 1'b1;
    check_outputs("reset");

    repeat (RESET_CYCLES)
      @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b1;

    repeat (IDLE_CYCLES)
      @(posedge clk);

    if (failures != 0)
      $fatal(1, "%0d samples with unknown control outputs", failures);
    $display("XCHECK PASS: %0d samples of hit_ready, roi_ready, rec_valid, reg_ack and scan_out known after reset",
             samples);
    $finish;
  end

endmodule
