// =============================================================================
// txe_desc_cache.sv   Descriptor slots, tag compare, lookup pipeline
// =============================================================================

module txe_desc_cache #(
  parameter int CONTEXT_BITS = 24
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // walker lookups
  input  logic                    walker_valid,
  output logic                    walker_ready,
  input  logic [8:0]              walker_queue,
  input  logic [14:0]             walker_index,
  input  logic [15:0]             walker_position,
  input  logic [15:0]             walker_known,
  input  logic [3:0]              walker_size_log2,
  input  logic [3:0]              walker_epoch,
  input  logic [CONTEXT_BITS-1:0] walker_context,

  // head-stage lookups
  input  logic                    head_valid,
  output logic                    head_ready,
  input  logic [8:0]              head_queue,
  input  logic [10:0]             head_group,
  input  logic [15:0]             head_position,
  input  logic [15:0]             head_known,
  input  logic [3:0]              head_size_log2,
  input  logic [3:0]              head_epoch,

  // results of walker lookups
  output logic                    result_valid,
  output logic [1:0]              result_status,
  output logic [5:0]              result_slot,
  output logic [127:0]            result_descriptor,
  output logic [CONTEXT_BITS-1:0] result_context,

  // descriptor read jobs
  output logic                    job_valid,
  input  logic                    job_ready,
  output logic [8:0]              job_queue,
  output logic [5:0]              job_slot,
  output logic [10:0]             job_group,
  output logic [3:0]              job_size_log2,
  input  logic                    job_space,
  output logic                    drop_valid,
  output logic [5:0]              drop_slot,

  // fills
  input  logic                    fill_valid,
  input  logic                    fill_dropped,
  input  logic [5:0]              fill_slot,
  input  logic [1:0]              fill_beat,
  input  logic                    fill_last,
  input  logic [511:0]            fill_data,

  // invalidation
  input  logic                    invalidate_valid,
  input  logic [8:0]              invalidate_queue,
  input  logic [15:0]             invalidate_known,
  input  logic                    queue_clear_valid,
  input  logic [8:0]              queue_clear_queue,
  input  logic [15:0]             live_slot_epochs,
  output logic [63:0]             slot_filling
);

  localparam int         SLOTS         = 64;
  localparam logic [5:0] SPARE_SLOT    = 6'd63;
  localparam logic [1:0] STATUS_HIT    = 2'd0;
  localparam logic [1:0] STATUS_WAIT   = 2'd1;
  localparam logic [1:0] STATUS_RETRY  = 2'd2;

  // ===========================================================================
  // Slot table
  // ===========================================================================

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][8:0]  slot_queue;
  logic [SLOTS-1:0][10:0] slot_group;
  logic [SLOTS-1:0][15:0] slot_known;
  logic [SLOTS-1:0][3:0]  slot_epoch;
  logic [SLOTS-1:0]       slot_walker;
  logic [SLOTS-1:0]       slot_held;
  logic [SLOTS-1:0]       slot_pinned;

  // ===========================================================================
  // Request select
  // ===========================================================================

  logic        advance;
  logic        take_walker;
  logic        take_head;
  logic        head_turn;
  logic        head_first;
  logic [8:0]  source_queue;
  logic [10:0] source_group;
  logic [15:0] source_position;

  // Head-stage lookups wait for room in the job FIFO, because a prefetch
  // that finds no room is lost. A walker miss without room retries instead.
  // A head-stage lookup refused in one cycle goes first in the next, because
  // a walker that streams hits would otherwise hold the port for over a
  // hundred cycles and let the read tags drain. The walker waits one cycle
  // at most.
  assign head_first   = head_turn && head_valid && job_space;
  assign take_walker  = walker_valid && !head_first;
  assign take_head    = head_valid && job_space && !take_walker;
  assign walker_ready = advance && !head_first;
  assign head_ready   = advance && take_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_turn <= 1'b0;
    end else begin
      head_turn <= head_valid && job_space && !head_ready;
    end
  end

  assign source_queue    = take_walker ? walker_queue : head_queue;
  assign source_group    = take_walker ? walker_index[14:4] : head_group;
  assign source_position = take_walker ? walker_position : head_position;

  // ===========================================================================
  // Stage 1: tag compare
  // ===========================================================================

  logic                    s1_valid;
  logic                    s1_walker;
  logic [8:0]              s1_queue;
  logic [10:0]             s1_group;
  logic [3:0]              s1_entry;
  logic [15:0]             s1_position_next;
  logic [15:0]             s1_known;
  logic [15:0]             s1_size_mask;
  logic [3:0]              s1_size_log2;
  logic [3:0]              s1_epoch;
  logic [CONTEXT_BITS-1:0] s1_context;
  logic [SLOTS-1:0]        s1_match;
  logic [3:0]              source_size_log2;

  assign source_size_log2 = take_walker ? walker_size_log2 : head_size_log2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= take_walker || take_head;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_walker        <= take_walker;
      s1_queue         <= source_queue;
      s1_group         <= source_group;
      s1_entry         <= take_walker ? walker_index[3:0] : 4'd0;
      s1_position_next <= source_position + 16'd1;
      s1_known         <= take_walker ? walker_known : head_known;
      s1_size_mask     <= 16'((17'h1 << source_size_log2) - 17'h1);
      s1_size_log2     <= source_size_log2;
      s1_epoch         <= take_walker ? walker_epoch : head_epoch;
      s1_context       <= walker_context;
      for (int slot = 0; slot < SLOTS; slot++) begin
        s1_match[slot] <= slot_valid[slot]
                       && (slot_queue[slot] == source_queue)
                       && (slot_group[slot] == source_group);
      end
    end
  end

  // ===========================================================================
  // Stage 2: slot select
  // ===========================================================================

  logic                    s2_valid;
  logic                    s2_walker;
  logic [8:0]              s2_queue;
  logic [10:0]             s2_group;
  logic [3:0]              s2_entry;
  logic [15:0]             s2_position_next;
  logic [15:0]             s2_known;
  logic [15:0]             s2_size_mask;
  logic [3:0]              s2_size_log2;
  logic [3:0]              s2_epoch;
  logic [CONTEXT_BITS-1:0] s2_context;
  logic                    s2_hit;
  logic [5:0]              s2_slot;
  logic [15:0]             s2_slot_known;
  logic [5:0]              s1_slot;
  logic [15:0]             s1_slot_known;

  always_comb begin
    s1_slot       = '0;
    s1_slot_known = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      s1_slot       = s1_slot | (s1_match[slot] ? 6'(slot) : 6'd0);
      s1_slot_known = s1_slot_known | (s1_match[slot] ? slot_known[slot] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_walker        <= s1_walker;
      s2_queue         <= s1_queue;
      s2_group         <= s1_group;
      s2_entry         <= s1_entry;
      s2_position_next <= s1_position_next;
      s2_known         <= s1_known;
      s2_size_mask     <= s1_size_mask;
      s2_size_log2     <= s1_size_log2;
      s2_epoch         <= s1_epoch;
      s2_context       <= s1_context;
      s2_hit           <= |s1_match;
      s2_slot          <= s1_slot;
      s2_slot_known    <= s1_slot_known;
    end
  end

  // ===========================================================================
  // Allocation history
  // ===========================================================================

  // A request compares tags when it enters stage 1 and decides in stage 3,
  // so the two allocations made in between are checked in stage 2 and the
  // last one in stage 3. A forwarded slot has just been allocated and is
  // therefore still filling.
  logic        last_valid;
  logic [5:0]  last_slot;
  logic [8:0]  last_queue;
  logic [10:0] last_group;
  logic [15:0] last_known;
  logic        older_valid;
  logic [5:0]  older_slot;
  logic [8:0]  older_queue;
  logic [10:0] older_group;
  logic [15:0] older_known;
  logic        touched_valid;

  // ===========================================================================
  // Stage 3: window and slot state
  // ===========================================================================

  logic                    s3_valid;
  logic                    s3_walker;
  logic [8:0]              s3_queue;
  logic [10:0]             s3_group;
  logic [3:0]              s3_entry;
  logic [15:0]             s3_known;
  logic [3:0]              s3_size_log2;
  logic [3:0]              s3_epoch;
  logic [CONTEXT_BITS-1:0] s3_context;
  logic                    s3_hit;
  logic [5:0]              s3_slot;
  logic                    s3_forwarded;
  logic                    s3_window_ok;
  logic                    s3_ahead_window_ok;
  logic                    s3_last_window_ok;
  logic                    s3_older_window_ok;
  logic                    s3_from_older;
  logic                    s3_filling;
  logic                    s3_spare;

  logic                    s2_last_forward;
  logic                    s2_older_forward;
  logic                    s2_replaced;
  logic [15:0]             s2_distance;
  logic [15:0]             s2_last_distance;
  logic [15:0]             s2_older_distance;
  logic [15:0]             s2_ahead_distance;

  assign s2_last_forward  = last_valid && (last_queue == s2_queue) && (last_group == s2_group);
  assign s2_older_forward = older_valid && (older_queue == s2_queue) && (older_group == s2_group);
  assign s2_replaced      = (last_valid && (last_slot == s2_slot)) || (older_valid && (older_slot == s2_slot));

  // The packet at p hits only if K_slot - 1 - p lies below the ring size.
  // A forwarded slot takes its K from its allocation, which may also be the
  // one that the request in stage 3 makes at this edge.
  assign s2_distance       = s2_slot_known - s2_position_next;
  assign s2_last_distance  = last_known - s2_position_next;
  assign s2_older_distance = older_known - s2_position_next;
  assign s2_ahead_distance = s3_known - s2_position_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_walker    <= s2_walker;
      s3_queue     <= s2_queue;
      s3_group     <= s2_group;
      s3_entry     <= s2_entry;
      s3_known     <= s2_known;
      s3_size_log2 <= s2_size_log2;
      s3_epoch     <= s2_epoch;
      s3_context   <= s2_context;
      s3_window_ok <= (s2_distance & ~s2_size_mask) == 16'd0;
      s3_filling   <= slot_filling[s2_slot];
      s3_spare     <= s2_slot == SPARE_SLOT;
      s3_from_older      <= !s2_last_forward;
      s3_ahead_window_ok <= (s2_ahead_distance & ~s2_size_mask) == 16'd0;
      s3_last_window_ok  <= (s2_last_distance & ~s2_size_mask) == 16'd0;
      s3_older_window_ok <= (s2_older_distance & ~s2_size_mask) == 16'd0;
      if (s2_last_forward) begin
        s3_hit       <= 1'b1;
        s3_slot      <= last_slot;
        s3_forwarded <= 1'b1;
      end else if (s2_older_forward) begin
        s3_hit       <= 1'b1;
        s3_slot      <= older_slot;
        s3_forwarded <= 1'b1;
      end else begin
        s3_hit       <= s2_hit && !s2_replaced;
        s3_slot      <= s2_slot;
        s3_forwarded <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Victims
  // ===========================================================================

  // The head stage takes only free slots, which no run in flight pins. The
  // walker also takes slots that it read itself and that no head-stage lookup
  // has hit since, so a miss never replaces a slot pinned by a later run.
  // Two victims are kept for each kind, the lowest from the pointer and the
  // highest, because one of them may have been allocated or pinned at the
  // edge that loaded them.
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] walker_slot;
  logic [SLOTS-1:0] free_reversed;
  logic [SLOTS-1:0] walker_reversed;
  logic [5:0]       victim_pointer;
  logic [5:0]       free_low;
  logic [5:0]       free_high_reversed;
  logic [5:0]       walker_low;
  logic [5:0]       walker_high_reversed;
  logic             free_any;
  logic             walker_any;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_slot[slot]                   = !slot_filling[slot] && (6'(slot) != SPARE_SLOT)
                                       && (!slot_valid[slot] || !slot_pinned[slot]);
      walker_slot[slot]                 = free_slot[slot]
                                       || (!slot_filling[slot] && slot_walker[slot] && (6'(slot) != SPARE_SLOT));
      free_reversed[SLOTS - 1 - slot]   = free_slot[slot];
      walker_reversed[SLOTS - 1 - slot] = walker_slot[slot];
    end
  end

  txe_first_set #(
    .WIDTH (SLOTS)
  ) u_free_low (
    .request (free_slot),
    .start   (victim_pointer),
    .index   (free_low),
    .found   (free_any)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic free_high_found;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_first_set #(
    .WIDTH (SLOTS)
  ) u_free_high (
    .request (free_reversed),
    .start   (6'd0),
    .index   (free_high_reversed),
    .found   (free_high_found)
  );

  txe_first_set #(
    .WIDTH (SLOTS)
  ) u_walker_low (
    .request (walker_slot),
    .start   (victim_pointer),
    .index   (walker_low),
    .found   (walker_any)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic walker_high_found;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_first_set #(
    .WIDTH (SLOTS)
  ) u_walker_high (
    .request (walker_reversed),
    .start   (6'd0),
    .index   (walker_high_reversed),
    .found   (walker_high_found)
  );

  logic       free_valid_a;
  logic [5:0] free_a;
  logic [5:0] free_b;
  logic       walker_valid_a;
  logic [5:0] walker_a;
  logic [5:0] walker_b;
  logic       spare_quiet;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_valid_a   <= 1'b0;
      walker_valid_a <= 1'b0;
      spare_quiet    <= 1'b0;
    end else begin
      free_valid_a   <= free_any;
      walker_valid_a <= walker_any;
      spare_quiet    <= !slot_filling[SPARE_SLOT];
    end
  end

  always_ff @(posedge clk) begin
    free_a   <= free_low;
    free_b   <= 6'd63 - free_high_reversed;
    walker_a <= walker_low;
    walker_b <= 6'd63 - walker_high_reversed;
  end

  // Slot 63 is kept for walker misses, so the oldest packet finds a slot
  // once the walker's earlier reads have filled. The head stage neither
  // requests nor pins it.
  logic       changed_valid;
  logic       victim_free_found;
  logic [5:0] victim_free;
  logic       victim_walker_found;
  logic [5:0] victim_walker;
  logic       victim_spare_found;

  assign changed_valid = last_valid || touched_valid;

  always_comb begin
    victim_free         = free_a;
    victim_free_found   = free_valid_a;
    if (changed_valid && (last_slot == free_a)) begin
      victim_free       = free_b;
      victim_free_found = free_valid_a && (free_b != free_a);
    end
    victim_walker         = walker_a;
    victim_walker_found   = walker_valid_a;
    if (changed_valid && (last_slot == walker_a)) begin
      victim_walker       = walker_b;
      victim_walker_found = walker_valid_a && (walker_b != walker_a);
    end
    victim_spare_found = spare_quiet && !(last_valid && (last_slot == SPARE_SLOT));
  end

  // ===========================================================================
  // Decision
  // ===========================================================================

  logic       last_forward;
  logic       hit;
  logic [5:0] hit_slot;
  logic       hit_filling;
  logic       window_ok;
  logic       read_hit;
  logic       allocate;
  logic       allocate_wanted;
  logic [5:0] allocate_slot;
  logic       move_wanted;
  logic       touch;
  logic [1:0] status;
  logic [5:0] status_slot;

  assign last_forward = last_valid && (last_queue == s3_queue) && (last_group == s3_group);
  assign hit_slot     = last_forward ? last_slot : s3_slot;
  assign hit          = last_forward || (s3_hit && !(last_valid && (last_slot == s3_slot)));
  assign hit_filling  = last_forward || s3_forwarded || s3_filling;
  assign window_ok    = last_forward  ? s3_ahead_window_ok
                      : !s3_forwarded ? s3_window_ok
                      : s3_from_older ? s3_older_window_ok : s3_last_window_ok;

  always_comb begin
    read_hit        = 1'b0;
    allocate_wanted = 1'b0;
    allocate_slot   = hit_slot;
    move_wanted     = 1'b0;
    touch           = 1'b0;
    status          = STATUS_RETRY;
    status_slot     = hit_slot;
    if (s3_valid && s3_walker) begin
      if (hit && hit_filling) begin
        status = STATUS_WAIT;
      end else if (hit && s3_window_ok) begin
        read_hit = 1'b1;
        status   = STATUS_HIT;
      end else if (hit) begin
        allocate_wanted = 1'b1;
        status          = job_ready ? STATUS_WAIT : STATUS_RETRY;
      end else if (victim_walker_found || victim_spare_found) begin
        allocate_wanted = 1'b1;
        allocate_slot   = victim_walker_found ? victim_walker : SPARE_SLOT;
        status          = job_ready ? STATUS_WAIT : STATUS_RETRY;
        status_slot     = allocate_slot;
      end
    end else if (s3_valid) begin
      if (hit && window_ok) begin
        touch = 1'b1;
      end else if (hit && !hit_filling && !s3_spare) begin
        // A later run beyond the slot's window reads the block again in
        // place, even while an earlier run pins it. The earlier run's
        // descriptors are unchanged, so it only waits for the new fill.
        allocate_wanted = 1'b1;
      end else if ((!hit || hit_filling) && victim_free_found) begin
        // A slot that is still filling is not read again in place, because
        // beats of the older read could land after those of the new one.
        // The block goes to a free slot instead and the slot that it hit
        // is dropped, so the earlier run's lookups follow the new read.
        allocate_wanted = 1'b1;
        allocate_slot   = victim_free;
        move_wanted     = hit;
      end else if (hit && hit_filling) begin
        touch = 1'b1;
      end
    end
  end

  assign allocate      = allocate_wanted && job_ready;
  assign advance       = !(fill_valid && s3_valid);
  assign job_valid     = advance && allocate;
  assign job_queue     = s3_queue;
  assign job_slot      = allocate_slot;
  assign job_group     = s3_group;
  assign job_size_log2 = s3_size_log2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_valid     <= 1'b0;
      older_valid    <= 1'b0;
      touched_valid  <= 1'b0;
      victim_pointer <= '0;
    end else if (advance) begin
      last_valid    <= allocate;
      older_valid   <= last_valid;
      touched_valid <= touch;
      if (allocate) begin
        victim_pointer <= allocate_slot + 1'b1;
      end
    end
  end

  // Reads of dropped slots are discarded in the fetch unit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= advance && allocate && move_wanted;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot <= hit_slot;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_slot   <= allocate_slot;
      last_queue  <= s3_queue;
      last_group  <= s3_group;
      last_known  <= s3_known;
      older_slot  <= last_slot;
      older_queue <= last_queue;
      older_group <= last_group;
      older_known <= last_known;
    end
  end

  // ===========================================================================
  // Slot table update
  // ===========================================================================

  logic        invalidate_pending;
  logic [8:0]  invalidate_pending_queue;
  logic [15:0] invalidate_pending_known;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      invalidate_pending <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_pending_queue <= invalidate_queue;
    invalidate_pending_known <= invalidate_known;
  end

  logic [SLOTS-1:0] allocate_select;
  logic [SLOTS-1:0] touch_select;
  logic [SLOTS-1:0] moved_select;
  logic [SLOTS-1:0] filled_select;

  txe_decoder #(.BITS (6)) u_allocate_decode (.index (allocate_slot), .enable (advance && allocate), .select (allocate_select));
  txe_decoder #(.BITS (6)) u_touch_decode    (.index (hit_slot),      .enable (advance && touch),    .select (touch_select));
  txe_decoder #(.BITS (6)) u_moved_decode    (.index (hit_slot),      .enable (advance && allocate && move_wanted), .select (moved_select));
  txe_decoder #(.BITS (6)) u_filled_decode   (.index (fill_slot),     .enable ((fill_valid || fill_dropped) && fill_last), .select (filled_select));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid   <= '0;
      slot_filling <= '0;
      slot_walker  <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate_select[slot]) begin
          slot_valid[slot]   <= 1'b1;
          slot_filling[slot] <= 1'b1;
          slot_walker[slot]  <= s3_walker;
        end else begin
          if (touch_select[slot]) begin
            slot_walker[slot] <= 1'b0;
          end
          if (moved_select[slot]
              || (invalidate_pending && (slot_queue[slot] == invalidate_pending_queue)
                  && (slot_known[slot] == invalidate_pending_known))
              || (queue_clear_valid && (slot_queue[slot] == queue_clear_queue))) begin
            slot_valid[slot] <= 1'b0;
          end
          if (filled_select[slot]) begin
            slot_filling[slot] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        tag_clock;
    logic        allocate_here;
    logic [8:0]  queue;
    logic [10:0] group;
    logic [15:0] known;

    assign allocate_here = allocate_select[slot];

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      queue <= s3_queue;
      group <= s3_group;
      known <= s3_known;
    end

    assign slot_queue[slot] = queue;
    assign slot_group[slot] = group;
    assign slot_known[slot] = known;

    always_ff @(posedge clk) begin
      if (allocate_here || touch_select[slot]) begin
        slot_epoch[slot] <= s3_epoch;
      end
    end

    // The pin ends once its epoch leaves the live range. Epoch numbers come
    // round every 128 runs, and at 48 tags the range can span 13 of the 16
    // epochs, so a stale epoch would otherwise pin the slot again.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_held[slot] <= 1'b0;
      end else if (allocate_here || touch_select[slot]) begin
        slot_held[slot] <= 1'b1;
      end else if (!live_slot_epochs[slot_epoch[slot]]) begin
        slot_held[slot] <= 1'b0;
      end
    end

    assign slot_pinned[slot] = slot_held[slot] && live_slot_epochs[slot_epoch[slot]];
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_data;
  logic              read_now;

  assign read_now = advance && read_hit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank]  = fill_valid || (read_now && (s3_entry[1:0] == 2'(bank)));
    assign bank_write[bank]   = fill_valid;
    assign bank_address[bank] = fill_valid ? {fill_slot, fill_beat} : {hit_slot, s3_entry[3:2]};

    txe_sram_1rw #(
      .MACRO ("fakeram_256x128"),
      .WIDTH (128),
      .DEPTH (256)
    ) u_desc_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (fill_data[bank*128 +: 128]),
      .read_data  (bank_data[bank])
    );
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  // The macro output goes through the bank mux into a register before the
  // walker decodes it, which adds one cycle to every lookup.
  logic                    read_valid;
  logic [1:0]              read_status;
  logic [5:0]              read_slot;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [1:0]              read_bank;
  logic                    result_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid   <= advance && s3_valid && s3_walker;
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_status  <= status;
      read_slot    <= status_slot;
      read_context <= s3_context;
      read_bank    <= s3_entry[1:0];
    end
  end

  always_ff @(posedge clk) begin
    result_status  <= read_status;
    result_slot    <= read_slot;
    result_context <= read_context;
  end

  txe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_descriptor <= bank_data[read_bank];
  end

endmodule
