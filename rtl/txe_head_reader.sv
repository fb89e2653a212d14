// =============================================================================
// txe_head_reader.sv   Avail-cache row reader producing run heads
// =============================================================================

module txe_head_reader (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         run_valid,
  output logic         run_ready,
  input  logic [15:0]  run_position,
  input  logic [4:0]   run_count,
  input  logic [5:0]   run_segment0,
  input  logic [5:0]   run_segment1,
  input  logic [3:0]   run_size_log2,

  output logic         row_request,
  output logic [5:0]   row_segment,
  output logic [1:0]   row_index,
  input  logic         row_grant,
  input  logic         row_data_valid,
  input  logic [127:0] row_data,

  output logic         head_valid,
  input  logic         head_ready,
  output logic [14:0]  head_index,
  output logic [15:0]  head_position,
  output logic [5:0]   head_segment,
  output logic         head_last
);

  // ===========================================================================
  // Run registers
  // ===========================================================================

  logic        active;
  logic [15:0] position;
  logic [4:0]  remaining;
  logic [5:0]  offset;
  logic [5:0]  segment0;
  logic [5:0]  segment1;
  logic [14:0] index_mask;
  logic        step;

  assign run_ready = !active;
  assign step      = head_valid && head_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
    end else if (run_valid && run_ready) begin
      active <= 1'b1;
    end else if (step && (remaining == 5'd1)) begin
      active <= 1'b0;
    end
  end

  // Offset counts positions from the start of the run's first segment, so
  // bit 5 selects the second segment.
  always_ff @(posedge clk) begin
    if (run_valid && run_ready) begin
      position   <= run_position;
      remaining  <= run_count;
      offset     <= {1'b0, run_position[4:0]};
      segment0   <= run_segment0;
      segment1   <= run_segment1;
      index_mask <= 15'((17'h1 << run_size_log2) - 17'h1);
    end else if (step) begin
      position  <= position + 1'b1;
      remaining <= remaining - 1'b1;
      offset    <= offset + 1'b1;
    end
  end

  // ===========================================================================
  // Row buffer
  // ===========================================================================

  logic         buffer_valid;
  logic [5:0]   buffer_segment;
  logic [1:0]   buffer_row;
  logic [127:0] buffer_data;
  logic         waiting;
  logic         buffer_hit;
  logic         buffer_clock;
  logic [127:0] row;

  assign row_segment = offset[5] ? segment1 : segment0;
  assign row_index   = offset[4:3];
  assign buffer_hit  = buffer_valid && (buffer_segment == row_segment) && (buffer_row == row_index);
  assign row_request = active && !buffer_hit && !waiting;

  // The buffer is emptied for every run because a segment can be handed to
  // another queue between runs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      if (run_valid && run_ready) begin
        buffer_valid <= 1'b0;
      end else if (waiting && row_data_valid) begin
        buffer_valid <= 1'b1;
      end
      if (row_request && row_grant) begin
        waiting <= 1'b1;
      end else if (row_data_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && row_data_valid) begin
      buffer_segment <= row_segment;
      buffer_row     <= row_index;
    end
  end

  txe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (waiting && row_data_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= row_data;
  end

  // ===========================================================================
  // Head output
  // ===========================================================================

  // A row that arrives is used in the same cycle, so a new run's first head
  // leaves one cycle after its row read.
  assign row           = (waiting && row_data_valid) ? row_data : buffer_data;
  assign head_valid    = active && (buffer_hit || (waiting && row_data_valid));
  assign head_index    = row[offset[2:0]*16 +: 15] & index_mask;
  assign head_position = position;
  assign head_segment  = row_segment;
  assign head_last     = (remaining == 5'd1);

endmodule
