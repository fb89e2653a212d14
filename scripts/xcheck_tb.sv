// =============================================================================
// xcheck_tb.sv   Four-state reset testbench for control outputs
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         host_db_valid;
  logic         host_db_ready;
  logic [24:0]  host_db_data;
  logic         host_rreq_valid;
  logic [63:0]  host_rreq_addr;
  logic [8:0]   host_rreq_len;
  logic [5:0]   host_rreq_tag;
  logic         host_rreq_credit;
  logic         host_rdata_valid;
  logic [5:0]   host_rdata_tag;
  logic         host_rdata_last;
  logic [511:0] host_rdata_data;
  logic         host_rdata_credit;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [63:0]  host_wr_addr;
  logic [255:0] host_wr_data;
  logic [31:0]  host_wr_strb;
  logic         host_wack_valid;
  logic         host_wack_ready;
  logic         tx_cmd_valid;
  logic         tx_cmd_ready;
  logic [127:0] tx_cmd_data;
  logic         tx_cpl_valid;
  logic         tx_cpl_ready;
  logic [24:0]  tx_cpl_data;
  logic         tx_msix_valid;
  logic         tx_msix_ready;
  logic [10:0]  tx_msix_vector;
  logic [575:0] pass_in;
  logic [575:0] pass_out;
  logic [35:0]  ring_in;
  logic [35:0]  ring_out;

  txe dut (.*);

  // Clocks
  // ring_clk starts 0.3 ns late so that its edges never meet those of clk.
  initial begin
    clk = 1'b0;
    forever #0.56 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Every input but the clocks and resets starts unknown. scan_en is the
  // mode pin and stays low, as in functional sign-off.
  initial begin
    rst_n            = 1'b0;
    ring_rst_n       = 1'b0;
    scan_en          = 1'b0;
    scan_in          = 'x;
    host_db_valid    = 1'bx;
    host_db_data     = 'x;
    host_rreq_credit = 1'bx;
    host_rdata_valid = 1'bx;
    host_rdata_tag   = 'x;
    host_rdata_last  = 1'bx;
    host_rdata_data  = 'x;
    host_wr_ready    = 1'bx;
    host_wack_valid  = 1'bx;
    tx_cmd_ready     = 1'bx;
    tx_cpl_valid     = 1'bx;
    tx_cpl_data      = 'x;
    tx_msix_ready    = 1'bx;
    pass_in          = 'x;
    ring_in          = 'x;
  end

  // Minimum resets
  // Each reset rises a quarter period after its last low edge, and the
  // inputs of its domain go idle with it. Data inputs stay unknown.
  initial begin
    repeat (16) @(posedge clk);
    #0.28;
    rst_n            = 1'b1;
    host_db_valid    = 1'b0;
    host_rreq_credit = 1'b0;
    host_rdata_valid = 1'b0;
    host_wr_ready    = 1'b1;
    host_wack_valid  = 1'b0;
    tx_cmd_ready     = 1'b1;
    tx_cpl_valid     = 1'b0;
    tx_msix_ready    = 1'b1;
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    #1.0;
    ring_rst_n  = 1'b1;
    ring_in[35] = 1'b0;
  end

  // Control outputs
  // Sampled each cycle 0.1 ns before the rising edge of clk, from two edges
  // of both clocks after the later reset rises.
  initial begin
    int unknown;
    int samples;
    unknown = 0;
    samples = 0;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge ring_clk);
    join
    @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      #1.02;
      samples++;
      check(host_db_ready,     "host_db_ready",     cycle, unknown);
      check(host_rreq_valid,   "host_rreq_valid",   cycle, unknown);
      check(host_rdata_credit, "host_rdata_credit", cycle, unknown);
      check(host_wr_valid,     "host_wr_valid",     cycle, unknown);
      check(host_wack_ready,   "host_wack_ready",   cycle, unknown);
      check(tx_cmd_valid,      "tx_cmd_valid",      cycle, unknown);
      check(tx_cpl_ready,      "tx_cpl_ready",      cycle, unknown);
      check(tx_msix_valid,     "tx_msix_valid",     cycle, unknown);
      check(ring_out[35],      "ring_out[35]",      cycle, unknown);
      @(posedge clk);
    end
    $display("XCHECK DONE %0d samples %0d unknown", samples, unknown);
    $finish;
  end

  task automatic check(input logic value, input string name, input int cycle, inout int unknown);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("XCHECK UNKNOWN cycle %0d %s %b", cycle, name, value);
      end
    end
  endtask

endmodule
