// ===================================================================
// lcrs_reset_sync.sv - reset synchronizer with port reset registers
// ===================================================================

module lcrs_reset_sync #(
    parameter int PORTS = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    output logic             reset,
    output logic [PORTS-1:0] port_reset
);

    logic [1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[0], reset_n};
    end

    // The pin gates get registers of their own, loaded on the same edge
    // as the logic reset, so that its buffer tree stays out of the
    // output paths.
    always_ff @(posedge clk) begin
        reset      <= !stage[1];
        port_reset <= {PORTS{!stage[1]}};
    end

endmodule
