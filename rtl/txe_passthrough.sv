// =============================================================================
// txe_passthrough.sv   Two-stage pass-through of the receive tile bus
// =============================================================================

module txe_passthrough (
  input  logic         clk,
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  // Neither stage is reset, so the bus keeps moving through a core reset
  logic [575:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= pass_in;
    pass_out   <= west_stage;
  end

endmodule
