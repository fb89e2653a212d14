// =============================================================================
// txe_scheduler.sv   Pending map, round robin, run-state front port
// =============================================================================

module txe_scheduler #(
  parameter int RUN_SLOTS = 8
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              update_valid,
  output logic              update_ready,
  input  logic [8:0]        update_queue,
  input  logic [15:0]       update_index,
  input  logic              update_readback,

  input  logic [511:0]      queue_enable,
  input  logic [511:0][3:0] queue_size_log2,
  input  logic [4:0]        run_limit,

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

  output logic              run_valid,
  output logic [8:0]        run_queue,
  output logic [15:0]       run_position,
  output logic [4:0]        run_count,
  output logic [15:0]       run_known,
  output logic [3:0]        run_size_log2,
  input  logic              run_slot_free,

  output logic              idle_valid,
  input  logic              idle_ready,
  output logic [8:0]        idle_queue,
  output logic [15:0]       idle_known,

  output logic              hold_set_valid,
  output logic [8:0]        hold_set_queue,
  output logic [15:0]       hold_set_position,

  input  logic              queue_clear_valid,
  input  logic [8:0]        queue_clear_queue,
  input  logic              quiesce_active,
  input  logic [8:0]        quiesce_queue,
  output logic              quiet
);

  localparam logic [1:0] OP_UPDATE_KNOWN = 2'd0;
  localparam logic [1:0] OP_CLAIM        = 2'd1;
  localparam int         IDLE_DEPTH      = 4;

  logic [511:0] pending;
  logic [511:0] eligible;

  assign eligible = pending & queue_enable;

  // ===========================================================================
  // Group occupancy
  // ===========================================================================

  logic [15:0] group_any;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_any <= '0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        group_any[group] <= |eligible[group*32 +: 32];
      end
    end
  end

  // ===========================================================================
  // Stage 1: group select
  // ===========================================================================

  logic             group_stage_valid;
  logic [3:0]       group_stage_group;
  logic [31:0]      group_stage_bits;
  logic [4:0]       group_stage_pointer;
  logic             group_stage_load;
  logic [3:0]       group_pointer;
  logic [3:0]       group_pick;
  logic             claim_load;
  logic             claim_valid;
  logic             pick_valid;
  logic [4:0]       bit_pick;
  logic [15:0][4:0] bit_pointer;

  /* verilator lint_off UNUSEDSIGNAL */
  logic group_pick_found;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_first_set #(
    .WIDTH (16)
  ) u_group_pick (
    .request (group_any),
    .start   (group_pointer),
    .index   (group_pick),
    .found   (group_pick_found)
  );

  assign group_stage_load = !group_stage_valid || claim_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_stage_valid <= 1'b0;
      group_pointer     <= '0;
    end else if (group_stage_load) begin
      group_stage_valid <= |group_any;
      if (|group_any) begin
        group_pointer <= group_pick + 1'b1;
      end
    end
  end

  // The pointer of the picked group is taken along, and forwarded when the
  // queue stage moves that same pointer at this edge. Bits taken before a
  // disable can wait here for credits longer than the disable lasts, so the
  // bit of a queue being disabled is cleared from bits that are kept.
  always_ff @(posedge clk) begin
    if (group_stage_load) begin
      group_stage_group <= group_pick;
      group_stage_bits  <= eligible[group_pick*32 +: 32];
    end else if (quiesce_active && (quiesce_queue[8:5] == group_stage_group)) begin
      group_stage_bits[quiesce_queue[4:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_stage_load) begin
      if (claim_load && pick_valid && (group_pick == group_stage_group)) begin
        group_stage_pointer <= bit_pick + 1'b1;
      end else begin
        group_stage_pointer <= bit_pointer[group_pick];
      end
    end
  end

  // ===========================================================================
  // Stage 2: queue select and claim request
  // ===========================================================================

  logic [8:0]       pick_queue;
  logic [8:0]       claim_queue;
  logic             claim_accept;
  logic             claim_cancel;
  logic [3:0]       run_credits;
  logic [2:0]       idle_credits;
  logic             credits_ok;

  /* verilator lint_off UNUSEDSIGNAL */
  logic bit_pick_found;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_first_set #(
    .WIDTH (32)
  ) u_bit_pick (
    .request (group_stage_bits),
    .start   (group_stage_pointer),
    .index   (bit_pick),
    .found   (bit_pick_found)
  );

  assign pick_queue = {group_stage_group, bit_pick};
  assign pick_valid = group_stage_valid && (|group_stage_bits);
  assign credits_ok = (run_credits != '0) && (idle_credits != '0);

  // A claim that waits while its queue starts to be disabled is dropped,
  // so that no grant follows a disable.
  assign claim_cancel = claim_valid && quiesce_active && (claim_queue == quiesce_queue);
  assign claim_load   = (!claim_valid || claim_accept || claim_cancel) && credits_ok;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      claim_valid <= 1'b0;
      bit_pointer <= '0;
    end else begin
      if (claim_load) begin
        claim_valid <= pick_valid;
      end else if (claim_accept || claim_cancel) begin
        claim_valid <= 1'b0;
      end
      if (claim_load && pick_valid) begin
        bit_pointer[group_stage_group] <= bit_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_load) begin
      claim_queue <= pick_queue;
    end
  end

  // ===========================================================================
  // Run-state front port
  // ===========================================================================

  // A cancelled claim is never offered to the run state, and its credits
  // come back through claim_cancel alone. An update that waits beside it
  // goes in the next cycle. The cancel compare is kept off the port select,
  // which drives the run state's size lookup.
  logic prefer_update;
  logic choose_update;
  logic claim_live;
  logic accept;

  assign claim_live     = claim_valid && !claim_cancel;
  assign choose_update  = update_valid && (!claim_valid || prefer_update);
  assign rs_front_valid = choose_update || claim_live;
  assign rs_front_op    = choose_update ? OP_UPDATE_KNOWN : OP_CLAIM;
  assign rs_front_queue = choose_update ? update_queue : claim_queue;
  assign rs_front_index = choose_update ? update_index : {11'b0, run_limit};
  assign update_ready   = choose_update && rs_front_ready;
  assign claim_accept   = !choose_update && claim_live && rs_front_ready;
  assign accept         = rs_front_valid && rs_front_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_update <= 1'b0;
    end else if (accept && update_valid && claim_valid) begin
      prefer_update <= !choose_update;
    end
  end

  // ===========================================================================
  // Operations in flight and queue size
  // ===========================================================================

  logic              flight1_valid;
  logic              flight1_readback;
  logic [8:0]        flight1_queue;
  logic [31:0][3:0]  flight1_size_group;
  logic              flight2_valid;
  logic              flight2_readback;
  logic [8:0]        flight2_queue;
  logic [3:0]        flight2_size_log2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= accept;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight1_readback   <= choose_update && update_readback;
    flight1_queue      <= rs_front_queue;
    flight1_size_group <= queue_size_log2[rs_front_queue[8:5]*32 +: 32];
    flight2_readback   <= flight1_readback;
    flight2_queue      <= flight1_queue;
    flight2_size_log2  <= flight1_size_group[flight1_queue[4:0]];
  end

  // ===========================================================================
  // Response register
  // ===========================================================================

  logic        response_valid;
  logic [1:0]  response_op;
  logic [8:0]  response_queue;
  logic [15:0] response_known;
  logic [15:0] response_next;
  logic [4:0]  response_count;
  logic        response_moved;
  logic        response_readback;
  logic [3:0]  response_size_log2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rs_front_resp_valid && flight2_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_op        <= rs_front_resp_op;
    response_queue     <= rs_front_resp_queue;
    response_known     <= rs_front_resp_known;
    response_next      <= rs_front_resp_next;
    response_count     <= rs_front_resp_count;
    response_moved     <= rs_front_resp_moved;
    response_readback  <= flight2_readback;
    response_size_log2 <= flight2_size_log2;
  end

  // ===========================================================================
  // Response actions
  // ===========================================================================

  logic        is_update;
  logic        is_claim;
  logic        claim_empty;
  logic        claim_reaches_known;
  logic        pending_set;
  logic        pending_clear;
  logic        idle_push;
  logic [15:0] claim_end;

  assign is_update           = response_valid && (response_op == OP_UPDATE_KNOWN);
  assign is_claim            = response_valid && (response_op == OP_CLAIM);
  assign claim_end           = response_next + {11'b0, response_count};
  assign claim_empty         = (response_count == '0);
  assign claim_reaches_known = (claim_end == response_known);
  assign pending_set         = is_update && response_moved;
  assign pending_clear       = is_claim && (claim_empty || claim_reaches_known);
  assign idle_push           = is_claim && !claim_empty && claim_reaches_known;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_valid      <= 1'b0;
      hold_set_valid <= 1'b0;
    end else begin
      run_valid      <= is_claim && !claim_empty;
      hold_set_valid <= pending_set && response_readback;
    end
  end

  always_ff @(posedge clk) begin
    run_queue      <= response_queue;
    run_position   <= response_next;
    run_count      <= response_count;
    run_known      <= response_known;
    run_size_log2  <= response_size_log2;
    hold_set_queue <= response_queue;
    // P when the read-back passed the run state: every run claimed before
    // it starts below P, every run claimed after it at P or above
    hold_set_position <= response_next;
  end

  // ===========================================================================
  // Pending map
  // ===========================================================================

  // Sets and clears come from the one answer of the cycle, so a single
  // decoder serves both.
  logic [511:0] answer_select;
  logic [511:0] enable_clear_select;

  txe_decoder #(
    .BITS (9)
  ) u_answer_decode (
    .index  (response_queue),
    .enable (pending_set || pending_clear),
    .select (answer_select)
  );

  txe_decoder #(
    .BITS (9)
  ) u_enable_decode (
    .index  (queue_clear_queue),
    .enable (queue_clear_valid),
    .select (enable_clear_select)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
    end else begin
      pending <= ((pending & ~answer_select) | (answer_select & {512{pending_set}})) & ~enable_clear_select;
    end
  end

  // ===========================================================================
  // Idle notices
  // ===========================================================================

  logic                        idle_empty;
  logic [24:0]                 idle_head;
  logic [IDLE_DEPTH-1:0]       idle_occupied;
  logic [IDLE_DEPTH-1:0][24:0] idle_entries;
  logic                        idle_pop;

  assign idle_valid = !idle_empty;
  assign idle_pop   = idle_valid && idle_ready;
  assign idle_queue = idle_head[8:0];
  assign idle_known = idle_head[24:9];

  /* verilator lint_off UNUSEDSIGNAL */
  logic                            idle_fifo_full;
  logic [$clog2(IDLE_DEPTH+1)-1:0] idle_fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fifo #(
    .WIDTH (25),
    .DEPTH (IDLE_DEPTH)
  ) u_idle_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (idle_push),
    .push_data  ({response_known, response_queue}),
    .pop        (idle_pop),
    .pop_data   (idle_head),
    .empty      (idle_empty),
    .full       (idle_fifo_full),
    .count      (idle_fifo_count),
    .occupied   (idle_occupied),
    .entries    (idle_entries)
  );

  // ===========================================================================
  // Credits
  // ===========================================================================

  // Every claim reserves a run slot in the fetch unit and an idle FIFO entry
  // before it is issued, and gives back what its answer does not use. Up to
  // three returns can fall in one cycle, so they are added, not ORed.
  logic claim_reserve;
  logic claim_unused_run;
  logic claim_unused_idle;

  assign claim_reserve     = claim_load && pick_valid;
  assign claim_unused_run  = is_claim && claim_empty;
  assign claim_unused_idle = is_claim && !idle_push;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_credits  <= 4'(RUN_SLOTS);
      idle_credits <= 3'(IDLE_DEPTH);
    end else begin
      run_credits  <= run_credits - {3'b0, claim_reserve} + {3'b0, claim_unused_run}
                    + {3'b0, claim_cancel} + {3'b0, run_slot_free};
      idle_credits <= idle_credits - {2'b0, claim_reserve} + {2'b0, claim_unused_idle}
                    + {2'b0, claim_cancel} + {2'b0, idle_pop};
    end
  end

  // ===========================================================================
  // Quiesce
  // ===========================================================================

  logic idle_of_queue;

  always_comb begin
    idle_of_queue = 1'b0;
    for (int index = 0; index < IDLE_DEPTH; index++) begin
      if (idle_occupied[index] && (idle_entries[index][8:0] == quiesce_queue)) begin
        idle_of_queue = 1'b1;
      end
    end
  end

  assign quiet = !(claim_valid && (claim_queue == quiesce_queue))
              && !(flight1_valid && (flight1_queue == quiesce_queue))
              && !(flight2_valid && (flight2_queue == quiesce_queue))
              && !(response_valid && (response_queue == quiesce_queue))
              && !(run_valid && (run_queue == quiesce_queue))
              && !idle_of_queue;

endmodule
