// =============================================================================
// icgx1.sv   ICGx1 clock gate model for Verilator
// =============================================================================

// The kit's model of this cell is built on a UDP latch, which Verilator does
// not read. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
