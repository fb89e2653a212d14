// =============================================================================
// txe_tb_east.sv   East side: command sink, completions, MSI-X sink
// =============================================================================

`timescale 1ns/1ps

module txe_tb_east
  import txe_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tx_cmd_valid,
  output logic         tx_cmd_ready,
  input  logic [127:0] tx_cmd_data,

  output logic         tx_cpl_valid,
  input  logic         tx_cpl_ready,
  output logic [24:0]  tx_cpl_data,

  input  logic         tx_msix_valid,
  output logic         tx_msix_ready,
  input  logic [10:0]  tx_msix_vector
);

  // ===========================================================================
  // State
  // ===========================================================================

  // packet being received
  bit        in_packet;
  int        current_queue;
  bit [15:0] current_position;
  int        current_number;
  int        current_tag;

  // completions waiting to be sent
  typedef struct {
    int     tag;
    longint ready_cycle;
  } completion_t;

  completion_t completions [$];
  bit          completion_driven;
  int          completion_tag;

  // command valid tracking, for the hit latency
  bit        valid_seen;

  longint    reset_age;
  longint    release_cycle;

  // Draws made per cycle and per event come from separate streams, so a
  // shift of one event by a cycle leaves the other draws where they were.
  random_stream ready_random;
  random_stream delay_random;
  random_stream pick_random;
  random_stream status_random;
  random_stream msix_random;

  initial begin
    ready_random  = new("command ready");
    delay_random  = new("completion delay");
    pick_random   = new("completion pick");
    status_random = new("completion status");
    msix_random   = new("msix ready");
    tx_cmd_ready  = 0;
    tx_cpl_valid  = 0;
    tx_cpl_data   = 0;
    tx_msix_ready = 0;
    in_packet     = 0;
    valid_seen    = 0;
    completion_driven = 0;
    packets_total = 0;
    commands_total = 0;
    msix_total    = 0;
    reset_age     = 0;
    release_cycle = 0;
  end

  // ===========================================================================
  // Command checks
  // ===========================================================================

  function automatic void take_command(bit [127:0] data);
    bit [63:0] address;
    bit [31:0] length;
    int        q;
    int        tag;
    bit        last;
    bit        first;
    int        number;
    longint    key;
    int        chain;

    address = data[127:64];
    length  = data[63:32];
    q       = int'(data[31:23]);
    tag     = int'(data[22:14]);
    last    = data[13];
    first   = data[12];
    number  = int'(data[11:0]);
    commands_total++;
    if (trace) begin
      $display("[cycle %0d] command queue %0d tag %0d number %0d first %0d last %0d address %h length %0d",
               cycle, q, tag, number, first, last, address, length);
    end

    if (!in_packet) begin
      if (!first || number != 0) begin
        fail($sformatf("command of queue %0d starts a packet without first (number %0d)", q, number));
      end
      if (!queues[q].enabled) begin
        fail($sformatf("command for queue %0d, which is disabled", q));
      end
      current_queue    = q;
      current_position = queues[q].cmd_pos;
      current_number   = 0;
      current_tag      = tag;
      in_packet        = 1;
      key = packet_key(q, current_position);
      if (!position_known(q, current_position)) begin
        fail($sformatf("queue %0d: command for position %0d, but the engine knows only up to %0d",
                       q, current_position, queues[q].known));
      end
      if (!packet_chain.exists(key)) begin
        fail($sformatf("queue %0d: command for position %0d that the driver never published", q, current_position));
      end
      if (tag_busy[tag]) begin
        fail($sformatf("completion tag %0d reused before its packet retired", tag));
      end
      tag_busy[tag]   = 1;
      tag_packet[tag] = key;
      packet_tag[key] = tag;
      retire_order.push_back(key);
    end else begin
      if (q != current_queue) begin
        fail($sformatf("command of queue %0d inside a packet of queue %0d", q, current_queue));
      end
      if (first) begin
        fail($sformatf("queue %0d: first set on descriptor %0d of a packet", q, current_number));
      end
      if (tag != current_tag) begin
        fail($sformatf("queue %0d: completion tag changes from %0d to %0d inside a packet", q, current_tag, tag));
      end
      if (number != ((current_number > 4095) ? 4095 : current_number)) begin
        fail($sformatf("queue %0d: descriptor number %0d, expected %0d", q, number,
                       (current_number > 4095) ? 4095 : current_number));
      end
    end

    key = packet_key(current_queue, current_position);
    chain = packet_chain.exists(key) ? packet_chain[key] : 1;
    if (packet_chain.exists(key)) begin
      if (current_number >= chain) begin
        fail($sformatf("queue %0d position %0d: command %0d past the chain of %0d",
                       current_queue, current_position, current_number, chain));
      end else begin
        if (address != packet_addr[desc_key(current_queue, current_position, current_number)] ||
            length != packet_len[desc_key(current_queue, current_position, current_number)]) begin
          fail($sformatf("queue %0d position %0d descriptor %0d: command %h/%0d, driver published %h/%0d",
                         current_queue, current_position, current_number, address, length,
                         packet_addr[desc_key(current_queue, current_position, current_number)],
                         packet_len[desc_key(current_queue, current_position, current_number)]));
        end
      end
      if (last != (current_number == chain - 1)) begin
        fail($sformatf("queue %0d position %0d: last is %0d on descriptor %0d of %0d",
                       current_queue, current_position, last, current_number, chain));
      end
    end

    current_number++;
    if (last) begin
      in_packet = 0;
      if (packet_chain.exists(key)) begin
        packet_commanded[key] = 1;
      end
      queues[current_queue].cmd_pos = current_position + 1;
      queues[current_queue].packets_sent++;
      packets_total++;
      packet_cycles.push_back(cycle);
      completions.push_back('{tag: current_tag,
                              ready_cycle: cycle + delay_random.between(knobs.cpl_delay_min, knobs.cpl_delay_max)});
    end
  endfunction

  function automatic void take_completion(int tag, bit [15:0] status);
    longint key;
    if (!tag_busy[tag]) begin
      return;
    end
    key = tag_packet[tag];
    if (packet_done.exists(key)) begin
      packet_done[key] = 1;
    end
    if (status != 0 && tx_errors_expected != 32'hFFFF_FFFF) begin
      tx_errors_expected++;
    end
  endfunction

  function automatic void take_msix(bit [10:0] vector);
    msix_total++;
    if (vector == NO_VECTOR) begin
      fail("MSI-X request with vector 0x7FF");
      return;
    end
    if (msi_pending[vector] == 0) begin
      fail($sformatf("MSI-X vector %0d not justified by any event test", vector));
      return;
    end
    msi_pending[vector]--;
    if (msi_order.size() > 0 && msi_order[0] == int'(vector)) begin
      void'(msi_order.pop_front());
    end else begin
      fail($sformatf("MSI-X vector %0d out of the order of the event tests (next expected %0d)",
                     vector, (msi_order.size() > 0) ? msi_order[0] : -1));
      foreach (msi_order[i]) begin
        if (msi_order[i] == int'(vector)) begin
          msi_order.delete(i);
          break;
        end
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (queues[q].configured && queues[q].vector == vector && queues[q].msi_count < queues[q].msi_expected) begin
        queues[q].msi_count++;
        break;
      end
    end
  endfunction

  // ===========================================================================
  // Per-cycle behaviour
  // ===========================================================================

  always @(posedge clk) begin
    int          q;
    int          pick;
    int          candidates[$];
    bit [15:0]   status;
    completion_t entry;

    if (!rst_n) begin
      reset_age++;
      if (reset_age > RESET_SYNC + 1 && (tx_cmd_valid || tx_cpl_ready || tx_msix_valid)) begin
        fail($sformatf("east port active during reset: cmd_valid %0d cpl_ready %0d msix_valid %0d",
                       tx_cmd_valid, tx_cpl_ready, tx_msix_valid));
      end
      in_packet = 0;
      valid_seen = 0;
      completions.delete();
      completion_driven = 0;
      tx_cmd_ready  <= 0;
      tx_cpl_valid  <= 0;
      tx_msix_ready <= 0;
    end else begin
      if (reset_age != 0) begin
        reset_age = 0;
        release_cycle = cycle;
      end

      if (cycle - release_cycle <= RESET_SYNC) begin
        if (tx_cmd_valid || tx_cpl_ready || tx_msix_valid) begin
          fail("east port active in the synchroniser cycles after reset");
        end
      end else begin

        // Commands
        if (tx_cmd_valid && !valid_seen) begin
          valid_seen = 1;
          if (!in_packet && tx_cmd_data[12]) begin
            q = int'(tx_cmd_data[31:23]);
            if (queues[q].held_armed && queues[q].cmd_pos == queues[q].held_position) begin
              queues[q].held_armed       = 0;
              queues[q].held_issue_cycle = cycle;
            end
          end
        end
        if (tx_cmd_valid && tx_cmd_ready) begin
          take_command(tx_cmd_data);
          valid_seen = 0;
        end
        tx_cmd_ready <= ready_random.chance(knobs.cmd_ready_pct) &&
                        !(knobs.cmd_stop_queue >= 0 && !in_packet &&
                          queues[knobs.cmd_stop_queue].cmd_pos == 16'(knobs.cmd_stop_position));

        // Completions
        if (completion_driven && tx_cpl_ready) begin
          status = tx_cpl_data[15:0];
          take_completion(completion_tag, status);
          completion_driven = 0;
        end
        if (!completion_driven && !knobs.hold_completions) begin
          candidates.delete();
          for (int i = 0; i < completions.size(); i++) begin
            if (completions[i].ready_cycle <= cycle) begin
              candidates.push_back(i);
            end
          end
          if (candidates.size() > 0) begin
            if (knobs.reverse_completions) begin
              pick = candidates[candidates.size() - 1];
            end else begin
              pick = candidates[pick_random.below(candidates.size())];
            end
            entry = completions[pick];
            completions.delete(pick);
            completion_driven = 1;
            completion_tag = entry.tag;
            status = status_random.chance(knobs.cpl_error_pct) ? 16'(status_random.between(1, 16'hFFFF)) : 16'h0000;
            tx_cpl_data <= {9'(entry.tag), status};
          end
        end
        tx_cpl_valid <= completion_driven;

        // MSI-X
        if (tx_msix_valid && tx_msix_ready) begin
          take_msix(tx_msix_vector);
        end
        tx_msix_ready <= msix_random.chance(knobs.msix_ready_pct);
      end
    end
  end

endmodule
