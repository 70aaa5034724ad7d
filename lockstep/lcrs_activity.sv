// ===================================================================
// lcrs_activity.sv - register group activity of the reference copy
// ===================================================================

module lcrs_activity #(
    parameter int NUM_ENGINES = 4
) (
    input  logic clk
);

    localparam int NE          = NUM_ENGINES;
    localparam int HOLD        = 24;
    localparam int QUEUE_DEPTH = 8;
    localparam int ROWS        = 12;
    localparam int BANKS       = 8;
    localparam int COUNTERS    = 16;
    localparam int STATES      = 7;

    // Most instances of one group, hold entries or region rows
    localparam int MOST        = (ROWS * NE > HOLD) ? ROWS * NE : HOLD;

    typedef enum int {
        HOLD_POSITION,
        HOLD_WAITS,
        HOLD_AGE,
        RETIRE,
        QUEUE,
        ENGINE_SEED,
        TEST_WORD,
        RESULT_WORD,
        SEARCH,
        CHECK,
        MASK_CHECK,
        DISPATCH,
        REGION,
        MASK,
        SEED_CONTEXT,
        GROWTH,
        ROW_PENDING,
        STAGE_1,
        STAGE_2,
        STAGE_3,
        SUMS,
        ENGINE_PORT,
        BANK_PIXELS,
        BANK_HELD,
        COUNT_LOW,
        COUNT_HIGH,
        CORE_RDATA,
        RECQ_BUFFER,
        RECQ_PREFETCH_0,
        RECQ_PREFETCH_1,
        RECQ_OUTPUT,
        PACK,
        WEST_WRITE,
        EAST_WRITE,
        LIST_WRITE,
        CANDIDATE_FIRST,
        GROUPS
    } group_t;

    // ---------------------------------------------------------------
    // Window and totals
    // ---------------------------------------------------------------

    bit     enabled = 1'b0;
    string  table_path;
    string  test_name = "?";
    logic   sample_clk;
    logic   count_on;
    longint counted = 0;

    initial begin
        enabled = $value$plusargs("activity=%s", table_path);
        void'($value$plusargs("test=%s", test_name));
    end

    // Without a table to write, no process here wakes up, which keeps
    // the lockstep runs at their speed
    assign sample_clk = clk && enabled;

    // Counted once the core reset has been seen and has ended. The
    // reset register starts at zero, before the pin reaches it.
    bit reset_seen = 1'b0;

    assign count_on = reset_seen && !u_ref.reset;

    always @(posedge sample_clk) begin
        if (u_ref.reset)
            reset_seen = 1'b1;
        if (count_on)
            counted++;
    end

    // Each group keeps its value at the edge before. The caller sets one
    // bit above the value, so the highest set bit gives the width.
    localparam int WIDEST = 512;

    logic [WIDEST:0] last    [GROUPS][MOST];
    longint          changed [GROUPS][MOST];
    int              bits    [GROUPS][MOST];

    task automatic sample(input group_t group, input int index, input logic [WIDEST:0] marked);
        if (bits[group][index] == 0) begin
            for (int i = WIDEST; i > 0 && bits[group][index] == 0; i--) begin
                if (marked[i])
                    bits[group][index] = i;
            end
        end else if (count_on && marked != last[group][index]) begin
            changed[group][index]++;
        end
        last[group][index] = marked;
    endtask

    // ---------------------------------------------------------------
    // Matcher
    // ---------------------------------------------------------------

    for (genvar k = 0; k < HOLD; k++) begin : g_hold
        always @(posedge sample_clk) begin
            sample(HOLD_POSITION, k, {1'b1, u_ref.u_match.hold_row[k], u_ref.u_match.hold_col[k],
                                      u_ref.u_match.hold_roi[k]});
            sample(HOLD_WAITS, k, {1'b1, u_ref.u_match.wait_entry[k], u_ref.u_match.wait_engine[k],
                                   u_ref.u_match.wait_retire[k], u_ref.u_match.checking[k]});
        end
    end

    for (genvar e = 0; e < NE; e++) begin : g_match_engine
        always @(posedge sample_clk) begin
            sample(RETIRE, e, {1'b1, u_ref.u_match.retire_row[e], u_ref.u_match.retire_col[e],
                               u_ref.u_match.retire_mask[e]});
            sample(ENGINE_SEED, e, {1'b1, u_ref.u_match.engine_row[e], u_ref.u_match.engine_col[e]});
        end
    end

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
        always @(posedge sample_clk) begin
            sample(QUEUE, k, {1'b1, u_ref.u_match.queue_entry[k]});
        end
    end

    always @(posedge sample_clk) begin
        sample(HOLD_AGE, 0, {1'b1, u_ref.u_match.age});
        sample(TEST_WORD, 0, {1'b1, u_ref.u_match.test_word});
        sample(RESULT_WORD, 0, {1'b1, u_ref.u_match.result_word});
        sample(SEARCH, 0, {1'b1, u_ref.u_match.search_page, u_ref.u_match.search_frame,
                           u_ref.u_match.search_seed_thr, u_ref.u_match.search_nbr_thr,
                           u_ref.u_match.search_count, u_ref.u_match.word_total});
        sample(CHECK, 0, {1'b1, u_ref.u_match.check_row, u_ref.u_match.check_col,
                          u_ref.u_match.check_roi,
                          u_ref.u_match.near_row_low, u_ref.u_match.near_row_high,
                          u_ref.u_match.near_col_low, u_ref.u_match.near_col_high,
                          u_ref.u_match.region_row_low, u_ref.u_match.region_row_high,
                          u_ref.u_match.region_col_low, u_ref.u_match.region_col_high});
        sample(MASK_CHECK, 0, {1'b1, u_ref.u_match.offset_entry, u_ref.u_match.offset_engine,
                               u_ref.u_match.lookup_entry, u_ref.u_match.lookup_engine,
                               u_ref.u_match.lookup_region, u_ref.u_match.lookup_row_select,
                               u_ref.u_match.lookup_col_select});
        sample(DISPATCH, 0, {1'b1, u_ref.u_match.disp_row, u_ref.u_match.disp_col,
                             u_ref.u_match.disp_roi});
    end

    // Hold buffer use
    longint hold_busy = 0;
    longint hold_entries = 0;

    always @(posedge sample_clk) begin
        if (count_on) begin
            if (u_ref.u_match.hold_valid != '0)
                hold_busy++;
            hold_entries += $countones(u_ref.u_match.hold_valid);
        end
    end

    // ---------------------------------------------------------------
    // Engines
    // ---------------------------------------------------------------

    for (genvar e = 0; e < NE; e++) begin : g_engine
        for (genvar i = 0; i < ROWS; i++) begin : g_row
            always @(posedge sample_clk) begin
                sample(REGION, e * ROWS + i, {1'b1, u_ref.g_engine[e].u_engine.region[i]});
            end
        end

        for (genvar b = 0; b < BANKS; b++) begin : g_port
            always @(posedge sample_clk) begin
                sample(ENGINE_PORT, e * BANKS + b,
                       {1'b1, u_ref.g_engine[e].u_engine.g_port[b].u_port.first_group,
                        u_ref.g_engine[e].u_engine.g_port[b].u_port.second_below,
                        u_ref.g_engine[e].u_engine.g_port[b].u_port.current_second,
                        u_ref.g_engine[e].u_engine.g_port[b].u_port.req_addr,
                        u_ref.g_engine[e].u_engine.g_port[b].u_port.req_mask});
            end
        end

        always @(posedge sample_clk) begin
            sample(MASK, e, {1'b1, u_ref.g_engine[e].u_engine.mask});
            sample(SEED_CONTEXT, e,
                   {1'b1, u_ref.g_engine[e].u_engine.seed_row, u_ref.g_engine[e].u_engine.seed_col,
                    u_ref.g_engine[e].u_engine.seed_roi, u_ref.g_engine[e].u_engine.frame,
                    u_ref.g_engine[e].u_engine.seed_thr, u_ref.g_engine[e].u_engine.nbr_thr,
                    u_ref.g_engine[e].u_engine.word0, u_ref.g_engine[e].u_engine.word1,
                    u_ref.g_engine[e].u_engine.lane_shift, u_ref.g_engine[e].u_engine.word0_columns,
                    u_ref.g_engine[e].u_engine.row_ok});
            sample(GROWTH, e,
                   {1'b1, u_ref.g_engine[e].u_engine.steps, u_ref.g_engine[e].u_engine.needed,
                    u_ref.g_engine[e].u_engine.extent, u_ref.g_engine[e].u_engine.limit});
            sample(ROW_PENDING, e, {1'b1, u_ref.g_engine[e].u_engine.row_pending});
            sample(STAGE_1, e,
                   {1'b1, u_ref.g_engine[e].u_engine.u_moments.pair_sum,
                    u_ref.g_engine[e].u_engine.u_moments.pair_difference,
                    u_ref.g_engine[e].u_engine.u_moments.pixels_staged,
                    u_ref.g_engine[e].u_engine.u_moments.seed_column,
                    u_ref.g_engine[e].u_engine.u_moments.last_column});
            sample(STAGE_2, e,
                   {1'b1, u_ref.g_engine[e].u_engine.u_moments.pixels_summed,
                    u_ref.g_engine[e].u_engine.u_moments.charge_summed,
                    u_ref.g_engine[e].u_engine.u_moments.first_inner,
                    u_ref.g_engine[e].u_engine.u_moments.first_outer,
                    u_ref.g_engine[e].u_engine.u_moments.square_inner,
                    u_ref.g_engine[e].u_engine.u_moments.square_outer});
            sample(STAGE_3, e,
                   {1'b1, u_ref.g_engine[e].u_engine.u_moments.pixels,
                    u_ref.g_engine[e].u_engine.u_moments.charge,
                    u_ref.g_engine[e].u_engine.u_moments.first,
                    u_ref.g_engine[e].u_engine.u_moments.square});
            sample(SUMS, e,
                   {1'b1, u_ref.g_engine[e].u_engine.u_moments.count,
                    u_ref.g_engine[e].u_engine.u_moments.total,
                    u_ref.g_engine[e].u_engine.u_moments.mx,
                    u_ref.g_engine[e].u_engine.u_moments.my,
                    u_ref.g_engine[e].u_engine.u_moments.mxx,
                    u_ref.g_engine[e].u_engine.u_moments.myy,
                    u_ref.g_engine[e].u_engine.u_moments.mxy,
                    u_ref.g_engine[e].u_engine.u_moments.offset_sum,
                    u_ref.g_engine[e].u_engine.u_moments.row_difference,
                    u_ref.g_engine[e].u_engine.u_moments.column_difference});
        end
    end

    // Engine states, by the codes that release 2.1 declares
    string      state_name [STATES] = '{"IDLE", "LOAD", "GROW", "FINAL", "SUM", "RECORD", "DONE"};
    logic [2:0] state_code [STATES];
    longint     state_cycles [NE][STATES];

    assign state_code[0] = u_ref.g_engine[0].u_engine.IDLE;
    assign state_code[1] = u_ref.g_engine[0].u_engine.LOAD;
    assign state_code[2] = u_ref.g_engine[0].u_engine.GROW;
    assign state_code[3] = u_ref.g_engine[0].u_engine.FINAL;
    assign state_code[4] = u_ref.g_engine[0].u_engine.SUM;
    assign state_code[5] = u_ref.g_engine[0].u_engine.RECORD;
    assign state_code[6] = u_ref.g_engine[0].u_engine.DONE;

    for (genvar e = 0; e < NE; e++) begin : g_state
        initial begin
            for (int s = 0; s < STATES; s++)
                state_cycles[e][s] = 0;
        end

        always @(posedge sample_clk) begin
            if (count_on) begin
                for (int s = 0; s < STATES; s++) begin
                    if (u_ref.g_engine[e].u_engine.state == state_code[s])
                        state_cycles[e][s]++;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Crossbar bank ports
    // ---------------------------------------------------------------

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        always @(posedge sample_clk) begin
            sample(BANK_PIXELS, b, {1'b1, u_ref.u_xbar.g_bank[b].u_port.rd_pixels});
            sample(BANK_HELD, b, {1'b1, u_ref.u_xbar.g_bank[b].u_port.held_addr,
                                  u_ref.u_xbar.g_bank[b].u_port.held_base,
                                  u_ref.u_xbar.g_bank[b].u_port.held_mask,
                                  u_ref.u_xbar.g_bank[b].u_port.clear_page});
        end
    end

    // ---------------------------------------------------------------
    // Registers, record queue and ingress
    // ---------------------------------------------------------------

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        always @(posedge sample_clk) begin
            sample(COUNT_LOW, i, {1'b1, u_ref.u_regs.count_low[i]});
            sample(COUNT_HIGH, i, {1'b1, u_ref.u_regs.count_high[i]});
        end
    end

    always @(posedge sample_clk) begin
        sample(CORE_RDATA, 0, {1'b1, u_ref.u_regs.core_rdata});
        sample(RECQ_BUFFER, 0, {1'b1, u_ref.u_recq.buffer_data});
        sample(RECQ_PREFETCH_0, 0, {1'b1, u_ref.u_recq.prefetch_data[0]});
        sample(RECQ_PREFETCH_1, 0, {1'b1, u_ref.u_recq.prefetch_data[1]});
        sample(RECQ_OUTPUT, 0, {1'b1, u_ref.u_recq.rec_data});
        sample(PACK, 0, {1'b1, u_ref.u_ingress.pack_data});
        sample(WEST_WRITE, 0, {1'b1, u_ref.u_ingress.wr_data, u_ref.u_ingress.wr_page,
                               u_ref.u_ingress.wr_bank, u_ref.u_ingress.wr_addr});
        sample(EAST_WRITE, 0, {1'b1, u_ref.u_ingress.east_wr_data, u_ref.u_ingress.east_wr_page,
                               u_ref.u_ingress.east_wr_bank, u_ref.u_ingress.east_wr_addr});
        sample(LIST_WRITE, 0, {1'b1, u_ref.u_ingress.list_data, u_ref.u_ingress.list_page,
                               u_ref.u_ingress.list_odd, u_ref.u_ingress.list_addr});
        sample(CANDIDATE_FIRST, 0, {1'b1, u_ref.u_ingress.candidate_first});
    end

    // ---------------------------------------------------------------
    // Table
    // ---------------------------------------------------------------

    string group_name [GROUPS];
    int    instances  [GROUPS];

    initial begin
        group_name[HOLD_POSITION]   = "u_match hold_row/col/roi, per entry";
        group_name[HOLD_WAITS]      = "u_match wait_entry/engine/retire, checking, per entry";
        group_name[HOLD_AGE]        = "u_match age";
        group_name[RETIRE]          = "u_match retire_row/col/mask, per engine";
        group_name[QUEUE]           = "u_match queue_entry, per entry";
        group_name[ENGINE_SEED]     = "u_match engine_row/col, per engine";
        group_name[TEST_WORD]       = "u_match test_word";
        group_name[RESULT_WORD]     = "u_match result_word";
        group_name[SEARCH]          = "u_match search_page/frame/seed_thr/nbr_thr/count, word_total";
        group_name[CHECK]           = "u_match check_row/col/roi, near_ and region_ bounds";
        group_name[MASK_CHECK]      = {"u_match offset_entry/engine, ",
                                       "lookup_entry/engine/region/row_select/col_select"};
        group_name[DISPATCH]        = "u_match disp_row/col/roi";
        group_name[REGION]          = "engine region, per row";
        group_name[MASK]            = "engine mask";
        group_name[SEED_CONTEXT]    = "engine seed context (seed_row ... row_ok)";
        group_name[GROWTH]          = "engine steps/needed/extent/limit";
        group_name[ROW_PENDING]     = "engine row_pending";
        group_name[STAGE_1]         = "engine u_moments stage 1";
        group_name[STAGE_2]         = "engine u_moments stage 2";
        group_name[STAGE_3]         = "engine u_moments stage 3";
        group_name[SUMS]            = "engine u_moments sums";
        group_name[ENGINE_PORT]     = "engine port first_group/second_below/current_second/req_addr/req_mask";
        group_name[BANK_PIXELS]     = "u_xbar bank port rd_pixels";
        group_name[BANK_HELD]       = "u_xbar bank port held_addr/base/mask, clear_page";
        group_name[COUNT_LOW]       = "u_regs count_low[i]";
        group_name[COUNT_HIGH]      = "u_regs count_high[i]";
        group_name[CORE_RDATA]      = "u_regs core_rdata";
        group_name[RECQ_BUFFER]     = "u_recq buffer_data";
        group_name[RECQ_PREFETCH_0] = "u_recq prefetch_data[0]";
        group_name[RECQ_PREFETCH_1] = "u_recq prefetch_data[1]";
        group_name[RECQ_OUTPUT]     = "u_recq rec_data";
        group_name[PACK]            = "u_ingress pack_data";
        group_name[WEST_WRITE]      = "u_ingress wr_data/page/bank/addr";
        group_name[EAST_WRITE]      = "u_ingress east_wr_data/page/bank/addr";
        group_name[LIST_WRITE]      = "u_ingress list_data/page/odd/addr";
        group_name[CANDIDATE_FIRST] = "u_ingress candidate_first";

        for (int g = 0; g < GROUPS; g++)
            instances[g] = 1;
        instances[HOLD_POSITION] = HOLD;
        instances[HOLD_WAITS]    = HOLD;
        instances[RETIRE]        = NE;
        instances[QUEUE]         = QUEUE_DEPTH;
        instances[ENGINE_SEED]   = NE;
        instances[REGION]        = NE * ROWS;
        instances[MASK]          = NE;
        instances[SEED_CONTEXT]  = NE;
        instances[GROWTH]        = NE;
        instances[ROW_PENDING]   = NE;
        instances[STAGE_1]       = NE;
        instances[STAGE_2]       = NE;
        instances[STAGE_3]       = NE;
        instances[SUMS]          = NE;
        instances[ENGINE_PORT]   = NE * BANKS;
        instances[BANK_PIXELS]   = BANKS;
        instances[BANK_HELD]     = BANKS;
        instances[COUNT_LOW]     = COUNTERS;
        instances[COUNT_HIGH]    = COUNTERS;
    end

    function automatic real ratio(input longint part, input longint whole);
        return (whole == 0) ? 0.0 : real'(part) / real'(whole);
    endfunction

    // In Verilator 5.046 a "-" flag also left-aligns the fields after
    // it, so left-aligned text is padded here
    function automatic string left(input string text, input int width);
        string padded;
        padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
        return padded;
    endfunction

    final begin
        int     file;
        longint changed_sum;
        real    highest;
        string  highest_text;
        longint state_sum;

        if (enabled) begin
            file = $fopen(table_path, "w");
            if (file == 0)
                $fatal(1, "cannot write %s", table_path);

            $fwrite(file, "Register activity of release 2.1, test=%s\n", test_name);
            $fwrite(file, "%0d clk cycles counted after the core reset\n\n", counted);
            $fwrite(file, "Changed and counted cycles are sums over the instances. Bits are per instance,\n");
            $fwrite(file, "fraction is the mean over the instances and max the highest one.\n\n");
            $fwrite(file, "%s %9s %5s %10s %10s %8s %8s\n", left("group", 78), "instances", "bits", "changed",
                    "counted", "fraction", "max");
            for (int g = 0; g < GROUPS; g++) begin
                changed_sum = 0;
                highest = 0.0;
                for (int n = 0; n < instances[g]; n++) begin
                    changed_sum += changed[g][n];
                    if (ratio(changed[g][n], counted) > highest)
                        highest = ratio(changed[g][n], counted);
                end
                highest_text = (instances[g] > 1) ? $sformatf("%8.4f", highest) : "       -";
                $fwrite(file, "%s %9d %5d %10d %10d %8.4f %s\n", left(group_name[g], 78), instances[g],
                        bits[g][0], changed_sum, counted * instances[g],
                        ratio(changed_sum, counted * instances[g]), highest_text);
            end

            $fwrite(file, "\nEngine state, fraction of counted cycles\n\n%s", left("engine", 8));
            for (int s = 0; s < STATES; s++)
                $fwrite(file, " %8s", state_name[s]);
            $fwrite(file, "\n");
            for (int e = 0; e < NE; e++) begin
                $fwrite(file, "%s", left($sformatf("%0d", e), 8));
                for (int s = 0; s < STATES; s++)
                    $fwrite(file, " %8.4f", ratio(state_cycles[e][s], counted));
                $fwrite(file, "\n");
            end
            $fwrite(file, "%s", left("mean", 8));
            for (int s = 0; s < STATES; s++) begin
                state_sum = 0;
                for (int e = 0; e < NE; e++)
                    state_sum += state_cycles[e][s];
                $fwrite(file, " %8.4f", ratio(state_sum, counted * NE));
            end
            $fwrite(file, "\n");

            $fwrite(file, "\nu_match hold buffer\n\n");
            $fwrite(file, "cycles with hold_valid != 0    %0d of %0d, fraction %0.4f\n", hold_busy, counted,
                    ratio(hold_busy, counted));
            $fwrite(file, "mean valid hold entries        %0.4f of %0d\n", ratio(hold_entries, counted),
                    HOLD);

            $fwrite(file, "\ntest_word and result_word load the candidate macro's read data in every\n");
            $fwrite(file, "cycle, and the bench's macro model returns random data in cycles without an\n");
            $fwrite(file, "access.\n");
            $fclose(file);
        end
    end

endmodule
