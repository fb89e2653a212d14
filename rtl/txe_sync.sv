// =============================================================================
// txe_sync.sv   Two-flop synchroniser, no reset
// =============================================================================

/* verilator lint_off UNUSEDPARAM */
module txe_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // RESET_VALUE names the level that the input rests at while its source is
  // in reset. The flops have no reset, so the output settles to the input
  // within two edges from any start state.
  logic meta;

  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
