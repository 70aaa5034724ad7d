// ===================================================================
// lcrs_engine_port.sv - engine request sequence for one bank
// ===================================================================

module lcrs_engine_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // Read plan, taken at dispatch
    input  logic        start,
    input  logic        start_first_ok,
    input  logic        start_second_ok,
    input  logic [4:0]  start_first_group,
    input  logic        start_second_below,
    input  logic [2:0]  start_word0,
    input  logic        start_two_words,

    // Seed words, stable after dispatch
    input  logic [2:0]  word0,
    input  logic [2:0]  word1,

    // Read cancel and clear plan
    input  logic        cancel,
    input  logic        clear_start,
    input  logic [3:0]  clear_slots,
    input  logic [11:0] first_mask,
    input  logic [11:0] second_mask,

    // Bank side
    output logic        req_valid,
    output logic [7:0]  req_addr,
    output logic        req_clear,
    output logic [11:0] req_mask,
    input  logic        gnt,
    input  logic        rd_valid,

    output logic        hit_first,
    output logic        hit_second
);

    logic [4:0]  first_group;
    logic [4:0]  second_group;
    logic        second_below;
    logic [3:0]  remaining;
    logic        current_second;
    logic        granted_second;
    logic        granted_clear;
    logic        returning_second;
    logic        returning_clear;

    logic [3:0]  read_slots;
    logic [3:0]  source;
    logic [1:0]  next_slot;
    logic [3:0]  next_bit;
    logic        advance;

    // Slots in request order: first row word 0 and 1, second row word 0 and 1
    assign read_slots = {start_second_ok & start_two_words, start_second_ok,
                         start_first_ok & start_two_words, start_first_ok};

    // The second row lies eight rows below or above the first. Where the first
    // is outside the sector the second is row group 0 or 31.
    assign second_group = second_below ? first_group - 5'd1 : first_group + 5'd1;

    assign advance = gnt && req_valid;
    assign source = clear_start ? clear_slots : remaining;

    // Lowest slot left
    always_comb begin
        if (source[0]) begin
            next_slot = 2'd0;
        end else if (source[1]) begin
            next_slot = 2'd1;
        end else if (source[2]) begin
            next_slot = 2'd2;
        end else begin
            next_slot = 2'd3;
        end
    end

    assign next_bit = 4'b0001 << next_slot;

    // Request state
    always_ff @(posedge clk) begin
        if (reset) begin
            req_valid <= 1'b0;
            req_clear <= 1'b0;
            remaining <= 4'b0000;
        end else if (start) begin
            req_valid <= start_first_ok || start_second_ok;
            req_clear <= 1'b0;
            remaining <= read_slots & (start_first_ok ? 4'b1110 : 4'b1011);
        end else if (cancel) begin
            req_valid <= 1'b0;
            remaining <= 4'b0000;
        end else if (clear_start || advance) begin
            req_valid <= |source;
            req_clear <= req_clear || clear_start;
            remaining <= source & ~next_bit;
        end
    end

    // Request word
    // The mask also loads at the dispatch. It is read only with a clear,
    // and every clear loads it again first.
    logic word_clk;

    lcrs_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (start || clear_start || advance),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        req_mask <= next_slot[1] ? second_mask : first_mask;
        if (start) begin
            first_group <= start_first_group;
            second_below <= start_second_below;
            current_second <= !start_first_ok;
            if (start_first_ok) begin
                req_addr <= {start_first_group, start_word0};
            end else begin
                req_addr <= {{5{start_second_below}}, start_word0};
            end
        end else begin
            current_second <= next_slot[1];
            req_addr <= {next_slot[1] ? second_group : first_group, next_slot[0] ? word1 : word0};
        end
    end

    // Returning window
    // The bank port registers the window once before it arrives, so the
    // request kind travels two cycles behind its grant.
    always_ff @(posedge clk) begin
        granted_second <= current_second;
        granted_clear <= req_clear;
        returning_second <= granted_second;
        returning_clear <= granted_clear;
    end

    assign hit_first = rd_valid && !returning_clear && !returning_second;
    assign hit_second = rd_valid && !returning_clear && returning_second;

endmodule
