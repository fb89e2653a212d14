// =============================================================================
// txe_ring_node.sv   Register ring node, ring clock side
// =============================================================================

module txe_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h05
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_ring,
  input  logic [35:0] ring_in,
  output logic [35:0] ring_out,

  output logic        ring_request,
  output logic        ring_write,
  output logic [15:0] ring_address,
  output logic [31:0] ring_write_data,
  input  logic        ring_acknowledge,
  input  logic        ring_response_error,
  input  logic [31:0] ring_response_data
);

  // ===========================================================================
  // Flit kinds
  // ===========================================================================

  localparam logic [2:0] KIND_WRITE          = 3'd1;
  localparam logic [2:0] KIND_READ           = 3'd2;
  localparam logic [2:0] KIND_RESPONSE_OK    = 3'd4;
  localparam logic [2:0] KIND_RESPONSE_ERROR = 3'd5;

  // ===========================================================================
  // Incoming flit
  // ===========================================================================

  logic [35:0] incoming;
  logic        incoming_valid;
  logic [2:0]  incoming_kind;
  logic        incoming_header;
  logic        expect_data;

  always_ff @(posedge ring_clk) begin
    incoming <= ring_in;
  end

  assign incoming_valid  = incoming[35];
  assign incoming_kind   = incoming[34:32];
  assign incoming_header = incoming_valid && !expect_data
                        && ((incoming_kind == KIND_WRITE) || (incoming_kind == KIND_READ))
                        && (incoming[31:24] == NODE_ID);

  // ===========================================================================
  // Access state
  // ===========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WAIT,
    STATE_RELEASE
  } ring_state_t;

  ring_state_t state;
  logic        acknowledge_sync;
  logic        response_pending;
  logic        response_error;
  logic [31:0] response_data;
  logic [3:0]  error_count;
  logic        refuse;
  logic        accept;
  logic        slot_free;
  logic        send_response;
  logic        send_error;

  txe_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (ring_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A header that finds the node busy, or the core in reset, gets an error
  // answer and no effect. Its DATA flit, if any, is still removed.
  assign refuse = incoming_header
               && ((state != STATE_IDLE) || response_pending || core_reset_ring);
  assign accept = incoming_header && !refuse;

  assign slot_free     = !incoming_valid && !expect_data;
  assign send_response = slot_free && response_pending;
  assign send_error    = slot_free && !response_pending && (error_count != 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state            <= STATE_IDLE;
      expect_data      <= 1'b0;
      ring_request     <= 1'b0;
      response_pending <= 1'b0;
      error_count      <= '0;
    end else begin
      expect_data <= incoming_header && (incoming_kind == KIND_WRITE);

      if (refuse && (error_count != 4'hF)) begin
        error_count <= error_count + 4'd1 - {3'd0, send_error};
      end else if (send_error) begin
        error_count <= error_count - 4'd1;
      end

      if (send_response) begin
        response_pending <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (accept && (incoming_kind == KIND_WRITE)) begin
            state <= STATE_DATA;
          end else if (accept) begin
            state        <= STATE_WAIT;
            ring_request <= 1'b1;
          end
        end
        STATE_DATA: begin
          state        <= STATE_WAIT;
          ring_request <= 1'b1;
        end
        // A core reset aborts the access with an error answer
        STATE_WAIT: begin
          if (core_reset_ring || acknowledge_sync) begin
            state            <= STATE_RELEASE;
            ring_request     <= 1'b0;
            response_pending <= 1'b1;
          end
        end
        STATE_RELEASE: begin
          if (!acknowledge_sync) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_write   <= incoming_kind == KIND_WRITE;
      ring_address <= incoming[15:0];
    end
    if (state == STATE_DATA) begin
      ring_write_data <= incoming[31:0];
    end
    if ((state == STATE_WAIT) && (core_reset_ring || acknowledge_sync)) begin
      response_error <= core_reset_ring || ring_response_error;
      response_data  <= core_reset_ring ? 32'd0 : ring_response_data;
    end
  end

  // ===========================================================================
  // Outgoing flit
  // ===========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= '0;
    end else if (send_response) begin
      ring_out <= {1'b1, response_error ? KIND_RESPONSE_ERROR : KIND_RESPONSE_OK,
                   response_error ? 32'd0 : response_data};
    end else if (send_error) begin
      ring_out <= {1'b1, KIND_RESPONSE_ERROR, 32'd0};
    end else if (incoming_header || expect_data) begin
      ring_out <= '0;
    end else begin
      ring_out <= incoming;
    end
  end

endmodule
