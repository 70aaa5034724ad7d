// ===================================================================
// lcrs_xbar.sv - frame-store crossbar, eight bank ports
// ===================================================================

module lcrs_xbar #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                test_enable,
    input  logic                                search_page,

    input  logic                                wr_en,
    input  logic                                wr_page,
    input  logic [2:0]                          wr_bank,
    input  logic [7:0]                          wr_addr,
    input  logic [127:0]                        wr_data,

    input  logic                                east_wr_en,
    input  logic                                east_wr_page,
    input  logic [2:0]                          east_wr_bank,
    input  logic [7:0]                          east_wr_addr,
    input  logic [127:0]                        east_wr_data,

    input  logic [NUM_ENGINES-1:0][7:0]         req_valid,
    input  logic [NUM_ENGINES-1:0][7:0][7:0]    req_addr,
    input  logic [NUM_ENGINES-1:0][7:0]         req_clear,
    input  logic [NUM_ENGINES-1:0][7:0][11:0]   req_mask,
    input  logic [NUM_ENGINES-1:0][7:0]         req_col,
    output logic [NUM_ENGINES-1:0][7:0]         gnt,

    output logic [NUM_ENGINES-1:0][7:0]         rd_valid,
    output logic [7:0][47:0]                    rd_pixels
);

    // Requests by bank
    logic [7:0][NUM_ENGINES-1:0]       bank_valid;
    logic [7:0][NUM_ENGINES-1:0][7:0]  bank_addr;
    logic [7:0][NUM_ENGINES-1:0]       bank_clear;
    logic [7:0][NUM_ENGINES-1:0][11:0] bank_mask;
    logic [7:0][NUM_ENGINES-1:0]       bank_gnt;
    logic [7:0][NUM_ENGINES-1:0]       bank_rd_valid;
    logic [NUM_ENGINES-1:0][8:0]       window_base;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                bank_valid[b][e] = req_valid[e][b];
                bank_addr[b][e] = req_addr[e][b];
                bank_clear[b][e] = req_clear[e][b];
                bank_mask[b][e] = req_mask[e][b];
                gnt[e][b] = bank_gnt[b][e];
                rd_valid[e][b] = bank_rd_valid[b][e];
            end
        end
    end

    // Window base
    // Column + 27 is the window start (column - 5) plus one word, which
    // keeps it unsigned. One adder an engine serves all eight banks.
    always_comb begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
            window_base[e] = {1'b0, req_col[e]} + 9'd27;
        end
    end

    // Writer copies: banks 0 to 3 take the west one, 4 to 7 the east one
    logic [7:0]        bank_wr_en;
    logic [7:0]        bank_wr_page;
    logic [7:0][7:0]   bank_wr_addr;
    logic [7:0][127:0] bank_wr_data;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            if (b < 4) begin
                bank_wr_en[b] = wr_en && (wr_bank == 3'(b));
                bank_wr_page[b] = wr_page;
                bank_wr_addr[b] = wr_addr;
                bank_wr_data[b] = wr_data;
            end else begin
                bank_wr_en[b] = east_wr_en && (east_wr_bank == 3'(b));
                bank_wr_page[b] = east_wr_page;
                bank_wr_addr[b] = east_wr_addr;
                bank_wr_data[b] = east_wr_data;
            end
        end
    end

    // Bank ports
    for (genvar b = 0; b < 8; b++) begin : g_bank
        lcrs_bank_port #(
            .NUM_ENGINES (NUM_ENGINES)
        ) u_port (
            .clk         (clk),
            .reset       (reset),
            .test_enable (test_enable),
            .search_page (search_page),
            .wr_en       (bank_wr_en[b]),
            .wr_page     (bank_wr_page[b]),
            .wr_addr     (bank_wr_addr[b]),
            .wr_data     (bank_wr_data[b]),
            .req_valid   (bank_valid[b]),
            .req_addr    (bank_addr[b]),
            .req_clear   (bank_clear[b]),
            .req_mask    (bank_mask[b]),
            .window_base (window_base),
            .gnt         (bank_gnt[b]),
            .rd_valid    (bank_rd_valid[b]),
            .rd_pixels   (rd_pixels[b])
        );
    end

endmodule
