// ===================================================================
// lcrs_skid.sv - two-entry skid buffer with registered ready
// ===================================================================

module lcrs_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] head_data;
    logic [WIDTH-1:0] tail_data;
    logic             head_valid;
    logic             tail_valid;
    logic             push;
    logic             pop;

    assign push = in_valid && in_ready;
    assign pop = head_valid && out_ready;

    // Entry count
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            in_ready <= 1'b1;
        end else begin
            case ({push, pop})
                2'b10: begin
                    head_valid <= 1'b1;
                    tail_valid <= head_valid;
                    in_ready <= !head_valid;
                end
                2'b01: begin
                    head_valid <= tail_valid;
                    tail_valid <= 1'b0;
                    in_ready <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // Data. The registers load on the registered ready and the entry
    // flags alone, never on in_valid, so that the input port drives one
    // multiplexer level. A word loaded without in_valid is never marked
    // valid.
    always_ff @(posedge clk) begin
        if (pop && tail_valid) begin
            head_data <= tail_data;
        end else if (pop || !head_valid) begin
            head_data <= in_data;
        end
        if (in_ready) begin
            tail_data <= in_data;
        end
    end

    assign out_valid = head_valid;
    assign out_data = head_data;

endmodule
