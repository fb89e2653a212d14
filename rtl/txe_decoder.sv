// =============================================================================
// txe_decoder.sv   Binary to one-hot decoder with predecode
// =============================================================================

module txe_decoder #(
  parameter int BITS = 6
) (
  input  logic [BITS-1:0]      index,
  input  logic                 enable,
  output logic [(1<<BITS)-1:0] select
);

  localparam int LOW_BITS  = BITS / 2;
  localparam int HIGH_BITS = BITS - LOW_BITS;

  // Two small one-hot groups are ANDed, so each output costs one gate.
  logic [(1<<LOW_BITS)-1:0]  low;
  logic [(1<<HIGH_BITS)-1:0] high;

  always_comb begin
    for (int value = 0; value < (1 << LOW_BITS); value++) begin
      low[value] = (index[LOW_BITS-1:0] == LOW_BITS'(value));
    end
    for (int value = 0; value < (1 << HIGH_BITS); value++) begin
      high[value] = enable && (index[BITS-1:LOW_BITS] == HIGH_BITS'(value));
    end
    for (int value = 0; value < (1 << BITS); value++) begin
      select[value] = high[value >> LOW_BITS] && low[value % (1 << LOW_BITS)];
    end
  end

endmodule
