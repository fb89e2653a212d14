// =============================================================================
// txe_doorbell.sv   Doorbell intake, enable check, read-back merge
// =============================================================================

module txe_doorbell (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         host_db_valid,
  output logic         host_db_ready,
  input  logic [24:0]  host_db_data,

  input  logic [511:0] queue_enable,

  input  logic         readback_valid,
  output logic         readback_ready,
  input  logic [8:0]   readback_queue,
  input  logic [15:0]  readback_index,

  output logic         update_valid,
  input  logic         update_ready,
  output logic [8:0]   update_queue,
  output logic [15:0]  update_index,
  output logic         update_readback,

  output logic         release_valid,
  output logic [8:0]   release_queue,

  input  logic [8:0]   quiesce_queue,
  output logic         quiet
);

  localparam int FIFO_DEPTH = 6;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  // The port flops take valid and data unqualified. The ready that was
  // presented is kept one cycle longer, so a transfer is recognised one
  // cycle after the edge at which it happened.
  logic        port_valid;
  logic        port_ready;
  logic [24:0] port_data;
  logic        port_take;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= host_db_valid;
      port_ready <= host_db_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= host_db_data;
  end

  assign port_take = port_valid && port_ready;

  // ===========================================================================
  // Hold release
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    release_queue <= port_data[8:0];
  end

  // ===========================================================================
  // Doorbell FIFO
  // ===========================================================================

  logic        fifo_pop;
  logic [24:0] fifo_data;
  logic        fifo_empty;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                        doorbell_fifo_full;
  logic [FIFO_DEPTH-1:0]       doorbell_fifo_occupied;
  logic [FIFO_DEPTH-1:0][24:0] doorbell_fifo_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (25),
    .DEPTH (FIFO_DEPTH)
  ) u_doorbell_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (port_take),
    .push_data  (port_data),
    .pop        (fifo_pop),
    .pop_data   (fifo_data),
    .empty      (fifo_empty),
    .full       (doorbell_fifo_full),
    .count      (fifo_count),
    .occupied   (doorbell_fifo_occupied),
    .entries    (doorbell_fifo_entries)
  );

  // Ready counts the doorbell that may be on the port now and the one that
  // may follow it, both of which land in the FIFO later than this count.
  always_comb begin
    fifo_count_next = fifo_count;
    if (port_take && !fifo_pop) begin
      fifo_count_next = fifo_count + 1'b1;
    end else if (fifo_pop && !port_take) begin
      fifo_count_next = fifo_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_db_ready <= 1'b0;
    end else begin
      host_db_ready <= ({1'b0, fifo_count_next} + {3'b0, host_db_ready}) <= 4'(FIFO_DEPTH - 1);
    end
  end

  // ===========================================================================
  // Enable check, stage 1: group of 32 enables
  // ===========================================================================

  logic        check_valid;
  logic [8:0]  check_queue;
  logic [15:0] check_index;
  logic        check_readback;
  logic [31:0] check_group;
  logic        check_load;
  logic        check_advance;
  logic        take_readback;
  logic [8:0]  source_queue;

  assign check_load     = !check_valid || check_advance;
  assign readback_ready = check_load;
  assign take_readback  = readback_valid;
  assign fifo_pop       = check_load && !readback_valid && !fifo_empty;
  assign source_queue   = take_readback ? readback_queue : fifo_data[8:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
    end else if (check_load) begin
      check_valid <= readback_valid || !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_queue    <= source_queue;
      check_index    <= take_readback ? readback_index : fifo_data[24:9];
      check_readback <= take_readback;
      check_group    <= queue_enable[source_queue[8:5]*32 +: 32];
    end
  end

  // ===========================================================================
  // Enable check, stage 2: update request
  // ===========================================================================

  assign check_advance = !update_valid || update_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_valid <= 1'b0;
    end else if (check_advance) begin
      update_valid <= check_valid && check_group[check_queue[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (check_advance) begin
      update_queue    <= check_queue;
      update_index    <= check_index;
      update_readback <= check_readback;
    end
  end

  // ===========================================================================
  // Quiesce
  // ===========================================================================

  assign quiet = !(check_valid && (check_queue == quiesce_queue))
              && !(update_valid && (update_queue == quiesce_queue));

endmodule
