// ===================================================================
// lcrs_bank_port.sv - frame-store bank port with two page macros
// ===================================================================

module lcrs_bank_port #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           test_enable,
    input  logic                           search_page,

    input  logic                           wr_en,
    input  logic                           wr_page,
    input  logic [7:0]                     wr_addr,
    input  logic [127:0]                   wr_data,

    input  logic [NUM_ENGINES-1:0]         req_valid,
    input  logic [NUM_ENGINES-1:0][7:0]    req_addr,
    input  logic [NUM_ENGINES-1:0]         req_clear,
    input  logic [NUM_ENGINES-1:0][11:0]   req_mask,
    input  logic [NUM_ENGINES-1:0][8:0]    window_base,
    output logic [NUM_ENGINES-1:0]         gnt,

    output logic [NUM_ENGINES-1:0]         rd_valid,
    output logic [47:0]                    rd_pixels
);

    // Arbitration
    logic [NUM_ENGINES-1:0] priority_mask;
    logic [NUM_ENGINES-1:0] masked_request;
    logic [NUM_ENGINES-1:0] candidates;
    logic [NUM_ENGINES-1:0] next_priority;
    logic                   granted;

    // Granted request
    logic [7:0]             grant_addr;
    logic [8:0]             grant_base;
    logic [11:0]            grant_mask;
    logic                   grant_clear;

    // Registered at the grant
    logic                   held_clk;
    logic [1:0]             read_page;
    logic [NUM_ENGINES-1:0] read_engine;
    logic                   write_back;
    logic                   clear_page;
    logic [7:0]             held_addr;
    logic [8:0]             held_base;
    logic [11:0]            held_mask;

    // Window position
    logic [4:0]             shift;
    logic [3:0]             word_index;
    logic                   place_low;
    logic                   place_high;
    logic [1:0]             read_low;
    logic [1:0]             read_high;

    // Macro pins
    logic [1:0]             page_enable;
    logic [1:0]             page_write;
    logic [1:0][7:0]        page_addr;
    logic [1:0][127:0]      page_write_data;
    logic [1:0][127:0]      page_read_data;
    logic [1:0]             writer_select;
    logic [1:0]             search_select;
    logic [7:0]             engine_addr;
    logic [127:0]           clear_word;
    logic [127:0]           cleared_word;
    logic [31:0]            clear_span;
    logic [31:0]            clear_pixels;

    // Extraction
    logic                   window_clk;
    logic [42:0][3:0]       placed;
    logic [26:0][3:0]       step16;
    logic [18:0][3:0]       step8;
    logic [14:0][3:0]       step4;
    logic [12:0][3:0]       step2;
    logic [11:0][3:0]       step1;

    // ---------------------------------------------------------------
    // Round-robin arbiter
    // ---------------------------------------------------------------

    // Engines above the last grant go first. The write-back cycle of a
    // clear owns the macro, so nothing is granted in it.
    assign masked_request = req_valid & priority_mask;
    assign candidates = (|masked_request) ? masked_request : req_valid;

    // Each grant and the next priority come straight from the
    // candidates, not from each other, to keep the grant shallow.
    always_comb begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
            logic [NUM_ENGINES-1:0] below;
            below = NUM_ENGINES'((1 << e) - 1);
            gnt[e] = candidates[e] && !write_back && ((candidates & below) == '0);
            next_priority[e] = (candidates & below) != '0;
        end
    end

    assign granted = (|req_valid) && !write_back;

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= '0;
        end else if (granted) begin
            priority_mask <= next_priority;
        end
    end

    // ---------------------------------------------------------------
    // Granted request
    // ---------------------------------------------------------------

    always_comb begin
        grant_addr = '0;
        grant_base = '0;
        grant_mask = '0;
        grant_clear = 1'b0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            grant_addr = grant_addr | ({8{gnt[e]}} & req_addr[e]);
            grant_base = grant_base | ({9{gnt[e]}} & window_base[e]);
            grant_mask = grant_mask | ({12{gnt[e]}} & req_mask[e]);
            grant_clear = grant_clear | (gnt[e] & req_clear[e]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_page <= '0;
            read_engine <= '0;
            write_back <= 1'b0;
        end else begin
            read_page[0] <= granted && !grant_clear && !search_page;
            read_page[1] <= granted && !grant_clear && search_page;
            read_engine <= gnt & ~req_clear;
            write_back <= granted && grant_clear;
        end
    end

    lcrs_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (granted),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        clear_page <= search_page;
        held_addr <= grant_addr;
        held_base <= grant_base;
        held_mask <= grant_mask;
    end

    // Window position
    // The base is column + 27, the window start plus one word. Bits
    // [4:0] are the pixel shift and bits [8:5] the index of the word
    // that holds the window start, plus one. The compare runs from
    // registers while the macro reads.
    assign shift = held_base[4:0];
    assign word_index = {1'b0, held_addr[2:0]};
    assign place_low = held_base[8:5] == word_index + 4'd1;
    assign place_high = held_base[8:5] == word_index;
    assign read_low = place_low ? read_page : 2'b00;
    assign read_high = place_high ? read_page : 2'b00;

    // ---------------------------------------------------------------
    // Macro control
    // ---------------------------------------------------------------

    // Engine side
    assign engine_addr = grant_addr | ({8{write_back}} & held_addr);

    // Page select
    // The writer never fills the search page. It keeps its own page by
    // wr_page, because search_page holds a stale value between searches.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            writer_select[p] = wr_en && (wr_page == p[0]);
            search_select[p] = search_page == p[0];
            page_enable[p] = writer_select[p] || (search_select[p] && ((|req_valid) || write_back));
            page_write[p] = writer_select[p] || (search_select[p] && write_back);
            page_addr[p] = writer_select[p] ? wr_addr : engine_addr;
            page_write_data[p] = writer_select[p] ? wr_data : cleared_word;
        end
    end

    lcrs_sram_256x128 u_page0 (
        .clk        (clk),
        .enable     (page_enable[0]),
        .write      (page_write[0]),
        .address    (page_addr[0]),
        .write_data (page_write_data[0]),
        .read_data  (page_read_data[0])
    );

    lcrs_sram_256x128 u_page1 (
        .clk        (clk),
        .enable     (page_enable[1]),
        .write      (page_write[1]),
        .address    (page_addr[1]),
        .write_data (page_write_data[1]),
        .read_data  (page_read_data[1])
    );

    // ---------------------------------------------------------------
    // Clear write-back
    // ---------------------------------------------------------------

    // Word pixel k is cleared by window mask bit k - offset, where the
    // offset is {place_low, shift} - 32. The mask is shifted from
    // registers while the macro reads.
    assign clear_span = 32'({held_mask, 31'd0} >> ~{place_low, shift});
    assign clear_pixels = (place_low || place_high) ? clear_span : 32'd0;

    assign clear_word = clear_page ? page_read_data[1] : page_read_data[0];

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            cleared_word[4*k +: 4] = clear_pixels[k] ? 4'd0 : clear_word[4*k +: 4];
        end
    end

    // ---------------------------------------------------------------
    // Window extraction
    // ---------------------------------------------------------------

    // Place the word
    // Pixels 0 to 31 take the word when the window starts inside it,
    // pixels 32 to 42 when the window starts in the word before.
    always_comb begin
        for (int m = 0; m < 32; m++) begin
            placed[m] = ({4{read_low[0]}} & page_read_data[0][4*m +: 4])
                      | ({4{read_low[1]}} & page_read_data[1][4*m +: 4]);
        end
        for (int m = 32; m < 43; m++) begin
            placed[m] = ({4{read_high[0]}} & page_read_data[0][4*(m-32) +: 4])
                      | ({4{read_high[1]}} & page_read_data[1][4*(m-32) +: 4]);
        end
    end

    // Shift in log steps
    assign step16 = shift[4] ? placed[42:16] : placed[26:0];
    assign step8 = shift[3] ? step16[26:8] : step16[18:0];
    assign step4 = shift[2] ? step8[18:4] : step8[14:0];
    assign step2 = shift[1] ? step4[14:2] : step4[12:0];
    assign step1 = shift[0] ? step2[12:1] : step2[11:0];

    // Window register
    // The window is registered here in the read cycle, and the engines
    // register it again a cycle later. The wire from the bank blocks to
    // the engines then has a cycle of its own.
    always_ff @(posedge clk) begin
        if (reset) begin
            rd_valid <= '0;
        end else begin
            rd_valid <= read_engine;
        end
    end

    lcrs_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (|read_engine),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        rd_pixels <= step1;
    end

endmodule
