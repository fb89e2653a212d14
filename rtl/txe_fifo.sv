// =============================================================================
// txe_fifo.sv   Flip-flop FIFO with gated entry registers
// =============================================================================

module txe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,

  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [DEPTH-1:0]           occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ===========================================================================
  // Pointers
  // ===========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    do_push;
  logic                    do_pop;

  assign empty   = (count == '0);
  assign full    = (count == DEPTH[$clog2(DEPTH+1)-1:0]);
  assign do_push = push && !full;
  assign do_pop  = pop && !empty;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (do_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (do_push && (write_pointer == POINTER_BITS'(index))) begin
          occupied[index] <= 1'b1;
        end else if (do_pop && (read_pointer == POINTER_BITS'(index))) begin
          occupied[index] <= 1'b0;
        end
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entries[index] = value;
  end

  assign pop_data = entries[read_pointer];

endmodule
