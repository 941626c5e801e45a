// SRAM model, 256 x 64
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer row;

  // Write the whole word and read the old one.
  // An unknown enable or address corrupts every row and the read data, and an idle cycle leaves the read data
  // unknown, so that the netlist never relies on an output that the macro does not hold.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= #0.02 mem[addr_in];
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (row = 0; row <= 255; row = row + 1) begin
          mem[row] <= 'x;
        end
      end
      rd_out <= #0.02 'x;
    end
  end

endmodule
