// =============================================================================
// txe_first_set.sv   Lowest set bit at or after a start index
// =============================================================================

module txe_first_set #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] start,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     found
);

  localparam int BITS = $clog2(WIDTH);
  localparam int SIZE = 1 << BITS;

  // Two searches, one over the requests at or above start and one over all,
  // each a binary tree so that the depth grows with log2(WIDTH).
  logic [SIZE-1:0] all_requests;
  logic [SIZE-1:0] upper_requests;
  logic [SIZE-1:0] upper_mask;

  assign all_requests   = SIZE'(request);
  assign upper_mask     = {SIZE{1'b1}} << start;
  assign upper_requests = all_requests & upper_mask;

  function automatic logic [BITS:0] tree_search(input logic [SIZE-1:0] bits);
    logic [SIZE-1:0]           node_found;
    logic [SIZE-1:0][BITS-1:0] node_index;
    node_found = bits;
    node_index = '0;
    for (int level = 0; level < BITS; level++) begin
      for (int node = 0; node < (SIZE >> (level + 1)); node++) begin
        logic             left_found;
        logic             right_found;
        logic [BITS-1:0]  left_index;
        logic [BITS-1:0]  right_index;
        left_found        = node_found[2*node];
        right_found       = node_found[2*node+1];
        left_index        = node_index[2*node];
        right_index       = node_index[2*node+1];
        right_index[level] = 1'b1;
        node_found[node]  = left_found || right_found;
        node_index[node]  = left_found ? left_index : right_index;
      end
    end
    return {node_found[0], node_index[0]};
  endfunction

  logic [BITS:0] all_result;
  logic [BITS:0] upper_result;

  assign all_result   = tree_search(all_requests);
  assign upper_result = tree_search(upper_requests);
  assign found        = all_result[BITS];
  assign index        = upper_result[BITS] ? upper_result[BITS-1:0] : all_result[BITS-1:0];

endmodule
