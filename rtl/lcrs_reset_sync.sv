// ===================================================================
// lcrs_reset_sync.sv - reset synchronizer, asynchronous assertion
// ===================================================================

module lcrs_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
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

    // Test mode hands the reset to the pin so that scan patterns control it
    assign reset = test_mode ? !reset_n : !stage[1];

endmodule
