// =============================================================================
// txe_fifo.sv   Flip-flop FIFO with a registered head entry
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int STORE      = DEPTH - 1;

  // The oldest entry sits in its own register, so pop_data leaves a flop and
  // the read select only steers the refill of that register. The store
  // behind it holds the other DEPTH - 1 entries.

  // ===========================================================================
  // Head entry
  // ===========================================================================

  logic                   head_valid;
  logic [WIDTH-1:0]       head_value;
  logic                   head_clock;
  logic                   head_load;
  logic                   head_from_store;
  logic                   store_any;
  logic [WIDTH-1:0]       store_head;
  logic                   do_push;
  logic                   do_pop;
  logic                   store_push;
  logic                   store_pop;
  logic [COUNT_BITS-1:0]  count_next;

  assign do_push         = push && !full;
  assign do_pop          = pop && head_valid;
  assign head_from_store = do_pop && store_any;
  assign head_load       = head_from_store || (do_push && (!head_valid || do_pop));
  assign store_pop       = head_from_store;
  assign store_push      = do_push && head_valid && !(do_pop && !store_any);

  always_comb begin
    count_next = count;
    if (do_push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !do_push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count      <= '0;
      head_valid <= 1'b0;
      empty      <= 1'b1;
      full       <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= (count_next != '0);
      empty      <= (count_next == '0);
      full       <= (count_next == COUNT_BITS'(DEPTH));
    end
  end

  txe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // Whenever the head loads while the store holds an entry, it loads from
  // the store, so the select is store_any alone and pop only gates the clock.
  always_ff @(posedge head_clock) begin
    head_value <= store_any ? store_head : push_data;
  end

  assign pop_data    = head_value;
  assign occupied[0] = head_valid;
  assign entries[0]  = head_value;

  // ===========================================================================
  // Store
  // ===========================================================================

  if (STORE == 0) begin : g_no_store
    assign store_any  = 1'b0;
    assign store_head = '0;
  end else begin : g_store
    logic [STORE-1:0]            write_select;
    logic [STORE-1:0]            read_select;
    logic [STORE-1:0]            store_occupied;
    logic [STORE-1:0][WIDTH-1:0] store_value;

    // Both pointers are one-hot rings.
    function automatic logic [STORE-1:0] rotate(input logic [STORE-1:0] select);
      logic [STORE-1:0] turned;
      for (int index = 0; index < STORE; index++) begin
        turned[index] = select[(index + STORE - 1) % STORE];
      end
      return turned;
    endfunction

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_select   <= STORE'(1);
        read_select    <= STORE'(1);
        store_occupied <= '0;
        store_any      <= 1'b0;
      end else begin
        if (store_push) begin
          write_select <= rotate(write_select);
        end
        if (store_pop) begin
          read_select <= rotate(read_select);
        end
        for (int index = 0; index < STORE; index++) begin
          if (store_push && write_select[index]) begin
            store_occupied[index] <= 1'b1;
          end else if (store_pop && read_select[index]) begin
            store_occupied[index] <= 1'b0;
          end
        end
        store_any <= (count_next > COUNT_BITS'(1));
      end
    end

    for (genvar index = 0; index < STORE; index++) begin : g_entry
      logic             entry_clock;
      logic [WIDTH-1:0] value;

      txe_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_push && write_select[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= push_data;
      end

      assign store_value[index] = value;
    end

    always_comb begin
      store_head = '0;
      for (int index = 0; index < STORE; index++) begin
        store_head = store_head | (store_value[index] & {WIDTH{read_select[index]}});
      end
    end

    assign occupied[DEPTH-1:1] = store_occupied;
    assign entries[DEPTH-1:1]  = store_value;
  end

endmodule
