// =============================================================================
// txe_tb_pass.sv   Pass-through stimulus and two-cycle delay check
// =============================================================================

`timescale 1ns/1ps

module txe_tb_pass
  import txe_bench_pkg::*;
(
  input  logic         clk,
  output logic [575:0] pass_in,
  input  logic [575:0] pass_out
);

  // Values sampled on pass_in at the last three edges
  bit [575:0]   history [3];
  int           edges;
  int           checked;
  random_stream bus_random;

  initial begin
    bus_random = new("pass");
    pass_in = 0;
    edges   = 0;
    checked = 0;
  end

  function automatic bit [575:0] random_bus();
    bit [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32 * i +: 32] = bus_random.next();
    end
    return value;
  endfunction

  // The pass-through has no reset, so it is checked in every cycle, resets
  // included.
  always @(posedge clk) begin
    if (edges >= 3) begin
      if (pass_out !== history[(edges + 1) % 3]) begin
        fail($sformatf("pass_out differs from pass_in two cycles earlier in bits %h",
                       pass_out ^ history[(edges + 1) % 3]));
      end else begin
        checked++;
      end
    end
    history[edges % 3] = pass_in;
    edges++;
    pass_in <= random_bus();
  end

endmodule
