// =============================================================================
// txe.sv   Virtio-net transmit engine, top level
// =============================================================================

module txe #(
  parameter int READS_IN_FLIGHT = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         host_db_valid,
  output logic         host_db_ready,
  input  logic [24:0]  host_db_data,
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
  output logic         host_wr_valid,
  input  logic         host_wr_ready,
  output logic [63:0]  host_wr_addr,
  output logic [255:0] host_wr_data,
  output logic [31:0]  host_wr_strb,
  input  logic         host_wack_valid,
  output logic         host_wack_ready,

  output logic         tx_cmd_valid,
  input  logic         tx_cmd_ready,
  output logic [127:0] tx_cmd_data,
  input  logic         tx_cpl_valid,
  output logic         tx_cpl_ready,
  input  logic [24:0]  tx_cpl_data,
  output logic         tx_msix_valid,
  input  logic         tx_msix_ready,
  output logic [10:0]  tx_msix_vector,

  input  logic [575:0] pass_in,
  output logic [575:0] pass_out,

  input  logic [35:0]  ring_in,
  output logic [35:0]  ring_out
);

  // ===========================================================================
  // Reset synchronisers
  // ===========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;
  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;

  txe_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  txe_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_n)
  );

  txe_sync u_core_reset_ring_sync (
    .clk      (ring_clk),
    .async_in (rst_n),
    .sync_out (core_reset_ring_n)
  );

  txe_sync u_ring_reset_core_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_core_n)
  );

  assign core_reset      = ~core_reset_n;
  assign ring_reset      = ~ring_reset_n;
  assign core_reset_ring = ~core_reset_ring_n;
  assign ring_reset_core = ~ring_reset_core_n;

  // The chains are stitched after synthesis, when scan_in gets its loads
  assign scan_out = '0;

  // ===========================================================================
  // Front end to back end
  // ===========================================================================

  logic              rs_front_valid;
  logic              rs_front_ready;
  logic [1:0]        rs_front_op;
  logic [8:0]        rs_front_queue;
  logic [15:0]       rs_front_index;
  logic              rs_front_resp_valid;
  logic [1:0]        rs_front_resp_op;
  logic [8:0]        rs_front_resp_queue;
  logic [15:0]       rs_front_resp_known;
  logic [15:0]       rs_front_resp_next;
  logic [4:0]        rs_front_resp_count;
  logic              rs_front_resp_moved;

  logic              ctx_front_valid;
  logic              ctx_front_ready;
  logic [8:0]        ctx_front_queue;
  logic              ctx_front_resp_valid;
  logic [63:0]       ctx_front_resp_desc_addr;
  logic [63:0]       ctx_front_resp_avail_addr;

  logic [511:0]      queue_enable;
  logic [511:0][3:0] queue_size_log2;
  logic [4:0]        run_limit;

  logic              cq_alloc_valid;
  logic              cq_alloc_ready;
  logic [8:0]        cq_alloc_queue;
  logic [15:0]       cq_alloc_head;
  logic [8:0]        cq_alloc_tag;

  logic              evt_rreq_valid;
  logic              evt_rreq_ready;
  logic [63:0]       evt_rreq_addr;
  logic [5:0]        evt_rreq_tag;
  logic              evt_rdata_valid;
  logic [5:0]        evt_rdata_tag;
  logic [15:0]       evt_rdata_value;

  logic              idle_valid;
  logic              idle_ready;
  logic [8:0]        idle_queue;
  logic [15:0]       idle_known;
  logic              readback_valid;
  logic              readback_ready;
  logic [8:0]        readback_queue;
  logic [15:0]       readback_index;

  logic              queue_clear_valid;
  logic [8:0]        queue_clear_queue;
  logic [8:0]        quiesce_queue;
  logic              quiesce_active;
  logic              front_quiet;

  // ===========================================================================
  // Back-end internal
  // ===========================================================================

  logic              rs_cpl_valid;
  logic              rs_cpl_ready;
  logic [1:0]        rs_cpl_op;
  logic [8:0]        rs_cpl_queue;
  logic [15:0]       rs_cpl_value;
  logic [15:0]       rs_cpl_resp_value;

  logic              ctx_cpl_valid;
  logic [1:0]        ctx_cpl_ready;
  logic [8:0]        ctx_cpl_queue;
  logic [63:0]       ctx_cpl_resp_avail_addr;
  logic [63:0]       ctx_cpl_resp_used_addr;
  logic [15:0]       ctx_cpl_resp_size;
  logic [10:0]       ctx_cpl_resp_vector;

  logic              zero_valid;
  logic              zero_ready;
  logic [8:0]        zero_queue;

  logic              drain_active;
  logic              completion_quiet;
  logic              cpl_error;

  logic              ring_request;
  logic              ring_write;
  logic [15:0]       ring_address;
  logic [31:0]       ring_write_data;
  logic              ring_acknowledge;
  logic              ring_response_error;
  logic [31:0]       ring_response_data;

  // ===========================================================================
  // Units
  // ===========================================================================

  txe_front #(
    .READS_IN_FLIGHT (READS_IN_FLIGHT)
  ) u_front (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .host_db_valid             (host_db_valid),
    .host_db_ready             (host_db_ready),
    .host_db_data              (host_db_data),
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
    .tx_cmd_valid              (tx_cmd_valid),
    .tx_cmd_ready              (tx_cmd_ready),
    .tx_cmd_data               (tx_cmd_data),
    .rs_front_valid            (rs_front_valid),
    .rs_front_ready            (rs_front_ready),
    .rs_front_op               (rs_front_op),
    .rs_front_queue            (rs_front_queue),
    .rs_front_index            (rs_front_index),
    .rs_front_resp_valid       (rs_front_resp_valid),
    .rs_front_resp_op          (rs_front_resp_op),
    .rs_front_resp_queue       (rs_front_resp_queue),
    .rs_front_resp_known       (rs_front_resp_known),
    .rs_front_resp_next        (rs_front_resp_next),
    .rs_front_resp_count       (rs_front_resp_count),
    .rs_front_resp_moved       (rs_front_resp_moved),
    .ctx_front_valid           (ctx_front_valid),
    .ctx_front_ready           (ctx_front_ready),
    .ctx_front_queue           (ctx_front_queue),
    .ctx_front_resp_valid      (ctx_front_resp_valid),
    .ctx_front_resp_desc_addr  (ctx_front_resp_desc_addr),
    .ctx_front_resp_avail_addr (ctx_front_resp_avail_addr),
    .queue_enable              (queue_enable),
    .queue_size_log2           (queue_size_log2),
    .run_limit                 (run_limit),
    .cq_alloc_valid            (cq_alloc_valid),
    .cq_alloc_ready            (cq_alloc_ready),
    .cq_alloc_queue            (cq_alloc_queue),
    .cq_alloc_head             (cq_alloc_head),
    .cq_alloc_tag              (cq_alloc_tag),
    .evt_rreq_valid            (evt_rreq_valid),
    .evt_rreq_ready            (evt_rreq_ready),
    .evt_rreq_addr             (evt_rreq_addr),
    .evt_rreq_tag              (evt_rreq_tag),
    .evt_rdata_valid           (evt_rdata_valid),
    .evt_rdata_tag             (evt_rdata_tag),
    .evt_rdata_value           (evt_rdata_value),
    .idle_valid                (idle_valid),
    .idle_ready                (idle_ready),
    .idle_queue                (idle_queue),
    .idle_known                (idle_known),
    .readback_valid            (readback_valid),
    .readback_ready            (readback_ready),
    .readback_queue            (readback_queue),
    .readback_index            (readback_index),
    .queue_clear_valid         (queue_clear_valid),
    .queue_clear_queue         (queue_clear_queue),
    .quiesce_queue             (quiesce_queue),
    .quiesce_active            (quiesce_active),
    .front_quiet               (front_quiet)
  );

  txe_run_state u_run_state (
    .clk                 (clk),
    .core_reset          (core_reset),
    .queue_size_log2     (queue_size_log2),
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
    .rs_cpl_valid        (rs_cpl_valid),
    .rs_cpl_ready        (rs_cpl_ready),
    .rs_cpl_op           (rs_cpl_op),
    .rs_cpl_queue        (rs_cpl_queue),
    .rs_cpl_value        (rs_cpl_value),
    .rs_cpl_resp_value   (rs_cpl_resp_value),
    .zero_valid          (zero_valid),
    .zero_ready          (zero_ready),
    .zero_queue          (zero_queue)
  );

  txe_queue_context u_queue_context (
    .clk                       (clk),
    .core_reset                (core_reset),
    .ring_reset_core           (ring_reset_core),
    .scan_en                   (scan_en),
    .ctx_front_valid           (ctx_front_valid),
    .ctx_front_ready           (ctx_front_ready),
    .ctx_front_queue           (ctx_front_queue),
    .ctx_front_resp_valid      (ctx_front_resp_valid),
    .ctx_front_resp_desc_addr  (ctx_front_resp_desc_addr),
    .ctx_front_resp_avail_addr (ctx_front_resp_avail_addr),
    .ctx_cpl_valid             (ctx_cpl_valid),
    .ctx_cpl_ready             (ctx_cpl_ready),
    .ctx_cpl_queue             (ctx_cpl_queue),
    .ctx_cpl_resp_avail_addr   (ctx_cpl_resp_avail_addr),
    .ctx_cpl_resp_used_addr    (ctx_cpl_resp_used_addr),
    .ctx_cpl_resp_size         (ctx_cpl_resp_size),
    .ctx_cpl_resp_vector       (ctx_cpl_resp_vector),
    .queue_enable              (queue_enable),
    .queue_size_log2           (queue_size_log2),
    .run_limit                 (run_limit),
    .zero_valid                (zero_valid),
    .zero_ready                (zero_ready),
    .zero_queue                (zero_queue),
    .queue_clear_valid         (queue_clear_valid),
    .queue_clear_queue         (queue_clear_queue),
    .quiesce_queue             (quiesce_queue),
    .quiesce_active            (quiesce_active),
    .front_quiet               (front_quiet),
    .drain_active              (drain_active),
    .completion_quiet          (completion_quiet),
    .cpl_error                 (cpl_error),
    .ring_request              (ring_request),
    .ring_write                (ring_write),
    .ring_address              (ring_address),
    .ring_write_data           (ring_write_data),
    .ring_acknowledge          (ring_acknowledge),
    .ring_response_error       (ring_response_error),
    .ring_response_data        (ring_response_data)
  );

  txe_completion u_completion (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .host_wr_valid           (host_wr_valid),
    .host_wr_ready           (host_wr_ready),
    .host_wr_addr            (host_wr_addr),
    .host_wr_data            (host_wr_data),
    .host_wr_strb            (host_wr_strb),
    .host_wack_valid         (host_wack_valid),
    .host_wack_ready         (host_wack_ready),
    .tx_cpl_valid            (tx_cpl_valid),
    .tx_cpl_ready            (tx_cpl_ready),
    .tx_cpl_data             (tx_cpl_data),
    .tx_msix_valid           (tx_msix_valid),
    .tx_msix_ready           (tx_msix_ready),
    .tx_msix_vector          (tx_msix_vector),
    .cq_alloc_valid          (cq_alloc_valid),
    .cq_alloc_ready          (cq_alloc_ready),
    .cq_alloc_queue          (cq_alloc_queue),
    .cq_alloc_head           (cq_alloc_head),
    .cq_alloc_tag            (cq_alloc_tag),
    .evt_rreq_valid          (evt_rreq_valid),
    .evt_rreq_ready          (evt_rreq_ready),
    .evt_rreq_addr           (evt_rreq_addr),
    .evt_rreq_tag            (evt_rreq_tag),
    .evt_rdata_valid         (evt_rdata_valid),
    .evt_rdata_tag           (evt_rdata_tag),
    .evt_rdata_value         (evt_rdata_value),
    .idle_valid              (idle_valid),
    .idle_ready              (idle_ready),
    .idle_queue              (idle_queue),
    .idle_known              (idle_known),
    .readback_valid          (readback_valid),
    .readback_ready          (readback_ready),
    .readback_queue          (readback_queue),
    .readback_index          (readback_index),
    .queue_clear_valid       (queue_clear_valid),
    .rs_cpl_valid            (rs_cpl_valid),
    .rs_cpl_ready            (rs_cpl_ready),
    .rs_cpl_op               (rs_cpl_op),
    .rs_cpl_queue            (rs_cpl_queue),
    .rs_cpl_value            (rs_cpl_value),
    .rs_cpl_resp_value       (rs_cpl_resp_value),
    .ctx_cpl_valid           (ctx_cpl_valid),
    .ctx_cpl_ready           (ctx_cpl_ready),
    .ctx_cpl_queue           (ctx_cpl_queue),
    .ctx_cpl_resp_avail_addr (ctx_cpl_resp_avail_addr),
    .ctx_cpl_resp_used_addr  (ctx_cpl_resp_used_addr),
    .ctx_cpl_resp_size       (ctx_cpl_resp_size),
    .ctx_cpl_resp_vector     (ctx_cpl_resp_vector),
    .quiesce_queue           (quiesce_queue),
    .drain_active            (drain_active),
    .completion_quiet        (completion_quiet),
    .cpl_error               (cpl_error)
  );

  txe_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_reset_ring     (core_reset_ring),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .ring_request        (ring_request),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_acknowledge    (ring_acknowledge),
    .ring_response_error (ring_response_error),
    .ring_response_data  (ring_response_data)
  );

  txe_passthrough u_passthrough (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

endmodule
