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
  localparam int LOW_SIZE  = 1 << LOW_BITS;
  localparam int HIGH_SIZE = 1 << HIGH_BITS;

  // Two small one-hot groups are ANDed, so each output costs one gate.
  logic [LOW_SIZE-1:0]  low;
  logic [HIGH_SIZE-1:0] high;

  for (genvar value = 0; value < LOW_SIZE; value++) begin : g_low
    assign low[value] = (index[LOW_BITS-1:0] == LOW_BITS'(value));
  end

  for (genvar value = 0; value < HIGH_SIZE; value++) begin : g_high
    assign high[value] = enable && (index[BITS-1:LOW_BITS] == HIGH_BITS'(value));
    assign select[value*LOW_SIZE +: LOW_SIZE] = high[value] ? low : '0;
  end

endmodule
