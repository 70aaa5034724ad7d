// ===================================================================
// lcrs_match.sv - pairing, candidate read, hold check, dispatch
// ===================================================================

module lcrs_match #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          test_enable,

    input  logic                          full_valid,
    input  logic                          full_page,
    input  logic [7:0]                    full_frame,
    input  logic [10:0]                   full_count,
    input  logic [3:0]                    full_seed_thr,
    input  logic [3:0]                    full_nbr_thr,
    output logic                          page_start,
    output logic                          page_done,

    output logic                          cand_rd_en,
    output logic                          cand_rd_page,
    output logic                          cand_rd_odd,
    output logic [7:0]                    cand_rd_addr,
    input  logic [31:0]                   cand_rd_data,

    input  logic                          list_valid,
    input  logic [7:0]                    list_frame,
    output logic                          list_release,
    output logic [1:0][7:0]               test_row,
    output logic [1:0][7:0]               test_col,
    input  logic [1:0]                    test_hit,
    input  logic [1:0][3:0]               test_index,

    output logic                          search_page,
    output logic [7:0]                    search_frame,
    output logic [3:0]                    search_seed_thr,
    output logic [3:0]                    search_nbr_thr,

    input  logic [NUM_ENGINES-1:0]        engine_en,
    output logic [NUM_ENGINES-1:0]        disp_valid,
    output logic [7:0]                    disp_row,
    output logic [7:0]                    disp_col,
    output logic [3:0]                    disp_roi,
    input  logic [NUM_ENGINES-1:0]        eng_done,
    input  logic [NUM_ENGINES-1:0]        eng_cluster,
    input  logic [NUM_ENGINES-1:0][143:0] eng_mask,

    output logic                          ev_stale,
    output logic                          ev_unpaired,
    output logic [1:0]                    ev_roi_seed,
    output logic                          ev_dispatch,
    output logic                          ev_consumed,
    output logic                          ev_hold
);

    localparam int NE          = NUM_ENGINES;
    localparam int HOLD        = 24;
    localparam int QUEUE_DEPTH = 8;
    localparam int AGE_BITS    = HOLD * (HOLD - 1) / 2;

    // ---------------------------------------------------------------
    // Distance tests
    // ---------------------------------------------------------------

    // Window bounds, clipped to the sector
    function automatic logic [7:0] bound_below(input logic [7:0] value, input logic [7:0] distance);
        return (value > distance) ? value - distance : 8'd0;
    endfunction

    function automatic logic [7:0] bound_above(input logic [7:0] value, input logic [7:0] distance);
        return (value < 8'd255 - distance) ? value + distance : 8'd255;
    endfunction

    // Difference from -5 to +6, the rows and columns of a cluster region
    function automatic logic in_region(input logic [8:0] difference);
        return ((difference[8:3] == 6'h00) && (difference[2:0] <= 3'd6))
            || ((difference[8:3] == 6'h3F) && (difference[2:0] >= 3'd3));
    endfunction

    // Position of the bit "j older than k" (j < k) in the age triangle
    function automatic int age_bit(input int j, input int k);
        return k * (k - 1) / 2 + j;
    endfunction

    // ---------------------------------------------------------------
    // Pairing
    // ---------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_START,
        STATE_SEARCH,
        STATE_FINISH,
        STATE_STALE,
        STATE_UNPAIRED_START,
        STATE_UNPAIRED_DONE
    } state_t;

    state_t      state;
    logic [7:0]  frame_difference;
    logic        pair_found;
    logic        search_finished;
    logic [10:0] search_count;
    logic [9:0]  word_total;

    assign frame_difference = full_frame - list_frame;
    assign pair_found = (state == STATE_IDLE) && full_valid && list_valid && (frame_difference == 8'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (full_valid && list_valid) begin
                        if (frame_difference == 8'd0) begin
                            state <= STATE_START;
                        end else if (!frame_difference[7]) begin
                            state <= STATE_STALE;
                        end else begin
                            state <= STATE_UNPAIRED_START;
                        end
                    end
                end
                STATE_START: begin
                    state <= STATE_SEARCH;
                end
                STATE_SEARCH: begin
                    if (search_finished) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_UNPAIRED_START: begin
                    state <= STATE_UNPAIRED_DONE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Search parameters, held through the search
    logic search_clk;

    lcrs_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (pair_found),
        .test_enable (test_enable),
        .gated_clk   (search_clk)
    );

    always_ff @(posedge search_clk) begin
        search_page <= full_page;
        search_frame <= full_frame;
        search_seed_thr <= full_seed_thr;
        search_nbr_thr <= full_nbr_thr;
        search_count <= full_count;
        word_total <= full_count[10:1] + {9'd0, full_count[0]};
    end

    assign page_start = (state == STATE_START) || (state == STATE_UNPAIRED_START);
    assign page_done = (state == STATE_FINISH) || (state == STATE_UNPAIRED_DONE);
    assign list_release = (state == STATE_FINISH) || (state == STATE_STALE);
    assign ev_stale = state == STATE_STALE;
    assign ev_unpaired = state == STATE_UNPAIRED_START;

    // ---------------------------------------------------------------
    // Candidate read and ROI test
    // ---------------------------------------------------------------

    logic [9:0]  read_index;
    logic        read_issue;
    logic        read_pair;
    logic [4:0]  queue_reserved;

    logic        data_valid;
    logic        data_pair;
    logic        test_valid;
    logic        test_pair;
    logic [31:0] test_word;
    logic        result_valid;
    logic        result_pair;
    logic [31:0] result_word;

    logic        seed_first;
    logic        seed_second;
    logic [3:0]  queue_count;

    assign seed_first = result_valid && test_hit[0];
    assign seed_second = result_valid && result_pair && test_hit[1];

    // Every word in flight may still bring two seeds
    assign queue_reserved = {1'b0, queue_count}
        + {4'd0, seed_first}
        + {4'd0, seed_second}
        + {2'd0, data_valid, 1'b0}
        + {2'd0, test_valid, 1'b0};

    assign read_issue = (state == STATE_SEARCH)
        && (read_index != word_total)
        && (queue_reserved <= 5'(QUEUE_DEPTH - 2));
    assign read_pair = {read_index, 1'b1} < search_count;

    assign cand_rd_en = read_issue;
    assign cand_rd_page = search_page;
    assign cand_rd_odd = read_index[0];
    assign cand_rd_addr = read_index[8:1];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_index <= '0;
            data_valid <= 1'b0;
            test_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (state == STATE_START) begin
                read_index <= '0;
            end else if (read_issue) begin
                read_index <= read_index + 10'd1;
            end
            data_valid <= read_issue;
            test_valid <= data_valid;
            result_valid <= test_valid;
        end
    end

    // The macro word is registered before the test because it arrives late and crosses the block
    always_ff @(posedge clk) begin
        data_pair <= read_pair;
        test_pair <= data_pair;
        result_pair <= test_pair;
    end

    // Each word is read only in the cycle after its stage was valid
    logic test_clk;
    logic result_clk;

    lcrs_clock_gate u_test_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (test_enable),
        .gated_clk   (test_clk)
    );

    lcrs_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (test_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge test_clk) begin
        test_word <= cand_rd_data;
    end

    always_ff @(posedge result_clk) begin
        result_word <= test_word;
    end

    assign test_row[0] = test_word[15:8];
    assign test_col[0] = test_word[7:0];
    assign test_row[1] = test_word[31:24];
    assign test_col[1] = test_word[23:16];

    // ---------------------------------------------------------------
    // Seed queue
    // ---------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0][19:0] queue_entry;
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic        queue_pop;
    logic [1:0]  queue_push;
    logic [19:0] seed_entry_first;
    logic [19:0] seed_entry_second;

    assign seed_entry_first = {result_word[15:0], test_index[0]};
    assign seed_entry_second = {result_word[31:16], test_index[1]};
    assign queue_push = {1'b0, seed_first} + {1'b0, seed_second};

    // Entry i takes the first new seed at the write pointer, and the
    // second one behind it
    logic [QUEUE_DEPTH-1:0] queue_clk;
    logic [QUEUE_DEPTH-1:0] queue_at_write;
    logic [QUEUE_DEPTH-1:0] queue_after_write;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        assign queue_at_write[i] = (seed_first || seed_second) && (queue_write == 3'(i));
        assign queue_after_write[i] = seed_first && seed_second && (queue_write + 3'd1 == 3'(i));

        lcrs_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_at_write[i] || queue_after_write[i]),
            .test_enable (test_enable),
            .gated_clk   (queue_clk[i])
        );

        always_ff @(posedge queue_clk[i]) begin
            queue_entry[i] <= (queue_at_write[i] && seed_first) ? seed_entry_first : seed_entry_second;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            queue_write <= queue_write + {1'b0, queue_push};
            queue_read <= queue_read + {2'd0, queue_pop};
            queue_count <= queue_count + {2'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // ---------------------------------------------------------------
    // Hold check
    // ---------------------------------------------------------------

    logic                       check_valid;
    logic [7:0]                 check_row;
    logic [7:0]                 check_col;
    logic [3:0]                 check_roi;
    logic [7:0]                 near_row_low;
    logic [7:0]                 near_row_high;
    logic [7:0]                 near_col_low;
    logic [7:0]                 near_col_high;
    logic [7:0]                 region_row_low;
    logic [7:0]                 region_row_high;
    logic [7:0]                 region_col_low;
    logic [7:0]                 region_col_high;
    logic                       check_leave;

    logic [NE-1:0]              busy;
    logic [NE-1:0][7:0]         engine_row;
    logic [NE-1:0][7:0]         engine_col;
    logic [NE-1:0]              retire_active;
    logic [NE-1:0][7:0]         retire_row;
    logic [NE-1:0][7:0]         retire_col;
    logic [NE-1:0][143:0]       retire_mask;

    logic [HOLD-1:0]            hold_valid;
    logic [HOLD-1:0][7:0]       hold_row;
    logic [HOLD-1:0][7:0]       hold_col;
    logic [HOLD-1:0][3:0]       hold_roi;

    logic [NE-1:0]              engine_end;
    logic [NE-1:0]              capture;
    logic [NE-1:0]              near_engine;
    logic [NE-1:0]              near_retire;
    logic [HOLD-1:0]            near_entry;
    logic                       held;

    always_comb begin
        for (int e = 0; e < NE; e++) begin
            near_engine[e] = busy[e]
                && (engine_row[e] >= near_row_low) && (engine_row[e] <= near_row_high)
                && (engine_col[e] >= near_col_low) && (engine_col[e] <= near_col_high);
            near_retire[e] = retire_active[e]
                && (retire_row[e] >= region_row_low) && (retire_row[e] <= region_row_high)
                && (retire_col[e] >= region_col_low) && (retire_col[e] <= region_col_high);
        end
        for (int k = 0; k < HOLD; k++) begin
            near_entry[k] = hold_valid[k]
                && (hold_row[k] >= near_row_low) && (hold_row[k] <= near_row_high)
                && (hold_col[k] >= near_col_low) && (hold_col[k] <= near_col_high);
        end
    end

    assign held = (|near_engine) || (|near_retire) || (|near_entry);

    assign engine_end = eng_done & busy;
    assign capture = eng_done & eng_cluster & busy;

    // ---------------------------------------------------------------
    // Dispatch decision
    // ---------------------------------------------------------------

    logic [HOLD-1:0]                 checking;
    logic [HOLD-1:0][HOLD-1:0]       wait_entry;
    logic [HOLD-1:0][NE-1:0]         wait_engine;
    logic [HOLD-1:0][NE-1:0]         wait_retire;
    logic [AGE_BITS-1:0]             age;

    logic [HOLD-1:0]  eligible;
    logic [HOLD-1:0]  oldest;
    logic [HOLD-1:0]  free_slot;
    logic             hold_full;

    logic [NE-1:0]    free_engine;
    logic [NE-1:0]    engine_pick;
    logic             any_free;
    logic             hold_go;
    logic             new_go;
    logic             insert;
    logic             dispatch;

    logic [7:0]       oldest_row;
    logic [7:0]       oldest_col;
    logic [3:0]       oldest_roi;
    logic [7:0]       go_row;
    logic [7:0]       go_col;
    logic [3:0]       go_roi;

    always_comb begin
        for (int k = 0; k < HOLD; k++) begin
            eligible[k] = hold_valid[k]
                && !checking[k]
                && (wait_entry[k] == '0)
                && (wait_engine[k] == '0)
                && (wait_retire[k] == '0);
        end
    end

    // Oldest eligible entry
    always_comb begin
        for (int k = 0; k < HOLD; k++) begin
            logic blocked;
            blocked = 1'b0;
            for (int j = 0; j < HOLD; j++) begin
                if (j < k) begin
                    blocked = blocked || (eligible[j] && age[age_bit(j, k)]);
                end else if (j > k) begin
                    blocked = blocked || (eligible[j] && !age[age_bit(k, j)]);
                end
            end
            oldest[k] = eligible[k] && !blocked;
        end
    end

    assign free_slot = ~hold_valid & (hold_valid + 24'd1);
    assign hold_full = &hold_valid;

    // An engine that ends this cycle can take the next seed, which reaches it a cycle later
    assign free_engine = engine_en & (~busy | engine_end);
    assign engine_pick = free_engine & (~free_engine + NE'(1));
    assign any_free = |free_engine;

    assign hold_go = (|eligible) && any_free;
    assign new_go = !hold_go && check_valid && !held && any_free;
    assign insert = check_valid && held && !hold_full;
    assign dispatch = hold_go || new_go;
    assign check_leave = new_go || insert;

    always_comb begin
        oldest_row = '0;
        oldest_col = '0;
        oldest_roi = '0;
        for (int k = 0; k < HOLD; k++) begin
            if (oldest[k]) begin
                oldest_row = oldest_row | hold_row[k];
                oldest_col = oldest_col | hold_col[k];
                oldest_roi = oldest_roi | hold_roi[k];
            end
        end
    end

    assign go_row = hold_go ? oldest_row : check_row;
    assign go_col = hold_go ? oldest_col : check_col;
    assign go_roi = hold_go ? oldest_roi : check_roi;

    // Check register
    assign queue_pop = (queue_count != 4'd0) && (!check_valid || check_leave);

    always_ff @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else if (queue_pop) begin
            check_valid <= 1'b1;
        end else if (check_leave) begin
            check_valid <= 1'b0;
        end
    end

    // The check register also holds the seed's windows: 12 pixels about it for the nearness
    // test, and the seeds whose region would hold it for the retired masks. Taking the bounds
    // here keeps the adders off the hold decision.
    logic [7:0] head_row;
    logic [7:0] head_col;

    assign head_row = queue_entry[queue_read][19:12];
    assign head_col = queue_entry[queue_read][11:4];

    // The pop comes late from the hold decision, so the gate opens on any
    // seed in the queue and the pop still selects inside it
    logic check_clk;

    lcrs_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (queue_count != 4'd0),
        .test_enable (test_enable),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        if (queue_pop) begin
            {check_row, check_col, check_roi} <= queue_entry[queue_read];
            near_row_low <= bound_below(head_row, 8'd12);
            near_row_high <= bound_above(head_row, 8'd12);
            near_col_low <= bound_below(head_col, 8'd12);
            near_col_high <= bound_above(head_col, 8'd12);
            region_row_low <= bound_below(head_row, 8'd6);
            region_row_high <= bound_above(head_row, 8'd5);
            region_col_low <= bound_below(head_col, 8'd6);
            region_col_high <= bound_above(head_col, 8'd5);
        end
    end

    // Dispatch port
    always_ff @(posedge clk) begin
        if (reset) begin
            disp_valid <= '0;
        end else begin
            disp_valid <= dispatch ? engine_pick : '0;
        end
    end

    always_ff @(posedge clk) begin
        disp_row <= go_row;
        disp_col <= go_col;
        disp_roi <= go_roi;
    end

    // ---------------------------------------------------------------
    // Engines and retired regions
    // ---------------------------------------------------------------

    // An engine may take a new seed as soon as it ends. Its last mask stays here with its seed
    // until the engine ends its next cluster, and held seeds that waited on the engine, or that
    // fall inside the region later, wait on this copy until the mask check clears or drops them.
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= '0;
            retire_active <= '0;
        end else begin
            busy <= (busy & ~engine_end) | (dispatch ? engine_pick : '0);
            if (state == STATE_FINISH) begin
                retire_active <= '0;
            end else begin
                retire_active <= retire_active | capture;
            end
        end
    end

    logic [NE-1:0] engine_clk;
    logic [NE-1:0] retire_clk;

    for (genvar e = 0; e < NE; e++) begin : g_engine
        lcrs_clock_gate u_engine_gate (
            .clk         (clk),
            .enable      (engine_pick[e]),
            .test_enable (test_enable),
            .gated_clk   (engine_clk[e])
        );

        lcrs_clock_gate u_retire_gate (
            .clk         (clk),
            .enable      (capture[e]),
            .test_enable (test_enable),
            .gated_clk   (retire_clk[e])
        );

        always_ff @(posedge engine_clk[e]) begin
            engine_row[e] <= go_row;
            engine_col[e] <= go_col;
        end

        always_ff @(posedge retire_clk[e]) begin
            retire_row[e] <= engine_row[e];
            retire_col[e] <= engine_col[e];
            retire_mask[e] <= eng_mask[e];
        end
    end

    // ---------------------------------------------------------------
    // Mask check, one held entry a cycle in three stages
    // ---------------------------------------------------------------

    logic [HOLD-1:0] pending [NE];
    logic [NE-1:0]   pending_engine;
    logic [NE-1:0]   select_engine;
    logic [HOLD-1:0] pending_entry;
    logic [HOLD-1:0] select_entry;
    logic            select_valid;

    logic            offset_valid;
    logic [HOLD-1:0] offset_entry;
    logic [NE-1:0]   offset_engine;
    logic            select_cancel;
    logic            offset_cancel;
    logic [7:0]      offset_row;
    logic [7:0]      offset_col;
    logic [7:0]      offset_seed_row;
    logic [7:0]      offset_seed_col;
    logic [8:0]      offset_row_difference;
    logic [8:0]      offset_col_difference;

    logic            lookup_valid;
    logic [HOLD-1:0] lookup_entry;
    logic [NE-1:0]   lookup_engine;
    logic            lookup_region;
    logic [3:0]      offset_row_index;
    logic [3:0]      offset_col_index;
    logic [NE-1:0][11:0] lookup_row_select;
    logic [11:0]     lookup_col_select;
    logic [11:0]     lookup_mask_row;
    logic            lookup_bit;
    logic            drop;
    logic [HOLD-1:0] dropped;

    // Select, lowest engine first
    always_comb begin
        for (int e = 0; e < NE; e++) begin
            for (int k = 0; k < HOLD; k++) begin
                pending[e][k] = wait_retire[k][e] && hold_valid[k] && !checking[k];
            end
            pending_engine[e] = |pending[e];
        end
        select_engine = pending_engine & (~pending_engine + NE'(1));
        pending_entry = '0;
        for (int e = 0; e < NE; e++) begin
            if (select_engine[e]) begin
                pending_entry = pending_entry | pending[e];
            end
        end
        select_entry = pending_entry & (~pending_entry + 24'd1);
        select_valid = |pending_engine;
    end

    // Offsets
    always_comb begin
        offset_row = '0;
        offset_col = '0;
        for (int k = 0; k < HOLD; k++) begin
            if (offset_entry[k]) begin
                offset_row = offset_row | hold_row[k];
                offset_col = offset_col | hold_col[k];
            end
        end
        offset_seed_row = '0;
        offset_seed_col = '0;
        for (int e = 0; e < NE; e++) begin
            if (offset_engine[e]) begin
                offset_seed_row = offset_seed_row | retire_row[e];
                offset_seed_col = offset_seed_col | retire_col[e];
            end
        end
        offset_row_difference = {1'b0, offset_row} - {1'b0, offset_seed_row};
        offset_col_difference = {1'b0, offset_col} - {1'b0, offset_seed_col};
    end

    // A new mask replaces the one that a check just selected or in the offset stage was heading
    // for, so those checks are dropped along with the other waits on the old mask
    assign select_cancel = |(select_engine & capture);
    assign offset_cancel = |(offset_engine & capture);

    // Mask bit lookup. Engine, row and column come decoded from the
    // offset stage.
    assign offset_row_index = offset_row_difference[3:0] + 4'd5;
    assign offset_col_index = offset_col_difference[3:0] + 4'd5;

    always_comb begin
        lookup_mask_row = '0;
        for (int e = 0; e < NE; e++) begin
            for (int i = 0; i < 12; i++) begin
                if (lookup_row_select[e][i]) begin
                    lookup_mask_row = lookup_mask_row | retire_mask[e][12*i +: 12];
                end
            end
        end
        lookup_bit = |(lookup_mask_row & lookup_col_select);
    end

    assign drop = lookup_valid && lookup_region && lookup_bit;
    assign dropped = drop ? lookup_entry : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            offset_valid <= 1'b0;
            lookup_valid <= 1'b0;
        end else begin
            offset_valid <= select_valid && !select_cancel;
            lookup_valid <= offset_valid && !offset_cancel;
        end
    end

    // A stage's registers are read only while its valid flag is set, so
    // each loads only when the stage before it holds a check
    logic offset_clk;
    logic lookup_clk;

    lcrs_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (test_enable),
        .gated_clk   (offset_clk)
    );

    lcrs_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (offset_valid),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge offset_clk) begin
        offset_entry <= select_entry;
        offset_engine <= select_engine;
    end

    always_ff @(posedge lookup_clk) begin
        lookup_entry <= offset_entry;
        lookup_engine <= offset_engine;
        lookup_region <= in_region(offset_row_difference) && in_region(offset_col_difference);
        for (int e = 0; e < NE; e++) begin
            for (int i = 0; i < 12; i++) begin
                lookup_row_select[e][i] <= offset_engine[e] && (offset_row_index == i[3:0]);
            end
        end
        for (int j = 0; j < 12; j++) begin
            lookup_col_select[j] <= offset_col_index == j[3:0];
        end
    end

    // ---------------------------------------------------------------
    // Hold buffer
    // ---------------------------------------------------------------

    logic [HOLD-1:0] dispatched;
    logic [HOLD-1:0] freed;
    logic [HOLD-1:0] finished_check;
    logic [NE-1:0]   transfer_pick;

    assign dispatched = hold_go ? oldest : '0;
    assign freed = dispatched | dropped;
    assign finished_check = (lookup_valid ? lookup_entry : '0) | ((offset_valid && offset_cancel) ? offset_entry : '0);
    assign transfer_pick = hold_go ? engine_pick : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_valid <= '0;
        end else begin
            hold_valid <= (hold_valid | (insert ? free_slot : '0)) & ~freed;
        end
    end

    // Rows of live entries follow the events, the free slot takes the seed at the check.
    // An entry's waits and check flag change only while one of them is set, so their gate
    // stays shut for an entry with nothing to wait for.
    logic [HOLD-1:0] seed_clk;
    logic [HOLD-1:0] wait_clk;
    logic [HOLD-1:0] waiting;

    for (genvar k = 0; k < HOLD; k++) begin : g_hold
        assign waiting[k] = checking[k] || (wait_entry[k] != '0) || (wait_engine[k] != '0)
            || (wait_retire[k] != '0);

        lcrs_clock_gate u_seed_gate (
            .clk         (clk),
            .enable      (free_slot[k]),
            .test_enable (test_enable),
            .gated_clk   (seed_clk[k])
        );

        lcrs_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (free_slot[k] || waiting[k]),
            .test_enable (test_enable),
            .gated_clk   (wait_clk[k])
        );

        always_ff @(posedge seed_clk[k]) begin
            hold_row[k] <= check_row;
            hold_col[k] <= check_col;
            hold_roi[k] <= check_roi;
        end

        always_ff @(posedge wait_clk[k]) begin
            if (free_slot[k]) begin
                checking[k] <= 1'b0;
                wait_entry[k] <= near_entry & ~freed;
                wait_engine[k] <= (near_engine & ~engine_end)
                    | (((near_entry & dispatched) != '0) ? transfer_pick : '0);
                wait_retire[k] <= (near_retire & ~capture) | (near_engine & capture);
            end else begin
                checking[k] <= (checking[k] || (select_entry[k] && !select_cancel)) && !finished_check[k];
                wait_entry[k] <= wait_entry[k] & ~freed;
                wait_engine[k] <= (wait_engine[k] & ~engine_end)
                    | (((wait_entry[k] & dispatched) != '0) ? transfer_pick : '0);
                wait_retire[k] <= (wait_retire[k] & ~capture & ~(select_entry[k] ? select_engine : '0))
                    | (wait_engine[k] & capture);
            end
        end
    end

    // The free slot is marked newer than every other entry. The marks
    // change only when the free slot moves, which needs a change of
    // hold_valid at the edge before, so the gate opens in the cycle after
    // an insert or a release, and throughout the reset.
    logic age_clk;
    logic age_update;

    always_ff @(posedge clk) begin
        if (reset) begin
            age_update <= 1'b1;
        end else begin
            age_update <= insert || (freed != '0);
        end
    end

    lcrs_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (age_update || reset),
        .test_enable (test_enable),
        .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
        for (int k = 1; k < HOLD; k++) begin
            for (int j = 0; j < k; j++) begin
                if (free_slot[k]) begin
                    age[age_bit(j, k)] <= 1'b1;
                end else if (free_slot[j]) begin
                    age[age_bit(j, k)] <= 1'b0;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // End of search
    // ---------------------------------------------------------------

    assign search_finished = (read_index == word_total)
        && !data_valid
        && !test_valid
        && !result_valid
        && (queue_count == 4'd0)
        && !check_valid
        && (hold_valid == '0)
        && (busy == '0);

    // ---------------------------------------------------------------
    // Counter events
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            ev_roi_seed <= '0;
            ev_dispatch <= 1'b0;
            ev_consumed <= 1'b0;
            ev_hold <= 1'b0;
        end else begin
            ev_roi_seed <= queue_push;
            ev_dispatch <= dispatch;
            ev_consumed <= drop;
            ev_hold <= insert;
        end
    end

endmodule
