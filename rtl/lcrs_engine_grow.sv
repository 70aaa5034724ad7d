// ===================================================================
// lcrs_engine_grow.sv - one mask dilation step with stop detect
// ===================================================================

module lcrs_engine_grow (
    input  logic [143:0] mask,
    input  logic [143:0] above,
    output logic [143:0] grown,
    output logic         changed
);

    logic [143:0] near;
    logic [143:0] added;

    // Eight neighbours inside the region
    always_comb begin
        logic in_region;
        near = '0;
        for (int i = 0; i < 12; i++) begin
            for (int j = 0; j < 12; j++) begin
                for (int di = -1; di <= 1; di++) begin
                    for (int dj = -1; dj <= 1; dj++) begin
                        in_region = i + di >= 0 && i + di < 12 && j + dj >= 0 && j + dj < 12;
                        if ((di != 0 || dj != 0) && in_region) begin
                            near[12 * i + j] = near[12 * i + j] | mask[12 * (i + di) + j + dj];
                        end
                    end
                end
            end
        end
    end

    assign added = near & above & ~mask;
    assign grown = mask | added;
    assign changed = |added;

endmodule
