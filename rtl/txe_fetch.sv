// =============================================================================
// txe_fetch.sv   Run FIFOs, head stage, read requests, tag table
// =============================================================================

module txe_fetch #(
  parameter int READS_IN_FLIGHT = 32,
  parameter int RUN_SLOTS       = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // host reads
  output logic         host_rreq_valid,
  output logic [63:0]  host_rreq_addr,
  output logic [8:0]   host_rreq_len,
  output logic [5:0]   host_rreq_tag,
  input  logic         host_rreq_credit,
  input  logic         host_rdata_valid,
  input  logic [5:0]   host_rdata_tag,
  input  logic         host_rdata_last,
  input  logic [511:0] host_rdata_data,
  output logic         host_rdata_credit,

  // claimed runs
  input  logic         claim_valid,
  input  logic [8:0]   claim_queue,
  input  logic [15:0]  claim_position,
  input  logic [4:0]   claim_count,
  input  logic [15:0]  claim_known,
  input  logic [3:0]   claim_size_log2,
  output logic         run_slot_free,
  output logic [6:0]   next_sequence,

  // avail stage
  output logic         avail_run_valid,
  input  logic         avail_run_ready,
  output logic [8:0]   avail_run_queue,
  output logic [15:0]  avail_run_position,
  output logic [4:0]   avail_run_count,
  output logic [15:0]  avail_run_known,
  output logic [3:0]   avail_run_size_log2,
  output logic [6:0]   avail_run_sequence,
  input  logic         avail_done_valid,
  output logic         avail_done_ready,
  input  logic [8:0]   avail_done_queue,
  input  logic [15:0]  avail_done_position,
  input  logic [4:0]   avail_done_count,
  input  logic [15:0]  avail_done_known,
  input  logic [3:0]   avail_done_size_log2,
  input  logic [6:0]   avail_done_sequence,
  input  logic [5:0]   avail_done_segment0,
  input  logic [5:0]   avail_done_segment1,
  input  logic         avail_job_valid,
  output logic         avail_job_ready,
  input  logic [8:0]   avail_job_queue,
  input  logic [15:0]  avail_job_position,
  input  logic [7:0]   avail_job_count,
  input  logic [3:0]   avail_job_size_log2,
  input  logic [2:0]   avail_job_read,
  output logic         avail_beat_valid,
  output logic [2:0]   avail_beat_read,
  output logic         avail_beat_last,
  output logic [511:0] beat_data,
  input  logic         avail_beat_drained,
  output logic [5:0]   settled_segment0,
  output logic [5:0]   settled_segment1,
  input  logic [5:0]   settled_end0,
  input  logic [5:0]   settled_end1,

  // head-stage rows
  output logic         head_row_request,
  output logic [5:0]   head_row_segment,
  output logic [1:0]   head_row_index,
  input  logic         head_row_grant,
  input  logic         head_row_data_valid,
  input  logic [127:0] row_data,

  // descriptor cache
  output logic         head_lookup_valid,
  input  logic         head_lookup_ready,
  output logic [8:0]   head_lookup_queue,
  output logic [10:0]  head_lookup_group,
  output logic [15:0]  head_lookup_position,
  output logic [15:0]  head_lookup_known,
  output logic [3:0]   head_lookup_size_log2,
  output logic [3:0]   head_lookup_epoch,
  input  logic         desc_job_valid,
  output logic         desc_job_ready,
  output logic         desc_job_space,
  input  logic [8:0]   desc_job_queue,
  input  logic [5:0]   desc_job_slot,
  input  logic [10:0]  desc_job_group,
  input  logic [3:0]   desc_job_size_log2,
  input  logic         desc_drop_valid,
  input  logic [5:0]   desc_drop_slot,
  output logic         desc_fill_valid,
  output logic         desc_fill_dropped,
  output logic [5:0]   desc_fill_slot,
  output logic [1:0]   desc_fill_beat,
  output logic         desc_fill_last,

  // runs to the walker
  output logic         walk_run_valid,
  input  logic         walk_run_ready,
  output logic [8:0]   walk_run_queue,
  output logic [15:0]  walk_run_position,
  output logic [4:0]   walk_run_count,
  output logic [15:0]  walk_run_known,
  output logic [3:0]   walk_run_size_log2,
  output logic [6:0]   walk_run_sequence,
  output logic [5:0]   walk_run_segment0,
  output logic [5:0]   walk_run_segment1,

  // queue context
  output logic         ctx_front_valid,
  input  logic         ctx_front_ready,
  output logic [8:0]   ctx_front_queue,
  input  logic         ctx_front_resp_valid,
  input  logic [63:0]  ctx_front_resp_desc_addr,
  input  logic [63:0]  ctx_front_resp_avail_addr,

  // event reads of the completion unit
  input  logic         evt_rreq_valid,
  output logic         evt_rreq_ready,
  input  logic [63:0]  evt_rreq_addr,
  input  logic [5:0]   evt_rreq_tag,
  output logic         evt_rdata_valid,
  output logic [5:0]   evt_rdata_tag,
  output logic [15:0]  evt_rdata_value,

  input  logic [8:0]   quiesce_queue,
  output logic         quiet
);

  localparam int TAGS          = READS_IN_FLIGHT;
  localparam int TAG_BITS      = $clog2(TAGS);
  // Each run FIFO covers one host latency of runs of 16 at the full rate
  // (670 x R / 32 cycles at 24 cycles a run, about 0.9 R runs). A deeper walk
  // FIFO lets the head stage run further ahead than the 64 slots can hold,
  // and the slots then thrash.
  localparam int ENTRY_DEPTH   = READS_IN_FLIGHT;
  localparam int WALK_DEPTH    = READS_IN_FLIGHT;
  localparam int CLAIM_BITS    = 57;
  localparam int RUN_BITS      = 69;
  localparam int AVAIL_JOBS    = 2;
  localparam int DESC_JOBS     = 4;
  localparam int REQUESTS      = 5;
  localparam int REQUEST_BITS  = 89;
  localparam int BEAT_BUFFER   = 4;
  localparam logic KIND_AVAIL  = 1'b0;
  localparam logic KIND_DESC   = 1'b1;

  // ===========================================================================
  // Claim FIFO and run sequence
  // ===========================================================================

  logic                  claim_empty;
  logic [CLAIM_BITS-1:0] claim_head;
  logic                  claim_pop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_sequence <= '0;
    end else if (claim_valid) begin
      next_sequence <= next_sequence + 1'b1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic                                 claim_fifo_full;
  logic [$clog2(RUN_SLOTS+1)-1:0]       claim_fifo_count;
  logic [RUN_SLOTS-1:0]                 claim_fifo_occupied;
  logic [RUN_SLOTS-1:0][CLAIM_BITS-1:0] claim_fifo_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (CLAIM_BITS),
    .DEPTH (RUN_SLOTS)
  ) u_claim_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (claim_valid),
    .push_data  ({claim_queue, claim_position, claim_count, claim_known, claim_size_log2, next_sequence}),
    .pop        (claim_pop),
    .pop_data   (claim_head),
    .empty      (claim_empty),
    .full       (claim_fifo_full),
    .count      (claim_fifo_count),
    .occupied   (claim_fifo_occupied),
    .entries    (claim_fifo_entries)
  );

  assign avail_run_valid     = !claim_empty;
  assign claim_pop           = avail_run_valid && avail_run_ready;
  assign run_slot_free       = claim_pop;
  assign avail_run_queue     = claim_head[56:48];
  assign avail_run_position  = claim_head[47:32];
  assign avail_run_count     = claim_head[31:27];
  assign avail_run_known     = claim_head[26:11];
  assign avail_run_size_log2 = claim_head[10:7];
  assign avail_run_sequence  = claim_head[6:0];

  // ===========================================================================
  // Runs waiting for their avail entries
  // ===========================================================================

  logic                entry_full;
  logic                entry_empty;
  logic [RUN_BITS-1:0] entry_head;
  logic                entry_pop;

  assign avail_done_ready = !entry_full;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(ENTRY_DEPTH+1)-1:0]     entry_fifo_count;
  logic [ENTRY_DEPTH-1:0]               entry_fifo_occupied;
  logic [ENTRY_DEPTH-1:0][RUN_BITS-1:0] entry_fifo_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (RUN_BITS),
    .DEPTH (ENTRY_DEPTH)
  ) u_entry_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (avail_done_valid && avail_done_ready),
    .push_data  ({avail_done_queue, avail_done_position, avail_done_count, avail_done_known,
                  avail_done_size_log2, avail_done_sequence, avail_done_segment0, avail_done_segment1}),
    .pop        (entry_pop),
    .pop_data   (entry_head),
    .empty      (entry_empty),
    .full       (entry_full),
    .count      (entry_fifo_count),
    .occupied   (entry_fifo_occupied),
    .entries    (entry_fifo_entries)
  );

  // ===========================================================================
  // Head stage
  // ===========================================================================

  logic [4:0]  entry_offset;
  logic [4:0]  entry_count;
  logic [5:0]  entry_reach;
  logic [5:0]  need_first;
  logic [5:0]  need_second;
  logic        entries_settled;
  logic        settled_ready;
  logic        walk_full;
  logic        head_busy;
  logic        handoff;

  assign entry_offset     = entry_head[48:44];
  assign entry_count      = entry_head[43:39];
  assign settled_segment0 = entry_head[11:6];
  assign settled_segment1 = entry_head[5:0];
  assign entry_reach      = {1'b0, entry_offset} + {1'b0, entry_count};
  assign need_first       = (entry_reach > 6'd32) ? 6'd32 : entry_reach;
  assign need_second      = entry_reach - 6'd32;
  assign entries_settled  = (settled_end0 >= need_first)
                         && ((entry_reach <= 6'd32) || (settled_end1 >= need_second));
  assign handoff          = settled_ready && !walk_full && !head_busy;
  assign entry_pop        = handoff;

  // The settled test is registered and counts only while the head entry
  // stays the same. Settled ends only grow while a run pins its segments, so
  // a result one cycle old is still true.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settled_ready <= 1'b0;
    end else begin
      settled_ready <= !entry_empty && !entry_pop && entries_settled;
    end
  end

  // The stage works a row of eight heads at a time and looks up only the
  // heads whose slot differs from the head before them.
  logic [8:0]   lookup_queue;
  logic [15:0]  lookup_known;
  logic [3:0]   lookup_size_log2;
  logic [3:0]   lookup_epoch;
  logic [14:0]  lookup_mask;
  logic [5:0]   lookup_segment0;
  logic [5:0]   lookup_segment1;
  logic [5:0]   row_offset;
  logic [4:0]   row_remaining;
  logic [15:0]  row_position;
  logic         row_waiting;
  logic         row_loaded;
  logic [7:0]   row_change;
  logic [7:0][14:0] row_heads;
  logic [10:0]  last_group;
  logic         first_of_run;
  logic [3:0]   row_count;
  logic [3:0]   row_span;
  logic [2:0]   change_index;
  logic         change_found;
  logic         row_done;

  always_ff @(posedge clk) begin
    if (handoff) begin
      lookup_queue     <= entry_head[68:60];
      lookup_known     <= entry_head[38:23];
      lookup_size_log2 <= entry_head[22:19];
      lookup_epoch     <= entry_head[18:15];
      lookup_mask      <= 15'((17'h1 << entry_head[22:19]) - 17'h1);
      lookup_segment0  <= entry_head[11:6];
      lookup_segment1  <= entry_head[5:0];
    end
  end

  // Row request
  assign head_row_segment = row_offset[5] ? lookup_segment1 : lookup_segment0;
  assign head_row_index   = row_offset[4:3];
  assign head_row_request = head_busy && !row_waiting && !row_loaded;

  // Run entries within this row
  assign row_span  = 4'd8 - {1'b0, row_offset[2:0]};
  assign row_count = ({1'b0, row_remaining} < {2'b0, row_span}) ? 4'(row_remaining) : row_span;

  txe_first_set #(
    .WIDTH (8)
  ) u_change_pick (
    .request (row_change),
    .start   (3'd0),
    .index   (change_index),
    .found   (change_found)
  );

  assign row_done = row_loaded && !change_found;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_busy   <= 1'b0;
      row_waiting <= 1'b0;
      row_loaded  <= 1'b0;
    end else begin
      if (handoff) begin
        head_busy <= 1'b1;
      end else if (row_done && ({1'b0, row_remaining} <= {2'b0, row_count})) begin
        head_busy <= 1'b0;
      end
      if (head_row_request && head_row_grant) begin
        row_waiting <= 1'b1;
      end else if (head_row_data_valid) begin
        row_waiting <= 1'b0;
      end
      if (row_waiting && head_row_data_valid) begin
        row_loaded <= 1'b1;
      end else if (row_done) begin
        row_loaded <= 1'b0;
      end
    end
  end

  // Heads of the row and the slot changes among them
  always_ff @(posedge clk) begin
    if (row_waiting && head_row_data_valid) begin
      for (int entry = 0; entry < 8; entry++) begin
        logic [14:0] head;
        logic [10:0] previous;
        logic        in_run;
        head     = row_data[entry*16 +: 15] & lookup_mask;
        previous = (entry == 0) ? last_group : row_data[(entry-1)*16 + 4 +: 11] & lookup_mask[14:4];
        in_run   = (3'(entry) >= row_offset[2:0])
                && ({1'b0, 3'(entry)} < ({1'b0, row_offset[2:0]} + row_count));
        row_heads[entry]  <= head;
        row_change[entry] <= in_run
                          && ((first_of_run && (3'(entry) == row_offset[2:0]))
                              || ((3'(entry) == row_offset[2:0]) ? (head[14:4] != last_group)
                                                                 : (head[14:4] != previous)));
      end
    end else if (head_lookup_valid && head_lookup_ready) begin
      row_change[change_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      row_offset    <= {1'b0, entry_head[48:44]};
      row_remaining <= entry_head[43:39];
      row_position  <= entry_head[59:44];
      first_of_run  <= 1'b1;
    end else if (row_done) begin
      row_offset    <= row_offset + {2'b0, row_count};
      row_remaining <= row_remaining - {1'b0, row_count};
      row_position  <= row_position + {12'b0, row_count};
      first_of_run  <= 1'b0;
      last_group    <= row_heads[3'({1'b0, row_offset[2:0]} + row_count - 4'd1)][14:4];
    end
  end

  assign head_lookup_valid     = change_found && row_loaded;
  assign head_lookup_queue     = lookup_queue;
  assign head_lookup_group     = row_heads[change_index][14:4];
  assign head_lookup_position  = row_position + {13'b0, change_index - row_offset[2:0]};
  assign head_lookup_known     = lookup_known;
  assign head_lookup_size_log2 = lookup_size_log2;
  assign head_lookup_epoch     = lookup_epoch;

  // ===========================================================================
  // Runs to the walker
  // ===========================================================================

  logic                walk_empty;
  logic [RUN_BITS-1:0] walk_head;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(WALK_DEPTH+1)-1:0]     walk_fifo_count;
  logic [WALK_DEPTH-1:0]               walk_fifo_occupied;
  logic [WALK_DEPTH-1:0][RUN_BITS-1:0] walk_fifo_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (RUN_BITS),
    .DEPTH (WALK_DEPTH)
  ) u_walk_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (handoff),
    .push_data  (entry_head),
    .pop        (walk_run_valid && walk_run_ready),
    .pop_data   (walk_head),
    .empty      (walk_empty),
    .full       (walk_full),
    .count      (walk_fifo_count),
    .occupied   (walk_fifo_occupied),
    .entries    (walk_fifo_entries)
  );

  assign walk_run_valid     = !walk_empty;
  assign walk_run_queue     = walk_head[68:60];
  assign walk_run_position  = walk_head[59:44];
  assign walk_run_count     = walk_head[43:39];
  assign walk_run_known     = walk_head[38:23];
  assign walk_run_size_log2 = walk_head[22:19];
  assign walk_run_sequence  = walk_head[18:12];
  assign walk_run_segment0  = walk_head[11:6];
  assign walk_run_segment1  = walk_head[5:0];

  // ===========================================================================
  // Read jobs
  // ===========================================================================

  logic                         avail_jobs_empty;
  logic                         avail_jobs_full;
  logic [39:0]                  avail_jobs_head;
  logic [AVAIL_JOBS-1:0]        avail_jobs_occupied;
  logic [AVAIL_JOBS-1:0][39:0]  avail_jobs_entries;
  logic                         desc_jobs_empty;
  logic                         desc_jobs_full;
  logic [29:0]                  desc_jobs_head;
  logic [2:0]                   desc_jobs_count;
  logic [DESC_JOBS-1:0]         desc_jobs_occupied;
  logic [DESC_JOBS-1:0][29:0]   desc_jobs_entries;
  logic                         take_avail_job;
  logic                         take_desc_job;

  assign avail_job_ready = !avail_jobs_full;
  assign desc_job_ready  = !desc_jobs_full;
  assign desc_job_space  = (desc_jobs_count <= 3'(DESC_JOBS - 3));

  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(AVAIL_JOBS+1)-1:0] avail_jobs_count;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (40),
    .DEPTH (AVAIL_JOBS)
  ) u_avail_jobs (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (avail_job_valid && avail_job_ready),
    .push_data  ({avail_job_queue, avail_job_position, avail_job_count, avail_job_size_log2, avail_job_read}),
    .pop        (take_avail_job),
    .pop_data   (avail_jobs_head),
    .empty      (avail_jobs_empty),
    .full       (avail_jobs_full),
    .count      (avail_jobs_count),
    .occupied   (avail_jobs_occupied),
    .entries    (avail_jobs_entries)
  );

  txe_fifo #(
    .WIDTH (30),
    .DEPTH (DESC_JOBS)
  ) u_desc_jobs (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (desc_job_valid && desc_job_ready),
    .push_data  ({desc_job_queue, desc_job_slot, desc_job_group, desc_job_size_log2}),
    .pop        (take_desc_job),
    .pop_data   (desc_jobs_head),
    .empty      (desc_jobs_empty),
    .full       (desc_jobs_full),
    .count      (desc_jobs_count),
    .occupied   (desc_jobs_occupied),
    .entries    (desc_jobs_entries)
  );

  // ===========================================================================
  // Read builder: context read
  // ===========================================================================

  // The context answer comes exactly two cycles after acceptance, so a job
  // is started only when the request FIFO is sure to have room for it.
  logic        prefer_desc;
  logic        choose_desc;
  logic        builder_room;
  logic        build1_valid;
  logic        build2_valid;
  logic        build3_valid;
  logic        build4_valid;
  logic [2:0]  request_count;
  logic        ctx_accept;

  assign choose_desc     = !desc_jobs_empty && (avail_jobs_empty || prefer_desc);
  assign builder_room    = ({1'b0, request_count} + {3'b0, build1_valid} + {3'b0, build2_valid}
                            + {3'b0, build3_valid} + {3'b0, build4_valid}) < 4'(REQUESTS);
  assign ctx_front_valid = (!avail_jobs_empty || !desc_jobs_empty) && builder_room;
  assign ctx_front_queue = choose_desc ? desc_jobs_head[29:21] : avail_jobs_head[39:31];
  assign ctx_accept      = ctx_front_valid && ctx_front_ready;
  assign take_desc_job   = ctx_accept && choose_desc;
  assign take_avail_job  = ctx_accept && !choose_desc;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_desc <= 1'b0;
    end else if (ctx_accept) begin
      prefer_desc <= !choose_desc;
    end
  end

  logic        build1_kind;
  logic [8:0]  build1_queue;
  logic [15:0] build1_position;
  logic [7:0]  build1_count;
  logic [3:0]  build1_size_log2;
  logic [5:0]  build1_reference;
  logic [10:0] build1_group;
  logic        build2_kind;
  logic [8:0]  build2_queue;
  logic [7:0]  build2_count;
  logic [3:0]  build2_size_log2;
  logic [5:0]  build2_reference;
  logic [23:0] build2_offset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      build1_valid <= 1'b0;
      build2_valid <= 1'b0;
    end else begin
      build1_valid <= ctx_accept;
      build2_valid <= build1_valid;
    end
  end

  // Offsets within the ring or table, while the context read is out
  logic [15:0] ring_mask;
  logic [23:0] avail_offset;
  logic [23:0] desc_offset;

  assign ring_mask    = 16'((17'h1 << build1_size_log2) - 17'h1);
  assign avail_offset = 24'd4 + {7'b0, build1_position & ring_mask, 1'b0};
  assign desc_offset  = {5'b0, build1_group, 8'b0};

  always_ff @(posedge clk) begin
    build1_kind      <= choose_desc ? KIND_DESC : KIND_AVAIL;
    build1_queue     <= ctx_front_queue;
    build1_position  <= avail_jobs_head[30:15];
    build1_count     <= avail_jobs_head[14:7];
    build1_size_log2 <= choose_desc ? desc_jobs_head[3:0] : avail_jobs_head[6:3];
    build1_reference <= choose_desc ? desc_jobs_head[20:15] : {3'b0, avail_jobs_head[2:0]};
    build1_group     <= desc_jobs_head[14:4];
    build2_kind      <= build1_kind;
    build2_queue     <= build1_queue;
    build2_count     <= build1_count;
    build2_size_log2 <= build1_size_log2;
    build2_reference <= build1_reference;
    build2_offset    <= (build1_kind == KIND_DESC) ? desc_offset : avail_offset;
  end

  // ===========================================================================
  // Read builder: address and length
  // ===========================================================================

  logic [63:0] build_base;
  logic [16:0] build_low;
  logic [16:0] build_low_desc;
  logic [16:0] build_low_avail;
  logic [8:0]  build_length;

  // Both low sums are formed and the kind selects afterwards, because the
  // kind fans out to the whole base select and arrives late. A table offset
  // is a multiple of 256, so its sum leaves the low byte as it is. That
  // shape also keeps synthesis from sharing one adder behind a select again.
  assign build_base      = (build2_kind == KIND_DESC) ? ctx_front_resp_desc_addr : ctx_front_resp_avail_addr;
  assign build_low_desc  = {{1'b0, ctx_front_resp_desc_addr[15:8]} + {1'b0, build2_offset[15:8]},
                            ctx_front_resp_desc_addr[7:0]};
  assign build_low_avail = {1'b0, ctx_front_resp_avail_addr[15:0]} + {1'b0, build2_offset[15:0]};
  assign build_low       = (build2_kind == KIND_DESC) ? build_low_desc : build_low_avail;

  // A descriptor read is min(256, 16 x size) bytes and an avail read two
  // bytes an entry.
  always_comb begin
    if (build2_kind == KIND_DESC) begin
      build_length = (build2_size_log2 >= 4'd4) ? 9'd256 : (9'd16 << build2_size_log2);
    end else begin
      build_length = {build2_count, 1'b0};
    end
  end

  logic        build3_kind;
  logic [8:0]  build3_queue;
  logic [5:0]  build3_reference;
  logic [16:0]      build3_low;
  logic [7:0]       build3_middle;
  logic [7:0]       build3_offset_high;
  logic [4:0][7:0]  build3_high;
  logic [4:0][7:0]  build3_high_next;
  logic [3:0]       build3_high_full;
  logic [8:0]       build3_length;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      build3_valid <= 1'b0;
      build4_valid <= 1'b0;
    end else begin
      build3_valid <= build2_valid && ctx_front_resp_valid;
      build4_valid <= build3_valid;
    end
  end

  always_ff @(posedge clk) begin
    build3_kind        <= build2_kind;
    build3_queue       <= build2_queue;
    build3_reference   <= build2_reference;
    build3_low         <= build_low;
    build3_middle      <= build_base[23:16];
    build3_offset_high <= build2_offset[23:16];
    build3_length      <= build_length;
    for (int part = 0; part < 5; part++) begin
      build3_high[part]      <= build_base[24 + 8*part +: 8];
      build3_high_next[part] <= build_base[24 + 8*part +: 8] + 8'd1;
    end
    for (int part = 0; part < 4; part++) begin
      build3_high_full[part] <= &build_base[24 + 8*part +: 8];
    end
  end

  // The add is split over two cycles. Bits 63:24 take a carry only, so
  // each byte is kept both as it is and incremented, and the carry selects.
  logic        build4_kind;
  logic [8:0]  build4_queue;
  logic [5:0]  build4_reference;
  logic [63:0] build4_address;
  logic [8:0]  build4_length;
  logic [8:0]  build3_middle_sum;
  logic [4:0]  build3_carry;

  assign build3_middle_sum = {1'b0, build3_middle} + {1'b0, build3_offset_high} + {8'b0, build3_low[16]};

  assign build3_carry[0] = build3_middle_sum[8];

  for (genvar part = 1; part < 5; part++) begin : g_carry
    assign build3_carry[part] = build3_carry[part-1] && build3_high_full[part-1];
  end

  always_ff @(posedge clk) begin
    build4_kind          <= build3_kind;
    build4_queue         <= build3_queue;
    build4_reference     <= build3_reference;
    build4_address[23:0] <= {build3_middle_sum[7:0], build3_low[15:0]};
    build4_length        <= build3_length;
    for (int part = 0; part < 5; part++) begin
      build4_address[24 + 8*part +: 8] <= build3_carry[part] ? build3_high_next[part] : build3_high[part];
    end
  end

  // ===========================================================================
  // Request FIFO
  // ===========================================================================

  logic                                  requests_empty;
  logic [REQUEST_BITS-1:0]               request_head;
  logic                                  request_pop;
  logic [REQUESTS-1:0]                   requests_occupied;
  logic [REQUESTS-1:0][REQUEST_BITS-1:0] requests_entries;

  /* verilator lint_off UNUSEDSIGNAL */
  logic requests_full;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (REQUESTS)
  ) u_requests (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (build4_valid),
    .push_data  ({build4_address, build4_length, build4_kind, build4_queue, build4_reference}),
    .pop        (request_pop),
    .pop_data   (request_head),
    .empty      (requests_empty),
    .full       (requests_full),
    .count      (request_count),
    .occupied   (requests_occupied),
    .entries    (requests_entries)
  );

  // ===========================================================================
  // Tag table
  // ===========================================================================

  logic [TAGS-1:0]      tag_busy;
  logic [TAGS-1:0]      tag_dropped;
  logic [TAGS-1:0]      tag_kind;
  logic [TAGS-1:0][8:0] tag_queue;
  logic [TAGS-1:0][5:0] tag_reference;
  logic [TAGS-1:0][1:0] tag_beat;
  logic [TAG_BITS-1:0]  free_index;
  logic [5:0]           free_tag;
  logic                 free_tag_found;

  txe_first_set #(
    .WIDTH (TAGS)
  ) u_tag_pick (
    .request (~tag_busy),
    .start   (TAG_BITS'(0)),
    .index   (free_index),
    .found   (free_tag_found)
  );

  assign free_tag = 6'(free_index);

  // ===========================================================================
  // Request issue
  // ===========================================================================

  logic       credit_pulse;
  logic [7:0] request_credits;
  logic       have_credit;
  logic       issue_event;
  logic       issue_fetch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= host_rreq_credit;
    end
  end

  // Event reads go first: they are rare and the completion unit waits on them.
  assign have_credit    = (request_credits != '0);
  assign evt_rreq_ready = have_credit;
  assign issue_event    = evt_rreq_valid && have_credit;
  assign issue_fetch    = !evt_rreq_valid && have_credit && !requests_empty && free_tag_found;
  assign request_pop    = issue_fetch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_credits <= '0;
      host_rreq_valid <= 1'b0;
    end else begin
      request_credits <= request_credits + {7'b0, credit_pulse} - {7'b0, issue_event || issue_fetch};
      host_rreq_valid <= issue_event || issue_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_event) begin
      host_rreq_addr <= evt_rreq_addr;
      host_rreq_len  <= 9'd2;
      host_rreq_tag  <= evt_rreq_tag;
    end else begin
      host_rreq_addr <= request_head[88:25];
      host_rreq_len  <= request_head[24:16];
      host_rreq_tag  <= free_tag;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic       data_valid;
  logic [5:0] data_tag;
  logic       data_last;
  logic       data_event;
  logic       data_fetch;
  logic       data_kind;
  logic       data_dropped;
  logic [5:0] data_reference;
  logic [TAG_BITS-1:0] data_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= host_rdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_tag  <= host_rdata_tag;
    data_last <= host_rdata_last;
    beat_data <= host_rdata_data;
  end

  assign data_index     = data_tag[TAG_BITS-1:0];
  assign data_event     = data_valid && (data_tag[5:4] == 2'b11);
  assign data_fetch     = data_valid && (data_tag < 6'(TAGS)) && tag_busy[data_index];
  assign data_kind      = tag_kind[data_index];
  assign data_dropped   = tag_dropped[data_index];
  assign data_reference = tag_reference[data_index];

  assign evt_rdata_valid = data_event;
  assign evt_rdata_tag   = data_tag;
  assign evt_rdata_value = beat_data[15:0];

  assign desc_fill_valid   = data_fetch && (data_kind == KIND_DESC) && !data_dropped;
  assign desc_fill_dropped = data_fetch && (data_kind == KIND_DESC) && data_dropped;
  assign desc_fill_slot    = data_reference;
  assign desc_fill_beat    = tag_beat[data_index];
  assign desc_fill_last    = data_last;
  assign avail_beat_valid  = data_fetch && (data_kind == KIND_AVAIL);
  assign avail_beat_read   = data_reference[2:0];
  assign avail_beat_last   = data_last;

  // A dropped slot has no other read in flight, so the slot compare finds
  // at most its own tag. Beats of a read still waiting for a tag are
  // written as usual into the invalid slot.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_busy    <= '0;
      tag_dropped <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (issue_fetch && (free_tag == 6'(tag))) begin
          tag_busy[tag]    <= 1'b1;
          tag_dropped[tag] <= 1'b0;
        end else begin
          if (data_fetch && data_last && (data_tag == 6'(tag))) begin
            tag_busy[tag] <= 1'b0;
          end
          if (desc_drop_valid && tag_busy[tag] && (tag_kind[tag] == KIND_DESC)
              && (tag_reference[tag] == desc_drop_slot)) begin
            tag_dropped[tag] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic       tag_clock;
    logic       kind;
    logic [8:0] queue;
    logic [5:0] reference;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_fetch && (free_tag == 6'(tag))),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      kind      <= request_head[15];
      queue     <= request_head[14:6];
      reference <= request_head[5:0];
    end

    assign tag_kind[tag]      = kind;
    assign tag_queue[tag]     = queue;
    assign tag_reference[tag] = reference;

    always_ff @(posedge clk) begin
      if (issue_fetch && (free_tag == 6'(tag))) begin
        tag_beat[tag] <= '0;
      end else if (data_fetch && (data_tag == 6'(tag))) begin
        tag_beat[tag] <= tag_beat[tag] + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Beat credits
  // ===========================================================================

  // A beat credit goes back once its beat has left the buffer. That is at
  // once for descriptor, event and unknown tags, and after the fill for
  // avail beats.
  logic [2:0] credits_owed;
  logic       credit_now;
  logic       beat_free;

  assign beat_free  = data_valid && !avail_beat_valid;
  assign credit_now = (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_owed      <= 3'(BEAT_BUFFER);
      host_rdata_credit <= 1'b0;
    end else begin
      credits_owed      <= credits_owed - {2'b0, credit_now} + {2'b0, beat_free} + {2'b0, avail_beat_drained};
      host_rdata_credit <= credit_now;
    end
  end

  // ===========================================================================
  // Quiesce
  // ===========================================================================

  logic tag_of_queue;
  logic job_of_queue;

  always_comb begin
    tag_of_queue = 1'b0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_busy[tag] && (tag_queue[tag] == quiesce_queue)) begin
        tag_of_queue = 1'b1;
      end
    end
    job_of_queue = 1'b0;
    for (int index = 0; index < AVAIL_JOBS; index++) begin
      if (avail_jobs_occupied[index] && (avail_jobs_entries[index][39:31] == quiesce_queue)) begin
        job_of_queue = 1'b1;
      end
    end
    for (int index = 0; index < DESC_JOBS; index++) begin
      if (desc_jobs_occupied[index] && (desc_jobs_entries[index][29:21] == quiesce_queue)) begin
        job_of_queue = 1'b1;
      end
    end
    for (int index = 0; index < REQUESTS; index++) begin
      if (requests_occupied[index] && (requests_entries[index][14:6] == quiesce_queue)) begin
        job_of_queue = 1'b1;
      end
    end
    if ((build1_valid && (build1_queue == quiesce_queue))
        || (build2_valid && (build2_queue == quiesce_queue))
        || (build3_valid && (build3_queue == quiesce_queue))
        || (build4_valid && (build4_queue == quiesce_queue))) begin
      job_of_queue = 1'b1;
    end
  end

  assign quiet = !tag_of_queue && !job_of_queue;

endmodule
