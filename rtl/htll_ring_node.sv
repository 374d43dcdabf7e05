// Register ring node: forwards frames and carries its own requests to the core registers.
module htll_ring_node (
  input  logic        clk,              // ring_clk
  input  logic        reset,

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // REQUEST TO THE CORE REGISTERS, HELD STABLE WHILE THE TOGGLES DIFFER
  output logic        ring_request_toggle,
  output logic        ring_alive,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  // RESPONSE FROM THE CORE DOMAIN
  input  logic        core_ack_toggle,
  input  logic        core_alive,
  input  logic        response_error,
  input  logic        response_killed,
  input  logic [31:0] response_data
);

  // RING FRAME FIELDS
  localparam int HOP_LSB      = 60;
  localparam int RESPONSE_BIT = 59;
  localparam int WRITE_BIT    = 58;
  localparam int STATUS_LSB   = 56;
  localparam int ADDRESS_LSB  = 32;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REG   = 2'd2;
  localparam logic [1:0] STATUS_BUSY     = 2'd3;

  // Cycles that an access waits for a core seen in reset before it is cut
  localparam logic [2:0] CUT_WAIT        = 3'd6;

  typedef enum logic [1:0] {
    ACCESS_SETTLE,                      // after a ring reset, until the toggles agree
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_RESYNC                       // core reset during an access
  } access_state_t;

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  logic frame_forward;
  logic frame_own;

  assign frame_forward = in_valid && (in_data[RESPONSE_BIT] || in_data[HOP_LSB +: 4] != 4'd0);
  assign frame_own     = in_valid && !in_data[RESPONSE_BIT] && in_data[HOP_LSB +: 4] == 4'd0;

  // CORE DOMAIN SYNCHRONIZERS
  logic ack_sync;
  logic core_alive_sync;

  htll_sync u_sync_ack (
    .clk      (clk),
    .reset    (reset),
    .data_in  (core_ack_toggle),
    .data_out (ack_sync)
  );

  htll_sync u_sync_core_alive (
    .clk      (clk),
    .reset    (reset),
    .data_in  (core_alive),
    .data_out (core_alive_sync)
  );

  // ACCESS CONTROL
  access_state_t state;
  logic          deferred_valid;       // own request that arrived while settling
  logic [63:0]   deferred_frame;
  logic          own_valid;
  logic [63:0]   own_frame;
  logic [2:0]    settle_count;         // settle after a ring reset, then the wait for a core seen in reset
  logic          toggles_agree;
  logic          access_start;
  logic          access_done;
  logic          access_cut;

  logic          reply_pending;
  logic [1:0]    reply_status;
  logic [31:0]   reply_data;
  logic          refusal_pending;
  logic [63:0]   refusal_frame;
  logic [1:0]    refusal_status;

  // A request that arrives while the node settles after its own reset waits for the
  // settle to end, so the first access after a ring reset is answered as usual
  assign own_valid = (frame_own && state != ACCESS_SETTLE && !deferred_valid)
                  || (deferred_valid && state != ACCESS_SETTLE);
  assign own_frame = deferred_valid ? deferred_frame : in_data;

  assign toggles_agree = ack_sync == ring_request_toggle;
  assign access_start  = own_valid && state == ACCESS_IDLE && !reply_pending
                      && core_alive_sync && toggles_agree;
  // A core reset seen during an access waits for the toggles to agree again, since the core may have
  // performed the access after the reset (killed flag low) or taken it in its start window (killed flag
  // high); the wait ends after CUT_WAIT cycles of a core that stays in reset, which never performs it.
  assign access_done   = state == ACCESS_WAIT && toggles_agree;
  assign access_cut    = state == ACCESS_WAIT && !toggles_agree && !core_alive_sync && settle_count == 3'd0;

  // A request that cannot start is refused: busy while an access or its answer is
  // outstanding, core in reset otherwise
  always_comb begin
    if ((state == ACCESS_IDLE && reply_pending) || state == ACCESS_WAIT)
      refusal_status = STATUS_BUSY;
    else
      refusal_status = STATUS_IN_RESET;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= ACCESS_SETTLE;
      settle_count        <= 3'd4;
      ring_request_toggle <= 1'b0;
      ring_alive          <= 1'b0;
    end else begin
      case (state)
        // The ack synchronizer fills first, then the toggle is copied, then the ring
        // is declared alive, so the core never sees a reset-made toggle as a request
        ACCESS_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1)
            ring_request_toggle <= ack_sync;
          if (settle_count == 3'd0) begin
            ring_alive <= 1'b1;
            state      <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          if (access_start) begin
            ring_request_toggle <= !ring_request_toggle;
            settle_count        <= CUT_WAIT;
            state               <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (!toggles_agree && !core_alive_sync && settle_count != 3'd0)
            settle_count <= settle_count - 3'd1;
          if (access_done)
            state <= ACCESS_IDLE;
          else if (access_cut)
            state <= ACCESS_RESYNC;
        end
        default: begin
          if (core_alive_sync && toggles_agree)
            state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 1'b0;
    end else if (state == ACCESS_SETTLE) begin
      if (frame_own)
        deferred_valid <= 1'b1;
    end else begin
      deferred_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_SETTLE && frame_own)
      deferred_frame <= in_data;
  end

  // Request fields stay put until the acknowledge comes back
  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write   <= own_frame[WRITE_BIT];
      request_address <= own_frame[ADDRESS_LSB +: 16];
      request_data    <= own_frame[31:0];
    end
  end

  // RESPONSE SLOTS
  logic send_forward;
  logic send_reply;
  logic send_refusal;

  assign send_forward = frame_forward;
  assign send_reply   = !frame_forward && reply_pending;
  assign send_refusal = !frame_forward && !reply_pending && refusal_pending;

  always_ff @(posedge clk) begin
    // An access that the core's start window took was not performed, so it is answered like a cut one
    if (access_done && !response_killed) begin
      reply_data   <= response_data;
      reply_status <= response_error ? STATUS_NO_REG : STATUS_DONE;
    end else if (access_done || access_cut) begin
      reply_data   <= request_write ? request_data : 32'h0;
      reply_status <= STATUS_IN_RESET;
    end

    // A second refusal while one waits is dropped, which only a master that ignores
    // the one-request rule twice over can cause
    if (own_valid && !access_start && !refusal_pending) begin
      refusal_frame                      <= 64'h0;
      refusal_frame[RESPONSE_BIT]        <= 1'b1;
      refusal_frame[WRITE_BIT]           <= own_frame[WRITE_BIT];
      refusal_frame[STATUS_LSB +: 2]     <= refusal_status;
      refusal_frame[ADDRESS_LSB +: 16]   <= own_frame[ADDRESS_LSB +: 16];
      refusal_frame[31:0]                <= own_frame[WRITE_BIT] ? own_frame[31:0] : 32'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_pending   <= 1'b0;
      refusal_pending <= 1'b0;
    end else begin
      if (access_done || access_cut)
        reply_pending <= 1'b1;
      else if (send_reply)
        reply_pending <= 1'b0;

      if (own_valid && !access_start && !refusal_pending)
        refusal_pending <= 1'b1;
      else if (send_refusal)
        refusal_pending <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] forward_frame;
  logic [63:0] reply_frame;

  always_comb begin
    forward_frame = in_data;
    if (!in_data[RESPONSE_BIT])
      forward_frame[HOP_LSB +: 4] = in_data[HOP_LSB +: 4] - 4'd1;

    reply_frame                    = 64'h0;
    reply_frame[RESPONSE_BIT]      = 1'b1;
    reply_frame[WRITE_BIT]         = request_write;
    reply_frame[STATUS_LSB +: 2]   = reply_status;
    reply_frame[ADDRESS_LSB +: 16] = request_address;
    reply_frame[31:0]              = reply_data;
  end

  always_ff @(posedge clk) begin
    if (send_forward)
      ring_out_data <= forward_frame;
    else if (send_reply)
      ring_out_data <= reply_frame;
    else if (send_refusal)
      ring_out_data <= refusal_frame;

    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= send_forward || send_reply || send_refusal;
  end

endmodule
