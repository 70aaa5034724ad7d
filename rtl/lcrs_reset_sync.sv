// ===================================================================
// lcrs_reset_sync.sv - reset synchronizer, asynchronous assertion
// ===================================================================

module lcrs_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    assign reset = !stage[1];

endmodule
