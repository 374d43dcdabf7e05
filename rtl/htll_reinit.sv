// Link state machine: initialization, retrain, replay start, park and the hub and PHY controls.
module htll_reinit (
  input  logic        clk,
  input  logic        reset,

  // PHY AND HUB CONTROL PORTS
  input  logic        phy_link_up,
  output logic        phy_retrain,
  output logic        phy_park,
  input  logic        hub_stop_req,
  output logic        hub_stop_ack,
  output logic        hub_core_ready,

  // RECEIVE CHECKER
  input  logic        rx_nop_valid,
  input  logic [7:0]  rx_nop_ack,
  input  logic        rx_nop_ack_valid,
  input  logic [7:0]  rx_nop_ack_first,
  input  logic        rx_nop_ack_pair,
  input  logic        rx_nop_first_init,
  input  logic        rx_nop_disconnect,
  input  logic [23:0] rx_nop_freed,
  input  logic        rx_crc_error,
  output logic        rx_enable,

  // RECEIVE STORE
  output logic        hub_enable,

  // TRANSMIT ARBITER
  output logic        hub_accept,
  output logic        credit_add_valid,
  output logic [23:0] credit_add,
  output logic        credit_clear,

  // TRANSMIT FRAMER AND RETRY BUFFER
  input  logic        ack_window_error,
  input  logic        tx_idle,
  input  logic        replay_busy,
  input  logic        tx_nop_sent,
  input  logic        tx_nop_sent_init,
  input  logic        tx_nop_sent_disconnect,
  input  logic        tx_port_free,
  output logic        ack_valid,
  output logic [7:0]  ack_count,
  output logic [7:0]  ack_first,
  output logic        ack_pair,
  output logic [1:0]  tx_mode,
  output logic        replay_start,
  output logic [7:0]  replay_seq,
  output logic        tx_clear,

  // NOP BUILDER
  output logic        advertise_load,
  output logic        nop_init,
  output logic        nop_disconnect,

  // REGISTERS
  input  logic        retrain_request,
  output logic [3:0]  link_state,
  output logic        link_up,
  output logic        init_flag,
  output logic        parked,

  // CLOCK GATES
  output logic        tx_clock_enable,
  output logic        rx_clock_enable
);

  // LINK STATES
  typedef enum logic [3:0] {
    STATE_DOWN     = 4'd0,
    STATE_WAIT     = 4'd1,
    STATE_INIT     = 4'd2,
    STATE_REPLAY   = 4'd3,
    STATE_ACTIVE   = 4'd4,
    STATE_RETRAIN  = 4'd5,
    STATE_STOPPING = 4'd6,
    STATE_PARKED   = 4'd7,
    STATE_DRAIN    = 4'd8        // leaving for park, reported as stopping
  } state_t;

  localparam logic [1:0] TX_OFF  = 2'd0;
  localparam logic [1:0] TX_NOPS = 2'd1;
  localparam logic [1:0] TX_RUN  = 2'd2;

  // Covers the deepest pipeline of the gated units (framer output, checker to its
  // nop report) with margin, for the drain before the clocks stop.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // Items already past the framer's sequence stage are dropped only while tx_mode is off, so
  // the transmit side stays off this long after every fall of the link, however short.
  localparam logic [3:0] FLUSH_CYCLES = 4'd4;

  state_t     state;
  state_t     state_next;
  logic       stop_requested;         // hub_stop_req at the port
  logic [3:0] wait_count;
  logic [3:0] wait_count_next;

  // LINK-UP PERIOD FLAGS
  logic       receiving;              // receive path enabled since link up, in state 0 too
  logic       credits_cleared;        // cut done for this link-down period
  logic       init_seen;
  logic       init_sent;
  logic       disconnect_seen;
  logic       disconnect_sent;
  logic       disconnect_formed;      // a nop with the disconnect bit was formed, so it will leave
  logic       disconnect_taken;       // the PHY has taken the word of a sent disconnect nop

  // RECEIVED NOPS
  // The checker reports only nops checked while rx_enable was high, and it decides which
  // init nop is the first of the link-up period, because it clears its ack count on it.
  // Its report is taken as it stands so that the two never disagree.
  logic nop_good;
  logic nop_first_init;
  logic nop_ignored;
  logic nop_applied;

  assign nop_good       = rx_nop_valid;
  assign nop_first_init = nop_good && rx_nop_first_init;
  assign nop_ignored    = init_flag && !init_seen;
  assign nop_applied    = nop_good && !nop_first_init && !nop_ignored;

  // SENT NOPS
  // A nop carries the init and disconnect bits of the cycle in which the builder formed it,
  // two cycles before tx_nop_sent reports it, so a sent nop counts by the bits it carried.
  // Counted by the bits of this cycle, a nop formed just before the flag rose would count.
  logic init_sending;
  logic disconnect_sending;

  assign init_sending       = tx_nop_sent && tx_nop_sent_init;
  assign disconnect_sending = tx_nop_sent && tx_nop_sent_disconnect;

  // The drain for park turns the transmitter off, which would withdraw a word that the PHY has not
  // taken. It therefore waits for the port to be free after the disconnect nop left the framer.
  logic disconnect_taken_next;

  assign disconnect_taken_next = disconnect_taken || ((disconnect_sent || disconnect_sending) && tx_port_free);

  // INIT FLAG
  // A first init nop sets the flag when it was clear so that one init nop answers it.
  // The flag clears on the event that completes the pair of an init nop sent and one
  // received, never on the stored flags alone, so an ack window error can set it again.
  logic init_flag_next;
  logic init_sent_next;
  logic init_seen_next;
  logic init_reply;
  logic fault;

  assign fault      = rx_crc_error || ack_window_error || retrain_request;
  assign init_reply = nop_first_init && !init_flag;

  always_comb begin
    init_seen_next = init_seen || nop_first_init;
    init_sent_next = (init_sent && !init_reply) || init_sending;
    init_flag_next = init_flag;
    if (init_reply)
      init_flag_next = 1'b1;
    else if ((nop_first_init && init_sent) || (init_sending && init_seen_next))
      init_flag_next = 1'b0;
    if (ack_window_error)
      init_flag_next = 1'b1;
  end

  // CREDIT CUT
  // The cut is made in the first cycle of link down, and the checker's last report of the
  // old period, one cycle after rx_enable falls, adds no credit. The receiver is on again
  // from the cycle after link up while the transmit side may still be flushing, so the far
  // side's first nops of the new period are never missed. A fall of the link while the
  // receiver is on in state 0 starts the flush and the cut again.
  logic cut_now;
  logic restart_down;

  assign cut_now      = state == STATE_DOWN && !credits_cleared;
  assign restart_down = state == STATE_DOWN && receiving && !link_up;

  // STATE MACHINE
  always_comb begin
    state_next      = state;
    wait_count_next = (wait_count == 4'd0) ? 4'd0 : wait_count - 4'd1;

    case (state)
      STATE_DOWN: begin
        if (receiving && fault)
          state_next = STATE_RETRAIN;
        else if (link_up && credits_cleared && wait_count == 4'd0)
          state_next = init_flag ? STATE_INIT : STATE_WAIT;
      end

      STATE_RETRAIN: begin
        if (!link_up)
          state_next = STATE_DOWN;
      end

      STATE_WAIT, STATE_INIT, STATE_REPLAY, STATE_ACTIVE, STATE_STOPPING: begin
        if (!link_up) begin
          state_next = STATE_DOWN;
        end else if (fault) begin
          state_next = STATE_RETRAIN;
        end else if (init_reply) begin
          state_next = STATE_INIT;
        end else begin
          case (state)
            STATE_WAIT: begin
              if (nop_applied && rx_nop_ack_valid) begin
                state_next      = STATE_REPLAY;
                wait_count_next = 4'd3;
              end
            end
            STATE_INIT: begin
              if (!init_flag)
                state_next = STATE_ACTIVE;
            end
            STATE_REPLAY: begin
              if (wait_count == 4'd0 && !replay_busy)
                state_next = STATE_ACTIVE;
            end
            STATE_ACTIVE: begin
              if (stop_requested)
                state_next = STATE_STOPPING;
            end
            default: begin
              // A nop formed with the disconnect bit leaves even after a return to state 4, and
              // tx_nop_sent reports it two or more cycles late, so the return counts every formed one.
              if (!stop_requested) begin
                state_next = (disconnect_formed || nop_disconnect || disconnect_sent) ? STATE_RETRAIN : STATE_ACTIVE;
              end else if (disconnect_seen && disconnect_taken) begin
                state_next      = STATE_DRAIN;
                wait_count_next = SETTLE_CYCLES;
              end
            end
          endcase
        end
      end

      STATE_DRAIN: begin
        if (!link_up)
          state_next = STATE_DOWN;
        else if (!stop_requested)
          state_next = STATE_RETRAIN;
        else if (wait_count == 4'd0)
          state_next = STATE_PARKED;
      end

      STATE_PARKED: begin
        // A link that goes down under park is brought up again and parked afresh
        if (!link_up)
          state_next = STATE_DOWN;
        else if (!stop_requested)
          state_next = STATE_RETRAIN;
      end

      default: state_next = STATE_RETRAIN;
    endcase

    // The flush of the transmit side starts as the link goes down
    if ((state_next == STATE_DOWN && state != STATE_DOWN) || restart_down)
      wait_count_next = FLUSH_CYCLES;

    // Nothing moves until the registered inputs are valid
    if (!hub_core_ready) begin
      state_next      = state;
      wait_count_next = wait_count;
    end
  end

  logic entering_down;
  logic link_coming_up;

  assign entering_down  = state_next == STATE_DOWN && state != STATE_DOWN;
  assign link_coming_up = state == STATE_DOWN && (state_next == STATE_WAIT || state_next == STATE_INIT);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= STATE_RETRAIN;
      wait_count       <= 4'd0;
      hub_core_ready   <= 1'b0;
      link_up          <= 1'b0;
      stop_requested   <= 1'b0;
      receiving        <= 1'b0;
      credits_cleared  <= 1'b0;
      init_flag        <= 1'b1;
      init_seen        <= 1'b0;
      init_sent        <= 1'b0;
      disconnect_seen  <= 1'b0;
      disconnect_sent  <= 1'b0;
      disconnect_formed <= 1'b0;
      disconnect_taken <= 1'b0;
      phy_retrain      <= 1'b0;
      phy_park         <= 1'b0;
      hub_stop_ack     <= 1'b0;
      credit_add_valid <= 1'b0;
      credit_add       <= 24'h0;
      credit_clear     <= 1'b0;
      ack_valid        <= 1'b0;
      ack_count        <= 8'd0;
      ack_first        <= 8'd0;
      ack_pair         <= 1'b0;
      tx_mode          <= TX_OFF;
      replay_start     <= 1'b0;
      replay_seq       <= 8'd0;
      tx_clear         <= 1'b0;
      advertise_load   <= 1'b0;
      nop_disconnect   <= 1'b0;
      tx_clock_enable  <= 1'b1;
      rx_clock_enable  <= 1'b1;
    end else begin
      hub_core_ready <= 1'b1;
      link_up        <= phy_link_up;
      stop_requested <= hub_stop_req;
      state          <= state_next;
      wait_count     <= wait_count_next;

      // Link-up period flags
      // Sent nops are reported up to two cycles late, and none is formed in state 0. Received
      // nops of the new period can arrive in state 0, the old period's last one at the cut.
      if (entering_down || link_coming_up || restart_down) begin
        init_sent        <= 1'b0;
        disconnect_sent  <= 1'b0;
        disconnect_formed <= 1'b0;
        disconnect_taken <= 1'b0;
      end else begin
        init_sent        <= init_sent_next;
        disconnect_sent  <= disconnect_sent || disconnect_sending;
        disconnect_formed <= disconnect_formed || nop_disconnect;
        disconnect_taken <= disconnect_taken_next;
      end
      if (entering_down || cut_now) begin
        init_seen        <= 1'b0;
        disconnect_seen  <= 1'b0;
      end else begin
        init_seen        <= init_seen_next;
        disconnect_seen  <= disconnect_seen || (nop_good && rx_nop_disconnect);
      end
      init_flag <= init_flag_next;

      // Receive path on from link up to link down or park. After a drop of one cycle the credit cut
      // falls in the first cycle of state 0 with the link already up, so the path turns on with the cut.
      if (link_coming_up || (state == STATE_DOWN && link_up && (credits_cleared || cut_now)))
        receiving <= 1'b1;
      else if (entering_down || restart_down || state_next == STATE_DRAIN)
        receiving <= 1'b0;

      if (entering_down || restart_down)
        credits_cleared <= 1'b0;
      else if (cut_now)
        credits_cleared <= 1'b1;

      // Received nop fields
      ack_valid        <= nop_applied && rx_nop_ack_valid;
      ack_count        <= rx_nop_ack;
      ack_first        <= rx_nop_ack_first;
      ack_pair         <= rx_nop_ack_pair;
      credit_add_valid <= (nop_applied || nop_first_init) && !cut_now;
      credit_add       <= rx_nop_freed;
      credit_clear     <= nop_first_init || cut_now;
      tx_clear         <= nop_first_init;
      replay_start     <= nop_applied && rx_nop_ack_valid && state == STATE_WAIT && state_next == STATE_REPLAY;
      replay_seq       <= rx_nop_ack;

      // Advertisement at link up, the nop builder reloads again on its first init nop
      advertise_load <= link_coming_up;
      nop_disconnect <= state_next == STATE_STOPPING && stop_requested && tx_idle;

      // Transmit mode
      case (state_next)
        STATE_WAIT, STATE_INIT:                        tx_mode <= TX_NOPS;
        STATE_REPLAY, STATE_ACTIVE, STATE_STOPPING:    tx_mode <= TX_RUN;
        default:                                       tx_mode <= TX_OFF;
      endcase

      // PHY and hub controls
      // The retrain request follows tx_mode off by a cycle, so the framer has dropped
      // phy_tx_valid when it rises
      phy_retrain     <= state == STATE_RETRAIN && state_next == STATE_RETRAIN && link_up;
      phy_park        <= state_next == STATE_PARKED;
      hub_stop_ack    <= state_next == STATE_PARKED;
      rx_clock_enable <= state_next != STATE_PARKED;

      // The arbiter is on clk_tx, and its ready registers load hub_accept in the last parked
      // cycle, once stop_requested has fallen. The gate opens for that edge so the hub streams
      // become ready as early as on a free clock.
      tx_clock_enable <= state_next != STATE_PARKED || !hub_stop_req;
    end
  end

  // OUTPUTS FROM STATE
  assign nop_init   = init_flag;
  assign rx_enable  = receiving;
  assign hub_enable = hub_core_ready;
  // Ready is registered behind hub_accept, so it looks one cycle ahead of hub_core_ready
  // and the streams take beats from the first cycle of hub_core_ready.
  assign hub_accept = !reset && !stop_requested;
  assign parked     = state == STATE_PARKED;
  assign link_state = (state == STATE_DRAIN) ? STATE_STOPPING : state;

  // ASSERTIONS
  logic reset_seen;                   // reset was high at the previous edge
  logic credits_frozen;               // between the link-down cut and the receiver turning on

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen     <= 1'b1;
      credits_frozen <= 1'b0;
    end else begin
      reset_seen <= 1'b0;
      if (receiving)
        credits_frozen <= 1'b0;
      else if (cut_now)
        credits_frozen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(reset_seen && hub_core_ready));
      assert (!(credits_frozen && credit_add_valid));
      assert (!(nop_first_init && init_seen));
    end
  end

endmodule
