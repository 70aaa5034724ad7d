// ===================================================================
// kit_state.sv - edge and level state for the kit's cell models
// ===================================================================

// The kit's sequential tables run as combinational logic in Verilator,
// so a value can pass several flip-flops at one clock edge. The run-time
// copies of the cell models instantiate these modules in their place,
// with the tables' port order and the unused timing-check inputs.

module kit_dff (output logic q, input logic notifier, clk, d, xcr);
  always @(posedge clk)
    q <= d;
endmodule

module kit_dff_sr_0 (output logic q, input logic notifier, clk, d, set, reset, xcr);
  always @(posedge clk or posedge set or posedge reset)
    if (reset)
      q <= 1'b0;
    else if (set)
      q <= 1'b1;
    else
      q <= d;
endmodule

module kit_latch (output logic q, input logic notifier, enable, d);
  always_latch
    if (enable)
      q = d;
endmodule
