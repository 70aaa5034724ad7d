// ===================================================================
// lusaka_crs_tb.sv - self-checking top-level testbench
// ===================================================================

`timescale 1ns/1ps

module lusaka_crs_tb;

  // =================================================================
  // Sizes and script codes
  // =================================================================

  localparam int MAX_HITS    = 131072;
  localparam int MAX_ROIS    = 4096;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_GROUPS  = 64;
  localparam int MAX_OPS     = 2048;
  localparam int MAX_ERRORS  = 20;

  localparam logic [7:0] OP_START           = 8'h01;
  localparam logic [7:0] OP_END             = 8'h02;
  localparam logic [7:0] OP_HITS            = 8'h10;
  localparam logic [7:0] OP_ROIS            = 8'h11;
  localparam logic [7:0] OP_WAIT_HITS       = 8'h12;
  localparam logic [7:0] OP_WAIT_ROIS       = 8'h13;
  localparam logic [7:0] OP_WAIT_RECORDS    = 8'h14;
  localparam logic [7:0] OP_WAIT_CYCLES     = 8'h15;
  localparam logic [7:0] OP_WAIT_STATUS     = 8'h16;
  localparam logic [7:0] OP_HIT_STALL       = 8'h17;
  localparam logic [7:0] OP_HIT_REPEAT      = 8'h18;
  localparam logic [7:0] OP_RECORD_SPACING  = 8'h19;
  localparam logic [7:0] OP_NO_RECORDS      = 8'h1A;
  localparam logic [7:0] OP_WRITE           = 8'h20;
  localparam logic [7:0] OP_READ            = 8'h21;
  localparam logic [7:0] OP_READ_RANGE      = 8'h22;
  localparam logic [7:0] OP_READ_ENGINES    = 8'h23;
  localparam logic [7:0] OP_READ_STATUS     = 8'h24;
  localparam logic [7:0] OP_LEARN_ENGINES   = 8'h25;
  localparam logic [7:0] OP_READ_SHOW       = 8'h26;
  localparam logic [7:0] OP_READ_BACKGROUND = 8'h27;
  localparam logic [7:0] OP_JOIN_BACKGROUND = 8'h28;
  localparam logic [7:0] OP_BACK_TO_BACK    = 8'h29;
  localparam logic [7:0] OP_WRITE_HELD      = 8'h2A;
  localparam logic [7:0] OP_CHANGE_HELD     = 8'h2B;
  localparam logic [7:0] OP_READ_KEEP       = 8'h2C;
  localparam logic [7:0] OP_READ_SAME       = 8'h2D;
  localparam logic [7:0] OP_READY           = 8'h30;
  localparam logic [7:0] OP_CORE_RESET      = 8'h40;
  localparam logic [7:0] OP_CORE_RELEASE    = 8'h41;
  localparam logic [7:0] OP_REG_RESET_WRITE = 8'h42;
  localparam logic [7:0] OP_REG_RESET_HELD  = 8'h43;
  localparam logic [7:0] OP_RESET_VALUE     = 8'h44;
  localparam logic [7:0] OP_SWEEP_READ      = 8'h45;
  localparam logic [7:0] OP_SWEEP_WRITE     = 8'h46;
  localparam logic [7:0] OP_SWEEP_CHAIN     = 8'h47;
  localparam logic [7:0] OP_RESET_AFTER_ACK = 8'h48;
  localparam logic [7:0] OP_SWEEP_BOTH      = 8'h49;
  localparam logic [7:0] OP_PORT_RESET_HOLD = 8'h4A;
  localparam logic [7:0] OP_HOLD_PINS       = 8'h4B;
  localparam logic [7:0] OP_PORT_RESET_WAIT = 8'h4C;

  localparam logic [31:0] ID_VALUE     = 32'h4C435253;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_ENGINES = 8'h02;
  localparam logic [7:0]  ADDR_STATUS  = 8'h03;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;

  localparam logic [7:0] RESET_WITH_TRAFFIC = 8'h01;
  localparam logic [7:0] RESET_CUTS_FRAME   = 8'h02;

  // A reset pin falls this long before a rising edge, well inside the
  // cycle, so the synchronizer takes it at that edge in RTL simulation
  localparam realtime RESET_LEAD = 0.15;

  localparam realtime REG_PERIOD = 10.0;

  // =================================================================
  // Device under test
  // =================================================================

  logic         clk;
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
  logic         reg_clk;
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

  // =================================================================
  // Clocks
  // =================================================================

  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk grid to keep the two clocks unrelated
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // =================================================================
  // Case data
  // =================================================================

  string test_name;

  logic [47:0]  hit_words    [MAX_HITS];
  logic [47:0]  roi_words    [MAX_ROIS];
  logic [127:0] record_words [MAX_RECORDS];
  logic [55:0]  group_words  [MAX_GROUPS];
  logic [79:0]  script       [MAX_OPS];

  int group_count;
  int group_first [MAX_GROUPS];
  int record_count;
  int records_received = 0;
  int records_lost = 0;

  // =================================================================
  // Errors and end of run
  // =================================================================

  int    errors = 0;
  int    op_index = 0;
  string op_note = "start";
  bit    finished = 1'b0;

  // $finish ends the run only at the end of the time step, so every
  // process stops reporting once it has been called
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("test=%s: %0d records received in %0d clk cycles", test_name, records_received, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL [cycle %0d, op %0d %s] %s", cycle, op_index, op_note, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // =================================================================
  // Reset shadows
  // =================================================================

  // Bench copies of the two reset synchronizers. The internal reset
  // follows the pin on the third rising edge, for assertion and release.
  logic [2:0] core_sync = 3'b000;
  logic [2:0] reg_sync  = 3'b000;

  always @(posedge clk)
    core_sync <= {core_sync[1:0], rst_n};

  always @(posedge reg_clk)
    reg_sync <= {reg_sync[1:0], reg_rst_n};

  wire core_in_reset = !core_sync[2];
  wire reg_in_reset  = !reg_sync[2];

  bit checks_on = 1'b0;

  // Output changes only at rising edges
  realtime clk_rise_time     = 0.0;
  realtime reg_clk_rise_time = 0.0;

  // Edges counted and timed in one process, so that the count and the
  // time of the last edge always agree
  longint  clk_edges = 0;
  realtime clk_period_seen = 0.0;

  always @(posedge clk) begin
    if (clk_edges > 0)
      clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    clk_edges++;
  end

  always @(posedge reg_clk)
    reg_clk_rise_time = $realtime;

  task automatic check_edge(input string name, input realtime rise_time, input string clock);
    if ($realtime != 0.0 && $realtime != rise_time)
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the rising %s edge", name,
                     $realtime, $realtime - rise_time, clock));
  endtask

  always @(hit_ready)
    check_edge("hit_ready", clk_rise_time, "clk");

  always @(roi_ready)
    check_edge("roi_ready", clk_rise_time, "clk");

  always @(rec_valid)
    check_edge("rec_valid", clk_rise_time, "clk");

  always @(reg_ack)
    check_edge("reg_ack", reg_clk_rise_time, "reg_clk");

  // =================================================================
  // Hit and ROI drivers
  // =================================================================

  int  hit_limit = 0;
  int  hit_next = 0;
  int  hit_gap = 0;
  bit  hit_gap_loaded = 1'b0;
  longint hit_accept_cycle [MAX_HITS];

  // Repeated word, sent once the released words are taken
  int          hit_repeat_left = 0;
  logic [31:0] hit_repeat_word = 32'd0;
  bit          hit_repeating = 1'b0;

  always @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      if (hit_repeating) begin
        hit_repeat_left--;
      end else begin
        hit_accept_cycle[hit_next] = cycle;
        hit_next++;
      end
    end

    if ((hit_valid && hit_ready) || !hit_valid) begin
      if (hit_next < hit_limit) begin
        if (!hit_gap_loaded) begin
          hit_gap = int'(hit_words[hit_next][47:32]);
          hit_gap_loaded = 1'b1;
        end
        hit_repeating = 1'b0;
        if (hit_gap > 0) begin
          hit_gap--;
          hit_valid <= 1'b0;
        end else begin
          hit_valid <= 1'b1;
          hit_data <= hit_words[hit_next][31:0];
          hit_gap_loaded = 1'b0;
        end
      end else if (hit_repeat_left > 0) begin
        hit_repeating = 1'b1;
        hit_valid <= 1'b1;
        hit_data <= hit_repeat_word;
      end else begin
        hit_repeating = 1'b0;
        hit_valid <= 1'b0;
      end
    end
  end

  int  roi_limit = 0;
  int  roi_next = 0;
  int  roi_gap = 0;
  bit  roi_gap_loaded = 1'b0;
  longint roi_accept_cycle [MAX_ROIS];

  always @(posedge clk) begin
    if (roi_valid && roi_ready) begin
      roi_accept_cycle[roi_next] = cycle;
      roi_next++;
    end

    if ((roi_valid && roi_ready) || !roi_valid) begin
      if (roi_next < roi_limit) begin
        if (!roi_gap_loaded) begin
          roi_gap = int'(roi_words[roi_next][47:32]);
          roi_gap_loaded = 1'b1;
        end
        if (roi_gap > 0) begin
          roi_gap--;
          roi_valid <= 1'b0;
        end else begin
          roi_valid <= 1'b1;
          roi_data <= roi_words[roi_next][31:0];
          roi_gap_loaded = 1'b0;
        end
      end else begin
        roi_valid <= 1'b0;
      end
    end
  end

  // Hit stall limit
  int hit_stall_limit = 0;
  int hit_stall = 0;

  always @(posedge clk) begin
    if (hit_stall_limit != 0 && hit_valid && !hit_ready && !core_in_reset) begin
      hit_stall++;
      if (hit_stall == hit_stall_limit)
        fail($sformatf("hit_ready low for %0d cycles with hit word %0d offered", hit_stall, hit_next));
    end else begin
      hit_stall = 0;
    end
  end

  // =================================================================
  // Record ready
  // =================================================================

  int          ready_mode = READY_ALWAYS;
  logic [7:0]  ready_probability = 8'd0;
  logic [31:0] ready_state = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rec_ready <= 1'b1;
      READY_RANDOM: begin
        ready_state = xorshift(ready_state);
        rec_ready <= ready_state[15:8] < ready_probability;
      end
      default: rec_ready <= 1'b0;
    endcase
  end

  // =================================================================
  // Record scoreboard
  // =================================================================

  bit     matched [MAX_RECORDS];
  int     group_received [MAX_GROUPS];
  longint group_end_cycle [MAX_GROUPS];
  int     current_group = 0;

  // Port cycle of the last record of each seed position
  longint seed_record_cycle [bit [15:0]];

  function automatic string record_text(input logic [127:0] r);
    return $sformatf("frame %0d row %0d column %0d seed %0d count %0d total %0d roi %0d mx %0d my %0d mxx %0d myy %0d mxy %0d edge %0d limit %0d reserved %0d",
                     r[7:0], r[15:8], r[23:16], r[27:24], r[35:28], r[47:36], r[51:48],
                     $signed(r[64:52]), $signed(r[77:65]), r[92:78], r[107:93],
                     $signed(r[122:108]), r[123], r[124], r[127:125]);
  endfunction

  function automatic string field_differences(input logic [127:0] got, input logic [127:0] want);
    string names [15];
    int    low [15];
    int    width [15];
    string text;
    logic [127:0] diff;
    names = '{"frame", "row", "column", "seed", "count", "total", "roi", "mx", "my",
              "mxx", "myy", "mxy", "edge", "limit", "reserved"};
    low   = '{0, 8, 16, 24, 28, 36, 48, 52, 65, 78, 93, 108, 123, 124, 125};
    width = '{8, 8, 8, 4, 8, 12, 4, 13, 13, 15, 15, 15, 1, 1, 3};
    text = "";
    diff = got ^ want;
    for (int f = 0; f < 15; f++)
      if (((diff >> low[f]) & ((128'd1 << width[f]) - 1)) != 0)
        text = {text, " ", names[f]};
    return text;
  endfunction

  task automatic take_record(input logic [127:0] data);
    int first;
    int found;
    int near;

    records_received++;
    seed_record_cycle[data[23:8]] = cycle;
    if (current_group >= group_count) begin
      fail({"extra record: ", record_text(data)});
      return;
    end

    first = group_first[current_group];
    found = -1;
    near = -1;
    for (int i = first; i < first + int'(group_words[current_group][15:0]); i++) begin
      if (!matched[i] && record_words[i] == data)
        found = i;
      if (!matched[i] && record_words[i][23:0] == data[23:0])
        near = i;
    end

    if (found < 0) begin
      for (int i = 0; i < record_count; i++)
        if (!matched[i] && record_words[i] == data)
          found = i;
      if (found >= 0)
        fail($sformatf("record of a later frame while frame %0d is not complete: %s",
                       group_words[current_group][23:16], record_text(data)));
      else if (near >= 0)
        fail($sformatf("record differs in%s\n  received %s\n  expected %s",
                       field_differences(data, record_words[near]), record_text(data),
                       record_text(record_words[near])));
      else
        fail({"unexpected record: ", record_text(data)});
      return;
    end

    matched[found] = 1'b1;
    group_received[current_group]++;
    if (group_received[current_group] == int'(group_words[current_group][15:0])) begin
      group_end_cycle[current_group] = cycle;
      current_group++;
    end
  endtask

  // Stability while stalled, and outputs held low in core reset
  bit           stalled = 1'b0;
  logic [127:0] stalled_data;

  bit     release_check = 1'b0;
  int     release_flags = 0;
  int     core_releases = 0;

  always @(posedge clk) begin
    if (checks_on) begin
      if (core_in_reset) begin
        if (hit_ready)
          fail("hit_ready high while the core reset is asserted");
        if (roi_ready)
          fail("roi_ready high while the core reset is asserted");
        if (rec_valid)
          fail("rec_valid high while the core reset is asserted");
        stalled = 1'b0;
      end else begin
        if (release_check) begin
          release_check = 1'b0;
          core_releases++;
          if ((release_flags & 1) != 0 && !(hit_valid && hit_ready))
            fail("hit word not taken in the first cycle after the core reset");
          if ((release_flags & 2) != 0 && !(roi_valid && roi_ready))
            fail("ROI word not taken in the first cycle after the core reset");
        end

        if (stalled && !rec_valid)
          fail("rec_valid fell while rec_ready was low");
        else if (stalled && rec_data != stalled_data)
          fail("rec_data changed while rec_valid was high and rec_ready low");

        if (rec_valid && rec_ready)
          take_record(rec_data);

        stalled = rec_valid && !rec_ready;
        stalled_data = rec_data;
      end
    end
  end

  // =================================================================
  // Register port
  // =================================================================

  int          reg_latency = 0;
  bit          reg_prev_req = 1'b0;
  bit          reg_prev_ack = 1'b0;
  logic [31:0] reg_prev_rdata = 32'd0;

  // The port is sampled on the falling edge of reg_clk and driven 1 ns
  // later, away from the rising edge. The simulator applies a <= made
  // after an event control at once, so an input changed on the rising
  // edge reached only some flip-flops of a flattened netlist at that edge.
  localparam realtime REG_DRIVE_DELAY = 1.0;

  // The acknowledge rises only on a request and falls only after the
  // request has fallen. Read data holds while it is high.
  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (reg_in_reset) begin
        if (reg_ack)
          fail("reg_ack high while the register-port reset is asserted");
      end else begin
        if (!reg_prev_ack && reg_ack && !reg_prev_req)
          fail("reg_ack rose without a request");
        if (reg_prev_ack && !reg_ack && reg_prev_req)
          fail("reg_ack fell while the request was high");
        if (reg_prev_ack && reg_ack && !reg_write && reg_rdata != reg_prev_rdata)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_prev_req = reg_req;
    reg_prev_ack = reg_ack;
    reg_prev_rdata = reg_rdata;
  end

  // Request raised after a sampling edge
  task automatic reg_request(input logic write, input logic [7:0] address,
                             input logic [31:0] data);
    #(REG_DRIVE_DELAY);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  // Acknowledge, read data and release of the request
  realtime reg_free_time = -1.0;

  task automatic reg_wait_ack(output logic [31:0] value);
    int waited;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack);
    reg_latency = waited;
    value = reg_rdata;
  endtask

  task automatic reg_release();
    #(REG_DRIVE_DELAY);
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack);
    reg_free_time = $realtime;
  endtask

  task automatic reg_complete(output logic [31:0] value);
    reg_wait_ack(value);
    reg_release();
  endtask

  // Back to back, the next request rises in the cycle in which reg_ack
  // is first seen low, else one cycle later
  bit back_to_back = 1'b0;
  int back_to_back_count = 0;

  task automatic reg_access(input logic write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    if (back_to_back && $realtime == reg_free_time) begin
      back_to_back_count++;
    end else begin
      @(negedge reg_clk);
      while (reg_ack)
        @(negedge reg_clk);
    end
    reg_request(write, address, data);
    reg_complete(value);
  endtask

  // Write acknowledged, request kept high
  task automatic reg_write_held(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    reg_request(1'b1, address, data);
    reg_wait_ack(ignored);
  endtask

  // The held request turns into another write, which must not start
  task automatic reg_change_held(input logic [7:0] address, input logic [31:0] data,
                                 input int cycles);
    if (!reg_req || !reg_ack)
      fail("no acknowledged request held high");
    #(REG_DRIVE_DELAY);
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    for (int i = 1; i <= cycles; i++) begin
      @(negedge reg_clk);
      if (!reg_ack)
        fail($sformatf("reg_ack low %0d reg_clk cycles into a held request", i));
    end
    reg_release();
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  int          num_engines = 0;
  logic [31:0] all_engines = 32'd0;

  function automatic bit status_matches(input logic [31:0] value, input logic [31:0] first,
                                        input logic [31:0] second);
    return value[8:4] == first[4:0] || value[8:4] == second[4:0];
  endfunction

  // Background read across a core reset
  bit          background_done = 1'b1;

  task automatic background_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int          releases;
    releases = core_releases;
    reg_read_word(address, value);
    if (core_releases == releases || core_in_reset)
      fail("register access started in the core reset was acknowledged before the reset ended");
    if (value !== expected)
      fail($sformatf("register 0x%02h read 0x%08h across the core reset, expected 0x%08h",
                     address, value, expected));
    background_done = 1'b1;
  endtask

  // Register-port reset falling just before a reg_clk edge with the
  // request high. reg_ack must hold for two edges and be low from the
  // third. Returns the edge at which reg_ack rose, 0 if it was high
  // already, 4 if it stayed low.
  task automatic port_reset_fall(output int rise_edge);
    bit ack_seen;

    @(posedge reg_clk);
    #(REG_PERIOD - RESET_LEAD);
    ack_seen = reg_ack;
    reg_rst_n = 1'b0;
    rise_edge = ack_seen ? 0 : 4;

    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge reg_clk);
      #0.1;
      if (edge_index < 3) begin
        if (ack_seen && !reg_ack)
          fail($sformatf("reg_ack fell at reg_clk edge %0d after the register-port reset fell", edge_index));
        if (!ack_seen && reg_ack)
          rise_edge = edge_index;
        ack_seen = reg_ack;
      end else if (reg_ack) begin
        fail("reg_ack high after the third reg_clk edge of the register-port reset");
      end
    end
    reg_req = 1'b0;
  endtask

  // Release, then an access in the first reg_clk cycle after it
  task automatic port_reset_release(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    repeat (3)
      @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b1;
    repeat (3)
      @(posedge reg_clk);

    @(negedge reg_clk);
    reg_request(1'b0, address, 32'd0);
    reg_complete(value);

    if (address == ADDR_ENGINES)
      expected = expected & all_engines;
    if (value !== expected)
      fail($sformatf("register 0x%02h read 0x%08h after the register-port reset, expected 0x%08h",
                     address, value, expected));
  endtask

  // Write whose acknowledge rises at the first edge after the reset
  // falls. The synchronizers let the acknowledge move by a cycle, so the
  // write is tried again with a corrected lead, up to four times.
  task automatic reg_reset_write(input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
    logic [31:0] value;
    int          lead;
    int          rise_edge;

    reg_read_word(ADDR_ID, value);
    lead = reg_latency - 1;
    for (int attempt = 1; attempt <= 4; attempt++) begin
      if (lead < 1)
        lead = 1;
      @(negedge reg_clk);
      while (reg_ack)
        @(negedge reg_clk);
      reg_request(1'b1, address, data);
      repeat (lead - 1)
        @(posedge reg_clk);
      port_reset_fall(rise_edge);
      $display("register-port reset %0d reg_clk edges into a write, reg_ack %s", lead,
               rise_edge == 0 ? "already high" :
               rise_edge == 4 ? "not raised" : $sformatf("rose at edge %0d", rise_edge));
      port_reset_release(address, expected);
      if (rise_edge == 1)
        break;
      lead += (rise_edge == 0) ? -1 : 1;
      if (attempt == 4)
        fail("reg_ack never rose at the first edge after the register-port reset fell");
    end
  endtask

  // Write acknowledged and held when the reset falls
  task automatic reg_reset_held(input logic [7:0] address, input logic [31:0] data,
                                input logic [31:0] expected);
    int rise_edge;

    reg_write_held(address, data);
    port_reset_fall(rise_edge);
    if (rise_edge != 0)
      fail("reg_ack not high when the register-port reset fell");
    port_reset_release(address, expected);
  endtask

  // =================================================================
  // Core reset
  // =================================================================

  // The pin falls 0.3 of a period after an edge, or with traffic just
  // before an edge. Transfers go on for three edges, then the pins close.
  // With traffic, rec_ready is first held low for four edges, which fills
  // the output register and the two-entry prefetch of the record queue.
  // It is high for edges 1 to 3, so a whole record must leave at each of
  // them and none after them.
  task automatic core_reset_fall(input logic [7:0] mode, input logic [31:0] hit_resume,
                                 input logic [31:0] roi_resume);
    int hits_before;
    int rois_before;
    int records_before;
    int polls;
    int lost;
    int saved_mode;
    bit traffic;

    traffic = (mode & RESET_WITH_TRAFFIC) != 0;
    if (traffic) begin
      polls = 0;
      do begin
        @(posedge clk);
        #(period_ns - RESET_LEAD);
        polls++;
      end while (!(hit_valid && hit_ready && roi_valid && roi_ready && rec_valid && rec_ready)
                 && polls < 4000);
      if (polls >= 4000)
        fail("no cycle with hit, ROI and record transfers for the core reset");
      saved_mode = ready_mode;
      ready_mode = READY_NEVER;
      rec_ready = 1'b0;

      polls = 0;
      do begin
        @(posedge clk);
        #(period_ns - RESET_LEAD);
        polls++;
      end while (!(polls > 4 && hit_valid && hit_ready && roi_valid && roi_ready && rec_valid)
                 && polls < 4000);
      if (polls >= 4000)
        fail("no cycle with hit and ROI transfers and a held record for the core reset");
      ready_mode = READY_ALWAYS;
      rec_ready = 1'b1;
    end else begin
      @(posedge clk);
      #(period_ns * 0.3);
    end

    hits_before = hit_next;
    rois_before = roi_next;
    records_before = records_received;
    rst_n = 1'b0;

    // Edges 1 to 3 still see the pins as before the reset
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge clk);
      if (traffic) begin
        if (!hit_ready)
          fail($sformatf("hit_ready low at clk edge %0d after the core reset fell", edge_index));
        if (!roi_ready)
          fail($sformatf("roi_ready low at clk edge %0d after the core reset fell", edge_index));
        if (!rec_valid || !rec_ready)
          fail($sformatf("no record transfer at clk edge %0d after the core reset fell", edge_index));
      end
    end
    if (traffic)
      ready_mode = saved_mode;

    #0.1;
    if (hit_ready || roi_ready || rec_valid)
      fail($sformatf("hit_ready %0d, roi_ready %0d, rec_valid %0d after the third clk edge of the core reset",
                     hit_ready, roi_ready, rec_valid));
    if (traffic &&
        (hit_next - hits_before != 3 || roi_next - rois_before != 3 ||
         records_received - records_before != 3))
      fail($sformatf("%0d hit words, %0d ROI words and %0d records moved in the three edges before the core reset, expected 3 each",
                     hit_next - hits_before, roi_next - rois_before, records_received - records_before));

    // Records of the frame still queued are lost with the queue
    if ((mode & RESET_CUTS_FRAME) != 0) begin
      if (current_group >= group_count || group_received[current_group] == 0) begin
        fail("no frame of records in progress when the core reset was asserted");
      end else begin
        lost = int'(group_words[current_group][15:0]) - group_received[current_group];
        $display("core reset cuts frame %0d after %0d records, %0d lost",
                 group_words[current_group][23:16], group_received[current_group], lost);
        group_end_cycle[current_group] = cycle;
        current_group++;
        records_lost += lost;
      end
    end

    // The frame in progress is lost: both senders drop the rest of it
    // and go on with the words given
    if (hit_resume != 32'hFFFFFFFF && roi_resume != 32'hFFFFFFFF)
      $display("core reset asserted with %0d hit words and %0d ROI words of the frame unsent",
               int'(hit_resume) - hit_next, int'(roi_resume) - roi_next);
    if (hit_resume != 32'hFFFFFFFF) begin
      hit_next = int'(hit_resume);
      hit_gap_loaded = 1'b0;
      hit_valid = 1'b0;
    end
    if (roi_resume != 32'hFFFFFFFF) begin
      roi_next = int'(roi_resume);
      roi_gap_loaded = 1'b0;
      roi_valid = 1'b0;
    end
  endtask

  // =================================================================
  // Register accesses across a core reset
  // =================================================================

  // A request registered this close to a clk edge, as a fraction of the
  // period, can leave the synchronizer a cycle early or late in a
  // netlist, so the step then accepts both outcomes
  localparam real CLOSE_FRACTION = 0.2;

  // Port reset pin clear of rising reg_clk edges
  localparam realtime PORT_RESET_CLEARANCE = 1.0;

  localparam int STEP_NO_RESET  = 0;
  localparam int STEP_AT_OFFSET = 1;
  localparam int STEP_AFTER_ACK = 2;
  localparam int STEP_BOTH      = 3;

  localparam int SWEEP_READ  = 0;
  localparam int SWEEP_WRITE = 1;
  localparam int SWEEP_CHAIN = 2;
  localparam int SWEEP_BOTH  = 3;

  localparam int     MAX_STEP_ACCESSES = 4;
  localparam longint NO_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;

  logic [31:0] reset_value [256];

  // Accesses of the step
  int          step_accesses = 0;
  bit          step_write    [MAX_STEP_ACCESSES];
  logic [7:0]  step_address  [MAX_STEP_ACCESSES];
  logic [31:0] step_data     [MAX_STEP_ACCESSES];
  logic [31:0] step_read     [MAX_STEP_ACCESSES];
  realtime     step_ack_time [MAX_STEP_ACCESSES];

  // First clk edge that sees the request, and whether the next can be
  longint      step_edge     [MAX_STEP_ACCESSES];
  bit          step_close    [MAX_STEP_ACCESSES];

  longint      step_first_edge = 0;
  longint      step_end_edge = 0;
  bit          step_placed = 1'b0;

  // Edges of the core reset
  longint      reset_assert_edge = NO_EDGE;
  longint      reset_free_edge = NO_EDGE;
  realtime     reset_free_time = 0.0;

  // Clock arithmetic
  function automatic realtime clk_phase(input realtime moment);
    realtime offset;
    offset = moment - clk_rise_time;
    return offset - clk_period_seen * $floor(offset / clk_period_seen);
  endfunction

  function automatic longint clk_edge_at(input realtime moment);
    return clk_edges + longint'($floor((moment - clk_rise_time) / clk_period_seen));
  endfunction

  function automatic realtime clk_edge_time(input longint index);
    return clk_rise_time + real'(index - clk_edges) * clk_period_seen;
  endfunction

  function automatic bit clear_of_clk(input realtime moment);
    realtime phase;
    realtime margin;
    phase = clk_phase(moment);
    margin = CLOSE_FRACTION * clk_period_seen;
    return phase >= margin && clk_period_seen - phase >= margin;
  endfunction

  function automatic realtime clear_of_reg_clk(input realtime moment);
    realtime edge_time;
    edge_time = reg_clk_rise_time + REG_PERIOD * $floor((moment - reg_clk_rise_time) / REG_PERIOD + 0.5);
    if (moment > edge_time - PORT_RESET_CLEARANCE && moment < edge_time)
      return edge_time - PORT_RESET_CLEARANCE;
    if (moment >= edge_time && moment < edge_time + PORT_RESET_CLEARANCE)
      return edge_time + PORT_RESET_CLEARANCE;
    return moment;
  endfunction

  function automatic bit at_reg_clk_fall();
    realtime gap;
    gap = $realtime - reg_clk_rise_time - REG_PERIOD / 2.0;
    return gap > -0.001 && gap < 0.001;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // One access from a falling reg_clk edge. With both resets the host
  // drops the request once the port is in reset.
  task automatic step_access(input int index, input bit both);
    longint  last;
    realtime phase;
    realtime margin;

    #(REG_DRIVE_DELAY);
    reg_req   = 1'b1;
    reg_write = step_write[index];
    reg_addr  = step_address[index];
    reg_wdata = step_data[index];

    // Edge that registers the request
    @(posedge reg_clk);
    last = clk_edges;
    phase = $realtime - clk_rise_time;
    margin = CLOSE_FRACTION * clk_period_seen;
    step_edge[index] = last + 3;
    step_close[index] = 1'b0;
    if (phase < margin) begin
      step_edge[index] = last + 2;
      step_close[index] = 1'b1;
    end else if (clk_period_seen - phase < margin) begin
      step_close[index] = 1'b1;
    end

    step_read[index] = 32'd0;
    do
      @(negedge reg_clk);
    while (!reg_ack && !(both && reg_in_reset));

    if (reg_ack) begin
      step_ack_time[index] = $realtime;
      step_read[index] = reg_rdata;
    end
    #(REG_DRIVE_DELAY);
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack);
  endtask

  // Shortest legal core reset
  task automatic core_pulse(input realtime fall_time);
    wait_until(fall_time);
    rst_n = 1'b0;
    reset_assert_edge = clk_edges + 3;
    #(4.0 * clk_period_seen);
    rst_n = 1'b1;
    reset_free_edge = clk_edges + 4;
    reset_free_time = clk_rise_time + 4.0 * clk_period_seen;
  endtask

  // Core reset in the first clk cycle after reg_ack rises
  task automatic core_pulse_after_ack();
    do begin
      @(posedge reg_clk);
      @(posedge clk);
      #(0.5 * clk_period_seen);
    end while (!reg_ack);
    core_pulse($realtime);
  endtask

  // Both resets, four reg_clk periods and a little more
  task automatic both_pulse(input realtime fall_time);
    realtime port_fall;
    realtime core_rise;
    realtime port_rise;
    int      periods;

    port_fall = clear_of_reg_clk(fall_time);
    periods = int'($ceil((4.0 * REG_PERIOD + 2.5 * PORT_RESET_CLEARANCE) / clk_period_seen));
    core_rise = fall_time + real'(periods) * clk_period_seen;
    port_rise = clear_of_reg_clk(core_rise);

    if (port_fall < fall_time) begin
      wait_until(port_fall);
      reg_rst_n = 1'b0;
    end
    wait_until(fall_time);
    rst_n = 1'b0;
    reset_assert_edge = clk_edges + 3;
    wait_until(port_fall);
    reg_rst_n = 1'b0;

    if (port_rise < core_rise) begin
      wait_until(port_rise);
      reg_rst_n = 1'b1;
    end
    wait_until(core_rise);
    rst_n = 1'b1;
    reset_free_edge = clk_edges + 4;
    reset_free_time = clk_rise_time + 4.0 * clk_period_seen;
    wait_until(port_rise);
    reg_rst_n = 1'b1;
  endtask

  // Write with no reset near
  task automatic setup_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    while (!at_reg_clk_fall() || reg_ack)
      @(negedge reg_clk);
    reg_request(1'b1, address, data);
    reg_complete(ignored);
  endtask

  // One step: accesses back to back, then a check read. The reset pin
  // falls in mid clk cycle, offset cycles from the first clk edge that
  // can take the first request.
  task automatic run_step(input int mode, input int offset, input int accesses, input bit check);
    realtime register_edge;
    realtime fall_time;
    bit      both;
    bit      ready;
    int      searched;

    both = mode == STEP_BOTH;
    reset_assert_edge = NO_EDGE;
    reset_free_edge = NO_EDGE;
    reset_free_time = 0.0;

    // Request edge. With clock periods in a whole ratio no edge may be
    // clear, and the step then takes the first one with room.
    while (!at_reg_clk_fall())
      @(negedge reg_clk);
    register_edge = reg_clk_rise_time;
    searched = 0;
    do begin
      register_edge += REG_PERIOD;
      searched++;
      step_first_edge = clk_edge_at(register_edge) + 1;
      fall_time = clk_edge_time(step_first_edge + offset) - 0.5 * clk_period_seen;
      ready = clear_of_clk(register_edge) || searched > 8;
      if (mode == STEP_AT_OFFSET || both)
        ready &= fall_time > $realtime;
    end while (!ready);

    step_placed = !both || fall_time > register_edge - REG_PERIOD / 2.0 + REG_DRIVE_DELAY;
    if (!step_placed)
      return;

    fork
      begin
        wait_until(register_edge - REG_PERIOD / 2.0);
        for (int i = 0; i < accesses; i++)
          step_access(i, both);
        step_end_edge = clk_edges;
      end
      begin
        case (mode)
          STEP_AT_OFFSET: core_pulse(fall_time);
          STEP_AFTER_ACK: core_pulse_after_ack();
          STEP_BOTH:      both_pulse(fall_time);
          default: ;
        endcase
      end
    join

    step_accesses = accesses;
    if (check) begin
      while (!at_reg_clk_fall() || core_in_reset || reg_in_reset)
        @(negedge reg_clk);
      step_write[accesses] = 1'b0;
      step_address[accesses] = step_address[0];
      step_data[accesses] = 32'd0;
      step_access(accesses, 1'b0);
      step_accesses = accesses + 1;
    end
  endtask

  // Replay for one choice of the close edges. A write on the edge that
  // asserts the reset is undone by it.
  function automatic bit step_replay(input int choice, input logic [31:0] held,
                                     input logic [31:0] reset_word, output int early,
                                     output string text);
    logic [31:0] value;
    bit          reset_done;
    longint      perform;
    bit          agrees;

    value = held;
    reset_done = 1'b0;
    early = 0;
    agrees = 1'b1;
    text = "";
    for (int i = 0; i < step_accesses; i++) begin
      perform = step_edge[i];
      if (step_close[i] && ((choice >> i) & 1) != 0)
        perform++;
      if (perform <= reset_assert_edge) begin
        early |= 1 << i;
      end else if (perform < reset_free_edge) begin
        perform = reset_free_edge;
        if (step_ack_time[i] < reset_free_time) begin
          agrees = 1'b0;
          text = {text, $sformatf(" access %0d acknowledged before the release;", i + 1)};
        end
      end
      if (!reset_done && perform > reset_assert_edge) begin
        value = reset_word;
        reset_done = 1'b1;
      end

      if (step_write[i]) begin
        value = step_data[i];
        text = {text, $sformatf(" write 0x%08h", step_data[i])};
      end else begin
        text = {text, $sformatf(" read 0x%08h, expected 0x%08h", step_read[i], value)};
        if (step_read[i] !== value)
          agrees = 1'b0;
      end
      if (reset_assert_edge == NO_EDGE)
        text = {text, ";"};
      else if (perform == reset_assert_edge)
        text = {text, " (performed on the clk edge that asserts the core reset);"};
      else if (perform < reset_assert_edge)
        text = {text, $sformatf(" (performed %0d clk edges before the one that asserts the core reset);",
                                reset_assert_edge - perform)};
      else
        text = {text, $sformatf(" (performed %0d clk edges after the one that asserts the core reset);",
                                perform - reset_assert_edge)};
    end
    return agrees;
  endfunction

  // Some choice of the close edges must explain every word read
  task automatic judge_step(input string name, input int offset, input logic [31:0] held,
                            input logic [31:0] reset_word, output int early, output bit close,
                            output bit found);
    int    choices;
    int    mask;
    int    first_mask;
    string text;
    string first_text;

    choices = 1 << step_accesses;
    found = 1'b0;
    close = 1'b0;
    early = 0;
    for (int choice = 0; choice < choices; choice++) begin
      if (step_replay(choice, held, reset_word, mask, text) && !found) begin
        found = 1'b1;
        early = mask;
      end
      if (choice == 0) begin
        first_text = text;
        first_mask = mask;
      end else if (mask != first_mask) begin
        close = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("%s, core reset at offset %0d:%s", name, offset, first_text));
  endtask

  // Reset start at every clk cycle of the handshake
  task automatic core_reset_sweep(input int kind, input logic [7:0] address, input logic [31:0] value);
    string       name;
    int          accesses;
    int          mode;
    bit          check;
    int          first_offset;
    int          last_offset;
    int          early;
    bit          close;
    bit          found;
    int          steps;
    int          close_steps;
    int          wrong_steps;
    int          after;
    int          first_before;
    int          second_before;
    logic [31:0] held;
    logic [31:0] reset_word;

    reset_word = reset_value[address];
    held = value;
    accesses = 1;
    mode = STEP_AT_OFFSET;
    check = 1'b1;
    step_address[0] = address;
    step_address[1] = address;
    step_write[0] = kind != SWEEP_READ;
    step_data[0] = value;
    case (kind)
      SWEEP_READ: begin
        name = $sformatf("core reset sweep over a read of 0x%02h", address);
        check = 1'b0;
      end
      SWEEP_WRITE: name = $sformatf("core reset sweep over a write of 0x%02h", address);
      SWEEP_CHAIN: begin
        name = $sformatf("core reset sweep over a write and a read of 0x%02h back to back", address);
        accesses = 2;
        step_write[1] = 1'b0;
        step_data[1] = 32'd0;
      end
      default: begin
        name = $sformatf("both resets over a write of 0x%02h", address);
        mode = STEP_BOTH;
      end
    endcase

    // Handshake without a reset
    if (kind == SWEEP_READ)
      setup_write(address, held);
    run_step(STEP_NO_RESET, 0, accesses, check);
    judge_step(name, 0, held, reset_word, early, close, found);

    first_offset = -(int'($ceil((REG_PERIOD / 2.0 - REG_DRIVE_DELAY) / clk_period_seen)) + 3);
    last_offset = int'(step_end_edge - step_first_edge) + 2;

    // The write alone is the write sweep, so this one runs from a few
    // edges before its reg_ack until the read is performed
    if (kind == SWEEP_CHAIN) begin
      first_offset = int'(clk_edge_at(step_ack_time[0]) - step_first_edge) - 8;
      last_offset = int'(step_edge[1] - step_first_edge);
    end

    steps = 0;
    close_steps = 0;
    wrong_steps = 0;
    first_before = 0;
    second_before = 0;
    for (int offset = first_offset; offset <= last_offset && !finished; offset++) begin
      if (kind == SWEEP_READ)
        setup_write(address, held);
      run_step(mode, offset, accesses, check);
      if (!step_placed)
        continue;
      steps++;

      if (mode == STEP_BOTH) begin
        close = step_close[0] && step_edge[0] == reset_assert_edge;
        early = (step_edge[0] <= reset_assert_edge) ? 1 : 0;
        found = step_read[1] === reset_word;
        if (!found)
          fail($sformatf("%s at offset %0d: read 0x%08h after the resets, expected 0x%08h",
                         name, offset, step_read[1], reset_word));
      end else begin
        judge_step(name, offset, held, reset_word, early, close, found);
      end
      close_steps += close;
      if (!found) begin
        wrong_steps++;
        continue;
      end
      first_before += early & 1;
      second_before += (early >> 1) & 1;
    end
    after = steps - wrong_steps - first_before;

    case (kind)
      SWEEP_READ:
        $display("%s: %0d steps, read before the reset %0d, after it %0d, too close to call %0d, wrong %0d",
                 name, steps, first_before, after, close_steps, wrong_steps);
      SWEEP_WRITE:
        $display("%s: %0d steps, write before the reset %0d, after it %0d, too close to call %0d, wrong %0d",
                 name, steps, first_before, after, close_steps, wrong_steps);
      SWEEP_CHAIN:
        $display("%s: %0d steps, write before the reset %0d, after it %0d, read before %0d, after %0d, too close to call %0d, wrong %0d",
                 name, steps, first_before, after, second_before,
                 steps - wrong_steps - second_before, close_steps, wrong_steps);
      default:
        $display("%s: %0d steps, write in the core before the resets %0d, withdrawn %0d, too close to call %0d, wrong %0d",
                 name, steps, first_before, after, close_steps, wrong_steps);
    endcase
  endtask

  // Core reset in the first clk cycle after reg_ack, then a read
  task automatic core_reset_after_ack(input logic [7:0] address, input logic [31:0] held,
                                      input logic [31:0] written);
    logic [31:0] reset_word;
    logic [31:0] first_read;
    logic [31:0] second_read;
    int          early;
    bit          close;
    bit          found;

    reset_word = reset_value[address];
    for (int i = 0; i < 2; i++)
      step_address[i] = address;

    setup_write(address, held);
    step_write[0] = 1'b0;
    step_write[1] = 1'b0;
    run_step(STEP_AFTER_ACK, 0, 2, 1'b0);
    judge_step("core reset after the acknowledge of a read", 0, held, reset_word, early, close, found);
    if (found && (early & 1) == 0)
      fail("read acknowledged at the port but not performed before the core reset");
    first_read = step_read[0];
    second_read = step_read[1];

    step_write[0] = 1'b1;
    step_data[0] = written;
    run_step(STEP_AFTER_ACK, 0, 2, 1'b0);
    judge_step("core reset after the acknowledge of a write", 0, reset_word, reset_word, early, close, found);
    $display("core reset in the first clk cycle after reg_ack: read 0x%08h then 0x%08h, write 0x%08h then read 0x%08h",
             first_read, second_read, written, step_read[1]);
  endtask

  // =================================================================
  // Register-port reset over a held or waiting request
  // =================================================================

  // A new access registered at the first edge after the release is
  // performed before the second and acknowledged through two reg_clk
  // stages, so its reg_ack cannot rise before the third edge
  localparam int HOLD_FIRST_EDGE = 3;
  localparam int HOLD_LAST_EDGE  = 8;

  // Pins driven during the reset of the second held step
  logic [7:0]  changed_address = 8'd0;
  logic [31:0] changed_data = 32'd0;

  // reg_ack seen high while a step watches it
  bit watch_ack = 1'b0;
  bit ack_in_step = 1'b0;

  always @(negedge reg_clk)
    if (watch_ack && reg_ack)
      ack_in_step = 1'b1;

  function automatic logic [31:0] readable(input logic [7:0] address, input logic [31:0] value);
    return (address == ADDR_ENGINES) ? (value & all_engines) : value;
  endfunction

  // Write with reg_req kept high through a port reset of the shortest
  // legal length. The pin falls just before the edge that registers the
  // request, so the write reaches the core long before the reset clears
  // the request. Gives the reg_clk edge after the release at which
  // reg_ack rose, 0 for none.
  task automatic held_step(input logic [7:0] address, input logic [31:0] data, input bit change,
                           output int rise_edge);
    @(negedge reg_clk);
    while (reg_ack || reg_in_reset)
      @(negedge reg_clk);
    reg_request(1'b1, address, data);
    #(REG_PERIOD / 2.0 - REG_DRIVE_DELAY - RESET_LEAD);
    reg_rst_n = 1'b0;

    // Edge 3 asserts the internal reset and edge 4 clears the request
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail($sformatf("reg_ack high at reg_clk edge %0d of a register-port reset over a write",
                       edge_index));
    end

    // New pins while the reset pin is still low
    if (change) begin
      #(REG_DRIVE_DELAY);
      reg_write = 1'b1;
      reg_addr  = changed_address;
      reg_wdata = changed_data;
    end
    wait_until(reg_clk_rise_time + REG_PERIOD - RESET_LEAD);
    reg_rst_n = 1'b1;

    while (reg_in_reset)
      @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack high at the edge that releases the register-port reset");

    rise_edge = 0;
    for (int edge_index = 1; edge_index <= HOLD_LAST_EDGE && rise_edge == 0; edge_index++) begin
      @(negedge reg_clk);
      if (reg_ack)
        rise_edge = edge_index;
    end
    if (rise_edge == 0)
      fail($sformatf("no reg_ack within %0d reg_clk edges of the release for a request held through the register-port reset",
                     HOLD_LAST_EDGE));
    else if (rise_edge < HOLD_FIRST_EDGE)
      fail($sformatf("reg_ack rose at reg_clk edge %0d after the release, too early for a new access",
                     rise_edge));
    reg_release();
  endtask

  // Held write with the pins kept, then with the pins changed during the
  // reset to another write
  task automatic port_reset_hold(input logic [7:0] address, input logic [31:0] first,
                                 input logic [31:0] second);
    int          kept_edge;
    int          changed_edge;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] changed_read;

    held_step(address, first, 1'b0, kept_edge);
    reg_read_word(address, first_read);
    if (first_read !== readable(address, first))
      fail($sformatf("register 0x%02h read 0x%08h after a write held through the register-port reset, expected 0x%08h",
                     address, first_read, readable(address, first)));

    held_step(address, second, 1'b1, changed_edge);
    reg_read_word(address, second_read);
    reg_read_word(changed_address, changed_read);
    if (second_read !== readable(address, second))
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h from the write that reached the core before the register-port reset",
                     address, second_read, readable(address, second)));
    if (changed_read !== readable(changed_address, changed_data))
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h from the access that the held request started with the changed pins",
                     changed_address, changed_read, readable(changed_address, changed_data)));

    $display("register-port reset with the request held: 2 steps; pins kept, write 0x%08h to 0x%02h, reg_ack at reg_clk edge %0d after the release, read 0x%08h; pins changed to a write of 0x%08h to 0x%02h, reg_ack at edge %0d, read 0x%08h from 0x%02h and 0x%08h from 0x%02h",
             first, address, kept_edge, first_read, changed_data, changed_address, changed_edge,
             second_read, address, changed_read, changed_address);
  endtask

  // Write waiting in a core reset when a port reset withdraws it. The
  // core pin falls as the request rises, and the port pin half a reg_clk
  // period after the edge that registers the request. The core reset is
  // released margin clk periods before the edge that clears the request
  // register, where the write must be performed, or margin periods after
  // the two periods that follow that edge, where it must not be. Either
  // outcome is allowed in those two periods, so the script keeps every
  // step at least three periods away from them.
  task automatic wait_step(input logic [7:0] address, input logic [31:0] data, input bit early,
                           input int margin, output real offset, output logic [31:0] value);
    realtime fall_edge;
    realtime core_fall;
    realtime core_rise;
    realtime clear_time;
    realtime port_rise;
    longint  request_edge;
    longint  release_edge;

    while (!at_reg_clk_fall() || reg_ack || reg_in_reset || core_in_reset)
      @(negedge reg_clk);
    fall_edge = $realtime;

    // Core reset pin in mid clk cycle, request after the falling reg_clk edge
    core_fall = clk_edge_time(clk_edge_at($realtime)) + 0.5 * clk_period_seen;
    if (core_fall < $realtime)
      core_fall += clk_period_seen;
    wait_until(core_fall);
    rst_n = 1'b0;
    reset_assert_edge = clk_edges + 3;
    wait_until(fall_edge + REG_DRIVE_DELAY);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    ack_in_step = 1'b0;
    watch_ack = 1'b1;

    // Request edge
    @(posedge reg_clk);
    request_edge = clk_edges + 3;
    if (reset_assert_edge > request_edge - 2)
      fail("core reset not asserted before the write reached the core");

    clear_time = $realtime + 4.0 * REG_PERIOD;
    port_rise = $realtime + 6.5 * REG_PERIOD;
    if (early)
      release_edge = clk_edge_at(clear_time - real'(margin) * clk_period_seen);
    else
      release_edge = clk_edge_at(clear_time + real'(2 + margin) * clk_period_seen) + 1;
    core_rise = clk_edge_time(release_edge - 3) + 0.5 * clk_period_seen;
    offset = (clk_edge_time(release_edge) - clear_time) / clk_period_seen;

    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    if (core_rise <= $realtime)
      fail($sformatf("core reset release %0.2f clk periods from the clearing edge cannot be placed", offset));

    // The host drops the request after the clearing edge, so that the
    // reset alone withdraws it
    fork
      begin
        wait_until(core_rise);
        rst_n = 1'b1;
      end
      begin
        wait_until(clear_time + REG_PERIOD / 2.0 + REG_DRIVE_DELAY);
        reg_req = 1'b0;
        wait_until(port_rise);
        reg_rst_n = 1'b1;
      end
    join

    while (!at_reg_clk_fall() || reg_in_reset || core_in_reset)
      @(negedge reg_clk);
    watch_ack = 1'b0;
    if (ack_in_step)
      fail($sformatf("reg_ack rose for a write withdrawn by the register-port reset, core reset released %0.2f clk periods from the clearing edge",
                     offset));
    reg_read_word(address, value);
  endtask

  // Steps on both sides, margins one a byte in [23:0], their count in [31:24]
  task automatic port_reset_wait(input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] margins);
    int          count;
    int          margin;
    int          performed;
    int          withdrawn;
    int          wrong;
    real         offset;
    logic [31:0] value;
    logic [31:0] expected;
    string       offsets [2];

    count = int'(margins[31:24]);
    performed = 0;
    withdrawn = 0;
    wrong = 0;
    offsets[0] = "";
    offsets[1] = "";
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < count && !finished; i++) begin
        margin = int'(margins[8 * i +: 8]);
        wait_step(address, data, side == 0, margin, offset, value);
        offsets[side] = {offsets[side], $sformatf(" %0.2f", offset)};
        expected = (side == 0) ? data : reset_value[address];
        if (value !== expected) begin
          wrong++;
          fail($sformatf("core reset released %0.2f clk periods from the clearing edge of a register-port reset over a waiting write: register 0x%02h read 0x%08h, expected 0x%08h",
                         offset, address, value, expected));
        end else if (side == 0) begin
          performed++;
        end else begin
          withdrawn++;
        end
      end
    end

    $display("register-port reset over a write of 0x%02h waiting in a core reset: %0d steps; core reset released at%s clk periods from the clearing edge, performed %0d; at%s, withdrawn %0d; wrong %0d",
             address, 2 * count, offsets[0], performed, offsets[1], withdrawn, wrong);
  endtask

  // =================================================================
  // Watchdog
  // =================================================================

  longint watchdog_cycles = 0;

  always @(posedge clk)
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: hits %0d/%0d, ROI words %0d/%0d, records %0d/%0d",
                     cycle, hit_next, hit_limit, roi_next, roi_limit, records_received, record_count));
      finish_run();
    end

  // =================================================================
  // Figure of the sustained run
  // =================================================================

  task automatic print_figure();
    longint total;
    longint start;
    longint finish;
    int     end_word;
    int     close_word;
    real    figure;

    total = 0;
    for (int g = 0; g < group_count; g++) begin
      end_word   = int'(group_words[g][39:24]);
      close_word = int'(group_words[g][55:40]);
      start = hit_accept_cycle[end_word];
      if (roi_accept_cycle[close_word] > start)
        start = roi_accept_cycle[close_word];
      if (g > 0 && group_end_cycle[g - 1] > start)
        start = group_end_cycle[g - 1];
      finish = group_end_cycle[g];
      total += finish - start;
      $display("frame %0d: %0d records, search %0d cycles", group_words[g][23:16],
               group_words[g][15:0], finish - start);
    end
    figure = real'(total) / real'(record_count);
    $display("FIGURE cycles_per_cluster %0.2f", figure);
  endtask

  // =================================================================
  // Control script
  // =================================================================

  task automatic load_case();
    string folder;
    int    total;

    for (int i = 0; i < MAX_HITS; i++)
      hit_words[i] = '0;
    for (int i = 0; i < MAX_ROIS; i++)
      roi_words[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      record_words[i] = '0;
      matched[i] = 1'b0;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_words[i] = '0;
      group_received[i] = 0;
      group_end_cycle[i] = 0;
    end
    for (int i = 0; i < MAX_OPS; i++)
      script[i] = '0;

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "hits.hex"}, hit_words);
    $readmemh({folder, "rois.hex"}, roi_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "groups.hex"}, group_words);
    $readmemh({folder, "script.hex"}, script);

    group_count = 0;
    total = 0;
    while (group_count < MAX_GROUPS && group_words[group_count][15:0] != 0) begin
      group_first[group_count] = total;
      total += int'(group_words[group_count][15:0]);
      group_count++;
    end
    record_count = total;
  endtask

  int          quiet_records = 0;
  longint      quiet_start = 0;
  logic [31:0] kept_value [256];

  task automatic run_script();
    logic [79:0] op;
    logic [7:0]  code;
    logic [7:0]  address;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] value;
    int          polls;

    while (!finished) begin
      op = script[op_index];
      code = op[79:72];
      address = op[71:64];
      a = op[63:32];
      b = op[31:0];

      case (code)
        OP_HITS: begin
          op_note = "hits";
          hit_limit = int'(a);
        end
        OP_ROIS: begin
          op_note = "rois";
          roi_limit = int'(a);
        end
        OP_WAIT_HITS: begin
          op_note = "wait for hit words";
          while (hit_next < int'(a))
            @(posedge clk);
        end
        OP_WAIT_ROIS: begin
          op_note = "wait for ROI words";
          while (roi_next < int'(a))
            @(posedge clk);
        end
        OP_WAIT_RECORDS: begin
          op_note = "wait for records";
          while (records_received + records_lost < int'(a))
            @(posedge clk);
        end
        OP_WAIT_CYCLES: begin
          op_note = "wait";
          repeat (int'(a))
            @(posedge clk);
        end
        OP_WAIT_STATUS: begin
          op_note = "wait for STATUS";
          polls = 0;
          reg_read_word(ADDR_STATUS, value);
          while (!status_matches(value, a, b)) begin
            polls++;
            repeat (20)
              @(posedge clk);
            reg_read_word(ADDR_STATUS, value);
          end
        end
        OP_HIT_STALL: begin
          op_note = "hit stall limit";
          hit_stall_limit = int'(a);
          hit_stall = 0;
        end
        OP_HIT_REPEAT: begin
          op_note = "repeat a hit word";
          while (hit_next < hit_limit)
            @(posedge clk);
          hit_repeat_word = b;
          hit_repeat_left = int'(a);
          while (hit_repeat_left > 0)
            @(posedge clk);
        end
        OP_RECORD_SPACING: begin
          op_note = "record spacing";
          while (!seed_record_cycle.exists(a[15:0]) || !seed_record_cycle.exists(a[31:16]))
            @(posedge clk);
          if (seed_record_cycle[a[31:16]] - seed_record_cycle[a[15:0]] != longint'(b))
            fail($sformatf("record of seed (%0d, %0d) left %0d cycles after that of seed (%0d, %0d), expected %0d",
                           a[23:16], a[31:24], seed_record_cycle[a[31:16]] - seed_record_cycle[a[15:0]],
                           a[7:0], a[15:8], b));
        end
        OP_NO_RECORDS: begin
          op_note = "no records";
          if (address != 0) begin
            quiet_records = records_received;
            quiet_start = cycle;
          end else begin
            $display("%0d records in a window of %0d cycles with no engine enabled",
                     records_received - quiet_records, cycle - quiet_start);
            if (records_received != quiet_records)
              fail($sformatf("%0d records left with no engine enabled", records_received - quiet_records));
            if (cycle - quiet_start < longint'(a))
              fail($sformatf("the time without engines lasted %0d cycles, expected %0d or more",
                             cycle - quiet_start, a));
          end
        end
        OP_READ_KEEP: begin
          op_note = $sformatf("read 0x%02h", address);
          reg_read_word(address, kept_value[address]);
        end
        OP_READ_SAME: begin
          op_note = $sformatf("read 0x%02h again", address);
          reg_expect(address, kept_value[address]);
        end
        OP_WRITE: begin
          op_note = $sformatf("write 0x%02h", address);
          reg_write_word(address, a);
        end
        OP_READ: begin
          op_note = $sformatf("read 0x%02h", address);
          reg_expect(address, a);
        end
        OP_READ_RANGE: begin
          op_note = $sformatf("read 0x%02h", address);
          reg_read_word(address, value);
          if (value < a || value > b)
            fail($sformatf("register 0x%02h read %0d, expected %0d to %0d", address, value, a, b));
        end
        OP_READ_ENGINES: begin
          op_note = "read ENGINE_EN";
          reg_expect(ADDR_ENGINES, a & all_engines);
        end
        OP_READ_STATUS: begin
          op_note = "read STATUS";
          reg_read_word(ADDR_STATUS, value);
          if (value[3:0] != num_engines[3:0] || value[31:9] != 0 || !status_matches(value, a, b))
            fail($sformatf("STATUS read 0x%08h, expected NUM_ENGINES %0d and page states 0x%02h or 0x%02h",
                           value, num_engines, a[4:0], b[4:0]));
        end
        OP_LEARN_ENGINES: begin
          op_note = "read NUM_ENGINES";
          reg_read_word(ADDR_STATUS, value);
          num_engines = int'(value[3:0]);
          all_engines = (32'd1 << num_engines) - 1;
          if (num_engines != 4 && num_engines != 5)
            fail($sformatf("STATUS gives NUM_ENGINES %0d, expected 4 or 5", num_engines));
        end
        OP_READ_SHOW: begin
          op_note = $sformatf("read 0x%02h", address);
          reg_read_word(address, value);
          $display("register 0x%02h = %0d", address, value);
        end
        OP_READ_BACKGROUND: begin
          op_note = "start a read";
          background_done = 1'b0;

          // Copies taken now, because the forked read starts after this
          // process has moved on to the next operation
          fork
            automatic logic [7:0]  read_address = address;
            automatic logic [31:0] read_expected = a;
            background_read(read_address, read_expected);
          join_none
        end
        OP_JOIN_BACKGROUND: begin
          op_note = "finish the read";
          while (!background_done)
            @(posedge clk);
        end
        OP_BACK_TO_BACK: begin
          op_note = "back to back";
          if (address != 0) begin
            back_to_back = 1'b1;
            back_to_back_count = 0;
          end else begin
            back_to_back = 1'b0;
            $display("%0d register accesses back to back", back_to_back_count);
            if (back_to_back_count < int'(a))
              fail($sformatf("%0d register accesses back to back, expected %0d",
                             back_to_back_count, a));
          end
        end
        OP_WRITE_HELD: begin
          op_note = $sformatf("write 0x%02h, request held", address);
          reg_write_held(address, a);
        end
        OP_CHANGE_HELD: begin
          op_note = $sformatf("held request turned to 0x%02h", address);
          reg_change_held(address, a, int'(b));
        end
        OP_READY: begin
          op_note = "record ready";
          ready_mode = int'(address);
          ready_probability = a[7:0];
          ready_state = (b == 0) ? 32'h1 : b;
        end
        OP_CORE_RESET: begin
          op_note = "core reset";
          core_reset_fall(address, a, b);
        end
        OP_CORE_RELEASE: begin
          op_note = "core reset release";
          @(posedge clk);
          #(period_ns * 0.4);
          release_flags = int'(a);
          release_check = 1'b1;
          rst_n = 1'b1;
          while (release_check)
            @(posedge clk);
        end
        OP_REG_RESET_WRITE: begin
          op_note = "register-port reset";
          reg_reset_write(address, a, b);
        end
        OP_REG_RESET_HELD: begin
          op_note = "register-port reset, request held";
          reg_reset_held(address, a, b);
        end
        OP_RESET_VALUE: begin
          op_note = $sformatf("reset value of 0x%02h", address);
          reset_value[address] = a;
        end
        OP_SWEEP_READ: begin
          op_note = "core reset sweep over a read";
          core_reset_sweep(SWEEP_READ, address, a);
        end
        OP_SWEEP_WRITE: begin
          op_note = "core reset sweep over a write";
          core_reset_sweep(SWEEP_WRITE, address, a);
        end
        OP_SWEEP_CHAIN: begin
          op_note = "core reset sweep over two accesses";
          core_reset_sweep(SWEEP_CHAIN, address, a);
        end
        OP_SWEEP_BOTH: begin
          op_note = "both resets over a write";
          core_reset_sweep(SWEEP_BOTH, address, a);
        end
        OP_RESET_AFTER_ACK: begin
          op_note = "core reset after the acknowledge";
          core_reset_after_ack(address, a, b);
        end
        OP_HOLD_PINS: begin
          op_note = "pins of a held request";
          changed_address = address;
          changed_data = a;
        end
        OP_PORT_RESET_HOLD: begin
          op_note = "register-port reset, request held through it";
          port_reset_hold(address, a, b);
        end
        OP_PORT_RESET_WAIT: begin
          op_note = "register-port reset over a waiting write";
          port_reset_wait(address, a, b);
        end
        OP_END: begin
          op_note = "drain";
          while (records_received + records_lost < record_count)
            @(posedge clk);
          repeat (int'(b))
            @(posedge clk);
          if (current_group != group_count)
            fail($sformatf("%0d of %0d frames complete", current_group, group_count));
          if ((a & 1) != 0)
            print_figure();
          finish_run();
        end
        default: begin
          fail($sformatf("script word %0d has no operation (0x%02h)", op_index, code));
          finish_run();
        end
      endcase
      op_index++;
    end
  endtask

  initial begin : control
    logic [79:0] first;

    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    hit_valid = 1'b0;
    hit_data  = 32'd0;
    roi_valid = 1'b0;
    roi_data  = 32'd0;
    rec_ready = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_case();
    first = script[0];
    if (first[79:72] != OP_START || first[63:32] != ID_VALUE) begin
      $display("BENCH FAIL no case data for test=%s in tests/cases", test_name);
      $error("missing case data");
      $finish;
    end
    watchdog_cycles = longint'(first[31:0]);
    $display("test=%s: %0d records in %0d frames, clk period %0.3f ns",
             test_name, record_count, group_count, period_ns);

    // Both resets from the start, released apart
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8)
      @(posedge clk);

    // From power up the pins are unknown until the internal resets act,
    // on the third edge of each clock
    repeat (4)
      @(posedge reg_clk);
    checks_on = 1'b1;
    repeat (30)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b1;
    repeat (4)
      @(posedge reg_clk);

    op_index = 1;
    run_script();
  end

endmodule
