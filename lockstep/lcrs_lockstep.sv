// ===================================================================
// lcrs_lockstep.sv - two copies of the top compared port by port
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

    // ---------------------------------------------------------------
    // Outputs of the two copies
    // ---------------------------------------------------------------

    logic         ref_hit_ready;
    logic         ref_roi_ready;
    logic         ref_rec_valid;
    logic [127:0] ref_rec_data;
    logic         ref_reg_ack;
    logic [31:0]  ref_reg_rdata;
    logic [7:0]   ref_scan_out;

    logic         new_hit_ready;
    logic         new_roi_ready;
    logic         new_rec_valid;
    logic [127:0] new_rec_data;
    logic         new_reg_ack;
    logic [31:0]  new_reg_rdata;
    logic [7:0]   new_scan_out;

    // ---------------------------------------------------------------
    // Copies
    // ---------------------------------------------------------------

    ref_lusaka_crs #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_ref (
        .clk       (clk),
        .rst_n     (rst_n),
        .hit_valid (hit_valid),
        .hit_ready (ref_hit_ready),
        .hit_data  (hit_data),
        .roi_valid (roi_valid),
        .roi_ready (ref_roi_ready),
        .roi_data  (roi_data),
        .rec_valid (ref_rec_valid),
        .rec_ready (rec_ready),
        .rec_data  (ref_rec_data),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (ref_reg_ack),
        .reg_rdata (ref_reg_rdata),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (ref_scan_out)
    );

    new_lusaka_crs #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_new (
        .clk       (clk),
        .rst_n     (rst_n),
        .hit_valid (hit_valid),
        .hit_ready (new_hit_ready),
        .hit_data  (hit_data),
        .roi_valid (roi_valid),
        .roi_ready (new_roi_ready),
        .roi_data  (roi_data),
        .rec_valid (new_rec_valid),
        .rec_ready (rec_ready),
        .rec_data  (new_rec_data),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (new_reg_ack),
        .reg_rdata (new_reg_rdata),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (new_scan_out)
    );

    // The bench sees the new copy
    assign hit_ready = new_hit_ready;
    assign roi_ready = new_roi_ready;
    assign rec_valid = new_rec_valid;
    assign rec_data  = new_rec_data;
    assign reg_ack   = new_reg_ack;
    assign reg_rdata = new_reg_rdata;
    assign scan_out  = new_scan_out;

    // ---------------------------------------------------------------
    // Comparison at every rising edge of both clocks
    // ---------------------------------------------------------------

    longint clk_edges = 0;
    longint reg_clk_edges = 0;
    bit     failed = 1'b0;

    task automatic compare_port(input string port, input string clock, input longint edge_count,
                                input logic [127:0] ref_value, input logic [127:0] new_value);
        if (failed || ref_value === new_value)
            return;
        failed = 1'b1;
        $display("LOCKSTEP FAIL port %s at rising %s edge %0d (%0.3f ns): release 2.1 0x%0h, new 0x%0h",
                 port, clock, edge_count, $realtime, ref_value, new_value);
        $fatal(1, "lockstep copies differ");
    endtask

    function automatic bit outputs_equal();
        return {ref_hit_ready, ref_roi_ready, ref_rec_valid, ref_rec_data, ref_reg_ack, ref_reg_rdata,
                ref_scan_out}
               === {new_hit_ready, new_roi_ready, new_rec_valid, new_rec_data, new_reg_ack, new_reg_rdata,
                    new_scan_out};
    endfunction

    task automatic compare_all(input string clock, input longint edge_count);
        compare_port("hit_ready", clock, edge_count, 128'(ref_hit_ready), 128'(new_hit_ready));
        compare_port("roi_ready", clock, edge_count, 128'(ref_roi_ready), 128'(new_roi_ready));
        compare_port("rec_valid", clock, edge_count, 128'(ref_rec_valid), 128'(new_rec_valid));
        compare_port("rec_data", clock, edge_count, ref_rec_data, new_rec_data);
        compare_port("reg_ack", clock, edge_count, 128'(ref_reg_ack), 128'(new_reg_ack));
        compare_port("reg_rdata", clock, edge_count, 128'(ref_reg_rdata), 128'(new_reg_rdata));
        compare_port("scan_out", clock, edge_count, 128'(ref_scan_out), 128'(new_scan_out));
    endtask

    // Sampled at the edge before the flip-flops update, as the bench's
    // own processes sample them. Port by port only once the whole set
    // differs.
    always @(posedge clk) begin
        clk_edges++;
        if (!outputs_equal())
            compare_all("clk", clk_edges);
    end

    always @(posedge reg_clk) begin
        reg_clk_edges++;
        if (!outputs_equal())
            compare_all("reg_clk", reg_clk_edges);
    end

    // run_bench.sh takes the last line not starting with "- " as the
    // verdict, so the count line carries that prefix and leaves
    // "BENCH PASS" last
    final begin
        if (!failed)
            $display("- lockstep: %0d clk and %0d reg_clk edges compared, outputs equal",
                     clk_edges, reg_clk_edges);
    end

    // ---------------------------------------------------------------
    // Activity of release 2.1's registers
    // ---------------------------------------------------------------

    lcrs_activity #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_activity (
        .clk (clk)
    );

endmodule
