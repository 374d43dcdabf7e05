  // LINK CHECKS AT THE PHY WIRES
  // Each direction is delineated twice, as the PHY takes it from the sender before any error is
  // injected and as it reaches the receiver's port. The bench keeps its own view of the init flag,
  // credits, sequence numbers and acks of each transmitter.
  localparam int MAX_PACKET_DWORDS = 19;        // two command dwords, 16 data dwords and the CRC

  // TRANSMIT FRAMING, AS TAKEN BY THE PHY
  int           take_count [2] = '{0, 0};
  int           take_need [2];
  logic [31:0]  take_first [2];
  logic [31:0]  take_crc [2];
  logic [31:0]  take_dwords [2][MAX_PACKET_DWORDS];
  bit           take_lost [2] = '{0, 0};

  // RECEIVE FRAMING, AS SEEN AT THE RECEIVER'S PORT
  // The watch stops at a bad packet until the link has gone down and up, as the receiver does.
  int           watch_count [2] = '{0, 0};
  int           watch_need [2];
  logic [31:0]  watch_first [2];
  logic [31:0]  watch_crc [2];
  logic [31:0]  watch_dwords [2][MAX_PACKET_DWORDS];
  bit           watch_stopped [2] = '{0, 0};
  int           watch_bad [2] = '{0, 0};        // bad packets seen at each side's port
  longint       watch_good [2] = '{0, 0};       // good non-nop packets at each side's port while tracked
  longint       port_packets [2][6] = '{'{0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0}}; // of them, by receive class

  // TRANSMITTER VIEW OF EACH SIDE
  // A side is tracked from a link rise at which it is out of reset, until its next core reset.
  bit           tracking [2] = '{0, 0};
  bit           init_flag [2] = '{1, 1};
  bit           sent_init [2] = '{0, 0};        // in this link-up period
  bit           got_init [2] = '{0, 0};
  bit           sent_disconnect [2] = '{0, 0};
  bit           got_disconnect [2] = '{0, 0};
  bit           sent_plain [2] = '{0, 0};       // a nop without the init bit, or a packet, after the init nops
  bit           got_plain [2] = '{0, 0};        // a good nop without the init bit that the side applies
  bit           replay_started [2] = '{0, 0};
  longint       granted [2][6];                 // freed counts received in this link-up period
  longint       consumed [2][6];                // credits taken by packets sent in this link-up period
  logic [7:0]   seq_next [2] = '{0, 0};
  logic [7:0]   seq_oldest [2] = '{0, 0};
  logic [7:0]   seq_high [2] = '{0, 0};         // one past the highest sequence number sent
  logic [63:0]  seq_command [2][256];           // command of each sequence number as first sent
  longint       replays_seen [2] = '{0, 0};
  longint       stop_recent [2] = '{-100, -100}; // last cycle with hub_stop_req high

  // DELIVERY RECORDS, BY COMMAND
  bit           arrived_keys [logic [63:0]];    // good at the receiver's port while it was tracked
  bit           delivered_keys [logic [63:0]];  // taken by the receiving hub
  logic [2:0]   command_ready_previous [2] = '{3'b000, 3'b000};

  function automatic logic [63:0] command_of(logic [31:0] dwords [MAX_PACKET_DWORDS]);
    return {command_dwords(dwords[0][5:0]) == 2 ? dwords[1] : 32'h0, dwords[0]};
  endfunction

  function automatic logic [1:0] freed_count(logic [31:0] nop, int class_index);
    return nop[16 + 2 * class_index +: 2];
  endfunction

  // RETRY ROOM
  // Packets that a side's hub has given and that are not yet acknowledged, or dropped by an
  // initialization, hold the side's retry room. Acks are counted 16 cycles late, since the block frees
  // room some cycles after a nop reaches its port. With at most 40 packets held, of at most six words
  // each, the room for a beat is certain.
  localparam int ACK_LAG      = 16;
  localparam int ROOM_PACKETS = 40;
  longint       acked_total [2] = '{0, 0};
  longint       acked_history [2][ACK_LAG];
  int           history_slot = 0;

  function automatic longint packets_held(int side);
    return issued_total[side] - acked_history[side][history_slot];
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n[s]) begin
        acked_total[s] = issued_total[s];
        for (int i = 0; i < ACK_LAG; i++)
          acked_history[s][i] = issued_total[s];
      end
      acked_history[s][history_slot] = acked_total[s];
    end
    history_slot = (history_slot + 1) % ACK_LAG;
  end

  initial
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < ACK_LAG; i++)
        acked_history[s][i] = 0;

  // HUB QUEUE BOUND
  // A stream's queue of six beats is inside the block, so it is bounded from the ports. Positions count
  // the dwords of each channel as its hub gives them. A beat taken at the hub port has left the queue
  // once the PHY has taken a dword of its channel at or past the beat's last position, because the
  // packets of one channel leave in the hub's order. Replays stay behind the furthest position.
  localparam int QUEUE_BEATS = 6;
  int           hub_position [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int           sent_position [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  number_queue  beat_ends [2][3];               // position after each taken beat that may be queued
  int           packet_starts [logic [64:0]];   // position of each packet's first dword, by side and command
  bit           hub_open [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int           hub_start [2][3];
  logic [31:0]  hub_first [2][3];
  int           hub_seen [2][3];
  int           take_start [2] = '{-1, -1};     // position of the packet that the PHY is taking

  function automatic number_queue beat_queue(int side, int channel);
    if (beat_ends[side][channel] == null)
      beat_ends[side][channel] = new();
    return beat_ends[side][channel];
  endfunction

  // beat taken at a hub port
  task automatic hub_beat_taken(int side, int channel, logic [127:0] data, logic [3:0] ends);
    number_queue queue = beat_queue(side, channel);
    int lanes = 4;
    for (int lane = 0; lane < 4; lane++)
      if (ends[lane])
        lanes = lane + 1;
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] dword = data[32 * lane +: 32];
      if (!hub_open[side][channel]) begin
        hub_start[side][channel] = hub_position[side][channel];
        hub_first[side][channel] = dword;
        hub_seen[side][channel] = 0;
      end
      hub_seen[side][channel]++;
      if (hub_seen[side][channel] == command_dwords(hub_first[side][channel][5:0]))
        packet_starts[{side[0], hub_seen[side][channel] == 2 ? dword : 32'h0, hub_first[side][channel]}] =
          hub_start[side][channel];
      hub_position[side][channel]++;
      hub_open[side][channel] = !ends[lane];
    end
    queue.items.push_back(hub_position[side][channel]);
  endtask

  // the block's queues are empty in reset
  task automatic hub_queues_cleared(int side);
    for (int c = 0; c < 3; c++) begin
      number_queue queue = beat_queue(side, c);
      queue.items.delete();
      hub_open[side][c] = 0;
    end
  endtask

  // dword of a packet taken by the PHY, counted once the packet's command is known
  task automatic sent_dword(int side);
    logic [5:0] code = take_first[side][5:0];
    int channel = code_channel(code);
    if (channel < 0)
      return;
    if (take_count[side] == command_dwords(code)) begin
      logic [64:0] key = {side[0], command_of(take_dwords[side])};
      take_start[side] = packet_starts.exists(key) ? packet_starts[key] : -1;
    end
    if (take_count[side] >= command_dwords(code) && take_start[side] >= 0 &&
        take_start[side] + take_count[side] > sent_position[side][channel])
      sent_position[side][channel] = take_start[side] + take_count[side];
  endtask

  // beats that may still be in the queue
  function automatic int queue_bound(int side, int channel);
    number_queue queue = beat_queue(side, channel);
    while (queue.items.size() > 0 && queue.items[0] <= sent_position[side][channel])
      void'(queue.items.pop_front());
    return queue.items.size();
  endfunction

  // CREDITS
  task automatic check_credit_bound(int side, string when);
    for (int k = 0; k < 6; k++)
      if (granted[side][k] - consumed[side][k] > class_size(k))
        fail($sformatf("%s holds %0d credits of class %0d %s, more than the %0d entries of the far side",
                       side_name(side), granted[side][k] - consumed[side][k], k, when, class_size(k)));
  endtask

  task automatic add_freed(int side, logic [31:0] nop);
    for (int k = 0; k < 6; k++)
      granted[side][k] += freed_count(nop, k);
    check_credit_bound(side, "after a nop");
  endtask

  // ack count within the window
  task automatic take_ack(int side, logic [7:0] ack);
    logic [7:0] distance = ack - seq_oldest[side];
    logic [7:0] window = seq_high[side] - seq_oldest[side];
    if (distance > window)
      fail($sformatf("%s received ack count %0d outside its window %0d to %0d", side_name(side), ack, seq_oldest[side],
                     seq_high[side]));
    else begin
      acked_total[side] += distance;
      seq_oldest[side] = ack;
    end
  endtask

  // good nop at a receive port
  task automatic nop_received(int side, logic [31:0] nop);
    if (!tracking[side])
      return;
    if (nop[7])
      got_disconnect[side] = 1;
    if (nop[6]) begin
      if (!got_init[side]) begin
        got_init[side] = 1;
        for (int k = 0; k < 6; k++) begin
          granted[side][k] = 0;
          consumed[side][k] = 0;
        end
        acked_total[side] += 8'(seq_high[side] - seq_oldest[side]);
        seq_next[side] = 0;
        seq_oldest[side] = 0;
        seq_high[side] = 0;
        if (!init_flag[side]) begin
          init_flag[side] = 1;
          sent_init[side] = 0;
        end else if (sent_init[side]) begin
          init_flag[side] = 0;
        end
      end
      add_freed(side, nop);
    end else if (!(init_flag[side] && !got_init[side])) begin
      got_plain[side] = 1;
      add_freed(side, nop);
      if (!replay_started[side] && !got_init[side]) begin
        take_ack(side, nop[15:8]);
        seq_next[side] = seq_oldest[side];
        replay_started[side] = 1;
      end else begin
        take_ack(side, nop[15:8]);
      end
    end
  endtask

  // packet taken by the PHY
  task automatic packet_sent(int side, logic [31:0] dwords [MAX_PACKET_DWORDS], int length);
    logic [31:0] first = dwords[0];
    if (first[5:0] == CODE_NOP) begin
      if (first[31:28] != 0)
        fail($sformatf("%s sent nop %h with bits 31:28 set", side_name(side), first));
      if (first[6]) begin
        sent_init[side] = 1;
        if (tracking[side] && got_init[side] && init_flag[side])
          init_flag[side] = 0;
      end else begin
        sent_plain[side] = 1;
      end
      if (first[7]) begin
        sent_disconnect[side] = 1;
        if (cycle - stop_recent[side] > 16)
          fail($sformatf("%s sent a disconnect nop with hub_stop_req low", side_name(side)));
        if (tracking[side] && seq_oldest[side] != seq_high[side])
          fail($sformatf("%s sent a disconnect nop with packets %0d to %0d unacknowledged", side_name(side), seq_oldest[side],
                         seq_high[side]));
      end
    end else begin
      automatic logic [63:0]  command = command_of(dwords);
      automatic int           channel = code_channel(first[5:0]);
      automatic packet_queue  queue = issued(side, channel);
      automatic int           index = -1;
      sent_plain[side] = 1;

      // given by the hub and not yet taken at the far end
      foreach (queue.items[i])
        if (queue.items[i].command() == command) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("%s sent command %h that its hub never gave or that the other hub already took", side_name(side), command));
      end else begin
        if (queue.items[index].dwords.size() != length)
          fail($sformatf("%s sent %s with %0d dwords, given with %0d", side_name(side), queue.items[index].describe(), length,
                         queue.items[index].dwords.size()));
        else
          for (int i = 0; i < length; i++)
            if (queue.items[index].dwords[i] != dwords[i]) begin
              fail($sformatf("%s sent dword %0d of %s as %h, given as %h", side_name(side), i, queue.items[index].describe(),
                             dwords[i], queue.items[index].dwords[i]));
              break;
            end
      end

      if (tracking[side]) begin
        automatic logic [7:0] distance = seq_next[side] - seq_oldest[side];
        automatic logic [7:0] window = seq_high[side] - seq_oldest[side];
        if (!(replay_started[side] || (got_init[side] && !init_flag[side])))
          fail($sformatf("%s sent %h before its first good nop or before its initialization ended in this link-up period",
                         side_name(side), command));

        // credits
        consumed[side][2 * channel]++;
        if (code_has_data(first[5:0]))
          consumed[side][2 * channel + 1]++;
        for (int k = 0; k < 6; k++)
          if (consumed[side][k] > granted[side][k])
            fail($sformatf("%s sent %h without credit: %0d of class %0d taken, %0d granted in this link-up period",
                           side_name(side), command, consumed[side][k], k, granted[side][k]));

        // replay from the far ack count
        if (distance < window) begin
          replays_seen[side]++;
          if (seq_command[side][seq_next[side]] != command)
            fail($sformatf("%s sent %h as sequence number %0d, which was first sent as %h", side_name(side), command,
                           seq_next[side], seq_command[side][seq_next[side]]));
        end else begin
          seq_command[side][seq_next[side]] = command;
          seq_high[side] = seq_next[side] + 8'd1;
          if (seq_high[side] == seq_oldest[side])
            fail($sformatf("%s has 256 packets outstanding", side_name(side)));
        end
        seq_next[side]++;
      end
    end
  endtask

  // framing of taken words
  task automatic take_word(int side, logic [127:0] word);
    int ends = 0;
    if (take_lost[side])
      return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      if (take_count[side] == 0) begin
        if (!code_known(dword[5:0])) begin
          take_lost[side] = 1;
          fail($sformatf("%s sent unknown code %b at lane %0d of %h where a packet starts", side_name(side), dword[5:0], lane,
                         word));
          return;
        end
        take_need[side] = packet_length(dword) + 1;
        take_first[side] = dword;
        take_crc[side] = 32'hFFFFFFFF;
      end
      if (take_count[side] < take_need[side] - 1) begin
        take_dwords[side][take_count[side]] = dword;
        take_crc[side] = crc_step(take_crc[side], dword);
        take_count[side]++;
        sent_dword(side);
      end else begin
        ends++;
        if (~take_crc[side] != dword)
          fail($sformatf("%s sent CRC %h for packet %h, expected %h", side_name(side), dword, take_first[side], ~take_crc[side]));
        packet_sent(side, take_dwords[side], take_count[side]);
        take_count[side] = 0;
      end
    end
    if (ends > PACKET_ENDS)
      fail($sformatf("%s sent %0d packet ends in word %h, more than %0d", side_name(side), ends, word, PACKET_ENDS));
  endtask

  // framing at the receive ports
  task automatic watch_word(int side, logic [127:0] word);
    if (watch_stopped[side])
      return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      if (watch_count[side] == 0) begin
        if (!code_known(dword[5:0])) begin
          watch_stopped[side] = 1;
          watch_bad[side]++;
          return;
        end
        watch_need[side] = packet_length(dword) + 1;
        watch_first[side] = dword;
        watch_crc[side] = 32'hFFFFFFFF;
      end
      if (watch_count[side] < watch_need[side] - 1) begin
        watch_dwords[side][watch_count[side]] = dword;
        watch_crc[side] = crc_step(watch_crc[side], dword);
        watch_count[side]++;
      end else begin
        watch_count[side] = 0;
        if (~watch_crc[side] != dword) begin
          watch_stopped[side] = 1;
          watch_bad[side]++;
          return;
        end
        if (watch_first[side][5:0] == CODE_NOP) begin
          nop_received(side, watch_first[side]);
        end else if (tracking[side]) begin
          automatic int channel = code_channel(watch_first[side][5:0]);
          watch_good[side]++;
          arrived_keys[command_of(watch_dwords[side])] = 1;
          port_packets[side][2 * channel]++;
          if (code_has_data(watch_first[side][5:0]))
            port_packets[side][2 * channel + 1]++;
        end
      end
    end
  endtask

  // LINK-UP PERIODS
  // A side's period starts when its own phy_link_up rises. Words of the far side reach it only on an up
  // path, which needs both sides up, so its transmit and receive views both start there.
  task automatic link_rose(int s);
    tracking[s] = reset_done[s] && rst_n[s];
    sent_init[s] = 0;
    got_init[s] = 0;
    sent_disconnect[s] = 0;
    got_disconnect[s] = 0;
    sent_plain[s] = 0;
    got_plain[s] = 0;
    replay_started[s] = 0;
    for (int k = 0; k < 6; k++) begin
      granted[s][k] = 0;
      consumed[s][k] = 0;
    end
    take_count[s] = 0;
    take_lost[s] = 0;
    watch_count[s] = 0;
    watch_stopped[s] = 0;
  endtask

  // both sides past initialization
  function automatic bit link_settled();
    return link_up == 2'b11 && tracking[0] && tracking[1] && got_plain[0] && got_plain[1] && sent_plain[0] && sent_plain[1] &&
           !init_flag[0] && !init_flag[1];
  endfunction

  // core resets and stop requests
  always @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      if (!rst_n[s]) begin
        tracking[s] = 0;
        init_flag[s] = 1;
        seq_next[s] = 0;
        seq_oldest[s] = 0;
        seq_high[s] = 0;
      end
      if (stop_req[s])
        stop_recent[s] = cycle;
    end

  // DELIVERIES AT THE HUB RECEIVE PORTS
  // A command is taken in the cycle after the ready of its channel was high.
  always @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      if (reset_done[s])
        for (int k = 0; k < 2; k++)
          if (command_valid[s][k] && command_channel[s][2 * k +: 2] < 3 && command_ready_previous[s][command_channel[s][2 * k +: 2]])
            delivered_keys[command_data[s][64 * k +: 64]] = 1;
      command_ready_previous[s] = command_ready[s];
    end

  // PORT RULES OF EACH SIDE
  bit           reset_at_edge [2] = '{0, 0};
  int           edges_since_reset [2] = '{0, 0};
  bit           link_history [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  bit           stop_previous [2] = '{0, 0};
  bit           stop_two_back [2] = '{0, 0};
  bit           stream_open [2][3];             // the last beat taken on the stream left a packet open
  bit           stream_ready_previous [2][3];
  bit           retrain_previous [2] = '{0, 0};
  bit           tx_valid_previous [2] = '{0, 0};
  bit           tx_ready_one_back [2] = '{0, 0};
  bit           tx_ready_two_back [2] = '{0, 0};
  logic [127:0] tx_data_previous [2];
  bit           stop_ack_previous [2] = '{0, 0};
  bit           core_ready_previous [2] = '{0, 0};
  int           open_checks [2] = '{0, 0};     // cycles in which an open stream's ready was checked
  int           open_full [2] = '{0, 0};       // cycles not checked, since the stream's queue may be full
  int           link_low_cycles [2] = '{0, 0};

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      automatic bit link_low_long = !link_history[s][0] && !link_history[s][1] && !link_history[s][2];
      automatic bit link_high_long = link_history[s][0] && link_history[s][1] && link_history[s][2];
      automatic bit any_ready = posted_ready[s] || nonposted_ready[s] || response_ready[s];
      automatic bit stream_valid [3] = '{posted_valid[s], nonposted_valid[s], response_valid[s]};
      automatic bit stream_ready [3] = '{posted_ready[s], nonposted_ready[s], response_ready[s]};
      automatic logic [3:0] stream_end [3] = '{posted_end[s], nonposted_end[s], response_end[s]};
      automatic logic [127:0] stream_data [3] = '{posted_data[s], nonposted_data[s], response_data[s]};
      automatic bit stopped = stop_previous[s] && stop_two_back[s];
      automatic bit room = tracking[s] && core_ready[s] && core_ready_previous[s] && packets_held(s) <= ROOM_PACKETS;
      edges_since_reset[s] = rst_n[s] ? edges_since_reset[s] + 1 : 0;
      link_low_cycles[s] = link_up[s] ? 0 : link_low_cycles[s] + 1;
      if (reset_done[s]) begin
        if (reset_at_edge[s]) begin
          if (any_ready || command_valid[s] != 0 || read_data_valid[s])
            fail($sformatf("%s: hub_tx ready, hub_rx_command_valid or hub_rx_read_data_valid high while rst_n is low", side_name(s)));
          if (stop_ack[s] || core_ready[s] || tx_valid[s] || park[s])
            fail($sformatf("%s: hub_stop_ack, hub_core_ready, phy_tx_valid or phy_park high while rst_n is low", side_name(s)));
        end
        if (edges_since_reset[s] == 3 && core_ready[s])
          fail($sformatf("%s: hub_core_ready high before the third rising edge after rst_n rose", side_name(s)));
        if (edges_since_reset[s] >= 4 && !core_ready[s])
          fail($sformatf("%s: hub_core_ready low %0d edges after rst_n rose", side_name(s), edges_since_reset[s] - 1));
        if (!core_ready[s] && (any_ready || command_valid[s] != 0))
          fail($sformatf("%s: hub_tx ready or hub_rx_command_valid high while hub_core_ready is low", side_name(s)));
        // Ports are registered at the edge, so an input reaches an output two cycles later at the earliest.
        // Ready under stop lets a stream finish its open packet, and it never follows a ready cycle,
        // because the block cannot yet know whether the beat taken in that cycle ended the packet. With
        // retry room it is high in every other cycle until the packet ends. It stays low a second cycle
        // only while the stream's queue of six beats may be full.
        for (int c = 0; c < 3; c++) begin
          automatic int queued = queue_bound(s, c);
          automatic bit applies = stopped && stream_open[s][c] && room;
          if (stopped && stream_ready[c] && !stream_open[s][c])
            fail($sformatf("%s: hub_tx ready of channel %0d high two cycles after hub_stop_req rose, with no packet open on the stream",
                           side_name(s), c));
          else if (stopped && stream_ready[c] && stream_ready_previous[s][c])
            fail($sformatf("%s: hub_tx ready of channel %0d high in two cycles in a row while hub_stop_req is high", side_name(s), c));
          else if (applies && queued < QUEUE_BEATS && !stream_ready[c] && !stream_ready_previous[s][c])
            fail($sformatf("%s: hub_tx ready of channel %0d low in two cycles in a row while hub_stop_req is high, with a packet open, %0d packets held and at most %0d beats queued",
                           side_name(s), c, packets_held(s), queued));
          open_checks[s] += applies && queued < QUEUE_BEATS;
          open_full[s] += applies && queued >= QUEUE_BEATS;
        end

        if (tx_valid[s] && link_low_long)
          fail($sformatf("%s: phy_tx_valid high three cycles after phy_link_up fell", side_name(s)));
        if (tx_valid[s] && park[s])
          fail($sformatf("%s: phy_tx_valid high while phy_park is high", side_name(s)));
        if (park[s] != stop_ack[s])
          fail($sformatf("%s: phy_park and hub_stop_ack differ", side_name(s)));
        if (park[s] && !stop_req[s] && !stop_previous[s] && !stop_two_back[s])
          fail($sformatf("%s: phy_park high while hub_stop_req is low", side_name(s)));
        if (tx_valid[s] && retrain[s])
          fail($sformatf("%s: phy_tx_valid high while phy_retrain is high", side_name(s)));
        if (tx_valid_previous[s] && !tx_ready_two_back[s] && tx_valid[s] && link_history[s][0] && tx_data[s] != tx_data_previous[s])
          fail($sformatf("%s: phy_tx_data changed before it was taken (%h to %h)", side_name(s), tx_data_previous[s], tx_data[s]));
        if (retrain[s] && link_low_long && !reset_at_edge[s])
          fail($sformatf("%s: phy_retrain high while phy_link_up has been low for three cycles", side_name(s)));
        if (!retrain[s] && retrain_previous[s] && link_high_long && rst_n[s])
          fail($sformatf("%s: phy_retrain fell while phy_link_up was still high", side_name(s)));

        // park exchange
        if (stop_ack[s] && !stop_ack_previous[s] && !(tracking[s] && sent_disconnect[s] && got_disconnect[s]))
          fail($sformatf("%s raised hub_stop_ack with a disconnect nop sent %0d and a good one received %0d in this link-up period",
                         side_name(s), sent_disconnect[s], got_disconnect[s]));
        if (stop_ack[s] && link_low_cycles[s] > 4)
          fail($sformatf("%s holds hub_stop_ack %0d cycles after phy_link_up fell", side_name(s), link_low_cycles[s]));
      end
      if (!rst_n[s] || !core_ready[s])
        hub_queues_cleared(s);
      for (int c = 0; c < 3; c++) begin
        if (stream_valid[c] && stream_ready[c])
          stream_open[s][c] = stream_end[c] == 0;
        if (reset_done[s] && rst_n[s] && core_ready[s] && stream_valid[c] && stream_ready[c])
          hub_beat_taken(s, c, stream_data[c], stream_end[c]);
        if (!core_ready[s])
          stream_open[s][c] = 0;
        stream_ready_previous[s][c] = stream_ready[c];
      end
      stop_two_back[s] = stop_previous[s];
      stop_previous[s] = stop_req[s];
      retrain_previous[s] = retrain[s];
      tx_valid_previous[s] = tx_valid[s];
      tx_data_previous[s] = tx_data[s];
      tx_ready_two_back[s] = tx_ready_one_back[s];
      tx_ready_one_back[s] = tx_ready[s];
      stop_ack_previous[s] = stop_ack[s];
      core_ready_previous[s] = core_ready[s];
      reset_at_edge[s] = !rst_n[s];
      link_history[s][2] = link_history[s][1];
      link_history[s][1] = link_history[s][0];
      link_history[s][0] = link_up[s];
    end
  end

  // DRAIN BEFORE PARK
  // Checked at the falling edge, after the PHY model has marked the words of the rising edge, so an
  // exchange seen at the wires in cycle t is seen here from cycle t + 1 on. The drain starts after the
  // exchange and phy_tx_valid is high in state 6 until then, which leaves it low for exactly 15 cycles
  // before hub_stop_ack rises.
  localparam int DRAIN_CYCLES = 15;
  longint       falling_edges = 0;
  longint       exchange_seen [2] = '{-1, -1};
  int           valid_low_cycles [2] = '{0, 0};
  bit           drain_ack_previous [2] = '{0, 0};

  always @(negedge clk)
    for (int s = 0; s < 2; s++) begin
      if (s == 0)
        falling_edges++;
      if (!(tracking[s] && sent_disconnect[s] && got_disconnect[s]))
        exchange_seen[s] = -1;
      else if (exchange_seen[s] < 0)
        exchange_seen[s] = falling_edges;
      if (reset_done[s] && stop_ack[s] && !drain_ack_previous[s]) begin
        if (exchange_seen[s] >= 0 && falling_edges - exchange_seen[s] < longint'(DRAIN_CYCLES))
          fail($sformatf("%s raised hub_stop_ack %0d cycles after its disconnect exchange, expected at least %0d for the drain",
                         side_name(s), falling_edges - exchange_seen[s] + 1, DRAIN_CYCLES + 1));
        if (valid_low_cycles[s] != DRAIN_CYCLES)
          fail($sformatf("%s raised hub_stop_ack after %0d cycles with phy_tx_valid low, expected a drain of %0d", side_name(s),
                         valid_low_cycles[s], DRAIN_CYCLES));
      end
      valid_low_cycles[s] = tx_valid[s] ? 0 : valid_low_cycles[s] + 1;
      drain_ack_previous[s] = stop_ack[s];
    end

  // LOSS WINDOWS
  // While the window of a side is open, every packet its hub has given may be lost. The bench lists
  // them to find afterwards which were.
  bit           loss_open [2] = '{0, 0};
  packet        lossable [$];

  task automatic mark_lossable(int side);
    for (int c = 0; c < 3; c++) begin
      packet_queue queue = issued(side, c);
      foreach (queue.items[i])
        if (!queue.items[i].may_be_lost) begin
          queue.items[i].may_be_lost = 1;
          lossable.push_back(queue.items[i]);
        end
    end
  endtask

  always @(negedge clk)
    for (int s = 0; s < 2; s++)
      if (loss_open[s])
        mark_lossable(s);
