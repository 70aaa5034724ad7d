// ===================================================================
// lcrs_engine_moments.sv - cluster sums over the mask, two rows a cycle
// ===================================================================

module lcrs_engine_moments (
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,
    input  logic              summing,
    input  logic [11:0][47:0] region,
    input  logic [143:0]      mask,
    input  logic [6:0]        extent,
    input  logic              clear,
    input  logic              start,
    output logic              selecting,
    output logic              finishing,
    output logic [7:0]        count,
    output logic [11:0]       total,
    output logic [12:0]       mx,
    output logic [12:0]       my,
    output logic [14:0]       mxx,
    output logic [14:0]       myy,
    output logic [14:0]       mxy
);

    // Index 0 is row 5 + d, index 1 is row 5 - d. Columns 5 - k and 5 + k
    // share a weight, so the rows are kept as pair sums and differences.
    logic [1:0][11:0]      row_mask;
    logic [1:0][47:0]      rows;
    logic [1:0][4:0][4:0]  pair_sum_next;
    logic [1:0][4:0][4:0]  pair_difference_next;
    logic [1:0][3:0]       pixels_next;
    logic [1:0][4:0][4:0]  pair_sum;
    logic [1:0][4:0][4:0]  pair_difference;
    logic [1:0][3:0]       seed_column;
    logic [1:0][3:0]       last_column;
    logic [1:0][3:0]       pixels_staged;

    logic [1:0][7:0]       charge_next;
    logic [1:0][9:0]       first_inner_next;
    logic [1:0][9:0]       first_outer_next;
    logic [1:0][8:0]       square_inner_next;
    logic [1:0][10:0]      square_outer_next;
    logic [1:0][3:0]       pixels_summed;
    logic [1:0][7:0]       charge_summed;
    logic [1:0][9:0]       first_inner;
    logic [1:0][9:0]       first_outer;
    logic [1:0][8:0]       square_inner;
    logic [1:0][10:0]      square_outer;
    logic [1:0][3:0]       pixels;
    logic [1:0][7:0]       charge;
    logic [1:0][9:0]       first;
    logic [1:0][11:0]      square;

    logic                  rows_valid;
    logic                  rows_last;
    logic                  sums_valid;
    logic                  sums_last;
    logic                  totals_valid;
    logic                  totals_last;

    // Horner sums: rows d above and below the seed row are added together,
    // and every later step moves the rows already added one row further out.
    logic [12:0]           offset_sum;
    logic [11:0]           row_difference;
    logic [12:0]           column_difference;

    // Pipeline: select, row sums, row totals, accumulate
    assign selecting = start || (rows_valid && !rows_last);
    assign finishing = totals_valid && totals_last;

    // Stage clocks. A stage's registers matter only in the cycle after
    // the stage before it was valid. The select stage's own start comes
    // late from the growth logic, so its gate opens on every cycle in
    // which a start is possible.
    logic select_clk;
    logic sums_clk;
    logic totals_clk;
    logic accumulate_clk;

    lcrs_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (summing),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    lcrs_clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (rows_valid),
        .test_enable (test_enable),
        .gated_clk   (sums_clk)
    );

    lcrs_clock_gate u_totals_gate (
        .clk         (clk),
        .enable      (sums_valid),
        .test_enable (test_enable),
        .gated_clk   (totals_clk)
    );

    lcrs_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (clear || totals_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            rows_valid <= 1'b0;
            sums_valid <= 1'b0;
            totals_valid <= 1'b0;
        end else begin
            rows_valid <= selecting;
            sums_valid <= rows_valid;
            totals_valid <= sums_valid;
        end
        rows_last <= extent[0];
        sums_last <= rows_last;
        totals_last <= sums_last;
    end

    // Masked rows 5 + d and 5 - d
    always_comb begin
        row_mask = '0;
        for (int d = 0; d < 7; d++) begin
            row_mask[0] = row_mask[0] | (mask[12 * (5 + d) +: 12] & {12{extent[d]}});
        end
        for (int d = 1; d < 6; d++) begin
            row_mask[1] = row_mask[1] | (mask[12 * (5 - d) +: 12] & {12{extent[d]}});
        end
        rows = '0;
        for (int d = 0; d < 7; d++) begin
            rows[0] = rows[0] | (region[5 + d] & {48{extent[d]}});
        end
        for (int d = 1; d < 6; d++) begin
            rows[1] = rows[1] | (region[5 - d] & {48{extent[d]}});
        end
        for (int k = 0; k < 2; k++) begin
            pixels_next[k] = '0;
            for (int j = 0; j < 12; j++) begin
                rows[k][4 * j +: 4] = rows[k][4 * j +: 4] & {4{row_mask[k][j]}};
                pixels_next[k] = pixels_next[k] + {3'b000, row_mask[k][j]};
            end
        end
        for (int k = 0; k < 2; k++) begin
            for (int p = 0; p < 5; p++) begin
                pair_sum_next[k][p] = {1'b0, rows[k][4 * p +: 4]} + {1'b0, rows[k][4 * (10 - p) +: 4]};
                pair_difference_next[k][p] = {1'b0, rows[k][4 * (10 - p) +: 4]} - {1'b0, rows[k][4 * p +: 4]};
            end
        end
    end

    always_ff @(posedge select_clk) begin
        pair_sum <= pair_sum_next;
        pair_difference <= pair_difference_next;
        pixels_staged <= pixels_next;
        for (int k = 0; k < 2; k++) begin
            seed_column[k] <= rows[k][23:20];
            last_column[k] <= rows[k][47:44];
        end
    end

    // Row sums: charge, column offset and its square, the offset and the
    // square each in two parts to keep the adder trees short at 1 GHz
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            charge_next[k] = {3'b000, pair_sum[k][0]} + {3'b000, pair_sum[k][1]} + {3'b000, pair_sum[k][2]}
                             + {3'b000, pair_sum[k][3]} + {3'b000, pair_sum[k][4]} + {4'b0000, seed_column[k]}
                             + {4'b0000, last_column[k]};
            first_outer_next[k] = 10'(signed'(pair_difference[k][0])) * 10'sd5
                                  + 10'(signed'(pair_difference[k][1])) * 10'sd4
                                  + 10'(last_column[k]) * 10'd6;
            first_inner_next[k] = 10'(signed'(pair_difference[k][2])) * 10'sd3
                                  + 10'(signed'(pair_difference[k][3])) * 10'sd2
                                  + 10'(signed'(pair_difference[k][4]));
            square_inner_next[k] = 9'(pair_sum[k][2]) * 9'd9 + 9'(pair_sum[k][3]) * 9'd4 + 9'(pair_sum[k][4]);
            square_outer_next[k] = 11'(pair_sum[k][0]) * 11'd25 + 11'(pair_sum[k][1]) * 11'd16
                                   + 11'(last_column[k]) * 11'd36;
        end
    end

    always_ff @(posedge sums_clk) begin
        pixels_summed <= pixels_staged;
        charge_summed <= charge_next;
        first_inner <= first_inner_next;
        first_outer <= first_outer_next;
        square_inner <= square_inner_next;
        square_outer <= square_outer_next;
    end

    // Row totals
    always_ff @(posedge totals_clk) begin
        pixels <= pixels_summed;
        charge <= charge_summed;
        for (int k = 0; k < 2; k++) begin
            first[k] <= first_inner[k] + first_outer[k];
            square[k] <= {3'b000, square_inner[k]} + {1'b0, square_outer[k]};
        end
    end

    // Sums
    always_ff @(posedge accumulate_clk) begin
        if (clear) begin
            count <= '0;
            total <= '0;
            mx <= '0;
            my <= '0;
            mxx <= '0;
            myy <= '0;
            mxy <= '0;
            offset_sum <= '0;
            row_difference <= '0;
            column_difference <= '0;
        end else begin
            count <= count + {4'b0000, pixels[0]} + {4'b0000, pixels[1]};
            mxx <= mxx + {3'd0, square[0]} + {3'd0, square[1]};
            mx <= mx + {{3{first[0][9]}}, first[0]} + {{3{first[1][9]}}, first[1]};
            total <= total + {4'b0000, charge[0]} + {4'b0000, charge[1]};
            offset_sum <= offset_sum + {1'b0, total};
            myy <= myy + {1'b0, offset_sum, 1'b0} + {3'b000, total};
            row_difference <= row_difference + {4'b0000, charge[0]} - {4'b0000, charge[1]};
            my <= my + {row_difference[11], row_difference};
            column_difference <= column_difference + {{3{first[0][9]}}, first[0]}
                                 - {{3{first[1][9]}}, first[1]};
            mxy <= mxy + {{2{column_difference[12]}}, column_difference};
        end
    end

endmodule
