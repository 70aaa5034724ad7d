// ===================================================================
// lusaka_crs_latency_tb.sv - engine latency bounds on isolated clusters
// ===================================================================

`timescale 1ns/1ps

module lusaka_crs_latency_tb;

  // =================================================================
  // Sizes, bounds and codes
  // =================================================================

  localparam int NE          = 4;
  localparam int MAX_HITS    = 1024;
  localparam int MAX_ROIS    = 64;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_SEEDS   = 64;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_ERRORS  = 20;

  localparam int LOADED_BOUND  = 9;
  localparam int CLUSTER_BOUND = 40;
  localparam int GROWTH_STEPS  = 11;
  localparam int FRAME_TIMEOUT = 20000;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime REG_PERIOD = 10.0;

  localparam logic [7:0] ADDR_ENGINES = 8'h02;
  localparam logic [7:0] ADDR_STATUS  = 8'h03;

  // Engine states as coded in the engine
  localparam int STATE_IDLE  = 0;
  localparam int STATE_LOAD  = 1;
  localparam int STATE_GROW  = 2;
  localparam int STATE_FINAL = 3;

  // Seed outcomes of the case files
  localparam int SEED_RECORD   = 0;
  localparam int SEED_NONMAX   = 1;
  localparam int SEED_CONSUMED = 2;

  // =================================================================
  // Device under test
  // =================================================================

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
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // =================================================================
  // Case data
  // =================================================================

  logic [47:0]  hit_words    [MAX_HITS];
  logic [47:0]  roi_words    [MAX_ROIS];
  logic [127:0] record_words [MAX_RECORDS];
  logic [35:0]  seed_words   [MAX_SEEDS];
  logic [47:0]  frame_words  [MAX_FRAMES];

  int frame_count = 0;
  int seed_count = 0;
  int frame_first_record [MAX_FRAMES];

  task automatic load_case();
    string folder;
    int    total;

    for (int i = 0; i < MAX_SEEDS; i++)
      seed_words[i] = '0;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_words[i] = '0;

    folder = "tests/cases/latency/";
    $readmemh({folder, "hits.hex"}, hit_words);
    $readmemh({folder, "rois.hex"}, roi_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "seeds.hex"}, seed_words);
    $readmemh({folder, "frames.hex"}, frame_words);

    total = 0;
    while (frame_count < MAX_FRAMES && frame_words[frame_count][15:0] != 0) begin
      frame_first_record[frame_count] = total;
      total += int'(frame_words[frame_count][39:32]);
      frame_count++;
    end
    while (seed_count < MAX_SEEDS && seed_words[seed_count] != 0)
      seed_count++;
  endtask

  // =================================================================
  // Errors and end of run
  // =================================================================

  int errors = 0;
  bit finished = 1'b0;
  int pass_engines = 0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("LATENCY FAIL [cycle %0d, ENGINE_EN 0x%0h] %s", cycle, pass_engines, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // =================================================================
  // Figures
  // =================================================================

  int loaded_max = 0;
  int decision_max = 0;
  int growth_max = 0;
  int offered_max = 0;
  int cluster_max = 0;
  int measured = 0;
  int contended_count = 0;
  int dropped_seen [3];
  bit seed_measured [MAX_SEEDS];

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d clusters and seeds measured alone, %0d with another engine or the writer active",
             measured, contended_count);
    $display("FIGURE dispatch_to_loaded_cycles %0d", loaded_max);
    $display("FIGURE cluster_cycles %0d", cluster_max);
    $display("FIGURE decision_cycles %0d", decision_max);
    $display("FIGURE growth_steps %0d", growth_max);
    $display("FIGURE record_offered_cycles %0d", offered_max);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
      $error("latency testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // =================================================================
  // Seed table
  // =================================================================

  int current_frame = 0;

  function automatic int find_seed(input logic [7:0] row, input logic [7:0] column);
    for (int s = 0; s < seed_count; s++)
      if (seed_words[s][23:16] == frame_words[current_frame][47:40] &&
          seed_words[s][15:8] == row && seed_words[s][7:0] == column)
        return s;
    return -1;
  endfunction

  // Words of the region inside the sector
  function automatic int region_words(input logic [7:0] row, input logic [7:0] column);
    int rows;
    int low;
    int high;
    rows = 0;
    for (int i = -5; i <= 6; i++)
      if (int'(row) + i >= 0 && int'(row) + i <= 255)
        rows++;
    low = (int'(column) < 5) ? 0 : int'(column) - 5;
    high = (int'(column) > 249) ? 255 : int'(column) + 6;
    return ((low / 32) != (high / 32)) ? 2 * rows : rows;
  endfunction

  // =================================================================
  // Engine monitors
  // =================================================================

  // Cycle numbers count clk cycles. The dispatch cycle D is the cycle in
  // which disp_valid is high at an idle engine. Each figure is the number
  // of cycles from D to the cycle in which the event is first seen: the
  // whole region in the engine's register, the state after the seed
  // test, the record offered to the queue, the engine idle again.
  logic [NE-1:0] engine_busy;
  logic [NE-1:0] engine_overlap;

  always_comb begin
    for (int e = 0; e < NE; e++)
      engine_overlap[e] = ((engine_busy & ~(NE'(1) << e)) != '0) || dut.wr_en;
  end

  task automatic close_cluster(input int engine, input int seed, input logic [7:0] row,
                               input logic [7:0] column, input bit contended, input int outcome,
                               input longint dispatch_cycle, input longint loaded_cycle,
                               input longint decision_cycle, input int steps,
                               input longint offered_cycle, input longint free_cycle,
                               input string growth_error, input string read_error);
    int    loaded;
    int    decision;
    int    offered;
    int    cluster_cycles;
    string name;

    name = $sformatf("engine %0d seed (%0d, %0d)", engine, row, column);
    loaded = int'(loaded_cycle - dispatch_cycle);
    decision = int'(decision_cycle - dispatch_cycle);
    offered = int'(offered_cycle - dispatch_cycle);
    cluster_cycles = int'(free_cycle - dispatch_cycle);

    if (seed < 0) begin
      fail($sformatf("%s dispatched, no such seed in frame 0x%02h", name,
                     frame_words[current_frame][47:40]));
      return;
    end
    if (read_error != "")
      fail({name, ": ", read_error});
    if (outcome != int'(seed_words[seed][27:24]))
      fail($sformatf("%s ended with outcome %0d, expected %0d", name, outcome,
                     seed_words[seed][27:24]));
    if (contended) begin
      contended_count++;
      if (seed_words[seed][32])
        fail($sformatf("%s was not alone: another engine or the writer was active", name));
      return;
    end

    measured++;
    seed_measured[seed] = 1'b1;
    if (outcome == SEED_RECORD)
      $display("%s: loaded %0d, seed test %0d, %0d growth steps, record offered %0d, idle %0d",
               name, loaded, decision, steps, offered, cluster_cycles);
    else
      $display("%s: seed test %0d, dropped as %s, idle %0d", name, decision,
               outcome == SEED_NONMAX ? "not a maximum" : "consumed", cluster_cycles);
    dropped_seen[outcome]++;
    if (decision > decision_max)
      decision_max = decision;
    if (cluster_cycles > cluster_max)
      cluster_max = cluster_cycles;
    if (cluster_cycles > CLUSTER_BOUND)
      fail($sformatf("%s took %0d cycles from dispatch to idle, bound %0d", name, cluster_cycles,
                     CLUSTER_BOUND));
    if (outcome != SEED_RECORD)
      return;

    if (growth_error != "")
      fail({name, ": ", growth_error});
    if (steps != int'(seed_words[seed][31:28]))
      fail($sformatf("%s grew in %0d steps, expected %0d", name, steps, seed_words[seed][31:28]));
    if (loaded_cycle < 0)
      fail($sformatf("%s never had its whole region loaded", name));
    if (loaded > loaded_max)
      loaded_max = loaded;
    if (loaded > LOADED_BOUND)
      fail($sformatf("%s took %0d cycles from dispatch to a loaded region, bound %0d", name, loaded,
                     LOADED_BOUND));
    if (steps > growth_max)
      growth_max = steps;
    if (offered > offered_max)
      offered_max = offered;
  endtask

  for (genvar e = 0; e < NE; e++) begin : g_monitor
    wire [2:0]   state        = dut.g_engine[e].u_engine.state;
    wire [143:0] mask         = dut.g_engine[e].u_engine.mask;
    wire         dispatch     = dut.disp_valid[e];
    wire [7:0]   reads        = dut.rd_valid[e];
    wire         record_valid = dut.eng_rec_valid[e];
    wire         consumed     = dut.ev_consumed_engine[e];
    wire         nonmax       = dut.ev_nonmax[e];

    bit           active = 1'b0;
    int           seed;
    logic [7:0]   row;
    logic [7:0]   column;
    bit           contended;
    int           outcome;
    int           words_expected;
    int           words_seen;
    longint       dispatch_cycle;
    longint       loaded_cycle;
    longint       decision_cycle;
    longint       offered_cycle;
    int           steps;
    bit           stopped;
    string        growth_error;
    string        read_error;
    string        problem;
    int           previous_state;
    logic [143:0] previous_mask;

    assign engine_busy[e] = state != 3'(STATE_IDLE);

    always @(posedge clk) begin
      if (active && int'(state) == STATE_IDLE) begin
        active = 1'b0;
        close_cluster(e, seed, row, column, contended, outcome, dispatch_cycle, loaded_cycle,
                      decision_cycle, steps, offered_cycle, cycle, growth_error, read_error);
      end

      if (active) begin
        if (engine_overlap[e])
          contended = 1'b1;

        // Region words read since the dispatch. The engine registers a
        // word at the end of the cycle in which it arrives.
        words_seen += $countones(reads);
        if (words_seen > words_expected)
          read_error = $sformatf("%0d region words read, expected %0d", words_seen, words_expected);
        if (loaded_cycle < 0 && words_seen == words_expected)
          loaded_cycle = cycle + 1;

        // Seed test
        if (previous_state == STATE_LOAD && int'(state) != STATE_LOAD) begin
          decision_cycle = cycle;
          if (consumed)
            outcome = SEED_CONSUMED;
          else if (nonmax)
            outcome = SEED_NONMAX;
          else
            outcome = SEED_RECORD;
        end

        // Growth steps. The first runs in the seed test cycle, every later
        // one in a GROW cycle. Growth must go on exactly while the mask
        // changes, and stop after the eleventh step.
        if (!stopped && outcome == SEED_RECORD &&
            (previous_state == STATE_GROW || previous_state == STATE_LOAD) &&
            int'(state) != STATE_LOAD) begin
          steps++;
          problem = "";
          if (int'(state) == STATE_GROW && mask == previous_mask)
            problem = $sformatf("growth step %0d left the mask as it was and growth went on", steps);
          if (int'(state) == STATE_GROW && steps >= GROWTH_STEPS)
            problem = $sformatf("growth went on past step %0d", steps);
          if (int'(state) != STATE_GROW && mask != previous_mask && steps < GROWTH_STEPS)
            problem = $sformatf("growth stopped after step %0d, which still changed the mask", steps);
          if (int'(state) != STATE_GROW && mask != previous_mask && steps == GROWTH_STEPS &&
              int'(state) != STATE_FINAL)
            problem = "the eleventh step changed the mask and FINAL did not follow";
          if ((mask & previous_mask) != previous_mask)
            problem = $sformatf("growth step %0d removed mask pixels", steps);
          if (growth_error == "")
            growth_error = problem;
          if (int'(state) != STATE_GROW)
            stopped = 1'b1;
        end

        if (offered_cycle < 0 && record_valid)
          offered_cycle = cycle;
      end

      if (!active && int'(state) == STATE_IDLE && dispatch) begin
        active = 1'b1;
        row = dut.disp_row;
        column = dut.disp_col;
        seed = find_seed(row, column);
        contended = engine_overlap[e];
        outcome = -1;
        words_expected = region_words(row, column);
        words_seen = 0;
        dispatch_cycle = cycle;
        loaded_cycle = -1;
        decision_cycle = -1;
        offered_cycle = -1;
        steps = 0;
        stopped = 1'b0;
        growth_error = "";
        read_error = "";
      end

      previous_state = int'(state);
      previous_mask = mask;
    end
  end

  // =================================================================
  // Hit and ROI senders
  // =================================================================

  int hit_next = 0;
  int hit_limit = 0;
  int roi_next = 0;
  int roi_limit = 0;

  always @(posedge clk) begin
    if (hit_valid && hit_ready)
      hit_next++;
    if (hit_next < hit_limit) begin
      hit_valid <= 1'b1;
      hit_data <= hit_words[hit_next][31:0];
    end else begin
      hit_valid <= 1'b0;
    end

    if (roi_valid && roi_ready)
      roi_next++;
    if (roi_next < roi_limit) begin
      roi_valid <= 1'b1;
      roi_data <= roi_words[roi_next][31:0];
    end else begin
      roi_valid <= 1'b0;
    end
  end

  // =================================================================
  // Records
  // =================================================================

  bit matched [MAX_RECORDS];
  int frame_received = 0;

  always @(posedge clk) begin
    int first;
    int found;
    if (rec_valid && rec_ready && !finished) begin
      first = frame_first_record[current_frame];
      found = -1;
      for (int i = first; i < first + int'(frame_words[current_frame][39:32]); i++)
        if (!matched[i] && record_words[i] == rec_data)
          found = i;
      if (found < 0) begin
        fail($sformatf("unexpected record 0x%032h in frame 0x%02h", rec_data,
                       frame_words[current_frame][47:40]));
      end else begin
        matched[found] = 1'b1;
        frame_received++;
      end
    end
  end

  // =================================================================
  // Register port
  // =================================================================

  task automatic reg_access(input logic write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do
      @(negedge reg_clk);
    while (!reg_ack);
    value = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack);
  endtask

  // =================================================================
  // Passes
  // =================================================================

  // One frame at a time: its words are sent only once the previous
  // search has ended and its records are in, so no writer and, but for
  // the last frame, no second engine is active during a cluster.
  task automatic run_frame(input int index);
    longint start;

    current_frame = index;
    frame_received = 0;
    hit_limit = int'(frame_words[index][15:0]);
    roi_limit = int'(frame_words[index][31:16]);
    start = cycle;
    while (!(hit_next == hit_limit && roi_next == roi_limit &&
             frame_received == int'(frame_words[index][39:32]) &&
             dut.page_state == 4'b0000 && engine_busy == '0)) begin
      @(posedge clk);
      if (cycle - start > FRAME_TIMEOUT) begin
        fail($sformatf("frame 0x%02h not searched after %0d cycles: %0d of %0d records",
                       frame_words[index][47:40], FRAME_TIMEOUT, frame_received,
                       frame_words[index][39:32]));
        finish_run();
      end
    end
    repeat (20)
      @(posedge clk);
  endtask

  task automatic run_pass(input int engines);
    logic [31:0] value;

    pass_engines = engines;
    reg_access(1'b1, ADDR_ENGINES, 32'(engines), value);
    reg_access(1'b0, ADDR_ENGINES, 32'd0, value);
    if (value != 32'(engines))
      fail($sformatf("ENGINE_EN read 0x%0h, expected 0x%0h", value, engines));

    for (int s = 0; s < MAX_SEEDS; s++)
      seed_measured[s] = 1'b0;
    for (int i = 0; i < MAX_RECORDS; i++)
      matched[i] = 1'b0;
    for (int k = 0; k < 3; k++)
      dropped_seen[k] = 0;
    hit_next = 0;
    roi_next = 0;

    for (int f = 0; f < frame_count; f++)
      run_frame(f);

    for (int s = 0; s < seed_count; s++)
      if (seed_words[s][32] && !seed_measured[s])
        fail($sformatf("seed (%0d, %0d) of frame 0x%02h not measured alone", seed_words[s][15:8],
                       seed_words[s][7:0], seed_words[s][23:16]));
    if (dropped_seen[SEED_NONMAX] == 0)
      fail("no seed dropped as not a maximum was measured");
    if ($countones(engines) == 1 && dropped_seen[SEED_CONSUMED] == 0)
      fail("no seed consumed in the engine was measured with one engine");
    $display("ENGINE_EN 0x%0h: %0d records, %0d consumed and %0d not-maximum seeds measured alone",
             engines, dropped_seen[SEED_RECORD], dropped_seen[SEED_CONSUMED], dropped_seen[SEED_NONMAX]);
  endtask

  initial begin : control
    logic [31:0] value;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    hit_valid = 1'b0;
    hit_data  = 32'd0;
    roi_valid = 1'b0;
    roi_data  = 32'd0;
    rec_ready = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;

    load_case();
    if (frame_count == 0 || seed_count == 0) begin
      $display("LATENCY FAIL no case data in tests/cases/latency");
      $error("missing case data");
      $finish;
    end

    repeat (20)
      @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b1;
    repeat (4)
      @(posedge reg_clk);

    reg_access(1'b0, ADDR_STATUS, 32'd0, value);
    if (value[3:0] != 4'(NE))
      fail($sformatf("STATUS gives NUM_ENGINES %0d, the testbench monitors %0d", value[3:0], NE));

    // Engine 0 alone, every engine, then each other engine alone
    run_pass(1);
    run_pass((1 << NE) - 1);
    for (int e = 1; e < NE; e++)
      run_pass(1 << e);
    finish_run();
  end

  initial begin : watchdog
    #(CLK_PERIOD * 400000);
    fail("watchdog");
    finish_run();
  end

endmodule
