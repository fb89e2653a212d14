// =============================================================================
// txe_tb.sv   Self-checking top-level testbench of TXE
// =============================================================================

`timescale 1ns/1ps

module txe_tb;

  import txe_bench_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real period_ns;
  real ring_phase_ns;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.12;
    end
    clk = 0;
    ring_clk = 0;
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // ring_clk starts at a random phase against clk
  initial begin
    random_stream phase_random;
    phase_random = new("ring phase");
    ring_phase_ns = real'(phase_random.below(4000)) / 1000.0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         host_db_valid;
  logic         host_db_ready;
  logic [24:0]  host_db_data;
  logic         host_rreq_valid;
  logic [63:0]  host_rreq_addr;
  logic [8:0]   host_rreq_len;
  logic [5:0]   host_rreq_tag;
  logic         host_rreq_credit;
  logic         host_rdata_valid;
  logic [5:0]   host_rdata_tag;
  logic         host_rdata_last;
  logic [511:0] host_rdata_data;
  logic         host_rdata_credit;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [63:0]  host_wr_addr;
  logic [255:0] host_wr_data;
  logic [31:0]  host_wr_strb;
  logic         host_wack_valid;
  logic         host_wack_ready;
  logic         tx_cmd_valid;
  logic         tx_cmd_ready;
  logic [127:0] tx_cmd_data;
  logic         tx_cpl_valid;
  logic         tx_cpl_ready;
  logic [24:0]  tx_cpl_data;
  logic         tx_msix_valid;
  logic         tx_msix_ready;
  logic [10:0]  tx_msix_vector;
  logic [575:0] pass_in;
  logic [575:0] pass_out;
  logic [35:0]  ring_in;
  logic [35:0]  ring_out;

  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // The signoff bench must not override a parameter of the engine, so the
  // tag count is passed only in a build that sets TXE_READS_IN_FLIGHT.
`ifdef TXE_READS_IN_FLIGHT
  txe #(
    .READS_IN_FLIGHT (READS_IN_FLIGHT)
  ) dut (
`else
  txe dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .host_db_valid     (host_db_valid),
    .host_db_ready     (host_db_ready),
    .host_db_data      (host_db_data),
    .host_rreq_valid   (host_rreq_valid),
    .host_rreq_addr    (host_rreq_addr),
    .host_rreq_len     (host_rreq_len),
    .host_rreq_tag     (host_rreq_tag),
    .host_rreq_credit  (host_rreq_credit),
    .host_rdata_valid  (host_rdata_valid),
    .host_rdata_tag    (host_rdata_tag),
    .host_rdata_last   (host_rdata_last),
    .host_rdata_data   (host_rdata_data),
    .host_rdata_credit (host_rdata_credit),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_addr      (host_wr_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_strb      (host_wr_strb),
    .host_wack_valid   (host_wack_valid),
    .host_wack_ready   (host_wack_ready),
    .tx_cmd_valid      (tx_cmd_valid),
    .tx_cmd_ready      (tx_cmd_ready),
    .tx_cmd_data       (tx_cmd_data),
    .tx_cpl_valid      (tx_cpl_valid),
    .tx_cpl_ready      (tx_cpl_ready),
    .tx_cpl_data       (tx_cpl_data),
    .tx_msix_valid     (tx_msix_valid),
    .tx_msix_ready     (tx_msix_ready),
    .tx_msix_vector    (tx_msix_vector),
    .pass_in           (pass_in),
    .pass_out          (pass_out),
    .ring_in           (ring_in),
    .ring_out          (ring_out)
  );

  // ===========================================================================
  // Models
  // ===========================================================================

  txe_tb_host host (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_db_valid     (host_db_valid),
    .host_db_ready     (host_db_ready),
    .host_db_data      (host_db_data),
    .host_rreq_valid   (host_rreq_valid),
    .host_rreq_addr    (host_rreq_addr),
    .host_rreq_len     (host_rreq_len),
    .host_rreq_tag     (host_rreq_tag),
    .host_rreq_credit  (host_rreq_credit),
    .host_rdata_valid  (host_rdata_valid),
    .host_rdata_tag    (host_rdata_tag),
    .host_rdata_last   (host_rdata_last),
    .host_rdata_data   (host_rdata_data),
    .host_rdata_credit (host_rdata_credit),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_addr      (host_wr_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_strb      (host_wr_strb),
    .host_wack_valid   (host_wack_valid),
    .host_wack_ready   (host_wack_ready)
  );

  txe_tb_east east (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_cmd_valid   (tx_cmd_valid),
    .tx_cmd_ready   (tx_cmd_ready),
    .tx_cmd_data    (tx_cmd_data),
    .tx_cpl_valid   (tx_cpl_valid),
    .tx_cpl_ready   (tx_cpl_ready),
    .tx_cpl_data    (tx_cpl_data),
    .tx_msix_valid  (tx_msix_valid),
    .tx_msix_ready  (tx_msix_ready),
    .tx_msix_vector (tx_msix_vector)
  );

  txe_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  txe_tb_pass pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // ===========================================================================
  // Driver traffic
  // ===========================================================================

  bit traffic_on;
  int publish_pct;

  always @(posedge clk) begin
    int q;
    int count;
    int chain;
    int published;

    if (rst_n) begin
      foreach (active_queues[i]) begin
        q = active_queues[i];
        if (!queues[q].enabled) begin
          continue;
        end

        if (host_memory::read16(queues[q].used_addr + 2) != queues[q].last_used) begin
          void'(reclaim(q));
        end

        if (traffic_on && queues[q].budget > 0 && queue_stream(q).chance(publish_pct)) begin
          count = queue_stream(q).between(1, queues[q].batch_max);
          published = 0;
          while (count > 0 && queues[q].budget > 0) begin
            chain = queue_stream(q).between(queues[q].chain_min, queues[q].chain_max);
            if (ahead(queues[q].avail_idx, queues[q].last_used) >= queues[q].size ||
                free_descriptors(q) < chain) begin
              break;
            end
            publish_chain(q, chain);
            queues[q].budget--;
            count--;
            published++;
          end
          if (published > 0) begin
            void'(publish_batch(q, 1));
            if (queues[q].size <= 16384 && queue_stream(q).chance(knobs.bogus_doorbell_pct)) begin
              bogus_doorbell(q);
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(int length = RST_MIN_CYCLES);
    drop_outstanding();
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic ring_reset(int length = RING_RST_MIN);
    ring_rst_n = 0;
    ring_requests.delete();
    ring_responses.delete();
    repeat (length) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    ring_rst_n = 0;
    drop_outstanding();
    repeat (RST_MIN_CYCLES) @(posedge clk);
    repeat (RING_RST_MIN) @(posedge ring_clk);
    #(period_ns / 4.0);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (RESET_SYNC + 4) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Shared run pieces
  // ===========================================================================

  localparam int  WORKLOAD_WARMUP = 800;
  localparam real WORKLOAD_LIMIT  = 1.90;

  function automatic int workload_latency();
    return int'($ceil(750.0 * real'(READS_IN_FLIGHT) / 32.0 / period_ns));
  endfunction

  // Queue numbers spread over the scheduler's groups
  function automatic int spread_queue(int i);
    return (37 * i + 5) % QUEUES;
  endfunction

  task automatic start_traffic();
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
  endtask

  task automatic send_packets(int total, int timeout, string what);
    longint start;
    start = cycle;
    while (packets_total < total) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d packets sent within %0d cycles", what, packets_total, total, timeout));
        return;
      end
    end
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  // The figure is taken over the packets sent while every queue still has
  // at least 128 published entries ahead of its next command.
  task automatic run_workload();
    int     q;
    int     total;
    int     window_end;
    int     lead;
    longint start;
    real    figure;

    knobs.read_latency  = workload_latency();
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 8;
    knobs.cpl_delay_max = 64;
    knobs.cpl_error_pct = 1;
    publish_pct = 100;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      q = spread_queue(i);
      bench::setup_queue(q, 512, ALLOC_IN_ORDER, (i % 2 == 0) ? USED_EVENT_EVERY : USED_EVENT_DELAYED, 1, 1, 32);
      queues[q].budget = 320;
      total += 320;
      active_queues.push_back(q);
    end
    start_traffic();

    window_end = 0;
    start = cycle;
    while (window_end == 0 && packets_total < total) begin
      @(posedge clk);
      foreach (active_queues[i]) begin
        q = active_queues[i];
        lead = ahead(queues[q].avail_idx, queues[q].cmd_pos) + queues[q].budget;
        if (packets_total > WORKLOAD_WARMUP && lead < 128) begin
          window_end = packets_total;
        end
      end
      if (cycle - start > 40 * total) begin
        fail($sformatf("workload: %0d of %0d packets sent within %0d cycles", packets_total, total, 40 * total));
        break;
      end
    end
    send_packets(total, 40 * total, "workload");
    bench::wait_drained(20000, "workload");
    if (window_end - WORKLOAD_WARMUP < 1000) begin
      fail($sformatf("workload: steady window of %0d packets, 1000 needed", window_end - WORKLOAD_WARMUP));
    end
    figure = bench::cycles_per_packet(WORKLOAD_WARMUP, window_end - 1);
    $display("workload: %0d packets, window %0d to %0d, read latency %0d cycles, %0d reads, %0d writes, %0d MSI-X",
             packets_total, WORKLOAD_WARMUP, window_end - 1, knobs.read_latency, reads_total, writes_total, msix_total);
    $display("FIGURE cycles_per_packet %.3f", figure);

    // The goal of 1.5 is judged at sign-off. The run fails when the rate falls
    // behind 1.90, as it does when prefetches are lost and the walker reads
    // its own blocks. Seeds 1 to 8 give 1.570 to 1.908, and seed 4 fails.
    if (figure > WORKLOAD_LIMIT) begin
      fail($sformatf("workload: %.3f cycles a packet, worse than the recorded rate (limit %.2f)", figure, WORKLOAD_LIMIT));
    end
  endtask

  // ===========================================================================
  // latency
  // ===========================================================================

  task automatic run_latency();
    knobs.read_latency = 20;
    knobs.read_jitter  = 0;
    bench::run_script("retry");

    bench::hit_latency_max    = 0;
    bench::run_script("latency");
    if (bench::hit_latency_max == 0) begin
      fail("latency: no hit was measured");
    end
    $display("FIGURE doorbell_to_command_cycles %0d", bench::hit_latency_max);

    claim_during_retirement();
    groups_in_turn();
    reads_ahead_of_claims();
  endtask

  // Claim under retirement
  //
  // The completions of 300 packets are held back and then released newest
  // first, so that retirement issues a USED_ADD in nearly every cycle for
  // about 300 cycles. The run state takes its front and completion ports in
  // turn when both ask, so a doorbell in the middle of that burst must reach
  // its avail read within a few cycles of its time on a quiet engine.
  localparam int CLAIM_LIMIT = 40;

  task automatic doorbell_to_read(input int q, output int latency);
    int     reads;
    longint start;
    reads = queues[q].avail_reads;
    start = cycle;
    publish_chain(q, 1);
    void'(publish_batch(q, 1));
    while (queues[q].doorbell_cycle < start || queues[q].avail_reads == reads) begin
      @(cycle);
      if (cycle - start > 2000) begin
        fail($sformatf("queue %0d: no avail read after the doorbell", q));
        break;
      end
    end
    latency = int'(cycle - queues[q].doorbell_cycle);
  endtask

  task automatic claim_during_retirement();
    int     busy;
    int     idle;
    int     quiet_latency;
    int     busy_latency;
    longint start;

    busy = spread_queue(12);
    idle = spread_queue(13);
    knobs.read_latency  = 20;
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 1;
    knobs.cpl_delay_max = 1;
    bench::setup_queue(busy, 512, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(idle, 64, ALLOC_IN_ORDER, USED_EVENT_EVERY);
    active_queues.push_back(busy);
    active_queues.push_back(idle);

    doorbell_to_read(idle, quiet_latency);
    bench::wait_drained(20000, "claim on a quiet engine");

    knobs.hold_completions = 1;
    for (int i = 0; i < 300; i++) begin
      publish_chain(busy, 1);
    end
    void'(publish_batch(busy, 1));
    start = cycle;
    while (queues[busy].cmd_pos != queues[busy].avail_idx) begin
      @(cycle);
      if (cycle - start > 20000) begin
        fail("claim under retirement: held packets not sent");
        break;
      end
    end
    bench::wait_cycles(20);
    knobs.reverse_completions = 1;
    knobs.hold_completions    = 0;
    start = cycle;
    while (queues[busy].used_written < 16'd32) begin
      @(cycle);
      if (cycle - start > 4000) begin
        fail("claim under retirement: retirement did not start");
        break;
      end
    end

    doorbell_to_read(idle, busy_latency);
    $display("latency: doorbell to avail read %0d cycles on a quiet engine, %0d during retirement (%0d of 300 retired)",
             quiet_latency, busy_latency, queues[busy].used_written);
    if (busy_latency > CLAIM_LIMIT) begin
      fail($sformatf("claim under retirement: doorbell to avail read %0d cycles, limit %0d", busy_latency, CLAIM_LIMIT));
    end
    knobs.reverse_completions = 0;
    bench::wait_drained(20000, "claim under retirement");
  endtask

  // Groups in turn
  //
  // Queues 66 and 430, in groups 2 and 13, are given eight runs of work each
  // by two doorbells in a row. The group round robin must grant the two
  // groups in turn, so neither queue may send more than two runs of packets
  // in a row while the other still has packets to send.
  localparam int TURN_PACKETS = 128;
  localparam int TURN_STREAK  = 32;

  task automatic groups_in_turn();
    int        turn_queues[2];
    bit [15:0] first[2];
    int        sent[2];
    int        streak[2];
    int        longest;
    int        moved;
    bit        failed;
    longint    start;

    turn_queues = '{66, 430};
    knobs.read_latency  = 20;
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 40;
    foreach (turn_queues[i]) begin
      bench::setup_queue(turn_queues[i], 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
      active_queues.push_back(turn_queues[i]);
      first[i]  = queues[turn_queues[i]].cmd_pos;
      sent[i]   = 0;
      streak[i] = 0;
      for (int p = 0; p < TURN_PACKETS; p++) begin
        publish_chain(turn_queues[i], 1);
      end
      void'(publish_batch(turn_queues[i], 0));
    end
    foreach (turn_queues[i]) begin
      ring_doorbell(turn_queues[i], queues[turn_queues[i]].avail_idx);
    end

    longest = 0;
    failed  = 0;
    start   = cycle;
    while (sent[0] < TURN_PACKETS || sent[1] < TURN_PACKETS) begin
      @(cycle);
      foreach (turn_queues[i]) begin
        moved = ahead(queues[turn_queues[i]].cmd_pos, first[i]) - sent[i];
        if (moved == 0) begin
          continue;
        end
        sent[i]       += moved;
        streak[i]     += moved;
        streak[1 - i]  = 0;
        if (sent[1 - i] == TURN_PACKETS) begin
          continue;
        end
        if (streak[i] > longest) begin
          longest = streak[i];
        end
        if (!failed && streak[i] > TURN_STREAK) begin
          fail($sformatf("groups in turn: queue %0d sent %0d packets in a row while queue %0d had sent %0d of %0d",
                         turn_queues[i], streak[i], turn_queues[1 - i], sent[1 - i], TURN_PACKETS));
          failed = 1;
        end
      end
      if (cycle - start > 20000) begin
        fail($sformatf("groups in turn: %0d and %0d of %0d packets sent", sent[0], sent[1], TURN_PACKETS));
        break;
      end
    end
    $display("latency: groups in turn, longest streak %0d packets (limit %0d)", longest, TURN_STREAK);
    bench::wait_drained(20000, "groups in turn");
  endtask

  // Reads ahead of the claims
  //
  // Queue 11 (size 256) is given 200 packets of one descriptor by one
  // doorbell, with one packet a grant. The first avail read ends at entry 127,
  // where its fourth segment ends. The engine searches from each claimed run
  // up to 96 entries past its end for an entry that is neither cached nor
  // requested (TXE Interface, section 5.1; specification section 4.3), so
  // the run of entry 32 at the latest starts a read ahead at entry 128. That
  // run is claimed before its own command leaves. Read slots and free
  // segments are plentiful on this quiet engine, so the read ahead is not
  // held back. An engine that reads only the entries of its claims reads
  // entry 128 when that entry's own run is claimed. Between a claim and its
  // command stand at most the 32 runs of the walk FIFO, the walker's 8
  // packets and the runs in the avail and head stages (specification
  // section 2.4), so that read comes some 40 commands before entry 128's own
  // at the earliest. The read of entry 128 must therefore leave before the
  // command of entry AHEAD_LIMIT.
  localparam int AHEAD_QUEUE   = 11;
  localparam int AHEAD_PACKETS = 200;
  localparam int AHEAD_ENTRY   = 128;
  localparam int AHEAD_LIMIT   = 64;

  bit ahead_watch;
  int ahead_read_at;

  initial begin
    ahead_watch   = 0;
    ahead_read_at = -1;
  end

  // Commands of the queue sent when an avail read that holds AHEAD_ENTRY was
  // requested
  always @(posedge clk) begin
    int first;
    int count;

    if (rst_n && ahead_watch && host_rreq_valid && int'(host_rreq_tag) < READS_IN_FLIGHT &&
        queue_of_address(host_rreq_addr) == AHEAD_QUEUE &&
        !inside_window(host_rreq_addr, queues[AHEAD_QUEUE].desc_addr, 16 * queues[AHEAD_QUEUE].size)) begin
      first = int'((host_rreq_addr - queues[AHEAD_QUEUE].avail_addr - 64'd4) >> 1);
      count = int'(host_rreq_len) / 2;
      if (ahead_read_at < 0 && first <= AHEAD_ENTRY && AHEAD_ENTRY < first + count) begin
        ahead_read_at = ahead(queues[AHEAD_QUEUE].cmd_pos, 16'd0);
      end
    end
  end

  task automatic reads_ahead_of_claims();
    longint start;

    knobs.read_latency  = 20;
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 40;
    bench::reg_write(REG_RUN_LIMIT, 1);
    bench::reg_expect(REG_RUN_LIMIT, 1);
    bench::setup_queue(AHEAD_QUEUE, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    active_queues.push_back(AHEAD_QUEUE);
    ahead_read_at = -1;
    ahead_watch   = 1;
    for (int p = 0; p < AHEAD_PACKETS; p++) begin
      publish_chain(AHEAD_QUEUE, 1);
    end
    void'(publish_batch(AHEAD_QUEUE, 0));
    ring_doorbell(AHEAD_QUEUE, queues[AHEAD_QUEUE].avail_idx);

    start = cycle;
    while (queues[AHEAD_QUEUE].cmd_pos != queues[AHEAD_QUEUE].avail_idx) begin
      @(cycle);
      if (cycle - start > 20000) begin
        fail($sformatf("reads ahead: %0d of %0d packets sent", queues[AHEAD_QUEUE].cmd_pos, AHEAD_PACKETS));
        break;
      end
    end
    ahead_watch = 0;
    $display("latency: avail read of entry %0d requested after %0d commands of queue %0d (limit %0d)",
             AHEAD_ENTRY, ahead_read_at, AHEAD_QUEUE, AHEAD_LIMIT);
    if (ahead_read_at < 0 || ahead_read_at >= AHEAD_LIMIT) begin
      fail($sformatf("reads ahead: entry %0d of queue %0d read after %0d commands, limit %0d",
                     AHEAD_ENTRY, AHEAD_QUEUE, ahead_read_at, AHEAD_LIMIT));
    end
    bench::wait_drained(20000, "reads ahead");
    bench::reg_write(REG_RUN_LIMIT, 16);
  endtask

  // ===========================================================================
  // event
  // ===========================================================================

  // Moves used_event while a used_event read is in flight, as a driver that
  // re-arms its callback at any time does.
  bit           move_used_event;
  random_stream used_event_random;

  initial begin
    used_event_random = new("used_event");
  end

  always @(posedge clk) begin
    int q;
    if (rst_n && move_used_event) begin
      foreach (active_queues[i]) begin
        q = active_queues[i];
        if (queues[q].enabled && queues[q].event_read_out && used_event_random.chance(20)) begin
          host_memory::write16(used_event_address(q), queues[q].last_used + 16'(used_event_random.below(25)) - 16'd2);
        end
      end
    end
  end

  task automatic run_event();
    int q;

    bench::run_script("event");

    knobs.read_jitter   = 30;
    knobs.ack_delay_min = 2;
    knobs.ack_delay_max = 80;
    knobs.cpl_delay_max = 120;
    for (int i = 0; i < 6; i++) begin
      q = spread_queue(i + 20);
      bench::setup_queue(q, (i < 3) ? 64 : 256, ALLOC_IN_ORDER, USED_EVENT_RANDOM, 1, 2, 8, -1, (i == 5) ? 2047 : -1);
      queues[q].budget = 250;
      active_queues.push_back(q);
    end

    // rings across 2^61, 2^62 and 2^63
    q = spread_queue(26);
    bench::setup_queue(q, 256, ALLOC_RANDOM, USED_EVENT_RANDOM, 1, 2, 8, -1, -1, 1);
    queues[q].budget = 300;
    active_queues.push_back(q);

    knobs.bogus_doorbell_pct = 10;
    move_used_event = 1;
    publish_pct = 20;
    start_traffic();

    // disables while the other queues keep the event reads busy
    bench::wait_cycles(1500);
    for (int i = 0; i < 3; i++) begin
      q = spread_queue(20 + 2 * i);
      queues[q].budget = 0;
      bench::disable_queue(q);
      bench::enable_queue(q);
      queues[q].budget = 40;
    end
    bench::wait_drained(200000, "event");
    move_used_event = 0;

    disables_behind_idle_notices();
    doorbell_storm();
  endtask

  // Seven queues and then a target send one packet each while the host
  // write port is not ready, so that the idle notices of the seven queues
  // stand ahead of the target's in the idle FIFOs. Once the port opens, their
  // avail_event writes, avail-index reads and event tests keep the side
  // requests busy while the target's packet retires and is tested. The target
  // is disabled just after its doorbell, and the disable must wait for its
  // own avail_event write as well. The target sits just above a loader, so
  // that the event scan reaches it early. The rounds start at different
  // phases of the scan, and every other round follows one more idle
  // transition, so that the target's notice takes either entry of the
  // completion unit's idle FIFO.
  task automatic disables_behind_idle_notices();
    int     q;
    int     target;
    int     loaders[$];
    longint start;

    knobs.read_latency       = 4;
    knobs.read_jitter        = 0;
    knobs.cpl_delay_min      = 1;
    knobs.cpl_delay_max      = 2;
    knobs.ack_delay_min      = 1;
    knobs.ack_delay_max      = 2;
    knobs.bogus_doorbell_pct = 0;
    for (int i = 0; i < 7; i++) begin
      q = spread_queue(i + 30);
      bench::setup_queue(q, 64, ALLOC_IN_ORDER, USED_EVENT_EVERY);
      loaders.push_back(q);
      active_queues.push_back(q);
    end
    target = loaders[1] + 20;
    bench::setup_queue(target, 64, ALLOC_IN_ORDER, USED_EVENT_EVERY);
    active_queues.push_back(target);

    for (int round = 0; round < 16; round++) begin
      if (round % 2 == 1) begin
        publish_chain(loaders[0], 1);
        void'(publish_batch(loaders[0], 0));
        ring_doorbell(loaders[0], queues[loaders[0]].avail_idx);
        bench::wait_drained(20000, "one idle transition");
      end
      if (round > 0) begin
        bench::enable_queue(target);
      end
      bench::wait_cycles(round);

      knobs.write_ready_pct = 0;
      foreach (loaders[i]) begin
        publish_chain(loaders[i], 1);
        void'(publish_batch(loaders[i], 0));
        ring_doorbell(loaders[i], queues[loaders[i]].avail_idx);
      end
      while (doorbell_fifo.size() != 0) begin
        @(cycle);
      end
      bench::wait_cycles(20);

      start = cycle;
      publish_chain(target, 1);
      void'(publish_batch(target, 0));
      ring_doorbell(target, queues[target].avail_idx);
      while (queues[target].doorbell_cycle < start) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: doorbell not taken", target));
          break;
        end
      end
      fork
        bench::disable_queue(target, 20000, 1);
        begin
          bench::wait_cycles(120);
          knobs.write_ready_pct = 100;
        end
      join
      bench::wait_drained(20000, "disables behind idle notices");
    end
  endtask

  // ===========================================================================
  // reuse
  // ===========================================================================

  task automatic run_reuse();
    int q;

    bench::run_script("reuse");

    for (int i = 0; i < 4; i++) begin
      q = spread_queue(i + 40);
      bench::setup_queue(q, 16 << i, (i % 2 == 0) ? ALLOC_LIFO : ALLOC_RANDOM, USED_EVENT_EVERY, 1, 3, 6);
      queues[q].budget = 300;
      active_queues.push_back(q);
    end
    publish_pct = 30;
    knobs.bogus_doorbell_pct = 10;
    start_traffic();
    bench::wait_drained(200000, "reuse");

    // far more blocks in use than the cache has slots, many runs in flight
    knobs.read_latency = 80;
    knobs.read_jitter  = 40;
    for (int i = 0; i < 8; i++) begin
      q = spread_queue(i + 44);
      bench::setup_queue(q, 1024, ALLOC_RANDOM, USED_EVENT_DELAYED, 1, 2, 16);
      queues[q].budget = 50;
      active_queues.push_back(q);
    end
    bench::wait_drained(300000, "slot pressure");
  endtask

  // ===========================================================================
  // single
  // ===========================================================================

  task automatic run_single();
    int  q;
    int  total;
    real figure;

    knobs.read_latency  = workload_latency();
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 8;
    knobs.cpl_delay_max = 64;
    bench::reg_write(REG_RUN_LIMIT, 1);
    bench::reg_expect(REG_RUN_LIMIT, 1);
    publish_pct = 100;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      q = spread_queue(i + 60);
      bench::setup_queue(q, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED, 1, 1, 32, 4);
      queues[q].budget = 200;
      total += 200;
      active_queues.push_back(q);
    end
    start_traffic();
    send_packets(total, 40 * total, "single");
    bench::wait_drained(20000, "single");
    figure = bench::cycles_per_packet(500, 1400);
    $display("FIGURE one_packet_grant_cycles_per_packet %.3f", figure);
  endtask

  // ===========================================================================
  // rate and rate_single
  // ===========================================================================

  // Long runs at a steady lead for the packet rate, outside the signoff bench.
  // rate sends from 16 queues, rate_single from eight with RUN_LIMIT = 1 and
  // every used ring at used_addr mod 8 = 4.

  localparam int RATE_RING     = 1024;
  localparam int RATE_LEAD     = 256;
  localparam int RATE_CHUNK    = 128;
  localparam int RATE_WARMUP   = 6000;
  localparam int RATE_MEASURED = 30000;
  localparam int RATE_WATCHDOG = 2000000;

  bit rate_driver_on;

  // The driver tops a queue up by one chunk and a doorbell whenever its lead
  // over the next command has fallen to RATE_LEAD - RATE_CHUNK.
  always @(posedge clk) begin
    int q;

    if (rst_n && rate_driver_on) begin
      foreach (active_queues[i]) begin
        q = active_queues[i];
        if (ahead(queues[q].avail_idx, queues[q].cmd_pos) <= RATE_LEAD - RATE_CHUNK &&
            ahead(queues[q].avail_idx, queues[q].last_used) + RATE_CHUNK <= queues[q].size &&
            free_descriptors(q) >= RATE_CHUNK) begin
          repeat (RATE_CHUNK) begin
            publish_chain(q, 1);
          end
          make_visible(q, KICK_ALWAYS);
        end
      end
    end
  end

  task automatic run_rate(bit single);
    string  what;
    int     q;
    int     least_lead;
    int     desc_reads [2];
    int     avail_reads [2];
    longint start;
    real    figure;

    what = single ? "rate_single" : "rate";
    knobs.read_latency       = workload_latency();
    knobs.read_jitter        = 0;
    knobs.ack_delay_min      = 8;
    knobs.ack_delay_max      = 24;
    knobs.cpl_delay_min      = 64;
    knobs.cpl_delay_max      = 128;
    knobs.cpl_error_pct      = 0;
    knobs.foreign_flit_pct   = 0;
    knobs.beats_oldest_first = 1;
    if (single) begin
      bench::reg_write(REG_RUN_LIMIT, 1);
      bench::reg_expect(REG_RUN_LIMIT, 1);
    end

    // Queues
    for (int i = 0; i < (single ? 8 : 16); i++) begin
      q = spread_queue(single ? i + 60 : i);
      if (single) begin
        bench::setup_queue(q, RATE_RING, ALLOC_IN_ORDER, USED_EVENT_DELAYED, 1, 1, RATE_CHUNK, 4);
      end else begin
        bench::setup_queue(q, RATE_RING, ALLOC_IN_ORDER, (i % 2 == 0) ? USED_EVENT_EVERY : USED_EVENT_DELAYED,
                           1, 1, RATE_CHUNK);
      end
      active_queues.push_back(q);
    end

    // Warm-up and measured window
    rate_driver_on = 1;
    least_lead = RATE_LEAD;
    desc_reads = '{0, 0};
    avail_reads = '{0, 0};
    start = cycle;
    for (int part = 0; part < 2; part++) begin
      while (packets_total <= (part == 0 ? RATE_WARMUP : RATE_WARMUP + RATE_MEASURED)) begin
        @(posedge clk);
        if (part == 1) begin
          foreach (active_queues[i]) begin
            if (ahead(queues[active_queues[i]].avail_idx, queues[active_queues[i]].cmd_pos) < least_lead) begin
              least_lead = ahead(queues[active_queues[i]].avail_idx, queues[active_queues[i]].cmd_pos);
            end
          end
        end
        if (cycle - start > 40 * (RATE_WARMUP + RATE_MEASURED)) begin
          fail($sformatf("%s: %0d packets sent within %0d cycles", what, packets_total, cycle - start));
          return;
        end
      end
      foreach (active_queues[i]) begin
        desc_reads[part] += queues[active_queues[i]].desc_reads;
        avail_reads[part] += queues[active_queues[i]].avail_reads;
      end
    end
    rate_driver_on = 0;
    bench::wait_drained(100000, what);

    figure = bench::cycles_per_packet(RATE_WARMUP, RATE_WARMUP + RATE_MEASURED);
    $display("%s: %0d tags, read latency %0d cycles, packets %0d to %0d, %0d descriptor and %0d avail reads, least lead %0d",
             what, READS_IN_FLIGHT, knobs.read_latency, RATE_WARMUP, RATE_WARMUP + RATE_MEASURED,
             desc_reads[1] - desc_reads[0], avail_reads[1] - avail_reads[0], least_lead);
    $display("FIGURE %s_cycles_per_packet %.3f", what, figure);
  endtask

  // ===========================================================================
  // setup
  // ===========================================================================

  // The queue knows many more entries than its first claims take, and its
  // first avail read is held out by a long latency when the disable arrives.
  // The disable must wait for that read. The enable that follows clears the
  // pending state, so with no doorbell the queue must stay silent.
  //
  // The queue restarts at position 0 so that the avail read spans four
  // beats, and the host holds back the beats after the first. The claimed
  // runs need only the first segment, so they finish while the rest of the
  // read is still out, and the disable must go on waiting for it.
  task automatic disable_with_read_out(int q);
    longint start;
    int     latency;

    queues[q].budget = 0;
    start = cycle;
    while (!queue_drained(q)) begin
      @(cycle);
      if (cycle - start > 20000) begin
        fail($sformatf("queue %0d: did not drain before the disable", q));
        return;
      end
    end
    bench::disable_queue(q);
    bench::enable_queue(q);

    latency = knobs.read_latency;
    knobs.read_latency    = 400;
    knobs.avail_beat_hold = 2000;
    bench::reg_write(REG_RUN_LIMIT, 1);
    for (int i = 0; i < 100; i++) begin
      publish_chain(q, 1);
    end
    void'(publish_batch(q, 0));
    ring_doorbell(q, queues[q].avail_idx);

    start = cycle;
    while (queues[q].reads_out == 0) begin
      @(cycle);
      if (cycle - start > 2000) begin
        fail($sformatf("queue %0d: no avail read after the doorbell", q));
        break;
      end
    end
    bench::disable_queue(q);
    knobs.read_latency    = latency;
    knobs.avail_beat_hold = 0;
    bench::reg_write(REG_RUN_LIMIT, 16);

    bench::enable_queue(q);
    bench::wait_cycles(400);
  endtask

  task automatic run_setup();
    int q;
    int victim;
    int sizes[$];

    sizes = '{64, 128, 256, 32};
    for (int i = 0; i < 4; i++) begin
      q = spread_queue(i + 80);
      bench::setup_queue(q, sizes[i], ALLOC_RANDOM, USED_EVENT_DELAYED, 1, 3, 8);
      queues[q].budget = 200;
      active_queues.push_back(q);
    end

    // doorbells to queues never enabled are dropped
    for (int i = 0; i < 8; i++) begin
      ring_doorbell(spread_queue(i + 90), 16'($urandom_range(40, 1)));
    end

    // Disable in mid-traffic. Slow completions keep entries in flight.
    knobs.cpl_delay_min = 50;
    knobs.cpl_delay_max = 300;
    knobs.bogus_doorbell_pct = 10;
    publish_pct = 40;
    start_traffic();
    victim = active_queues[1];
    bench::wait_cycles(1500);
    queues[victim].budget = 0;
    bench::wait_cycles(10);
    bench::disable_queue(victim);
    for (int i = 0; i < 6; i++) begin
      ring_doorbell(victim, queues[victim].avail_idx + 16'(i));
    end
    bench::wait_cycles(600);

    // re-enable on a new ring, the run state restarting at 0
    place_queue(victim, 128, -1);
    bench::program_queue(victim);
    bench::enable_queue(victim);
    queues[victim].budget = 150;

    // enabling an enabled queue changes nothing
    bench::reg_write(REG_QUEUE_SELECT, victim);
    bench::reg_write(REG_ENABLE, 1);

    bench::wait_cycles(2000);
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 40;

    // disable and re-enable on the same ring
    queues[victim].budget = 0;
    bench::disable_queue(victim);
    bench::enable_queue(victim);
    queues[victim].budget = 100;
    bench::wait_drained(300000, "setup traffic");

    disable_with_read_out(victim);
    queues[victim].budget = 60;
    bench::wait_drained(300000, "setup after the read-out disable");

    // Enable after a core reset. The run-state memories keep their old
    // contents, so the indices must be zeroed by the enable itself.
    stop_traffic();
    core_reset();
    bench::wait_cycles(RESET_SYNC + 4);
    foreach (active_queues[i]) begin
      q = active_queues[i];
      bench::program_queue(q);
      bench::enable_queue(q);
      queues[q].budget = 80;
    end
    start_traffic();
    bench::wait_drained(300000, "setup after reset");

    enable_clears_pending();
  endtask

  // Enable clears pending
  //
  // Queue 100 is disabled while it still has entries to claim, so its pending
  // bit is still set when it is enabled again, and the enable must clear it.
  // Group 3 grants queue 120 just before that enable. Queues 98 and 110 then
  // become pending together while no claim can be made, and round robin from
  // queue 120 grants queue 98 first. A grant to the re-enabled queue 100
  // would move the pointer of the group back to 101 and put queue 110 first.
  task automatic enable_clears_pending();
    int        stale;
    int        last;
    int        first;
    int        second;
    int        filler;
    int        order[$];
    bit [15:0] first_sent;
    bit [15:0] second_sent;
    longint    start;

    stale  = 100;
    last   = 120;
    first  = 98;
    second = 110;
    filler = 200;
    knobs.read_latency  = 16;
    knobs.read_jitter   = 0;
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 40;
    knobs.bogus_doorbell_pct = 0;
    bench::reg_write(REG_RUN_LIMIT, 1);
    bench::setup_queue(stale, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(last, 64, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(first, 64, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(second, 64, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(filler, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    active_queues.push_back(stale);
    active_queues.push_back(last);
    active_queues.push_back(first);
    active_queues.push_back(second);
    active_queues.push_back(filler);

    // Queue 100 still pending at its disable. The east side takes no command,
    // so claims stop once the runs fill the front end.
    knobs.cmd_stop_queue    = stale;
    knobs.cmd_stop_position = 0;
    for (int i = 0; i < 150; i++) begin
      publish_chain(stale, 1);
    end
    void'(publish_batch(stale, 0));
    ring_doorbell(stale, queues[stale].avail_idx);
    bench::wait_cycles(600);
    bench::reg_write(REG_QUEUE_SELECT, stale);
    fork
      bench::disable_queue(stale, 20000, 1);
      begin
        bench::wait_cycles(300);
        knobs.cmd_stop_queue = -1;
      end
    join

    // last grant of group 3 before the enable
    publish_chain(last, 1);
    void'(publish_batch(last, 0));
    ring_doorbell(last, queues[last].avail_idx);
    bench::wait_drained(20000, "grant before the enable");
    bench::enable_queue(stale);
    bench::wait_cycles(100);

    // Claims stop behind queue 200, and both doorbells are taken meanwhile.
    knobs.cmd_stop_queue    = filler;
    knobs.cmd_stop_position = 0;
    for (int i = 0; i < 80; i++) begin
      publish_chain(filler, 1);
    end
    void'(publish_batch(filler, 0));
    ring_doorbell(filler, queues[filler].avail_idx);
    bench::wait_cycles(600);
    start = cycle;
    first_sent  = queues[first].cmd_pos;
    second_sent = queues[second].cmd_pos;
    publish_chain(first, 1);
    void'(publish_batch(first, 0));
    ring_doorbell(first, queues[first].avail_idx);
    publish_chain(second, 1);
    void'(publish_batch(second, 0));
    ring_doorbell(second, queues[second].avail_idx);
    while (queues[first].doorbell_cycle < start || queues[second].doorbell_cycle < start) begin
      @(cycle);
      if (cycle - start > 2000) begin
        fail("enable clears pending: doorbells not taken");
        break;
      end
    end
    bench::wait_cycles(40);
    knobs.cmd_stop_queue = -1;

    start = cycle;
    while (order.size() < 2) begin
      @(cycle);
      if (queues[first].cmd_pos != first_sent) begin
        order.push_back(first);
        first_sent = queues[first].cmd_pos;
      end
      if (queues[second].cmd_pos != second_sent) begin
        order.push_back(second);
        second_sent = queues[second].cmd_pos;
      end
      if (cycle - start > 20000) begin
        fail("enable clears pending: pending pair not sent");
        break;
      end
    end
    if (order.size() == 2) begin
      $display("setup: after the enable of queue %0d, group 3 granted queue %0d first", stale, order[0]);
      if (order[0] != first) begin
        fail($sformatf("enable clears pending: queue %0d granted before queue %0d, so the enable of queue %0d left it pending",
                       order[0], first, stale));
      end
    end
    bench::wait_drained(40000, "enable clears pending");
    bench::reg_write(REG_RUN_LIMIT, 16);
  endtask

  // ===========================================================================
  // sizes
  // ===========================================================================

  // Queue of size 256 driven through the 16-bit wrap. The indices restart at 0
  // on every enable and K moves only to a published index, so the wrap takes
  // 65,536 packets. Descriptor 255 is used at positions 10 and 65546 only and
  // the rest of its block never, so a slot that is not invalidated after
  // position 10 would hit with stale contents after the wrap.
  int wrap_queue;

  task automatic run_sizes();
    int     q;
    int     sizes[$];
    int     trap_positions[$];
    int     published;
    longint start;

    bench::run_script("sizes");

    knobs.read_latency  = 6;
    knobs.read_jitter   = 4;
    knobs.cpl_delay_min = 1;
    knobs.cpl_delay_max = 12;
    knobs.ack_delay_min = 1;
    knobs.ack_delay_max = 4;
    knobs.cpl_error_pct = 0;

    sizes = '{1, 2, 32768};
    foreach (sizes[i]) begin
      q = spread_queue(i + 100);
      bench::setup_queue(q, sizes[i], (sizes[i] > 2) ? ALLOC_RANDOM : ALLOC_IN_ORDER, USED_EVENT_EVERY, 1, (sizes[i] > 2) ? 3 : 1, 4);
      queues[q].budget = (sizes[i] > 2) ? 200 : 60;
      active_queues.push_back(q);
    end

    // Neighbouring heads of the large ring that differ only in bit 14, the
    // later one with it set, at both parities of the position
    q = spread_queue(102);
    for (int half = 0; half < 2; half++) begin
      for (int m = 0; m < 24; m++) begin
        publish_packet(q, 1, '{100 + 24 * half + m});
        publish_packet(q, 1, '{16384 + 100 + 24 * half + m});
      end
      if (half == 0) begin
        publish_packet(q, 1, '{300});
      end
    end
    void'(publish_batch(q, 1));
    knobs.bogus_doorbell_pct = 10;

    wrap_queue = spread_queue(110);
    bench::setup_queue(wrap_queue, 256, ALLOC_IN_ORDER, USED_EVENT_EVERY, 1, 1, 64);
    free_list[wrap_queue].delete();
    for (int i = 0; i < 240; i++) begin
      free_list[wrap_queue].push_back(i);
    end
    publish_pct = 100;
    start_traffic();

    trap_positions = '{10, 65546};
    published = 0;
    start = cycle;
    while (published < 65536 + 64) begin
      @(posedge clk);
      if (!queues[wrap_queue].enabled) begin
        break;
      end
      if (host_memory::read16(queues[wrap_queue].used_addr + 2) != queues[wrap_queue].last_used) begin
        void'(reclaim(wrap_queue));
        for (int i = 0; i < free_list[wrap_queue].size(); i++) begin
          if (free_list[wrap_queue][i] == 255) begin
            free_list[wrap_queue].delete(i);
            break;
          end
        end
      end

      // publish in batches of 64 once a third of the window is free
      if (ahead(queues[wrap_queue].avail_idx, queues[wrap_queue].last_used) <= 136) begin
        for (int n = 0; n < 64 && published < 65536 + 64; n++) begin
          if (ahead(queues[wrap_queue].avail_idx, queues[wrap_queue].last_used) >= 200 ||
              free_descriptors(wrap_queue) == 0) begin
            break;
          end
          if (published == trap_positions[0] || published == trap_positions[1]) begin
            free_list[wrap_queue].push_back(255);
            publish_packet(wrap_queue, 1, '{255});
          end else begin
            publish_chain(wrap_queue, 1);
          end
          published++;
        end
        void'(publish_batch(wrap_queue, 1));
        if (queue_stream(wrap_queue).chance(25)) begin
          bogus_doorbell(wrap_queue);
        end
      end
      if (cycle - start > 2000000) begin
        fail("sizes: wrap queue stalled");
        break;
      end
    end
    active_queues.push_back(wrap_queue);
    bench::wait_drained(20000, "sizes");
    $display("sizes: wrap queue sent %0d packets, used index %0d", queues[wrap_queue].packets_sent,
             host_memory::read16(queues[wrap_queue].used_addr + 2));
  endtask

  // ===========================================================================
  // chains
  // ===========================================================================

  task automatic run_chains();
    int q;
    int big;
    int odd;

    knobs.read_latency = 12;

    // chains ended by the ring size and by a NEXT index out of range
    odd = spread_queue(131);
    bench::setup_queue(odd, 8, ALLOC_RANDOM, USED_EVENT_EVERY, 1, 3, 2);
    active_queues.push_back(odd);
    publish_looped_chain(odd);
    void'(publish_batch(odd, 1));
    bench::wait_drained(20000, "looped chain");
    publish_escaping_chain(odd, 3);
    publish_escaping_chain(odd, 1);
    void'(publish_batch(odd, 1));
    queues[odd].budget = 30;

    for (int i = 0; i < 3; i++) begin
      q = spread_queue(i + 120);
      bench::setup_queue(q, (i == 0) ? 256 : 128, (i == 1) ? ALLOC_IN_ORDER : ALLOC_RANDOM, USED_EVENT_DELAYED,
                         (i == 1) ? 16 : 1, (i == 1) ? 20 : 40, 4);
      queues[q].budget = (i == 1) ? 40 : 60;
      active_queues.push_back(q);
    end

    // One chain longer than the 12-bit descriptor number. Its descriptors are
    // consecutive so that each slot read serves 16 of them.
    big = spread_queue(130);
    bench::setup_queue(big, 8192, ALLOC_IN_ORDER, USED_EVENT_EVERY, 1, 2, 1);
    publish_chain(big, 2);
    publish_chain(big, 4100);
    publish_chain(big, 1);
    void'(publish_batch(big, 1));
    active_queues.push_back(big);

    // The queues of the rounds below are set up while this traffic drains
    publish_pct = 30;
    start_traffic();
    fork
      bench::wait_drained(200000, "chains");
      setup_beyond_queues();
    join

    chains_beyond_head_block();
  endtask

  // Each round gives every queue one packet, the last that its claim takes,
  // with its head in block 0 and its second descriptor in block 1, which no
  // head uses. The walker therefore reads block 1 itself, and the packet
  // stands at K_slot - 1 of that slot. The east side stops while the round
  // is claimed, so that the runs queue up for the walker. Every round writes
  // descriptors 0 and 16 again with new buffers, and K is 1, 2 and 3.
  localparam int BEYOND_QUEUES = 48;
  localparam int BEYOND_ROUNDS = 3;
  localparam int BEYOND_STOP   = 600;

  int beyond_queues[$];

  task automatic setup_beyond_queues();
    int q;
    for (int i = 0; i < BEYOND_QUEUES; i++) begin
      q = spread_queue(i + 140);
      bench::setup_queue(q, 32, ALLOC_IN_ORDER, USED_EVENT_EVERY);
      beyond_queues.push_back(q);
      active_queues.push_back(q);
    end
  endtask

  task automatic chains_beyond_head_block();
    int     descs[$];
    int     q;
    int     ready_pct;
    int     limit;
    int     waiting;
    longint reopened;

    ready_pct = knobs.cmd_ready_pct;
    for (int round = 0; round < BEYOND_ROUNDS; round++) begin
      knobs.cmd_ready_pct = 0;
      foreach (beyond_queues[i]) begin
        descs = '{0, 16};
        publish_packet(beyond_queues[i], 0, descs);
        void'(publish_batch(beyond_queues[i], 1));
      end
      bench::wait_cycles(BEYOND_STOP);
      knobs.cmd_ready_pct = ready_pct;

      // The walker's own reads are served one at a time for the oldest
      // packet, about 40 cycles each at this read latency. The bound allows
      // five times that.
      reopened = cycle;
      limit    = BEYOND_QUEUES * 200;
      do begin
        @(posedge clk);
        waiting = 0;
        foreach (beyond_queues[i]) begin
          if (queues[beyond_queues[i]].cmd_pos != queues[beyond_queues[i]].avail_idx) begin
            waiting++;
          end
        end
      end while (waiting > 0 && cycle - reopened <= limit);
      $display("chains beyond the head block: round %0d sent in %0d cycles", round, cycle - reopened);
      foreach (beyond_queues[i]) begin
        q = beyond_queues[i];
        if (queues[q].cmd_pos != queues[q].avail_idx) begin
          fail($sformatf("queue %0d: packet at %0d, the last of its claim, not sent within %0d cycles of the east side taking commands",
                         q, queues[q].cmd_pos, limit));
        end
      end
      bench::wait_drained(20000, "chains beyond the head block");
    end
  endtask

  // ===========================================================================
  // backpressure
  // ===========================================================================

  task automatic run_backpressure();
    int q;

    knobs.read_latency     = 30;
    knobs.read_jitter      = 60;
    knobs.request_credits  = 2;
    knobs.credit_delay     = 12;
    knobs.beat_gap_pct     = 40;
    knobs.write_ready_pct  = 35;
    knobs.ack_delay_min    = 10;
    knobs.ack_delay_max    = 90;
    knobs.cmd_ready_pct    = 30;
    knobs.cpl_delay_min    = 10;
    knobs.cpl_delay_max    = 250;
    knobs.msix_ready_pct   = 15;
    knobs.doorbell_gap_pct = 50;
    knobs.cpl_error_pct    = 10;
    knobs.fetch_sample_late = 1;
    for (int i = 0; i < 8; i++) begin
      q = spread_queue(i + 140);
      bench::setup_queue(q, (i < 4) ? 32 : 128, (i % 3 == 0) ? ALLOC_LIFO : ALLOC_RANDOM, USED_EVENT_RANDOM, 1, 4, 6);
      queues[q].budget = 120;
      active_queues.push_back(q);
    end
    publish_pct = 25;
    start_traffic();
    bench::wait_drained(300000, "backpressure");
    check_tx_errors();
  endtask

  task automatic check_tx_errors();
    bench::reg_expect(REG_TX_ERRORS, tx_errors_expected);
  endtask
  // ===========================================================================
  // reset
  // ===========================================================================

  // Ring cycles from a header leaving the master to its response
  task automatic measure_ring_transfer(output int length);
    longint start;
    start = ring_cycle;
    bench::reg_write(REG_RUN_LIMIT, 16);
    length = int'(ring_cycle - start);
  endtask

  task automatic wait_header_sent(longint since);
    while (ring_header_cycle <= since) begin
      @(posedge ring_clk);
    end
  endtask

  // After rst_n an access may be refused until the ring side has left reset.
  task automatic read_after_core_reset(input bit [15:0] address, output bit [31:0] data);
    bit [2:0] kind;
    for (int tries = 0; tries < 8; tries++) begin
      bench::ring_access(0, address, 0, kind, data);
      if (kind == KIND_OK) begin
        return;
      end
    end
    fail($sformatf("register %h still refused long after rst_n", address));
  endtask

  task automatic expect_core_defaults();
    bit [31:0] data;
    read_after_core_reset(REG_RUN_LIMIT, data);
    if (data != 16) begin
      fail($sformatf("RUN_LIMIT reads %0d after rst_n, expected 16", data));
    end
    bench::reg_expect(REG_TX_ERRORS, 0);
    bench::reg_expect(REG_QUEUE_SELECT, 0);
  endtask

  task automatic restart_traffic_queues(int budget);
    foreach (active_queues[i]) begin
      bench::program_queue(active_queues[i]);
      bench::enable_queue(active_queues[i]);
      queues[active_queues[i]].budget = budget;
    end
  endtask

  // A disable that waits for its queue goes on through a ring reset with its
  // response dropped, and the core side takes no access until the wait ends.
  // The ENABLE sent straight after the reset must therefore be answered only
  // once the old traffic of the queue has gone through, and the driver sets
  // the rings up again only then.
  task automatic disable_across_ring_reset(int q);
    bit [2:0]  kind;
    bit [31:0] payload;
    bit [15:0] slow_from;
    longint    since;
    longint    start;

    // Four packets sent with slow completions keep the queue busy well past
    // the ring reset.
    knobs.cpl_delay_min = 300;
    knobs.cpl_delay_max = 500;
    slow_from = queues[q].cmd_pos;
    start = cycle;
    while (ahead(queues[q].cmd_pos, slow_from) < 4) begin
      @(cycle);
      if (cycle - start > 4000) begin
        fail($sformatf("queue %0d: no traffic in flight to disable", q));
        break;
      end
    end
    queues[q].budget = 0;

    bench::reg_write(REG_QUEUE_SELECT, q);
    since = ring_header_cycle;
    ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_ENABLE, data: 0, second_while_busy: 0});
    wait_header_sent(since);

    // Sixteen ring cycles leave the crossing several times the time it needs.
    repeat (16) @(posedge ring_clk);
    if (queue_quiet(q)) begin
      fail($sformatf("queue %0d: quiet before the ring reset, so the disable did not wait", q));
    end
    $display("reset: ring reset during the disable of queue %0d, %0d packets sent and %0d retired",
             q, queues[q].cmd_pos, queues[q].used_written);
    ring_reset();

    start = cycle;
    bench::ring_access(1, REG_ENABLE, 1, kind, payload, 4000);
    $display("reset: ENABLE after the ring reset answered %0d cycles after it was issued", cycle - start);
    if (kind != KIND_OK) begin
      fail($sformatf("queue %0d: ENABLE after a ring reset answered with kind %0d", q, kind));
    end
    if (!queue_quiet(q)) begin
      fail($sformatf("queue %0d: ENABLE after a ring reset answered before the disabled queue was quiet: %s",
                     q, quiet_reason(q)));
    end
    if (host_memory::read16(queues[q].used_addr + 2) != queues[q].cmd_pos) begin
      fail($sformatf("queue %0d: used index %0d when the disable ended, %0d packets were sent",
                     q, host_memory::read16(queues[q].used_addr + 2), queues[q].cmd_pos));
    end

    bench::fresh_rings(q);
    bench::reg_expect(REG_QUEUE_SELECT, q);
    bench::reg_expect(REG_ENABLE, 1);
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 80;
    queues[q].budget = 100000;
  endtask

  task automatic run_reset();
    int        q;
    int        transfer;
    int        offset;
    int        value;
    bit [31:0] data;
    bit [2:0]  kind;
    bit [31:0] payload;
    int        limit;
    longint    since;

    knobs.read_jitter   = 20;
    knobs.cpl_delay_max = 80;
    for (int i = 0; i < 4; i++) begin
      q = spread_queue(i + 160);
      bench::setup_queue(q, 64, ALLOC_RANDOM, USED_EVENT_EVERY, 1, 3, 8);
      queues[q].budget = 100000;
      active_queues.push_back(q);
    end
    publish_pct = 20;
    start_traffic();
    bench::wait_cycles(1200);

    // rst_n alone in mid-traffic, then a doorbell in the first cycle after it
    fork
      core_reset();
      begin
        bench::wait_cycles(RESET_SYNC + 6);
        bench::ring_access(0, REG_ID, 0, kind, payload);
        if (kind != KIND_ERROR) begin
          fail($sformatf("access during rst_n answered with kind %0d", kind));
        end
      end
    join
    ring_doorbell(active_queues[0], 16'd3);
    bench::wait_cycles(RESET_SYNC + 8);
    if (doorbell_fifo.size() != 0) begin
      fail("doorbell offered after rst_n not accepted");
    end
    expect_core_defaults();
    restart_traffic_queues(100000);
    bench::wait_cycles(1500);

    // ring_rst_n alone in mid-traffic
    since = packets_total;
    ring_reset();
    bench::reg_expect(REG_ID, ID_VALUE);
    bench::wait_cycles(600);
    if (packets_total == since) begin
      fail("traffic stopped during a ring reset");
    end

    // ring_rst_n in each cycle of a ring transfer
    measure_ring_transfer(transfer);
    $display("reset: ring transfer takes %0d ring cycles", transfer);
    limit = 16;
    for (offset = 0; offset <= transfer + 1; offset++) begin
      value = 1 + (offset % 15);
      since = ring_header_cycle;
      ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_RUN_LIMIT, data: value, second_while_busy: 0});
      wait_header_sent(since);
      repeat (offset) @(posedge ring_clk);
      ring_reset();
      bench::reg_read(REG_RUN_LIMIT, data);
      if (data != limit && data != value) begin
        fail($sformatf("RUN_LIMIT reads %0d after a ring reset during its write of %0d (was %0d)", data, value, limit));
      end
      limit = int'(data);
    end
    bench::reg_write(REG_RUN_LIMIT, 16);

    // ring_rst_n while a disable waits, then an ENABLE of the same queue
    disable_across_ring_reset(active_queues[1]);
    bench::wait_cycles(600);

    // drain the traffic before the core resets of the next part
    foreach (active_queues[i]) begin
      queues[active_queues[i]].budget = 0;
    end
    bench::wait_drained(100000, "reset before transfer loop");
    stop_traffic();

    // rst_n in each cycle of a ring transfer
    for (offset = 0; offset <= transfer + 1; offset++) begin
      since = ring_header_cycle;
      fork
        begin
          bench::ring_access(1, REG_QUEUE_SELECT, 32'(offset + 1), kind, payload);
          if (kind != KIND_OK && kind != KIND_ERROR) begin
            fail("access interrupted by rst_n got no answer");
          end
        end
        begin
          wait_header_sent(since);
          repeat (offset) @(posedge ring_clk);
          core_reset();
        end
      join
      expect_core_defaults();
    end

    // both resets together in each cycle of a ring transfer
    for (offset = 0; offset <= transfer + 1; offset++) begin
      since = ring_header_cycle;
      ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_RUN_LIMIT, data: 5, second_while_busy: 0});
      wait_header_sent(since);
      repeat (offset) @(posedge ring_clk);
      fork
        core_reset();
        ring_reset();
      join
      ring_responses.delete();
      expect_core_defaults();
    end

    // both resets in mid-traffic
    restart_traffic_queues(120);
    start_traffic();
    bench::wait_cycles(900);
    fork
      core_reset();
      ring_reset();
    join
    expect_core_defaults();
    restart_traffic_queues(120);
    bench::wait_drained(200000, "reset final traffic");
  endtask

  // ===========================================================================
  // ring
  // ===========================================================================

  // One packet at a time until an event test of the queue asks for an
  // MSI-X request. used_event is left at the used index before the packet,
  // because the driver would otherwise move it past the packet on reclaim.
  task automatic provoke_msix(int q);
    int     expected;
    int     mode;
    longint start;
    expected = queues[q].msi_expected;
    mode = queues[q].used_event_mode;
    queues[q].used_event_mode = USED_EVENT_FIXED;
    start = cycle;
    while (queues[q].msi_expected == expected) begin
      if (queues[q].budget == 0 && queue_drained(q)) begin
        host_memory::write16(used_event_address(q), queues[q].last_used);
        queues[q].budget = 1;
      end
      @(cycle);
      if (cycle - start > 20000) begin
        fail($sformatf("queue %0d: no event test asked for an MSI-X request", q));
        break;
      end
    end
    queues[q].used_event_mode = mode;
  endtask

  // Requests of the other queue pass through the MSI-X queue first, so
  // that its entries have all held another queue. The disable must then wait
  // until the request of its own queue has left the port.
  task automatic disable_with_msix_waiting(int q, int other);
    for (int i = 0; i < 3; i++) begin
      provoke_msix(other);
    end
    knobs.msix_ready_pct = 0;
    provoke_msix(q);
    fork
      begin
        bench::wait_cycles(300);
        knobs.msix_ready_pct = 100;
      end
      bench::disable_queue(q);
    join
    bench::enable_queue(q);
  endtask

  // All sixteen queues of one group are set up one after the other while
  // those before them carry traffic. Sizes alternate between 32 and 1024, so
  // every size bit of a queue differs from its neighbours', and each packet
  // is followed by a doorbell beyond the ring, which a size taken too large
  // would accept.
  task automatic commits_in_group(int group);
    int q;
    int first;
    first = active_queues.size();
    knobs.bogus_doorbell_pct = 100;
    publish_pct = 1;
    for (int e = 0; e < 16; e++) begin
      q = 16 * group + e;
      bench::setup_queue(q, (e % 2 == 0) ? 32 : 1024, ALLOC_RANDOM, USED_EVENT_EVERY, 1, 1, 1);
      queues[q].budget = 1000;
      active_queues.push_back(q);
    end
    bench::wait_cycles(400);
    for (int i = first; i < active_queues.size(); i++) begin
      queues[active_queues[i]].budget = 0;
    end
    bench::wait_drained(100000, "commits in a group");
    knobs.bogus_doorbell_pct = 0;
  endtask

  task automatic run_ring();
    int        q;
    int        other;
    bit [31:0] value;
    bit [31:0] data;
    bit [2:0]  kind;
    bit [31:0] payload;
    bit [15:0] bad_addresses[$];
    ring_response_t response;

    knobs.foreign_flit_pct = 45;

    // identity and reset values
    bench::reg_expect(REG_ID, ID_VALUE);
    bench::reg_expect(REG_RUN_LIMIT, 16);
    bench::reg_expect(REG_TX_ERRORS, 0);
    bench::reg_expect(REG_QUEUE_SELECT, 0);

    // staging registers
    for (int i = 0; i < 3; i++) begin
      value = $urandom();
      bench::reg_write(REG_QUEUE_SELECT, value);
      bench::reg_expect(REG_QUEUE_SELECT, value & 32'h1FF);
      for (int r = REG_DESC_LO; r <= REG_USED_HI; r++) begin
        value = $urandom();
        bench::reg_write(16'(r), value);
        bench::reg_expect(16'(r), value);
      end
      value = $urandom();
      bench::reg_write(REG_SIZE, value);
      bench::reg_expect(REG_SIZE, value & 32'hFFFF);
      value = $urandom();
      bench::reg_write(REG_VECTOR, value);
      bench::reg_expect(REG_VECTOR, value & 32'h7FF);
    end

    // refused accesses
    bench::reg_write(REG_ID, 32'h1234_5678, 0);
    bench::reg_write(REG_TX_ERRORS, 32'h0000_0001, 0);
    bench::reg_read(REG_COMMIT, data, 0);
    bad_addresses = '{16'h000E, 16'h000F, 16'h0010, 16'h0100, 16'h8000, 16'hFFFF};
    foreach (bad_addresses[i]) begin
      bench::reg_read(bad_addresses[i], data, 0);
      bench::reg_write(bad_addresses[i], $urandom(), 0);
    end

    // RUN_LIMIT range
    bench::reg_write(REG_RUN_LIMIT, 0, 0);
    bench::reg_write(REG_RUN_LIMIT, 17, 0);
    bench::reg_write(REG_RUN_LIMIT, 32'h0000_0021, 0);
    bench::reg_write(REG_RUN_LIMIT, 32'h8000_0004, 0);
    bench::reg_expect(REG_RUN_LIMIT, 16);
    for (int n = 1; n <= 16; n++) begin
      bench::reg_write(REG_RUN_LIMIT, n);
      bench::reg_expect(REG_RUN_LIMIT, n);
    end
    bench::reg_write(REG_RUN_LIMIT, 3);

    // COMMIT with bad sizes and on an enabled queue
    q = spread_queue(200);
    place_queue(q, 64, -1);
    queues[q].vector = 11'(q);
    queues[q].event_on = 1;
    queues[q].alloc_mode = ALLOC_RANDOM;
    queues[q].used_event_mode = USED_EVENT_EVERY;
    queues[q].chain_min = 1;
    queues[q].chain_max = 4;
    queues[q].batch_max = 8;
    bench::program_queue(q);
    bench::reg_write(REG_DESC_LO, 32'hDEAD_0000);
    bench::reg_write(REG_SIZE, 0);
    bench::reg_write(REG_COMMIT, 0, 0);
    bench::reg_write(REG_SIZE, 3);
    bench::reg_write(REG_COMMIT, 0, 0);
    bench::reg_write(REG_SIZE, 96);
    bench::reg_write(REG_COMMIT, 0, 0);
    bench::reg_write(REG_SIZE, 32'h0001_0000);
    bench::reg_write(REG_COMMIT, 0, 0);
    bench::reg_write(REG_SIZE, 32769);
    bench::reg_write(REG_COMMIT, 0, 0);
    bench::reg_expect(REG_ENABLE, 0);
    bench::enable_queue(q);
    bench::reg_expect(REG_ENABLE, 1);
    bench::reg_write(REG_SIZE, 32768);
    bench::reg_write(REG_COMMIT, 0, 0);

    // traffic with transmit errors
    knobs.cpl_error_pct = 30;
    other = spread_queue(201);
    bench::setup_queue(other, 32, ALLOC_LIFO, USED_EVENT_DELAYED, 1, 2, 4);
    queues[q].budget = 150;
    queues[other].budget = 150;
    active_queues.push_back(q);
    active_queues.push_back(other);
    publish_pct = 30;
    start_traffic();

    // accesses to other nodes
    for (int i = 0; i < 6; i++) begin
      ring_requests.push_back('{write: i[0], node: 8'(NODE_ID + 1 + i), address: 16'(i), data: $urandom(),
                                second_while_busy: 0});
    end
    bench::wait_drained(200000, "ring traffic");
    if (ring_responses.size() != 0) begin
      fail("response to an access addressed to another node");
    end
    check_tx_errors();
    bench::reg_write(REG_QUEUE_SELECT, q);
    bench::reg_expect(REG_ENABLE, 1);

    // disable while an MSI-X request of the queue waits at the port
    disable_with_msix_waiting(q, other);

    // second access while a disable waits
    knobs.cpl_delay_min = 400;
    knobs.cpl_delay_max = 600;
    queues[q].budget = 40;
    bench::wait_cycles(300);
    queues[q].budget = 0;
    bench::reg_write(REG_QUEUE_SELECT, q);
    ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_ENABLE, data: 0, second_while_busy: 0});
    bench::wait_cycles(40);
    ring_requests.push_back('{write: 0, node: NODE_ID, address: REG_ID, data: 0, second_while_busy: 1});
    ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_RUN_LIMIT, data: 9, second_while_busy: 1});
    for (int i = 0; i < 3; i++) begin
      while (ring_responses.size() == 0) begin
        @(posedge ring_clk);
      end
      response = ring_responses.pop_front();
      if (i < 2 && response.kind != KIND_ERROR) begin
        fail($sformatf("access during a waiting disable answered with kind %0d", response.kind));
      end
      if (i == 2) begin
        if (response.kind != KIND_OK) begin
          fail($sformatf("disable answered with kind %0d", response.kind));
        end
        if (!queue_quiet(q)) begin
          fail($sformatf("queue %0d: disable answered before quiet: %s", q, quiet_reason(q)));
        end
        queues[q].enabled = 0;
      end
    end
    bench::reg_expect(REG_RUN_LIMIT, 3);
    bench::reg_expect(REG_ENABLE, 0);
    knobs.cpl_delay_min = 4;
    knobs.cpl_delay_max = 40;

    // disable of a disabled queue
    bench::reg_write(REG_ENABLE, 0);

    commits_in_group(2);

    // accesses refused during rst_n
    stop_traffic();
    fork
      core_reset(RST_MIN_CYCLES + 40);
      begin
        bench::wait_cycles(RESET_SYNC + 10);
        bench::ring_access(0, REG_ID, 0, kind, payload);
        if (kind != KIND_ERROR) begin
          fail($sformatf("access during rst_n answered with kind %0d", kind));
        end
      end
    join
    expect_core_defaults();
    $display("ring: %0d flits forwarded, %0d responses", ring.forwarded_total, ring.responses_total);
  endtask

  // ===========================================================================
  // readback
  // ===========================================================================

  // Last free slots
  //
  // Queue 85 publishes 250 packets of one descriptor each, every head in a
  // block of its own, three packets a run. The east side takes no command
  // after the 72nd packet, so the walker holds its runs while the head stage
  // reads ahead into each slot that the pins of finished runs release. From
  // the run sequence and victim pointer of a fresh reset this fills the slots
  // in exactly 135 reads. The last ones land in slots 40 to 47, and one
  // reuses slot 48 once the pin of its first run has lapsed. The walker reads
  // nothing while it waits, so all 135 must come from the head stage before
  // the east side is released.
  localparam int LAST_FREE_QUEUE   = 85;
  localparam int LAST_FREE_PACKETS = 250;
  localparam int LAST_FREE_STOP    = 72;
  localparam int LAST_FREE_READS   = 135;

  task automatic last_free_slots();
    int     q;
    int     reads;
    longint start;
    longint quiet;

    q = LAST_FREE_QUEUE;
    knobs.read_latency = 16;
    knobs.read_jitter  = 0;
    bench::reg_write(REG_RUN_LIMIT, 3);
    bench::setup_queue(q, 4096, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    active_queues.push_back(q);
    for (int i = 0; i < LAST_FREE_PACKETS; i++) begin
      publish_packet(q, 1, '{16 * i});
    end
    void'(publish_batch(q, 0));
    knobs.cmd_stop_queue    = q;
    knobs.cmd_stop_position = LAST_FREE_STOP;
    ring_doorbell(q, queues[q].avail_idx);

    start = cycle;
    while (queues[q].cmd_pos != 16'(LAST_FREE_STOP)) begin
      @(cycle);
      if (cycle - start > 4000) begin
        fail($sformatf("last free slots: %0d of %0d packets sent before the stop", queues[q].cmd_pos, LAST_FREE_STOP));
        break;
      end
    end
    reads = queues[q].desc_reads;
    quiet = cycle;
    while (cycle - quiet < 200) begin
      @(cycle);
      if (queues[q].desc_reads != reads) begin
        reads = queues[q].desc_reads;
        quiet = cycle;
      end
    end
    $display("readback: last free slots, %0d blocks read while the east side waited", reads);
    if (reads != LAST_FREE_READS) begin
      fail($sformatf("last free slots: %0d blocks read while the east side waited, the released slots hold %0d",
                     reads, LAST_FREE_READS));
    end

    knobs.cmd_stop_queue = -1;
    bench::wait_drained(20000, "last free slots");
    bench::reg_write(REG_RUN_LIMIT, 16);
  endtask

  task automatic run_readback();
    last_free_slots();
    knobs.read_latency = 16;
    knobs.read_jitter  = 0;
    bench::hit_latency_max    = 0;
    bench::run_script("slots");
    bench::run_script("readback");

    // walker misses beside a prefetched run
    knobs.read_latency = 24;
    bench::run_script("victim");
  endtask

  // ===========================================================================
  // Silent queues and packet starts
  // ===========================================================================

  // A queue whose disable has been answered must stay silent from the cycle
  // in which the response is seen on ring_out until its next ENABLE write.
  // The ports are watched here directly, beside the checks of the models.
  longint silent_since [QUEUES];
  bit     silent_broken [QUEUES];
  string  silent_reason [QUEUES];

  // Packet starts of the watched queues by position, with the cycle in which
  // each was first offered and how long tx_cmd had been idle before it
  bit     start_watch [QUEUES];
  int     starts_seen [QUEUES];
  longint start_offered [longint];
  longint start_idle [longint];
  longint last_taken_cycle;
  longint offered_cycle;
  bit     offer_open;

  // last host read request
  longint last_read_cycle;

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      silent_since[q]  = -1;
      silent_broken[q] = 0;
      start_watch[q]   = 0;
      starts_seen[q]   = 0;
    end
    last_taken_cycle = 0;
    offered_cycle    = 0;
    offer_open       = 0;
    last_read_cycle  = 0;
  end

  // The first breach of each silent window is reported.
  function automatic void break_silence(int q, string what);
    if (q < 0 || q >= QUEUES || silent_since[q] < 0 || cycle < silent_since[q] || silent_broken[q]) begin
      return;
    end
    silent_broken[q] = 1;
    fail($sformatf("queue %0d: %s %0d cycles after %s", q, what, cycle - silent_since[q], silent_reason[q]));
  endfunction

  always @(posedge clk) begin
    int     q;
    int     tag;
    longint key;

    if (!rst_n) begin
      offer_open = 0;
    end else begin

      // Commands
      if (tx_cmd_valid) begin
        q = int'(tx_cmd_data[31:23]);
        break_silence(q, $sformatf("command %h offered", tx_cmd_data));
        if (!offer_open) begin
          offer_open    = 1;
          offered_cycle = cycle;
        end
        if (tx_cmd_ready) begin
          if (tx_cmd_data[12] && start_watch[q]) begin
            key = packet_key(q, 16'(starts_seen[q]));
            start_offered[key] = offered_cycle;
            start_idle[key]    = offered_cycle - last_taken_cycle;
            starts_seen[q]++;
          end
          last_taken_cycle = cycle;
          offer_open       = 0;
        end
      end

      // Host accesses
      if (host_rreq_valid) begin
        last_read_cycle = cycle;
        break_silence(queue_of_address(host_rreq_addr),
                      $sformatf("read at %h length %0d tag %0d", host_rreq_addr, host_rreq_len, host_rreq_tag));
      end
      if (host_wr_valid) begin
        break_silence(queue_of_address(host_wr_addr), $sformatf("write at %h strobe %h", host_wr_addr, host_wr_strb));
      end

      // Completions and MSI-X
      if (tx_cpl_valid && tx_cpl_ready) begin
        tag = int'(tx_cpl_data[24:16]);
        if (tag_busy[tag]) begin
          break_silence(int'(tag_packet[tag] >> 16), $sformatf("completion of tag %0d taken", tag));
        end
      end
      if (tx_msix_valid) begin
        for (int v = 0; v < QUEUES; v++) begin
          if (silent_since[v] >= 0 && queues[v].vector == tx_msix_vector) begin
            break_silence(v, $sformatf("MSI-X request with vector %0d offered", tx_msix_vector));
          end
        end
      end
    end
  end

  // ===========================================================================
  // disable
  // ===========================================================================

  localparam int DISABLE_ROUNDS = 50;
  localparam int STALL_CLAIMS   = 300;
  localparam int STALL_BEFORE   = 800;
  localparam int STALL_AFTER    = 600;
  localparam int CLAIM_WAIT     = 150;
  localparam int STREAM_CYCLES  = 150;
  localparam int PROGRESS_LIMIT = 2000;

  // A claim that is cancelled while an update of another queue waits at the
  // run state is the hazard, so doorbells of the other queues are repeated
  // at the visible avail index while a disable takes effect.
  bit     doorbell_stream_on;
  int     doorbell_stream_queues [$];
  int     doorbell_stream_next;
  longint disable_answered;

  initial begin
    doorbell_stream_on   = 0;
    doorbell_stream_next = 0;
    disable_answered     = -1;
  end

  always @(posedge clk) begin
    int q;
    if (rst_n && doorbell_stream_on && doorbell_stream_queues.size() > 0 && doorbell_fifo.size() < 2) begin
      q = doorbell_stream_queues[doorbell_stream_next % doorbell_stream_queues.size()];
      doorbell_stream_next++;
      if (queues[q].enabled) begin
        ring_doorbell(q, host_memory::read16(queues[q].avail_addr + 2));
      end
    end
  end

  // Every packet below K must go out, so tx_cmd may not stay idle for long
  // while the watched queues have known entries left to send.
  bit     progress_on;
  bit     progress_failed;
  longint progress_since;
  int     progress_queues [$];

  initial begin
    progress_on     = 0;
    progress_failed = 0;
  end

  always @(posedge clk) begin
    string waiting;
    if (rst_n && progress_on && !progress_failed && knobs.cmd_ready_pct > 0 &&
        cycle - last_taken_cycle > PROGRESS_LIMIT && cycle - progress_since > PROGRESS_LIMIT) begin
      waiting = "";
      foreach (progress_queues[i]) begin
        if (queues[progress_queues[i]].enabled &&
            queues[progress_queues[i]].cmd_pos != queues[progress_queues[i]].known) begin
          waiting = {waiting, $sformatf(" %0d (%0d unsent)", progress_queues[i],
                                        ahead(queues[progress_queues[i]].known, queues[progress_queues[i]].cmd_pos))};
        end
      end
      if (waiting != "") begin
        progress_failed = 1;
        fail($sformatf("no command for %0d cycles while queues%s have known entries", PROGRESS_LIMIT, waiting));
      end
    end
  end

  // ENABLE = 0, with the response taken in the clk cycle in which it is seen.
  // A queue that can get no grant before the write takes effect is silent
  // from the write on, and any other from the response.
  task automatic disable_silent(int q, bit from_write = 0, int timeout = 20000);
    ring_response_t response;
    longint         start;

    ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_ENABLE, data: 0, second_while_busy: 0});
    start = cycle;
    silent_broken[q] = 0;
    if (from_write) begin
      silent_since[q]  = cycle;
      silent_reason[q] = "its disable was written while its claim waited for run credits";
    end
    while (ring_responses.size() == 0) begin
      @(cycle);
      if (cycle - start > timeout) begin
        fail($sformatf("queue %0d: disable not answered within %0d cycles", q, timeout));
        return;
      end
    end
    disable_answered = cycle;
    if (!from_write) begin
      silent_since[q]  = cycle;
      silent_reason[q] = "its disable was answered";
    end
    response = ring_responses.pop_front();
    if (response.kind != KIND_OK) begin
      fail($sformatf("queue %0d: disable answered with kind %0d", q, response.kind));
    end
    if (!queue_quiet(q)) begin
      fail($sformatf("queue %0d: disable answered before the queue was quiet: %s", q, quiet_reason(q)));
    end
    queues[q].enabled = 0;
  endtask

  function automatic bit doorbell_waiting(int q);
    foreach (doorbell_fifo[i]) begin
      if (doorbell_fifo[i].q == q) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A doorbell of the old rings that reached the engine after the enable
  // would move K on the new ones, so the enable waits for it to leave.
  task automatic reopen_queue(int q);
    longint start;
    start = cycle;
    while (doorbell_waiting(q)) begin
      @(cycle);
      if (cycle - start > 2000) begin
        fail($sformatf("queue %0d: doorbell not taken before the enable", q));
        break;
      end
    end
    bench::reg_write(REG_QUEUE_SELECT, q);
    bench::fresh_rings(q);
    silent_since[q]   = -1;
    queues[q].enabled = 1;
    bench::reg_write(REG_ENABLE, 1);
  endtask

  // One entry and a doorbell. The claim that takes it makes the queue idle,
  // and its avail_event write shows that the claim has been made.
  task automatic claim_one(input int q, output bit claimed);
    longint start;
    publish_chain(q, 1);
    void'(publish_batch(q, 0));
    ring_doorbell(q, queues[q].avail_idx);
    claimed = 0;
    start = cycle;
    while (cycle - start < CLAIM_WAIT) begin
      @(cycle);
      if (host_memory::read16(avail_event_address(q)) == queues[q].avail_idx) begin
        claimed = 1;
        return;
      end
    end
  endtask

  // Claim waiting for run credits
  //
  // The east side takes no command, so every run stays in the front end. The
  // first pass claims single entries of the other queues in turn until a
  // claim waits, which gives the number of runs the front end holds. After a
  // drain the second pass claims exactly that many, so that the target's
  // claim is the one that waits when its disable is written. No credit comes
  // back while the east side is stalled, so the target must get no grant at
  // all, and it is silent from the write on. The answer itself may wait for
  // the stalled packets, whose completion entries were allocated before it.
  task automatic disable_with_east_stalled(int target, int others[$]);
    int        capacity;
    int        reads;
    bit        claimed;
    bit [15:0] published;
    longint    stalled;
    longint    start;

    stop_traffic();
    foreach (active_queues[i]) begin
      queues[active_queues[i]].budget = 0;
    end
    bench::wait_drained(40000, "before the stalled east side");

    // first pass
    knobs.cmd_ready_pct = 0;
    bench::wait_cycles(4);
    capacity = 0;
    claimed  = 1;
    while (claimed && capacity < STALL_CLAIMS) begin
      claim_one(others[capacity % others.size()], claimed);
      if (claimed) begin
        capacity++;
      end
    end
    if (claimed) begin
      fail($sformatf("stalled east side: %0d runs claimed while tx_cmd_ready was low and none waited", capacity));
    end
    $display("disable: the front end holds %0d runs while tx_cmd_ready is low", capacity);
    knobs.cmd_ready_pct = 100;
    bench::wait_drained(40000, "first pass of the stalled east side");

    // second pass
    knobs.cmd_ready_pct = 0;
    bench::wait_cycles(4);
    stalled = cycle;
    for (int i = 0; i < capacity; i++) begin
      claim_one(others[i % others.size()], claimed);
      if (!claimed) begin
        fail($sformatf("stalled east side: claim %0d of %0d waited in the second pass", i + 1, capacity));
        break;
      end
    end

    // target pending behind the full front end
    reads = queues[target].avail_reads + queues[target].desc_reads;
    publish_chain(target, 1);
    publish_chain(target, 2);
    void'(publish_batch(target, 0));
    ring_doorbell(target, queues[target].avail_idx);
    published = queues[target].avail_idx;
    start = cycle;
    while (queues[target].doorbell_cycle < start) begin
      @(cycle);
      if (cycle - start > 2000) begin
        fail($sformatf("queue %0d: doorbell not taken", target));
        break;
      end
    end
    bench::reg_write(REG_QUEUE_SELECT, target);
    while (cycle - stalled < STALL_BEFORE) begin
      @(cycle);
    end
    if (host_memory::read16(avail_event_address(target)) == published ||
        queues[target].avail_reads + queues[target].desc_reads != reads) begin
      fail($sformatf("stalled east side: queue %0d was claimed, so its claim did not wait for run credits", target));
    end

    // disable with updates of the other queues waiting
    fork
      disable_silent(target, 1);
      begin
        start = cycle;
        doorbell_stream_on = 1;
        bench::wait_cycles(STREAM_CYCLES);
        doorbell_stream_on = 0;
        while (disable_answered < start && cycle - start < STALL_AFTER) begin
          @(cycle);
        end
        if (disable_answered >= start) begin
          $display("disable: queue %0d answered %0d cycles after its disable, tx_cmd_ready low for %0d cycles",
                   target, disable_answered - start, cycle - stalled);
        end else begin
          $display("disable: queue %0d not answered within %0d cycles of its disable, tx_cmd_ready released after %0d cycles",
                   target, STALL_AFTER, cycle - stalled);
        end
        knobs.cmd_ready_pct = 100;
      end
    join
    bench::wait_drained(40000, "east side released after the disable");
    reopen_queue(target);
  endtask

  // Six light queues carry traffic while a seventh, the target, is disabled
  // and enabled again every 100 to 450 cycles. Before each disable the target
  // gets a few entries and a doorbell, with doorbells of the other queues
  // streaming, so that its claim often meets the disable. Commands, used
  // elements and final indices of the six are checked by the scoreboard, the
  // target by its silent windows.
  task automatic run_disable();
    int           q;
    int           target;
    int           others[$];
    int           count;
    int           rounds;
    int           cancelled;
    bit [15:0]    sent;
    longint       start;
    random_stream round_random;

    round_random = new("disable rounds");
    for (int i = 0; i < 6; i++) begin
      q = spread_queue(i + 170);
      bench::setup_queue(q, (i < 3) ? 64 : 128, ALLOC_IN_ORDER, USED_EVENT_RANDOM, 1, 2, 1);
      queues[q].budget = 100000;
      active_queues.push_back(q);
      others.push_back(q);
    end
    target = spread_queue(176);
    bench::setup_queue(target, 64, ALLOC_IN_ORDER, USED_EVENT_EVERY, 1, 2);
    active_queues.push_back(target);
    doorbell_stream_queues = others;
    progress_queues        = others;
    publish_pct = 1;
    start_traffic();

    cancelled      = 0;
    rounds         = 0;
    progress_since = cycle;
    progress_on    = 1;
    while (rounds < DISABLE_ROUNDS && !progress_failed) begin
      rounds++;
      bench::wait_cycles(round_random.between(100, 450));

      // entries and a doorbell behind a stream of other doorbells
      count = round_random.between(1, 6);
      for (int i = 0; i < count; i++) begin
        publish_chain(target, round_random.between(1, 2));
      end
      void'(publish_batch(target, 0));
      doorbell_stream_on = 1;
      bench::wait_cycles(4);
      ring_doorbell(target, queues[target].avail_idx);
      start = cycle;
      while (queues[target].doorbell_cycle < start) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: doorbell not taken", target));
          break;
        end
      end

      sent = queues[target].cmd_pos;
      fork
        disable_silent(target);
        begin
          bench::wait_cycles(STREAM_CYCLES);
          doorbell_stream_on = 0;
        end
      join
      if (queues[target].cmd_pos == sent) begin
        cancelled++;
      end
      bench::wait_cycles(round_random.between(20, 200));
      reopen_queue(target);
    end
    progress_on = 0;
    $display("disable: %0d disables of queue %0d, %0d with none of its new packets sent, %0d packets of the other queues",
             rounds, target, cancelled, packets_total);

    // A stopped engine would only run into the timeouts of the drains below.
    if (progress_failed) begin
      return;
    end
    disable_with_east_stalled(target, others);
    bench::wait_drained(40000, "disable");
  endtask

  // ===========================================================================
  // Doorbell storm
  // ===========================================================================

  localparam int STORM_QUEUES     = 8;
  localparam int STORM_WARMUP     = 1500;
  localparam int STORM_DISABLE_AT = 500;
  localparam int STORM_LATENCY    = 20;
  localparam int STORM_JITTER     = 60;
  localparam int STORM_ACK_MAX    = 24;

  // A done packet at the head of the completion queue waits only for room in
  // the 16-entry write tracking, and the host acknowledges each tracked write
  // within STORM_ACK_MAX cycles.
  localparam int STORM_RETIRE_LIMIT = 16 * STORM_ACK_MAX;

  // 65 rounds of the event tags after the last used-index acknowledge, each
  // of the longest read latency here and up to 90 cycles of the engine's own
  localparam int STORM_EVENT_LIMIT = 65 * (STORM_LATENCY + STORM_JITTER + 90);

  // The disabled queue's last packet takes two reads, its completion, its
  // retirement and an acknowledge, at most about 610 cycles here, and its
  // last event read then follows and returns. 1,000 cycles cover all but the
  // wait for that read.
  localparam int STORM_DISABLE_LIMIT = STORM_EVENT_LIMIT + 1000;

  // The stream outlasts the disable's limit, so every bound is judged while
  // a doorbell is offered in every cycle.
  localparam int STORM_CYCLES = STORM_DISABLE_AT + STORM_DISABLE_LIMIT + 1500;

  // ENABLE = 0 answered for the storm's target, which is silent from then on
  function automatic void take_storm_answer(int target);
    ring_response_t response;
    response = ring_responses.pop_front();
    if (response.kind != KIND_OK) begin
      fail($sformatf("doorbell storm: disable of queue %0d answered with kind %0d", target, response.kind));
    end
    if (!queue_quiet(target)) begin
      fail($sformatf("doorbell storm: disable of queue %0d answered before the queue was quiet: %s",
                     target, quiet_reason(target)));
    end
    queues[target].enabled = 0;
    silent_broken[target]  = 0;
    silent_since[target]   = cycle;
    silent_reason[target]  = "its disable was answered";
  endfunction

  // Eight queues carry light traffic while a doorbell at the published
  // index of one of them is offered in every cycle. Most of them change
  // nothing, but each takes the run state's front port. Retirement, the
  // event reads and the disable of a busy queue must go on meanwhile.
  task automatic doorbell_storm();
    int             q;
    int             target;
    int             storm[$];
    bit [15:0]      acked [STORM_QUEUES];
    longint         acked_cycle [STORM_QUEUES];
    bit [15:0]      sent_before [STORM_QUEUES];
    bit [15:0]      retired_before [STORM_QUEUES];
    int             sent;
    int             retired;
    longint         head_key;
    longint         head_done;
    int             waited;
    int             retire_max;
    int             event_max;
    bit             retire_failed;
    bit             event_failed;
    bit             disable_failed;
    int             offered;
    int             taken;
    longint         start;
    longint         written;
    longint         answered;

    knobs.read_latency       = STORM_LATENCY;
    knobs.read_jitter        = STORM_JITTER;
    knobs.ack_delay_min      = 8;
    knobs.ack_delay_max      = STORM_ACK_MAX;
    knobs.cpl_delay_min      = 4;
    knobs.cpl_delay_max      = 40;
    knobs.beat_gap_pct       = 0;
    knobs.write_ready_pct    = 100;
    knobs.cmd_ready_pct      = 100;
    knobs.msix_ready_pct     = 100;
    knobs.doorbell_gap_pct   = 0;
    knobs.bogus_doorbell_pct = 0;

    // Queues and traffic
    for (int i = 0; i < STORM_QUEUES; i++) begin
      q = spread_queue(i + 50);
      bench::setup_queue(q, 64, ALLOC_IN_ORDER, USED_EVENT_EVERY, 1, 1, 3);
      queues[q].budget = 100000;
      active_queues.push_back(q);
      storm.push_back(q);
    end
    target = storm[0];
    bench::reg_write(REG_QUEUE_SELECT, target);
    publish_pct = 2;
    start_traffic();
    bench::wait_cycles(STORM_WARMUP);

    // Stream
    foreach (storm[i]) begin
      acked[i]          = queues[storm[i]].used_idx_acked;
      acked_cycle[i]    = cycle;
      sent_before[i]    = queues[storm[i]].cmd_pos;
      retired_before[i] = queues[storm[i]].used_written;
    end
    head_key       = -1;
    head_done      = 0;
    retire_max     = 0;
    event_max      = 0;
    retire_failed  = 0;
    event_failed   = 0;
    disable_failed = 0;
    offered        = 0;
    taken          = 0;
    written        = -1;
    answered       = -1;
    doorbell_stream_queues = storm;
    doorbell_stream_on     = 1;
    start = cycle;
    while (cycle - start < STORM_CYCLES) begin
      @(cycle);
      offered += int'(host_db_valid);
      taken   += int'(host_db_valid && host_db_ready);

      // disable of the target once it has packets in flight
      if (written < 0 && cycle - start >= STORM_DISABLE_AT &&
          queues[target].cmd_pos != queues[target].used_written) begin
        queues[target].budget = 0;
        ring_requests.push_back('{write: 1, node: NODE_ID, address: REG_ENABLE, data: 0, second_while_busy: 0});
        written = cycle;
      end
      if (written >= 0 && answered < 0 && ring_responses.size() > 0) begin
        answered = cycle;
        take_storm_answer(target);
        doorbell_stream_queues = storm[1:$];
      end
      if (written >= 0 && answered < 0 && !disable_failed && cycle - written > STORM_DISABLE_LIMIT) begin
        fail($sformatf("doorbell storm: disable of queue %0d not answered within %0d cycles of its write, doorbells taken in %0d of %0d cycles, queue state: %s",
                       target, STORM_DISABLE_LIMIT, taken, cycle - start, quiet_reason(target)));
        disable_failed = 1;
      end

      // oldest done packet
      if (retire_order.size() > 0 && packet_done.exists(retire_order[0]) && packet_done[retire_order[0]]) begin
        if (retire_order[0] != head_key) begin
          head_key  = retire_order[0];
          head_done = cycle;
        end
        waited = int'(cycle - head_done);
        if (waited > retire_max) begin
          retire_max = waited;
        end
        if (!retire_failed && waited > STORM_RETIRE_LIMIT) begin
          fail($sformatf("doorbell storm: retirement stopped, queue %0d position %0d done and oldest for %0d cycles without its used element, limit %0d",
                         int'(head_key >> 16), head_key[15:0], waited, STORM_RETIRE_LIMIT));
          retire_failed = 1;
        end
      end else begin
        head_key = -1;
      end

      // used_event reads after the last used-index acknowledge
      foreach (storm[i]) begin
        q = storm[i];
        if (queues[q].used_idx_acked != acked[i]) begin
          acked[i]       = queues[q].used_idx_acked;
          acked_cycle[i] = cycle;
        end
        if (!queues[q].enabled || !queues[q].test_pending || queues[q].used_idx_out != 0 ||
            queues[q].event_read_out) begin
          continue;
        end
        waited = int'(cycle - acked_cycle[i]);
        if (waited > event_max) begin
          event_max = waited;
        end
        if (!event_failed && waited > STORM_EVENT_LIMIT) begin
          fail($sformatf("doorbell storm: used_event reads stopped, queue %0d has had no read for %0d cycles since its used index %0d was acknowledged, limit %0d",
                         q, waited, acked[i], STORM_EVENT_LIMIT));
          event_failed = 1;
        end
      end
    end
    doorbell_stream_on = 0;

    sent    = 0;
    retired = 0;
    foreach (storm[i]) begin
      sent    += ahead(queues[storm[i]].cmd_pos, sent_before[i]);
      retired += ahead(queues[storm[i]].used_written, retired_before[i]);
    end
    $display("event: doorbell storm of %0d cycles, doorbells offered in %0d and taken in %0d, %0d packets sent and %0d retired",
             STORM_CYCLES, offered, taken, sent, retired);
    $display("event: oldest done packet written within %0d cycles (limit %0d), used_event read within %0d cycles of the last acknowledge (limit %0d)",
             retire_max, STORM_RETIRE_LIMIT, event_max, STORM_EVENT_LIMIT);

    // A disable still waiting is answered once the stream stops, and its
    // response is taken here so that later ring accesses stay in step.
    if (written < 0) begin
      fail($sformatf("doorbell storm: queue %0d had no packet in flight to disable", target));
    end else if (answered >= 0) begin
      $display("event: disable of queue %0d answered %0d cycles after its write (limit %0d)",
               target, answered - written, STORM_DISABLE_LIMIT);
    end else begin
      while (ring_responses.size() == 0 && cycle - written < 4 * STORM_DISABLE_LIMIT) begin
        @(cycle);
      end
      if (ring_responses.size() == 0) begin
        fail($sformatf("doorbell storm: disable of queue %0d never answered", target));
        return;
      end
      take_storm_answer(target);
      $display("event: disable of queue %0d answered %0d cycles after its write, %0d cycles after the stream stopped",
               target, cycle - written, cycle - start - STORM_CYCLES);
    end

    foreach (storm[i]) begin
      queues[storm[i]].budget = 0;
    end
    bench::wait_drained(40000, "doorbell storm");
  endtask

  // ===========================================================================
  // hold
  // ===========================================================================

  localparam int HOLD_ROUNDS   = 8;
  localparam int SHARED_ROUNDS = 12;
  localparam int HOLD_BACKLOG  = 40;
  localparam int WALKER_IDLE   = 40;
  localparam int HIT_LIMIT     = 12;
  localparam int READS_QUIET   = 30;
  localparam int TX_QUIET      = 10;

  // rounds with the first run's block read late
  localparam int FILLING_ROUNDS = 12;
  localparam int FILLING_DELAY  = 100;

  // Packet start on a watched queue: offered cycle and idle time before it
  function automatic bit start_seen(int q, bit [15:0] position, output longint offered, output int idle);
    longint key;
    key = packet_key(q, position);
    offered = -1;
    idle    = -1;
    if (!start_offered.exists(key)) begin
      return 0;
    end
    offered = start_offered[key];
    idle    = int'(start_idle[key]);
    return 1;
  endfunction

  // Fetch reads of one queue, with the cycles of the request and of the last
  // beat
  typedef struct {
    bit     descriptor;
    int     slot;
    longint requested;
    longint returned;
  } watched_read_t;

  int            watched_queue;
  watched_read_t watched_reads [$];
  int            watched_read_of_tag [64];

  initial begin
    watched_queue = -1;
  end

  function automatic void watch_reads(int q);
    watched_queue = q;
    watched_reads.delete();
    foreach (watched_read_of_tag[t]) begin
      watched_read_of_tag[t] = -1;
    end
  endfunction

  always @(posedge clk) begin
    int            tag;
    int            q;
    watched_read_t read;

    if (rst_n && watched_queue >= 0) begin
      q = watched_queue;
      tag = int'(host_rdata_tag);
      if (host_rdata_valid && host_rdata_last && watched_read_of_tag[tag] >= 0) begin
        watched_reads[watched_read_of_tag[tag]].returned = cycle;
        watched_read_of_tag[tag] = -1;
      end
      tag = int'(host_rreq_tag);
      if (host_rreq_valid && tag < READS_IN_FLIGHT && queue_of_address(host_rreq_addr) == q) begin
        read.descriptor = inside_window(host_rreq_addr, queues[q].desc_addr, 16 * queues[q].size);
        read.slot       = read.descriptor ? int'((host_rreq_addr - queues[q].desc_addr) >> 4)
                                          : int'((host_rreq_addr - queues[q].avail_addr - 64'd4) >> 1);
        read.requested  = cycle;
        read.returned   = -1;
        watched_read_of_tag[tag] = watched_reads.size();
        watched_reads.push_back(read);
      end
    end
  end

  // Block filling at the held lookup
  //
  // Only the host side is seen here, through the reads of the watched queue.
  // A block read after the first is a re-read, made before the doorbell by
  // the head stage or after it by the walker. The lookup is taken to have
  // found the slot filling when the block's last beat came after that of the
  // held entries and the head stage made no re-read once that beat was back.
  // The lookup follows the entries by about 15 cycles, so a later beat alone
  // does not show it. A re-read requested while the first read is still out
  // comes from a lookup that found the slot filling. The first read can still
  // be out here, after the held run's command, and its back cycle is then -1.
  function automatic bit block_filling(int round, bit [15:0] held_position, longint doorbell, bit expected,
                                       output longint block_back, inout int early_rereads, inout int late_rereads);
    int     held_slot;
    int     block;
    int     head_rereads;
    longint entries_back;
    string  rereads;
    bit     filling;
    string  state;

    held_slot    = int'(held_position) % queues[watched_queue].size;
    block        = -1;
    head_rereads = 0;
    entries_back = -1;
    rereads      = "";
    foreach (watched_reads[i]) begin
      if (!watched_reads[i].descriptor) begin
        if (watched_reads[i].slot == held_slot) begin
          entries_back = watched_reads[i].returned;
        end
      end else if (block < 0) begin
        block = i;
      end else begin
        if (watched_reads[i].requested < doorbell) begin
          rereads = {rereads, $sformatf(" %0d (doorbell -%0d)", watched_reads[i].requested,
                                        doorbell - watched_reads[i].requested)};
          if (watched_reads[block].returned >= 0 && watched_reads[i].requested >= watched_reads[block].returned) begin
            head_rereads++;
          end
          early_rereads++;
        end else begin
          rereads = {rereads, $sformatf(" %0d (doorbell +%0d)", watched_reads[i].requested,
                                        watched_reads[i].requested - doorbell)};
          late_rereads++;
        end
      end
    end

    block_back = (block >= 0) ? watched_reads[block].returned : -1;
    filling    = block >= 0 && entries_back >= 0 && (block_back < 0 || block_back > entries_back) && head_rereads == 0;
    state      = filling ? "yes" : "no";
    $display("hold round %0d: doorbell %0d, block read %0d back %0d, held entries back %0d, block filling at the held lookup %s, re-reads%s",
             round, doorbell, (block >= 0) ? watched_reads[block].requested : -1, block_back, entries_back,
             state, (rereads == "") ? " none" : rereads);
    if (expected && !filling) begin
      fail($sformatf("hold round %0d: block of queue %0d back at %0d, held entries at %0d, %0d block reads by the head stage after that, so the held lookup did not find it filling",
                     round, watched_queue, block_back, entries_back, head_rereads));
    end
    return filling;
  endfunction

  // Read-back race
  //
  // The backlog queue keeps the walker busy with 40 packets while the east
  // side takes one command in four. The held queue then gets two packets and
  // a doorbell, and its claim takes both, so the engine writes avail_event.
  // Two more entries are made visible when that write is accepted, with no
  // doorbell, and the read-back finds them and holds the queue. Only those
  // two are held, and the first run must leave as soon as the walker reaches
  // it.
  //
  // In the first eight rounds the held entries take heads from a block of
  // their own, and another queue kicked during the hold must not wait for
  // the held run. The next twelve rounds take the four heads in order from
  // one block, as a driver that allocates in order does. The slot filled for
  // the first run then has a K_slot below the held positions, so the held
  // run needs a fresh copy of the block before its release. In these rounds
  // the east side takes every command once the first run has left, and the
  // doorbell waits until no read has been made for 30 cycles and tx_cmd has
  // been idle for 10.
  //
  // The last twelve rounds repeat the shared ones with the first run's block
  // read answered FILLING_DELAY cycles late (+fill_delay=N sets another
  // delay, and 0 makes them shared rounds again). The held entries then come
  // back while that read is out, so the held run's head-stage lookup finds
  // the slot still filling. A late round in which the host side does not
  // show this fails, so the case cannot pass unexercised.
  //
  // In every round the releasing doorbell must reach the held run's first
  // command within the hit latency.
  task automatic run_hold();
    int           backlog;
    int           held;
    int           other;
    bit           shared;
    bit           late;
    int           kind;
    int           delay;
    int           head;
    int           held_head;
    bit [15:0]    first;
    bit [15:0]    other_first;
    bit [15:0]    backlog_end;
    longint       round_start;
    longint       moved;
    longint       start;
    longint       offered;
    longint       other_offered;
    int           idle;
    int           other_idle;
    int           latency;
    int           idle_max;
    int           latency_max [3];
    int           misses [3];
    bit           filling;
    longint       block_back;
    int           filling_rounds;
    int           early_rereads;
    int           late_rereads;
    string        where;
    string        idle_from;
    random_stream round_random;

    if (!$value$plusargs("fill_delay=%d", delay)) begin
      delay = FILLING_DELAY;
    end
    round_random = new("hold rounds");
    knobs.read_latency  = 6;
    knobs.read_jitter   = 0;
    knobs.ack_delay_min = 4;
    knobs.ack_delay_max = 4;
    backlog = spread_queue(200);
    held    = spread_queue(201);
    other   = spread_queue(202);
    bench::setup_queue(backlog, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(held, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    bench::setup_queue(other, 256, ALLOC_IN_ORDER, USED_EVENT_DELAYED);
    active_queues.push_back(backlog);
    active_queues.push_back(held);
    active_queues.push_back(other);
    start_watch[held]  = 1;
    start_watch[other] = 1;
    knobs.desc_delay_queue  = held;
    knobs.desc_delay_cycles = delay;
    idle_max       = 0;
    latency_max    = '{0, 0, 0};
    misses         = '{0, 0, 0};
    filling_rounds = 0;
    early_rereads  = 0;
    late_rereads   = 0;

    for (int round = 0; round < HOLD_ROUNDS + SHARED_ROUNDS + FILLING_ROUNDS; round++) begin
      shared      = round >= HOLD_ROUNDS;
      late        = round >= HOLD_ROUNDS + SHARED_ROUNDS;
      kind        = int'(shared) + int'(late);
      round_start = cycle;
      first       = queues[held].cmd_pos;
      other_first = queues[other].cmd_pos;
      knobs.cmd_ready_pct    = 25;
      knobs.desc_delay_reads = int'(late);
      watch_reads(held);

      // backlog
      for (int i = 0; i < HOLD_BACKLOG; i++) begin
        publish_chain(backlog, 1);
      end
      void'(publish_batch(backlog, 0));
      ring_doorbell(backlog, queues[backlog].avail_idx);
      backlog_end = queues[backlog].avail_idx;
      start = cycle;
      while (queues[backlog].cmd_pos == backlog_end - 16'(HOLD_BACKLOG)) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("hold round %0d: queue %0d sent nothing", round, backlog));
          break;
        end
      end
      bench::wait_cycles(round_random.between(0, 8));

      // two claimed, two made visible during the avail_event write
      head      = shared ? 4 * (round - HOLD_ROUNDS) : (32 * round) % 256;
      held_head = shared ? head + 2 : head + 16;
      publish_packet(held, 1, '{head});
      publish_packet(held, 1, '{head + 1});
      void'(publish_batch(held, 0));
      ring_doorbell(held, queues[held].avail_idx);
      publish_packet(held, 1, '{held_head});
      publish_packet(held, 1, '{held_head + 1});
      hook_publish_mode[held]    = 0;
      hook_publish_trigger[held] = 1;

      start = cycle;
      while (queues[held].readback_moved_cycle < round_start) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("hold round %0d: no read-back moved the known index of queue %0d", round, held));
          return;
        end
      end
      moved = queues[held].readback_moved_cycle;
      if (queues[held].held_position != first + 16'd2 || queues[held].known != first + 16'd4) begin
        fail($sformatf("hold round %0d: read-back moved K of queue %0d from %0d to %0d, expected %0d to %0d",
                       round, held, queues[held].held_position, queues[held].known, first + 16'd2, first + 16'd4));
      end
      if (queues[held].cmd_pos != first || queues[backlog].cmd_pos == backlog_end) begin
        fail($sformatf("hold round %0d: at the read-back queue %0d had sent %0d of 2 packets and queue %0d %0d of %0d, so the first run was not behind the backlog",
                       round, held, ahead(queues[held].cmd_pos, first), backlog,
                       HOLD_BACKLOG - ahead(backlog_end, queues[backlog].cmd_pos), HOLD_BACKLOG));
      end

      if (shared) begin

        // first run out, then quiet
        while (queues[held].cmd_pos != first + 16'd2 && cycle < moved + HOLD_CYCLES - 64) begin
          @(cycle);
        end
        knobs.cmd_ready_pct = 100;
        if (queues[held].cmd_pos != first + 16'd2) begin
          fail($sformatf("hold round %0d: queue %0d sent %0d of the 2 packets claimed before the read-back within %0d cycles of it",
                         round, held, ahead(queues[held].cmd_pos, first), cycle - moved));
        end
        while ((cycle - last_read_cycle < READS_QUIET || cycle - last_taken_cycle < TX_QUIET || offer_open) &&
               cycle < moved + HOLD_CYCLES - 32) begin
          @(cycle);
        end
        if (cycle >= moved + HOLD_CYCLES - 32) begin
          fail($sformatf("hold round %0d: reads or commands went on until %0d cycles after the read-back of queue %0d, too late to release the hold",
                         round, cycle - moved, held));
        end
      end else begin

        // another queue during the hold
        publish_chain(other, 1);
        publish_chain(other, 1);
        void'(publish_batch(other, 0));
        ring_doorbell(other, queues[other].avail_idx);

        // The releasing doorbell must come while the hold still runs, so the
        // wait for the other queue ends 64 cycles before HOLD_CYCLES.
        while (queues[other].cmd_pos != other_first + 16'd2 && cycle < moved + HOLD_CYCLES - 64) begin
          @(cycle);
        end
        knobs.cmd_ready_pct = 100;
        bench::wait_cycles(4);
        if (queues[held].cmd_pos != first + 16'd2) begin
          fail($sformatf("hold round %0d: queue %0d sent %0d of the 2 packets claimed before the read-back within %0d cycles of it",
                         round, held, ahead(queues[held].cmd_pos, first), cycle - moved));
        end
        if (queues[other].cmd_pos != other_first + 16'd2) begin
          fail($sformatf("hold round %0d: queue %0d sent %0d of 2 packets within %0d cycles of the read-back of queue %0d, so the hold delayed it",
                         round, other, ahead(queues[other].cmd_pos, other_first), cycle - moved, held));
        end
      end
      if (queues[held].held_issue_cycle >= 0) begin
        fail($sformatf("hold round %0d: queue %0d held run issued %0d cycles after the read-back with no doorbell",
                       round, held, queues[held].held_issue_cycle - moved));
      end

      // releasing doorbell
      start = cycle;
      ring_doorbell(held, queues[held].avail_idx);
      while (!(queues[held].doorbell_cycle >= start && queues[held].held_issue_cycle > queues[held].doorbell_cycle)) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("hold round %0d: queue %0d held run not issued after its doorbell", round, held));
          break;
        end
      end
      latency = int'(queues[held].held_issue_cycle - queues[held].doorbell_cycle);
      if (latency > latency_max[kind]) begin
        latency_max[kind] = latency;
      end
      where = shared ? "in the block of the first run" : "in a block of their own";
      if (late) begin
        filling = block_filling(round, first + 16'd2, queues[held].doorbell_cycle, delay > 0, block_back,
                                early_rereads, late_rereads);
        filling_rounds += int'(filling);
        where = {where, filling ? ", still filling at the held lookup" : ", read late"};
      end
      if (latency > HIT_LIMIT) begin
        misses[kind]++;
        fail($sformatf("hold round %0d: queue %0d held run (heads %0d and %0d, %s) offered %0d cycles after the releasing doorbell, limit %0d",
                       round, held, held_head, held_head + 1, where, latency, HIT_LIMIT));
      end

      // Walker idle before the first run. The other queue's run is fetched
      // only after the read-back, so its start is judged by the hold alone.
      // In a late round the backlog can run dry while the first run waits for
      // its own block, so the idle time counts from that block's last beat.
      if (!start_seen(held, first, offered, idle)) begin
        fail($sformatf("hold round %0d: queue %0d position %0d never started", round, held, first));
      end else begin
        idle_from = "";
        if (late && offered - block_back < idle) begin
          idle      = int'(offered - block_back);
          idle_from = "its block back and ";
        end
        if (idle > idle_max) begin
          idle_max = idle;
        end
        if (idle > WALKER_IDLE) begin
          fail($sformatf("hold round %0d: queue %0d position %0d, claimed before the read-back, offered %0d cycles after it with %stx_cmd idle for %0d cycles, limit %0d",
                         round, held, first, offered - moved, idle_from, idle, WALKER_IDLE));
        end
        if (shared) begin
          $display("hold round %0d: queue %0d first run offered %0d cycles after the read-back with %stx_cmd idle %0d cycles before it, doorbell %0d cycles after it, held run offered %0d cycles after the doorbell",
                   round, held, offered - moved, idle_from, idle, queues[held].doorbell_cycle - moved, latency);
        end else begin
          $display("hold round %0d: queue %0d first run offered %0d cycles after the read-back with tx_cmd idle %0d cycles before it, queue %0d %s",
                   round, held, offered - moved, idle, other,
                   start_seen(other, other_first, other_offered, other_idle) ?
                     $sformatf("%0d cycles after it", other_offered - moved) : "not yet sent");
        end
      end
      bench::wait_drained(20000, $sformatf("hold round %0d", round));
    end
    $display("hold: tx_cmd idle at most %0d cycles before a first run", idle_max);
    $display("hold: %0d rounds with the held heads in a block of their own, %0d over the limit, held runs offered at most %0d cycles after their doorbell",
             HOLD_ROUNDS, misses[0], latency_max[0]);
    $display("hold: %0d rounds with the held heads in the block of the first run, %0d over the limit, held runs offered at most %0d cycles after their doorbell",
             SHARED_ROUNDS, misses[1], latency_max[1]);
    $display("hold: %0d rounds with that block read %0d cycles late, %0d over the limit, held runs offered at most %0d cycles after their doorbell",
             FILLING_ROUNDS, delay, misses[2], latency_max[2]);
    $display("hold: block filling at %0d of %0d held lookups, %0d block re-reads before the releasing doorbell and %0d after it",
             filling_rounds, FILLING_ROUNDS, early_rereads, late_rereads);
    knobs.desc_delay_queue = -1;
    watched_queue          = -1;
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    string test;
    int    seed;

    default_knobs();
    rst_n = 0;
    ring_rst_n = 0;
    traffic_on = 0;
    move_used_event = 0;
    publish_pct = 100;
    error_count = 0;
    cycle = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    host_memory::seed = {$urandom(), $urandom()};
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s, clk period %.3f ns, ring_clk phase %.3f ns", test, period_ns, ring_phase_ns);

    power_on_reset();
    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "event":        run_event();
      "reuse":        run_reuse();
      "single":       run_single();
      "rate":         run_rate(0);
      "rate_single":  run_rate(1);
      "setup": begin
        run_setup();
        run_disable();
      end
      "sizes":        run_sizes();
      "chains":       run_chains();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "ring":         run_ring();
      "readback": begin
        run_readback();
        run_hold();
      end
      default:        fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // ===========================================================================
  // Watchdog and verdict
  // ===========================================================================

  longint watchdog_cycles;

  // The wrap in run sizes needs about 140,000 cycles, run setup with its
  // disables about 70,000, run event with its doorbell storm about 66,000 and
  // run chains about 58,000, every other run of the signoff bench less than
  // 50,000.
  initial begin
    string test;
    watchdog_cycles = 100000;
    if ($value$plusargs("test=%s", test) && test == "sizes") begin
      watchdog_cycles = 260000;
    end
    if ($value$plusargs("test=%s", test) && test inside {"rate", "rate_single"}) begin
      watchdog_cycles = RATE_WATCHDOG;
    end
    if (test == "setup") begin
      watchdog_cycles = 150000;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle > 0);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    $display("%0d cycles, %0d packets, %0d commands", cycle, packets_total, commands_total);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
