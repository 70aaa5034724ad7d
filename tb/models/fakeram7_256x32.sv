// ===================================================================
// fakeram7_256x32.sv - behavioural model of the 256x32 macro
// ===================================================================

`timescale 1ns/1ps

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] mem [256];

`ifdef LCRS_MACRO_X

  // Four-state: unknown contents, unknown controls spoil the array
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ($isunknown(addr_in) || $isunknown(we_in))) begin
      for (int i = 0; i < 256; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

`else

  // Contents start as garbage, as in the macro
  initial
    for (int i = 0; i < 256; i++)
      mem[i] = $urandom;

  // Read data lives for one cycle after an access. Without ce_in it
  // turns to garbage, so a late use of it shows up as a data error.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= $urandom;
    end
  end

`endif

endmodule
