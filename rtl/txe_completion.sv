// =============================================================================
// txe_completion.sv   In-order retirement, used ring writes, event index
// =============================================================================

module txe_completion (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  output logic              host_wr_valid,
  input  logic              host_wr_ready,
  output logic [63:0]       host_wr_addr,
  output logic [255:0]      host_wr_data,
  output logic [31:0]       host_wr_strb,
  input  logic              host_wack_valid,
  output logic              host_wack_ready,

  input  logic              tx_cpl_valid,
  output logic              tx_cpl_ready,
  input  logic [24:0]       tx_cpl_data,
  output logic              tx_msix_valid,
  input  logic              tx_msix_ready,
  output logic [10:0]       tx_msix_vector,

  input  logic              cq_alloc_valid,
  output logic              cq_alloc_ready,
  input  logic [8:0]        cq_alloc_queue,
  input  logic [15:0]       cq_alloc_head,
  output logic [8:0]        cq_alloc_tag,

  output logic              evt_rreq_valid,
  input  logic              evt_rreq_ready,
  output logic [63:0]       evt_rreq_addr,
  output logic [5:0]        evt_rreq_tag,
  input  logic              evt_rdata_valid,
  input  logic [5:0]        evt_rdata_tag,
  input  logic [15:0]       evt_rdata_value,

  input  logic              idle_valid,
  output logic              idle_ready,
  input  logic [8:0]        idle_queue,
  input  logic [15:0]       idle_known,
  output logic              readback_valid,
  input  logic              readback_ready,
  output logic [8:0]        readback_queue,
  output logic [15:0]       readback_index,

  input  logic              queue_clear_valid,

  output logic              rs_cpl_valid,
  input  logic              rs_cpl_ready,
  output logic [1:0]        rs_cpl_op,
  output logic [8:0]        rs_cpl_queue,
  output logic [15:0]       rs_cpl_value,
  input  logic [15:0]       rs_cpl_resp_value,

  output logic              ctx_cpl_valid,
  input  logic [1:0]        ctx_cpl_ready,
  output logic [8:0]        ctx_cpl_queue,
  input  logic [63:0]       ctx_cpl_resp_avail_addr,
  input  logic [63:0]       ctx_cpl_resp_used_addr,
  input  logic [15:0]       ctx_cpl_resp_size,
  input  logic [10:0]       ctx_cpl_resp_vector,

  input  logic [8:0]        quiesce_queue,
  input  logic              drain_active,
  output logic              completion_quiet,
  output logic              cpl_error
);

  // ===========================================================================
  // Sizes and codes
  // ===========================================================================

  // Retire and formation FIFOs need four entries to take one entry a cycle
  // with two more in flight behind their credit. Only used-index and
  // avail_event writes are tracked, at most one in two cycles with one packet
  // a grant, so 16 entries cover 32 cycles of acknowledge latency.
  localparam int RETIRE_DEPTH = 4;
  localparam int FORM_DEPTH   = 4;
  localparam int TRACK_DEPTH  = 16;
  localparam int TRACK_BITS   = $clog2(TRACK_DEPTH);
  localparam int MSIX_DEPTH   = 4;
  localparam int IDLE_DEPTH   = 2;

  localparam logic [1:0] OP_USED_ADD = 2'd0;
  localparam logic [1:0] OP_TEST     = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;

  localparam logic [1:0] TAG_FREE    = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_OUT     = 2'd2;
  localparam logic [1:0] TAG_BACK    = 2'd3;

  localparam logic [1:0] SIDE_IDLE   = 2'd0;
  localparam logic [1:0] SIDE_EVENT  = 2'd1;
  localparam logic [1:0] SIDE_AVAIL  = 2'd2;
  localparam logic [1:0] SIDE_TEST   = 2'd3;

  // Queue decode
  // The enable and the all-queues term act on the two one-hot halves, so each
  // map bit costs one AND for its decode.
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

  // Map word select, 32 bits of group index
  function automatic logic [31:0] select_word(input logic [511:0] map, input logic [3:0] index);
    logic [15:0] high;
    high        = 16'd1 << index;
    select_word = '0;
    for (int group = 0; group < 16; group++) begin
      select_word = select_word | (map[32*group +: 32] & {32{high[group]}});
    end
  endfunction

  // Incrementer with a carry lookahead over 4-bit groups. Used for the upper
  // part of every wide address sum, so none of them becomes a ripple chain.
  function automatic logic [63:0] increment(input logic [63:0] value);
    logic [15:0] group_full;
    logic        group_carry;
    logic        bit_carry;
    for (int group = 0; group < 16; group++) begin
      group_full[group] = &value[4*group +: 4];
    end
    for (int group = 0; group < 16; group++) begin
      group_carry = 1'b1;
      for (int lower = 0; lower < group; lower++) begin
        group_carry = group_carry & group_full[lower];
      end
      for (int position = 0; position < 4; position++) begin
        bit_carry = group_carry;
        for (int lower = 0; lower < position; lower++) begin
          bit_carry = bit_carry & value[4*group + lower];
        end
        increment[4*group + position] = value[4*group + position] ^ bit_carry;
      end
    end
  endfunction

  // ===========================================================================
  // Transmit completion intake
  // ===========================================================================

  // The port flops carry no reset. A transfer is qualified by a copy of the
  // ready that the east side saw in the same cycle.
  logic        cpl_port_valid;
  logic        cpl_port_ready;
  logic [24:0] cpl_port_data;
  logic        cpl_take;

  always_ff @(posedge clk) begin
    cpl_port_valid <= tx_cpl_valid;
    cpl_port_data  <= tx_cpl_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_cpl_ready   <= 1'b0;
      cpl_port_ready <= 1'b0;
      cpl_error      <= 1'b0;
    end else begin
      tx_cpl_ready   <= 1'b1;
      cpl_port_ready <= tx_cpl_ready;
      cpl_error      <= cpl_take && (cpl_port_data[15:0] != 16'd0);
    end
  end

  assign cpl_take = cpl_port_valid && cpl_port_ready;

  // ===========================================================================
  // Completion queue allocation
  // ===========================================================================

  logic [9:0] alloc_pointer;
  logic [9:0] retire_pointer;
  logic [9:0] cq_count;
  logic       cq_occupied;
  logic       alloc_take;
  logic       retire_fire;

  assign alloc_take   = cq_alloc_valid && cq_alloc_ready;
  assign cq_alloc_tag = alloc_pointer[8:0];

  logic [9:0] cq_count_next;

  assign cq_count_next = cq_count + {9'd0, alloc_take} - {9'd0, retire_fire};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_pointer  <= '0;
      retire_pointer <= '0;
      cq_count       <= '0;
      cq_occupied    <= 1'b0;
      cq_alloc_ready <= 1'b0;
    end else begin
      alloc_pointer  <= alloc_pointer + {9'd0, alloc_take};
      retire_pointer <= retire_pointer + {9'd0, retire_fire};
      cq_count       <= cq_count_next;
      cq_occupied    <= cq_count_next != 10'd0;
      cq_alloc_ready <= cq_count_next < 10'd512;
    end
  end

  // ===========================================================================
  // Done map
  // ===========================================================================

  logic [511:0] done;
  logic [8:0]   cpl_tag;

  assign cpl_tag = cpl_port_data[24:16];

  logic [511:0] done_set;
  logic [511:0] done_clear;

  // A completion for a tag with no packet outstanding leaves a done bit on a
  // free entry. Each entry is cleared again when it is allocated, so such a
  // completion can finish at most the next packet given its tag. The reset is
  // folded into the clear decode.
  assign done_set   = decode_queue(cpl_take, 1'b0, cpl_tag);
  assign done_clear = decode_queue(retire_fire, core_reset, retire_pointer[8:0])
                    | decode_queue(alloc_take, 1'b0, alloc_pointer[8:0]);

  always_ff @(posedge clk) begin
    done <= (done | done_set) & ~done_clear;
  end

  // ===========================================================================
  // Completion queue memories
  // ===========================================================================

  // An allocation write wins the bank. The retirement read waits a cycle.
  logic             retire_credit;
  logic             retire_bank_free;
  logic [1:0][63:0] cq_read_data;

  assign retire_bank_free = !(alloc_take && (alloc_pointer[0] == retire_pointer[0]));
  assign retire_fire      = select_bit(done, retire_pointer[8:0]) && cq_occupied
                         && retire_credit && retire_bank_free;

  // Banks are instantiated one by one so that each macro's instance name
  // carries its bank number.
  logic [1:0]       cq_write;
  logic [1:0]       cq_read;
  logic [1:0][7:0]  cq_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      cq_write[bank]   = alloc_take && (alloc_pointer[0] == bank[0]);
      cq_read[bank]    = retire_fire && (retire_pointer[0] == bank[0]);
      cq_address[bank] = cq_write[bank] ? alloc_pointer[8:1] : retire_pointer[8:1];
    end
  end

  txe_sram_1rw #(
    .MACRO ("fakeram_256x64"),
    .WIDTH (64),
    .DEPTH (256)
  ) u_cq_bank0 (
    .clk        (clk),
    .enable     (cq_write[0] || cq_read[0]),
    .write      (cq_write[0]),
    .address    (cq_address[0]),
    .write_data ({39'd0, cq_alloc_head, cq_alloc_queue}),
    .read_data  (cq_read_data[0])
  );

  txe_sram_1rw #(
    .MACRO ("fakeram_256x64"),
    .WIDTH (64),
    .DEPTH (256)
  ) u_cq_bank1 (
    .clk        (clk),
    .enable     (cq_write[1] || cq_read[1]),
    .write      (cq_write[1]),
    .address    (cq_address[1]),
    .write_data ({39'd0, cq_alloc_head, cq_alloc_queue}),
    .read_data  (cq_read_data[1])
  );

  // ===========================================================================
  // Retire FIFO
  // ===========================================================================

  logic        read_valid;
  logic        read_bank;
  logic [24:0] read_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= retire_fire;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= retire_pointer[0];
  end

  assign read_entry = cq_read_data[read_bank][24:0];


  logic [RETIRE_DEPTH-1:0][24:0] retire_entry;
  logic [RETIRE_DEPTH-1:0]       retire_entry_valid;
  logic [1:0]                    retire_write_index;
  logic [1:0]                    retire_read_index;
  logic [2:0]                    retire_count;
  logic                          retire_pop;
  logic [8:0]                    head_queue;
  logic [15:0]                   head_descriptor;

  assign retire_credit   = ({1'b0, retire_count} + {3'd0, read_valid}) < 4'(RETIRE_DEPTH);
  assign head_queue      = retire_entry[retire_read_index][8:0];
  assign head_descriptor = retire_entry[retire_read_index][24:9];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_write_index <= '0;
      retire_read_index  <= '0;
      retire_count       <= '0;
      retire_entry_valid <= '0;
    end else begin
      retire_write_index <= retire_write_index + {1'b0, read_valid};
      retire_read_index  <= retire_read_index + {1'b0, retire_pop};
      retire_count       <= retire_count + {2'd0, read_valid} - {2'd0, retire_pop};
      for (int slot = 0; slot < RETIRE_DEPTH; slot++) begin
        if (read_valid && (retire_write_index == slot[1:0])) begin
          retire_entry_valid[slot] <= 1'b1;
        end else if (retire_pop && (retire_read_index == slot[1:0])) begin
          retire_entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      retire_entry[retire_write_index] <= read_entry;
    end
  end

  // ===========================================================================
  // Context lookup and used index add
  // ===========================================================================

  // A context read is made only when the queue changes. Its response lands in
  // used_address two cycles later. The next queue's read is never issued
  // before this entry's USED_ADD, so the register still holds the right
  // address when the run-state response returns.
  logic        side_uses_ctx;
  logic        previous_valid;
  logic [8:0]  previous_queue;
  logic        head_valid;
  logic        head_needs_context;
  logic        head_context_grant;

  logic        add_valid;
  logic [8:0]  add_queue;
  logic [15:0] add_descriptor;
  logic        add_issue;
  logic        form_credit;

  assign head_valid         = retire_count != 3'd0;
  assign head_needs_context = !(previous_valid && (previous_queue == head_queue));
  assign head_context_grant = !side_uses_ctx && ctx_cpl_ready[head_queue[0]];
  assign retire_pop         = head_valid
                           && (!add_valid || add_issue)
                           && (!head_needs_context || head_context_grant);

  assign add_issue = add_valid && rs_cpl_ready && form_credit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
      add_valid      <= 1'b0;
    end else begin
      if (queue_clear_valid) begin
        previous_valid <= 1'b0;
      end else if (retire_pop) begin
        previous_valid <= 1'b1;
      end
      if (retire_pop) begin
        add_valid <= 1'b1;
      end else if (add_issue) begin
        add_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_pop) begin
      previous_queue <= head_queue;
      add_queue      <= head_queue;
      add_descriptor <= head_descriptor;
    end
  end

  // Response pipeline of the run-state port
  logic        add1_valid;
  logic        add2_valid;
  logic [8:0]  add1_queue;
  logic [8:0]  add2_queue;
  logic [15:0] add1_descriptor;
  logic [15:0] add2_descriptor;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      add1_valid <= 1'b0;
      add2_valid <= 1'b0;
    end else begin
      add1_valid <= add_issue;
      add2_valid <= add1_valid;
    end
  end

  always_ff @(posedge clk) begin
    add1_queue      <= add_queue;
    add1_descriptor <= add_descriptor;
    add2_queue      <= add1_queue;
    add2_descriptor <= add1_descriptor;
  end

  // Response pipeline of the context port
  logic context1_retire;
  logic context2_retire;
  logic context_retire_issue;
  logic [63:2] used_address;
  logic [14:0] used_size_mask;

  assign context_retire_issue = retire_pop && head_needs_context;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      context1_retire <= 1'b0;
      context2_retire <= 1'b0;
    end else begin
      context1_retire <= context_retire_issue;
      context2_retire <= context1_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (context2_retire) begin
      used_address   <= ctx_cpl_resp_used_addr[63:2];
      used_size_mask <= 15'(ctx_cpl_resp_size - 16'd1);
    end
  end

  // ===========================================================================
  // Formation FIFO
  // ===========================================================================

  logic [FORM_DEPTH-1:0]        form_entry_valid;
  logic [FORM_DEPTH-1:0][8:0]   form_queue;
  logic [FORM_DEPTH-1:0][15:0]  form_descriptor;
  logic [FORM_DEPTH-1:0][14:0]  form_size_mask;
  logic [FORM_DEPTH-1:0][15:0]  form_used;
  logic [FORM_DEPTH-1:0][61:0]  form_used_address;
  logic [1:0]                   form_write_index;
  logic [1:0]                   form_read_index;
  logic [2:0]                   form_count;
  logic                         form_push;
  logic                         form_pop;

  assign form_push   = add2_valid;
  assign form_credit = ({1'b0, form_count} + {3'd0, add1_valid} + {3'd0, add2_valid}) < 4'(FORM_DEPTH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      form_write_index <= '0;
      form_read_index  <= '0;
      form_count       <= '0;
      form_entry_valid <= '0;
    end else begin
      form_write_index <= form_write_index + {1'b0, form_push};
      form_read_index  <= form_read_index + {1'b0, form_pop};
      form_count       <= form_count + {2'd0, form_push} - {2'd0, form_pop};
      for (int slot = 0; slot < FORM_DEPTH; slot++) begin
        if (form_push && (form_write_index == slot[1:0])) begin
          form_entry_valid[slot] <= 1'b1;
        end else if (form_pop && (form_read_index == slot[1:0])) begin
          form_entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < FORM_DEPTH; slot++) begin : g_form_slot
    logic        slot_clk;
    logic [8:0]  slot_queue;
    logic [15:0] slot_descriptor;
    logic [14:0] slot_size_mask;
    logic [15:0] slot_used;
    logic [61:0] slot_used_address;

    txe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (form_push && (form_write_index == slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_queue        <= add2_queue;
      slot_descriptor   <= add2_descriptor;
      slot_size_mask    <= used_size_mask;
      slot_used         <= rs_cpl_resp_value;
      slot_used_address <= used_address;
    end

    assign form_queue[slot]        = slot_queue;
    assign form_descriptor[slot]   = slot_descriptor;
    assign form_size_mask[slot]    = slot_size_mask;
    assign form_used[slot]         = slot_used;
    assign form_used_address[slot] = slot_used_address;
  end

  // ===========================================================================
  // Batch formation
  // ===========================================================================

  // A batch takes consecutive entries of one queue. It closes at 16 entries,
  // at the ring's last slot, or when the line writer is free and the next
  // entry cannot join it.
  logic        next_valid;
  logic [8:0]  next_queue;
  logic [15:0] next_descriptor;
  logic [14:0] next_size_mask;
  logic [15:0] next_used;
  logic [61:0] next_used_address;
  logic [14:0] next_slot;
  logic        next_last_slot;
  logic [2:0]  next_start_word;

  assign next_valid        = form_count != 3'd0;
  assign next_queue        = form_queue[form_read_index];
  assign next_descriptor   = form_descriptor[form_read_index];
  assign next_size_mask    = form_size_mask[form_read_index];
  assign next_used         = form_used[form_read_index];
  assign next_used_address = form_used_address[form_read_index];
  assign next_slot         = next_used[14:0] & next_size_mask;
  assign next_last_slot    = next_slot == next_size_mask;
  assign next_start_word   = next_used_address[2:0] + {next_slot[1:0], 1'b1};

  // Elements sit in a line at four fixed places: word 2j (id) and 2j + 1
  // (len) when used_addr + 4 is 8-byte aligned, else word 2j + 1 and 2j + 2,
  // the last len then falling into word 0 of the next line. The first element
  // of a batch is stored at place start_word / 2, so the line writer always
  // advances by four places.
  localparam int PLACES = 20;

  logic        batch_open;
  logic        batch_closed;
  logic [8:0]  batch_queue;
  logic [61:0] batch_used_address;
  logic [13:0] batch_start_low;
  logic [4:0]  batch_count;
  logic [4:0]  batch_place;
  logic        batch_odd;
  logic [15:0] batch_used_end;
  logic [PLACES-1:0][15:0] batch_descriptor;
  logic [PLACES-1:0]       batch_filled;

  logic        batch_join;
  logic        batch_handoff;
  logic        batch_start;
  logic        line_take;
  logic [4:0]  write_place;

  assign batch_join    = batch_open && !batch_closed && next_valid && (next_queue == batch_queue);
  assign batch_handoff = batch_open && !batch_join && line_take;
  assign batch_start   = next_valid && !batch_join && (!batch_open || batch_handoff);
  assign form_pop      = batch_join || batch_start;
  assign write_place   = batch_start ? {3'd0, next_start_word[2:1]} : batch_place;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      batch_open   <= 1'b0;
      batch_filled <= '0;
    end else begin
      if (batch_start) begin
        batch_open <= 1'b1;
      end else if (batch_handoff) begin
        batch_open <= 1'b0;
      end
      for (int place = 0; place < PLACES; place++) begin
        if ((batch_start || batch_join) && (write_place == 5'(place))) begin
          batch_filled[place] <= 1'b1;
        end else if (batch_start || batch_handoff) begin
          batch_filled[place] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      batch_queue        <= next_queue;
      batch_used_address <= next_used_address;
      batch_start_low    <= 14'(({1'b0, next_used_address[15:0]} + {1'b0, next_slot, 1'b1}) >> 3);
      batch_odd          <= next_start_word[0];
      batch_count        <= 5'd1;
      batch_closed       <= next_last_slot;
      batch_used_end     <= next_used + 16'd1;
    end else if (batch_join) begin
      batch_count        <= batch_count + 5'd1;
      batch_closed       <= next_last_slot || (batch_count == 5'd15);
      batch_used_end     <= next_used + 16'd1;
    end
    if (batch_start || batch_join) begin
      batch_place <= write_place + 5'd1;
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_batch_place
    logic        place_load;
    logic        place_clk;
    logic [15:0] place_descriptor;

    assign place_load = (batch_start || batch_join) && (write_place == 5'(place));

    txe_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_descriptor <= next_descriptor;
    end

    assign batch_descriptor[place] = place_descriptor;
  end

  // ===========================================================================
  // Line writer
  // ===========================================================================

  // Addresses here count 32-bit words
  logic              line_busy;
  logic [8:0]        line_queue;
  logic [55:0]       line_high;
  logic [55:0]       line_high_next;
  logic [2:0]        line_low;
  logic              line_fresh;
  logic              line_odd;
  logic              line_carry;
  logic [PLACES-1:0][15:0] line_descriptor;
  logic [PLACES-1:0]       line_filled;
  logic [58:0]       line_used_address;
  logic [2:0]        line_used_word;
  logic [15:0]       line_used_end;
  logic              line_accept;
  logic              line_emit;
  logic              line_elements_left;
  logic              line_finish;

  // The low half of the first line address is summed when the batch opens
  // and the carry goes into the upper half at handoff, one cycle or more later.
  logic [45:0] start_high;
  logic [58:0] start_line;

  assign start_high = batch_start_low[13] ? 46'(increment({18'd0, batch_used_address[61:16]}))
                                          : batch_used_address[61:16];
  assign start_line = {start_high, batch_start_low[12:0]};

  assign line_elements_left = (|line_filled) || line_carry;
  assign line_emit          = line_busy && line_accept && !(line_fresh && (line_low == 3'd7));
  assign line_finish        = line_emit && !line_elements_left;
  assign line_take          = !line_busy || line_finish;

  // Word placement for one line
  logic [255:0] element_data;
  logic [31:0]  element_strobe;

  always_comb begin
    element_data   = '0;
    element_strobe = '0;
    for (int place = 0; place < 4; place++) begin
      if (line_odd) begin
        element_data[32*(2*place+1) +: 16] = line_descriptor[place];
        element_strobe[4*(2*place+1) +: 4] = {4{line_filled[place]}};
        if (place < 3) begin
          element_strobe[4*(2*place+2) +: 4] = {4{line_filled[place]}};
        end
      end else begin
        element_data[32*(2*place) +: 16]   = line_descriptor[place];
        element_strobe[4*(2*place) +: 8]   = {8{line_filled[place]}};
      end
    end
    if (line_carry) begin
      element_strobe[3:0] = 4'hF;
    end
  end

  // Used index write
  logic [255:0] used_index_data;
  logic [31:0]  used_index_strobe;

  always_comb begin
    used_index_data   = '0;
    used_index_strobe = '0;
    for (int word = 0; word < 8; word++) begin
      if (line_used_word == 3'(word)) begin
        used_index_data[32*word + 16 +: 16] = line_used_end;
        used_index_strobe[4*word + 2 +: 2]  = 2'b11;
      end
    end
  end

  // A batch spans at most five lines, so the upper part steps at most once.
  // Its successor is ready one cycle after handoff, and a first line that
  // would step it waits for that cycle.
  always_ff @(posedge clk) begin
    line_high_next <= 56'(increment({8'd0, line_high}));
    line_fresh     <= batch_handoff;
  end

  logic line_load;
  logic line_clk;

  assign line_load = batch_handoff || line_emit;

  txe_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_busy   <= 1'b0;
      line_filled <= '0;
      line_carry  <= 1'b0;
    end else if (batch_handoff) begin
      line_busy   <= 1'b1;
      line_filled <= batch_filled;
      line_carry  <= 1'b0;
    end else if (line_emit) begin
      line_busy   <= line_elements_left;
      line_filled <= {4'd0, line_filled[PLACES-1:4]};
      line_carry  <= line_odd && line_filled[3];
    end
  end

  always_ff @(posedge line_clk) begin
    if (batch_handoff) begin
      line_queue        <= batch_queue;
      line_high         <= start_line[58:3];
      line_low          <= start_line[2:0];
      line_odd          <= batch_odd;
      line_descriptor   <= batch_descriptor;
      line_used_address <= batch_used_address[61:3];
      line_used_word    <= batch_used_address[2:0];
      line_used_end     <= batch_used_end;
    end else begin
      line_low        <= line_low + 3'd1;
      if (line_low == 3'd7) begin
        line_high <= line_high_next;
      end
      line_descriptor <= {64'd0, line_descriptor[PLACES-1:4]};
    end
  end

  // ===========================================================================
  // Side requests: avail_event writes, event reads, event tests
  // ===========================================================================

  // Idle FIFO
  logic [IDLE_DEPTH-1:0][8:0]  idle_entry_queue;
  logic [IDLE_DEPTH-1:0][15:0] idle_entry_known;
  logic [IDLE_DEPTH-1:0]       idle_entry_valid;
  logic                        idle_write_index;
  logic                        idle_read_index;
  logic [1:0]                  idle_count;
  logic                        idle_push;
  logic                        idle_pop;
  logic [1:0]                  idle_count_next;

  assign idle_push       = idle_valid && idle_ready;
  assign idle_count_next = idle_count + {1'b0, idle_push} - {1'b0, idle_pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_write_index <= 1'b0;
      idle_read_index  <= 1'b0;
      idle_count       <= '0;
      idle_ready       <= 1'b0;
      idle_entry_valid <= '0;
    end else begin
      idle_write_index <= idle_write_index ^ idle_push;
      idle_read_index  <= idle_read_index ^ idle_pop;
      idle_count       <= idle_count_next;
      idle_ready       <= idle_count_next < 2'(IDLE_DEPTH);
      for (int slot = 0; slot < IDLE_DEPTH; slot++) begin
        if (idle_push && (idle_write_index == slot[0])) begin
          idle_entry_valid[slot] <= 1'b1;
        end else if (idle_pop && (idle_read_index == slot[0])) begin
          idle_entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle_push) begin
      idle_entry_queue[idle_write_index] <= idle_queue;
      idle_entry_known[idle_write_index] <= idle_known;
    end
  end

  // Read tags 48 to 63: index 0 to 7 used_event, 8 to 15 avail idx
  logic [15:0][1:0]  tag_state;
  logic [15:0][8:0]  tag_queue;
  logic [7:0][15:0]  tag_used;
  logic [7:0][10:0]  tag_vector;
  logic [15:0][15:0] tag_value;

  // Test-pending map and scanner
  logic [511:0] test_pending;
  logic [8:0]   scan_pointer;
  logic         scan_phase;
  logic [31:0]  scan_word;
  logic [3:0]   scan_group;
  logic         candidate_valid;
  logic [8:0]   candidate_queue;
  logic         candidate_done;

  logic [4:0]   scan_first;
  logic         scan_found;

  always_comb begin
    scan_first = '0;
    scan_found = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (scan_word[bit_index]) begin
        scan_first = 5'(bit_index);
        scan_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_pointer    <= '0;
      scan_phase      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (candidate_done) begin
        candidate_valid <= 1'b0;
      end
      if (!scan_phase && !candidate_valid) begin
        scan_phase <= 1'b1;
      end else if (scan_phase) begin
        scan_phase <= 1'b0;
        if (scan_found) begin
          candidate_valid <= 1'b1;
          scan_pointer    <= {scan_group, scan_first} + 9'd1;
        end else begin
          scan_pointer    <= {scan_group + 4'd1, 5'd0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_phase) begin
      scan_word  <= select_word(test_pending, scan_pointer[8:5]) & (32'hFFFF_FFFF << scan_pointer[4:0]);
      scan_group <= scan_pointer[8:5];
    end
    if (scan_phase && scan_found) begin
      candidate_queue <= {scan_group, scan_first};
    end
  end

  // Queue search
  // One set of comparators serves both the event candidate (even cycles) and
  // the queue being disabled (odd cycles). The used_event value is tested
  // against U taken now, so every used index that this U includes must
  // already be acknowledged: no entry of the queue may sit between the
  // USED_ADD and the acknowledge of its used index write.
  logic        search_phase;
  logic [8:0]  search_queue;
  logic        search_write;
  logic        search_event_tag;
  logic        search_other;
  logic        candidate_busy_write;
  logic        candidate_busy_tag;
  logic        queue_seen;

  logic [TRACK_DEPTH-1:0]      track_entry_valid;
  logic [TRACK_DEPTH-1:0]      track_entry_avail;
  logic [TRACK_DEPTH-1:0][8:0] track_entry_queue;
  logic [TRACK_DEPTH-1:0][2:0] track_entry_skip;

  logic [MSIX_DEPTH-1:0][8:0]    msix_entry_queue;
  logic [MSIX_DEPTH-1:0]         msix_entry_valid;
  logic [8:0]                    msix_out_queue;
  logic                          side_busy;
  logic [8:0]                    side_queue;

  assign search_queue = search_phase ? quiesce_queue : candidate_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      search_phase <= 1'b0;
    end else begin
      search_phase <= !search_phase;
    end
  end

  always_comb begin
    search_write = (add_valid && (add_queue == search_queue))
                || (add1_valid && (add1_queue == search_queue))
                || (add2_valid && (add2_queue == search_queue))
                || (batch_open && (batch_queue == search_queue))
                || (line_busy && (line_queue == search_queue));
    search_other = read_valid
                || (side_busy && (side_queue == search_queue))
                || (readback_valid && (readback_queue == search_queue))
                || (tx_msix_valid && (msix_out_queue == search_queue));
    search_event_tag = 1'b0;
    for (int slot = 0; slot < FORM_DEPTH; slot++) begin
      if (form_entry_valid[slot] && (form_queue[slot] == search_queue)) begin
        search_write = 1'b1;
      end
    end
    for (int slot = 0; slot < TRACK_DEPTH; slot++) begin
      if (track_entry_valid[slot] && (track_entry_queue[slot] == search_queue)) begin
        if (track_entry_avail[slot]) begin
          search_other = 1'b1;
        end else begin
          search_write = 1'b1;
        end
      end
    end
    for (int tag = 0; tag < 16; tag++) begin
      if ((tag_state[tag] != TAG_FREE) && (tag_queue[tag] == search_queue)) begin
        if (tag < 8) begin
          search_event_tag = 1'b1;
        end else begin
          search_other = 1'b1;
        end
      end
    end
    for (int slot = 0; slot < RETIRE_DEPTH; slot++) begin
      if (retire_entry_valid[slot] && (retire_entry[slot][8:0] == search_queue)) begin
        search_other = 1'b1;
      end
    end
    for (int slot = 0; slot < IDLE_DEPTH; slot++) begin
      if (idle_entry_valid[slot] && (idle_entry_queue[slot] == search_queue)) begin
        search_other = 1'b1;
      end
    end
    for (int slot = 0; slot < MSIX_DEPTH; slot++) begin
      if (msix_entry_valid[slot] && (msix_entry_queue[slot] == search_queue)) begin
        search_other = 1'b1;
      end
    end
  end

  assign candidate_busy_write = search_write;
  assign candidate_busy_tag   = search_event_tag;
  assign queue_seen           = search_write || search_event_tag || search_other;

  // Free tags and ready work
  logic       event_tag_free;
  logic [2:0] event_tag_index;
  logic       avail_tag_free;
  logic [2:0] avail_free_index;
  logic       avail_tag_pending_now;
  logic [2:0] avail_pending_index_now;
  logic       event_tag_back_now;
  logic [2:0] event_back_index_now;
  logic       avail_tag_back;
  logic [2:0] avail_back_index;

  always_comb begin
    event_tag_free      = 1'b0;
    event_tag_index     = '0;
    avail_tag_free      = 1'b0;
    avail_free_index    = '0;
    avail_tag_pending_now   = 1'b0;
    avail_pending_index_now = '0;
    event_tag_back_now      = 1'b0;
    event_back_index_now    = '0;
    avail_tag_back      = 1'b0;
    avail_back_index    = '0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (tag_state[tag] == TAG_FREE) begin
        event_tag_free  = 1'b1;
        event_tag_index = 3'(tag);
      end
      if (tag_state[tag] == TAG_BACK) begin
        event_tag_back_now   = 1'b1;
        event_back_index_now = 3'(tag);
      end
      if (tag_state[tag + 8] == TAG_FREE) begin
        avail_tag_free   = 1'b1;
        avail_free_index = 3'(tag);
      end
      if (tag_state[tag + 8] == TAG_PENDING) begin
        avail_tag_pending_now   = 1'b1;
        avail_pending_index_now = 3'(tag);
      end
      if (tag_state[tag + 8] == TAG_BACK) begin
        avail_tag_back   = 1'b1;
        avail_back_index = 3'(tag);
      end
    end
  end

  // ===========================================================================
  // Side pipeline
  // ===========================================================================

  // One side request is in flight at a time. It takes the context port ahead
  // of retirement, but the run-state port only when no USED_ADD is issued in
  // that cycle. A test can then wait only while retirements go on, and the
  // last used index of such a burst is still tested.
  logic        side_stage1;
  logic        side_stage2;
  logic        side_stage3;
  logic        side_stage4;
  logic        side_result_valid;
  logic [2:0]  msix_count;


  assign side_busy = side_stage1 || side_stage2 || side_stage3 || side_stage4 || side_result_valid;

  logic test_go;
  logic avail_go;
  logic event_go;
  logic idle_go;
  logic event_blocked;

  logic [8:0] test_queue;
  logic [8:0] avail_queue;
  logic [8:0] idle_head_queue;

  // Tag choices
  // The tag that a side request takes is chosen a cycle ahead, so the go
  // terms see only flops and the two port readies. A chosen tag leaves its
  // state only through its own go, and the side pipeline is then busy for
  // more than one cycle, so a choice is never one cycle stale when used.
  logic       avail_tag_pending;
  logic [2:0] avail_pending_index;
  logic       event_tag_back;
  logic [2:0] event_back_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_tag_back    <= 1'b0;
      avail_tag_pending <= 1'b0;
    end else begin
      event_tag_back    <= event_tag_back_now;
      avail_tag_pending <= avail_tag_pending_now;
    end
  end

  always_ff @(posedge clk) begin
    event_back_index    <= event_back_index_now;
    avail_pending_index <= avail_pending_index_now;
    test_queue          <= tag_queue[{1'b0, event_back_index_now}];
    avail_queue         <= tag_queue[{1'b1, avail_pending_index_now}];
  end

  // Event candidate check
  // The search of an even cycle is registered and used in the odd cycle that
  // follows. A USED_ADD of the candidate issued in the even cycle is counted
  // by the search, and one in the odd cycle excludes the read.
  logic candidate_checked;
  logic candidate_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_checked <= 1'b0;
    end else begin
      candidate_checked <= candidate_valid && !search_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!search_phase) begin
      candidate_busy <= candidate_busy_tag || candidate_busy_write;
    end
  end

  assign idle_head_queue = idle_entry_queue[idle_read_index];

  assign test_go  = !side_busy && event_tag_back && (msix_count < 3'(MSIX_DEPTH))
                 && rs_cpl_ready && !add_issue;
  assign avail_go = !side_busy && !test_go && avail_tag_pending && ctx_cpl_ready[avail_queue[0]];
  assign event_go = !side_busy && !test_go && !avail_go
                 && candidate_checked && !candidate_busy && event_tag_free
                 && rs_cpl_ready && !add_issue && ctx_cpl_ready[candidate_queue[0]];
  assign idle_go  = !side_busy && !test_go && !avail_go && !event_go
                 && (idle_count != 2'd0) && ctx_cpl_ready[idle_head_queue[0]];

  // A candidate that cannot be issued now for a lasting reason is dropped,
  // and its pending bit brings it back on a later scan.
  assign event_blocked  = !event_tag_free || candidate_busy;
  assign candidate_done = candidate_checked && (event_go || event_blocked);

  assign side_uses_ctx = avail_go || event_go || idle_go;
  assign idle_pop      = idle_go;

  // Port requests
  always_comb begin
    ctx_cpl_valid = side_uses_ctx || context_retire_issue;
    if (avail_go) begin
      ctx_cpl_queue = avail_queue;
    end else if (event_go) begin
      ctx_cpl_queue = candidate_queue;
    end else if (idle_go) begin
      ctx_cpl_queue = idle_head_queue;
    end else begin
      ctx_cpl_queue = head_queue;
    end

    rs_cpl_valid = test_go || event_go || add_issue;
    if (test_go) begin
      rs_cpl_op    = OP_TEST;
      rs_cpl_queue = test_queue;
      rs_cpl_value = tag_used[event_back_index];
    end else if (event_go) begin
      rs_cpl_op    = OP_READ;
      rs_cpl_queue = candidate_queue;
      rs_cpl_value = '0;
    end else begin
      rs_cpl_op    = OP_USED_ADD;
      rs_cpl_queue = add_queue;
      rs_cpl_value = 16'd1;
    end
  end

  // Stage registers
  logic [1:0]  side_kind;
  logic [3:0]  side_tag;
  logic [15:0] side_known;
  logic [15:0] side_event_gap;
  logic [15:0] side_new_used;
  logic [10:0] side_vector;
  logic [18:0] side_offset;
  logic        side_go;

  assign side_go = test_go || avail_go || event_go || idle_go;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      side_stage1 <= 1'b0;
      side_stage2 <= 1'b0;
      side_stage3 <= 1'b0;
      side_stage4 <= 1'b0;
    end else begin
      side_stage1 <= side_go;
      side_stage2 <= side_stage1;
      side_stage3 <= side_stage2 && (side_kind != SIDE_TEST);
      side_stage4 <= side_stage3;
    end
  end

  always_ff @(posedge clk) begin
    if (side_go) begin
      if (test_go) begin
        side_kind      <= SIDE_TEST;
        side_tag       <= {1'b0, event_back_index};
        side_queue     <= test_queue;
        side_new_used  <= tag_used[event_back_index];
        side_event_gap <= tag_used[event_back_index] + ~tag_value[{1'b0, event_back_index}];
        side_vector    <= tag_vector[event_back_index];
      end else if (avail_go) begin
        side_kind  <= SIDE_AVAIL;
        side_tag   <= {1'b1, avail_pending_index};
        side_queue <= avail_queue;
      end else if (event_go) begin
        side_kind  <= SIDE_EVENT;
        side_tag   <= {1'b0, event_tag_index};
        side_queue <= candidate_queue;
      end else begin
        side_kind  <= SIDE_IDLE;
        side_queue <= idle_head_queue;
        side_known <= idle_entry_known[idle_read_index];
      end
    end
  end

  // Stage 2: both responses are present. Offsets are avail idx +2,
  // used_event +4 + 2 * size and avail_event +4 + 8 * size.
  logic [63:0] side_base;
  logic [15:0] side_used_gap;
  logic        side_notify;

  assign side_used_gap = side_new_used - rs_cpl_resp_value;
  assign side_notify   = (side_event_gap < side_used_gap) && (side_vector != 11'h7FF);

  always_ff @(posedge clk) begin
    if (side_stage2) begin
      case (side_kind)
        SIDE_AVAIL: begin
          side_base   <= ctx_cpl_resp_avail_addr;
          side_offset <= 19'd2;
        end
        SIDE_EVENT: begin
          side_base   <= ctx_cpl_resp_avail_addr;
          side_offset <= {2'd0, ctx_cpl_resp_size, 1'b0} + 19'd4;
        end
        default: begin
          side_base   <= ctx_cpl_resp_used_addr;
          side_offset <= {ctx_cpl_resp_size, 3'b100};
        end
      endcase
    end
  end

  // Stage 3: low half of the address sum
  logic [20:0] side_low;
  logic [63:0] side_address;

  always_ff @(posedge clk) begin
    if (side_stage3) begin
      side_low <= {1'b0, side_base[19:0]} + {2'd0, side_offset};
    end
  end

  // Stage 4: carry into the upper part
  // side_base is not reloaded before this request leaves, because only one
  // side request is in flight.
  assign side_address = {side_low[20] ? 44'(increment({20'd0, side_base[63:20]})) : side_base[63:20],
                         side_low[19:0]};

  logic        side_result_write;
  logic [63:0] side_result_address;
  logic        side_result_take;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      side_result_valid <= 1'b0;
    end else if (side_stage4) begin
      side_result_valid <= 1'b1;
    end else if (side_result_take) begin
      side_result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_stage4) begin
      side_result_write   <= side_kind == SIDE_IDLE;
      side_result_address <= side_address;
    end
  end

  logic side_write_valid;
  logic side_write_take;
  logic event_read_take;

  assign side_write_valid = side_result_valid && side_result_write;
  assign evt_rreq_valid   = side_result_valid && !side_result_write;
  assign evt_rreq_addr    = side_result_address;
  assign evt_rreq_tag     = {2'b11, side_tag};
  assign event_read_take  = evt_rreq_valid && evt_rreq_ready;
  assign side_result_take = side_write_take || event_read_take;

  // ===========================================================================
  // Tag table
  // ===========================================================================

  logic       track_pop;
  logic       track_pop_avail;
  logic [8:0] track_pop_queue;
  logic       readback_load;
  logic       readback_take;

  assign readback_take = readback_valid && readback_ready;
  assign readback_load = avail_tag_back && (!readback_valid || readback_take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_state <= '0;
    end else begin
      for (int tag = 0; tag < 16; tag++) begin
        if (evt_rdata_valid && (evt_rdata_tag == 6'(48 + tag))) begin
          tag_state[tag] <= TAG_BACK;
        end
      end
      if (test_go) begin
        tag_state[{1'b0, event_back_index}] <= TAG_OUT;
      end
      if (side_stage2 && (side_kind == SIDE_TEST)) begin
        tag_state[side_tag] <= TAG_FREE;
      end
      if (avail_go) begin
        tag_state[{1'b1, avail_pending_index}] <= TAG_OUT;
      end
      if (event_go) begin
        tag_state[{1'b0, event_tag_index}] <= TAG_OUT;
      end
      if (track_pop && track_pop_avail) begin
        tag_state[{1'b1, avail_free_index}] <= TAG_PENDING;
      end
      if (readback_load) begin
        tag_state[{1'b1, avail_back_index}] <= TAG_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 16; tag++) begin
      if (evt_rdata_valid && (evt_rdata_tag == 6'(48 + tag))) begin
        tag_value[tag] <= evt_rdata_value;
      end
    end
    if (event_go) begin
      tag_queue[{1'b0, event_tag_index}] <= candidate_queue;
    end
    if (side_stage2 && (side_kind == SIDE_EVENT)) begin
      tag_used[side_tag[2:0]]   <= rs_cpl_resp_value;
      tag_vector[side_tag[2:0]] <= ctx_cpl_resp_vector;
    end
    if (track_pop && track_pop_avail) begin
      tag_queue[{1'b1, avail_free_index}] <= track_pop_queue;
    end
  end

  // Avail-index read-back to the doorbell unit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      readback_valid <= 1'b0;
    end else if (readback_load) begin
      readback_valid <= 1'b1;
    end else if (readback_take) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_load) begin
      readback_queue <= tag_queue[{1'b1, avail_back_index}];
      readback_index <= tag_value[{1'b1, avail_back_index}];
    end
  end

  // ===========================================================================
  // MSI-X queue
  // ===========================================================================

  logic [MSIX_DEPTH-1:0][10:0] msix_entry_vector;
  logic [1:0]                  msix_write_index;
  logic [1:0]                  msix_read_index;
  logic                        msix_push;
  logic                        msix_pop;
  logic                        msix_out_load;

  // The output register is loaded only while it is empty, so tx_msix_ready
  // reaches nothing but the valid flop. A request then takes two cycles, and
  // tests finish at most one in three cycles.
  assign msix_push     = side_stage2 && (side_kind == SIDE_TEST) && side_notify;
  assign msix_out_load = !tx_msix_valid;
  assign msix_pop      = msix_out_load && (msix_count != 3'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      msix_write_index <= '0;
      msix_read_index  <= '0;
      msix_count       <= '0;
      msix_entry_valid <= '0;
      tx_msix_valid    <= 1'b0;
    end else begin
      msix_write_index <= msix_write_index + {1'b0, msix_push};
      msix_read_index  <= msix_read_index + {1'b0, msix_pop};
      msix_count       <= msix_count + {2'd0, msix_push} - {2'd0, msix_pop};
      for (int slot = 0; slot < MSIX_DEPTH; slot++) begin
        if (msix_push && (msix_write_index == slot[1:0])) begin
          msix_entry_valid[slot] <= 1'b1;
        end else if (msix_pop && (msix_read_index == slot[1:0])) begin
          msix_entry_valid[slot] <= 1'b0;
        end
      end
      if (tx_msix_valid) begin
        tx_msix_valid <= !tx_msix_ready;
      end else begin
        tx_msix_valid <= msix_count != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (msix_push) begin
      msix_entry_vector[msix_write_index] <= side_vector;
      msix_entry_queue[msix_write_index]  <= side_queue;
    end
    if (msix_pop) begin
      tx_msix_vector <= msix_entry_vector[msix_read_index];
      msix_out_queue <= msix_entry_queue[msix_read_index];
    end
  end

  // ===========================================================================
  // Host write path
  // ===========================================================================

  logic         write_skid_valid;
  logic [TRACK_BITS:0] track_count;
  logic         write_space;
  logic         write_push;
  logic         write_tracked;
  logic         write_tracked_avail;
  logic [8:0]   write_queue;
  logic [63:0]  write_address;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;

  assign write_space     = !write_skid_valid && (track_count < (TRACK_BITS+1)'(TRACK_DEPTH));
  assign side_write_take = side_write_valid && write_space;
  assign line_accept     = write_space && !side_write_valid;
  assign write_push      = side_write_take || line_emit;

  logic [2:0] side_word;

  assign side_word = side_result_address[4:2];

  always_comb begin
    if (side_write_valid) begin
      write_tracked       = 1'b1;
      write_tracked_avail = 1'b1;
      write_queue         = side_queue;
      write_address       = {side_result_address[63:5], 5'd0};
      write_data          = {240'd0, side_known} << (32 * side_word);
      write_strobe        = 32'h0000_0003 << (4 * side_word);
    end else if (line_elements_left) begin
      write_tracked       = 1'b0;
      write_tracked_avail = 1'b0;
      write_queue         = line_queue;
      write_address       = {line_high, line_low, 5'd0};
      write_data          = element_data;
      write_strobe        = element_strobe;
    end else begin
      write_tracked       = 1'b1;
      write_tracked_avail = 1'b0;
      write_queue         = line_queue;
      write_address       = {line_used_address, 5'd0};
      write_data          = used_index_data;
      write_strobe        = used_index_strobe;
    end
  end

  // Output register and skid register
  logic         write_out_load;
  logic         write_out_enable;
  logic         write_skid_enable;
  logic         write_out_clk;
  logic         write_skid_clk;
  logic [63:0]  write_skid_address;
  logic [255:0] write_skid_data;
  logic [31:0]  write_skid_strobe;

  assign write_out_load    = !host_wr_valid || host_wr_ready;
  assign write_out_enable  = write_out_load && (write_skid_valid || write_push);
  assign write_skid_enable = !write_out_load && write_push;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_wr_valid    <= 1'b0;
      write_skid_valid <= 1'b0;
    end else if (write_out_load) begin
      host_wr_valid    <= write_skid_valid || write_push;
      write_skid_valid <= 1'b0;
    end else if (write_push) begin
      write_skid_valid <= 1'b1;
    end
  end

  txe_clock_gate u_write_out_gate (
    .clk         (clk),
    .enable      (write_out_enable),
    .test_enable (scan_en),
    .gated_clk   (write_out_clk)
  );

  txe_clock_gate u_write_skid_gate (
    .clk         (clk),
    .enable      (write_skid_enable),
    .test_enable (scan_en),
    .gated_clk   (write_skid_clk)
  );

  always_ff @(posedge write_out_clk) begin
    if (write_skid_valid) begin
      host_wr_addr <= write_skid_address;
      host_wr_data <= write_skid_data;
      host_wr_strb <= write_skid_strobe;
    end else begin
      host_wr_addr <= write_address;
      host_wr_data <= write_data;
      host_wr_strb <= write_strobe;
    end
  end

  always_ff @(posedge write_skid_clk) begin
    write_skid_address <= write_address;
    write_skid_data    <= write_data;
    write_skid_strobe  <= write_strobe;
  end

  // ===========================================================================
  // Write tracking and acknowledges
  // ===========================================================================

  // Only used index and avail_event writes get an entry. Each entry counts
  // the untracked element lines written just before it, and acknowledges
  // arrive in write order.
  logic [TRACK_BITS-1:0] track_write_index;
  logic [TRACK_BITS-1:0] track_read_index;
  logic [2:0] untracked_count;
  logic [7:0] ack_count;
  logic       ack_port_valid;
  logic       ack_port_ready;
  logic       ack_take;
  logic       track_push;
  logic [2:0] track_head_skip;

  assign track_push      = write_push && write_tracked;
  assign track_head_skip = track_entry_skip[track_read_index];
  assign track_pop_avail = track_entry_avail[track_read_index];
  assign track_pop_queue = track_entry_queue[track_read_index];
  assign track_pop       = (track_count != '0)
                        && (ack_count > {5'd0, track_head_skip})
                        && (!track_pop_avail || avail_tag_free);
  assign ack_take        = ack_port_valid && ack_port_ready;

  always_ff @(posedge clk) begin
    ack_port_valid <= host_wack_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_wack_ready   <= 1'b0;
      ack_port_ready    <= 1'b0;
      ack_count         <= '0;
      track_write_index <= '0;
      track_read_index  <= '0;
      track_count       <= '0;
      untracked_count   <= '0;
      track_entry_valid <= '0;
    end else begin
      host_wack_ready   <= 1'b1;
      ack_port_ready    <= host_wack_ready;
      ack_count         <= ack_count + {7'd0, ack_take}
                         - (track_pop ? {5'd0, track_head_skip} + 8'd1 : 8'd0);
      track_write_index <= track_write_index + TRACK_BITS'(track_push);
      track_read_index  <= track_read_index + TRACK_BITS'(track_pop);
      track_count       <= track_count + (TRACK_BITS+1)'(track_push) - (TRACK_BITS+1)'(track_pop);
      if (track_push) begin
        untracked_count <= '0;
      end else if (write_push) begin
        untracked_count <= untracked_count + 3'd1;
      end
      for (int slot = 0; slot < TRACK_DEPTH; slot++) begin
        if (track_push && (track_write_index == TRACK_BITS'(slot))) begin
          track_entry_valid[slot] <= 1'b1;
        end else if (track_pop && (track_read_index == TRACK_BITS'(slot))) begin
          track_entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < TRACK_DEPTH; slot++) begin : g_track_slot
    logic       slot_clk;
    logic       slot_avail;
    logic [8:0] slot_queue;
    logic [2:0] slot_skip;

    txe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (track_push && (track_write_index == TRACK_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_avail <= write_tracked_avail;
      slot_queue <= write_queue;
      slot_skip  <= untracked_count;
    end

    assign track_entry_avail[slot] = slot_avail;
    assign track_entry_queue[slot] = slot_queue;
    assign track_entry_skip[slot]  = slot_skip;
  end

  // Test-pending map
  logic [511:0] pending_set;
  logic [511:0] pending_clear;

  // A set wins over the clear of the same cycle, so an index acknowledged
  // while its queue's read is issued gets one more read. The reset is folded
  // into the clear decode and blocks the set.
  assign pending_set   = decode_queue(track_pop && !track_pop_avail && !core_reset, 1'b0, track_pop_queue);
  assign pending_clear = decode_queue(event_go, core_reset, candidate_queue);

  always_ff @(posedge clk) begin
    test_pending <= (test_pending & ~pending_clear) | pending_set;
  end

  // ===========================================================================
  // Disable quiescence
  // ===========================================================================

  // The mark is the allocation pointer once the front end is quiet for the
  // queue. Every entry below it must retire before the queue can be quiet.
  logic       drain_marked;
  logic       drain_reached;
  logic [9:0] drain_mark;

  always_ff @(posedge clk) begin
    if (core_reset || !drain_active) begin
      drain_marked  <= 1'b0;
      drain_reached <= 1'b0;
    end else if (!drain_marked) begin
      drain_marked  <= 1'b1;
      drain_reached <= retire_pointer == alloc_pointer;
    end else if (retire_pointer == drain_mark) begin
      drain_reached <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_marked) begin
      drain_mark <= alloc_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      completion_quiet <= 1'b0;
    end else begin
      if (search_phase) begin
        completion_quiet <= drain_active && drain_marked && drain_reached
                         && !queue_seen && !select_bit(test_pending, quiesce_queue);
      end
    end
  end

endmodule
