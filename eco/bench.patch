--- a/tb/lusaka_crs_tb.sv
+++ b/tb/lusaka_crs_tb.sv
@@ -1621,6 +1621,432 @@
     end
 
   // =================================================================
+  // Register-port reset over an access waiting in a core reset
+  // =================================================================
+
+  localparam logic [7:0]  ADDR_THRESH  = 8'h01;
+  localparam logic [31:0] THRESH_RESET = 32'h00000104;
+  localparam logic [31:0] THRESH_BITS  = 32'h00000F0F;
+
+  localparam int WINDOW_CORE       = 0;
+  localparam int WINDOW_BOTH       = 1;
+  localparam int WINDOW_PORT_FIRST = 2;
+
+  localparam int OUTCOME_WITHDRAWN = 0;
+  localparam int OUTCOME_PERFORMED = 1;
+  localparam int OUTCOME_EITHER    = 2;
+  localparam int OUTCOME_WRONG     = 3;
+
+  // The rst_n pin moves in quarter periods set an eighth of a period off
+  // the clk edges, so that no pin change meets an edge. Positions -24 to 3
+  // span an internal release from three clk periods before the clearing
+  // edge to three after it, and a step outside that is skipped. Every step
+  // reads back the whole map, so the read sweep takes every second
+  // position and the sweep with both resets every third, to keep the run
+  // short.
+  localparam int WINDOW_QUARTERS       = 4;
+  localparam int WINDOW_FIRST_POSITION = -24;
+  localparam int WINDOW_LAST_POSITION  = 3;
+
+  // With the port released first the core pin rises 0, 15, 30 and 45 ns
+  // after the port pin. The last keeps the core in reset past the access
+  // that follows the port reset.
+  localparam int      WINDOW_LATE_STEPS   = 4;
+  localparam realtime WINDOW_LATE_SPACING = 15.0;
+
+  // clk reaches the registers later than reg_clk, so a clearing edge less
+  // than CLEAR_SEEN_FRACTION of a period after a clk edge can already be
+  // seen at that edge. A clearing edge just before a clk edge is certain.
+  localparam real CLEAR_SEEN_FRACTION = 0.3;
+
+  // A pin exactly CLOSE_FRACTION from a clk edge, or a clearing edge exactly
+  // CLEAR_SEEN_FRACTION after one, is clear of it, as in clear_of_clk. The
+  // picosecond keeps rounding of the times from deciding that, and puts a
+  // clearing edge on a clk edge after that edge.
+  localparam realtime WINDOW_ROUNDING = 0.001;
+
+  localparam int WINDOW_ACK_LIMIT = 16;
+
+  // clk edge at which the shadow core reset was last released
+  longint core_free_edge = 0;
+
+  always @(posedge core_sync[2])
+    core_free_edge = clk_edges;
+
+  function automatic logic [31:0] map_reset_value(input logic [7:0] address);
+    case (address)
+      ADDR_ID:      return ID_VALUE;
+      ADDR_THRESH:  return THRESH_RESET;
+      ADDR_ENGINES: return all_engines;
+      ADDR_STATUS:  return 32'(num_engines);
+      default:      return 32'd0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] map_bits(input logic [7:0] address);
+    case (address)
+      ADDR_THRESH:  return THRESH_BITS;
+      ADDR_ENGINES: return all_engines;
+      default:      return 32'hFFFFFFFF;
+    endcase
+  endfunction
+
+  function automatic string outcome_text(input int outcome);
+    case (outcome)
+      OUTCOME_WITHDRAWN: return "withdrawn";
+      OUTCOME_PERFORMED: return "performed";
+      OUTCOME_EITHER:    return "either";
+      default:           return "wrong";
+    endcase
+  endfunction
+
+  function automatic string signed_text(input real value, input int digits);
+    string text;
+    text = (digits == 2) ? $sformatf("%0.2f", value) : $sformatf("%0.3f", value);
+    return (value >= 0.0) ? {"+", text} : text;
+  endfunction
+
+  // First clk edge that can see an event
+  function automatic void seeing_edges(input realtime moment, output longint first,
+                                       output longint last);
+    realtime phase;
+    realtime margin;
+    first = clk_edge_at(moment) + 1;
+    last = first;
+    phase = clk_phase(moment);
+    margin = CLOSE_FRACTION * clk_period_seen - WINDOW_ROUNDING;
+    if (phase < margin)
+      first--;
+    else if (clk_period_seen - phase < margin)
+      last++;
+  endfunction
+
+  // Last clk edge at or before a clearing edge
+  function automatic longint clearing_base(input realtime moment);
+    return clk_edge_at(moment + WINDOW_ROUNDING);
+  endfunction
+
+  // First clk edge that can see the cleared request
+  function automatic void clearing_edges(input realtime moment, output longint first,
+                                         output longint last);
+    longint  base;
+    realtime lag;
+    base = clearing_base(moment);
+    lag = moment - clk_edge_time(base);
+    first = base + 1;
+    last = first;
+    if (lag < CLEAR_SEEN_FRACTION * clk_period_seen - WINDOW_ROUNDING)
+      first--;
+  endfunction
+
+  // Whole map, back to back
+  task automatic check_map(input string name, input logic [7:0] written_address,
+                           input logic [31:0] written_value, output bit wrong);
+    logic [7:0]  address;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    while (!at_reg_clk_fall() || reg_ack)
+      @(negedge reg_clk);
+    wrong = 1'b0;
+    for (int index = 0; index < 20; index++) begin
+      address = (index < 4) ? 8'(index) : 8'(index + 12);
+      expected = map_reset_value(address);
+      if (address == written_address)
+        expected = written_value;
+      reg_request(1'b0, address, 32'd0);
+      reg_complete(value);
+      if (value !== expected) begin
+        wrong = 1'b1;
+        fail($sformatf("%s: register 0x%02h read 0x%08h after the resets, expected 0x%08h",
+                       name, address, value, expected));
+      end
+    end
+  endtask
+
+  // One step. The request rises as the core pin falls, so it reaches a
+  // core already in reset. The port pin falls half a reg_clk period after
+  // the edge that registers the request, or with the core pin, and stays
+  // low for four reg_clk periods. The core pin rises at a quarter-period
+  // position counted from the last clk edge at or before the clearing edge.
+  task automatic window_step(input string name, input int order, input bit write,
+                             input logic [7:0] address, input logic [7:0] other,
+                             input int position, output bit placed, output int expected,
+                             output int seen);
+    realtime     fall_edge;
+    realtime     request_edge;
+    realtime     core_fall;
+    realtime     port_fall;
+    realtime     clear_time;
+    realtime     port_rise;
+    realtime     core_rise;
+    realtime     start;
+    longint      base;
+    longint      clear_first;
+    longint      clear_last;
+    longint      pin_first;
+    longint      pin_last;
+    longint      pin_edge;
+    longint      assert_edge;
+    longint      perform_first;
+    longint      perform_last;
+    logic [31:0] data;
+    logic [31:0] after_value;
+    int          waited;
+    bit          map_wrong;
+    real         pin_offset;
+    real         release_offset;
+    string       closeness;
+    string       where;
+
+    while (!at_reg_clk_fall() || reg_req || reg_ack || reg_in_reset || core_in_reset)
+      @(negedge reg_clk);
+
+    // Pin times
+    fall_edge = $realtime;
+    request_edge = reg_clk_rise_time + REG_PERIOD;
+    core_fall = clk_edge_time(clk_edge_at(fall_edge)) + 0.5 * clk_period_seen;
+    if (core_fall < fall_edge)
+      core_fall += clk_period_seen;
+    port_fall = (order == WINDOW_CORE) ? request_edge + REG_PERIOD / 2.0 : core_fall;
+    clear_time = request_edge + REG_PERIOD * ($ceil((port_fall - request_edge) / REG_PERIOD) + 3.0);
+    port_rise = port_fall + 4.0 * REG_PERIOD;
+
+    base = clearing_base(clear_time);
+    if (order == WINDOW_PORT_FIRST) begin
+      start = port_rise + real'(position) * WINDOW_LATE_SPACING;
+      core_rise = clk_edge_time(clk_edge_at(start)) + 0.375 * clk_period_seen;
+      if (core_rise < start)
+        core_rise += clk_period_seen;
+    end else begin
+      core_rise = clk_edge_time(base) + (real'(position) + 0.5) / real'(WINDOW_QUARTERS) * clk_period_seen;
+    end
+
+    // Internal release within three clk periods of the clearing edge
+    pin_edge = clk_edge_at(core_rise) + 1;
+    pin_offset = (core_rise - clear_time) / clk_period_seen;
+    release_offset = (clk_edge_time(pin_edge + 2) - clear_time) / clk_period_seen;
+    seen = OUTCOME_WRONG;
+    placed = order == WINDOW_PORT_FIRST ||
+             (release_offset >= -3.0 - WINDOW_ROUNDING && release_offset <= 3.0 + WINDOW_ROUNDING);
+    if (!placed)
+      return;
+
+    // Expected outcome. The first edge out of reset comes three edges after
+    // the one that sees the pin, and it performs the access if it comes at
+    // most one edge after the one that sees the cleared request.
+    clearing_edges(clear_time, clear_first, clear_last);
+    seeing_edges(core_rise, pin_first, pin_last);
+    if (pin_last + 2 <= clear_first)
+      expected = OUTCOME_PERFORMED;
+    else if (pin_first + 2 > clear_last)
+      expected = OUTCOME_WITHDRAWN;
+    else
+      expected = OUTCOME_EITHER;
+
+    data = ~map_reset_value(address);
+    ack_in_step = 1'b0;
+    fork
+      begin
+        wait_until(core_fall);
+        rst_n = 1'b0;
+        if (order != WINDOW_CORE)
+          reg_rst_n = 1'b0;
+        assert_edge = clk_edges + 3;
+      end
+      begin
+        wait_until(fall_edge + REG_DRIVE_DELAY);
+        reg_req   = 1'b1;
+        reg_write = write;
+        reg_addr  = address;
+        reg_wdata = data;
+        watch_ack = 1'b1;
+      end
+    join
+
+    // The request must find the core in reset
+    @(posedge reg_clk);
+    seeing_edges($realtime, perform_first, perform_last);
+    if (assert_edge >= perform_first + 2)
+      fail($sformatf("%s: core reset not asserted before the request reached the core", name));
+
+    fork
+      begin
+        wait_until(core_rise);
+        rst_n = 1'b1;
+      end
+      begin
+        wait_until(clear_time + REG_PERIOD / 2.0 + REG_DRIVE_DELAY);
+        reg_req = 1'b0;
+      end
+      begin
+        if (order == WINDOW_CORE) begin
+          wait_until(port_fall);
+          reg_rst_n = 1'b0;
+        end
+        wait_until(port_rise);
+        reg_rst_n = 1'b1;
+
+        // New access in the first reg_clk cycle after the release
+        while (reg_in_reset)
+          @(negedge reg_clk);
+        if (reg_ack)
+          fail($sformatf("%s: reg_ack high in the first reg_clk cycle after the register-port reset", name));
+        watch_ack = 1'b0;
+        if (write)
+          reg_request(1'b0, address, 32'd0);
+        else
+          reg_request(1'b1, other, ~map_reset_value(other));
+        waited = 0;
+        do begin
+          @(negedge reg_clk);
+          waited++;
+        end while (!reg_ack && waited < WINDOW_ACK_LIMIT);
+        after_value = reg_rdata;
+        if (!reg_ack)
+          fail($sformatf("%s: no reg_ack within %0d reg_clk cycles for the access after the register-port reset",
+                         name, WINDOW_ACK_LIMIT));
+        reg_release();
+      end
+    join
+
+    if (core_free_edge < pin_first + 2 || core_free_edge > pin_last + 2)
+      fail($sformatf("%s: shadow core reset released at clk edge %0d, expected %0d to %0d",
+                     name, core_free_edge, pin_first + 2, pin_last + 2));
+
+    where = $sformatf("rst_n at %s and release at %s clk periods from the clearing edge, first edge out of reset %0d after it",
+                      signed_text(pin_offset, 3), signed_text(release_offset, 2), pin_edge + 3 - base);
+
+    // Outcome seen
+    seen = expected;
+    if (ack_in_step) begin
+      seen = OUTCOME_WRONG;
+      fail($sformatf("%s: reg_ack rose for the access that the register-port reset withdrew, %s",
+                     name, where));
+    end
+    if (write) begin
+      if (after_value === (data & map_bits(address))) begin
+        seen = (seen == OUTCOME_WRONG) ? seen : OUTCOME_PERFORMED;
+      end else if (after_value === map_reset_value(address)) begin
+        seen = (seen == OUTCOME_WRONG) ? seen : OUTCOME_WITHDRAWN;
+      end else begin
+        seen = OUTCOME_WRONG;
+        fail($sformatf("%s: register 0x%02h read 0x%08h, neither its reset value 0x%08h nor the written 0x%08h, %s",
+                       name, address, after_value, map_reset_value(address), data & map_bits(address),
+                       where));
+      end
+      if (seen != OUTCOME_WRONG && expected != OUTCOME_EITHER && seen != expected) begin
+        fail($sformatf("%s: register 0x%02h read 0x%08h, so the write was %s where it must be %s, %s",
+                       name, address, after_value, outcome_text(seen), outcome_text(expected), where));
+        seen = OUTCOME_WRONG;
+      end
+      check_map(name, address, (seen == OUTCOME_PERFORMED) ? after_value : map_reset_value(address),
+                map_wrong);
+    end else begin
+      check_map(name, other, ~map_reset_value(other) & map_bits(other), map_wrong);
+    end
+    if (map_wrong)
+      seen = OUTCOME_WRONG;
+
+    closeness = "";
+    if (clear_first != clear_last)
+      closeness = ", clearing edge just after a clk edge";
+    if (pin_first != pin_last)
+      closeness = {closeness, ", pin close to a clk edge"};
+    $display("%s, step %0d: %s%s; expected %s, seen %s", name, position, where, closeness,
+             outcome_text(expected),
+             write ? outcome_text(seen) : (seen == OUTCOME_WRONG ? "wrong" : "nothing written"));
+  endtask
+
+  // Steps alternate between THRESH and ENGINE_EN, so that no step can
+  // pass on the value of the step before it
+  task automatic window_case(input int order, input bit write);
+    string name;
+    int    first_position;
+    int    last_position;
+    int    stride;
+    bit    placed;
+    int    expected;
+    int    seen;
+    int    steps;
+    int    performed;
+    int    withdrawn;
+    int    either;
+    int    either_performed;
+    int    wrong;
+    logic [7:0] address;
+    logic [7:0] other;
+
+    case (order)
+      WINDOW_CORE: name = " in a core reset";
+      WINDOW_BOTH: name = " in both resets, core released first";
+      default:     name = " in both resets, port released first";
+    endcase
+    name = {write ? "write waiting" : "read waiting", name};
+    first_position = WINDOW_FIRST_POSITION;
+    last_position = WINDOW_LAST_POSITION;
+    stride = 1;
+    if (order == WINDOW_BOTH)
+      stride = 3;
+    else if (!write) begin
+      first_position++;
+      stride = 2;
+    end
+    if (order == WINDOW_PORT_FIRST) begin
+      first_position = 0;
+      last_position = WINDOW_LATE_STEPS - 1;
+    end
+
+    steps = 0;
+    performed = 0;
+    withdrawn = 0;
+    either = 0;
+    either_performed = 0;
+    wrong = 0;
+    for (int position = first_position; position <= last_position && !finished; position += stride) begin
+      address = (steps % 2 == 0) ? ADDR_THRESH : ADDR_ENGINES;
+      other = (steps % 2 == 0) ? ADDR_ENGINES : ADDR_THRESH;
+      window_step(name, order, write, address, other, position, placed, expected, seen);
+      if (!placed)
+        continue;
+      steps++;
+      if (seen == OUTCOME_WRONG)
+        wrong++;
+      else if (expected == OUTCOME_EITHER) begin
+        either++;
+        either_performed += (seen == OUTCOME_PERFORMED);
+      end else if (expected == OUTCOME_PERFORMED)
+        performed++;
+      else
+        withdrawn++;
+    end
+
+    if (write)
+      $display("register-port reset over a %s: %0d steps, performed %0d, withdrawn %0d, either %0d (%0d performed), wrong %0d",
+               name, steps, performed, withdrawn, either, either_performed, wrong);
+    else
+      $display("register-port reset over a %s: %0d steps, performed %0d, withdrawn %0d, either %0d by the edge count, wrong %0d",
+               name, steps, performed, withdrawn, either, wrong);
+  endtask
+
+  task automatic port_reset_window();
+    logic [31:0] value;
+
+    // The case data sets a watchdog for the script alone
+    watchdog_cycles = cycle + 200000;
+    if (num_engines == 0) begin
+      reg_read_word(ADDR_STATUS, value);
+      num_engines = int'(value[3:0]);
+      all_engines = (32'd1 << num_engines) - 1;
+    end
+
+    window_case(WINDOW_CORE, 1'b1);
+    window_case(WINDOW_CORE, 1'b0);
+    window_case(WINDOW_BOTH, 1'b1);
+    window_case(WINDOW_PORT_FIRST, 1'b1);
+  endtask
+
+  // =================================================================
   // Figure of the sustained run
   // =================================================================
 
@@ -1946,6 +2372,10 @@
             @(posedge clk);
           if (current_group != group_count)
             fail($sformatf("%0d of %0d frames complete", current_group, group_count));
+          if (test_name == "reg_reset") begin
+            op_note = "register-port reset window";
+            port_reset_window();
+          end
           if ((a & 1) != 0)
             print_figure();
           finish_run();
