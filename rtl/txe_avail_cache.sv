// =============================================================================
// txe_avail_cache.sv   Avail stage, segment table, avail-entry cache
// =============================================================================

module txe_avail_cache (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // runs from the claim FIFO
  input  logic         run_valid,
  output logic         run_ready,
  input  logic [8:0]   run_queue,
  input  logic [15:0]  run_position,
  input  logic [4:0]   run_count,
  input  logic [15:0]  run_known,
  input  logic [3:0]   run_size_log2,
  input  logic [6:0]   run_sequence,

  // runs with their segments, to the head stage
  output logic         done_valid,
  input  logic         done_ready,
  output logic [8:0]   done_queue,
  output logic [15:0]  done_position,
  output logic [4:0]   done_count,
  output logic [15:0]  done_known,
  output logic [3:0]   done_size_log2,
  output logic [6:0]   done_sequence,
  output logic [5:0]   done_segment0,
  output logic [5:0]   done_segment1,

  // avail read jobs
  output logic         job_valid,
  input  logic         job_ready,
  output logic [8:0]   job_queue,
  output logic [15:0]  job_position,
  output logic [7:0]   job_count,
  output logic [3:0]   job_size_log2,
  output logic [2:0]   job_read,

  // read data beats
  input  logic         beat_valid,
  input  logic [2:0]   beat_read,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  output logic         beat_drained,

  // settled entries of the head stage's run
  input  logic [5:0]   settled_segment0,
  input  logic [5:0]   settled_segment1,
  output logic [5:0]   settled_end0,
  output logic [5:0]   settled_end1,

  // row reads
  input  logic         walker_row_request,
  input  logic [5:0]   walker_row_segment,
  input  logic [1:0]   walker_row_index,
  output logic         walker_row_grant,
  output logic         walker_row_data_valid,
  input  logic         head_row_request,
  input  logic [5:0]   head_row_segment,
  input  logic [1:0]   head_row_index,
  output logic         head_row_grant,
  output logic         head_row_data_valid,
  output logic [127:0] row_data,

  // segment release
  input  logic         segment_free_valid,
  input  logic [5:0]   segment_free_segment,
  input  logic         queue_clear_valid,
  input  logic [8:0]   queue_clear_queue,
  input  logic [7:0]   live_epochs
);

  localparam int          SEGMENTS  = 64;
  localparam int          READS     = 8;
  localparam logic [15:0] LOW_WATER = 16'd96;
  localparam logic [7:0]  ALLOWANCE = 8'd8;

  // ===========================================================================
  // Segment table
  // ===========================================================================

  logic [SEGMENTS-1:0]       segment_valid;
  logic [SEGMENTS-1:0][8:0]  segment_queue;
  logic [SEGMENTS-1:0][10:0] segment_base;
  logic [SEGMENTS-1:0][5:0]  segment_requested;
  logic [SEGMENTS-1:0][5:0]  segment_settled;
  logic [SEGMENTS-1:0][1:0]  segment_outstanding;
  logic [SEGMENTS-1:0][2:0]  segment_epoch;

  assign settled_end0 = segment_settled[settled_segment0];
  assign settled_end1 = segment_settled[settled_segment1];

  // ===========================================================================
  // Read table
  // ===========================================================================

  // A part is the share of a read that falls in one segment. It is bound to
  // a segment when a run first needs it or when its data arrives, and a part
  // that finds no free segment on arrival is dropped with the rest of its
  // read (no longer live).
  logic [READS-1:0]           read_table_valid;
  logic [READS-1:0][8:0]      read_table_queue;
  logic [READS-1:0][10:0]     read_table_base;
  logic [READS-1:0][4:0]      read_table_offset;
  logic [READS-1:0][7:0]      read_table_remaining;
  logic [READS-1:0][1:0]      read_table_beat;
  logic [READS-1:0][1:0]      read_table_last_part;
  logic [READS-1:0][5:0]      read_table_last_end;
  logic [READS-1:0][2:0]      read_table_epoch;
  logic [READS-1:0][3:0][5:0] read_table_segments;
  logic [READS-1:0][3:0]      read_table_bound;
  logic [READS-1:0][3:0]      read_table_live;

  // ===========================================================================
  // Table changes
  // ===========================================================================

  // Every decision that binds, drops or allocates uses state that is one
  // cycle old, so none is taken in the cycle after a change to either table.
  logic table_change;
  logic table_changed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_changed <= 1'b0;
    end else begin
      table_changed <= table_change;
    end
  end

  // ===========================================================================
  // Segment and read lookup
  // ===========================================================================

  logic [8:0]            key_queue;
  logic [10:0]           key_base;
  logic [SEGMENTS-1:0]   key_match;
  logic                  key_hit;
  logic [5:0]            key_segment;
  logic [READS-1:0]      read_match;
  logic [READS-1:0][1:0] read_match_part;
  logic                  read_hit;
  logic [2:0]            match_read;
  logic [1:0]            match_part;

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      key_match[segment] <= segment_valid[segment]
                         && (segment_queue[segment] == key_queue)
                         && (segment_base[segment] == key_base);
    end
  end

  // Only live parts that are not yet bound match here. A bound part is
  // found in the segment table.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READS; slot++) begin
      logic [10:0] delta;
      delta = key_base - read_table_base[slot];
      read_match[slot]      <= read_table_valid[slot]
                            && (read_table_queue[slot] == key_queue)
                            && (delta[10:2] == '0)
                            && read_table_live[slot][delta[1:0]]
                            && !read_table_bound[slot][delta[1:0]];
      read_match_part[slot] <= delta[1:0];
    end
  end

  always_comb begin
    key_segment = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      key_segment = key_segment | (key_match[segment] ? 6'(segment) : 6'd0);
    end
    match_read = '0;
    match_part = '0;
    for (int slot = 0; slot < READS; slot++) begin
      match_read = match_read | (read_match[slot] ? 3'(slot) : 3'd0);
      match_part = match_part | (read_match[slot] ? read_match_part[slot] : 2'd0);
    end
  end

  assign key_hit  = |(key_match & segment_valid);
  assign read_hit = |read_match;

  logic       selected_hit;
  logic [5:0] selected_segment;
  logic [5:0] selected_requested;
  logic       selected_read_hit;
  logic [2:0] selected_read;
  logic [1:0] selected_part;

  always_ff @(posedge clk) begin
    selected_hit       <= key_hit;
    selected_segment   <= key_segment;
    selected_requested <= segment_requested[key_segment];
    selected_read_hit  <= read_hit;
    selected_read      <= match_read;
    selected_part      <= match_part;
  end

  // ===========================================================================
  // Victim choice
  // ===========================================================================

  // A free segment is taken before any other candidate. An arriving part
  // takes a free segment only, because a stale one may still be found by a
  // lookup of the stage in flight, and only the stage replaces a stale one.
  logic [SEGMENTS-1:0] candidate;
  logic [SEGMENTS-1:0] free_candidate;
  logic                free_any;
  logic [5:0]          victim_pointer;
  logic [5:0]          victim_pick;
  logic                victim_pick_found;
  logic [5:0]          victim;
  logic                victim_found;
  logic                victim_free;
  logic                victim_ready;

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      candidate[segment]      = (segment_outstanding[segment] == '0)
                             && (!segment_valid[segment] || !live_epochs[segment_epoch[segment]]);
      free_candidate[segment] = (segment_outstanding[segment] == '0) && !segment_valid[segment];
    end
  end

  // The choice between the two sets is a cycle old, which at worst finds no
  // victim for a cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_any <= 1'b0;
    end else begin
      free_any <= |free_candidate;
    end
  end

  txe_first_set #(
    .WIDTH (SEGMENTS)
  ) u_victim_pick (
    .request (free_any ? free_candidate : candidate),
    .start   (victim_pointer),
    .index   (victim_pick),
    .found   (victim_pick_found)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      victim_found <= 1'b0;
      victim_free  <= 1'b0;
    end else begin
      victim_found <= victim_pick_found;
      victim_free  <= free_any;
    end
  end

  always_ff @(posedge clk) begin
    victim <= victim_pick;
  end

  assign victim_ready = victim_found && !table_changed;

  // ===========================================================================
  // Room for reads ahead
  // ===========================================================================

  // Free segments and the parts in flight that still need one, counted over
  // two cycles each. A read ahead is issued only while the free segments and
  // an allowance for those the walker frees during the read cover both.
  logic [7:0][3:0] free_group;
  logic [6:0]      free_count;
  logic [7:0][2:0] unbound_group;
  logic [5:0]      unbound_count;
  logic            room;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      free_group[group]    <= 4'($countones(free_candidate[group*8 +: 8]));
      unbound_group[group] <= read_table_valid[group]
                            ? 3'($countones(read_table_live[group] & ~read_table_bound[group])) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] free_sum;
    logic [5:0] unbound_sum;
    free_sum    = '0;
    unbound_sum = '0;
    for (int group = 0; group < 8; group++) begin
      free_sum    = free_sum + 7'(free_group[group]);
      unbound_sum = unbound_sum + 6'(unbound_group[group]);
    end
    free_count    <= free_sum;
    unbound_count <= unbound_sum;
  end

  always_ff @(posedge clk) begin
    room <= ({1'b0, free_count} + ALLOWANCE) >= ({2'b0, unbound_count} + 8'd4);
  end

  // ===========================================================================
  // Avail stage
  // ===========================================================================

  typedef enum logic [3:0] {
    STAGE_IDLE,
    STAGE_LOOKUP,
    STAGE_SELECT,
    STAGE_CHECK,
    STAGE_BIND,
    STAGE_LIMITS,
    STAGE_LENGTH,
    STAGE_ALLOCATE,
    STAGE_NEXT_LOOKUP,
    STAGE_NEXT_CHECK,
    STAGE_ISSUE,
    STAGE_DONE
  } stage_state_t;

  stage_state_t stage_state;

  logic [8:0]       stage_queue;
  logic [15:0]      stage_position;
  logic [4:0]       stage_count;
  logic [15:0]      stage_known;
  logic [3:0]       stage_size_log2;
  logic [6:0]       stage_sequence;
  logic [15:0]      stage_end;
  logic [15:0]      stage_reach;
  logic             stage_reach_set;
  logic [10:0]      stage_last_base;
  logic [15:0]      check_position;
  logic             check_in_run;
  logic [5:0]       stage_segment0;
  logic [5:0]       stage_segment1;
  logic             stage_have_first;
  logic [2:0]       bind_read;
  logic [1:0]       bind_part;

  logic [15:0]      read_start;
  logic [7:0]       read_count;
  logic [1:0]       read_part;
  logic [3:0][5:0]  read_segments;
  logic [3:0]       read_bound;
  logic             read_existing;
  logic [5:0]       read_existing_segment;
  logic             read_in_run;
  logic             read_run_second;
  logic [2:0]       read_slot;

  // The stage checks past the run up to its reach, LOW_WATER entries beyond
  // the run's end or K, whichever is nearer. An entry up to the reach that is
  // neither cached nor requested starts a read ahead.
  logic [15:0]      reach_limit;
  logic [15:0]      end_last;

  assign reach_limit = stage_known - stage_end;
  assign end_last    = stage_end - 16'd1;

  // Coverage of the segment that holds check_position
  logic [5:0]       need_end;
  logic [15:0]      check_base_position;
  logic [5:0]       have_end;
  logic             segment_covered;
  logic             read_pending;
  logic             covered;
  logic             bind_needed;
  logic [15:0]      first_missing;
  logic [15:0]      segment_end_position;
  logic             run_complete;
  logic [7:0]       need_sum;

  assign check_base_position  = {check_position[15:5], 5'b0};
  assign need_sum             = {3'b0, check_position[4:0]} + 8'(stage_reach - check_position);
  assign need_end             = (need_sum > 8'd32) ? 6'd32 : need_sum[5:0];
  assign have_end             = selected_requested;
  assign segment_covered      = selected_hit && (have_end >= need_end);
  assign read_pending         = !selected_hit && selected_read_hit;
  assign covered              = segment_covered || (read_pending && !check_in_run);
  assign bind_needed          = read_pending && check_in_run;
  assign first_missing        = (selected_hit && (have_end > {1'b0, check_position[4:0]}))
                              ? (check_base_position + {10'b0, have_end})
                              : check_position;
  assign segment_end_position = check_base_position + 16'd32;
  assign run_complete         = (need_end != 6'd32) || (segment_end_position == stage_reach);

  // Read length limits
  logic [15:0] size_mask;
  logic [15:0] limit_known;
  logic [16:0] limit_ring;
  logic [7:0]  limit_segments;
  logic [16:0] length_pick;
  logic [5:0]  start_offset;
  logic [15:0] limit_known_next;
  logic [16:0] limit_ring_next;

  assign size_mask        = 16'((17'h1 << stage_size_log2) - 17'h1);
  assign start_offset     = {1'b0, read_start[4:0]};
  assign limit_known_next = stage_known - read_start;
  assign limit_ring_next  = (17'h1 << stage_size_log2) - {1'b0, read_start & size_mask};
  assign limit_segments   = 8'd128 - {3'b0, read_start[4:0]};

  always_ff @(posedge clk) begin
    limit_known <= limit_known_next;
    limit_ring  <= limit_ring_next;
  end

  always_comb begin
    length_pick = {1'b0, limit_known};
    if (limit_ring < length_pick) begin
      length_pick = limit_ring;
    end
    if ({9'b0, limit_segments} < length_pick) begin
      length_pick = {9'b0, limit_segments};
    end
  end

  // Segment part j of the read
  logic [10:0] part_base;
  logic [15:0] part_start;
  logic [15:0] read_end;
  logic [15:0] part_fill;
  logic [5:0]  part_requested;
  logic        part_more;
  logic        part_in_run;
  logic [6:0]  read_last_entry;

  // A read that ends at the 16-bit wrap has read_end 0, so the fill is taken
  // modulo 2^16 to avoid a spurious segment past the wrap.
  assign part_base       = read_start[15:5] + {9'b0, read_part};
  assign part_start      = {part_base, 5'b0};
  assign read_end        = read_start + {8'b0, read_count};
  assign part_fill       = read_end - part_start;
  assign part_requested  = (part_fill > 16'd32) ? 6'd32 : part_fill[5:0];
  assign part_more       = part_fill > 16'd32;
  assign part_in_run     = read_in_run && ((read_part == 2'd0) || ((read_part == 2'd1) && read_run_second));
  assign read_last_entry = {2'b0, read_start[4:0]} + read_count[6:0] - 7'd1;

  logic [2:0] read_free_slot;
  logic       read_free_found;
  logic       read_admit;

  always_comb begin
    read_free_found = 1'b0;
    read_free_slot  = '0;
    for (int slot = READS - 1; slot >= 0; slot--) begin
      if (!read_table_valid[slot]) begin
        read_free_found = 1'b1;
        read_free_slot  = 3'(slot);
      end
    end
  end

  assign read_admit = read_free_found && (read_in_run || room);

  // Part of a read that the stage binds, one cycle old
  logic [2:0] bind_copy_read;
  logic [1:0] bind_copy_part;
  logic       bind_copy_open;
  logic       bind_copy_ok;

  always_ff @(posedge clk) begin
    bind_copy_read <= bind_read;
    bind_copy_part <= bind_part;
    bind_copy_open <= read_table_valid[bind_read] && read_table_live[bind_read][bind_part]
                   && !read_table_bound[bind_read][bind_part];
  end

  assign bind_copy_ok = (bind_copy_read == bind_read) && (bind_copy_part == bind_part) && !table_changed;

  // Table update requests from the stage
  logic        stage_touch;
  logic        stage_extend;
  logic        stage_allocate;
  logic        stage_bind;
  logic        stage_wants_victim;
  logic [10:0] stage_allocate_base;
  logic [5:0]  stage_allocate_requested;
  logic [5:0]  stage_allocate_settled;
  logic        stage_issue;
  logic [2:0]  run_epoch;
  logic [5:0]  bind_requested;

  assign run_epoch      = stage_sequence[6:4];
  assign bind_requested = (bind_part == read_table_last_part[bind_read]) ? read_table_last_end[bind_read] : 6'd32;

  always_comb begin
    stage_touch              = 1'b0;
    stage_extend             = 1'b0;
    stage_allocate           = 1'b0;
    stage_bind               = 1'b0;
    stage_wants_victim       = 1'b0;
    stage_allocate_base      = part_base;
    stage_allocate_requested = part_requested;
    stage_allocate_settled   = '0;
    stage_issue              = 1'b0;
    case (stage_state)
      STAGE_CHECK: begin
        stage_touch = segment_covered && check_in_run;
      end
      STAGE_BIND: begin
        stage_wants_victim       = bind_copy_open;
        stage_bind               = bind_copy_ok && bind_copy_open && victim_ready;
        stage_allocate           = stage_bind;
        stage_allocate_base      = check_position[15:5];
        stage_allocate_requested = bind_requested;
        stage_allocate_settled   = (bind_part == 2'd0) ? {1'b0, read_table_offset[bind_read]} : 6'd0;
      end
      STAGE_ALLOCATE: begin
        if (read_existing) begin
          stage_extend = (segment_outstanding[read_existing_segment] != 2'd3);
        end else if (read_in_run) begin
          stage_wants_victim     = 1'b1;
          stage_allocate         = victim_ready;
          stage_allocate_settled = start_offset;
        end
      end
      STAGE_NEXT_CHECK: begin
        if (!key_hit && !read_hit && part_in_run) begin
          stage_wants_victim = 1'b1;
          stage_allocate     = victim_ready;
        end
      end
      STAGE_ISSUE: begin
        stage_issue = job_ready;
      end
      default: begin
      end
    endcase
  end

  assign run_ready = (stage_state == STAGE_IDLE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_state <= STAGE_IDLE;
    end else begin
      case (stage_state)
        STAGE_IDLE: begin
          if (run_valid) begin
            stage_state <= STAGE_LOOKUP;
          end
        end
        STAGE_LOOKUP: begin
          stage_state <= STAGE_SELECT;
        end
        STAGE_SELECT: begin
          stage_state <= STAGE_CHECK;
        end
        STAGE_CHECK: begin
          if (covered && run_complete) begin
            stage_state <= STAGE_DONE;
          end else if (covered) begin
            stage_state <= STAGE_LOOKUP;
          end else if (bind_needed) begin
            stage_state <= STAGE_BIND;
          end else begin
            stage_state <= STAGE_LIMITS;
          end
        end
        // A part that was dropped or bound meanwhile is looked up again.
        STAGE_BIND: begin
          if (bind_copy_ok && (!bind_copy_open || victim_ready)) begin
            stage_state <= STAGE_LOOKUP;
          end
        end
        STAGE_LIMITS: begin
          stage_state <= STAGE_LENGTH;
        end
        // A read ahead that finds no read slot or no room is given up. When it
        // would have started in a segment of the run, that segment is checked
        // again up to the run's end.
        STAGE_LENGTH: begin
          if (read_admit) begin
            stage_state <= STAGE_ALLOCATE;
          end else if (!read_in_run) begin
            stage_state <= check_in_run ? STAGE_LOOKUP : STAGE_DONE;
          end
        end
        STAGE_ALLOCATE: begin
          if ((read_existing && stage_extend) || (!read_existing && (!read_in_run || stage_allocate))) begin
            stage_state <= part_more ? STAGE_NEXT_LOOKUP : STAGE_ISSUE;
          end
        end
        STAGE_NEXT_LOOKUP: begin
          stage_state <= STAGE_NEXT_CHECK;
        end
        // A read is cut before a part that is cached or requested already, and
        // before a part of the run that finds no segment, because waiting for
        // the walker to free one would stop every run behind it.
        STAGE_NEXT_CHECK: begin
          if (key_hit || read_hit || (part_in_run && !victim_found)) begin
            stage_state <= STAGE_ISSUE;
          end else if (!part_in_run || stage_allocate) begin
            stage_state <= part_more ? STAGE_NEXT_LOOKUP : STAGE_ISSUE;
          end
        end
        STAGE_ISSUE: begin
          if (job_ready) begin
            stage_state <= STAGE_LOOKUP;
          end
        end
        STAGE_DONE: begin
          if (done_ready) begin
            stage_state <= STAGE_IDLE;
          end
        end
        default: begin
          stage_state <= STAGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (stage_state)
      STAGE_IDLE: begin
        stage_queue      <= run_queue;
        stage_position   <= run_position;
        stage_count      <= run_count;
        stage_known      <= run_known;
        stage_size_log2  <= run_size_log2;
        stage_sequence   <= run_sequence;
        stage_end        <= run_position + {11'b0, run_count};
        stage_reach_set  <= 1'b0;
        check_position   <= run_position;
        stage_have_first <= 1'b0;
        key_queue        <= run_queue;
        key_base         <= run_position[15:5];
      end
      STAGE_LOOKUP: begin
        if (!stage_reach_set) begin
          stage_reach     <= (reach_limit < LOW_WATER) ? stage_known : stage_end + LOW_WATER;
          stage_last_base <= end_last[15:5];
          stage_reach_set <= 1'b1;
        end
      end
      STAGE_SELECT: begin
        check_in_run <= 16'(check_position - stage_position) < {11'b0, stage_count};
      end
      STAGE_CHECK: begin
        if (covered) begin
          if (segment_covered && check_in_run) begin
            if (!stage_have_first) begin
              stage_segment0   <= selected_segment;
              stage_have_first <= 1'b1;
            end
            stage_segment1 <= selected_segment;
          end
          check_position <= segment_end_position;
          key_base       <= segment_end_position[15:5];
        end else if (bind_needed) begin
          bind_read <= selected_read;
          bind_part <= selected_part;
        end else begin
          read_start            <= first_missing;
          read_existing         <= selected_hit;
          read_existing_segment <= selected_segment;
        end
      end
      STAGE_LIMITS: begin
        read_in_run     <= 16'(read_start - stage_position) < {11'b0, stage_count};
        read_run_second <= stage_last_base != read_start[15:5];
      end
      STAGE_LENGTH: begin
        read_count <= length_pick[7:0];
        read_part  <= '0;
        read_slot  <= read_free_slot;
        read_bound <= '0;
        if (!read_admit && !read_in_run) begin
          stage_reach <= stage_end;
        end
      end
      STAGE_ALLOCATE: begin
        if ((read_existing && stage_extend) || (!read_existing && (!read_in_run || stage_allocate))) begin
          read_segments[0] <= read_existing ? read_existing_segment : victim;
          read_bound[0]    <= read_existing || stage_allocate;
          read_part        <= 2'd1;
          key_base         <= part_base + 11'd1;
        end
      end
      STAGE_NEXT_CHECK: begin
        if (key_hit || read_hit || (part_in_run && !victim_found)) begin
          read_count <= 8'(part_start - read_start);
        end else if (!part_in_run || stage_allocate) begin
          read_segments[read_part] <= victim;
          read_bound[read_part]    <= stage_allocate;
          read_part                <= read_part + 1'b1;
          key_base                 <= part_base + 11'd1;
        end
      end
      STAGE_ISSUE: begin
        key_base <= check_position[15:5];
      end
      default: begin
      end
    endcase
  end

  assign job_valid     = (stage_state == STAGE_ISSUE);
  assign job_queue     = stage_queue;
  assign job_position  = read_start;
  assign job_count     = read_count;
  assign job_size_log2 = stage_size_log2;
  assign job_read      = read_slot;

  assign done_valid     = (stage_state == STAGE_DONE);
  assign done_queue     = stage_queue;
  assign done_position  = stage_position;
  assign done_count     = stage_count;
  assign done_known     = stage_known;
  assign done_size_log2 = stage_size_log2;
  assign done_sequence  = stage_sequence;
  assign done_segment0  = stage_segment0;
  assign done_segment1  = stage_segment1;

  // ===========================================================================
  // Beat buffer
  // ===========================================================================

  logic [2:0][511:0] buffer_data;
  logic [2:0][2:0]   buffer_read;
  logic [2:0]        buffer_last;
  logic [1:0]        buffer_write_pointer;
  logic [1:0]        buffer_read_pointer;
  logic [1:0]        buffer_count;
  logic              buffer_pop;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_count         <= '0;
    end else begin
      if (beat_valid) begin
        buffer_write_pointer <= next_pointer(buffer_write_pointer);
      end
      if (buffer_pop) begin
        buffer_read_pointer <= next_pointer(buffer_read_pointer);
      end
      buffer_count <= buffer_count + {1'b0, beat_valid} - {1'b0, buffer_pop};
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_beat
    logic         beat_clock;
    logic [511:0] data;
    logic [2:0]   read;
    logic         last;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && (buffer_write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      data <= beat_data;
      read <= beat_read;
      last <= beat_last;
    end

    assign buffer_data[entry] = data;
    assign buffer_read[entry] = read;
    assign buffer_last[entry] = last;
  end

  // ===========================================================================
  // Fill engine
  // ===========================================================================

  typedef enum logic [3:0] {
    FILL_IDLE,
    FILL_BIND_A,
    FILL_BIND_B,
    FILL_FIRST_READ,
    FILL_FIRST_CAPTURE,
    FILL_LAST_READ,
    FILL_LAST_CAPTURE,
    FILL_STREAM,
    FILL_DONE
  } fill_state_t;

  fill_state_t fill_state;

  logic [511:0] rotate;
  logic         rotate_clock;
  logic         rotate_load;
  logic         rotate_step;
  logic [2:0]   fill_read;
  logic         fill_last;
  logic [1:0]   fill_part;
  logic         fill_crosses;
  logic         fill_skip;
  logic         fill_keep_b;
  logic [8:0]   fill_queue;
  logic [10:0]  fill_base;
  logic [1:0]   fill_last_part;
  logic [5:0]   fill_last_end;
  logic [2:0]   fill_epoch;
  logic [5:0]   fill_segment_a;
  logic [5:0]   fill_segment_b;
  logic [4:0]   fill_offset;
  logic [4:0]   fill_word;
  logic [4:0]   fill_first_word;
  logic [4:0]   fill_last_word;
  logic         fill_last_odd;
  logic [15:0]  first_old;
  logic [15:0]  last_old;
  logic [2:0]   load_read;
  logic [7:0]   load_remaining;
  logic [1:0]   load_beat;
  logic [5:0]   load_length;
  logic [5:0]   load_last_entry;
  logic         first_partial;
  logic         last_partial;

  assign buffer_pop      = (fill_state == FILL_IDLE) && (buffer_count != '0);
  assign rotate_load     = buffer_pop;
  assign load_read       = buffer_read[buffer_read_pointer];
  assign load_remaining  = read_table_remaining[load_read];
  assign load_beat       = read_table_beat[load_read];
  assign load_length     = (load_remaining > 8'd32) ? 6'd32 : load_remaining[5:0];
  assign load_last_entry = {1'b0, read_table_offset[load_read]} + load_length - 6'd1;

  // Only the first word can lack its low entry and only the last word its
  // high entry. Such a word is read first and its other half written back.
  assign first_partial = fill_offset[0];
  assign last_partial  = !fill_last_odd;

  txe_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_load || rotate_step),
    .test_enable (scan_en),
    .gated_clk   (rotate_clock)
  );

  // The register turns by eight entries a step, so the four words of the
  // step always sit at the low end whatever the start offset was.
  always_ff @(posedge rotate_clock) begin
    if (rotate_load) begin
      rotate <= buffer_data[buffer_read_pointer];
    end else begin
      rotate <= {rotate[127:0], rotate[511:128]};
    end
  end

  // Binding of the beat's segment A (its own part) and segment B (the next
  // part, which a beat reaches when the read starts inside a segment)
  logic       fill_binding;
  logic [1:0] fill_bind_part;
  logic [2:0] fill_copy_read;
  logic [1:0] fill_copy_part;
  logic       fill_copy_bound;
  logic       fill_copy_live;
  logic [5:0] fill_copy_segment;
  logic       fill_copy_ok;
  logic       fill_wants_victim;
  logic       fill_allocate;
  logic       fill_drop;
  logic [5:0] fill_bind_end;

  assign fill_binding   = (fill_state == FILL_BIND_A) || ((fill_state == FILL_BIND_B) && fill_crosses);
  assign fill_bind_part = (fill_state == FILL_BIND_B) ? fill_part + 2'd1 : fill_part;
  assign fill_bind_end  = (fill_bind_part == fill_last_part) ? fill_last_end : 6'd32;

  always_ff @(posedge clk) begin
    fill_copy_read    <= fill_read;
    fill_copy_part    <= fill_bind_part;
    fill_copy_bound   <= read_table_bound[fill_read][fill_bind_part];
    fill_copy_live    <= read_table_live[fill_read][fill_bind_part];
    fill_copy_segment <= read_table_segments[fill_read][fill_bind_part];
  end

  assign fill_copy_ok      = (fill_copy_read == fill_read) && (fill_copy_part == fill_bind_part) && !table_changed;
  assign fill_wants_victim = fill_binding && fill_copy_ok && fill_copy_live && !fill_copy_bound;
  assign fill_allocate     = fill_wants_victim && victim_ready && victim_free && !stage_wants_victim;
  assign fill_drop         = fill_wants_victim && !stage_allocate && !(victim_found && victim_free);

  always_ff @(posedge clk) begin
    if (rotate_load) begin
      fill_read       <= load_read;
      fill_last       <= buffer_last[buffer_read_pointer];
      fill_part       <= load_beat;
      fill_crosses    <= load_last_entry[5];
      fill_keep_b     <= load_last_entry[5];
      fill_skip       <= 1'b0;
      fill_queue      <= read_table_queue[load_read];
      fill_base       <= read_table_base[load_read];
      fill_last_part  <= read_table_last_part[load_read];
      fill_last_end   <= read_table_last_end[load_read];
      fill_epoch      <= read_table_epoch[load_read];
      fill_offset     <= read_table_offset[load_read];
      fill_first_word <= {1'b0, read_table_offset[load_read][4:1]};
      fill_word       <= {1'b0, read_table_offset[load_read][4:1]};
      fill_last_word  <= load_last_entry[5:1];
      fill_last_odd   <= load_last_entry[0];
    end else if (rotate_step) begin
      fill_word <= fill_word + 5'd4;
    end else if (fill_binding && fill_copy_ok) begin
      if (fill_state == FILL_BIND_A) begin
        if (fill_copy_bound || fill_allocate) begin
          fill_segment_a <= fill_copy_bound ? fill_copy_segment : victim;
        end else if (!fill_copy_live || fill_drop) begin
          fill_skip <= 1'b1;
        end
      end else begin
        if (fill_copy_bound || fill_allocate) begin
          fill_segment_b <= fill_copy_bound ? fill_copy_segment : victim;
        end else if (!fill_copy_live || fill_drop) begin
          fill_keep_b    <= 1'b0;
          fill_last_word <= 5'd15;
          fill_last_odd  <= 1'b1;
        end
      end
    end
  end

  // Words of a step
  logic             readers_active;
  logic             fill_reading;
  logic             fill_writing;
  logic             fill_stream_last;
  logic [4:0]       read_word;
  logic [3:0][15:0] tap_low;
  logic [3:0][15:0] tap_high;
  logic [3:0]       bank_word_valid;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][7:0]  bank_fill_address;

  assign read_word        = ((fill_state == FILL_FIRST_READ) || (fill_state == FILL_FIRST_CAPTURE))
                          ? fill_first_word : fill_last_word;
  assign fill_reading     = !readers_active && ((fill_state == FILL_FIRST_READ) || (fill_state == FILL_LAST_READ));
  assign fill_writing     = !readers_active && (fill_state == FILL_STREAM);
  assign fill_stream_last = (fill_last_word - fill_word) < 5'd4;
  assign rotate_step      = fill_writing;

  // The entry index wraps with % 32 rather than a 5'() cast, because the cast
  // keeps the sign of int and word 0 would then select bit -16, an X.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      tap_low[word]  = fill_offset[0] ? rotate[((2*word + 31) % 32)*16 +: 16] : rotate[(2*word)*16 +: 16];
      tap_high[word] = fill_offset[0] ? rotate[(2*word)*16 +: 16] : rotate[(2*word + 1)*16 +: 16];
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0]  step_index;
      logic [4:0]  word;
      logic        low_valid;
      logic        high_valid;
      logic [5:0]  segment;
      step_index              = 2'(bank) - fill_word[1:0];
      word                    = fill_word + {3'b0, step_index};
      bank_word_valid[bank]   = (word - fill_first_word) <= (fill_last_word - fill_first_word);
      low_valid               = !((word == fill_first_word) && first_partial);
      high_valid              = !((word == fill_last_word) && last_partial);
      bank_write_data[bank]   = {high_valid ? tap_high[step_index] : last_old,
                                 low_valid ? tap_low[step_index] : first_old};
      segment                 = word[4] ? fill_segment_b : fill_segment_a;
      bank_fill_address[bank] = {segment, word[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (rotate_load) begin
            fill_state <= FILL_BIND_A;
          end
        end
        // A beat whose own part is not bound and cannot be is passed over.
        FILL_BIND_A: begin
          if (fill_copy_ok) begin
            if (fill_copy_bound || fill_allocate) begin
              fill_state <= FILL_BIND_B;
            end else if (!fill_copy_live || fill_drop) begin
              fill_state <= FILL_DONE;
            end
          end
        end
        FILL_BIND_B: begin
          if (!fill_crosses || (fill_copy_ok && (fill_copy_bound || fill_allocate || !fill_copy_live || fill_drop))) begin
            fill_state <= FILL_FIRST_READ;
          end
        end
        FILL_FIRST_READ: begin
          if (!first_partial) begin
            fill_state <= FILL_LAST_READ;
          end else if (fill_reading) begin
            fill_state <= FILL_FIRST_CAPTURE;
          end
        end
        FILL_FIRST_CAPTURE: begin
          fill_state <= FILL_LAST_READ;
        end
        FILL_LAST_READ: begin
          if (!last_partial) begin
            fill_state <= FILL_STREAM;
          end else if (fill_reading) begin
            fill_state <= FILL_LAST_CAPTURE;
          end
        end
        FILL_LAST_CAPTURE: begin
          fill_state <= FILL_STREAM;
        end
        FILL_STREAM: begin
          if (fill_writing && fill_stream_last) begin
            fill_state <= FILL_DONE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic             walker_take;
  logic             head_take;
  logic [7:0]       reader_address;
  logic [7:0]       read_word_address;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_data;

  assign walker_take       = walker_row_request;
  assign head_take         = head_row_request && !walker_row_request;
  assign readers_active    = walker_take || head_take;
  assign walker_row_grant  = walker_take;
  assign head_row_grant    = head_take;
  assign reader_address    = walker_take ? {walker_row_segment, walker_row_index}
                                         : {head_row_segment, head_row_index};
  assign read_word_address = {read_word[4] ? fill_segment_b : fill_segment_a, read_word[3:2]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_here;

    assign read_here          = fill_reading && (read_word[1:0] == 2'(bank));
    assign bank_write[bank]   = fill_writing && bank_word_valid[bank];
    assign bank_enable[bank]  = readers_active || read_here || bank_write[bank];
    assign bank_address[bank] = readers_active ? reader_address
                              : (fill_writing ? bank_fill_address[bank] : read_word_address);

    txe_sram_1rw #(
      .MACRO ("fakeram7_256x32"),
      .WIDTH (32),
      .DEPTH (256)
    ) u_avail_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_data[bank])
    );
  end

  assign row_data = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walker_row_data_valid <= 1'b0;
      head_row_data_valid   <= 1'b0;
    end else begin
      walker_row_data_valid <= walker_take;
      head_row_data_valid   <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_FIRST_CAPTURE) begin
      first_old <= bank_data[read_word[1:0]][15:0];
    end
    if (fill_state == FILL_LAST_CAPTURE) begin
      last_old <= bank_data[read_word[1:0]][31:16];
    end
  end

  // ===========================================================================
  // Beat completion
  // ===========================================================================

  // Segment A of a beat is always complete when the beat is. Segment B is
  // complete only with the read's last beat, since the next beat starts in it.
  logic fill_done;
  logic release_a;
  logic release_b;

  assign fill_done    = (fill_state == FILL_DONE);
  assign release_a    = fill_done && !fill_skip;
  assign release_b    = fill_done && !fill_skip && fill_last && fill_keep_b;
  assign beat_drained = fill_done;

  // ===========================================================================
  // Read table update
  // ===========================================================================

  logic       table_bind;
  logic [2:0] table_bind_read;
  logic [1:0] table_bind_part;

  assign table_bind      = stage_bind || fill_allocate;
  assign table_bind_read = stage_bind ? bind_read : fill_read;
  assign table_bind_part = stage_bind ? bind_part : fill_bind_part;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_table_valid <= '0;
    end else begin
      for (int slot = 0; slot < READS; slot++) begin
        if (stage_issue && (read_slot == 3'(slot))) begin
          read_table_valid[slot] <= 1'b1;
        end else if (fill_done && fill_last && (fill_read == 3'(slot))) begin
          read_table_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READS; slot++) begin
      if (stage_issue && (read_slot == 3'(slot))) begin
        read_table_queue[slot]     <= stage_queue;
        read_table_base[slot]      <= read_start[15:5];
        read_table_segments[slot]  <= read_segments;
        read_table_bound[slot]     <= read_bound;
        read_table_live[slot]      <= 4'((5'h2 << read_last_entry[6:5]) - 5'h1);
        read_table_offset[slot]    <= read_start[4:0];
        read_table_remaining[slot] <= read_count;
        read_table_beat[slot]      <= '0;
        read_table_last_part[slot] <= read_last_entry[6:5];
        read_table_last_end[slot]  <= {1'b0, read_last_entry[4:0]} + 6'd1;
        read_table_epoch[slot]     <= run_epoch;
      end else begin
        if (fill_done && (fill_read == 3'(slot))) begin
          read_table_remaining[slot] <= read_table_remaining[slot] - 8'd32;
          read_table_beat[slot]      <= read_table_beat[slot] + 1'b1;
        end
        if (table_bind && (table_bind_read == 3'(slot))) begin
          read_table_segments[slot][table_bind_part] <= victim;
          read_table_bound[slot][table_bind_part]    <= 1'b1;
        end
        if (fill_drop && (fill_read == 3'(slot))) begin
          read_table_live[slot] <= read_table_live[slot] & 4'((5'h1 << fill_bind_part) - 5'h1);
        end else if (queue_clear_valid && (read_table_queue[slot] == queue_clear_queue)) begin
          read_table_live[slot] <= '0;
        end
      end
    end
  end

  // ===========================================================================
  // Segment table update
  // ===========================================================================

  logic        allocate;
  logic [8:0]  allocate_queue;
  logic [10:0] allocate_base;
  logic [5:0]  allocate_requested;
  logic [5:0]  allocate_settled;
  logic [2:0]  allocate_epoch;

  assign allocate           = stage_allocate || fill_allocate;
  assign allocate_queue     = stage_allocate ? stage_queue : fill_queue;
  assign allocate_base      = stage_allocate ? stage_allocate_base : fill_base + {9'b0, fill_bind_part};
  assign allocate_requested = stage_allocate ? stage_allocate_requested : fill_bind_end;
  assign allocate_settled   = stage_allocate ? stage_allocate_settled
                            : ((fill_bind_part == 2'd0) ? {1'b0, fill_offset} : 6'd0);
  assign allocate_epoch     = stage_allocate ? run_epoch : fill_epoch;

  assign table_change = allocate || stage_extend || stage_touch || fill_drop || queue_clear_valid || stage_issue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      victim_pointer <= '0;
    end else if (allocate) begin
      victim_pointer <= victim + 1'b1;
    end
  end

  logic [SEGMENTS-1:0] allocate_select;
  logic [SEGMENTS-1:0] extend_select;
  logic [SEGMENTS-1:0] touch_select;
  logic [SEGMENTS-1:0] free_select;
  logic [SEGMENTS-1:0] release_a_select;
  logic [SEGMENTS-1:0] release_b_select;

  txe_decoder #(.BITS (6)) u_allocate_decode  (.index (victim),                .enable (allocate),           .select (allocate_select));
  txe_decoder #(.BITS (6)) u_extend_decode    (.index (read_existing_segment), .enable (stage_extend),       .select (extend_select));
  txe_decoder #(.BITS (6)) u_touch_decode     (.index (selected_segment),      .enable (stage_touch),        .select (touch_select));
  txe_decoder #(.BITS (6)) u_free_decode      (.index (segment_free_segment),  .enable (segment_free_valid), .select (free_select));
  txe_decoder #(.BITS (6)) u_release_a_decode (.index (fill_segment_a),        .enable (release_a),          .select (release_a_select));
  txe_decoder #(.BITS (6)) u_release_b_decode (.index (fill_segment_b),        .enable (release_b),          .select (release_b_select));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      segment_valid       <= '0;
      segment_outstanding <= '0;
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        logic increment;
        logic decrement;
        increment = allocate_select[segment] || extend_select[segment];
        decrement = release_a_select[segment] || release_b_select[segment];
        if (allocate_select[segment]) begin
          segment_valid[segment]       <= 1'b1;
          segment_outstanding[segment] <= 2'd1;
        end else begin
          if (free_select[segment]
              || (queue_clear_valid && (segment_queue[segment] == queue_clear_queue))) begin
            segment_valid[segment] <= 1'b0;
          end
          if (increment && !decrement) begin
            segment_outstanding[segment] <= segment_outstanding[segment] + 1'b1;
          end else if (decrement && !increment) begin
            segment_outstanding[segment] <= segment_outstanding[segment] - 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (allocate_select[segment]) begin
        segment_queue[segment]     <= allocate_queue;
        segment_base[segment]      <= allocate_base;
        segment_requested[segment] <= allocate_requested;
        segment_settled[segment]   <= allocate_settled;
        segment_epoch[segment]     <= allocate_epoch;
      end else begin
        if (extend_select[segment]) begin
          segment_requested[segment] <= part_requested;
          segment_epoch[segment]     <= run_epoch;
        end else if (touch_select[segment]) begin
          segment_epoch[segment] <= run_epoch;
        end
        if ((release_a_select[segment] || release_b_select[segment])
            && (segment_outstanding[segment] == 2'd1) && !extend_select[segment]) begin
          segment_settled[segment] <= segment_requested[segment];
        end
      end
    end
  end

endmodule
