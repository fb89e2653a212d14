// =============================================================================
// txe_sram_1rw.sv   Single-port SRAM macro wrapper
// =============================================================================

module txe_sram_1rw #(
  parameter string MACRO = "fakeram7_256x32",
  parameter int    WIDTH = 32,
  parameter int    DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // Macro selection
  // Each branch instantiates the kit macro by its own cell name, so the
  // netlist and the floorplan see exactly the macro named here.
  generate
    if (MACRO == "fakeram7_256x32") begin : g_fakeram7_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (MACRO == "fakeram7_256x256") begin : g_fakeram7_256x256
      fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (MACRO == "fakeram_256x128") begin : g_fakeram_256x128
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (MACRO == "fakeram_256x64") begin : g_fakeram_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else begin : g_unknown_macro
      // No such module exists, so a misspelt MACRO stops elaboration here
      txe_sram_1rw_unknown_macro u_macro ();
    end
  endgenerate

endmodule
