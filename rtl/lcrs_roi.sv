// ===================================================================
// lcrs_roi.sv - ROI list slots and rectangle test
// ===================================================================

module lcrs_roi (
    input  logic            clk,
    input  logic            reset,
    input  logic            test_enable,

    input  logic            roi_valid,
    output logic            roi_ready,
    input  logic [31:0]     roi_data,

    output logic            list_valid,
    output logic [7:0]      list_frame,
    input  logic            list_release,

    input  logic [1:0][7:0] test_row,
    input  logic [1:0][7:0] test_col,
    output logic [1:0]      test_hit,
    output logic [1:0][3:0] test_index,

    output logic            ev_rect_drop
);

    // ---------------------------------------------------------------
    // ROI skid buffer
    // ---------------------------------------------------------------

    logic [31:0] head_data;
    logic        head_valid;
    logic        head_ready;

    lcrs_skid #(
        .WIDTH (32)
    ) u_roi_skid (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (roi_valid),
        .in_ready  (roi_ready),
        .in_data   (roi_data),
        .out_valid (head_valid),
        .out_ready (head_ready),
        .out_data  (head_data)
    );

    // ---------------------------------------------------------------
    // Slot control
    // ---------------------------------------------------------------

    logic        slot_closed [2];
    logic [4:0]  slot_count [2];
    logic [7:0]  slot_frame [2];
    logic        write_slot;
    logic        read_slot;
    logic [15:0] read_slot_copy;

    logic        head_closing;
    logic        take_word;
    logic        close_list;
    logic        store_rect;
    logic        drop_rect;
    logic [1:0]  rect_write;

    assign head_closing = head_data[7:0] > head_data[15:8];
    assign head_ready = !slot_closed[write_slot];
    assign take_word = head_valid && head_ready;
    assign close_list = take_word && head_closing;
    assign store_rect = take_word && !head_closing && !slot_count[write_slot][4];
    assign drop_rect = take_word && !head_closing && slot_count[write_slot][4];

    assign rect_write[0] = store_rect && !write_slot;
    assign rect_write[1] = store_rect && write_slot;

    assign list_valid = slot_closed[read_slot];
    assign list_frame = slot_frame[read_slot];

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_closed[0] <= 1'b0;
            slot_closed[1] <= 1'b0;
            slot_count[0] <= '0;
            slot_count[1] <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (list_release && list_valid && (read_slot == s[0])) begin
                    slot_closed[s] <= 1'b0;
                    slot_count[s] <= '0;
                end else if (close_list && (write_slot == s[0])) begin
                    slot_closed[s] <= 1'b1;
                end else if (rect_write[s]) begin
                    slot_count[s] <= slot_count[s] + 5'd1;
                end
            end

            if (close_list) begin
                write_slot <= !write_slot;
            end
            if (list_release && list_valid) begin
                read_slot <= !read_slot;
            end
        end
    end

    // One copy of the read slot for each rectangle's selects, so that no
    // register drives all 512 of them. Every copy follows read_slot.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_slot_copy <= '0;
        end else if (list_release && list_valid) begin
            read_slot_copy <= {16{!read_slot}};
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (close_list && (write_slot == s[0])) begin
                slot_frame[s] <= head_data[23:16];
            end
        end
    end

    // ---------------------------------------------------------------
    // Rectangle registers
    // ---------------------------------------------------------------

    logic [31:0] rect [2][16];
    logic [1:0]  slot_clk;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        lcrs_clock_gate u_rect_gate (
            .clk         (clk),
            .enable      (rect_write[s]),
            .test_enable (test_enable),
            .gated_clk   (slot_clk[s])
        );

        logic [31:0] slot_rect [16];

        // The gate opens only for a rectangle word into this slot, so the count alone picks the register
        always_ff @(posedge slot_clk[s]) begin
            for (int i = 0; i < 16; i++) begin
                if (slot_count[s][3:0] == i[3:0]) begin
                    slot_rect[i] <= head_data;
                end
            end
        end

        assign rect[s] = slot_rect;
    end

    // ---------------------------------------------------------------
    // Rectangle test
    // ---------------------------------------------------------------

    logic [31:0]      test_rect [16];
    logic [15:0]      rect_used;
    logic [1:0][15:0] covered;
    logic [1:0][15:0] first_covered;
    logic [1:0]       covered_any;
    logic [1:0][3:0]  covered_index;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            test_rect[i] = rect[read_slot_copy[i]][i];
            rect_used[i] = slot_count[read_slot_copy[i]] > i[4:0];
        end
    end

    // Inclusive bounds
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int i = 0; i < 16; i++) begin
                covered[c][i] = rect_used[i]
                    && (test_col[c] >= test_rect[i][7:0])
                    && (test_col[c] <= test_rect[i][15:8])
                    && (test_row[c] >= test_rect[i][23:16])
                    && (test_row[c] <= test_rect[i][31:24]);
            end
        end
    end

    // Lowest index wins
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            first_covered[c] = covered[c] & ~(covered[c] - 16'd1);
            covered_any[c] = |covered[c];
            covered_index[c] = '0;
            for (int i = 0; i < 16; i++) begin
                if (first_covered[c][i]) begin
                    covered_index[c] = covered_index[c] | i[3:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        test_hit <= covered_any;
        test_index <= covered_index;
    end

    // ---------------------------------------------------------------
    // Counter event
    // ---------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            ev_rect_drop <= 1'b0;
        end else begin
            ev_rect_drop <= drop_rect;
        end
    end

endmodule
