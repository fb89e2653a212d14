// =============================================================================
// txe_tb_ring.sv   Register-ring master and forwarding checker
// =============================================================================

`timescale 1ns/1ps

module txe_tb_ring
  import txe_bench_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [35:0] ring_in,
  input  logic [35:0] ring_out
);

  // ===========================================================================
  // State
  // ===========================================================================

  // Flits driven at each edge, with whether the node must forward them. The
  // node samples a flit one edge after it is driven and shows it one edge
  // later, so the output sampled at edge t belongs to the flit driven at t-3.
  bit [35:0] sent_flit [4];
  bit        sent_forward [4];
  bit        sent_known [4];
  int        slot;

  bit        data_pending;
  bit        data_forward;
  bit [31:0] data_payload;
  int        outstanding;
  longint    reset_age;
  longint    release_ring_cycle;
  bit        released;

  int        forwarded_total;
  int        foreign_total;
  int        responses_total;

  random_stream flit_random;

  initial begin
    flit_random = new("ring");
    ring_in = 0;
    data_pending = 0;
    outstanding = 0;
    reset_age = 0;
    released = 0;
    release_ring_cycle = 0;
    forwarded_total = 0;
    foreign_total = 0;
    responses_total = 0;
    ring_cycle = 0;
    for (int i = 0; i < 4; i++) begin
      sent_known[i] = 0;
    end
  end

  function automatic bit [35:0] foreign_flit();
    bit [2:0]  kind;
    bit [7:0]  node;
    bit [31:0] payload;
    kind = 3'(flit_random.below(8));
    payload = flit_random.next();
    if (kind == KIND_WRITE || kind == KIND_READ) begin
      do begin
        node = 8'(flit_random.next());
      end while (node == NODE_ID);
      payload[31:24] = node;
    end
    return {1'b1, kind, payload};
  endfunction

  // ===========================================================================
  // Per-cycle behaviour
  // ===========================================================================

  always @(posedge ring_clk) begin
    int            past;
    bit [35:0]     flit;
    bit [35:0]     seen;
    bit            forward;
    ring_request_t request;

    ring_cycle++;
    if (!ring_rst_n) begin
      // The whole ring is reset together, so the master forgets its access.
      reset_age++;
      if (reset_age > RESET_SYNC + 1 && ring_out[35]) begin
        fail($sformatf("ring_out valid during ring reset: %h", ring_out));
      end
      released = 0;
      data_pending = 0;
      outstanding = 0;
      for (int i = 0; i < 4; i++) begin
        sent_known[i] = 0;
      end
      ring_in <= 0;
    end else begin
      if (reset_age != 0) begin
        reset_age = 0;
        release_ring_cycle = ring_cycle;
      end

      // Output check
      past = int'((ring_cycle + 1) % 4);
      seen = ring_out;
      if (ring_cycle - release_ring_cycle <= RESET_SYNC && seen[35]) begin
        fail($sformatf("ring_out valid at edge F+%0d after ring reset: %h", ring_cycle - release_ring_cycle, seen));
      end
      if (released && sent_known[past]) begin
        if (sent_forward[past] && sent_flit[past][35]) begin
          if (seen != sent_flit[past]) begin
            fail($sformatf("ring flit %h not forwarded unchanged one cycle later (saw %h)", sent_flit[past], seen));
          end else begin
            forwarded_total++;
          end
        end else if (seen[35]) begin
          // A response may only take a slot whose incoming flit was not valid.
          if (sent_flit[past][35]) begin
            fail($sformatf("ring output %h in the slot of a removed access, which must leave empty", seen));
          end
          if (seen[34:32] == KIND_OK || seen[34:32] == KIND_ERROR) begin
            responses_total++;
            if (outstanding == 0) begin
              fail($sformatf("ring response %h with no access outstanding", seen));
            end else begin
              outstanding--;
            end
            ring_responses.push_back('{kind: seen[34:32], payload: seen[31:0], ring_cycle: ring_cycle});
          end else begin
            fail($sformatf("ring output %h in a slot that must be empty or carry a response", seen));
          end
        end
      end

      // Next flit
      slot = int'(ring_cycle % 4);
      if (!released && ring_cycle - release_ring_cycle >= 1) begin
        released = 1;
      end
      flit = 0;
      forward = 1;
      if (released) begin
        if (data_pending) begin
          flit = {1'b1, KIND_DATA, data_payload};
          forward = data_forward;
          data_pending = 0;
        end else if (ring_requests.size() > 0 && (outstanding == 0 || ring_requests[0].second_while_busy)) begin
          request = ring_requests.pop_front();
          flit = {1'b1, request.write ? KIND_WRITE : KIND_READ, request.node, 8'h00, request.address};
          forward = (request.node != NODE_ID);
          if (!forward) begin
            outstanding++;
          end
          if (request.write) begin
            data_pending = 1;
            data_payload = request.data;
            data_forward = forward;
          end
          ring_header_cycle = int'(ring_cycle);
        end else if (flit_random.chance(knobs.foreign_flit_pct)) begin
          flit = foreign_flit();
          foreign_total++;
        end else if (flit_random.chance(20)) begin
          flit = {1'b0, 3'(flit_random.next()), flit_random.next()};
        end
      end
      sent_flit[slot]    = flit;
      sent_forward[slot] = forward;
      sent_known[slot]   = released;
      ring_in <= flit;
    end
  end

endmodule
