// ===================================================================
// lcrs_recq.sv - record queue with macro FIFO and output register
// ===================================================================

module lcrs_recq #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          test_enable,

    input  logic [NUM_ENGINES-1:0]        eng_rec_valid,
    input  logic [NUM_ENGINES-1:0][127:0] eng_rec_data,
    output logic [NUM_ENGINES-1:0]        eng_rec_ready,

    output logic                          rec_valid,
    output logic [127:0]                  rec_data,
    input  logic                          rec_ready,

    output logic                          ev_record,
    output logic                          ev_edge,
    output logic                          ev_limit
);

    // Arbitration
    logic [NUM_ENGINES-1:0] priority_mask;
    logic [NUM_ENGINES-1:0] masked_request;
    logic [NUM_ENGINES-1:0] candidates;
    logic [NUM_ENGINES-1:0] choice;
    logic [NUM_ENGINES-1:0] next_priority;
    logic                   accept;
    logic [127:0]           accepted_data;

    // Write buffer
    logic                   buffer_clk;
    logic [127:0]           buffer_data;
    logic                   buffer_valid;
    logic                   buffer_room;
    logic                   buffer_pop;

    // Macro FIFO
    logic [7:0]             store_write_ptr;
    logic [7:0]             store_read_ptr;
    logic [8:0]             store_count;
    logic                   store_read;
    logic                   store_write;
    logic [127:0]           store_read_data;
    logic                   read_pending;
    logic                   bypass;

    // Prefetch
    logic [1:0]             prefetch_clk;
    logic [1:0][127:0]      prefetch_data;
    logic                   prefetch_head;
    logic                   prefetch_tail;
    logic [1:0]             prefetch_count;
    logic                   prefetch_room;
    logic                   prefetch_push;
    logic                   prefetch_pop;

    // Output register
    logic                   load;

    // ---------------------------------------------------------------
    // Engine side
    // ---------------------------------------------------------------

    // Round-robin choice
    assign masked_request = eng_rec_valid & priority_mask;
    assign candidates = (|masked_request) ? masked_request : eng_rec_valid;

    always_comb begin
        logic found;
        logic below;
        found = 1'b0;
        below = 1'b0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            choice[e] = candidates[e] && !found;
            found = found || candidates[e];
            next_priority[e] = below;
            below = below || choice[e];
        end
    end

    assign buffer_room = !buffer_valid || buffer_pop;
    assign eng_rec_ready = buffer_room ? choice : '0;
    assign accept = buffer_room && (|eng_rec_valid);

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= '0;
        end else if (accept) begin
            priority_mask <= next_priority;
        end
    end

    always_comb begin
        accepted_data = '0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            accepted_data = accepted_data | ({128{choice[e]}} & eng_rec_data[e]);
        end
    end

    // Counter events
    always_ff @(posedge clk) begin
        if (reset) begin
            ev_record <= 1'b0;
            ev_edge <= 1'b0;
            ev_limit <= 1'b0;
        end else begin
            ev_record <= accept;
            ev_edge <= accept && accepted_data[123];
            ev_limit <= accept && accepted_data[124];
        end
    end

    // ---------------------------------------------------------------
    // Write buffer
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 1'b0;
        end else if (accept || buffer_pop) begin
            buffer_valid <= accept;
        end
    end

    lcrs_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_data <= accepted_data;
    end

    // ---------------------------------------------------------------
    // Macro FIFO
    // ---------------------------------------------------------------

    // Access choice
    // Reads go first while the prefetch has room for the word, counting
    // a read still in flight. The macro is bypassed only when it and
    // the read path are empty, which keeps the records in order.
    assign prefetch_room = (prefetch_count == 2'd0) || ((prefetch_count == 2'd1) && !read_pending);
    assign store_read = (store_count != 9'd0) && prefetch_room;
    assign bypass = (store_count == 9'd0) && !read_pending && buffer_valid
                  && (prefetch_count != 2'd2);
    assign store_write = buffer_valid && !store_read && !bypass && (store_count != 9'd256);
    assign buffer_pop = bypass || store_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            store_write_ptr <= '0;
            store_read_ptr <= '0;
            store_count <= '0;
            read_pending <= 1'b0;
        end else begin
            if (store_write) begin
                store_write_ptr <= store_write_ptr + 8'd1;
            end
            if (store_read) begin
                store_read_ptr <= store_read_ptr + 8'd1;
            end
            if (store_write) begin
                store_count <= store_count + 9'd1;
            end else if (store_read) begin
                store_count <= store_count - 9'd1;
            end
            read_pending <= store_read;
        end
    end

    lcrs_sram_256x128 u_store (
        .clk        (clk),
        .enable     (store_read || store_write),
        .write      (store_write),
        .address    (store_read ? store_read_ptr : store_write_ptr),
        .write_data (buffer_data),
        .read_data  (store_read_data)
    );

    // ---------------------------------------------------------------
    // Prefetch
    // ---------------------------------------------------------------

    assign prefetch_push = read_pending || bypass;
    assign prefetch_pop = load && (prefetch_count != 2'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_head <= 1'b0;
            prefetch_tail <= 1'b0;
            prefetch_count <= '0;
        end else begin
            if (prefetch_push) begin
                prefetch_tail <= !prefetch_tail;
            end
            if (prefetch_pop) begin
                prefetch_head <= !prefetch_head;
            end
            case ({prefetch_push, prefetch_pop})
                2'b10: prefetch_count <= prefetch_count + 2'd1;
                2'b01: prefetch_count <= prefetch_count - 2'd1;
                default: begin
                end
            endcase
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_prefetch
        lcrs_clock_gate u_prefetch_gate (
            .clk         (clk),
            .enable      (prefetch_push && (prefetch_tail == 1'(i))),
            .test_enable (test_enable),
            .gated_clk   (prefetch_clk[i])
        );

        always_ff @(posedge prefetch_clk[i]) begin
            prefetch_data[i] <= read_pending ? store_read_data : buffer_data;
        end
    end

    // ---------------------------------------------------------------
    // Output register
    // ---------------------------------------------------------------

    // The pin's ready drives the load enable in the same cycle, so a
    // record is never sent twice or skipped.
    assign load = !rec_valid || rec_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            rec_valid <= 1'b0;
        end else if (load) begin
            rec_valid <= prefetch_count != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (prefetch_pop) begin
            rec_data <= prefetch_data[prefetch_head];
        end
    end

endmodule
