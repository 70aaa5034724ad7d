// ===================================================================
// lcrs_ingress.sv - hit writer, page state and candidate lists
// ===================================================================

module lcrs_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         hit_valid,
    output logic         hit_ready,
    input  logic [31:0]  hit_data,

    input  logic [3:0]   seed_thr,
    input  logic [3:0]   nbr_thr,

    output logic         full_valid,
    output logic         full_page,
    output logic [7:0]   full_frame,
    output logic [10:0]  full_count,
    output logic [3:0]   full_seed_thr,
    output logic [3:0]   full_nbr_thr,
    input  logic         page_start,
    input  logic         page_done,
    output logic [3:0]   page_state,

    input  logic         cand_rd_en,
    input  logic         cand_rd_page,
    input  logic         cand_rd_odd,
    input  logic [7:0]   cand_rd_addr,
    output logic [31:0]  cand_rd_data,

    output logic         wr_en,
    output logic         wr_page,
    output logic [2:0]   wr_bank,
    output logic [7:0]   wr_addr,
    output logic [127:0] wr_data,

    output logic         east_wr_en,
    output logic         east_wr_page,
    output logic [2:0]   east_wr_bank,
    output logic [7:0]   east_wr_addr,
    output logic [127:0] east_wr_data,

    output logic         ev_frame,
    output logic         ev_hit,
    output logic         ev_hit_drop,
    output logic         ev_cand,
    output logic         ev_cand_ovf
);

    // ---------------------------------------------------------------
    // Page state codes
    // ---------------------------------------------------------------

    localparam logic [1:0] PAGE_FREE      = 2'd0;
    localparam logic [1:0] PAGE_FILLING   = 2'd1;
    localparam logic [1:0] PAGE_FULL      = 2'd2;
    localparam logic [1:0] PAGE_SEARCHING = 2'd3;

    // ---------------------------------------------------------------
    // Hit skid buffer
    // ---------------------------------------------------------------

    // Bits [30:20] of a hit word carry nothing, so they are not stored.
    // Each word carries the thresholds held at the edge that took it at
    // the pins, so that a page copies the values of its first word's
    // transfer however long that word waits here.
    logic [28:0] head_data;
    logic        head_valid;
    logic        head_ready;

    lcrs_skid #(
        .WIDTH (29)
    ) u_hit_skid (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (hit_valid),
        .in_ready  (hit_ready),
        .in_data   ({nbr_thr, seed_thr, hit_data[31], hit_data[19:0]}),
        .out_valid (head_valid),
        .out_ready (head_ready),
        .out_data  (head_data)
    );

    logic        head_end;
    logic [15:0] head_position;
    logic [10:0] head_word;
    logic [4:0]  head_pixel;
    logic [3:0]  head_charge;
    logic [7:0]  head_frame;
    logic [3:0]  head_seed_thr;
    logic [3:0]  head_nbr_thr;

    assign head_end = head_data[20];
    assign head_position = head_data[15:0];
    assign head_word = head_data[15:5];
    assign head_pixel = head_data[4:0];
    assign head_charge = head_data[19:16];
    assign head_frame = head_data[7:0];
    assign head_seed_thr = head_data[24:21];
    assign head_nbr_thr = head_data[28:25];

    // ---------------------------------------------------------------
    // Page registers
    // ---------------------------------------------------------------

    logic [1:0]  state [2];
    logic [7:0]  page_frame [2];
    logic [10:0] page_count [2];
    logic [3:0]  page_seed_thr [2];
    logic [3:0]  page_nbr_thr [2];

    logic        filling;
    logic        closing;
    logic        fill_page;
    logic        last_filled;

    logic        free_0;
    logic        free_1;
    logic        take_page;
    logic        take_choice;

    // Older full page
    logic        full_0;
    logic        full_1;

    assign full_0 = state[0] == PAGE_FULL;
    assign full_1 = state[1] == PAGE_FULL;
    assign full_valid = full_0 || full_1;
    assign full_page = (full_0 && full_1) ? !last_filled : full_1;
    assign full_frame = page_frame[full_page];
    assign full_count = page_count[full_page];
    assign full_seed_thr = page_seed_thr[full_page];
    assign full_nbr_thr = page_nbr_thr[full_page];
    assign page_state = {state[1], state[0]};

    // Page choice, the page not filled last when both are free
    assign free_0 = state[0] == PAGE_FREE;
    assign free_1 = state[1] == PAGE_FREE;
    assign take_page = head_valid && !filling && !closing && (free_0 || free_1);
    assign take_choice = (free_0 && free_1) ? !last_filled : free_1;

    // ---------------------------------------------------------------
    // Writer decisions
    // ---------------------------------------------------------------

    logic [127:0] pack_data;
    logic [10:0]  pack_index;
    logic [11:0]  pack_next;
    logic [4:0]   last_pixel;
    logic         has_hit;

    logic         reached;
    logic         same_word;
    logic         next_word;
    logic         last_word;
    logic         in_order;

    logic         write_word;
    logic         store_hit;
    logic         drop_hit;
    logic         end_frame;
    logic         candidate;
    logic [10:0]  fill_count;
    logic [3:0]   fill_seed_thr;
    logic [127:0] pixel_bits;

    // Every stored hit lies in the packer's word, so only a hit in that word needs the pixel
    // compare, and a hit in an earlier word is out of order. The next index has a twelfth bit
    // so that it stays above every word once the packer holds the last one.
    assign reached = {1'b0, head_word} <= pack_next;
    assign same_word = head_word == pack_index;
    assign next_word = {1'b0, head_word} == pack_next;
    assign last_word = &pack_index;
    assign in_order = !same_word || !has_hit || (head_pixel > last_pixel);

    always_comb begin
        write_word = 1'b0;
        store_hit = 1'b0;
        drop_hit = 1'b0;
        end_frame = 1'b0;
        if (filling && head_valid) begin
            if (head_end) begin
                write_word = 1'b1;
                end_frame = last_word;
            end else if (!reached) begin
                write_word = 1'b1;
            end else if (next_word) begin
                write_word = 1'b1;
                store_hit = 1'b1;
            end else if (same_word && in_order) begin
                store_hit = 1'b1;
            end else begin
                drop_hit = 1'b1;
            end
        end
    end

    assign head_ready = filling && head_valid && (head_end ? last_word : reached);

    // Pixel placement in the word
    always_comb begin
        pixel_bits = '0;
        for (int k = 0; k < 32; k++) begin
            if (head_pixel == k[4:0]) begin
                pixel_bits[4*k +: 4] = head_charge;
            end
        end
    end

    // Candidate test against the page's own threshold copy
    assign fill_count = page_count[fill_page];
    assign fill_seed_thr = page_seed_thr[fill_page];
    assign candidate = (head_charge != 4'd0) && (head_charge >= fill_seed_thr);

    // ---------------------------------------------------------------
    // Page state
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            state[0] <= PAGE_FREE;
            state[1] <= PAGE_FREE;
            filling <= 1'b0;
            closing <= 1'b0;
            fill_page <= 1'b0;
            last_filled <= 1'b1;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (take_page && (take_choice == p[0])) begin
                    state[p] <= PAGE_FILLING;
                end else if (closing && (fill_page == p[0])) begin
                    state[p] <= PAGE_FULL;
                end else if (page_start && full_valid && (full_page == p[0])) begin
                    state[p] <= PAGE_SEARCHING;
                end else if (page_done && (state[p] == PAGE_SEARCHING)) begin
                    state[p] <= PAGE_FREE;
                end
            end

            if (take_page) begin
                filling <= 1'b1;
                fill_page <= take_choice;
                last_filled <= take_choice;
            end else if (end_frame) begin
                filling <= 1'b0;
            end

            // The page turns full a cycle after its last word, once the registered writes
            // of that word and of a lone last candidate have reached the macros
            closing <= end_frame;
        end
    end

    // Page copies
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (take_page && (take_choice == p[0])) begin
                page_seed_thr[p] <= head_seed_thr;
                page_nbr_thr[p] <= head_nbr_thr;
            end
            if (end_frame && (fill_page == p[0])) begin
                page_frame[p] <= head_frame;
            end
        end
    end

    // ---------------------------------------------------------------
    // Packer
    // ---------------------------------------------------------------

    logic pack_data_clk;

    lcrs_clock_gate u_pack_data_gate (
        .clk         (clk),
        .enable      (take_page || store_hit || write_word),
        .test_enable (test_enable),
        .gated_clk   (pack_data_clk)
    );

    always_ff @(posedge clk) begin
        if (take_page) begin
            pack_index <= '0;
            pack_next <= 12'd1;
            has_hit <= 1'b0;
        end else begin
            if (write_word) begin
                pack_index <= pack_next[10:0];
                pack_next <= pack_next + 12'd1;
            end

            if (store_hit) begin
                has_hit <= 1'b1;
                last_pixel <= head_pixel;
            end
        end
    end

    // Packed word
    always_ff @(posedge pack_data_clk) begin
        if (take_page) begin
            pack_data <= '0;
        end else begin
            pack_data <= (write_word ? '0 : pack_data) | (store_hit ? pixel_bits : '0);
        end
    end

    // Frame-store write, one copy for banks 0 to 3 and one for banks 4
    // to 7. Each copy is placed near its own banks, which halves the
    // longest wire from the packer to a macro at 1 GHz.
    always_ff @(posedge clk) begin
        if (reset) begin
            wr_en <= 1'b0;
            east_wr_en <= 1'b0;
        end else begin
            wr_en <= write_word;
            east_wr_en <= write_word;
        end
    end

    // The copies load only when a word is written out. The bank ports
    // use them only while wr_en is high, which is set by the same edge.
    logic west_write_clk;
    logic east_write_clk;

    lcrs_clock_gate u_west_write_gate (
        .clk         (clk),
        .enable      (write_word),
        .test_enable (test_enable),
        .gated_clk   (west_write_clk)
    );

    lcrs_clock_gate u_east_write_gate (
        .clk         (clk),
        .enable      (write_word),
        .test_enable (test_enable),
        .gated_clk   (east_write_clk)
    );

    always_ff @(posedge west_write_clk) begin
        wr_page <= fill_page;
        wr_bank <= pack_index[5:3];
        wr_addr <= {pack_index[10:6], pack_index[2:0]};
        wr_data <= pack_data;
    end

    always_ff @(posedge east_write_clk) begin
        east_wr_page <= fill_page;
        east_wr_bank <= pack_index[5:3];
        east_wr_addr <= {pack_index[10:6], pack_index[2:0]};
        east_wr_data <= pack_data;
    end

    // ---------------------------------------------------------------
    // Candidate logging
    // ---------------------------------------------------------------

    logic        log_candidate;
    logic        overflow_candidate;
    logic [15:0] candidate_first;

    logic        list_write;
    logic        list_page;
    logic        list_odd;
    logic [7:0]  list_addr;
    logic [31:0] list_data;

    logic        candidate_first_clk;
    logic        list_load;
    logic        list_clk;

    assign log_candidate = store_hit && candidate && !fill_count[10];
    assign overflow_candidate = store_hit && candidate && fill_count[10];

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (take_page && (take_choice == p[0])) begin
                page_count[p] <= '0;
            end else if (log_candidate && (fill_page == p[0])) begin
                page_count[p] <= page_count[p] + 11'd1;
            end
        end
    end

    // First half of a pair
    lcrs_clock_gate u_candidate_first_gate (
        .clk         (clk),
        .enable      (log_candidate && !fill_count[0]),
        .test_enable (test_enable),
        .gated_clk   (candidate_first_clk)
    );

    always_ff @(posedge candidate_first_clk) begin
        candidate_first <= head_position;
    end

    // Pairs go out when the second half arrives, a lone last one at end of frame
    assign list_load = (log_candidate || end_frame) && fill_count[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            list_write <= 1'b0;
        end else begin
            list_write <= list_load;
        end
    end

    // The list word loads only for a list write. It is used only while
    // list_write is high, which is set by the same edge.
    lcrs_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_load),
        .test_enable (test_enable),
        .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
        list_page <= fill_page;
        list_odd <= fill_count[1];
        list_addr <= fill_count[9:2];
        list_data <= {(end_frame ? 16'd0 : head_position), candidate_first};
    end

    // ---------------------------------------------------------------
    // Candidate macros
    // ---------------------------------------------------------------

    logic [31:0] list_read_data [4];
    logic [3:0]  list_write_here;
    logic [3:0]  list_read_here;
    logic [7:0]  list_address [4];
    logic        read_page;
    logic        read_odd;

    // Macro m holds page m[1], odd words when m[0] is set
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            list_write_here[m] = list_write && (list_page == m[1]) && (list_odd == m[0]);
            list_read_here[m] = cand_rd_en && (cand_rd_page == m[1]) && (cand_rd_odd == m[0]);
            list_address[m] = list_write_here[m] ? list_addr : cand_rd_addr;
        end
    end

    lcrs_sram_256x32 u_list0_even (
        .clk        (clk),
        .enable     (list_write_here[0] || list_read_here[0]),
        .write      (list_write_here[0]),
        .address    (list_address[0]),
        .write_data (list_data),
        .read_data  (list_read_data[0])
    );

    lcrs_sram_256x32 u_list0_odd (
        .clk        (clk),
        .enable     (list_write_here[1] || list_read_here[1]),
        .write      (list_write_here[1]),
        .address    (list_address[1]),
        .write_data (list_data),
        .read_data  (list_read_data[1])
    );

    lcrs_sram_256x32 u_list1_even (
        .clk        (clk),
        .enable     (list_write_here[2] || list_read_here[2]),
        .write      (list_write_here[2]),
        .address    (list_address[2]),
        .write_data (list_data),
        .read_data  (list_read_data[2])
    );

    lcrs_sram_256x32 u_list1_odd (
        .clk        (clk),
        .enable     (list_write_here[3] || list_read_here[3]),
        .write      (list_write_here[3]),
        .address    (list_address[3]),
        .write_data (list_data),
        .read_data  (list_read_data[3])
    );

    // Read select
    always_ff @(posedge clk) begin
        read_page <= cand_rd_page;
        read_odd <= cand_rd_odd;
    end

    assign cand_rd_data = list_read_data[{read_page, read_odd}];

    // ---------------------------------------------------------------
    // Counter events
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            ev_frame <= 1'b0;
            ev_hit <= 1'b0;
            ev_hit_drop <= 1'b0;
            ev_cand <= 1'b0;
            ev_cand_ovf <= 1'b0;
        end else begin
            ev_frame <= end_frame;
            ev_hit <= store_hit;
            ev_hit_drop <= drop_hit;
            ev_cand <= log_candidate;
            ev_cand_ovf <= overflow_candidate;
        end
    end

endmodule
