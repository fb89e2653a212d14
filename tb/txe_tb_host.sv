// =============================================================================
// txe_tb_host.sv   Host model: doorbells, tagged reads, line writes
// =============================================================================

`timescale 1ns/1ps

module txe_tb_host
  import txe_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         host_db_valid,
  input  logic         host_db_ready,
  output logic [24:0]  host_db_data,

  input  logic         host_rreq_valid,
  input  logic [63:0]  host_rreq_addr,
  input  logic [8:0]   host_rreq_len,
  input  logic [5:0]   host_rreq_tag,
  output logic         host_rreq_credit,

  output logic         host_rdata_valid,
  output logic [5:0]   host_rdata_tag,
  output logic         host_rdata_last,
  output logic [511:0] host_rdata_data,
  input  logic         host_rdata_credit,

  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [63:0]  host_wr_addr,
  input  logic [255:0] host_wr_data,
  input  logic [31:0]  host_wr_strb,

  output logic         host_wack_valid,
  input  logic         host_wack_ready
);

  // ===========================================================================
  // Read kinds and write kinds
  // ===========================================================================

  localparam int WRITE_ELEMENTS    = 0;
  localparam int WRITE_USED_IDX    = 1;
  localparam int WRITE_AVAIL_EVENT = 2;
  localparam int WRITE_BAD         = 3;

  // ===========================================================================
  // State
  // ===========================================================================

  // reads by tag
  bit        tag_out [64];
  bit [63:0] tag_address [64];
  int        tag_length [64];
  int        tag_kind [64];
  int        tag_queue [64];
  longint    tag_ready [64];
  int        tag_beats [64];
  int        tag_sent [64];
  bit        tag_sampled [64];
  bit [7:0]  tag_bytes [64][256];

  int        request_balance;
  int        credits_to_give;
  longint    credit_returns [$];
  bit        credit_driven;
  int        beat_credits;
  longint    release_cycle;
  bit        released;
  bit        credits_started;
  longint    reset_age;

  // writes in flight
  typedef struct {
    bit [63:0]  address;
    bit [255:0] data;
    bit [31:0]  strobe;
    int         kind;
    int         q;
    bit [15:0]  value;
    longint     ack_cycle;
  } write_t;

  write_t writes [$];
  longint last_ack_cycle;

  // Draws made per cycle and per event come from separate streams, so a
  // shift of one event by a cycle leaves the other draws where they were.
  random_stream latency_random;
  random_stream filler_random;
  random_stream gap_random;
  random_stream pick_random;
  random_stream ready_random;
  random_stream ack_random;
  random_stream doorbell_random;

  initial begin
    latency_random  = new("read latency");
    filler_random   = new("read filler");
    gap_random      = new("beat gap");
    pick_random     = new("beat pick");
    ready_random    = new("write ready");
    ack_random      = new("write ack");
    doorbell_random = new("doorbell gap");
  end


  // ===========================================================================
  // Read request checks
  // ===========================================================================

  function automatic void check_avail_read(int q, bit [63:0] address, int length);
    bit [63:0] offset;
    int        entry;
    int        count;
    int        size;
    int        known_ahead;
    int        first;

    size   = queues[q].size;
    offset = address - (queues[q].avail_addr + 64'd4);
    entry  = int'(offset >> 1);
    count  = length / 2;
    if (offset[0] || length[0]) begin
      fail($sformatf("queue %0d: avail read at %h length %0d is not whole entries", q, address, length));
      return;
    end
    if (entry + count > size) begin
      fail($sformatf("queue %0d: avail read of %0d entries from slot %0d passes the ring end (size %0d)",
                     q, count, entry, size));
    end
    if ((entry % 32) + count > 128) begin
      fail($sformatf("queue %0d: avail read of %0d entries from slot %0d passes four segments", q, count, entry));
    end

    // The entries must lie between the next command and the known index.
    known_ahead = ahead(queues[q].known, queues[q].cmd_pos);
    first = (entry - int'(queues[q].cmd_pos % size) + size) % size;
    if (known_ahead > size || first + count > known_ahead) begin
      fail($sformatf("queue %0d: avail read of %0d entries from slot %0d goes past the known index %0d (next command %0d)",
                     q, count, entry, queues[q].known, queues[q].cmd_pos));
    end
    queues[q].avail_reads++;
    record_read(q, READ_AVAIL, entry, length);
  endfunction

  function automatic void check_desc_read(int q, bit [63:0] address, int length);
    bit [63:0] offset;
    int        size;
    int        block;

    size   = queues[q].size;
    offset = address - queues[q].desc_addr;
    block  = int'(offset >> 4);
    if (offset[3:0] != 0 || (block % 16) != 0) begin
      fail($sformatf("queue %0d: descriptor read at %h is not at a 16-descriptor block", q, address));
    end
    if (length != ((size < 16) ? 16 * size : 256)) begin
      fail($sformatf("queue %0d: descriptor read of %0d bytes, ring size %0d needs %0d",
                     q, length, size, (size < 16) ? 16 * size : 256));
    end
    if (offset + 64'(length) > 64'(16 * size)) begin
      fail($sformatf("queue %0d: descriptor read at %h length %0d passes the table end", q, address, length));
    end
    queues[q].desc_reads++;
    record_read(q, READ_DESC, block, length);
  endfunction

  function automatic void take_request(bit [63:0] address, int length, int tag);
    int q;
    int kind;
    int latency;

    q = queue_of_address(address);
    kind = -1;
    reads_total++;

    if (tag_out[tag]) begin
      fail($sformatf("read tag %0d reused while outstanding", tag));
      return;
    end
    if (length < 1 || length > 256) begin
      fail($sformatf("read length %0d out of range", length));
      return;
    end
    if (q < 0 || !queues[q].configured) begin
      fail($sformatf("read at %h (tag %0d) outside every queue's rings", address, tag));
      return;
    end
    if (!queues[q].enabled) begin
      fail($sformatf("queue %0d: read at %h (tag %0d) while the queue is disabled", q, address, tag));
    end

    if (tag < READS_IN_FLIGHT) begin
      if (address >= queues[q].desc_addr && address < queues[q].desc_addr + 64'(16 * queues[q].size)) begin
        kind = READ_DESC;
        check_desc_read(q, address, length);
      end else if (address >= queues[q].avail_addr + 4 &&
                   address < queues[q].avail_addr + 4 + 64'(2 * queues[q].size)) begin
        kind = READ_AVAIL;
        check_avail_read(q, address, length);
      end else begin
        fail($sformatf("queue %0d: fetch read at %h is neither an avail entry nor a descriptor", q, address));
      end
      if (queues[q].known_moves == 0) begin
        fail($sformatf("queue %0d: fetch read at %h before any doorbell or read-back moved the known index", q, address));
      end
      queues[q].reads_out++;
    end else if (tag >= EVENT_TAG_FIRST && tag < INDEX_TAG_FIRST) begin
      kind = READ_USED_EVENT;
      if (address != used_event_address(q) || length != 2) begin
        fail($sformatf("queue %0d: used_event read at %h length %0d, expected %h length 2",
                       q, address, length, used_event_address(q)));
      end
      if (queues[q].event_read_out) begin
        fail($sformatf("queue %0d: second used_event read while one is in flight", q));
      end
      if (queues[q].used_idx_out != 0) begin
        fail($sformatf("queue %0d: used_event read while %0d used-index writes are unacknowledged",
                       q, queues[q].used_idx_out));
      end
      if (!queues[q].test_pending) begin
        fail($sformatf("queue %0d: used_event read with no acknowledged used-index write pending", q));
      end
      used_event_hook(q);
      queues[q].test_pending    = 0;
      queues[q].event_read_out  = 1;
      queues[q].event_read_used = queues[q].used_idx_acked;
    end else if (tag >= INDEX_TAG_FIRST) begin
      kind = READ_INDEX;
      if (address != queues[q].avail_addr + 2 || length != 2) begin
        fail($sformatf("queue %0d: avail-index read at %h length %0d, expected %h length 2",
                       q, address, length, queues[q].avail_addr + 2));
      end
      if (queues[q].readback_due == 0) begin
        fail($sformatf("queue %0d: avail-index read with no acknowledged avail_event write before it", q));
      end else begin
        queues[q].readback_due--;
      end
      queues[q].readback_out++;
    end else begin
      fail($sformatf("read tag %0d is neither a fetch tag nor an event tag", tag));
    end

    if (trace) begin
      $display("[cycle %0d] read tag %0d queue %0d kind %0d address %h length %0d known %0d",
               cycle, tag, q, kind, address, length, (q >= 0) ? queues[q].known : 0);
    end
    latency = knobs.read_latency + latency_random.between(0, knobs.read_jitter);
    if (latency < 1) begin
      latency = 1;
    end
    if (kind == READ_DESC && q == knobs.desc_delay_queue && knobs.desc_delay_reads > 0) begin
      knobs.desc_delay_reads--;
      latency += knobs.desc_delay_cycles;
    end
    tag_out[tag]     = 1;
    reads_outstanding++;
    tag_address[tag] = address;
    tag_length[tag]  = length;
    tag_kind[tag]    = kind;
    tag_queue[tag]   = q;
    tag_ready[tag]   = cycle + latency - 1;
    tag_beats[tag]   = (length + 63) / 64;
    tag_sent[tag]    = 0;
    tag_sampled[tag] = 0;
    if (!((kind == READ_USED_EVENT || kind == READ_INDEX) ? knobs.event_sample_late : knobs.fetch_sample_late)) begin
      sample_read(tag);
    end
  endfunction

  function automatic void sample_read(int tag);
    for (int i = 0; i < 256; i++) begin
      tag_bytes[tag][i] = (i < tag_length[tag]) ? host_memory::read8(tag_address[tag] + 64'(i)) : 8'(filler_random.next());
    end
    tag_sampled[tag] = 1;
  endfunction

  // Event reads are judged when their beat leaves the host.
  function automatic void event_read_returned(int tag, bit [15:0] value);
    int q;
    bit fire;
    q = tag_queue[tag];
    if (tag_kind[tag] == READ_USED_EVENT) begin
      fire = need_event(value, queues[q].event_read_used, queues[q].signaled);
      if (trace) begin
        $display("[cycle %0d] queue %0d used_event %0d new %0d old %0d -> %0d", cycle, q, value,
                 queues[q].event_read_used, queues[q].signaled, fire);
      end
      queues[q].signaled       = queues[q].event_read_used;
      queues[q].event_read_out = 0;
      queues[q].tests++;
      if (fire && queues[q].vector != NO_VECTOR) begin
        msi_pending[queues[q].vector]++;
        msi_order.push_back(int'(queues[q].vector));
        queues[q].msi_expected++;
      end
    end else if (tag_kind[tag] == READ_INDEX) begin
      if (trace) begin
        $display("[cycle %0d] queue %0d read-back %0d", cycle, q, value);
      end
      queues[q].readback_out--;
      queues[q].readback_cycle = cycle + 1;
      queues[q].readback_value = value;
      apply_known(q, value, "read-back");
    end
  endfunction

  // ===========================================================================
  // Write checks
  // ===========================================================================

  bit [63:0] element_value [QUEUES];
  int        element_fill [QUEUES];

  function automatic void retire_element(int q, bit [63:0] element);
    bit [15:0] position;
    longint    key;

    position = queues[q].used_written;
    key = packet_key(q, position);
    if (retire_order.size() == 0 || retire_order[0] != key) begin
      fail($sformatf("queue %0d: used element for position %0d is not the oldest packet in flight", q, position));
    end else begin
      void'(retire_order.pop_front());
    end
    if (!packet_chain.exists(key) || !packet_commanded[key]) begin
      fail($sformatf("queue %0d: used element for position %0d that was never sent", q, position));
    end else begin
      if (!packet_done[key]) begin
        fail($sformatf("queue %0d: position %0d retired before its transmit completion", q, position));
      end
      if (element[31:0] != 32'(packet_head[key])) begin
        fail($sformatf("queue %0d: used element for position %0d has id %0d, head was %0d",
                       q, position, element[31:0], packet_head[key]));
      end
      if (element[63:32] != 0) begin
        fail($sformatf("queue %0d: used element for position %0d has length %0d, expected 0",
                       q, position, element[63:32]));
      end
    end
    if (packet_tag.exists(key)) begin
      tag_busy[packet_tag[key]] = 0;
    end
    queues[q].used_written = position + 1;
  endfunction

  function automatic void take_write(bit [63:0] address, bit [255:0] data, bit [31:0] strobe);
    write_t    entry;
    int        q;
    int        size;
    bit [63:0] byte_address;
    bit [63:0] element_base;
    bit [63:0] element_end;
    int        used_bytes;
    int        element_bytes;
    int        event_bytes;
    int        other_bytes;
    int        slot;
    bit [15:0] value;
    bit [15:0] position;
    int        batch;

    writes_total++;
    entry.address = address;
    entry.data    = data;
    entry.strobe  = strobe;
    entry.kind    = WRITE_BAD;
    entry.q       = -1;
    entry.value   = 0;

    q = queue_of_address(address);
    if (address[4:0] != 0) begin
      fail($sformatf("host write at %h is not line aligned", address));
    end
    if (strobe == 0) begin
      fail($sformatf("host write at %h has no byte enabled", address));
    end
    if (q < 0 || !queues[q].configured) begin
      fail($sformatf("host write at %h outside every queue's used ring", address));
    end else begin
      entry.q = q;
      if (!queues[q].enabled) begin
        fail($sformatf("queue %0d: host write at %h while the queue is disabled", q, address));
      end
      size = queues[q].size;
      element_base = queues[q].used_addr + 4;
      element_end  = element_base + 64'(8 * size);
      used_bytes = 0;
      element_bytes = 0;
      event_bytes = 0;
      other_bytes = 0;
      for (int i = 0; i < 32; i++) begin
        if (strobe[i]) begin
          byte_address = address + 64'(i);
          if (byte_address == queues[q].used_addr + 2 || byte_address == queues[q].used_addr + 3) begin
            used_bytes++;
          end else if (byte_address >= element_base && byte_address < element_end) begin
            element_bytes++;
          end else if (byte_address == avail_event_address(q) || byte_address == avail_event_address(q) + 1) begin
            event_bytes++;
          end else begin
            other_bytes++;
          end
        end
      end

      if (other_bytes != 0) begin
        fail($sformatf("queue %0d: write at %h strobe %h touches bytes outside the used index, elements and avail_event",
                       q, address, strobe));
      end else if (used_bytes == 2 && element_bytes == 0 && event_bytes == 0) begin
        entry.kind = WRITE_USED_IDX;
      end else if (event_bytes == 2 && element_bytes == 0 && used_bytes == 0) begin
        entry.kind = WRITE_AVAIL_EVENT;
      end else if (element_bytes > 0 && used_bytes == 0 && event_bytes == 0) begin
        entry.kind = WRITE_ELEMENTS;
      end else begin
        fail($sformatf("queue %0d: write at %h strobe %h mixes fields or writes part of one", q, address, strobe));
      end

      case (entry.kind)
        WRITE_ELEMENTS: begin
          // Element bytes must arrive in position order. An element that
          // straddles two lines is completed by the next write.
          for (int i = 0; i < 32; i++) begin
            if (!strobe[i]) begin
              continue;
            end
            byte_address = address + 64'(i);
            slot = int'((byte_address - element_base) >> 3);
            position = queues[q].used_written;
            if (slot != int'(position % size) || int'(3'(byte_address - element_base)) != element_fill[q]) begin
              fail($sformatf("queue %0d: element byte %h written out of order (next position %0d, byte %0d)",
                             q, byte_address, position, element_fill[q]));
              break;
            end
            element_value[q][8 * element_fill[q] +: 8] = data[8 * i +: 8];
            element_fill[q]++;
            if (element_fill[q] == 8) begin
              element_fill[q] = 0;
              retire_element(q, element_value[q]);
            end
          end
        end
        WRITE_USED_IDX: begin
          value = 16'(data >> (8 * int'(queues[q].used_addr + 2 - address)));
          entry.value = value;
          if (ahead(value, queues[q].used_idx_written) < 1 || ahead(value, queues[q].used_idx_written) > 16) begin
            fail($sformatf("queue %0d: used index %0d after %0d is not a batch of 1 to 16",
                           q, value, queues[q].used_idx_written));
          end
          if (element_fill[q] != 0) begin
            fail($sformatf("queue %0d: used index written while element %0d is half written", q, queues[q].used_written));
          end
          if (ahead(value, queues[q].used_idx_written) > ahead(queues[q].used_written, queues[q].used_idx_written)) begin
            fail($sformatf("queue %0d: used index %0d covers elements not written (written up to %0d)",
                           q, value, queues[q].used_written));
          end

          // A batch may end early only while the next packet is not done.
          if (knobs.full_batches) begin
            batch = ahead(queues[q].cmd_pos, queues[q].used_idx_written);
            if (batch > 16) begin
              batch = 16;
            end
            if (batch > size - int'(queues[q].used_idx_written) % size) begin
              batch = size - int'(queues[q].used_idx_written) % size;
            end
            if (ahead(value, queues[q].used_idx_written) != batch) begin
              fail($sformatf("queue %0d: batch from %0d holds %0d elements, %0d were done",
                             q, queues[q].used_idx_written, ahead(value, queues[q].used_idx_written), batch));
            end
          end
          queues[q].used_idx_written = value;
          queues[q].used_idx_out++;
        end
        WRITE_AVAIL_EVENT: begin
          value = 16'(data >> (8 * int'(avail_event_address(q) - address)));
          entry.value = value;
          if (ahead(value, queues[q].cmd_pos) > ahead(queues[q].known, queues[q].cmd_pos) ||
              ahead(queues[q].known, queues[q].cmd_pos) > queues[q].size) begin
            fail($sformatf("queue %0d: avail_event %0d is not between the next command %0d and the known index %0d",
                           q, value, queues[q].cmd_pos, queues[q].known));
          end
          if (queues[q].known_moves == 0) begin
            fail($sformatf("queue %0d: avail_event %0d written before any doorbell or read-back moved the known index",
                           q, value));
          end
          queues[q].avail_event_out++;
          avail_event_hook(q, 1);
        end
        default: begin
        end
      endcase
      queues[q].writes_out++;
    end

    if (trace) begin
      $display("[cycle %0d] write queue %0d kind %0d address %h strobe %h value %0d", cycle, entry.q, entry.kind,
               address, strobe, entry.value);
    end
    entry.ack_cycle = cycle + ack_random.between(knobs.ack_delay_min, knobs.ack_delay_max);
    if (entry.ack_cycle <= last_ack_cycle) begin
      entry.ack_cycle = last_ack_cycle + 1;
    end
    last_ack_cycle = entry.ack_cycle;
    writes.push_back(entry);
    writes_outstanding = writes.size();
  endfunction

  // The host makes a write visible when it acknowledges it.
  function automatic void ack_write();
    write_t entry;
    int     q;
    entry = writes.pop_front();
    writes_outstanding = writes.size();
    for (int i = 0; i < 32; i++) begin
      if (entry.strobe[i]) begin
        host_memory::write8(entry.address + 64'(i), entry.data[8 * i +: 8]);
      end
    end
    q = entry.q;
    if (q < 0) begin
      return;
    end
    queues[q].writes_out--;
    case (entry.kind)
      WRITE_USED_IDX: begin
        queues[q].used_idx_out--;
        queues[q].used_idx_acked = entry.value;
        queues[q].test_pending = 1;
      end
      WRITE_AVAIL_EVENT: begin
        queues[q].avail_event_out--;
        queues[q].avail_event_acked = entry.value;
        queues[q].readback_due++;
        avail_event_hook(q, 2);
      end
      default: begin
      end
    endcase
  endfunction

  // ===========================================================================
  // Reset
  // ===========================================================================

  function automatic void drop_all();
    for (int t = 0; t < 64; t++) begin
      tag_out[t] = 0;
    end
    reads_outstanding = 0;
    writes.delete();
    writes_outstanding = 0;
    credit_returns.delete();
    request_balance = 0;
    credits_to_give = 0;
    credit_driven   = 0;
    beat_credits    = 0;
    released        = 0;
    credits_started = 0;
    last_ack_cycle  = 0;
    for (int q = 0; q < QUEUES; q++) begin
      element_fill[q] = 0;
    end
  endfunction

  initial begin
    drop_all();
    reset_age       = 0;
    release_cycle   = 0;
    reads_total     = 0;
    writes_total    = 0;
    beats_total     = 0;
    host_db_valid    = 0;
    host_db_data     = 0;
    host_rreq_credit = 0;
    host_rdata_valid = 0;
    host_rdata_tag   = 0;
    host_rdata_last  = 0;
    host_rdata_data  = 0;
    host_wr_ready    = 0;
    host_wack_valid  = 0;
  end

  // ===========================================================================
  // Per-cycle behaviour
  // ===========================================================================

  // Let E be the first edge at which rst_n is sampled high. The engine's
  // outputs stay low up to E + 2 and its four beat credits are sampled at
  // E + 3 to E + 6. The host offers transfers from E, and gives request
  // credits once it has seen the first beat credit.
  always @(posedge clk) begin
    int         ready_tags[$];
    int         tag;
    longint     after;
    bit [511:0] beat;
    doorbell_t  doorbell;

    if (!rst_n) begin
      reset_age++;
      if (reset_age > RESET_SYNC + 1) begin
        if (host_db_ready || host_wack_ready || host_rreq_valid || host_wr_valid || host_rdata_credit) begin
          fail($sformatf("host port active during reset: db_ready %0d wack_ready %0d rreq_valid %0d wr_valid %0d rdata_credit %0d",
                         host_db_ready, host_wack_ready, host_rreq_valid, host_wr_valid, host_rdata_credit));
        end
      end
      drop_all();
      host_db_valid    <= 0;
      host_rreq_credit <= 0;
      host_rdata_valid <= 0;
      host_rdata_last  <= 0;
      host_wr_ready    <= 0;
      host_wack_valid  <= 0;
    end else begin
      if (reset_age != 0) begin
        release_cycle = cycle;
        reset_age = 0;
        released = 1;
      end
      after = cycle - release_cycle;

      if (after <= RESET_SYNC) begin
        if (host_db_ready || host_wack_ready || host_rreq_valid || host_wr_valid || host_rdata_credit) begin
          fail($sformatf("host port active at edge E+%0d after reset", after));
        end
      end else if (after <= RESET_SYNC + BEAT_BUFFER && !host_rdata_credit) begin
        fail($sformatf("no beat credit at edge E+%0d after reset", after));
      end
      if (!credits_started && host_rdata_credit) begin
        credits_started = 1;
        credits_to_give = knobs.request_credits;
      end

      if (released) begin

        // Beat credits from the engine
        if (host_rdata_credit) begin
          beat_credits++;
          if (beat_credits > BEAT_BUFFER) begin
            fail($sformatf("engine gave %0d beat credits, more than BEAT_BUFFER", beat_credits));
          end
        end

        // Read requests
        if (host_rreq_valid) begin
          request_balance--;
          if (request_balance < 0) begin
            fail($sformatf("read request tag %0d without a request credit", host_rreq_tag));
            request_balance = 0;
          end
          take_request(host_rreq_addr, int'(host_rreq_len), int'(host_rreq_tag));
          credit_returns.push_back(cycle + knobs.credit_delay);
        end
        if (credit_driven) begin
          request_balance++;
        end

        // Request credits
        while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
          void'(credit_returns.pop_front());
          credits_to_give++;
        end
        if (credits_to_give > 0) begin
          credits_to_give--;
          credit_driven = 1;
        end else begin
          credit_driven = 0;
        end
        host_rreq_credit <= credit_driven;

        // Read data beats
        host_rdata_valid <= 0;
        host_rdata_last  <= 0;
        if (beat_credits > 0 && !gap_random.chance(knobs.beat_gap_pct)) begin
          ready_tags.delete();
          for (int t = 0; t < 64; t++) begin
            if (tag_out[t] && tag_ready[t] <= cycle) begin
              ready_tags.push_back(t);
            end
          end
          if (ready_tags.size() > 0) begin
            if (knobs.beats_oldest_first) begin
              tag = ready_tags[0];
              foreach (ready_tags[i]) begin
                if (tag_ready[ready_tags[i]] < tag_ready[tag]) begin
                  tag = ready_tags[i];
                end
              end
            end else begin
              tag = ready_tags[pick_random.below(ready_tags.size())];
            end
            if (!tag_sampled[tag]) begin
              sample_read(tag);
            end
            for (int i = 0; i < 64; i++) begin
              beat[8 * i +: 8] = (64 * tag_sent[tag] + i < 256) ? tag_bytes[tag][64 * tag_sent[tag] + i] : 8'h00;
            end
            tag_sent[tag]++;
            if (tag_kind[tag] == READ_AVAIL && tag_sent[tag] == 1 && knobs.avail_beat_hold > 0) begin
              tag_ready[tag] = cycle + knobs.avail_beat_hold;
            end
            beat_credits--;
            beats_total++;
            host_rdata_valid <= 1;
            host_rdata_tag   <= 6'(tag);
            host_rdata_data  <= beat;
            host_rdata_last  <= (tag_sent[tag] == tag_beats[tag]);
            if (tag_sent[tag] == tag_beats[tag]) begin
              tag_out[tag] = 0;
              reads_outstanding--;
              if (tag_kind[tag] == READ_USED_EVENT || tag_kind[tag] == READ_INDEX) begin
                event_read_returned(tag, beat[15:0]);
              end else if (tag_queue[tag] >= 0) begin
                queues[tag_queue[tag]].reads_out--;
              end
            end
          end
        end

        // Doorbells
        if (host_db_valid && host_db_ready && doorbell_fifo.size() > 0) begin
          doorbell = doorbell_fifo.pop_front();
          queues[doorbell.q].doorbell_cycle = cycle;
          if (trace) begin
            $display("[cycle %0d] doorbell queue %0d index %0d", cycle, doorbell.q, doorbell.index);
          end
          apply_known(doorbell.q, doorbell.index, "doorbell");
        end
        if (doorbell_fifo.size() > 0 && !doorbell_random.chance(knobs.doorbell_gap_pct)) begin
          host_db_valid <= 1;
          host_db_data  <= {doorbell_fifo[0].index, 9'(doorbell_fifo[0].q)};
        end else begin
          host_db_valid <= 0;
        end

        // Writes
        if (host_wr_valid && host_wr_ready) begin
          take_write(host_wr_addr, host_wr_data, host_wr_strb);
        end
        host_wr_ready <= ready_random.chance(knobs.write_ready_pct);

        // Write acknowledges
        if (host_wack_valid && host_wack_ready) begin
          ack_write();
        end
        if (writes.size() > 0 && writes[0].ack_cycle <= cycle) begin
          host_wack_valid <= 1;
        end else begin
          host_wack_valid <= 0;
        end
      end
    end
  end

endmodule
