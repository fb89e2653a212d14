// =============================================================================
// scan_shift_tb.sv   Shift-mode testbench for the stitched netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int MAX_CYCLES = 65536;

  logic        clk;
  logic        ring_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          trace;

  // Shift clocks
  // Both clocks run at the 10 ns shift period, in phase, rising at 5 ns.
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      ring_clk = 1'b1;
      #5 clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  txe dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_db_valid    (1'b0),
    .host_db_data     (25'd0),
    .host_rreq_credit (1'b0),
    .host_rdata_valid (1'b0),
    .host_rdata_tag   (6'd0),
    .host_rdata_last  (1'b0),
    .host_rdata_data  (512'd0),
    .host_wr_ready    (1'b0),
    .host_wack_valid  (1'b0),
    .tx_cmd_ready     (1'b0),
    .tx_cpl_valid     (1'b0),
    .tx_cpl_data      (25'd0),
    .tx_msix_ready    (1'b0),
    .pass_in          (576'd0),
    .ring_in          (36'd0)
  );

  // Drive and sample
  // scan_in changes on the falling edge. scan_out is sampled 1 ns before the
  // rising edge, so line k of the trace holds the state after k shifts.
  initial begin
    string stimulus_file;
    string trace_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR needs +stimulus, +trace and +cycles up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(trace, "%b\n", scan_out);
      #6;
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
