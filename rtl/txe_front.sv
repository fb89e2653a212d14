// =============================================================================
// txe_front.sv   Front end: doorbells, scheduling, fetch, walker
// =============================================================================

module txe_front #(
  parameter int READS_IN_FLIGHT = 32
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              host_db_valid,
  output logic              host_db_ready,
  input  logic [24:0]       host_db_data,
  output logic              host_rreq_valid,
  output logic [63:0]       host_rreq_addr,
  output logic [8:0]        host_rreq_len,
  output logic [5:0]        host_rreq_tag,
  input  logic              host_rreq_credit,
  input  logic              host_rdata_valid,
  input  logic [5:0]        host_rdata_tag,
  input  logic              host_rdata_last,
  input  logic [511:0]      host_rdata_data,
  output logic              host_rdata_credit,
  output logic              tx_cmd_valid,
  input  logic              tx_cmd_ready,
  output logic [127:0]      tx_cmd_data,

  output logic              rs_front_valid,
  input  logic              rs_front_ready,
  output logic [1:0]        rs_front_op,
  output logic [8:0]        rs_front_queue,
  output logic [15:0]       rs_front_index,
  input  logic              rs_front_resp_valid,
  input  logic [1:0]        rs_front_resp_op,
  input  logic [8:0]        rs_front_resp_queue,
  input  logic [15:0]       rs_front_resp_known,
  input  logic [15:0]       rs_front_resp_next,
  input  logic [4:0]        rs_front_resp_count,
  input  logic              rs_front_resp_moved,

  output logic              ctx_front_valid,
  input  logic              ctx_front_ready,
  output logic [8:0]        ctx_front_queue,
  input  logic              ctx_front_resp_valid,
  input  logic [63:0]       ctx_front_resp_desc_addr,
  input  logic [63:0]       ctx_front_resp_avail_addr,

  input  logic [511:0]      queue_enable,
  input  logic [511:0][3:0] queue_size_log2,
  input  logic [4:0]        run_limit,

  output logic              cq_alloc_valid,
  input  logic              cq_alloc_ready,
  output logic [8:0]        cq_alloc_queue,
  output logic [15:0]       cq_alloc_head,
  input  logic [8:0]        cq_alloc_tag,

  input  logic              evt_rreq_valid,
  output logic              evt_rreq_ready,
  input  logic [63:0]       evt_rreq_addr,
  input  logic [5:0]        evt_rreq_tag,
  output logic              evt_rdata_valid,
  output logic [5:0]        evt_rdata_tag,
  output logic [15:0]       evt_rdata_value,

  output logic              idle_valid,
  input  logic              idle_ready,
  output logic [8:0]        idle_queue,
  output logic [15:0]       idle_known,
  input  logic              readback_valid,
  output logic              readback_ready,
  input  logic [8:0]        readback_queue,
  input  logic [15:0]       readback_index,

  input  logic              queue_clear_valid,
  input  logic [8:0]        queue_clear_queue,
  input  logic [8:0]        quiesce_queue,
  input  logic              quiesce_active,
  output logic              front_quiet
);

  localparam int RUN_SLOTS = 8;

  // ===========================================================================
  // Doorbell unit
  // ===========================================================================

  logic        update_valid;
  logic        update_ready;
  logic [8:0]  update_queue;
  logic [15:0] update_index;
  logic        update_readback;
  logic        release_valid;
  logic [8:0]  release_queue;
  logic        doorbell_quiet;

  txe_doorbell u_doorbell (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .host_db_valid   (host_db_valid),
    .host_db_ready   (host_db_ready),
    .host_db_data    (host_db_data),
    .queue_enable    (queue_enable),
    .readback_valid  (readback_valid),
    .readback_ready  (readback_ready),
    .readback_queue  (readback_queue),
    .readback_index  (readback_index),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_queue    (update_queue),
    .update_index    (update_index),
    .update_readback (update_readback),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .quiesce_queue   (quiesce_queue),
    .quiet           (doorbell_quiet)
  );

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  logic        claim_valid;
  logic [8:0]  claim_queue;
  logic [15:0] claim_position;
  logic [4:0]  claim_count;
  logic [15:0] claim_known;
  logic [3:0]  claim_size_log2;
  logic        run_slot_free;
  logic        hold_set_valid;
  logic [8:0]  hold_set_queue;
  logic [15:0] hold_set_position;
  logic        scheduler_quiet;

  txe_scheduler #(
    .RUN_SLOTS (RUN_SLOTS)
  ) u_scheduler (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid),
    .update_ready        (update_ready),
    .update_queue        (update_queue),
    .update_index        (update_index),
    .update_readback     (update_readback),
    .queue_enable        (queue_enable),
    .queue_size_log2     (queue_size_log2),
    .run_limit           (run_limit),
    .rs_front_valid      (rs_front_valid),
    .rs_front_ready      (rs_front_ready),
    .rs_front_op         (rs_front_op),
    .rs_front_queue      (rs_front_queue),
    .rs_front_index      (rs_front_index),
    .rs_front_resp_valid (rs_front_resp_valid),
    .rs_front_resp_op    (rs_front_resp_op),
    .rs_front_resp_queue (rs_front_resp_queue),
    .rs_front_resp_known (rs_front_resp_known),
    .rs_front_resp_next  (rs_front_resp_next),
    .rs_front_resp_count (rs_front_resp_count),
    .rs_front_resp_moved (rs_front_resp_moved),
    .run_valid           (claim_valid),
    .run_queue           (claim_queue),
    .run_position        (claim_position),
    .run_count           (claim_count),
    .run_known           (claim_known),
    .run_size_log2       (claim_size_log2),
    .run_slot_free       (run_slot_free),
    .idle_valid          (idle_valid),
    .idle_ready          (idle_ready),
    .idle_queue          (idle_queue),
    .idle_known          (idle_known),
    .hold_set_valid      (hold_set_valid),
    .hold_set_queue      (hold_set_queue),
    .hold_set_position   (hold_set_position),
    .queue_clear_valid   (queue_clear_valid),
    .queue_clear_queue   (queue_clear_queue),
    .quiesce_active      (quiesce_active),
    .quiesce_queue       (quiesce_queue),
    .quiet               (scheduler_quiet)
  );

  // ===========================================================================
  // Fetch
  // ===========================================================================

  logic [6:0]   next_sequence;
  logic [7:0]   live_epochs;
  logic [15:0]  live_slot_epochs;
  logic         fetch_quiet;

  logic         avail_run_valid;
  logic         avail_run_ready;
  logic [8:0]   avail_run_queue;
  logic [15:0]  avail_run_position;
  logic [4:0]   avail_run_count;
  logic [15:0]  avail_run_known;
  logic [3:0]   avail_run_size_log2;
  logic [6:0]   avail_run_sequence;
  logic         avail_done_valid;
  logic         avail_done_ready;
  logic [8:0]   avail_done_queue;
  logic [15:0]  avail_done_position;
  logic [4:0]   avail_done_count;
  logic [15:0]  avail_done_known;
  logic [3:0]   avail_done_size_log2;
  logic [6:0]   avail_done_sequence;
  logic [5:0]   avail_done_segment0;
  logic [5:0]   avail_done_segment1;
  logic         avail_job_valid;
  logic         avail_job_ready;
  logic [8:0]   avail_job_queue;
  logic [15:0]  avail_job_position;
  logic [7:0]   avail_job_count;
  logic [3:0]   avail_job_size_log2;
  logic [2:0]   avail_job_read;
  logic         avail_beat_valid;
  logic [2:0]   avail_beat_read;
  logic         avail_beat_last;
  logic [511:0] beat_data;
  logic         avail_beat_drained;
  logic [5:0]   settled_segment0;
  logic [5:0]   settled_segment1;
  logic [5:0]   settled_end0;
  logic [5:0]   settled_end1;

  logic         head_row_request;
  logic [5:0]   head_row_segment;
  logic [1:0]   head_row_index;
  logic         head_row_grant;
  logic         head_row_data_valid;
  logic         walker_row_request;
  logic [5:0]   walker_row_segment;
  logic [1:0]   walker_row_index;
  logic         walker_row_grant;
  logic         walker_row_data_valid;
  logic [127:0] row_data;
  logic         segment_free_valid;
  logic [5:0]   segment_free_segment;

  logic         head_lookup_valid;
  logic         head_lookup_ready;
  logic [8:0]   head_lookup_queue;
  logic [10:0]  head_lookup_group;
  logic [15:0]  head_lookup_position;
  logic [15:0]  head_lookup_known;
  logic [3:0]   head_lookup_size_log2;
  logic [3:0]   head_lookup_epoch;
  logic         desc_job_valid;
  logic         desc_job_ready;
  logic         desc_job_space;
  logic [8:0]   desc_job_queue;
  logic [5:0]   desc_job_slot;
  logic [10:0]  desc_job_group;
  logic [3:0]   desc_job_size_log2;
  logic         desc_drop_valid;
  logic [5:0]   desc_drop_slot;
  logic         desc_fill_valid;
  logic         desc_fill_dropped;
  logic [5:0]   desc_fill_slot;
  logic [1:0]   desc_fill_beat;
  logic         desc_fill_last;

  logic         walk_run_valid;
  logic         walk_run_ready;
  logic [8:0]   walk_run_queue;
  logic [15:0]  walk_run_position;
  logic [4:0]   walk_run_count;
  logic [15:0]  walk_run_known;
  logic [3:0]   walk_run_size_log2;
  logic [6:0]   walk_run_sequence;
  logic [5:0]   walk_run_segment0;
  logic [5:0]   walk_run_segment1;

  txe_fetch #(
    .READS_IN_FLIGHT (READS_IN_FLIGHT),
    .RUN_SLOTS       (RUN_SLOTS)
  ) u_fetch (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .host_rreq_valid           (host_rreq_valid),
    .host_rreq_addr            (host_rreq_addr),
    .host_rreq_len             (host_rreq_len),
    .host_rreq_tag             (host_rreq_tag),
    .host_rreq_credit          (host_rreq_credit),
    .host_rdata_valid          (host_rdata_valid),
    .host_rdata_tag            (host_rdata_tag),
    .host_rdata_last           (host_rdata_last),
    .host_rdata_data           (host_rdata_data),
    .host_rdata_credit         (host_rdata_credit),
    .claim_valid               (claim_valid),
    .claim_queue               (claim_queue),
    .claim_position            (claim_position),
    .claim_count               (claim_count),
    .claim_known               (claim_known),
    .claim_size_log2           (claim_size_log2),
    .run_slot_free             (run_slot_free),
    .next_sequence             (next_sequence),
    .avail_run_valid           (avail_run_valid),
    .avail_run_ready           (avail_run_ready),
    .avail_run_queue           (avail_run_queue),
    .avail_run_position        (avail_run_position),
    .avail_run_count           (avail_run_count),
    .avail_run_known           (avail_run_known),
    .avail_run_size_log2       (avail_run_size_log2),
    .avail_run_sequence        (avail_run_sequence),
    .avail_done_valid          (avail_done_valid),
    .avail_done_ready          (avail_done_ready),
    .avail_done_queue          (avail_done_queue),
    .avail_done_position       (avail_done_position),
    .avail_done_count          (avail_done_count),
    .avail_done_known          (avail_done_known),
    .avail_done_size_log2      (avail_done_size_log2),
    .avail_done_sequence       (avail_done_sequence),
    .avail_done_segment0       (avail_done_segment0),
    .avail_done_segment1       (avail_done_segment1),
    .avail_job_valid           (avail_job_valid),
    .avail_job_ready           (avail_job_ready),
    .avail_job_queue           (avail_job_queue),
    .avail_job_position        (avail_job_position),
    .avail_job_count           (avail_job_count),
    .avail_job_size_log2       (avail_job_size_log2),
    .avail_job_read            (avail_job_read),
    .avail_beat_valid          (avail_beat_valid),
    .avail_beat_read           (avail_beat_read),
    .avail_beat_last           (avail_beat_last),
    .beat_data                 (beat_data),
    .avail_beat_drained        (avail_beat_drained),
    .settled_segment0          (settled_segment0),
    .settled_segment1          (settled_segment1),
    .settled_end0              (settled_end0),
    .settled_end1              (settled_end1),
    .head_row_request          (head_row_request),
    .head_row_segment          (head_row_segment),
    .head_row_index            (head_row_index),
    .head_row_grant            (head_row_grant),
    .head_row_data_valid       (head_row_data_valid),
    .row_data                  (row_data),
    .head_lookup_valid         (head_lookup_valid),
    .head_lookup_ready         (head_lookup_ready),
    .head_lookup_queue         (head_lookup_queue),
    .head_lookup_group         (head_lookup_group),
    .head_lookup_position      (head_lookup_position),
    .head_lookup_known         (head_lookup_known),
    .head_lookup_size_log2     (head_lookup_size_log2),
    .head_lookup_epoch         (head_lookup_epoch),
    .desc_job_valid            (desc_job_valid),
    .desc_job_ready            (desc_job_ready),
    .desc_job_space            (desc_job_space),
    .desc_job_queue            (desc_job_queue),
    .desc_job_slot             (desc_job_slot),
    .desc_job_group            (desc_job_group),
    .desc_job_size_log2        (desc_job_size_log2),
    .desc_drop_valid           (desc_drop_valid),
    .desc_drop_slot            (desc_drop_slot),
    .desc_fill_valid           (desc_fill_valid),
    .desc_fill_dropped         (desc_fill_dropped),
    .desc_fill_slot            (desc_fill_slot),
    .desc_fill_beat            (desc_fill_beat),
    .desc_fill_last            (desc_fill_last),
    .walk_run_valid            (walk_run_valid),
    .walk_run_ready            (walk_run_ready),
    .walk_run_queue            (walk_run_queue),
    .walk_run_position         (walk_run_position),
    .walk_run_count            (walk_run_count),
    .walk_run_known            (walk_run_known),
    .walk_run_size_log2        (walk_run_size_log2),
    .walk_run_sequence         (walk_run_sequence),
    .walk_run_segment0         (walk_run_segment0),
    .walk_run_segment1         (walk_run_segment1),
    .ctx_front_valid           (ctx_front_valid),
    .ctx_front_ready           (ctx_front_ready),
    .ctx_front_queue           (ctx_front_queue),
    .ctx_front_resp_valid      (ctx_front_resp_valid),
    .ctx_front_resp_desc_addr  (ctx_front_resp_desc_addr),
    .ctx_front_resp_avail_addr (ctx_front_resp_avail_addr),
    .evt_rreq_valid            (evt_rreq_valid),
    .evt_rreq_ready            (evt_rreq_ready),
    .evt_rreq_addr             (evt_rreq_addr),
    .evt_rreq_tag              (evt_rreq_tag),
    .evt_rdata_valid           (evt_rdata_valid),
    .evt_rdata_tag             (evt_rdata_tag),
    .evt_rdata_value           (evt_rdata_value),
    .quiesce_queue             (quiesce_queue),
    .quiet                     (fetch_quiet)
  );

  // ===========================================================================
  // Avail cache
  // ===========================================================================

  txe_avail_cache u_avail_cache (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .run_valid             (avail_run_valid),
    .run_ready             (avail_run_ready),
    .run_queue             (avail_run_queue),
    .run_position          (avail_run_position),
    .run_count             (avail_run_count),
    .run_known             (avail_run_known),
    .run_size_log2         (avail_run_size_log2),
    .run_sequence          (avail_run_sequence),
    .done_valid            (avail_done_valid),
    .done_ready            (avail_done_ready),
    .done_queue            (avail_done_queue),
    .done_position         (avail_done_position),
    .done_count            (avail_done_count),
    .done_known            (avail_done_known),
    .done_size_log2        (avail_done_size_log2),
    .done_sequence         (avail_done_sequence),
    .done_segment0         (avail_done_segment0),
    .done_segment1         (avail_done_segment1),
    .job_valid             (avail_job_valid),
    .job_ready             (avail_job_ready),
    .job_queue             (avail_job_queue),
    .job_position          (avail_job_position),
    .job_count             (avail_job_count),
    .job_size_log2         (avail_job_size_log2),
    .job_read              (avail_job_read),
    .beat_valid            (avail_beat_valid),
    .beat_read             (avail_beat_read),
    .beat_last             (avail_beat_last),
    .beat_data             (beat_data),
    .beat_drained          (avail_beat_drained),
    .settled_segment0      (settled_segment0),
    .settled_segment1      (settled_segment1),
    .settled_end0          (settled_end0),
    .settled_end1          (settled_end1),
    .walker_row_request    (walker_row_request),
    .walker_row_segment    (walker_row_segment),
    .walker_row_index      (walker_row_index),
    .walker_row_grant      (walker_row_grant),
    .walker_row_data_valid (walker_row_data_valid),
    .head_row_request      (head_row_request),
    .head_row_segment      (head_row_segment),
    .head_row_index        (head_row_index),
    .head_row_grant        (head_row_grant),
    .head_row_data_valid   (head_row_data_valid),
    .row_data              (row_data),
    .segment_free_valid    (segment_free_valid),
    .segment_free_segment  (segment_free_segment),
    .queue_clear_valid     (queue_clear_valid),
    .queue_clear_queue     (queue_clear_queue),
    .live_epochs           (live_epochs)
  );

  // ===========================================================================
  // Descriptor cache
  // ===========================================================================

  logic         walker_lookup_valid;
  logic         walker_lookup_ready;
  logic [8:0]   walker_lookup_queue;
  logic [14:0]  walker_lookup_index;
  logic [15:0]  walker_lookup_position;
  logic [15:0]  walker_lookup_known;
  logic [3:0]   walker_lookup_size_log2;
  logic [3:0]   walker_lookup_epoch;
  logic [1:0]   walker_lookup_context;
  logic         result_valid;
  logic [1:0]   result_status;
  logic [5:0]   result_slot;
  logic [127:0] result_descriptor;
  logic [1:0]   result_context;
  logic [63:0]  slot_filling;
  logic         invalidate_valid;
  logic [8:0]   invalidate_queue;
  logic [15:0]  invalidate_known;

  txe_desc_cache #(
    .CONTEXT_BITS (2)
  ) u_desc_cache (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .walker_valid      (walker_lookup_valid),
    .walker_ready      (walker_lookup_ready),
    .walker_queue      (walker_lookup_queue),
    .walker_index      (walker_lookup_index),
    .walker_position   (walker_lookup_position),
    .walker_known      (walker_lookup_known),
    .walker_size_log2  (walker_lookup_size_log2),
    .walker_epoch      (walker_lookup_epoch),
    .walker_context    (walker_lookup_context),
    .head_valid        (head_lookup_valid),
    .head_ready        (head_lookup_ready),
    .head_queue        (head_lookup_queue),
    .head_group        (head_lookup_group),
    .head_position     (head_lookup_position),
    .head_known        (head_lookup_known),
    .head_size_log2    (head_lookup_size_log2),
    .head_epoch        (head_lookup_epoch),
    .result_valid      (result_valid),
    .result_status     (result_status),
    .result_slot       (result_slot),
    .result_descriptor (result_descriptor),
    .result_context    (result_context),
    .job_valid         (desc_job_valid),
    .job_ready         (desc_job_ready),
    .job_queue         (desc_job_queue),
    .job_slot          (desc_job_slot),
    .job_group         (desc_job_group),
    .job_size_log2     (desc_job_size_log2),
    .job_space         (desc_job_space),
    .drop_valid        (desc_drop_valid),
    .drop_slot         (desc_drop_slot),
    .fill_valid        (desc_fill_valid),
    .fill_dropped      (desc_fill_dropped),
    .fill_slot         (desc_fill_slot),
    .fill_beat         (desc_fill_beat),
    .fill_last         (desc_fill_last),
    .fill_data         (beat_data),
    .invalidate_valid  (invalidate_valid),
    .invalidate_queue  (invalidate_queue),
    .invalidate_known  (invalidate_known),
    .queue_clear_valid (queue_clear_valid),
    .queue_clear_queue (queue_clear_queue),
    .live_slot_epochs  (live_slot_epochs),
    .slot_filling      (slot_filling)
  );

  // ===========================================================================
  // Walker
  // ===========================================================================

  txe_walker u_walker (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .run_valid            (walk_run_valid),
    .run_ready            (walk_run_ready),
    .run_queue            (walk_run_queue),
    .run_position         (walk_run_position),
    .run_count            (walk_run_count),
    .run_known            (walk_run_known),
    .run_size_log2        (walk_run_size_log2),
    .run_sequence         (walk_run_sequence),
    .run_segment0         (walk_run_segment0),
    .run_segment1         (walk_run_segment1),
    .hold_set_valid       (hold_set_valid),
    .hold_set_queue       (hold_set_queue),
    .hold_set_position    (hold_set_position),
    .release_valid        (release_valid),
    .release_queue        (release_queue),
    .row_request          (walker_row_request),
    .row_segment          (walker_row_segment),
    .row_index            (walker_row_index),
    .row_grant            (walker_row_grant),
    .row_data_valid       (walker_row_data_valid),
    .row_data             (row_data),
    .segment_free_valid   (segment_free_valid),
    .segment_free_segment (segment_free_segment),
    .lookup_valid         (walker_lookup_valid),
    .lookup_ready         (walker_lookup_ready),
    .lookup_queue         (walker_lookup_queue),
    .lookup_index         (walker_lookup_index),
    .lookup_position      (walker_lookup_position),
    .lookup_known         (walker_lookup_known),
    .lookup_size_log2     (walker_lookup_size_log2),
    .lookup_epoch         (walker_lookup_epoch),
    .lookup_context       (walker_lookup_context),
    .result_valid         (result_valid),
    .result_status        (result_status),
    .result_slot          (result_slot),
    .result_descriptor    (result_descriptor),
    .result_context       (result_context),
    .slot_filling         (slot_filling),
    .invalidate_valid     (invalidate_valid),
    .invalidate_queue     (invalidate_queue),
    .invalidate_known     (invalidate_known),
    .cq_alloc_valid       (cq_alloc_valid),
    .cq_alloc_ready       (cq_alloc_ready),
    .cq_alloc_queue       (cq_alloc_queue),
    .cq_alloc_head        (cq_alloc_head),
    .cq_alloc_tag         (cq_alloc_tag),
    .tx_cmd_valid         (tx_cmd_valid),
    .tx_cmd_ready         (tx_cmd_ready),
    .tx_cmd_data          (tx_cmd_data),
    .next_sequence        (next_sequence),
    .live_epochs          (live_epochs),
    .live_slot_epochs     (live_slot_epochs),
    .queue_clear_valid    (queue_clear_valid),
    .queue_clear_queue    (queue_clear_queue),
    .quiesce_active       (quiesce_active),
    .quiesce_queue        (quiesce_queue),
    .units_quiet          (doorbell_quiet && scheduler_quiet && fetch_quiet),
    .front_quiet          (front_quiet)
  );

endmodule
