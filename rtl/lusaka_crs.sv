// ===================================================================
// lusaka_crs.sv - Lusaka-CRS top level
// ===================================================================

module lusaka_crs #(
    parameter int NUM_ENGINES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         hit_valid,
    output logic         hit_ready,
    input  logic [31:0]  hit_data,

    input  logic         roi_valid,
    output logic         roi_ready,
    input  logic [31:0]  roi_data,

    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [127:0] rec_data,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int NE = NUM_ENGINES;

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    logic                      reset;
    logic [2:0]                port_reset;
    logic                      reg_reset;
    logic                      reg_port_reset;

    lcrs_reset_sync #(
        .PORTS (3)
    ) u_core_reset (
        .clk        (clk),
        .reset_n    (rst_n),
        .reset      (reset),
        .port_reset (port_reset)
    );

    lcrs_reset_sync #(
        .PORTS (1)
    ) u_reg_reset (
        .clk        (reg_clk),
        .reset_n    (reg_rst_n),
        .reset      (reg_reset),
        .port_reset (reg_port_reset)
    );

    // Clock gates stay open while shifting and throughout test mode,
    // so that scan capture does not depend on the gates' enables
    logic                      test_enable;

    assign test_enable = scan_en || test_mode;

    // ---------------------------------------------------------------
    // Signals between units
    // ---------------------------------------------------------------

    // Registers
    logic [3:0]                seed_thr;
    logic [3:0]                nbr_thr;
    logic [NE-1:0]             engine_en;

    // Ingress to matcher
    logic                      full_valid;
    logic                      full_page;
    logic [7:0]                full_frame;
    logic [10:0]               full_count;
    logic [3:0]                full_seed_thr;
    logic [3:0]                full_nbr_thr;
    logic                      page_start;
    logic                      page_done;
    logic [3:0]                page_state;
    logic                      cand_rd_en;
    logic                      cand_rd_page;
    logic                      cand_rd_odd;
    logic [7:0]                cand_rd_addr;
    logic [31:0]               cand_rd_data;

    // Writer to crossbar
    logic                      wr_en;
    logic                      wr_page;
    logic [2:0]                wr_bank;
    logic [7:0]                wr_addr;
    logic [127:0]              wr_data;
    logic                      east_wr_en;
    logic                      east_wr_page;
    logic [2:0]                east_wr_bank;
    logic [7:0]                east_wr_addr;
    logic [127:0]              east_wr_data;

    // ROI lists to matcher
    logic                      list_valid;
    logic [7:0]                list_frame;
    logic                      list_release;
    logic [1:0][7:0]           test_row;
    logic [1:0][7:0]           test_col;
    logic [1:0]                test_hit;
    logic [1:0][3:0]           test_index;

    // Matcher to engines
    logic                      search_page;
    logic [7:0]                search_frame;
    logic [3:0]                search_seed_thr;
    logic [3:0]                search_nbr_thr;
    logic [NE-1:0]             disp_valid;
    logic [7:0]                disp_row;
    logic [7:0]                disp_col;
    logic [3:0]                disp_roi;
    logic [NE-1:0]             eng_done;
    logic [NE-1:0]             eng_cluster;
    logic [NE-1:0][143:0]      eng_mask;

    // Engines to crossbar
    logic [NE-1:0][7:0]        req_valid;
    logic [NE-1:0][7:0][7:0]   req_addr;
    logic [NE-1:0][7:0]        req_clear;
    logic [NE-1:0][7:0][11:0]  req_mask;
    logic [NE-1:0][7:0]        req_col;
    logic [NE-1:0][7:0]        gnt;
    logic [NE-1:0][7:0]        rd_valid;
    logic [7:0][47:0]          rd_pixels;

    // Engines to record queue
    logic [NE-1:0]             eng_rec_valid;
    logic [NE-1:0][127:0]      eng_rec_data;
    logic [NE-1:0]             eng_rec_ready;

    // Counter events
    logic                      ev_frame;
    logic                      ev_hit;
    logic                      ev_hit_drop;
    logic                      ev_cand;
    logic                      ev_cand_ovf;
    logic                      ev_rect_drop;
    logic                      ev_stale;
    logic                      ev_unpaired;
    logic [1:0]                ev_roi_seed;
    logic                      ev_dispatch;
    logic                      ev_consumed_match;
    logic                      ev_hold;
    logic [NE-1:0]             ev_consumed_engine;
    logic [NE-1:0]             ev_nonmax;
    logic                      ev_record;
    logic                      ev_edge;
    logic                      ev_limit;

    // Pin handshakes before reset gating
    logic                      ingress_ready;
    logic                      roi_unit_ready;
    logic                      queue_valid;
    logic                      regs_ack;

    // ---------------------------------------------------------------
    // Units
    // ---------------------------------------------------------------

    lcrs_ingress u_ingress (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .hit_valid     (hit_valid),
        .hit_ready     (ingress_ready),
        .hit_data      (hit_data),
        .seed_thr      (seed_thr),
        .nbr_thr       (nbr_thr),
        .full_valid    (full_valid),
        .full_page     (full_page),
        .full_frame    (full_frame),
        .full_count    (full_count),
        .full_seed_thr (full_seed_thr),
        .full_nbr_thr  (full_nbr_thr),
        .page_start    (page_start),
        .page_done     (page_done),
        .page_state    (page_state),
        .cand_rd_en    (cand_rd_en),
        .cand_rd_page  (cand_rd_page),
        .cand_rd_odd   (cand_rd_odd),
        .cand_rd_addr  (cand_rd_addr),
        .cand_rd_data  (cand_rd_data),
        .wr_en         (wr_en),
        .wr_page       (wr_page),
        .wr_bank       (wr_bank),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .east_wr_en    (east_wr_en),
        .east_wr_page  (east_wr_page),
        .east_wr_bank  (east_wr_bank),
        .east_wr_addr  (east_wr_addr),
        .east_wr_data  (east_wr_data),
        .ev_frame      (ev_frame),
        .ev_hit        (ev_hit),
        .ev_hit_drop   (ev_hit_drop),
        .ev_cand       (ev_cand),
        .ev_cand_ovf   (ev_cand_ovf)
    );

    lcrs_roi u_roi (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .roi_valid    (roi_valid),
        .roi_ready    (roi_unit_ready),
        .roi_data     (roi_data),
        .list_valid   (list_valid),
        .list_frame   (list_frame),
        .list_release (list_release),
        .test_row     (test_row),
        .test_col     (test_col),
        .test_hit     (test_hit),
        .test_index   (test_index),
        .ev_rect_drop (ev_rect_drop)
    );

    lcrs_match #(
        .NUM_ENGINES (NE)
    ) u_match (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .full_valid      (full_valid),
        .full_page       (full_page),
        .full_frame      (full_frame),
        .full_count      (full_count),
        .full_seed_thr   (full_seed_thr),
        .full_nbr_thr    (full_nbr_thr),
        .page_start      (page_start),
        .page_done       (page_done),
        .cand_rd_en      (cand_rd_en),
        .cand_rd_page    (cand_rd_page),
        .cand_rd_odd     (cand_rd_odd),
        .cand_rd_addr    (cand_rd_addr),
        .cand_rd_data    (cand_rd_data),
        .list_valid      (list_valid),
        .list_frame      (list_frame),
        .list_release    (list_release),
        .test_row        (test_row),
        .test_col        (test_col),
        .test_hit        (test_hit),
        .test_index      (test_index),
        .search_page     (search_page),
        .search_frame    (search_frame),
        .search_seed_thr (search_seed_thr),
        .search_nbr_thr  (search_nbr_thr),
        .engine_en       (engine_en),
        .disp_valid      (disp_valid),
        .disp_row        (disp_row),
        .disp_col        (disp_col),
        .disp_roi        (disp_roi),
        .eng_done        (eng_done),
        .eng_cluster     (eng_cluster),
        .eng_mask        (eng_mask),
        .ev_stale        (ev_stale),
        .ev_unpaired     (ev_unpaired),
        .ev_roi_seed     (ev_roi_seed),
        .ev_dispatch     (ev_dispatch),
        .ev_consumed     (ev_consumed_match),
        .ev_hold         (ev_hold)
    );

    lcrs_xbar #(
        .NUM_ENGINES (NE)
    ) u_xbar (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .search_page (search_page),
        .wr_en       (wr_en),
        .wr_page     (wr_page),
        .wr_bank     (wr_bank),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .east_wr_en   (east_wr_en),
        .east_wr_page (east_wr_page),
        .east_wr_bank (east_wr_bank),
        .east_wr_addr (east_wr_addr),
        .east_wr_data (east_wr_data),
        .req_valid   (req_valid),
        .req_addr    (req_addr),
        .req_clear   (req_clear),
        .req_mask    (req_mask),
        .req_col     (req_col),
        .gnt         (gnt),
        .rd_valid    (rd_valid),
        .rd_pixels   (rd_pixels)
    );

    for (genvar e = 0; e < NE; e++) begin : g_engine
        lcrs_engine u_engine (
            .clk             (clk),
            .reset           (reset),
            .test_enable     (test_enable),
            .search_frame    (search_frame),
            .search_seed_thr (search_seed_thr),
            .search_nbr_thr  (search_nbr_thr),
            .disp_valid      (disp_valid[e]),
            .disp_row        (disp_row),
            .disp_col        (disp_col),
            .disp_roi        (disp_roi),
            .eng_done        (eng_done[e]),
            .eng_cluster     (eng_cluster[e]),
            .eng_mask        (eng_mask[e]),
            .req_valid       (req_valid[e]),
            .req_addr        (req_addr[e]),
            .req_clear       (req_clear[e]),
            .req_mask        (req_mask[e]),
            .req_col         (req_col[e]),
            .gnt             (gnt[e]),
            .rd_valid        (rd_valid[e]),
            .rd_pixels       (rd_pixels),
            .rec_valid       (eng_rec_valid[e]),
            .rec_data        (eng_rec_data[e]),
            .rec_ready       (eng_rec_ready[e]),
            .ev_consumed     (ev_consumed_engine[e]),
            .ev_nonmax       (ev_nonmax[e])
        );
    end

    lcrs_recq #(
        .NUM_ENGINES (NE)
    ) u_recq (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .eng_rec_valid (eng_rec_valid),
        .eng_rec_data  (eng_rec_data),
        .eng_rec_ready (eng_rec_ready),
        .rec_valid     (queue_valid),
        .rec_ready     (rec_ready),
        .rec_data      (rec_data),
        .ev_record     (ev_record),
        .ev_edge       (ev_edge),
        .ev_limit      (ev_limit)
    );

    lcrs_regs #(
        .NUM_ENGINES (NE)
    ) u_regs (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (test_enable),
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (regs_ack),
        .reg_rdata          (reg_rdata),
        .seed_thr           (seed_thr),
        .nbr_thr            (nbr_thr),
        .engine_en          (engine_en),
        .page_state         (page_state),
        .list_valid         (list_valid),
        .ev_frame           (ev_frame),
        .ev_hit             (ev_hit),
        .ev_hit_drop        (ev_hit_drop),
        .ev_cand            (ev_cand),
        .ev_cand_ovf        (ev_cand_ovf),
        .ev_rect_drop       (ev_rect_drop),
        .ev_stale           (ev_stale),
        .ev_unpaired        (ev_unpaired),
        .ev_roi_seed        (ev_roi_seed),
        .ev_dispatch        (ev_dispatch),
        .ev_consumed_match  (ev_consumed_match),
        .ev_hold            (ev_hold),
        .ev_consumed_engine (ev_consumed_engine),
        .ev_nonmax          (ev_nonmax),
        .ev_record          (ev_record),
        .ev_edge            (ev_edge),
        .ev_limit           (ev_limit)
    );

    // ---------------------------------------------------------------
    // Pin gating and scan
    // ---------------------------------------------------------------

    // Pins closed while their logic is in reset
    assign hit_ready = ingress_ready && !port_reset[0];
    assign roi_ready = roi_unit_ready && !port_reset[1];
    assign rec_valid = queue_valid && !port_reset[2];
    assign reg_ack   = regs_ack && !reg_port_reset;

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
