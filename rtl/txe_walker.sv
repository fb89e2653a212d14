// =============================================================================
// txe_walker.sv   Chain walk, payload commands, hold table
// =============================================================================

module txe_walker (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // runs from the head stage
  input  logic         run_valid,
  output logic         run_ready,
  input  logic [8:0]   run_queue,
  input  logic [15:0]  run_position,
  input  logic [4:0]   run_count,
  input  logic [15:0]  run_known,
  input  logic [3:0]   run_size_log2,
  input  logic [6:0]   run_sequence,
  input  logic [5:0]   run_segment0,
  input  logic [5:0]   run_segment1,

  // hold
  input  logic         hold_set_valid,
  input  logic [8:0]   hold_set_queue,
  input  logic [15:0]  hold_set_position,
  input  logic         release_valid,
  input  logic [8:0]   release_queue,

  // avail-cache rows
  output logic         row_request,
  output logic [5:0]   row_segment,
  output logic [1:0]   row_index,
  input  logic         row_grant,
  input  logic         row_data_valid,
  input  logic [127:0] row_data,
  output logic         segment_free_valid,
  output logic [5:0]   segment_free_segment,

  // descriptor lookups
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [8:0]   lookup_queue,
  output logic [14:0]  lookup_index,
  output logic [15:0]  lookup_position,
  output logic [15:0]  lookup_known,
  output logic [3:0]   lookup_size_log2,
  output logic [3:0]   lookup_epoch,
  output logic [1:0]   lookup_context,
  input  logic         result_valid,
  input  logic [1:0]   result_status,
  input  logic [5:0]   result_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] result_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   result_context,
  input  logic [63:0]  slot_filling,
  output logic         invalidate_valid,
  output logic [8:0]   invalidate_queue,
  output logic [15:0]  invalidate_known,

  // completion entries
  output logic         cq_alloc_valid,
  input  logic         cq_alloc_ready,
  output logic [8:0]   cq_alloc_queue,
  output logic [15:0]  cq_alloc_head,
  input  logic [8:0]   cq_alloc_tag,

  // payload commands
  output logic         tx_cmd_valid,
  input  logic         tx_cmd_ready,
  output logic [127:0] tx_cmd_data,

  // run sequence, pinning and quiesce
  input  logic [6:0]   next_sequence,
  output logic [7:0]   live_epochs,
  output logic [15:0]  live_slot_epochs,
  input  logic         queue_clear_valid,
  input  logic [8:0]   queue_clear_queue,
  input  logic         quiesce_active,
  input  logic [8:0]   quiesce_queue,
  input  logic         units_quiet,
  output logic         front_quiet
);

  localparam int         HOLD_ENTRIES  = 4;
  localparam int         HEAD_ENTRIES  = 8;
  localparam int         CMD_DEPTH     = 8;
  localparam int         RUN_BITS      = 69;
  localparam logic [1:0] STATUS_HIT    = 2'd0;
  localparam logic [1:0] STATUS_WAIT   = 2'd1;
  localparam logic [7:0] HOLD_CYCLES   = 8'd255;
  localparam logic [3:0] RETRY_CYCLES  = 4'd15;

  // ===========================================================================
  // Hold table
  // ===========================================================================

  logic [HOLD_ENTRIES-1:0]               hold_valid;
  logic [HOLD_ENTRIES-1:0]               hold_held;
  logic [HOLD_ENTRIES-1:0]               hold_parked;
  logic [HOLD_ENTRIES-1:0][8:0]          hold_queue;
  logic [HOLD_ENTRIES-1:0][15:0]         hold_position;
  logic [HOLD_ENTRIES-1:0][7:0]          hold_timer;
  logic [HOLD_ENTRIES-1:0][RUN_BITS-1:0] hold_run;

  logic [RUN_BITS-1:0]     incoming_run;
  logic [HOLD_ENTRIES-1:0] incoming_match;
  logic [HOLD_ENTRIES-1:0] incoming_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HOLD_ENTRIES-1:0][15:0] incoming_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HOLD_ENTRIES-1:0] releasing;
  logic [HOLD_ENTRIES-1:0] ready_parked;
  logic [HOLD_ENTRIES-1:0] set_match;
  logic [1:0]              ready_entry;
  logic [1:0]              incoming_entry;
  logic [1:0]              free_entry;
  logic                    free_found;
  logic                    set_new;

  assign incoming_run = {run_queue, run_position, run_count, run_known, run_size_log2,
                         run_sequence, run_segment0, run_segment1};

  always_comb begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      incoming_match[entry] = hold_valid[entry] && (hold_queue[entry] == run_queue);
      // A run from P at the read-back upwards holds entries that the
      // read-back found. A run below it was claimed before the read-back
      // and is not held. Runs in flight span far less than half the index.
      incoming_offset[entry] = run_position - hold_position[entry];
      incoming_found[entry]  = incoming_match[entry] && !incoming_offset[entry][15];
      set_match[entry]      = hold_valid[entry] && (hold_queue[entry] == hold_set_queue);
      releasing[entry]      = hold_valid[entry] && hold_held[entry]
                           && ((release_valid && (release_queue == hold_queue[entry]))
                               || (hold_timer[entry] == HOLD_CYCLES)
                               || (quiesce_active && (quiesce_queue == hold_queue[entry])));
      ready_parked[entry]   = hold_valid[entry] && hold_parked[entry]
                           && (!hold_held[entry] || releasing[entry]);
    end
    ready_entry    = '0;
    incoming_entry = '0;
    free_entry     = '0;
    for (int entry = HOLD_ENTRIES - 1; entry >= 0; entry--) begin
      if (ready_parked[entry]) begin
        ready_entry = 2'(entry);
      end
      if (incoming_match[entry]) begin
        incoming_entry = 2'(entry);
      end
      if (!hold_valid[entry]) begin
        free_entry = 2'(entry);
      end
    end
  end

  assign free_found = !(&hold_valid);
  assign set_new    = hold_set_valid && !(|set_match) && free_found
                   && !(quiesce_active && (quiesce_queue == hold_set_queue));

  // ===========================================================================
  // Run intake
  // ===========================================================================

  logic                reader_run_ready;
  logic                take_parked;
  logic                take_incoming;
  logic                park_incoming;
  logic                incoming_blocked;
  logic                incoming_held;
  logic [RUN_BITS-1:0] intake_run;
  logic                intake_valid;

  assign incoming_blocked = |(incoming_match & hold_parked);
  assign incoming_held    = |(incoming_found & hold_held);
  assign take_parked      = reader_run_ready && (|ready_parked);
  assign park_incoming    = run_valid && !incoming_blocked && incoming_held && !take_parked;
  assign take_incoming    = run_valid && !incoming_blocked && !incoming_held
                         && reader_run_ready && !take_parked;
  assign run_ready        = park_incoming || take_incoming;
  assign intake_valid     = take_parked || take_incoming;
  assign intake_run       = take_parked ? hold_run[ready_entry] : incoming_run;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid  <= '0;
      hold_held   <= '0;
      hold_parked <= '0;
      hold_timer  <= '0;
    end else begin
      for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
        if (set_new && (free_entry == 2'(entry))) begin
          hold_valid[entry]  <= 1'b1;
          hold_held[entry]   <= 1'b1;
          hold_parked[entry] <= 1'b0;
          hold_timer[entry]  <= '0;
        end else if (queue_clear_valid && (hold_queue[entry] == queue_clear_queue)) begin
          hold_valid[entry] <= 1'b0;
        end else begin
          if (releasing[entry]) begin
            hold_held[entry] <= 1'b0;
          end else if (hold_held[entry]) begin
            hold_timer[entry] <= hold_timer[entry] + 1'b1;
          end
          if (park_incoming && (incoming_entry == 2'(entry))) begin
            hold_parked[entry] <= 1'b1;
          end
          if (take_parked && (ready_entry == 2'(entry))) begin
            hold_valid[entry]  <= 1'b0;
            hold_parked[entry] <= 1'b0;
          end else if (hold_valid[entry] && !hold_held[entry] && !hold_parked[entry]) begin
            hold_valid[entry] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold
    logic                run_clock;
    logic [RUN_BITS-1:0] run;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_incoming && (incoming_entry == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (run_clock)
    );

    always_ff @(posedge run_clock) begin
      run <= incoming_run;
    end

    assign hold_run[entry] = run;

    always_ff @(posedge clk) begin
      if (set_new && (free_entry == 2'(entry))) begin
        hold_queue[entry]    <= hold_set_queue;
        hold_position[entry] <= hold_set_position;
      end
    end
  end

  // ===========================================================================
  // Head reader
  // ===========================================================================

  logic [8:0]  reader_queue;
  logic [15:0] reader_known;
  logic [3:0]  reader_size_log2;
  logic [6:0]  reader_sequence;
  logic        reader_active;
  logic        head_valid;
  logic        head_ready;
  logic [14:0] head_index;
  logic [15:0] head_position;
  logic [5:0]  head_segment;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reader_active <= 1'b0;
    end else if (intake_valid) begin
      reader_active <= 1'b1;
    end else if (reader_run_ready) begin
      reader_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      reader_queue     <= intake_run[68:60];
      reader_known     <= intake_run[38:23];
      reader_size_log2 <= intake_run[22:19];
      reader_sequence  <= intake_run[18:12];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic reader_head_last;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_head_reader u_reader (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .run_valid      (intake_valid),
    .run_ready      (reader_run_ready),
    .run_position   (intake_run[59:44]),
    .run_count      (intake_run[43:39]),
    .run_segment0   (intake_run[11:6]),
    .run_segment1   (intake_run[5:0]),
    .run_size_log2  (intake_run[22:19]),
    .row_request    (row_request),
    .row_segment    (row_segment),
    .row_index      (row_index),
    .row_grant      (row_grant),
    .row_data_valid (row_data_valid),
    .row_data       (row_data),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_index     (head_index),
    .head_position  (head_position),
    .head_segment   (head_segment),
    .head_last      (reader_head_last)
  );

  // ===========================================================================
  // Head FIFO
  // ===========================================================================

  // Entries stay until their packet's last command, so that a squash can
  // reissue every younger head from the entry after the oldest packet.
  localparam int ENTRY_BITS = 73;

  logic [HEAD_ENTRIES-1:0][ENTRY_BITS-1:0] head_entries;
  logic [HEAD_ENTRIES-1:0]                 head_occupied;
  logic [3:0]                              write_pointer;
  logic [3:0]                              commit_pointer;
  logic [3:0]                              issue_pointer;
  logic                                    head_full;
  logic                                    head_push;
  logic [ENTRY_BITS-1:0]                   push_entry;
  logic                                    commit;
  logic                                    squash;

  assign head_full  = (write_pointer - commit_pointer) == 4'(HEAD_ENTRIES);
  assign head_ready = !head_full;
  assign head_push  = head_valid && head_ready;
  assign push_entry = {reader_queue, head_position, head_index, reader_known, reader_size_log2,
                       reader_sequence, head_segment};

  for (genvar entry = 0; entry < HEAD_ENTRIES; entry++) begin : g_head
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] value;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_push && (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_entry;
    end

    assign head_entries[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_occupied <= '0;
    end else begin
      for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
        if (head_push && (write_pointer[2:0] == 3'(entry))) begin
          head_occupied[entry] <= 1'b1;
        end else if (commit && (commit_pointer[2:0] == 3'(entry))) begin
          head_occupied[entry] <= 1'b0;
        end
      end
    end
  end

  // Commit entry fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]            oldest_queue;
  logic [15:0]           oldest_position;
  logic [14:0]           oldest_head;
  logic [3:0]            oldest_size_log2;
  logic [5:0]            oldest_segment;

  // One-hot copies of the commit and issue pointers steer the two entry
  // reads, so the lookup path sees an AND-OR rather than a binary mux.
  logic [HEAD_ENTRIES-1:0] commit_select;
  logic [HEAD_ENTRIES-1:0] issue_select;

  function automatic logic [HEAD_ENTRIES-1:0] step_select(input logic [HEAD_ENTRIES-1:0] select);
    return {select[HEAD_ENTRIES-2:0], select[HEAD_ENTRIES-1]};
  endfunction

  function automatic logic [ENTRY_BITS-1:0] pick_entry(input logic [HEAD_ENTRIES-1:0] select);
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
      value = value | (head_entries[entry] & {ENTRY_BITS{select[entry]}});
    end
    return value;
  endfunction

  assign oldest           = pick_entry(commit_select);
  assign oldest_queue     = oldest[72:64];
  assign oldest_position  = oldest[63:48];
  assign oldest_head      = oldest[47:33];
  assign oldest_size_log2 = oldest[16:13];
  assign oldest_segment   = oldest[5:0];

  // Issue entry fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] issue_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  issue_available;

  assign issue_entry     = pick_entry(issue_select);
  assign issue_available = (issue_pointer != write_pointer);

  // ===========================================================================
  // Issue
  // ===========================================================================

  typedef enum logic [1:0] {
    WAIT_NONE,
    WAIT_SLOT,
    WAIT_TIMER,
    WAIT_COMPLETION
  } wait_kind_t;

  logic        pending_valid;
  logic        pending_first;
  logic [14:0] pending_index;
  wait_kind_t  pending_wait;
  logic [5:0]  pending_slot;
  logic [3:0]  pending_timer;
  logic        pending_ready;
  logic        generation;
  logic [3:0]  in_flight;
  logic [3:0]  command_count;
  logic        issue_room;
  logic        issue_pending;
  logic        issue_head;
  logic        issue_accept;

  // The slot and completion-queue state are looked up a cycle early. A stale
  // result only delays the retry or repeats a lookup that is refused again.
  logic slot_settled;
  logic completion_settled;
  logic pending_fresh;

  always_ff @(posedge clk) begin
    slot_settled       <= !slot_filling[pending_slot];
    completion_settled <= cq_alloc_ready;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_fresh <= 1'b0;
    end else begin
      pending_fresh <= squash;
    end
  end

  always_comb begin
    case (pending_wait)
      WAIT_SLOT:       pending_ready = slot_settled && !pending_fresh;
      WAIT_TIMER:      pending_ready = (pending_timer == '0);
      WAIT_COMPLETION: pending_ready = completion_settled;
      default:         pending_ready = 1'b1;
    endcase
  end

  assign issue_room    = ({1'b0, in_flight} + {1'b0, command_count}) < 5'(CMD_DEPTH);
  // A request issued in the cycle of a squash carries the old generation,
  // so its result is dropped, and a pending request stays pending.
  assign issue_pending = pending_valid && pending_ready && issue_room;
  assign issue_head    = !pending_valid && issue_available && issue_room;
  assign lookup_valid  = issue_pending || issue_head;
  assign issue_accept  = lookup_valid && lookup_ready;

  // Pending requests belong to the oldest packet
  assign lookup_queue     = issue_pending ? oldest_queue : issue_entry[72:64];
  assign lookup_index     = issue_pending ? pending_index : issue_entry[47:33];
  assign lookup_position  = issue_pending ? oldest_position : issue_entry[63:48];
  assign lookup_known     = issue_pending ? oldest[32:17] : issue_entry[32:17];
  assign lookup_size_log2 = issue_pending ? oldest_size_log2 : issue_entry[16:13];
  assign lookup_epoch     = issue_pending ? oldest[12:9] : issue_entry[12:9];
  assign lookup_context   = {generation, issue_pending ? pending_first : 1'b1};

  // ===========================================================================
  // Result stage
  // ===========================================================================

  logic        result_current;
  logic        result_first;
  logic        result_hit;
  logic [63:0] descriptor_address;
  logic [31:0] descriptor_length;
  logic        descriptor_next_flag;
  logic [15:0] descriptor_next;
  logic [15:0] chain_count;
  logic [15:0] packet_count;
  logic [15:0] packet_limit;
  logic [8:0]  packet_tag;
  logic [8:0]  command_tag;
  logic [15:0] size_minus_one;
  logic        chain_end;
  logic        command_valid;
  logic        command_last;
  logic [11:0] command_number;
  logic [127:0] command;
  logic        completion_blocked;

  assign result_current       = result_valid && (result_context[1] == generation);
  assign result_first         = result_context[0];
  assign result_hit           = result_current && (result_status == STATUS_HIT);
  assign descriptor_address   = result_descriptor[63:0];
  assign descriptor_length    = result_descriptor[95:64];
  assign descriptor_next_flag = result_descriptor[96];
  assign descriptor_next      = result_descriptor[127:112];

  assign chain_count        = result_first ? 16'd0 : packet_count;
  assign command_tag        = result_first ? cq_alloc_tag : packet_tag;
  assign size_minus_one     = 16'((17'h1 << oldest_size_log2) - 17'h1);
  assign completion_blocked = result_hit && result_first && !cq_alloc_ready;
  assign command_valid      = result_hit && !completion_blocked;

  // A chain ends without NEXT, at a NEXT index outside the ring, or after
  // as many descriptors as the ring has.
  assign chain_end      = !descriptor_next_flag
                       || ((descriptor_next & ~size_minus_one) != 16'd0)
                       || (result_first ? (oldest_size_log2 == 4'd0) : (packet_count == packet_limit));
  assign command_last   = chain_end;
  assign command_number = (chain_count > 16'd4095) ? 12'd4095 : chain_count[11:0];
  assign command        = {descriptor_address, descriptor_length, oldest_queue, command_tag,
                           command_last, result_first, command_number};

  assign cq_alloc_valid = result_hit && result_first && cq_alloc_ready;
  assign cq_alloc_queue = oldest_queue;
  assign cq_alloc_head  = {1'b0, oldest_head};

  assign commit = command_valid && command_last;
  assign squash = result_current && !(command_valid && command_last);

  always_ff @(posedge clk) begin
    if (command_valid) begin
      packet_tag   <= command_tag;
      packet_count <= chain_count + 16'd1;
    end
    if (command_valid && result_first) begin
      packet_limit <= size_minus_one;
    end
  end

  // ===========================================================================
  // Pointers and pending request
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      issue_pointer  <= '0;
      commit_select  <= HEAD_ENTRIES'(1);
      issue_select   <= HEAD_ENTRIES'(1);
      pending_valid  <= 1'b0;
      pending_wait   <= WAIT_NONE;
      generation     <= 1'b0;
      in_flight      <= '0;
      pending_timer  <= '0;
    end else begin
      if (head_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (commit) begin
        commit_pointer <= commit_pointer + 1'b1;
        commit_select  <= step_select(commit_select);
      end

      in_flight <= in_flight + {3'b0, issue_accept} - {3'b0, result_valid};

      if (pending_timer != '0) begin
        pending_timer <= pending_timer - 1'b1;
      end

      if (squash) begin
        generation    <= !generation;
        issue_pointer <= commit_pointer + 1'b1;
        issue_select  <= step_select(commit_select);
        pending_valid <= 1'b1;
        if (command_valid) begin
          pending_first <= 1'b0;
          pending_index <= descriptor_next[14:0];
          pending_wait  <= WAIT_NONE;
        end else begin
          pending_first <= result_first;
          if (result_first) begin
            pending_index <= oldest_head;
          end
          if (completion_blocked) begin
            pending_wait <= WAIT_COMPLETION;
          end else if (result_status == STATUS_WAIT) begin
            pending_wait <= WAIT_SLOT;
          end else begin
            pending_wait  <= WAIT_TIMER;
            pending_timer <= RETRY_CYCLES;
          end
          pending_slot <= result_slot;
        end
      end else begin
        if (issue_accept && issue_pending) begin
          pending_valid <= 1'b0;
        end
        if (issue_accept && issue_head) begin
          issue_pointer <= issue_pointer + 1'b1;
          issue_select  <= step_select(issue_select);
        end
      end
    end
  end

  // ===========================================================================
  // Packet completion
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      invalidate_valid   <= 1'b0;
      segment_free_valid <= 1'b0;
    end else begin
      invalidate_valid   <= commit;
      segment_free_valid <= commit && (oldest_position[4:0] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    invalidate_queue     <= oldest_queue;
    invalidate_known     <= oldest_position + 16'd1;
    segment_free_segment <= oldest_segment;
  end

  // ===========================================================================
  // Command output
  // ===========================================================================

  logic         command_empty;
  logic [127:0] command_head;
  logic         output_load;
  logic         command_push;
  logic         command_pop;
  logic         output_clock;

  // tx_cmd_ready drives the load enable of the output register directly,
  // one gate from the port. A registered copy would arrive an edge late and
  // let the sink take the same command twice.
  assign output_load  = !tx_cmd_valid || tx_cmd_ready;
  assign command_pop  = output_load && !command_empty;
  assign command_push = command_valid && !(output_load && command_empty);

  /* verilator lint_off UNUSEDSIGNAL */
  logic                        command_fifo_full;
  logic [CMD_DEPTH-1:0]        command_fifo_occupied;
  logic [CMD_DEPTH-1:0][127:0] command_fifo_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (128),
    .DEPTH (CMD_DEPTH)
  ) u_command_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (command_push),
    .push_data  (command),
    .pop        (command_pop),
    .pop_data   (command_head),
    .empty      (command_empty),
    .full       (command_fifo_full),
    .count      (command_count),
    .occupied   (command_fifo_occupied),
    .entries    (command_fifo_entries)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_cmd_valid <= 1'b0;
    end else if (output_load) begin
      tx_cmd_valid <= !command_empty || command_valid;
    end
  end

  txe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (!command_empty || command_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tx_cmd_data <= command_empty ? command : command_head;
  end

  // ===========================================================================
  // Run pinning
  // ===========================================================================

  // A segment or slot is kept while the epoch of its last user lies between
  // the oldest run still held here and the newest run. Segment epochs are
  // sequence / 16.
  function automatic logic [7:0] epoch_range(input logic [2:0] first, input logic [2:0] last);
    logic [7:0] mask;
    for (int epoch = 0; epoch < 8; epoch++) begin
      mask[epoch] = (3'(epoch) - first) <= (last - first);
    end
    return mask;
  endfunction

  logic [6:0] entered_sequence;
  logic [7:0] live_next;
  logic [2:0] newest_epoch;

  assign newest_epoch = next_sequence[6:4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entered_sequence <= '0;
    end else if (run_valid && run_ready) begin
      entered_sequence <= entered_sequence + 1'b1;
    end
  end

  always_comb begin
    live_next = epoch_range(entered_sequence[6:4], newest_epoch);
    if (reader_active) begin
      live_next = live_next | epoch_range(reader_sequence[6:4], newest_epoch);
    end
    for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
      if (head_occupied[entry]) begin
        live_next = live_next | epoch_range(head_entries[entry][12:10], newest_epoch);
      end
    end
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_parked[entry]) begin
        live_next = live_next | epoch_range(hold_run[entry][18:16], newest_epoch);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live_epochs <= '0;
    end else begin
      live_epochs <= live_next;
    end
  end

  // Descriptor slots are pinned in epochs of eight runs (sequence / 8). With
  // sixteen, the finished runs of the oldest epoch held so many slots that
  // the head stage found none free in the workload once slot 63 was kept
  // for the walker.
  function automatic logic [15:0] slot_epoch_range(input logic [3:0] first, input logic [3:0] last);
    logic [15:0] mask;
    for (int epoch = 0; epoch < 16; epoch++) begin
      mask[epoch] = (4'(epoch) - first) <= (last - first);
    end
    return mask;
  endfunction

  logic [15:0] live_slot_next;
  logic [3:0]  newest_slot_epoch;

  assign newest_slot_epoch = next_sequence[6:3];

  always_comb begin
    live_slot_next = slot_epoch_range(entered_sequence[6:3], newest_slot_epoch);
    if (reader_active) begin
      live_slot_next = live_slot_next | slot_epoch_range(reader_sequence[6:3], newest_slot_epoch);
    end
    for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
      if (head_occupied[entry]) begin
        live_slot_next = live_slot_next | slot_epoch_range(head_entries[entry][12:9], newest_slot_epoch);
      end
    end
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_parked[entry]) begin
        live_slot_next = live_slot_next | slot_epoch_range(hold_run[entry][18:15], newest_slot_epoch);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live_slot_epochs <= '0;
    end else begin
      live_slot_epochs <= live_slot_next;
    end
  end

  // ===========================================================================
  // Quiesce
  // ===========================================================================

  // Runs of the queue claimed before the disable carry sequence numbers
  // below the one captured here, eight cycles into the quiesce.
  logic [3:0] quiesce_age;
  logic [6:0] quiesce_sequence;
  logic       runs_entered;
  logic       walker_has_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiesce_age  <= '0;
      runs_entered <= 1'b0;
    end else if (!quiesce_active) begin
      quiesce_age  <= '0;
      runs_entered <= 1'b0;
    end else begin
      if (quiesce_age != 4'd15) begin
        quiesce_age <= quiesce_age + 1'b1;
      end
      if ((quiesce_age > 4'd8) && (entered_sequence == quiesce_sequence)) begin
        runs_entered <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quiesce_age == 4'd8) begin
      quiesce_sequence <= next_sequence;
    end
  end

  always_comb begin
    walker_has_queue = reader_active && (reader_queue == quiesce_queue);
    for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
      if (head_occupied[entry] && (head_entries[entry][72:64] == quiesce_queue)) begin
        walker_has_queue = 1'b1;
      end
    end
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_valid[entry] && (hold_queue[entry] == quiesce_queue)) begin
        walker_has_queue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_quiet <= 1'b0;
    end else begin
      front_quiet <= quiesce_active && runs_entered && !walker_has_queue && units_quiet;
    end
  end

endmodule
