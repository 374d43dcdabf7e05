  // PORT RULES OF THE DESIGN
  bit     reset_at_edge;                // no check before the first edge has applied the reset
  int     edges_since_reset;
  bit     link_history [3];
  bit     stop_previous;
  bit     stop_two_back;
  bit     stream_open [3];              // the last beat taken on the stream left a packet open
  bit     stream_ready_previous [3];
  bit     open_ready_check;             // retry room is certain, so an open stream is ready every other cycle
  bit     retrain_previous;
  bit     tx_valid_previous;
  bit     tx_ready_two_back;
  bit     tx_ready_one_back;
  logic [127:0] tx_data_previous;
  bit     credit_check;                 // far-end credits against the design's free entries
  bit     room_check;                   // outstanding packets and words at the design
  longint outstanding_max;
  longint held_base [6];                // entries the design dropped in its last core reset
  bit     reset_acks_open;              // acks in flight at a core reset still reach the far end
  longint outstanding_dwords_max;

  always @(posedge clk) begin
    automatic bit link_low_long = !link_history[0] && !link_history[1] && !link_history[2];
    automatic bit link_high_long = link_history[0] && link_history[1] && link_history[2];
    automatic bit stream_valid [3] = '{near_posted_valid, near_nonposted_valid, near_response_valid};
    automatic bit stream_ready [3] = '{near_posted_ready, near_nonposted_ready, near_response_ready};
    automatic logic [3:0] stream_end [3] = '{near_posted_end, near_nonposted_end, near_response_end};
    automatic bit stopped = stop_previous && stop_two_back;
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;

    if (near_reset_done) begin
      if (reset_at_edge) begin
        if (near_posted_ready || near_nonposted_ready || near_response_ready)
          fail("hub_tx ready high while rst_n is low");
        if (near_command_valid != 0)
          fail("hub_rx_command_valid high while rst_n is low");
        if (near_read_data_valid)
          fail("hub_rx_read_data_valid high while rst_n is low");
        if (near_stop_ack || near_core_ready || near_tx_valid || near_park)
          fail("hub_stop_ack, hub_core_ready, phy_tx_valid or phy_park high while rst_n is low");
      end

      if (edges_since_reset == 3 && near_core_ready)
        fail("hub_core_ready high before the third rising edge after rst_n rose");
      if (edges_since_reset >= 4 && !near_core_ready)
        fail($sformatf("hub_core_ready low %0d edges after rst_n rose", edges_since_reset - 1));

      if (!near_core_ready && (near_posted_ready || near_nonposted_ready || near_response_ready))
        fail("hub_tx ready high while hub_core_ready is low");
      if (!near_core_ready && near_command_valid != 0)
        fail("hub_rx_command_valid high while hub_core_ready is low");
      // Ports are registered at the edge, so an input reaches an output two cycles later at the earliest.
      // Ready under stop lets a stream finish its open packet, and it never follows a ready cycle, because
      // the block cannot yet know whether the beat taken in that cycle ended the packet.
      for (int c = 0; c < 3; c++)
        if (stopped && stream_ready[c] && !stream_open[c])
          fail($sformatf("hub_tx ready of channel %0d high two cycles after hub_stop_req rose, with no packet open on the stream", c));
        else if (stopped && stream_ready[c] && stream_ready_previous[c])
          fail($sformatf("hub_tx ready of channel %0d high in two cycles in a row while hub_stop_req is high", c));
        else if (open_ready_check && stopped && stream_open[c] && !stream_ready[c] && !stream_ready_previous[c])
          fail($sformatf("hub_tx ready of channel %0d low in two cycles in a row while hub_stop_req is high, with a packet open and room", c));

      if (near_tx_valid && link_low_long)
        fail("phy_tx_valid high three cycles after phy_link_up fell");
      if (near_tx_valid && near_park)
        fail("phy_tx_valid high while phy_park is high");
      if (near_park != near_stop_ack)
        fail("phy_park and hub_stop_ack differ");
      if (near_park && !near_stop_req && !stop_previous && !stop_two_back)
        fail("phy_park high while hub_stop_req is low");
      if (near_tx_valid && near_retrain)
        fail("phy_tx_valid high while phy_retrain is high");
      if (tx_valid_previous && !tx_ready_two_back && near_tx_valid && link_history[0] && near_tx_data != tx_data_previous)
        fail($sformatf("phy_tx_data changed before it was taken (%h to %h)", tx_data_previous, near_tx_data));
      if (near_retrain && !retrain_previous && link_low_long && !reset_at_edge)
        fail("phy_retrain raised while phy_link_up is low");
      if (near_retrain && link_low_long && !reset_at_edge)
        fail("phy_retrain high while phy_link_up has been low for three cycles");
      if (!near_retrain && retrain_previous && link_high_long && rst_n)
        fail("phy_retrain fell while phy_link_up was still high");
    end

    // far-end credits never exceed the design's free entries
    // Nops in flight when the design's core is reset ack entries that the reset dropped, until the link falls.
    if (!rst_n)
      reset_acks_open = 1;
    if (reset_acks_open)
      for (int c = 0; c < 3; c++) begin
        held_base[2 * c] = far.acked_by_peer[2 * c] - hub_near.taken[c];
        held_base[2 * c + 1] = far.acked_by_peer[2 * c + 1] - hub_near.released_by_channel[c];
      end
    // The far end can count an ack at the last edge of the link after this block has run, so the
    // window closes one sample after the link has fallen.
    if (rst_n && !link_up)
      reset_acks_open = 0;
    if (credit_check)
      for (int c = 0; c < 3; c++) begin
        automatic longint held_commands = far.acked_by_peer[2 * c] - hub_near.taken[c] - held_base[2 * c];
        if (far.credit[2 * c] + held_commands > class_size(2 * c))
          fail($sformatf("far end holds %0d command credits of channel %0d while the design holds at least %0d of %0d",
                         far.credit[2 * c], c, held_commands, class_size(2 * c)));
        held_commands = far.acked_by_peer[2 * c + 1] - hub_near.released_by_channel[c] - held_base[2 * c + 1];
        if (far.credit[2 * c + 1] + held_commands > 32)
          fail($sformatf("far end holds %0d data credits of channel %0d while the design holds at least %0d of 32",
                         far.credit[2 * c + 1], c, held_commands));
      end

    // outstanding packets and words at the design, from what the far end has received
    if (room_check) begin
      automatic longint packets = issued_total[0] - far.received_total;
      automatic longint dwords = issued_dwords[0] - far.received_dwords;
      if (packets > outstanding_max)
        outstanding_max = packets;
      if (dwords > outstanding_dwords_max)
        outstanding_dwords_max = dwords;
      if (packets > 255)
        fail($sformatf("%0d packets outstanding at the design", packets));
      if (dwords > 2048)
        fail($sformatf("%0d dwords outstanding at the design, more than 512 words", dwords));
    end

    // open packets on the hub streams
    for (int c = 0; c < 3; c++) begin
      if (stream_valid[c] && stream_ready[c])
        stream_open[c] = stream_end[c] == 0;
      if (!near_core_ready)
        stream_open[c] = 0;
      stream_ready_previous[c] = stream_ready[c];
    end

    link_history[2] = link_history[1];
    link_history[1] = link_history[0];
    link_history[0] = link_up;
    stop_two_back = stop_previous;
    stop_previous = near_stop_req;
    retrain_previous = near_retrain;
    tx_valid_previous = near_tx_valid;
    tx_data_previous = near_tx_data;
    tx_ready_two_back = tx_ready_one_back;
    tx_ready_one_back = near_tx_ready;
    reset_at_edge = !rst_n;
  end

  // PARK EXCHANGE
  // Each end raises hub_stop_ack only after the PHY has taken a disconnect nop from it and it has
  // received a good one in the same link-up period, and drops it when the link falls.
  always @(posedge clk) begin
    automatic bit stop_ack [2] = '{near_stop_ack, far_stop_ack};
    link_low_cycles = link_up ? 0 : link_low_cycles + 1;
    for (int side = 0; side < 2; side++) begin
      if (side == 0 && !near_reset_done)
        continue;
      if (stop_ack[side] && !stop_ack_previous[side] && !(sent_disconnect[side] && got_disconnect[side]))
        fail($sformatf("%s end raised hub_stop_ack with a disconnect nop sent %0d and a good one received %0d in this link-up period",
                       end_name(side), sent_disconnect[side], got_disconnect[side]));
      if (stop_ack[side] && link_low_cycles > 4)
        fail($sformatf("%s end holds hub_stop_ack %0d cycles after phy_link_up fell", end_name(side), link_low_cycles));
    end
    stop_ack_previous = stop_ack;
    if (!rst_n)
      rx_commands = '{0, 0, 0};
  end

  // DRAIN BEFORE PARK
  // Checked at the falling edge, after the PHY model has marked the words of the rising edge, so an
  // exchange seen at the wires in cycle t is seen here from cycle t + 1 on. The drain starts after the
  // exchange and phy_tx_valid is high in state 6 until then, which leaves it low for exactly 15 cycles
  // before hub_stop_ack rises.
  localparam int DRAIN_CYCLES = 15;
  longint falling_edges;
  longint exchange_seen [2] = '{-1, -1};
  int     valid_low_cycles [2];
  bit     drain_ack_previous [2];

  always @(negedge clk) begin
    automatic bit stop_ack [2] = '{near_stop_ack, far_stop_ack};
    automatic bit tx_valid [2] = '{near_tx_valid, far_tx_valid};
    falling_edges++;
    for (int side = 0; side < 2; side++) begin
      if (!(sent_disconnect[side] && got_disconnect[side]))
        exchange_seen[side] = -1;
      else if (exchange_seen[side] < 0)
        exchange_seen[side] = falling_edges;
      if (stop_ack[side] && !drain_ack_previous[side] && (side == 1 || near_reset_done)) begin
        if (exchange_seen[side] >= 0 && falling_edges - exchange_seen[side] < longint'(DRAIN_CYCLES))
          fail($sformatf("%s end raised hub_stop_ack %0d cycles after its disconnect exchange, expected at least %0d for the drain",
                         end_name(side), falling_edges - exchange_seen[side] + 1, DRAIN_CYCLES + 1));
        if (valid_low_cycles[side] != DRAIN_CYCLES)
          fail($sformatf("%s end raised hub_stop_ack after %0d cycles with phy_tx_valid low, expected a drain of %0d",
                         end_name(side), valid_low_cycles[side], DRAIN_CYCLES));
      end
      valid_low_cycles[side] = tx_valid[side] ? 0 : valid_low_cycles[side] + 1;
      drain_ack_previous[side] = stop_ack[side];
    end
  end

  // PORT TRACE
  // +trace_from=N +trace_to=M print the design's link and hub transmit ports in cycles N to M.
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst %b core %b valid %b%b%b ready %b%b%b link %b tx %b%b %h rx %b %h retrain %b%b park %b%b stop %b%b",
               cycle, rst_n, near_core_ready, near_posted_valid, near_nonposted_valid, near_response_valid, near_posted_ready,
               near_nonposted_ready, near_response_ready, link_up, near_tx_valid, near_tx_ready, near_tx_data, near_rx_valid,
               near_rx_data, near_retrain, far_retrain, near_stop_ack, far_stop_ack, near_stop_req, far_stop_req);
