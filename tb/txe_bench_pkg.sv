// =============================================================================
// txe_bench_pkg.sv   Testbench state, host memory and protocol rules
// =============================================================================

`timescale 1ns/1ps

package txe_bench_pkg;

  // ===========================================================================
  // Design constants
  // ===========================================================================

  // A build with TXE_READS_IN_FLIGHT defined runs the engine and the host at
  // that tag count. The signoff bench leaves it undefined.
`ifdef TXE_READS_IN_FLIGHT
  localparam int READS_IN_FLIGHT = `TXE_READS_IN_FLIGHT;
`else
  localparam int READS_IN_FLIGHT = 32;
`endif
  localparam int BEAT_BUFFER     = 4;
  localparam int HOLD_CYCLES     = 256;
  localparam int QUEUES          = 512;
  localparam int CQ_ENTRIES      = 512;
  localparam int EVENT_TAG_FIRST = 48;
  localparam int INDEX_TAG_FIRST = 56;
  localparam int RESET_SYNC      = 2;
  localparam int RST_MIN_CYCLES  = 16;
  localparam int RING_RST_MIN    = 4;
  localparam real RING_PERIOD_NS = 4.0;

  localparam bit [7:0]  NODE_ID  = 8'h05;
  localparam bit [31:0] ID_VALUE = 32'h5458_4501;
  localparam bit [10:0] NO_VECTOR = 11'h7FF;

  // register map
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_QUEUE_SELECT = 16'h0001;
  localparam bit [15:0] REG_DESC_LO      = 16'h0002;
  localparam bit [15:0] REG_DESC_HI      = 16'h0003;
  localparam bit [15:0] REG_AVAIL_LO     = 16'h0004;
  localparam bit [15:0] REG_AVAIL_HI     = 16'h0005;
  localparam bit [15:0] REG_USED_LO      = 16'h0006;
  localparam bit [15:0] REG_USED_HI      = 16'h0007;
  localparam bit [15:0] REG_SIZE         = 16'h0008;
  localparam bit [15:0] REG_VECTOR       = 16'h0009;
  localparam bit [15:0] REG_COMMIT       = 16'h000A;
  localparam bit [15:0] REG_ENABLE       = 16'h000B;
  localparam bit [15:0] REG_RUN_LIMIT    = 16'h000C;
  localparam bit [15:0] REG_TX_ERRORS    = 16'h000D;

  // flit kinds
  localparam bit [2:0] KIND_WRITE = 3'd1;
  localparam bit [2:0] KIND_READ  = 3'd2;
  localparam bit [2:0] KIND_DATA  = 3'd3;
  localparam bit [2:0] KIND_OK    = 3'd4;
  localparam bit [2:0] KIND_ERROR = 3'd5;

  // descriptor flags
  localparam bit [15:0] DESC_NEXT = 16'h0001;

  // host address map, one 4 GiB region a queue
  localparam bit [63:0] REGION_BASE = 64'hC000_0000_0000_0000;

  // ===========================================================================
  // Run knobs
  // ===========================================================================

  typedef struct {
    int  read_latency;        // request edge to first beat edge
    int  read_jitter;
    int  request_credits;
    int  credit_delay;
    int  beat_gap_pct;
    int  avail_beat_hold;     // cycles between the first and second beat of an avail read
    int  write_ready_pct;
    int  ack_delay_min;
    int  ack_delay_max;
    int  cmd_ready_pct;
    int  cmd_stop_queue;      // no command taken while this queue has sent
    int  cmd_stop_position;   // exactly this many packets (-1: no stop)
    int  cpl_delay_min;
    int  cpl_delay_max;
    int  cpl_error_pct;
    int  msix_ready_pct;
    int  doorbell_gap_pct;
    int  foreign_flit_pct;
    bit  fetch_sample_late;   // sample fetch data at the first beat instead of the request
    bit  event_sample_late;
    bit  hold_completions;    // keep completions until released
    bit  reverse_completions;
    bit  full_batches;        // every packet sent is done before retirement starts
    int  bogus_doorbell_pct;
    bit  beats_oldest_first;  // beats in read order, not from a random ready read
    int  desc_delay_queue;    // queue whose next descriptor reads are held back (-1: none)
    int  desc_delay_reads;    // reads still to hold back, counted down by the host
    int  desc_delay_cycles;   // added to the read latency of each
  } knobs_t;

  knobs_t knobs;

  function automatic void default_knobs();
    knobs.read_latency      = 24;
    knobs.read_jitter       = 8;
    knobs.request_credits   = 16;
    knobs.credit_delay      = 2;
    knobs.beat_gap_pct      = 0;
    knobs.avail_beat_hold   = 0;
    knobs.write_ready_pct   = 100;
    knobs.ack_delay_min     = 4;
    knobs.ack_delay_max     = 12;
    knobs.cmd_ready_pct     = 100;
    knobs.cmd_stop_queue    = -1;
    knobs.cmd_stop_position = 0;
    knobs.cpl_delay_min     = 4;
    knobs.cpl_delay_max     = 40;
    knobs.cpl_error_pct     = 2;
    knobs.msix_ready_pct    = 100;
    knobs.doorbell_gap_pct  = 0;
    knobs.foreign_flit_pct  = 10;
    knobs.fetch_sample_late = 0;
    knobs.event_sample_late = 1;
    knobs.hold_completions  = 0;
    knobs.reverse_completions = 0;
    knobs.full_batches      = 0;
    knobs.bogus_doorbell_pct = 0;
    knobs.beats_oldest_first = 0;
    knobs.desc_delay_queue  = -1;
    knobs.desc_delay_reads  = 0;
    knobs.desc_delay_cycles = 0;
  endfunction

  // ===========================================================================
  // Check bookkeeping
  // ===========================================================================

  int     error_count;
  longint cycle;
  bit     trace;

  // A run stops at the hundredth failed check to keep failing runs short.
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("[cycle %0d] CHECK FAILED: %s", cycle, text);
    end
    if (error_count == 100) begin
      $display("%0d checks failed, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int chance(int pct);
    return int'($urandom_range(99, 0) < pct);
  endfunction

  // ===========================================================================
  // Random streams
  // ===========================================================================

  // The simulator draws $urandom from one generator for all processes, so
  // a change in the order of same-edge processes shifts every later draw.
  // Each free-running stimulus draws from its own stream instead, seeded
  // from +seed and the stream name. $urandom is left to the run thread.
  class random_stream;
    bit [63:0] state;

    function new(string name);
      int base;
      base = 1;
      void'($value$plusargs("seed=%d", base));
      state = 64'hCBF2_9CE4_8422_2325;
      for (int i = 0; i < name.len(); i++) begin
        state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
      end
      state = state ^ (64'(base) * 64'hD6E8_FEB8_6659_FD93);
    endfunction

    // splitmix64
    function bit [31:0] next();
      bit [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int below(int count);
      return int'(next() % 32'(count));
    endfunction

    // Certain outcomes draw nothing, so a knob at 0 or 100 leaves the
    // stream where it was.
    function int chance(int pct);
      if (pct <= 0) begin
        return 0;
      end
      if (pct >= 100) begin
        return 1;
      end
      return int'(below(100) < pct);
    endfunction

    function int between(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction
  endclass

  // The driver of each queue has a stream of its own.
  random_stream queue_random [QUEUES];

  function automatic random_stream queue_stream(int q);
    if (queue_random[q] == null) begin
      queue_random[q] = new($sformatf("queue %0d", q));
    end
    return queue_random[q];
  endfunction

  // ===========================================================================
  // Index rules
  // ===========================================================================

  function automatic bit need_event(bit [15:0] event_index, bit [15:0] new_index, bit [15:0] old_index);
    bit [15:0] distance_event;
    bit [15:0] distance_old;
    distance_event = new_index - event_index - 16'd1;
    distance_old   = new_index - old_index;
    return distance_event < distance_old;
  endfunction

  function automatic bit index_moves(bit [15:0] new_index, bit [15:0] known, int size);
    bit [15:0] distance;
    distance = new_index - known;
    return distance >= 1 && int'(distance) <= size;
  endfunction

  // (u16)(a - b)
  function automatic int ahead(bit [15:0] a, bit [15:0] b);
    bit [15:0] distance;
    distance = a - b;
    return int'(distance);
  endfunction

  // ===========================================================================
  // Host memory
  // ===========================================================================

  // Bytes never written read back as a fixed hash of the address, so memory
  // that the driver has not set up looks random rather than zero. Static
  // class methods keep the simulator from expanding every call in place.
  class host_memory;
    static bit [7:0]  bytes [bit [63:0]];
    static bit [63:0] seed;

    static function bit [7:0] filler(bit [63:0] address);
      bit [63:0] mixed;
      mixed = (address ^ seed) * 64'h9E37_79B9_7F4A_7C15;
      mixed = mixed ^ (mixed >> 29);
      return mixed[47:40];
    endfunction

    static function bit [7:0] read8(bit [63:0] address);
      if (bytes.exists(address)) begin
        return bytes[address];
      end
      return filler(address);
    endfunction

    static function bit [15:0] read16(bit [63:0] address);
      return {read8(address + 1), read8(address)};
    endfunction

    static function bit [31:0] read32(bit [63:0] address);
      return {read16(address + 2), read16(address)};
    endfunction

    static function bit [63:0] read64(bit [63:0] address);
      return {read32(address + 4), read32(address)};
    endfunction

    static function void write8(bit [63:0] address, bit [7:0] value);
      bytes[address] = value;
    endfunction

    static function void write16(bit [63:0] address, bit [15:0] value);
      write8(address, value[7:0]);
      write8(address + 1, value[15:8]);
    endfunction

    static function void write32(bit [63:0] address, bit [31:0] value);
      write16(address, value[15:0]);
      write16(address + 2, value[31:16]);
    endfunction

    static function void write64(bit [63:0] address, bit [63:0] value);
      write32(address, value[31:0]);
      write32(address + 4, value[63:32]);
    endfunction
  endclass

  // ===========================================================================
  // Queue state
  // ===========================================================================

  localparam int ALLOC_IN_ORDER = 0;
  localparam int ALLOC_LIFO     = 1;
  localparam int ALLOC_RANDOM   = 2;
  localparam int ALLOC_SCRIPTED = 3;

  localparam int USED_EVENT_EVERY   = 0;   // used_event = last used, as on enable_cb
  localparam int USED_EVENT_DELAYED = 1;   // three quarters of the outstanding packets
  localparam int USED_EVENT_FIXED   = 2;   // left where the scenario puts it
  localparam int USED_EVENT_RANDOM  = 3;

  typedef struct {
    // programming
    bit        configured;
    bit        far;
    bit        enabled;
    int        size;
    bit [63:0] desc_addr;
    bit [63:0] avail_addr;
    bit [63:0] used_addr;
    bit [10:0] vector;

    // driver
    bit        event_on;
    int        alloc_mode;
    int        used_event_mode;
    int        chain_min;
    int        chain_max;
    int        batch_max;
    int        budget;            // packets still to publish
    bit [15:0] avail_idx;
    bit [15:0] kick_old;
    bit [15:0] last_used;
    int        descs_in_use;

    // engine as observed at the ports
    bit [15:0] known;
    int        known_moves;
    bit [15:0] cmd_pos;
    bit [15:0] used_written;
    bit [15:0] used_idx_written;
    bit [15:0] used_idx_acked;
    int        writes_out;
    int        used_idx_out;
    bit        test_pending;
    bit        event_read_out;
    bit [15:0] event_read_used;
    bit [15:0] signaled;
    int        avail_event_out;
    int        readback_due;
    int        readback_out;
    bit [15:0] avail_event_acked;
    int        reads_out;
    longint    readback_cycle;
    longint    readback_moved_cycle;
    bit        held_armed;
    bit [15:0] held_position;
    longint    held_issue_cycle;
    bit [15:0] readback_value;
    longint    doorbell_cycle;
    int        packets_sent;
    int        msi_count;
    int        msi_expected;
    int        avail_reads;
    int        desc_reads;
    int        tests;
  } queue_t;

  queue_t queues [QUEUES];
  int     free_list [QUEUES][$];

  function automatic bit [63:0] region(int q);
    return REGION_BASE + (64'(q) << 32);
  endfunction

  // Queues placed far from the regions, where address sums carry through
  // the upper bits
  int far_queues [$];

  function automatic bit inside_window(bit [63:0] address, bit [63:0] base, int length);
    return address >= base && address - base < 64'(length);
  endfunction

  function automatic int queue_of_address(bit [63:0] address);
    bit [63:0] offset;
    int        q;
    foreach (far_queues[i]) begin
      q = far_queues[i];
      if (inside_window(address, queues[q].desc_addr, 16 * queues[q].size) ||
          inside_window(address, queues[q].avail_addr, 6 + 2 * queues[q].size) ||
          inside_window(address, queues[q].used_addr, 6 + 8 * queues[q].size)) begin
        return q;
      end
    end
    offset = address - REGION_BASE;
    if (address < REGION_BASE || offset[63:41] != 0) begin
      return -1;
    end
    return int'(offset[40:32]);
  endfunction

  function automatic bit [63:0] used_event_address(int q);
    return queues[q].avail_addr + 64'd4 + 64'(2 * queues[q].size);
  endfunction

  function automatic bit [63:0] avail_event_address(int q);
    return queues[q].used_addr + 64'd4 + 64'(8 * queues[q].size);
  endfunction

  // Rings are packed one after the other so that any read or write past a
  // ring's end lands in live data of its neighbour.
  function automatic void place_queue(int q, int size, int used_mod8);
    bit [63:0] base;
    bit [63:0] used;
    base = region(q) + 64'(16 * $urandom_range(4095, 0));
    queues[q].size       = size;
    queues[q].desc_addr  = base;
    queues[q].avail_addr = base + 64'(16 * size) + 64'(2 * $urandom_range(15, 0));
    used = queues[q].avail_addr + 64'(6 + 2 * size);
    used = (used + 64'd31) & ~64'd31;
    used = used + 64'(8 * $urandom_range(3, 0));
    if (used_mod8 == 4) begin
      used = used + 64'd4;
    end else if (used_mod8 < 0 && chance(50)) begin
      used = used + 64'd4;
    end
    queues[q].used_addr  = used;
    queues[q].configured = 1;
    queues[q].far        = 0;
  endfunction

  // Each ring straddles a power of two high in the address space (2^62 for
  // the table, 2^61 for the avail ring, 2^63 for the used ring), so every
  // read and write address past the middle of a ring carries through all
  // bits above the boundary's lower neighbour.
  function automatic void place_queue_far(int q, int size);
    queues[q].size       = size;
    queues[q].desc_addr  = (64'd1 << 62) - 64'(8 * size);
    queues[q].avail_addr = (64'd1 << 61) - 64'(size);
    queues[q].used_addr  = (64'd1 << 63) - 64'(4 * size);
    queues[q].configured = 1;
    if (!queues[q].far) begin
      far_queues.push_back(q);
    end
    queues[q].far = 1;
  endfunction

  // ===========================================================================
  // Packets published by the driver
  // ===========================================================================

  bit [63:0] packet_addr [longint];
  bit [31:0] packet_len [longint];
  int        packet_desc [longint];
  int        packet_chain [longint];
  bit [15:0] packet_head [longint];
  bit        packet_done [longint];
  bit        packet_commanded [longint];
  int        packet_tag [longint];

  function automatic longint packet_key(int q, bit [15:0] position);
    return (longint'(q) << 16) | longint'(position);
  endfunction

  function automatic longint desc_key(int q, bit [15:0] position, int number);
    return (packet_key(q, position) << 20) | longint'(number);
  endfunction

  function automatic void forget_packet(int q, bit [15:0] position);
    longint key;
    key = packet_key(q, position);
    if (packet_chain.exists(key)) begin
      for (int k = 0; k < packet_chain[key]; k++) begin
        packet_addr.delete(desc_key(q, position, k));
        packet_len.delete(desc_key(q, position, k));
        packet_desc.delete(desc_key(q, position, k));
      end
    end
    packet_chain.delete(key);
    packet_head.delete(key);
    packet_done.delete(key);
    packet_commanded.delete(key);
    packet_tag.delete(key);
  endfunction

  // ===========================================================================
  // Completion tags and retirement order
  // ===========================================================================

  bit      tag_busy [CQ_ENTRIES];
  longint  tag_packet [CQ_ENTRIES];
  longint  retire_order [$];
  int      tx_errors_expected;

  // ===========================================================================
  // MSI-X expectations and doorbells
  // ===========================================================================

  int msi_pending [2048];
  int msi_order [$];

  typedef struct {
    int        q;
    bit [15:0] index;
  } doorbell_t;

  doorbell_t doorbell_fifo [$];

  // ===========================================================================
  // Register ring requests
  // ===========================================================================

  typedef struct {
    bit        write;
    bit [7:0]  node;
    bit [15:0] address;
    bit [31:0] data;
    bit        second_while_busy;
  } ring_request_t;

  typedef struct {
    bit [2:0]  kind;
    bit [31:0] payload;
    longint    ring_cycle;
  } ring_response_t;

  ring_request_t  ring_requests [$];
  ring_response_t ring_responses [$];
  int             ring_header_cycle;
  longint         ring_cycle;

  // ===========================================================================
  // Scripted expectations
  // ===========================================================================

  localparam int READ_AVAIL      = 0;
  localparam int READ_DESC       = 1;
  localparam int READ_USED_EVENT = 2;
  localparam int READ_INDEX      = 3;

  // Fetch reads of scripted queues are collected between checks and compared
  // with the model as a set, because the head stage and the walker may issue
  // theirs in either order. Layout: queue [63:55], kind [54:52], avail slot
  // or descriptor index [51:32], length [31:0].
  bit        scripted_queue [QUEUES];
  bit [63:0] observed_reads [$];

  function automatic void record_read(int q, int kind, int offset, int length);
    if (scripted_queue[q]) begin
      observed_reads.push_back({9'(q), 3'(kind), 20'(offset), 32'(length)});
    end
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  function automatic void driver_reset_queue(int q, bit clear_used_event);
    queues[q].avail_idx        = 0;
    queues[q].kick_old         = 0;
    queues[q].last_used        = 0;
    queues[q].descs_in_use     = 0;
    queues[q].known            = 0;
    queues[q].known_moves      = 0;
    queues[q].cmd_pos          = 0;
    queues[q].used_written     = 0;
    queues[q].used_idx_written = 0;
    queues[q].used_idx_acked   = 0;
    queues[q].test_pending     = 0;
    queues[q].signaled         = 0;
    queues[q].readback_due     = 0;
    queues[q].readback_cycle   = -1;
    queues[q].readback_moved_cycle = -1;
    queues[q].held_armed       = 0;
    queues[q].held_issue_cycle = -1;
    queues[q].doorbell_cycle   = -1;
    free_list[q].delete();
    for (int i = 0; i < queues[q].size; i++) begin
      free_list[q].push_back(i);
    end
    for (int p = 0; p < 65536; p++) begin
      if (packet_chain.exists(packet_key(q, 16'(p)))) begin
        forget_packet(q, 16'(p));
      end
    end
    host_memory::write16(queues[q].avail_addr, 16'h0000);
    host_memory::write16(queues[q].avail_addr + 2, 16'h0000);
    if (clear_used_event) begin
      host_memory::write16(used_event_address(q), 16'h0000);
    end
  endfunction

  function automatic int free_descriptors(int q);
    return free_list[q].size();
  endfunction

  function automatic int take_descriptor(int q);
    int index;
    int pick;
    case (queues[q].alloc_mode)
      ALLOC_LIFO: begin
        index = free_list[q].pop_back();
      end
      ALLOC_RANDOM: begin
        pick = queue_stream(q).below(free_list[q].size());
        index = free_list[q][pick];
        free_list[q].delete(pick);
      end
      default: begin
        index = free_list[q].pop_front();
      end
    endcase
    return index;
  endfunction

  // Write one descriptor chain with fresh buffer addresses and lengths and
  // put its head in the avail ring. The avail index itself is written by
  // publish_batch.
  function automatic void publish_packet(int q, int chain, int scripted_descs[$]);
    bit [15:0] position;
    int        descs[$];
    bit        found;
    bit [63:0] entry;
    bit [63:0] buffer;
    bit [31:0] length;
    longint    key;

    position = queues[q].avail_idx;
    key = packet_key(q, position);
    if (packet_chain.exists(key)) begin
      fail($sformatf("queue %0d: driver reuses position %0d before reclaim", q, position));
    end

    if (scripted_descs.size() > 0) begin
      descs = scripted_descs;
      foreach (descs[i]) begin
        found = 0;
        for (int j = 0; j < free_list[q].size(); j++) begin
          if (free_list[q][j] == descs[i]) begin
            free_list[q].delete(j);
            found = 1;
            break;
          end
        end
        if (!found) begin
          fail($sformatf("queue %0d: scenario publishes descriptor %0d while it is in use", q, descs[i]));
        end
      end
    end else begin
      for (int k = 0; k < chain; k++) begin
        descs.push_back(take_descriptor(q));
      end
    end

    foreach (descs[k]) begin
      entry  = queues[q].desc_addr + 64'(16 * descs[k]);
      buffer = {queue_stream(q).next(), queue_stream(q).next()};
      length = queue_stream(q).next();
      if (length == 0) begin
        length = 1;
      end
      host_memory::write64(entry, buffer);
      host_memory::write32(entry + 8, length);
      host_memory::write16(entry + 12, (k + 1 < descs.size()) ? DESC_NEXT : 16'h0000);
      host_memory::write16(entry + 14, (k + 1 < descs.size()) ? 16'(descs[k + 1]) : 16'(16'h8000 | queue_stream(q).next()));
      packet_addr[desc_key(q, position, k)] = buffer;
      packet_len[desc_key(q, position, k)]  = length;
      packet_desc[desc_key(q, position, k)] = descs[k];
    end

    if (trace) begin
      $display("[cycle %0d] publish queue %0d position %0d descriptors %p", cycle, q, position, descs);
    end
    packet_chain[key] = descs.size();
    packet_head[key]  = 16'(descs[0]);
    packet_done[key]  = 0;
    packet_commanded[key] = 0;
    queues[q].descs_in_use += descs.size();
    host_memory::write16(queues[q].avail_addr + 4 + 64'(2 * (position % queues[q].size)), 16'(descs[0]));
    queues[q].avail_idx = position + 1;
  endfunction

  function automatic void publish_chain(int q, int chain);
    int none[$];
    publish_packet(q, chain, none);
  endfunction

  // A chain whose last descriptor still has NEXT set, pointing at an index
  // of size or more, ends there.
  function automatic void publish_escaping_chain(int q, int chain);
    bit [63:0] entry;
    publish_chain(q, chain);
    entry = queues[q].desc_addr + 64'(16 * packet_desc[desc_key(q, queues[q].avail_idx - 1, chain - 1)]);
    host_memory::write16(entry + 12, DESC_NEXT);
    host_memory::write16(entry + 14, 16'(queues[q].size + queue_stream(q).below(101)));
  endfunction

  // A chain of size descriptors whose last points back at the head ends
  // after size descriptors. Every descriptor of the queue must be free.
  function automatic void publish_looped_chain(int q);
    bit [63:0] entry;
    int        size;
    size = queues[q].size;
    publish_chain(q, size);
    entry = queues[q].desc_addr + 64'(16 * packet_desc[desc_key(q, queues[q].avail_idx - 1, size - 1)]);
    host_memory::write16(entry + 12, DESC_NEXT);
    host_memory::write16(entry + 14, packet_head[packet_key(q, queues[q].avail_idx - 1)]);
  endfunction

  // Make the new avail index visible and decide the doorbell as an event-index
  // driver does: kick only when avail_event lies in [old, new).
  function automatic bit publish_batch(int q, bit allow_kick);
    bit [15:0] avail_event;
    bit        kick;
    host_memory::write16(queues[q].avail_addr + 2, queues[q].avail_idx);
    avail_event = host_memory::read16(avail_event_address(q));
    if (queues[q].event_on) begin
      kick = need_event(avail_event, queues[q].avail_idx, queues[q].kick_old);
    end else begin
      kick = 1;
    end
    queues[q].kick_old = queues[q].avail_idx;
    if (kick && allow_kick) begin
      doorbell_fifo.push_back('{q: q, index: queues[q].avail_idx});
    end
    return kick;
  endfunction

  function automatic void ring_doorbell(int q, bit [15:0] index);
    doorbell_fifo.push_back('{q: q, index: index});
  endfunction

  // A doorbell more than size ahead of every index the engine can know must
  // change nothing. Half a ring beyond that still passes a size test that
  // takes the size as twice what it is.
  function automatic void bogus_doorbell(int q);
    int beyond;
    beyond = queues[q].size + queue_stream(q).between(1, (queues[q].size + 1) / 2);
    ring_doorbell(q, queues[q].avail_idx + 16'(beyond));
  endfunction

  // Reclaim what the used ring shows and re-arm used_event.
  function automatic int reclaim(int q);
    bit [15:0] used_index;
    bit [15:0] position;
    bit [15:0] element_id;
    bit [15:0] outstanding;
    longint    key;
    int        count;

    used_index = host_memory::read16(queues[q].used_addr + 2);
    count = 0;
    while (queues[q].last_used != used_index) begin
      position = queues[q].last_used;
      key = packet_key(q, position);
      if (!packet_chain.exists(key)) begin
        fail($sformatf("queue %0d: used index %0d covers position %0d that was never published",
                       q, used_index, position));
        queues[q].last_used = used_index;
        break;
      end
      element_id = 16'(host_memory::read32(queues[q].used_addr + 4 + 64'(8 * (position % queues[q].size))));
      if (element_id != packet_head[key]) begin
        fail($sformatf("queue %0d: used element %0d has id %0d, driver expects head %0d",
                       q, position, element_id, packet_head[key]));
      end
      for (int k = 0; k < packet_chain[key]; k++) begin
        free_list[q].push_back(packet_desc[desc_key(q, position, k)]);
      end
      queues[q].descs_in_use -= packet_chain[key];
      forget_packet(q, position);
      queues[q].last_used = position + 1;
      count++;
    end

    if (queues[q].event_on) begin
      outstanding = queues[q].avail_idx - queues[q].last_used;
      case (queues[q].used_event_mode)
        USED_EVENT_EVERY: begin
          host_memory::write16(used_event_address(q), queues[q].last_used);
        end
        USED_EVENT_DELAYED: begin
          host_memory::write16(used_event_address(q), queues[q].last_used + ((outstanding * 3) >> 2));
        end
        USED_EVENT_RANDOM: begin
          if (count > 0 || queue_stream(q).chance(2)) begin
            host_memory::write16(used_event_address(q), queues[q].last_used + 16'(queue_stream(q).below(21)));
          end
        end
        default: begin
        end
      endcase
    end
    return count;
  endfunction

  // ===========================================================================
  // Driver actions tied to engine events
  // ===========================================================================

  // A scenario can hold back the avail index of packets already written until
  // the engine's avail_event write is accepted (1) or acknowledged (2), and
  // can move used_event when the engine issues its used_event read.
  int        hook_publish_trigger [QUEUES];
  int        hook_publish_mode [QUEUES];
  bit        hook_used_event_armed [QUEUES];
  bit [15:0] hook_used_event_value [QUEUES];
  doorbell_t held_doorbells [$];

  localparam int KICK_EVENT  = 1;
  localparam int KICK_HELD   = 2;
  localparam int KICK_ALWAYS = 3;
  localparam int KICK_HELD_ALWAYS = 4;

  function automatic void make_visible(int q, int mode);
    bit kick;
    kick = publish_batch(q, 0);
    if ((mode == KICK_EVENT && kick) || mode == KICK_ALWAYS) begin
      doorbell_fifo.push_back('{q: q, index: queues[q].avail_idx});
    end else if ((mode == KICK_HELD && kick) || mode == KICK_HELD_ALWAYS) begin
      held_doorbells.push_back('{q: q, index: queues[q].avail_idx});
    end
  endfunction

  function automatic void avail_event_hook(int q, int trigger);
    if (hook_publish_trigger[q] == trigger) begin
      hook_publish_trigger[q] = 0;
      make_visible(q, hook_publish_mode[q]);
    end
  endfunction

  function automatic void used_event_hook(int q);
    if (hook_used_event_armed[q]) begin
      hook_used_event_armed[q] = 0;
      host_memory::write16(used_event_address(q), hook_used_event_value[q]);
    end
  endfunction

  // ===========================================================================
  // Observed engine state
  // ===========================================================================

  function automatic void apply_known(int q, bit [15:0] index, string source);
    if (!queues[q].enabled) begin
      return;
    end
    if (index_moves(index, queues[q].known, queues[q].size)) begin
      if (ahead(queues[q].avail_idx, index) > queues[q].size) begin
        fail($sformatf("queue %0d: %s index %0d was never published (avail idx %0d)",
                       q, source, index, queues[q].avail_idx));
      end
      // The hold covers only the entries that the read-back found, so its
      // first packet is the one at the index known before it.
      if (source == "read-back") begin
        queues[q].readback_moved_cycle = cycle;
        queues[q].held_armed       = 1;
        queues[q].held_position    = queues[q].known;
        queues[q].held_issue_cycle = -1;
      end
      queues[q].known = index;
      queues[q].known_moves++;
    end
  endfunction

  // A position can be used once the engine has been told of it.
  function automatic bit position_known(int q, bit [15:0] position);
    int distance;
    distance = ahead(queues[q].known, position);
    return distance >= 1 && distance <= queues[q].size;
  endfunction

  function automatic bit queue_quiet(int q);
    return queues[q].reads_out == 0 && queues[q].writes_out == 0 && !queues[q].test_pending &&
           !queues[q].event_read_out && queues[q].readback_due == 0 && queues[q].readback_out == 0 &&
           queues[q].avail_event_out == 0 && queues[q].cmd_pos == queues[q].used_written &&
           queues[q].used_idx_acked == queues[q].used_written &&
           (queues[q].vector == NO_VECTOR || msi_pending[queues[q].vector] == 0);
  endfunction

  function automatic string quiet_reason(int q);
    return $sformatf("reads %0d writes %0d pending %0d event read %0d readback due %0d out %0d avail_event %0d cmd %0d used %0d acked %0d msi %0d",
                     queues[q].reads_out, queues[q].writes_out, queues[q].test_pending,
                     queues[q].event_read_out, queues[q].readback_due, queues[q].readback_out,
                     queues[q].avail_event_out, queues[q].cmd_pos, queues[q].used_written,
                     queues[q].used_idx_acked,
                     queues[q].vector == NO_VECTOR ? 0 : msi_pending[queues[q].vector]);
  endfunction

  // Everything the driver published has gone through and been signalled.
  function automatic bit queue_drained(int q);
    return queue_quiet(q) && queues[q].cmd_pos == queues[q].avail_idx &&
           queues[q].signaled == queues[q].used_idx_acked;
  endfunction

  // ===========================================================================
  // Core reset of the host and east models
  // ===========================================================================

  function automatic void drop_outstanding();
    for (int q = 0; q < QUEUES; q++) begin
      queues[q].enabled         = 0;
      queues[q].writes_out      = 0;
      queues[q].used_idx_out    = 0;
      queues[q].event_read_out  = 0;
      queues[q].test_pending    = 0;
      queues[q].avail_event_out = 0;
      queues[q].readback_due    = 0;
      queues[q].readback_out    = 0;
      queues[q].reads_out       = 0;
      queues[q].budget          = 0;
    end
    for (int t = 0; t < CQ_ENTRIES; t++) begin
      tag_busy[t] = 0;
    end
    for (int v = 0; v < 2048; v++) begin
      msi_pending[v] = 0;
    end
    retire_order.delete();
    msi_order.delete();
    doorbell_fifo.delete();
    held_doorbells.delete();
    tx_errors_expected = 0;
  endfunction

  // ===========================================================================
  // Run statistics
  // ===========================================================================

  int     active_queues [$];
  int     packets_total;
  longint packet_cycles [$];
  int     commands_total;
  int     msix_total;
  int     reads_total;
  int     writes_total;
  int     beats_total;
  int     reads_outstanding;
  int     writes_outstanding;

  // ===========================================================================
  // Bench procedures
  // ===========================================================================

  // Procedures called from many places in the runs are static class methods,
  // because the simulator would otherwise expand each call in place. They
  // wait on the cycle counters instead of the clocks.
  class bench;

    // ===========================================================================
    // Register ring access
    // ===========================================================================

    static task ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [2:0] kind, output bit [31:0] payload,
                               input int timeout = 400, input bit [7:0] node = NODE_ID);
      ring_response_t response;
      int waited;
      ring_requests.push_back('{write: write, node: node, address: address, data: data, second_while_busy: 0});
      waited = 0;
      kind = 0;
      payload = 0;
      while (ring_responses.size() == 0) begin
        @(ring_cycle);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("no ring response to %s of register %h within %0d ring cycles",
                         write ? "write" : "read", address, timeout));
          ring_requests.delete();
          return;
        end
      end
      response = ring_responses.pop_front();
      kind = response.kind;
      payload = response.payload;
    endtask

    static task reg_write(input bit [15:0] address, input bit [31:0] data, input bit expect_ok = 1,
                             input int timeout = 400);
      bit [2:0]  kind;
      bit [31:0] payload;
      ring_access(1, address, data, kind, payload, timeout);
      if (expect_ok && kind != KIND_OK) begin
        fail($sformatf("write of %h to register %h answered with kind %0d", data, address, kind));
      end
      if (!expect_ok && kind != KIND_ERROR) begin
        fail($sformatf("write of %h to register %h answered with kind %0d, expected an error", data, address, kind));
      end
      if (kind == KIND_OK && payload != 0) begin
        fail($sformatf("write response to register %h carries payload %h", address, payload));
      end
      if (kind == KIND_ERROR && payload != 0) begin
        fail($sformatf("error response to register %h carries payload %h", address, payload));
      end
    endtask

    static task reg_read(input bit [15:0] address, output bit [31:0] data, input bit expect_ok = 1);
      bit [2:0] kind;
      ring_access(0, address, 0, kind, data);
      if (expect_ok && kind != KIND_OK) begin
        fail($sformatf("read of register %h answered with kind %0d", address, kind));
      end
      if (!expect_ok && kind != KIND_ERROR) begin
        fail($sformatf("read of register %h answered with kind %0d, expected an error", address, kind));
      end
    endtask

    static task reg_expect(input bit [15:0] address, input bit [31:0] value);
      bit [31:0] data;
      reg_read(address, data);
      if (data != value) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, value));
      end
    endtask

    // ===========================================================================
    // Queue programming
    // ===========================================================================

    static task program_queue(int q);
      reg_write(REG_QUEUE_SELECT, q);
      reg_write(REG_DESC_LO, queues[q].desc_addr[31:0]);
      reg_write(REG_DESC_HI, queues[q].desc_addr[63:32]);
      reg_write(REG_AVAIL_LO, queues[q].avail_addr[31:0]);
      reg_write(REG_AVAIL_HI, queues[q].avail_addr[63:32]);
      reg_write(REG_USED_LO, queues[q].used_addr[31:0]);
      reg_write(REG_USED_HI, queues[q].used_addr[63:32]);
      reg_write(REG_SIZE, queues[q].size);
      reg_write(REG_VECTOR, queues[q].vector);
      reg_write(REG_COMMIT, 0);
    endtask

    // The driver sets its ring up before the queue is enabled, as after a
    // device reset. It zeroes the four index fields only, so descriptors,
    // avail entries and used elements start with whatever memory holds.
    static function void fresh_rings(int q);
      driver_reset_queue(q, 1);
      host_memory::write16(queues[q].used_addr, 16'h0000);
      host_memory::write16(queues[q].used_addr + 2, 16'h0000);
      host_memory::write16(avail_event_address(q), 16'h0000);
    endfunction

    static task enable_queue(int q);
      fresh_rings(q);
      reg_write(REG_QUEUE_SELECT, q);
      queues[q].enabled = 1;
      reg_write(REG_ENABLE, 1);
    endtask

    static task setup_queue(int q, int size, int alloc_mode, int used_event_mode, int chain_min = 1,
                               int chain_max = 1, int batch_max = 16, int used_mod8 = -1,
                               int vector = -1, bit far = 0);
      if (far) begin
        place_queue_far(q, size);
      end else begin
        place_queue(q, size, used_mod8);
      end
      queues[q].vector          = (vector < 0) ? 11'(q + 100) : 11'(vector);
      queues[q].event_on        = 1;
      queues[q].alloc_mode      = alloc_mode;
      queues[q].used_event_mode = used_event_mode;
      queues[q].chain_min       = chain_min;
      queues[q].chain_max       = chain_max;
      queues[q].batch_max       = batch_max;
      queues[q].budget          = 0;
      queues[q].msi_count       = 0;
      queues[q].msi_expected    = 0;
      program_queue(q);
      enable_queue(q);
    endtask

    // A disable is answered only once the queue is quiet, so the response time
    // is long and the bench checks quietness when it arrives. The enable bit
    // clears somewhere between the header and the response, so the queue is
    // counted as enabled until the response and the doorbells and read-backs
    // of that window are applied as if the engine took them.
    static task disable_queue(int q, int timeout = 20000, bit selected = 0);
      bit [2:0]  kind;
      bit [31:0] payload;
      if (!selected) begin
        reg_write(REG_QUEUE_SELECT, q);
      end
      ring_access(1, REG_ENABLE, 0, kind, payload, timeout);
      if (kind != KIND_OK) begin
        fail($sformatf("queue %0d: disable answered with kind %0d", q, kind));
      end
      if (!queue_quiet(q)) begin
        fail($sformatf("queue %0d: disable answered before the queue was quiet: %s", q, quiet_reason(q)));
      end
      queues[q].enabled = 0;
    endtask

    // ===========================================================================
    // Waiting
    // ===========================================================================

    static task wait_cycles(int count);
      repeat (count) @(cycle);
    endtask

    static function bit all_drained();
      foreach (active_queues[i]) begin
        if (queues[active_queues[i]].enabled &&
            (!queue_drained(active_queues[i]) || queues[active_queues[i]].budget > 0)) begin
          return 0;
        end
      end
      return doorbell_fifo.size() == 0 && writes_outstanding == 0;
    endfunction

    // Wait until every active queue has sent, retired and signalled all the
    // driver published, then let read-backs and holds settle.
    static task wait_drained(int timeout, string what);
      longint start;
      int     stable;
      start = cycle;
      stable = 0;
      while (stable < 400) begin
        @(cycle);
        if (all_drained() && reads_outstanding == 0) begin
          stable++;
        end else begin
          stable = 0;
        end
        if (cycle - start > timeout) begin
          fail($sformatf("%s: traffic did not drain within %0d cycles", what, timeout));
          foreach (active_queues[i]) begin
            if (queues[active_queues[i]].enabled && !queue_drained(active_queues[i])) begin
              $display("  queue %0d: published %0d known %0d sent %0d signalled %0d budget %0d %s",
                       active_queues[i], queues[active_queues[i]].avail_idx, queues[active_queues[i]].known,
                       queues[active_queues[i]].cmd_pos, queues[active_queues[i]].signaled,
                       queues[active_queues[i]].budget, quiet_reason(active_queues[i]));
            end
          end
          return;
        end
      end
      check_final_state();
    endtask

    // After draining, the rings in host memory must agree with the driver.
    static function void check_final_state();
      int q;
      foreach (active_queues[i]) begin
        q = active_queues[i];
        if (!queues[q].enabled) begin
          continue;
        end
        if (host_memory::read16(queues[q].used_addr + 2) != queues[q].avail_idx) begin
          fail($sformatf("queue %0d: used index in memory %0d, driver published %0d",
                         q, host_memory::read16(queues[q].used_addr + 2), queues[q].avail_idx));
        end
        if (host_memory::read16(avail_event_address(q)) != queues[q].known) begin
          fail($sformatf("queue %0d: avail_event in memory %0d, known index %0d",
                         q, host_memory::read16(avail_event_address(q)), queues[q].known));
        end
        if (queues[q].known != queues[q].avail_idx) begin
          fail($sformatf("queue %0d: engine knows %0d of %0d published entries", q, queues[q].known, queues[q].avail_idx));
        end
        if (queues[q].msi_count != queues[q].msi_expected) begin
          fail($sformatf("queue %0d: %0d MSI-X requests, event tests asked for %0d",
                         q, queues[q].msi_count, queues[q].msi_expected));
        end
      end
    endfunction

    // ===========================================================================
    // Figures
    // ===========================================================================

    static function real cycles_per_packet(int from_packet, int to_packet);
      if (packet_cycles.size() <= to_packet) begin
        fail($sformatf("only %0d packets sent, the window needs %0d", packet_cycles.size(), to_packet + 1));
        return 0.0;
      end
      return real'(packet_cycles[to_packet] - packet_cycles[from_packet]) / real'(to_packet - from_packet);
    endfunction

    // ===========================================================================
    // Scenario runner
    // ===========================================================================

    localparam int OP_END         = 0;
    localparam int OP_QUEUE       = 1;
    localparam int OP_ENABLE      = 2;
    localparam int OP_DISABLE     = 3;
    localparam int OP_PUBLISH     = 4;
    localparam int OP_DESC        = 5;
    localparam int OP_AVAIL       = 6;
    localparam int OP_DOORBELL    = 7;
    localparam int OP_USED_EVENT  = 8;
    localparam int OP_COMPLETIONS = 9;
    localparam int OP_LIMIT       = 10;
    localparam int OP_WAIT        = 11;
    localparam int OP_QUIET       = 12;
    localparam int OP_CHECK       = 13;
    localparam int OP_RELEASE     = 14;
    localparam int OP_EXPECT_HOLD = 15;
    localparam int OP_REREAD      = 16;

    localparam int SCRIPT_WORDS = 16384;

    static bit [31:0] script_steps [SCRIPT_WORDS];
    static bit [31:0] script_expect [SCRIPT_WORDS];
    static int        expect_at;
    static int        hit_latency_max;
    static longint    hold_window;
    static bit [31:0] reread_blocks [$];

    // Commands of a scripted queue must not pass the doorbell that releases a
    // held run, and the first one must follow within the hit budget.
    static task release_held(int q);
      doorbell_t doorbell;
      longint    start;
      int        latency;
      bit [15:0] held_end;
      int        held_reads;
      longint    reads_quiet;

      // The held run's avail and descriptor reads take two host latencies
      // after the read-back. The doorbell is released once the queue has had
      // no fetch read out or issued for 40 cycles, well beyond the time from
      // an avail beat to the descriptor read that follows it.
      start = cycle;
      reads_quiet = cycle;
      held_reads = queues[q].avail_reads + queues[q].desc_reads;
      while (queues[q].readback_moved_cycle < start || cycle - reads_quiet < 40 ||
             cycle < queues[q].readback_moved_cycle + 2 * knobs.read_latency + 40) begin
        @(cycle);
        if (queues[q].reads_out != 0 || queues[q].avail_reads + queues[q].desc_reads != held_reads) begin
          reads_quiet = cycle;
          held_reads = queues[q].avail_reads + queues[q].desc_reads;
        end
        if (cycle - start > 4000) begin
          fail($sformatf("queue %0d: no read-back moved the known index before the release", q));
          return;
        end
      end
      if (queues[q].held_issue_cycle >= 0) begin
        fail($sformatf("queue %0d: held run issued %0d cycles after the read-back, before its doorbell",
                       q, queues[q].held_issue_cycle - queues[q].readback_moved_cycle));
      end
      if (cycle - queues[q].readback_moved_cycle > HOLD_CYCLES - 40) begin
        fail($sformatf("queue %0d: prefetch took too long for a hit measurement", q));
      end

      doorbell.q = -1;
      foreach (held_doorbells[i]) begin
        if (held_doorbells[i].q == q) begin
          doorbell = held_doorbells[i];
          held_doorbells.delete(i);
          break;
        end
      end
      if (doorbell.q < 0) begin
        doorbell.q = q;
        doorbell.index = host_memory::read16(queues[q].avail_addr + 2);
      end
      held_end = queues[q].known;
      doorbell_fifo.push_back(doorbell);

      start = cycle;
      while (!(queues[q].doorbell_cycle >= start && queues[q].held_issue_cycle > queues[q].doorbell_cycle)) begin
        @(cycle);
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: no command after the releasing doorbell", q));
          return;
        end
      end
      latency = int'(queues[q].held_issue_cycle - queues[q].doorbell_cycle);
      $display("queue %0d: doorbell to command %0d cycles", q, latency);
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end

      // The scripted held runs are single descriptors, so the head stage
      // requests every slot they use before the release and the walker
      // needs no read of its own.
      while (queues[q].cmd_pos != held_end) begin
        @(cycle);
        if (cycle - start > 4000) begin
          fail($sformatf("queue %0d: held run not sent up to %0d after its release", q, held_end));
          return;
        end
      end
      if (queues[q].avail_reads + queues[q].desc_reads != held_reads) begin
        fail($sformatf("queue %0d: %0d fetch reads for the held run after its release",
                       q, queues[q].avail_reads + queues[q].desc_reads - held_reads));
      end
    endtask

    // With no doorbell, a held run waits HOLD_CYCLES after the read-back.
    // The read-back may come before the step, anywhere after the last quiet
    // step, so that several queues can be held at once.
    static task expect_hold(int q);
      longint start;
      longint moved;
      int     delay;

      start = cycle;
      while (queues[q].readback_moved_cycle < hold_window) begin
        @(cycle);
        if (cycle - start > 8000) begin
          fail($sformatf("queue %0d: no read-back moved the known index", q));
          return;
        end
      end
      moved = queues[q].readback_moved_cycle;
      while (queues[q].held_issue_cycle < 0) begin
        @(cycle);
        if (cycle - moved > 4 * HOLD_CYCLES) begin
          fail($sformatf("queue %0d: held run never issued", q));
          return;
        end
      end
      delay = int'(queues[q].held_issue_cycle - moved);
      if (delay < HOLD_CYCLES) begin
        fail($sformatf("queue %0d: held run issued %0d cycles after the read-back, before HOLD_CYCLES", q, delay));
      end
      if (delay > HOLD_CYCLES + 64) begin
        fail($sformatf("queue %0d: held run issued %0d cycles after the read-back, expected about HOLD_CYCLES", q, delay));
      end
    endtask

    // Compare the state after a quiet step with the model's record:
    // check number, queue, packets sent, used index, avail_event, MSI-X count,
    // then the number of fetch reads and one {kind, slot, length} per read.
    static task script_check(int number);
      int        q;
      int        reads;
      bit [63:0] expected[$];
      bit [63:0] seen[$];

      while (script_expect[expect_at] == number) begin
        q = int'(script_expect[expect_at + 1]);
        if (16'(script_expect[expect_at + 2]) != queues[q].cmd_pos) begin
          fail($sformatf("check %0d queue %0d: %0d packets sent, model %0d",
                         number, q, queues[q].cmd_pos, script_expect[expect_at + 2]));
        end
        if (16'(script_expect[expect_at + 3]) != host_memory::read16(queues[q].used_addr + 2)) begin
          fail($sformatf("check %0d queue %0d: used index %0d, model %0d",
                         number, q, host_memory::read16(queues[q].used_addr + 2), script_expect[expect_at + 3]));
        end
        if (16'(script_expect[expect_at + 4]) != host_memory::read16(avail_event_address(q))) begin
          fail($sformatf("check %0d queue %0d: avail_event %0d, model %0d",
                         number, q, host_memory::read16(avail_event_address(q)), script_expect[expect_at + 4]));
        end
        if (int'(script_expect[expect_at + 5]) != queues[q].msi_count) begin
          fail($sformatf("check %0d queue %0d: %0d MSI-X requests, model %0d",
                         number, q, queues[q].msi_count, script_expect[expect_at + 5]));
        end
        reads = int'(script_expect[expect_at + 6]);
        expect_at += 7;
        expected.delete();
        for (int i = 0; i < reads; i++) begin
          expected.push_back({9'(q), 3'(script_expect[expect_at]), 20'(script_expect[expect_at + 1]),
                              script_expect[expect_at + 2]});
          expect_at += 3;
        end
        seen.delete();
        for (int i = observed_reads.size() - 1; i >= 0; i--) begin
          if (int'(observed_reads[i][63:55]) == q) begin
            seen.push_back(observed_reads[i]);
            observed_reads.delete(i);
          end
        end
        expected.sort();
        seen.sort();
        allow_reread(q, expected, seen);
        if (!same_list(expected, seen)) begin
          fail($sformatf("check %0d queue %0d: fetch reads differ from the model (%0d seen, %0d expected)",
                         number, q, seen.size(), expected.size()));
          foreach (seen[i]) begin
            $display("  seen     kind %0d slot %0d length %0d", seen[i][54:52], seen[i][51:32], seen[i][31:0]);
          end
          foreach (expected[i]) begin
            $display("  expected kind %0d slot %0d length %0d", expected[i][54:52], expected[i][51:32], expected[i][31:0]);
          end
        end
      end
    endtask

    // A block that only walker misses read can sit in slot 63, which nothing
    // pins, and be replaced before its packet uses it. A reread step names such
    // a block, which may then be seen once more than the model reads it.
    static function void allow_reread(int q, bit [63:0] expected[$], ref bit [63:0] seen[$]);
      int in_model;
      int in_seen;
      int last;

      for (int k = reread_blocks.size() - 1; k >= 0; k--) begin
        if (int'(reread_blocks[k][31:20]) != q) begin
          continue;
        end
        in_model = 0;
        in_seen  = 0;
        last     = -1;
        foreach (expected[i]) begin
          if (expected[i][54:52] == 3'(READ_DESC) && expected[i][51:32] == reread_blocks[k][19:0]) begin
            in_model++;
          end
        end
        foreach (seen[i]) begin
          if (seen[i][54:52] == 3'(READ_DESC) && seen[i][51:32] == reread_blocks[k][19:0]) begin
            in_seen++;
            last = i;
          end
        end
        if (in_model == 1 && in_seen == 2) begin
          seen.delete(last);
        end
        reread_blocks.delete(k);
      end
    endfunction

    static function bit same_list(bit [63:0] left[$], bit [63:0] right[$]);
      if (left.size() != right.size()) begin
        return 0;
      end
      foreach (left[i]) begin
        if (left[i] != right[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static task run_script(string name);
      string     path;
      int        at;
      int        op;
      int        q;
      int        descs[$];
      int        chain;
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] c;

      for (int i = 0; i < SCRIPT_WORDS; i++) begin
        script_steps[i] = 0;
        script_expect[i] = 32'hFFFF_FFFF;
      end
      path = {"tests/cases/", name, "_steps.hex"};
      $readmemh(path, script_steps);
      path = {"tests/cases/", name, "_expect.hex"};
      $readmemh(path, script_expect);
      if (script_steps[0] == OP_END) begin
        fail($sformatf("scenario %s: no steps read from tests/cases", name));
        return;
      end
      expect_at = 0;
      hold_window = cycle;
      observed_reads.delete();
      reread_blocks.delete();

      // Slow acknowledges keep each read-back behind the head stage of the
      // run that went idle, so the reads of a step do not depend on timing.
      knobs.ack_delay_min = 24;
      knobs.ack_delay_max = 32;

      at = 0;
      while (script_steps[at] != OP_END && at < SCRIPT_WORDS - 4) begin
        op = int'(script_steps[at]);
        a  = script_steps[at + 1];
        b  = script_steps[at + 2];
        c  = script_steps[at + 3];
        at += 4;
        q  = int'(a);
        case (op)
          OP_QUEUE: begin
            place_queue(q, int'(b), c[17] ? 4 : 0);
            queues[q].vector          = c[10:0];
            queues[q].event_on        = c[16];
            queues[q].alloc_mode      = ALLOC_SCRIPTED;
            queues[q].used_event_mode = USED_EVENT_FIXED;
            queues[q].budget          = 0;
            queues[q].msi_count       = 0;
            queues[q].msi_expected    = 0;
            scripted_queue[q]         = 1;
            program_queue(q);
            enable_queue(q);
            active_queues.push_back(q);
          end
          OP_ENABLE: begin
            queues[q].msi_count    = 0;
            queues[q].msi_expected = 0;
            enable_queue(q);
          end
          OP_DISABLE: begin
            disable_queue(q);
          end
          OP_PUBLISH: begin
            chain = int'(b);
            descs.delete();
            for (int k = 0; k < chain; k++) begin
              if (script_steps[at] != OP_DESC) begin
                fail($sformatf("scenario %s: publish of queue %0d lacks descriptor %0d", name, q, k));
              end
              descs.push_back(int'(script_steps[at + 1]));
              at += 4;
            end
            publish_packet(q, chain, descs);
          end
          OP_AVAIL: begin
            if (c == 0) begin
              make_visible(q, int'(b));
            end else begin
              hook_publish_trigger[q] = int'(c);
              hook_publish_mode[q]    = int'(b);
            end
          end
          OP_DOORBELL: begin
            ring_doorbell(q, 16'(b));
          end
          OP_USED_EVENT: begin
            if (c == 0) begin
              host_memory::write16(used_event_address(q), 16'(b));
            end else begin
              hook_used_event_armed[q] = 1;
              hook_used_event_value[q] = 16'(b);
            end
          end
          OP_COMPLETIONS: begin
            knobs.hold_completions    = (a == 1);
            knobs.reverse_completions = (a == 2);
            knobs.full_batches        = (a == 2);
          end
          OP_LIMIT: begin
            reg_write(REG_RUN_LIMIT, a);
          end
          OP_WAIT: begin
            wait_cycles(int'(a));
          end
          OP_QUIET: begin
            wait_drained(60000, $sformatf("scenario %s step %0d", name, at / 4));
            hold_window = cycle;
          end
          OP_CHECK: begin
            script_check(int'(a));
          end
          OP_RELEASE: begin
            release_held(q);
          end
          OP_EXPECT_HOLD: begin
            expect_hold(q);
          end
          OP_REREAD: begin
            reread_blocks.push_back({12'(q), 20'(b)});
          end
          default: begin
            fail($sformatf("scenario %s: unknown step %0d", name, op));
          end
        endcase
      end
      if (script_expect[expect_at] != 32'hFFFF_FFFF) begin
        fail($sformatf("scenario %s: model records left unchecked", name));
      end
      for (int i = 0; i < QUEUES; i++) begin
        scripted_queue[i] = 0;
      end
      knobs.hold_completions    = 0;
      knobs.reverse_completions = 0;
      knobs.full_batches        = 0;
    endtask

  endclass

endpackage
