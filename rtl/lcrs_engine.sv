// ===================================================================
// lcrs_engine.sv - cluster engine: load, seed test, growth, record
// ===================================================================

module lcrs_engine (
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    input  logic              disp_valid,
    input  logic [7:0]        disp_row,
    input  logic [7:0]        disp_col,
    input  logic [3:0]        disp_roi,

    input  logic [7:0]        search_frame,
    input  logic [3:0]        search_seed_thr,
    input  logic [3:0]        search_nbr_thr,

    output logic [7:0]        req_valid,
    output logic [7:0][7:0]   req_addr,
    output logic [7:0]        req_clear,
    output logic [7:0][11:0]  req_mask,
    output logic [7:0]        req_col,
    input  logic [7:0]        gnt,
    input  logic [7:0]        rd_valid,
    input  logic [7:0][47:0]  rd_pixels,

    output logic              rec_valid,
    output logic [127:0]      rec_data,
    input  logic              rec_ready,

    output logic              eng_done,
    output logic              eng_cluster,
    output logic [143:0]      eng_mask,
    output logic              ev_consumed,
    output logic              ev_nonmax
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        GROW,
        FINAL,
        SUM,
        RECORD,
        DONE
    } state_t;

    localparam logic [143:0] SEED_BIT = 144'd1 << (12 * 5 + 5);

    state_t state;
    state_t state_next;

    // ---------------------------------------------------------------
    // Seed context
    // ---------------------------------------------------------------

    logic [7:0]      seed_row;
    logic [7:0]      seed_col;
    logic [3:0]      seed_roi;
    logic [7:0]      frame;
    logic [3:0]      seed_thr;
    logic [3:0]      nbr_thr;
    logic [2:0]      word0;
    logic [2:0]      word1;
    logic            two_words;
    logic [7:0]      lane_shift;
    logic [11:0]     word0_columns;
    logic [11:0]     row_ok;

    logic [2:0]      plan_low;
    logic [11:0]     plan_row_ok;
    logic [2:0]      plan_word0;
    logic [2:0]      plan_word1;
    logic            plan_two_words;
    logic [11:0]     plan_word0_columns;
    logic [7:0]      plan_first_ok;
    logic [7:0]      plan_second_ok;
    logic [7:0][4:0] plan_first_group;
    logic [7:0]      plan_second_below;

    // Region rows inside the sector
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            if (i < 5) begin
                plan_row_ok[i] = disp_row >= 8'(5 - i);
            end else if (i > 5) begin
                plan_row_ok[i] = disp_row <= 8'(260 - i);
            end else begin
                plan_row_ok[i] = 1'b1;
            end
        end
    end

    // Bank b holds region row lane + 1 and, for lanes 0 to 2 and 7, a second
    // row, where lane = (b - (disp_row - 4)) mod 8. The row group (row div 8)
    // of the first lies within one of the seed's.
    assign plan_low = disp_row[2:0] ^ 3'b100;

    always_comb begin
        logic [2:0] lane;
        logic [4:0] group;
        logic       wrapped;
        group = disp_row[7:3];
        for (int b = 0; b < 8; b++) begin
            lane = 3'(b) - plan_low;
            wrapped = 3'(b) < plan_low;
            case ({wrapped, disp_row[2]})
                2'b00: plan_first_group[b] = group - 5'd1;
                2'b11: plan_first_group[b] = group + 5'd1;
                default: plan_first_group[b] = group;
            endcase
            plan_second_below[b] = lane == 3'd7;
            plan_first_ok[b] = plan_row_ok[lane + 4'd1];
            if (lane <= 3'd2) begin
                plan_second_ok[b] = plan_row_ok[lane + 4'd9];
            end else if (lane == 3'd7) begin
                plan_second_ok[b] = plan_row_ok[0];
            end else begin
                plan_second_ok[b] = 1'b0;
            end
        end
    end

    // Words w0 and w1 of the region columns
    assign plan_word0 = (disp_col < 8'd5) ? 3'd0 : disp_col[7:5] - {2'b00, disp_col[4:0] < 5'd5};
    assign plan_word1 = (disp_col > 8'd249) ? 3'd7 : disp_col[7:5] + {2'b00, disp_col[4:0] >= 5'd26};
    assign plan_two_words = (disp_col[4:0] < 5'd5 && disp_col[7:5] != 3'd0)
                            || (disp_col[4:0] >= 5'd26 && disp_col[7:5] != 3'd7);

    // Region columns in word 0
    always_comb begin
        logic [4:0] low;
        low = disp_col[4:0] - 5'd5;
        for (int j = 0; j < 12; j++) begin
            plan_word0_columns[j] = !plan_two_words || {1'b0, low} + 6'(j) < 6'd32;
        end
    end

    // The context loads at the dispatch. While the engine is idle it is
    // read by nothing that reaches a port.
    logic dispatch;
    logic context_clk;

    lcrs_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (dispatch),
        .test_enable (test_enable),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
        seed_row <= disp_row;
        seed_col <= disp_col;
        seed_roi <= disp_roi;
        frame <= search_frame;
        seed_thr <= search_seed_thr;
        nbr_thr <= search_nbr_thr;
        word0 <= plan_word0;
        word1 <= plan_word1;
        lane_shift <= 8'd1 << plan_low;
        word0_columns <= plan_word0_columns;
        row_ok <= plan_row_ok;
    end

    assign two_words = word0 != word1;
    assign req_col = seed_col;

    // ---------------------------------------------------------------
    // Control
    // ---------------------------------------------------------------

    logic        fresh;
    logic        busy;
    logic        seed_ready;
    logic        consumed;
    logic        nonmax;
    logic        drop;
    logic        step;
    logic        changed;
    logic        final_now;
    logic        clear_start;
    logic        selecting;
    logic        finishing;
    logic        clears_done;
    logic        rec_taken;
    logic [3:0]  steps;
    logic [11:0] needed;
    logic [11:0] row_loaded;
    logic [6:0]  extent;
    logic        limit;
    logic        edge_flag;
    logic        at_edge;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (dispatch) begin
                    state_next = LOAD;
                end
            end
            LOAD: begin
                if (seed_ready && drop) begin
                    state_next = DONE;
                end else if (seed_ready) begin
                    state_next = changed ? GROW : SUM;
                end
            end
            GROW: begin
                if (step && !changed) begin
                    state_next = SUM;
                end else if (step && steps == 4'd10) begin
                    state_next = FINAL;
                end
            end
            FINAL: begin
                state_next = SUM;
            end
            SUM: begin
                if (finishing) begin
                    state_next = RECORD;
                end
            end
            RECORD: begin
                if (rec_taken && clears_done) begin
                    state_next = DONE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            fresh <= 1'b0;
            eng_done <= 1'b0;
            clear_start <= 1'b0;
            ev_consumed <= 1'b0;
            ev_nonmax <= 1'b0;
            rec_valid <= 1'b0;
        end else begin
            state <= state_next;
            fresh <= dispatch;
            eng_done <= state != DONE && state_next == DONE;
            ev_consumed <= seed_ready && consumed;
            ev_nonmax <= seed_ready && !consumed && nonmax;
            clear_start <= final_now;
            if (finishing) begin
                rec_valid <= 1'b1;
            end else if (rec_ready) begin
                rec_valid <= 1'b0;
            end
        end
    end

    // Clears load a cycle after the mask is final, which keeps the stop
    // detect off the request registers. The record waits until no clear is
    // left, so the last one is written before eng_done.
    assign final_now = (step && !changed && !(seed_ready && drop)) || state == FINAL;
    assign clears_done = !(|req_valid);
    assign rec_taken = !rec_valid || rec_ready;
    assign dispatch = state == IDLE && disp_valid;
    assign busy = state != IDLE;

    // ---------------------------------------------------------------
    // Region load
    // ---------------------------------------------------------------

    logic [11:0]       row_clk;
    logic              mask_clk;
    logic [11:0][47:0] region;
    logic [143:0]      above;
    logic [143:0]      mask;
    logic [143:0]      grown;

    logic [7:0]        hit_first;
    logic [7:0]        hit_second;
    logic [7:0][47:0]  lane_pixels;
    logic [7:0]        lane_first;
    logic [7:0]        lane_second;
    logic [11:0][47:0] row_pixels;
    logic [11:0]       row_hit;
    logic [11:0][1:0]  row_pending;

    lcrs_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (fresh || step),
        .test_enable (test_enable),
        .gated_clk   (mask_clk)
    );

    // Lane l takes bank (l + lane offset) mod 8
    always_comb begin
        for (int l = 0; l < 8; l++) begin
            lane_pixels[l] = '0;
            lane_first[l] = 1'b0;
            lane_second[l] = 1'b0;
            for (int b = 0; b < 8; b++) begin
                if (lane_shift[(b - l) & 7]) begin
                    lane_pixels[l] = lane_pixels[l] | rd_pixels[b];
                    lane_first[l] = lane_first[l] | hit_first[b];
                    lane_second[l] = lane_second[l] | hit_second[b];
                end
            end
        end
        for (int i = 0; i < 12; i++) begin
            if (i == 0) begin
                row_pixels[i] = lane_pixels[7];
                row_hit[i] = lane_second[7];
            end else if (i <= 8) begin
                row_pixels[i] = lane_pixels[i - 1];
                row_hit[i] = lane_first[i - 1];
            end else begin
                row_pixels[i] = lane_pixels[i - 9];
                row_hit[i] = lane_second[i - 9];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            row_loaded[i] = row_pending[i] == 2'd0;
        end
    end

    // Each region row is clocked only when it clears or a window for it
    // arrives. A read left in flight by a dropped seed can still return
    // after the engine is idle, and busy keeps it out as before.
    for (genvar i = 0; i < 12; i++) begin : g_row
        lcrs_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (fresh || (busy && row_hit[i])),
            .test_enable (test_enable),
            .gated_clk   (row_clk[i])
        );

        always_ff @(posedge row_clk[i]) begin
            if (fresh) begin
                region[i] <= '0;
            end else begin
                region[i] <= region[i] | row_pixels[i];
            end
        end
    end

    // Pixels above the neighbour threshold
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            for (int j = 0; j < 12; j++) begin
                above[12 * i + j] = region[i][4 * j +: 4] > nbr_thr;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 12; i++) begin
            if (fresh) begin
                row_pending[i] <= row_ok[i] ? (two_words ? 2'd2 : 2'd1) : 2'd0;
            end else if (row_hit[i]) begin
                row_pending[i] <= row_pending[i] - 2'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Seed test
    // ---------------------------------------------------------------

    logic [3:0] seed_charge;

    assign seed_charge = region[5][23:20];
    assign seed_ready = state == LOAD && !fresh && row_loaded[4] && row_loaded[5] && row_loaded[6];
    assign consumed = seed_charge == 4'd0 || seed_charge < seed_thr;

    always_comb begin
        nonmax = 1'b0;
        for (int i = 4; i <= 6; i++) begin
            for (int j = 4; j <= 6; j++) begin
                if (region[i][4 * j +: 4] > seed_charge) begin
                    nonmax = 1'b1;
                end
            end
        end
    end

    assign drop = consumed || nonmax;

    // ---------------------------------------------------------------
    // Growth
    // ---------------------------------------------------------------

    // Step k reaches rows 5 - k to 5 + k, so it waits only for those. The
    // first step runs with the seed test. After a drop its mask is never
    // used, which keeps the seed test off the growth registers.
    assign step = (state == GROW || seed_ready) && &(row_loaded | ~needed);

    lcrs_engine_grow u_grow (
        .mask    (mask),
        .above   (above),
        .grown   (grown),
        .changed (changed)
    );

    always_ff @(posedge mask_clk) begin
        mask <= fresh ? SEED_BIT : grown;
    end

    // Extent counts the rows that growth reached on each side of the seed
    always_ff @(posedge clk) begin
        if (fresh) begin
            steps <= 4'd0;
            needed <= 12'b0000_0111_0000;
            extent <= 7'd1;
            limit <= 1'b0;
        end else begin
            if (step) begin
                steps <= steps + 4'd1;
                needed <= needed | (needed << 1) | (needed >> 1);
            end
            if (step && changed) begin
                extent <= extent[6] ? extent : extent << 1;
                limit <= steps == 4'd10;
            end else if (selecting) begin
                extent <= extent >> 1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Sums and record
    // ---------------------------------------------------------------

    logic [7:0]  count;
    logic [11:0] total;
    logic [12:0] mx;
    logic [12:0] my;
    logic [14:0] mxx;
    logic [14:0] myy;
    logic [14:0] mxy;

    logic        summing;

    // Cycles in which the sums can start or run, from registers only
    assign summing = seed_ready || state == GROW || state == FINAL || state == SUM;

    // The last growth step left the mask as it was, so the sums start in
    // the same cycle from the mask register.
    lcrs_engine_moments u_moments (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .summing     (summing),
        .region      (region),
        .mask        (mask),
        .extent      (extent),
        .clear       (fresh),
        .start       (final_now),
        .selecting   (selecting),
        .finishing   (finishing),
        .count       (count),
        .total       (total),
        .mx          (mx),
        .my          (my),
        .mxx         (mxx),
        .myy         (myy),
        .mxy         (mxy)
    );

    // Region border
    always_comb begin
        at_edge = |mask[11:0] || |mask[143:132];
        for (int i = 1; i < 11; i++) begin
            at_edge = at_edge || mask[12 * i] || mask[12 * i + 11];
        end
    end

    always_ff @(posedge clk) begin
        if (state == SUM) begin
            edge_flag <= at_edge;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            eng_cluster <= 1'b0;
        end else if (seed_ready) begin
            eng_cluster <= !drop;
        end
    end

    assign rec_data = {3'b000, limit, edge_flag, mxy, myy, mxx, my, mx, seed_roi, total, count,
                       seed_charge, seed_col, seed_row, frame};
    assign eng_mask = mask;

    // ---------------------------------------------------------------
    // Bank requests
    // ---------------------------------------------------------------

    logic [11:0]      word0_used;
    logic [11:0]      word1_used;
    logic [7:0][3:0]  clear_slots;
    logic [7:0][11:0] first_mask;
    logic [7:0][11:0] second_mask;

    // Words that hold masked pixels, by region row
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            word0_used[i] = |(mask[12 * i +: 12] & word0_columns);
            word1_used[i] = |(mask[12 * i +: 12] & ~word0_columns);
        end
    end

    // Mask rows and clear slots of each bank, lanes turned to banks
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            first_mask[b] = '0;
            second_mask[b] = '0;
            clear_slots[b] = '0;
            for (int l = 0; l < 8; l++) begin
                if (lane_shift[(b - l) & 7]) begin
                    first_mask[b] = first_mask[b] | mask[12 * (l + 1) +: 12];
                    clear_slots[b][1:0] = clear_slots[b][1:0] | {word1_used[l + 1], word0_used[l + 1]};
                    if (l <= 2) begin
                        second_mask[b] = second_mask[b] | mask[12 * (l + 9) +: 12];
                        clear_slots[b][3:2] = clear_slots[b][3:2] | {word1_used[l + 9], word0_used[l + 9]};
                    end else if (l == 7) begin
                        second_mask[b] = second_mask[b] | mask[11:0];
                        clear_slots[b][3:2] = clear_slots[b][3:2] | {word1_used[0], word0_used[0]};
                    end
                end
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_port
        lcrs_engine_port u_port (
            .clk              (clk),
            .reset            (reset),
            .test_enable      (test_enable),
            .start            (dispatch),
            .start_first_ok   (plan_first_ok[b]),
            .start_second_ok  (plan_second_ok[b]),
            .start_first_group  (plan_first_group[b]),
            .start_second_below (plan_second_below[b]),
            .start_word0      (plan_word0),
            .start_two_words  (plan_two_words),
            .word0            (word0),
            .word1            (word1),
            .cancel           (seed_ready && drop),
            .clear_start      (clear_start),
            .clear_slots      (clear_slots[b]),
            .first_mask       (first_mask[b]),
            .second_mask      (second_mask[b]),
            .req_valid        (req_valid[b]),
            .req_addr         (req_addr[b]),
            .req_clear        (req_clear[b]),
            .req_mask         (req_mask[b]),
            .gnt              (gnt[b]),
            .rd_valid         (rd_valid[b]),
            .hit_first        (hit_first[b]),
            .hit_second       (hit_second[b])
        );
    end

endmodule
