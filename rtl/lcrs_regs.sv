// ===================================================================
// lcrs_regs.sv - register file, counters and register-port crossing
// ===================================================================

module lcrs_regs #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   test_enable,

    input  logic                   reg_clk,
    input  logic                   reg_reset,
    input  logic                   reg_req,
    input  logic                   reg_write,
    input  logic [7:0]             reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic                   reg_ack,
    output logic [31:0]            reg_rdata,

    output logic [3:0]             seed_thr,
    output logic [3:0]             nbr_thr,
    output logic [NUM_ENGINES-1:0] engine_en,
    input  logic [3:0]             page_state,
    input  logic                   list_valid,

    input  logic                   ev_frame,
    input  logic                   ev_hit,
    input  logic                   ev_hit_drop,
    input  logic                   ev_cand,
    input  logic                   ev_cand_ovf,
    input  logic                   ev_rect_drop,
    input  logic                   ev_stale,
    input  logic                   ev_unpaired,
    input  logic [1:0]             ev_roi_seed,
    input  logic                   ev_dispatch,
    input  logic                   ev_consumed_match,
    input  logic                   ev_hold,
    input  logic [NUM_ENGINES-1:0] ev_consumed_engine,
    input  logic [NUM_ENGINES-1:0] ev_nonmax,
    input  logic                   ev_record,
    input  logic                   ev_edge,
    input  logic                   ev_limit
);

    localparam logic [31:0] ID_VALUE   = 32'h4C43_5253;
    localparam int          STEP_WIDTH = $clog2(NUM_ENGINES + 2);
    localparam int          LOW_WIDTH  = (NUM_ENGINES > 4) ? NUM_ENGINES : 4;

    // ---------------------------------------------------------------
    // Register-port side
    // ---------------------------------------------------------------

    logic                 request;
    logic                 access_write;
    logic [7:0]           access_addr;
    logic [LOW_WIDTH-1:0] access_low;
    logic [3:0]           access_nbr_thr;
    logic                 ack_sync;
    logic                 capture;
    logic                 core_ack;
    logic [31:0]          core_rdata;

    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    // The fields load only as a request starts, so that they stay
    // steady for the core whatever the host drives after reg_ack. Only
    // the write data bits that a register holds are kept.
    //
    // They have no reset. The core can still sample them for two clk
    // cycles after a register-port reset clears the request, and
    // clearing them then could turn a waiting write into one to a wrong
    // register.
    always_ff @(posedge reg_clk) begin
        if (reg_req && !request && !reg_reset) begin
            access_write   <= reg_write;
            access_addr    <= reg_addr;
            access_low     <= reg_wdata[LOW_WIDTH-1:0];
            access_nbr_thr <= reg_wdata[11:8];
        end
    end

    // Acknowledge return
    lcrs_sync u_ack_sync (
        .clk      (reg_clk),
        .reset    (reg_reset),
        .data_in  (core_ack),
        .data_out (ack_sync)
    );

    assign capture = request && ack_sync && !reg_ack;

    // reg_ack is set only while the request is high and cleared only
    // once the request and the acknowledge are both low, so that an
    // acknowledge still on its way back never starts or ends an access.
    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            reg_ack <= 1'b0;
        end else if (capture) begin
            reg_ack <= 1'b1;
        end else if (!request && !ack_sync) begin
            reg_ack <= 1'b0;
        end
    end

    // Read data capture
    always_ff @(posedge reg_clk) begin
        if (capture) begin
            reg_rdata <= core_rdata;
        end
    end

    // ---------------------------------------------------------------
    // Core side of the crossing
    // ---------------------------------------------------------------

    logic        request_sync;
    logic        access;
    logic        write_access;
    logic        counter_write;
    logic [31:0] read_word;
    logic        core_rdata_clk;

    // The request synchronizer and the acknowledge are kept through a
    // core reset. Cleared by it, they would let the core perform an
    // access a second time and overwrite core_rdata while the reg_clk
    // side captures it. The register-port reset clears the request, and
    // both follow it within three cycles.
    lcrs_sync u_request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Access on the rising synchronized request
    assign access        = request_sync && !core_ack;
    assign write_access  = access && access_write;
    assign counter_write = write_access && (access_addr[7:4] == 4'h1);

    // Core acknowledge, raised only outside the core reset
    always_ff @(posedge clk) begin
        if (!request_sync) begin
            core_ack <= 1'b0;
        end else if (!reset) begin
            core_ack <= 1'b1;
        end
    end

    // Read data, held from the acknowledge until the request falls. An
    // access that waits in the core reset reloads it every cycle, with
    // no acknowledge, and once more after the reset.
    lcrs_clock_gate u_core_rdata_gate (
        .clk         (clk),
        .enable      (access && !access_write),
        .test_enable (test_enable),
        .gated_clk   (core_rdata_clk)
    );

    always_ff @(posedge core_rdata_clk) begin
        core_rdata <= read_word;
    end

    // Crossing checks. The read data must hold from the rise of core_ack
    // until reg_ack has risen. It changes only while core_ack is low, and
    // core_ack may fall only after reg_ack has risen or once a
    // register-port reset has withdrawn the request.
    read_data_held: assert property (@(posedge clk) $past(core_ack) |-> $stable(core_rdata))
        else $error("core_rdata changed while core_ack was high");

    ack_held: assert property (@(posedge clk) $fell(core_ack) |-> reg_ack || !request)
        else $error("core_ack fell before reg_ack rose, with the request still high");

    // The held fields must not change at a clk edge at which the core
    // can sample them
    fields_held: assert property (@(posedge clk) request_sync && !core_ack
                                  |-> $stable({access_write, access_addr, access_low, access_nbr_thr}))
        else $error("held access fields changed while the core could sample them");

    // ---------------------------------------------------------------
    // Control registers
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            seed_thr  <= 4'd4;
            nbr_thr   <= 4'd1;
            engine_en <= '1;
        end else if (write_access) begin
            if (access_addr == 8'h01) begin
                seed_thr <= access_low[3:0];
                nbr_thr  <= access_nbr_thr;
            end
            if (access_addr == 8'h02) begin
                engine_en <= access_low[NUM_ENGINES-1:0];
            end
        end
    end

    // ---------------------------------------------------------------
    // Counters
    // ---------------------------------------------------------------

    logic [12:0]                 event_flag;
    logic [1:0]                  roi_seed_count;
    logic [STEP_WIDTH-1:0]       consumed_count;
    logic [STEP_WIDTH-1:0]       nonmax_count;
    logic [STEP_WIDTH-1:0]       consumed_sum;
    logic [STEP_WIDTH-1:0]       nonmax_sum;
    logic [15:0][STEP_WIDTH-1:0] step;
    logic [15:0]                 clear;
    logic [15:0][15:0]           count_low;
    logic [15:0][15:0]           count_high;
    logic [15:0][16:0]           low_sum;
    logic [15:0][15:0]           high_next;
    logic [15:0]                 count_low_clk;
    logic [15:0]                 count_high_clk;

    // Engine event sums
    always_comb begin
        consumed_sum = STEP_WIDTH'(ev_consumed_match);
        nonmax_sum   = '0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            consumed_sum = consumed_sum + STEP_WIDTH'(ev_consumed_engine[e]);
            nonmax_sum   = nonmax_sum + STEP_WIDTH'(ev_nonmax[e]);
        end
    end

    // Events are registered before they are counted, so the long wires
    // from the other units end at a flip-flop. The counts lag by one
    // cycle, which the host cannot observe.
    always_ff @(posedge clk) begin
        if (reset) begin
            event_flag     <= '0;
            roi_seed_count <= '0;
            consumed_count <= '0;
            nonmax_count   <= '0;
        end else begin
            event_flag     <= {ev_limit, ev_edge, ev_record, ev_hold,
                               ev_dispatch, ev_unpaired, ev_stale,
                               ev_rect_drop, ev_cand_ovf, ev_cand,
                               ev_hit_drop, ev_hit, ev_frame};
            roi_seed_count <= ev_roi_seed;
            consumed_count <= consumed_sum;
            nonmax_count   <= nonmax_sum;
        end
    end

    // Steps in address order
    always_comb begin
        step         = '0;
        step[0][0]   = event_flag[0];
        step[1][0]   = event_flag[1];
        step[2][0]   = event_flag[2];
        step[3][0]   = event_flag[3];
        step[4][0]   = event_flag[4];
        step[5][0]   = event_flag[5];
        step[6][0]   = event_flag[6];
        step[7][0]   = event_flag[7];
        step[8][1:0] = roi_seed_count;
        step[9][0]   = event_flag[8];
        step[10]     = consumed_count;
        step[11]     = nonmax_count;
        step[12][0]  = event_flag[9];
        step[13][0]  = event_flag[10];
        step[14][0]  = event_flag[11];
        step[15][0]  = event_flag[12];
    end

    // Each counter is split into halves to keep the carry chain at 16
    // bits. The upper half counts on the carry out of the lower half.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            clear[i]     = counter_write && (access_addr[3:0] == 4'(i));
            low_sum[i]   = {1'b0, count_low[i]} + 17'(step[i]);
            high_next[i] = count_high[i] + 16'd1;
        end
    end

    // The lower half's gate opens on a nonzero step, the only case other
    // than a reset or clear in which its sum differs from the count.
    for (genvar i = 0; i < 16; i++) begin : g_counter
        lcrs_clock_gate u_count_low_gate (
            .clk         (clk),
            .enable      (reset || clear[i] || (step[i] != '0)),
            .test_enable (test_enable),
            .gated_clk   (count_low_clk[i])
        );

        lcrs_clock_gate u_count_high_gate (
            .clk         (clk),
            .enable      (reset || clear[i] || low_sum[i][16]),
            .test_enable (test_enable),
            .gated_clk   (count_high_clk[i])
        );

        always_ff @(posedge count_low_clk[i]) begin
            if (reset || clear[i]) begin
                count_low[i] <= '0;
            end else begin
                count_low[i] <= low_sum[i][15:0];
            end
        end

        always_ff @(posedge count_high_clk[i]) begin
            if (reset || clear[i]) begin
                count_high[i] <= '0;
            end else begin
                count_high[i] <= high_next[i];
            end
        end
    end

    // ---------------------------------------------------------------
    // Read multiplexer
    // ---------------------------------------------------------------

    always_comb begin
        read_word = '0;
        case (access_addr[7:4])
            4'h0: begin
                case (access_addr[3:0])
                    4'h0: read_word = ID_VALUE;
                    4'h1: read_word = {20'd0, nbr_thr, 4'd0, seed_thr};
                    4'h2: read_word = 32'(engine_en);
                    4'h3: read_word = {23'd0, list_valid, page_state, 4'(NUM_ENGINES)};
                    default: read_word = '0;
                endcase
            end
            4'h1: read_word = {count_high[access_addr[3:0]], count_low[access_addr[3:0]]};
            default: read_word = '0;
        endcase
    end

endmodule
