// =============================================================================
// txe_queue_context.sv   Queue context memories, registers, enable sequencing
// =============================================================================

module txe_queue_context (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              ring_reset_core,
  input  logic              scan_en,

  input  logic              ctx_front_valid,
  output logic              ctx_front_ready,
  input  logic [8:0]        ctx_front_queue,
  output logic              ctx_front_resp_valid,
  output logic [63:0]       ctx_front_resp_desc_addr,
  output logic [63:0]       ctx_front_resp_avail_addr,

  input  logic              ctx_cpl_valid,
  output logic [1:0]        ctx_cpl_ready,
  input  logic [8:0]        ctx_cpl_queue,
  output logic [63:0]       ctx_cpl_resp_avail_addr,
  output logic [63:0]       ctx_cpl_resp_used_addr,
  output logic [15:0]       ctx_cpl_resp_size,
  output logic [10:0]       ctx_cpl_resp_vector,

  output logic [511:0]      queue_enable,
  output logic [511:0][3:0] queue_size_log2,
  output logic [4:0]        run_limit,

  output logic              zero_valid,
  input  logic              zero_ready,
  output logic [8:0]        zero_queue,

  output logic              queue_clear_valid,
  output logic [8:0]        queue_clear_queue,
  output logic [8:0]        quiesce_queue,
  output logic              quiesce_active,
  input  logic              front_quiet,
  output logic              drain_active,
  input  logic              completion_quiet,
  input  logic              cpl_error,

  input  logic              ring_request,
  input  logic              ring_write,
  input  logic [15:0]       ring_address,
  input  logic [31:0]       ring_write_data,
  output logic              ring_acknowledge,
  output logic              ring_response_error,
  output logic [31:0]       ring_response_data
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_QUEUE_SELECT = 16'h0001;
  localparam logic [15:0] ADDRESS_DESC_LO      = 16'h0002;
  localparam logic [15:0] ADDRESS_DESC_HI      = 16'h0003;
  localparam logic [15:0] ADDRESS_AVAIL_LO     = 16'h0004;
  localparam logic [15:0] ADDRESS_AVAIL_HI     = 16'h0005;
  localparam logic [15:0] ADDRESS_USED_LO      = 16'h0006;
  localparam logic [15:0] ADDRESS_USED_HI      = 16'h0007;
  localparam logic [15:0] ADDRESS_SIZE         = 16'h0008;
  localparam logic [15:0] ADDRESS_VECTOR       = 16'h0009;
  localparam logic [15:0] ADDRESS_COMMIT       = 16'h000A;
  localparam logic [15:0] ADDRESS_ENABLE       = 16'h000B;
  localparam logic [15:0] ADDRESS_RUN_LIMIT    = 16'h000C;
  localparam logic [15:0] ADDRESS_TX_ERRORS    = 16'h000D;

  localparam logic [31:0] ID_VALUE             = 32'h5458_4501;
  localparam int          QUIESCE_SETTLE       = 4;

  // Queue decode
  // The enable and the all-queues term act on the two one-hot halves, so each
  // queue costs one AND for its decode.
  function automatic logic [511:0] decode_queue(input logic enable, input logic all_queues,
                                                input logic [8:0] value);
    logic [31:0] high;
    logic [15:0] low;
    high = (enable ? 32'd1 << value[8:4] : 32'd0) | {32{all_queues}};
    low  = (16'd1 << value[3:0]) | {16{all_queues}};
    for (int group = 0; group < 32; group++) begin
      decode_queue[16*group +: 16] = low & {16{high[group]}};
    end
  endfunction

  // Map bit select, AND-OR over the groups and then a 16:1 mux
  function automatic logic select_bit(input logic [511:0] map, input logic [8:0] index);
    logic [31:0] high;
    logic [15:0] column;
    high   = 32'd1 << index[8:4];
    column = '0;
    for (int group = 0; group < 32; group++) begin
      column = column | (map[16*group +: 16] & {16{high[group]}});
    end
    return column[index[3:0]];
  endfunction

  // ===========================================================================
  // Ring crossing, core side
  // ===========================================================================

  // Four-phase handshake. The request, address, data and write bit are held
  // by the ring side while the request is high. After a reset the core side
  // waits to see the request low once, so a request left over from before the
  // reset is never executed.
  //
  // A ring reset clears the handshake alone. An access already running, such
  // as a disable waiting for its queue to go quiet, goes on to its end with
  // its acknowledge withheld, so it cannot answer a request made after the
  // reset. That request is taken only once the running access has ended.
  logic crossing_reset;
  logic request_sync;
  logic request_armed;
  logic response_dropped;
  logic access_start;
  logic access_done;
  logic access_busy;

  assign crossing_reset = core_reset || ring_reset_core;

  txe_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  assign access_start = request_sync && request_armed && !ring_acknowledge && !access_busy;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      request_armed    <= 1'b0;
      response_dropped <= 1'b1;
      ring_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_armed <= 1'b1;
      end
      if (access_start) begin
        response_dropped <= 1'b0;
      end
      if (access_done && !response_dropped) begin
        ring_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write   <= ring_write;
      access_address <= ring_address;
      access_data    <= ring_write_data;
    end
  end

  // ===========================================================================
  // Staging and control registers
  // ===========================================================================

  logic [8:0]  queue_select;
  logic [31:0] staging_desc_low;
  logic [31:0] staging_desc_high;
  logic [31:0] staging_avail_low;
  logic [31:0] staging_avail_high;
  logic [31:0] staging_used_low;
  logic [31:0] staging_used_high;
  logic [15:0] staging_size;
  logic [10:0] staging_vector;
  logic [31:0] tx_errors;

  logic        register_write;
  logic [9:1]  staging_write;
  logic [9:1]  staging_clk;
  logic [31:0] staging_data;

  // One gate a register, so no register needs a hold mux
  for (genvar address = 1; address <= 9; address++) begin : g_staging_gate
    assign staging_write[address] = register_write && (access_address[3:0] == 4'(address));

    txe_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_write[address] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[address])
    );
  end

  assign staging_data = core_reset ? 32'd0 : access_data;

  always_ff @(posedge staging_clk[ADDRESS_QUEUE_SELECT]) begin
    queue_select <= staging_data[8:0];
  end

  always_ff @(posedge staging_clk[ADDRESS_DESC_LO]) begin
    staging_desc_low <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_DESC_HI]) begin
    staging_desc_high <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_AVAIL_LO]) begin
    staging_avail_low <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_AVAIL_HI]) begin
    staging_avail_high <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_USED_LO]) begin
    staging_used_low <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_USED_HI]) begin
    staging_used_high <= staging_data;
  end

  always_ff @(posedge staging_clk[ADDRESS_SIZE]) begin
    staging_size <= staging_data[15:0];
  end

  always_ff @(posedge staging_clk[ADDRESS_VECTOR]) begin
    staging_vector <= staging_data[10:0];
  end

  logic run_limit_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_limit <= 5'd16;
    end else if (run_limit_write) begin
      run_limit <= access_data[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_errors <= '0;
    end else if (cpl_error && (tx_errors != 32'hFFFF_FFFF)) begin
      tx_errors <= tx_errors + 32'd1;
    end
  end

  // Size check and log2
  logic       size_valid;
  logic [3:0] size_log2;

  assign size_valid = (staging_size != 16'd0) && ((staging_size & (staging_size - 16'd1)) == 16'd0);

  always_comb begin
    size_log2 = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (staging_size[bit_index]) begin
        size_log2 = 4'(bit_index);
      end
    end
  end

  // ===========================================================================
  // Access sequencing
  // ===========================================================================

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_COMMIT,
    STATE_ZERO,
    STATE_CLEAR,
    STATE_ENABLE,
    STATE_SETTLE,
    STATE_FRONT,
    STATE_DRAIN,
    STATE_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic [2:0]    settle_count;
  logic          commit_request;
  logic          commit_granted;
  logic          selected_enable;
  logic [31:0]   read_value;
  logic          read_error;
  logic          write_error;
  logic          response_error;
  logic [31:0]   response_data;
  logic          enable_set;
  logic          enable_clear;
  logic          size_write;

  assign access_busy     = access_state != STATE_IDLE;
  assign access_done     = access_state == STATE_RESPOND;
  assign selected_enable = select_bit(queue_enable, queue_select);
  assign commit_request  = access_state == STATE_COMMIT;
  assign zero_valid      = access_state == STATE_ZERO;
  assign zero_queue      = queue_select;
  assign quiesce_queue   = queue_select;

  always_comb begin
    case (access_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_QUEUE_SELECT: read_value = {23'd0, queue_select};
      ADDRESS_DESC_LO:      read_value = staging_desc_low;
      ADDRESS_DESC_HI:      read_value = staging_desc_high;
      ADDRESS_AVAIL_LO:     read_value = staging_avail_low;
      ADDRESS_AVAIL_HI:     read_value = staging_avail_high;
      ADDRESS_USED_LO:      read_value = staging_used_low;
      ADDRESS_USED_HI:      read_value = staging_used_high;
      ADDRESS_SIZE:         read_value = {16'd0, staging_size};
      ADDRESS_VECTOR:       read_value = {21'd0, staging_vector};
      ADDRESS_ENABLE:       read_value = {31'd0, selected_enable};
      ADDRESS_RUN_LIMIT:    read_value = {27'd0, run_limit};
      ADDRESS_TX_ERRORS:    read_value = tx_errors;
      default:              read_value = '0;
    endcase

    read_error  = (access_address == ADDRESS_COMMIT) || (access_address > ADDRESS_TX_ERRORS);
    write_error = (access_address == ADDRESS_ID)
               || (access_address == ADDRESS_TX_ERRORS)
               || (access_address > ADDRESS_TX_ERRORS)
               || ((access_address == ADDRESS_RUN_LIMIT)
                   && ((access_data[31:0] == 32'd0) || (access_data[31:0] > 32'd16)))
               || ((access_address == ADDRESS_COMMIT) && (selected_enable || !size_valid));
  end

  assign register_write  = (access_state == STATE_EXECUTE) && access_write && !write_error
                        && (access_address >= ADDRESS_QUEUE_SELECT) && (access_address <= ADDRESS_VECTOR);
  assign run_limit_write = (access_state == STATE_EXECUTE) && access_write && !write_error
                        && (access_address == ADDRESS_RUN_LIMIT);
  assign size_write      = commit_request && commit_granted;
  assign enable_set      = access_state == STATE_ENABLE;
  assign enable_clear    = (access_state == STATE_EXECUTE) && access_write
                        && (access_address == ADDRESS_ENABLE) && !access_data[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_state      <= STATE_IDLE;
      queue_clear_valid <= 1'b0;
      quiesce_active    <= 1'b0;
      drain_active      <= 1'b0;
      settle_count      <= '0;
    end else begin
      queue_clear_valid <= 1'b0;
      case (access_state)
        STATE_IDLE: begin
          if (access_start) begin
            access_state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (!access_write) begin
            access_state <= STATE_RESPOND;
          end else if (write_error) begin
            access_state <= STATE_RESPOND;
          end else if (access_address == ADDRESS_COMMIT) begin
            access_state <= STATE_COMMIT;
          end else if ((access_address == ADDRESS_ENABLE) && access_data[0]) begin
            access_state <= selected_enable ? STATE_RESPOND : STATE_ZERO;
          end else if (access_address == ADDRESS_ENABLE) begin
            access_state   <= STATE_SETTLE;
            quiesce_active <= 1'b1;
            settle_count   <= 3'(QUIESCE_SETTLE);
          end else begin
            access_state <= STATE_RESPOND;
          end
        end
        STATE_COMMIT: begin
          if (commit_granted) begin
            access_state <= STATE_RESPOND;
          end
        end
        STATE_ZERO: begin
          if (zero_ready) begin
            access_state      <= STATE_CLEAR;
            queue_clear_valid <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          access_state <= STATE_ENABLE;
        end
        STATE_ENABLE: begin
          access_state <= STATE_RESPOND;
        end
        // front_quiet may be registered, so it is read only after a few cycles
        STATE_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            access_state <= STATE_FRONT;
          end
        end
        STATE_FRONT: begin
          if (front_quiet) begin
            access_state <= STATE_DRAIN;
            drain_active <= 1'b1;
          end
        end
        STATE_DRAIN: begin
          if (completion_quiet) begin
            access_state   <= STATE_RESPOND;
            quiesce_active <= 1'b0;
            drain_active   <= 1'b0;
          end
        end
        default: begin
          access_state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign queue_clear_queue = queue_select;

  // Response
  always_ff @(posedge clk) begin
    if (access_state == STATE_EXECUTE) begin
      response_error <= access_write ? write_error : read_error;
      response_data  <= (access_write || read_error) ? 32'd0 : read_value;
    end
  end

  assign ring_response_error = response_error;
  assign ring_response_data  = response_data;

  // ===========================================================================
  // Queue flops
  // ===========================================================================

  // The reset is folded into the clear decode
  logic [511:0] enable_set_queue;
  logic [511:0] enable_clear_queue;

  assign enable_set_queue   = decode_queue(enable_set, 1'b0, queue_select);
  assign enable_clear_queue = decode_queue(enable_clear, core_reset, queue_select);

  always_ff @(posedge clk) begin
    queue_enable <= (queue_enable | enable_set_queue) & ~enable_clear_queue;
  end

  // Sizes are configuration, not control state, and have no reset. A
  // queue's size is only read while the queue is enabled, after a COMMIT.
  // One clock gate serves a group of 16 queues. A gate for every queue would
  // save about 1,500 cells but gives the simulator 512 clocks to evaluate.
  logic [31:0] size_group_write;

  assign size_group_write = size_write ? 32'd1 << queue_select[8:4] : 32'd0;

  for (genvar group = 0; group < 32; group++) begin : g_size
    logic             size_clk;
    logic [15:0][3:0] size_value;

    txe_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (size_group_write[group]),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    always_ff @(posedge size_clk) begin
      size_value[queue_select[3:0]] <= size_log2;
    end

    assign queue_size_log2[16*group +: 16] = size_value;
  end

  // ===========================================================================
  // Context memories
  // ===========================================================================

  // A commit comes first. Completion and front reads alternate on a bank when
  // both ask. ctx_cpl_ready does not depend on ctx_cpl_valid, so the
  // completion unit can pick its request from it. The turn moves on every
  // read granted, because the completion unit asks only while its ready is
  // high.
  logic [1:0]        completion_won_last;
  logic [1:0]        bank_commit;
  logic [1:0]        bank_cpl;
  logic [1:0]        bank_front;
  logic [1:0]        take_cpl;
  logic [1:0]        take_front;
  logic [1:0][255:0] bank_data;
  logic [255:0]      context_word;

  assign context_word = {37'd0, staging_vector, staging_size,
                         staging_used_high, staging_used_low,
                         staging_avail_high, staging_avail_low,
                         staging_desc_high, staging_desc_low};

  logic [1:0]      bank_enable;
  logic [1:0][7:0] bank_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_commit[bank]   = commit_request && (queue_select[0] == bank[0]);
      bank_cpl[bank]      = ctx_cpl_valid && (ctx_cpl_queue[0] == bank[0]);
      bank_front[bank]    = ctx_front_valid && (ctx_front_queue[0] == bank[0]);
      ctx_cpl_ready[bank] = !bank_commit[bank] && (!bank_front[bank] || !completion_won_last[bank]);
      take_cpl[bank]      = bank_cpl[bank] && ctx_cpl_ready[bank];
      take_front[bank]    = bank_front[bank] && !bank_commit[bank] && !take_cpl[bank];
      bank_enable[bank]   = bank_commit[bank] || take_cpl[bank] || take_front[bank];
      bank_address[bank]  = bank_commit[bank] ? queue_select[8:1]
                          : take_cpl[bank]    ? ctx_cpl_queue[8:1]
                          :                     ctx_front_queue[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      completion_won_last <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (take_cpl[bank] || take_front[bank]) begin
          completion_won_last[bank] <= take_cpl[bank];
        end
      end
    end
  end

  // Banks are instantiated one by one so that each macro's instance name
  // carries its bank number.
  txe_sram_1rw #(
    .MACRO ("fakeram7_256x256"),
    .WIDTH (256),
    .DEPTH (256)
  ) u_context_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_commit[0]),
    .address    (bank_address[0]),
    .write_data (context_word),
    .read_data  (bank_data[0])
  );

  txe_sram_1rw #(
    .MACRO ("fakeram7_256x256"),
    .WIDTH (256),
    .DEPTH (256)
  ) u_context_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_commit[1]),
    .address    (bank_address[1]),
    .write_data (context_word),
    .read_data  (bank_data[1])
  );

  assign commit_granted  = commit_request;
  assign ctx_front_ready = !bank_commit[ctx_front_queue[0]] && !take_cpl[ctx_front_queue[0]];

  // Responses
  logic front_read1;
  logic front_bank1;
  logic cpl_read1;
  logic cpl_bank1;
  logic front_load;
  logic cpl_load;
  logic front_clk;
  logic cpl_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_read1          <= 1'b0;
      cpl_read1            <= 1'b0;
      ctx_front_resp_valid <= 1'b0;
    end else begin
      front_read1          <= ctx_front_valid && ctx_front_ready;
      cpl_read1            <= |take_cpl;
      ctx_front_resp_valid <= front_read1;
    end
  end

  always_ff @(posedge clk) begin
    front_bank1 <= ctx_front_queue[0];
    cpl_bank1   <= ctx_cpl_queue[0];
  end

  assign front_load = front_read1;
  assign cpl_load   = cpl_read1;

  txe_clock_gate u_front_response_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  txe_clock_gate u_cpl_response_gate (
    .clk         (clk),
    .enable      (cpl_load),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always_ff @(posedge front_clk) begin
    ctx_front_resp_desc_addr  <= bank_data[front_bank1][63:0];
    ctx_front_resp_avail_addr <= bank_data[front_bank1][127:64];
  end

  always_ff @(posedge cpl_clk) begin
    ctx_cpl_resp_avail_addr <= bank_data[cpl_bank1][127:64];
    ctx_cpl_resp_used_addr  <= bank_data[cpl_bank1][191:128];
    ctx_cpl_resp_size       <= bank_data[cpl_bank1][207:192];
    ctx_cpl_resp_vector     <= bank_data[cpl_bank1][218:208];
  end

endmodule
