// =============================================================================
// txe_run_state.sv   Run-state memories, read-modify-write with forwarding
// =============================================================================

module txe_run_state (
  input  logic              clk,
  input  logic              core_reset,
  input  logic [511:0][3:0] queue_size_log2,

  input  logic              rs_front_valid,
  output logic              rs_front_ready,
  input  logic [1:0]        rs_front_op,
  input  logic [8:0]        rs_front_queue,
  input  logic [15:0]       rs_front_index,
  output logic              rs_front_resp_valid,
  output logic [1:0]        rs_front_resp_op,
  output logic [8:0]        rs_front_resp_queue,
  output logic [15:0]       rs_front_resp_known,
  output logic [15:0]       rs_front_resp_next,
  output logic [4:0]        rs_front_resp_count,
  output logic              rs_front_resp_moved,

  input  logic              rs_cpl_valid,
  output logic              rs_cpl_ready,
  input  logic [1:0]        rs_cpl_op,
  input  logic [8:0]        rs_cpl_queue,
  input  logic [15:0]       rs_cpl_value,
  output logic [15:0]       rs_cpl_resp_value,

  input  logic              zero_valid,
  output logic              zero_ready,
  input  logic [8:0]        zero_queue
);

  // ===========================================================================
  // Operation codes
  // ===========================================================================

  localparam logic [1:0] FRONT_UPDATE_KNOWN = 2'd0;
  localparam logic [1:0] FRONT_CLAIM        = 2'd1;

  localparam logic [1:0] CPL_USED_ADD       = 2'd0;
  localparam logic [1:0] CPL_TEST           = 2'd1;

  localparam logic [2:0] KIND_UPDATE_KNOWN  = 3'd0;
  localparam logic [2:0] KIND_CLAIM         = 3'd1;
  localparam logic [2:0] KIND_FRONT_READ    = 3'd2;
  localparam logic [2:0] KIND_USED_ADD      = 3'd3;
  localparam logic [2:0] KIND_TEST          = 3'd4;
  localparam logic [2:0] KIND_CPL_READ      = 3'd5;
  localparam logic [2:0] KIND_ZERO          = 3'd6;

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  // ZERO comes first because it is rare. The completion and front ports
  // alternate when both ask, and neither ready looks at its own valid, so the
  // completion unit can use rs_cpl_ready to choose what it issues. The turn
  // moves on every grant, because the completion unit asks only while its
  // ready is high and would otherwise never take the turn back.
  logic       completion_won_last;
  logic       take_zero;
  logic       take_cpl;
  logic       take_front;
  logic       accept;
  logic [8:0] accept_queue;
  logic [2:0] accept_kind;
  logic [15:0] accept_value;
  logic [2:0] front_kind;
  logic [2:0] cpl_kind;

  assign zero_ready     = 1'b1;
  assign rs_cpl_ready   = !zero_valid && (!rs_front_valid || !completion_won_last);
  assign rs_front_ready = !zero_valid && (!rs_cpl_valid || completion_won_last);

  assign take_zero  = zero_valid;
  assign take_cpl   = rs_cpl_valid && rs_cpl_ready;
  assign take_front = rs_front_valid && rs_front_ready;
  assign accept     = take_zero || take_cpl || take_front;

  always_comb begin
    case (rs_front_op)
      FRONT_UPDATE_KNOWN: front_kind = KIND_UPDATE_KNOWN;
      FRONT_CLAIM:        front_kind = KIND_CLAIM;
      default:            front_kind = KIND_FRONT_READ;
    endcase
    case (rs_cpl_op)
      CPL_USED_ADD: cpl_kind = KIND_USED_ADD;
      CPL_TEST:     cpl_kind = KIND_TEST;
      default:      cpl_kind = KIND_CPL_READ;
    endcase
  end

  always_comb begin
    if (take_zero) begin
      accept_queue = zero_queue;
      accept_kind  = KIND_ZERO;
      accept_value = '0;
    end else if (take_cpl) begin
      accept_queue = rs_cpl_queue;
      accept_kind  = cpl_kind;
      accept_value = rs_cpl_value;
    end else begin
      accept_queue = rs_front_queue;
      accept_kind  = front_kind;
      accept_value = rs_front_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      completion_won_last <= 1'b0;
    end else if (take_cpl || take_front) begin
      completion_won_last <= take_cpl;
    end
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [3:0][63:0] bank_data;
  logic             r1_valid;
  logic             r1_writes;
  logic [8:0]       r1_queue;
  logic [63:0]      r1_record;
  logic [63:0]      r1_mask;

  // Banks are instantiated one by one so that each macro's instance name
  // carries its bank number.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]  = accept && (accept_queue[1:0] == 2'(bank));
      bank_write[bank] = r1_valid && r1_writes && (r1_queue[1:0] == 2'(bank));
    end
  end

  txe_sram_1r1w #(
    .WIDTH (64),
    .DEPTH (128)
  ) u_run_bank0 (
    .clk           (clk),
    .read_enable   (bank_read[0]),
    .read_address  (accept_queue[8:2]),
    .read_data     (bank_data[0]),
    .write_enable  (bank_write[0]),
    .write_address (r1_queue[8:2]),
    .write_data    (r1_record),
    .write_mask    (r1_mask)
  );

  txe_sram_1r1w #(
    .WIDTH (64),
    .DEPTH (128)
  ) u_run_bank1 (
    .clk           (clk),
    .read_enable   (bank_read[1]),
    .read_address  (accept_queue[8:2]),
    .read_data     (bank_data[1]),
    .write_enable  (bank_write[1]),
    .write_address (r1_queue[8:2]),
    .write_data    (r1_record),
    .write_mask    (r1_mask)
  );

  txe_sram_1r1w #(
    .WIDTH (64),
    .DEPTH (128)
  ) u_run_bank2 (
    .clk           (clk),
    .read_enable   (bank_read[2]),
    .read_address  (accept_queue[8:2]),
    .read_data     (bank_data[2]),
    .write_enable  (bank_write[2]),
    .write_address (r1_queue[8:2]),
    .write_data    (r1_record),
    .write_mask    (r1_mask)
  );

  txe_sram_1r1w #(
    .WIDTH (64),
    .DEPTH (128)
  ) u_run_bank3 (
    .clk           (clk),
    .read_enable   (bank_read[3]),
    .read_address  (accept_queue[8:2]),
    .read_data     (bank_data[3]),
    .write_enable  (bank_write[3]),
    .write_address (r1_queue[8:2]),
    .write_data    (r1_record),
    .write_mask    (r1_mask)
  );

  // ===========================================================================
  // Read stage
  // ===========================================================================

  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [8:0]  s1_queue;
  logic [15:0] s1_value;
  logic [3:0]  s1_size_log2;
  logic        s1_forward_near;
  logic        s1_forward_far;
  logic [3:0]  s1_bank;
  logic [1:0]  s1_front_op;
  logic [3:0]  front_size_log2;

  // Size lookup
  // The 32 groups are merged by an AND-OR on a one-hot group select before a
  // 16:1 mux. This is about half the cells of a plain 512:1 mux tree.
  logic [31:0]      front_group_hot;
  logic [15:0][3:0] front_group_sizes;

  assign front_group_hot = 32'd1 << rs_front_queue[8:4];

  always_comb begin
    front_group_sizes = '0;
    for (int group = 0; group < 32; group++) begin
      front_group_sizes = front_group_sizes | (queue_size_log2[16*group +: 16] & {64{front_group_hot[group]}});
    end
  end

  assign front_size_log2 = front_group_sizes[rs_front_queue[3:0]];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind         <= accept_kind;
    s1_queue        <= accept_queue;
    s1_value        <= accept_value;
    s1_front_op     <= rs_front_op;
    s1_size_log2    <= front_size_log2;
    s1_forward_near <= s1_valid && (s1_queue == accept_queue);
    s1_forward_far  <= r1_valid && (r1_queue == accept_queue);
    s1_bank         <= bank_read;
  end

  // ===========================================================================
  // Modify stage
  // ===========================================================================

  // The op one ahead is in R1 and not yet written. The op two ahead is written
  // on the same edge that sampled this read, and the macro then returns the
  // old row, so both must be forwarded.
  logic [63:0] r2_record;
  logic [63:0] bank_record;
  logic [63:0] old_record;
  logic [15:0] known;
  logic [15:0] next;
  logic [15:0] used;
  logic [15:0] tested;

  always_comb begin
    bank_record = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_record = bank_record | (bank_data[bank] & {64{s1_bank[bank]}});
    end
  end

  assign old_record = s1_forward_near ? r1_record
                    : s1_forward_far  ? r2_record
                    : bank_record;

  assign known  = old_record[15:0];
  assign next   = old_record[31:16];
  assign used   = old_record[47:32];
  assign tested = old_record[63:48];

  // Doorbell rule: K moves only if (index - K) is 1 .. size
  // The bits at and above log2(size) are decoded here from the registered
  // log2, beside the index sum, to keep the size lookup out of this stage.
  logic [15:0] index_gap;
  logic [15:0] size_upper;
  logic        known_moves;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      size_upper[bit_index] = 4'(bit_index) >= s1_size_log2;
    end
  end

  assign index_gap   = s1_value + ~known;
  assign known_moves = (index_gap & size_upper) == 16'd0;

  // Claim: n = min(K - P, limit) and P += n
  // K - P < limit is decided without the 16-bit difference. Its upper 11
  // bits are zero when K[15:5] equals P[15:5] plus the borrow from the low
  // bits, and K[15:5] + ~P[15:5] == 0 is found by a carry-free test.
  logic [5:0]  low_difference;
  logic [4:0]  limit;
  logic        low_borrow;
  logic        high_equal;
  logic        high_one_more;
  logic [10:0] high_sum_bits;
  logic        short_run;
  logic [15:0] next_after_limit;
  logic [4:0]  claim_count;

  assign limit          = s1_value[4:0];
  assign low_difference = {1'b0, known[4:0]} - {1'b0, next[4:0]};
  assign low_borrow     = low_difference[5];
  assign high_equal     = known[15:5] == next[15:5];
  assign high_sum_bits  = known[15:5] ^ ~next[15:5];

  always_comb begin
    high_one_more = !high_sum_bits[0];
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (high_sum_bits[bit_index] != (known[4 + bit_index] | ~next[4 + bit_index])) begin
        high_one_more = 1'b0;
      end
    end
  end

  assign short_run        = (low_borrow ? high_one_more : high_equal) && (low_difference[4:0] < limit);
  assign next_after_limit = next + {11'd0, limit};
  assign claim_count      = short_run ? low_difference[4:0] : limit;

  logic [15:0] used_after_add;

  assign used_after_add = used + {11'd0, s1_value[4:0]};

  logic [63:0] new_record;
  logic [63:0] new_mask;
  logic        new_writes;
  logic [15:0] new_known;
  logic [4:0]  new_count;
  logic        new_moved;
  logic [15:0] cpl_value;

  always_comb begin
    new_record = old_record;
    new_mask   = '0;
    new_writes = 1'b0;
    new_known  = known;
    new_count  = 5'd0;
    new_moved  = 1'b0;
    cpl_value  = used;

    case (s1_kind)
      KIND_UPDATE_KNOWN: begin
        new_moved  = known_moves;
        new_known  = known_moves ? s1_value : known;
        new_record[15:0] = new_known;
        new_mask[15:0]   = '1;
        new_writes = known_moves;
      end
      KIND_CLAIM: begin
        new_count  = claim_count;
        new_record[31:16] = short_run ? known : next_after_limit;
        new_mask[31:16]   = '1;
        new_writes = 1'b1;
      end
      KIND_USED_ADD: begin
        new_record[47:32] = used_after_add;
        new_mask[47:32]   = '1;
        new_writes = 1'b1;
      end
      KIND_TEST: begin
        cpl_value  = tested;
        new_record[63:48] = s1_value;
        new_mask[63:48]   = '1;
        new_writes = 1'b1;
      end
      KIND_ZERO: begin
        new_record = '0;
        new_mask   = '1;
        new_writes = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ===========================================================================
  // Write and response stage
  // ===========================================================================

  logic r1_front;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
      r1_front <= 1'b0;
    end else begin
      r1_valid <= s1_valid;
      r1_front <= s1_valid && (s1_kind <= KIND_FRONT_READ);
    end
  end

  always_ff @(posedge clk) begin
    r1_queue            <= s1_queue;
    r1_record           <= new_record;
    r1_mask             <= new_mask;
    r1_writes           <= new_writes;
    r2_record           <= r1_record;
    rs_front_resp_op    <= s1_front_op;
    rs_front_resp_known <= new_known;
    rs_front_resp_next  <= next;
    rs_front_resp_count <= new_count;
    rs_front_resp_moved <= new_moved;
    rs_cpl_resp_value   <= cpl_value;
  end

  assign rs_front_resp_valid = r1_front;
  assign rs_front_resp_queue = r1_queue;

endmodule
