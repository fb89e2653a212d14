// =============================================================================
// fakeram_256x128.v   Functional model of the fakeram_256x128 SRAM
// =============================================================================

// The kit's model has a specify path that Icarus cannot parse, and it ORs
// written data into the row. This one writes plainly. Read data is X after
// any cycle that is not a read, so that nothing can rely on it holding.

`timescale 1ns/10ps
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0]  rd_out;
  input      [7:0]    addr_in;
  input               we_in;
  input      [127:0]  wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
  end
endmodule
