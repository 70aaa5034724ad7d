// ===================================================================
// lcrs_sync.sv - two-stage data synchronizer
// ===================================================================

module lcrs_sync (
    input  logic clk,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic [1:0] stage;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], data_in};
        end
    end

    assign data_out = stage[1];

endmodule
