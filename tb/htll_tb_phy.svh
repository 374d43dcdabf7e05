  // PHY MODEL
  // Direction 0 carries words from the design to the far end, direction 1 the other way.
  longint       cycle;
  int           phase [2] = '{0, 5};
  bit           ready_always;                  // ready every cycle instead of 8 in 11
  int           up_delay = 24;
  int           down_delay;                    // cycles of a retrain request before the link goes down
  int           retrain_cycles;
  bit           hold_ready [2];                // ready low in every cycle
  int           burst_max [2];                 // ready also low in bursts of 2 to this many cycles, 0 for none
  int           burst_left [2];                // cycles left in the current burst or gap
  bit           burst_low [2];
  bit           force_down;
  int           quiet_cycles;
  bit           ready_previous [2];
  int           corrupt_kind [2];              // one of the kinds below
  int           corrupt_bit [2] = '{12, 12};
  logic [31:0]  corrupted_dword [2];           // the last corrupted dword as sent
  int           corruptions [2];
  int           link_falls;

  // DELAY LINE
  // A word taken at edge t reaches the receiver's port at edge t + link_delay - 1 and is sampled at
  // t + link_delay. The delay is changed only while the link is down.
  localparam int FLIGHT_SLOTS = 256;
  int           link_delay [2] = '{LINK_LATENCY, LINK_LATENCY};
  bit           flight_valid [2][FLIGHT_SLOTS];
  logic [127:0] flight_data [2][FLIGHT_SLOTS];
  logic [3:0]   flight_disconnect [2][FLIGHT_SLOTS];   // lanes that start a disconnect nop
  int           flight_serial [2][FLIGHT_SLOTS];       // disconnect nops taken in this direction so far
  int           flight_head [2];
  bit           corrupt_parked [2];            // corrupt the disconnect nops in flight once the sender parks
  int           parked_corruptions [2];        // ... while the other end held no good one

  // WORDS PLACED AT THE DESIGN'S RECEIVE PORT
  // A test can put a word on phy_rx_data in a chosen cycle, for example ahead of anything the far end
  // could deliver after a link drop. The far end's own words must not arrive in that cycle.
  logic [127:0] placed_data [$];
  longint       placed_cycle [$];

  initial begin
    automatic int delay;
    if ($value$plusargs("link_delay=%d", delay))
      link_delay = '{delay, delay};
    if (link_delay[0] < 2 || link_delay[0] >= FLIGHT_SLOTS)
      fail($sformatf("link delay %0d outside 2 to %0d", link_delay[0], FLIGHT_SLOTS - 1));
  end

  localparam int CORRUPT_NONE    = 0;
  localparam int CORRUPT_ANY     = 1;
  localparam int CORRUPT_NOP     = 2;
  localparam int CORRUPT_DATA    = 3;
  localparam int CORRUPT_COMMAND = 4;
  localparam int CORRUPT_DISCONNECT = 5;
  localparam int CORRUPT_FILL    = 6;          // a fill dword, lane chosen by the bit number
  localparam int CORRUPT_AFTER_FILL = 7;       // the command at lane 0 after a word that ended in fill

  function automatic bit ready_pattern(int side, longint at);
    return ready_always || ((at + phase[side]) * 8) % 11 < 8;
  endfunction

  // LINK UNITS
  // At one packet end per word a nop may carry one or two extra dwords (bits 29:28), and fill stands
  // directly after an end and runs to lane 3. Returns 0 for a first dword that starts no unit.
  function automatic int unit_length(logic [31:0] first);
    if (!code_known(first[5:0]))
      return 0;
    if (PACKET_ENDS == 1 && first[5:0] == CODE_NOP)
      return first[29:28] == 2'd3 ? 0 : packet_length(first) + 1 + int'(first[29:28]);
    return packet_length(first) + 1;
  endfunction

  // Only asked where a unit would start, so a lane above 0 follows an end in the same word.
  function automatic bit fill_at(logic [127:0] word, int lane);
    return PACKET_ENDS == 1 && lane > 0 && word[32 * lane +: 32] == FILL_DWORD;
  endfunction

  function automatic bit fill_to_end(logic [127:0] word, int lane);
    for (int rest = lane; rest < 4; rest++)
      if (word[32 * rest +: 32] != FILL_DWORD)
        return 0;
    return 1;
  endfunction

  function automatic int shortest_nop(int lane);
    return lane == 1 ? 4 : lane == 2 ? 3 : 2;
  endfunction

  // STREAM MONITORS
  int           monitor_need [2];
  int           monitor_count [2];
  bit           monitor_nop [2];
  bit           monitor_useful [2];
  bit           monitor_pending [2];           // a lengthened nop whose news is in its first extra dword
  bit           monitor_data [2];
  int           monitor_command [2];
  int           monitor_last_ack [2];
  bit           monitor_lost [2];
  longint       monitor_packets [2];           // sequenced packets seen, good or not

  // line rate of the design's transmit words
  bit           measure_rate;
  longint       rate_words;
  longint       rate_full_words;
  bit           rate_held;                     // a word that ends in a lengthened nop waits for the next
  bit           rate_held_measured;
  int           rate_held_useful;
  int           rate_held_waiting;
  longint       fill_words [2];                // words taken with fill, by direction
  longint       lengthened_nops [2];

  // ack latency
  bit           probe_armed;
  bit           probe_waiting;
  longint       probe_cycle;
  int           probe_ack;
  int           near_last_ack = -1;
  int           ack_latency_max = -1;
  int           ack_latency_last;

  // word appearance at the design's transmit port
  bit           near_valid_previous;
  bit           near_taken_previous;
  longint       near_appear;

  function automatic string end_name(int side);
    if (side == 0)
      return "near";
    return "far";
  endfunction

  // TRANSMIT FRAMING AS TAKEN
  // Kept apart from the port monitors, which see a direction's words later or earlier than the PHY takes them.
  int           take_need [2];
  int           take_count [2];
  bit           take_data [2];
  int           take_command [2];
  logic [31:0]  take_first [2];
  bit           take_lost [2];
  int           take_fill_lane [2];            // lane where fill began in the last word taken, 0 for none
  int           disconnect_takes [2];

  // LINK EXCHANGES
  // End e transmits in direction e. Each flag holds for the current link-up period.
  // A packet already in an end's transmit pipeline when an init nop arrives may still leave; the ack
  // path is eight cycles long, and twice that is allowed.
  localparam int INIT_REPLY_CYCLES = 16;
  bit           sent_init [2];
  bit           init_done [2];                 // a non-init nop or a packet followed the end's init nops
  bit           sent_disconnect [2];
  bit           got_init [2];                  // a good init nop reached the end's receive port
  longint       got_init_cycle [2];
  bit           init_reply_missed [2];         // reported once a link-up period
  bit           got_disconnect [2];
  bit           disconnect_open [2];           // a disconnect nop taken, with no retrain request or link fall since
  longint       disconnect_open_cycle [2];
  longint       late_inits [2];                // good init nops that reached an end after it finished initializing
  bit           stop_ack_previous [2];
  int           link_low_cycles;

  // RECEIVE PORT WATCH
  // Delineates and checks the CRC of what reaches each end, and stops at a bad packet as the receiver does.
  int           watch_need [2];
  int           watch_count [2];
  logic [31:0]  watch_first [2];
  logic [31:0]  watch_crc [2];
  bit           watch_stopped [2];
  longint       watch_packets [2];
  longint       rx_commands [3];               // good commands at the design since its core reset, by channel

  // data of two packets in one word at the design's receive port
  longint       words_two_data_one_channel;
  longint       words_two_first_data_one_channel;
  longint       words_two_data_two_channels;

  // a posted and a non-posted command in one word at the design's receive port
  bit           pair_window;
  longint       pair_words;
  longint       pair_words_same_parity;

  // link falls in the middle of a packet of the design
  longint       falls_in_hub_packet;
  longint       falls_in_hub_stall;
  longint       falls_in_link_packet;

  task automatic monitor_reset();
    for (int d = 0; d < 2; d++) begin
      monitor_count[d] = 0;
      monitor_need[d] = 0;
      monitor_last_ack[d] = -1;
      monitor_lost[d] = 0;
      take_count[d] = 0;
      take_need[d] = 0;
      take_lost[d] = 0;
      take_fill_lane[d] = 0;
      monitor_pending[d] = 0;
      disconnect_takes[d] = 0;
      sent_init[d] = 0;
      init_done[d] = 0;
      sent_disconnect[d] = 0;
      got_init[d] = 0;
      init_reply_missed[d] = 0;
      got_disconnect[d] = 0;
      disconnect_open[d] = 0;
      watch_count[d] = 0;
      watch_stopped[d] = 0;
    end
    rate_held = 0;
  endtask

  // Classifies each dword of a word taken by the PHY; returns the first lane of the kind.
  function automatic int lanes_of_kind(int direction, logic [127:0] word, int kind);
    int need = take_need[direction];
    int count = take_count[direction];
    bit data = take_data[direction];
    int command_length = take_command[direction];
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      bit start = count == 0;
      if (start && fill_at(word, lane))
        return kind == CORRUPT_FILL ? lane + corrupt_bit[direction] % (4 - lane) : -1;
      if (start) begin
        if (unit_length(dword) == 0)
          return kind == CORRUPT_ANY ? lane : -1;
        need = unit_length(dword);
        data = code_has_data(dword[5:0]);
        command_length = command_dwords(dword[5:0]);
      end
      case (kind)
        CORRUPT_ANY:     return lane;
        CORRUPT_NOP:     if (start && dword[5:0] == CODE_NOP) return lane;
        CORRUPT_DATA:    if (data && count >= command_length && count < need - 1) return lane;
        CORRUPT_COMMAND: if (start && dword[5:0] != CODE_NOP) return lane;
        CORRUPT_DISCONNECT: if (start && dword[5:0] == CODE_NOP && dword[7]) return lane;
        CORRUPT_AFTER_FILL: if (start && lane == 0 && take_fill_lane[direction] > 0 && dword[5:0] != CODE_NOP) return lane;
        default:         ;
      endcase
      count++;
      if (count == need)
        count = 0;
    end
    return -1;
  endfunction

  function automatic logic [3:0] disconnect_lanes(int direction, logic [127:0] word);
    logic [3:0] lanes = 0;
    int count = take_count[direction];
    int need = take_need[direction];
    if (take_lost[direction])
      return 0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      if (count == 0) begin
        if (fill_at(word, lane) || unit_length(dword) == 0)
          return lanes;
        need = unit_length(dword);
        lanes[lane] = dword[5:0] == CODE_NOP && dword[7];
      end
      count++;
      if (count == need)
        count = 0;
    end
    return lanes;
  endfunction

  // The sender's placement at one packet end per word: fill only ahead of a packet that would
  // otherwise end beside the end before it, and nops of 4 dwords or of the shortest length for their lane.
  function automatic void check_unit_start(int direction, int lane, logic [31:0] dword);
    int length = unit_length(dword);
    if (lane == 0 && take_fill_lane[direction] > 0 && (dword[5:0] == CODE_NOP || take_fill_lane[direction] + length > 4))
      fail($sformatf("%s end sent fill from lane %0d ahead of %h, which needed none", end_name(direction),
                     take_fill_lane[direction], dword));
    if (lane == 0)
      take_fill_lane[direction] = 0;
    if (dword[5:0] == CODE_NOP) begin
      lengthened_nops[direction] += length > 2;
      if (dword[31:30] != 0)
        fail($sformatf("%s end sent nop %h with bits 31:30 set", end_name(direction), dword));
      if (length != 4 && length != shortest_nop(lane))
        fail($sformatf("%s end sent a nop of %0d dwords at lane %0d (%h)", end_name(direction), length, lane, dword));
    end
  endfunction

  // Advances the framing of a direction over a taken word, with the word as sent.
  task automatic take_word(int direction, logic [127:0] word);
    int ends = 0;
    if (take_lost[direction])
      return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      if (take_count[direction] == 0 && fill_at(word, lane)) begin
        if (!fill_to_end(word, lane)) begin
          take_lost[direction] = 1;
          fail($sformatf("%s end sent fill from lane %0d that does not run to lane 3 in %h", end_name(direction), lane, word));
        end
        take_fill_lane[direction] = lane;
        fill_words[direction]++;
        return;
      end
      if (take_count[direction] == 0) begin
        if (!code_known(dword[5:0])) begin
          take_lost[direction] = 1;
          fail($sformatf("%s end sent unknown code %b at lane %0d of %h", end_name(direction), dword[5:0], lane, word));
          return;
        end
        if (unit_length(dword) == 0) begin
          take_lost[direction] = 1;
          fail($sformatf("%s end sent nop %h with bits 29:28 of 3", end_name(direction), dword));
          return;
        end
        // A disconnect nop ends the sequenced packets of its link-up period, unless a retrain comes first
        if (dword[5:0] != CODE_NOP && disconnect_open[direction]) begin
          disconnect_open[direction] = 0;
          fail($sformatf("%s end sent sequenced packet %h %0d cycles after a disconnect nop, with no phy_retrain or fall of phy_link_up between",
                         end_name(direction), dword, cycle - disconnect_open_cycle[direction]));
        end
        take_need[direction] = unit_length(dword);
        take_data[direction] = code_has_data(dword[5:0]);
        take_command[direction] = command_dwords(dword[5:0]);
        take_first[direction] = dword;
        if (PACKET_ENDS == 1)
          check_unit_start(direction, lane, dword);
      end else if (PACKET_ENDS == 1 && take_first[direction][5:0] == CODE_NOP) begin
        if (take_count[direction] == 1 && take_need[direction] > 2 && dword[31:12] != 0)
          fail($sformatf("%s end sent a nop whose first extra dword %h has bits 31:12 set", end_name(direction), dword));
        if (take_count[direction] == 2 && take_need[direction] > 3 && dword != 0)
          fail($sformatf("%s end sent a nop whose second extra dword %h is not zero", end_name(direction), dword));
      end
      take_count[direction]++;
      if (take_count[direction] == take_need[direction]) begin
        automatic logic [31:0] first = take_first[direction];
        take_count[direction] = 0;
        ends++;
        if (PACKET_ENDS == 1 && ends > 1)
          fail($sformatf("%s end sent %0d packet ends in word %h", end_name(direction), ends, word));
        if (first[5:0] == CODE_NOP && first[6]) begin
          if (init_done[direction])
            fail($sformatf("%s end sent an init nop after it had finished initializing in this link-up period",
                           end_name(direction)));
          sent_init[direction] = 1;
        end else if (sent_init[direction]) begin
          init_done[direction] = 1;
        end else if (first[5:0] != CODE_NOP && got_init[direction] && cycle - got_init_cycle[direction] > INIT_REPLY_CYCLES &&
                     !init_reply_missed[direction]) begin
          init_reply_missed[direction] = 1;
          fail($sformatf("%s end sent a packet %0d cycles after an init nop reached it, without an init nop in reply",
                         end_name(direction), cycle - got_init_cycle[direction]));
        end
        if (first[5:0] == CODE_NOP && first[7]) begin
          sent_disconnect[direction] = 1;
          disconnect_takes[direction]++;
          if (!disconnect_open[direction])
            disconnect_open_cycle[direction] = cycle;
          disconnect_open[direction] = 1;
        end
      end
    end
  endtask

  // Watches what reaches the receive port of one end.
  task automatic watch_word(int side, logic [127:0] word);
    int          data_packet [3][4];         // packet of each data dword in the word, by channel
    bit          first_data [3][4];
    int          data_dwords [3];
    int          ended_entry [3];
    int          ends;
    data_dwords = '{0, 0, 0};
    ended_entry = '{-1, -1, -1};
    ends = 0;
    if (watch_stopped[side])
      return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      logic [31:0] first;
      if (watch_count[side] == 0 && fill_at(word, lane)) begin
        if (!fill_to_end(word, lane)) begin
          watch_stopped[side] = 1;
          return;
        end
        break;
      end
      if (watch_count[side] == 0) begin
        if (unit_length(dword) == 0) begin
          watch_stopped[side] = 1;
          return;
        end
        watch_need[side] = unit_length(dword);
        watch_first[side] = dword;
        watch_crc[side] = 32'hFFFFFFFF;
        watch_packets[side]++;
      end
      first = watch_first[side];
      if (watch_count[side] < watch_need[side] - 1) begin
        watch_crc[side] = crc_step(watch_crc[side], dword);
        if (code_has_data(first[5:0]) && watch_count[side] >= command_dwords(first[5:0])) begin
          automatic int channel = code_channel(first[5:0]);
          data_packet[channel][data_dwords[channel]] = int'(watch_packets[side]);
          first_data[channel][data_dwords[channel]] = watch_count[side] == command_dwords(first[5:0]);
          data_dwords[channel]++;
        end
      end
      watch_count[side]++;
      if (watch_count[side] == watch_need[side]) begin
        watch_count[side] = 0;
        ends++;
        if (PACKET_ENDS == 1 && ends > 1) begin
          watch_stopped[side] = 1;
          return;
        end
        if (~watch_crc[side] != dword) begin
          watch_stopped[side] = 1;
          return;
        end
        if (first[5:0] == CODE_NOP) begin
          if (first[6]) begin
            if (init_done[side])
              late_inits[side]++;
            if (!got_init[side])
              got_init_cycle[side] = cycle;
            got_init[side] = 1;
          end
          if (first[7])
            got_disconnect[side] = 1;
        end else if (side == 0) begin
          automatic int channel = code_channel(first[5:0]);
          ended_entry[channel] = int'(rx_commands[channel] % class_size(2 * channel));
          rx_commands[channel]++;
        end
      end
    end
    if (side != 0)
      return;

    // two packets' data in one word
    begin
      int channels_with_data = 0;
      for (int c = 0; c < 3; c++) begin
        bit two = 0;
        bit two_first = 0;
        channels_with_data += data_dwords[c] > 0;
        for (int i = 1; i < data_dwords[c]; i++)
          if (data_packet[c][i] != data_packet[c][0]) begin
            two = 1;
            two_first = first_data[c][0] && first_data[c][i];
          end
        words_two_data_one_channel += two;
        words_two_first_data_one_channel += two_first;
      end
      words_two_data_two_channels += channels_with_data >= 2;
    end

    // Entry i of a queue is in macro i mod 2 by the plan, so equal parity puts both writes on one macro.
    if (pair_window && ended_entry[POSTED] >= 0 && ended_entry[NONPOSTED] >= 0) begin
      pair_words++;
      pair_words_same_parity += ended_entry[POSTED] % 2 == ended_entry[NONPOSTED] % 2;
      $display("pair %0t: posted entry %0d and non-posted entry %0d in one word", $realtime, ended_entry[POSTED],
               ended_entry[NONPOSTED]);
    end
  endtask

  // Corrupts every disconnect nop still in flight from a parked end.
  task automatic corrupt_flight_disconnects(int direction);
    int flipped = 0;
    bit last_in_flight = 0;
    for (int age = 0; age < link_delay[direction] - 1; age++) begin
      automatic int slot = (flight_head[direction] - 1 - age + FLIGHT_SLOTS) % FLIGHT_SLOTS;
      if (flight_valid[direction][slot] && flight_disconnect[direction][slot] != 0) begin
        if (flight_serial[direction][slot] == disconnect_takes[direction])
          last_in_flight = 1;
        for (int lane = 0; lane < 4; lane++)
          if (flight_disconnect[direction][slot][lane]) begin
            flight_data[direction][slot][32 * lane + 12] = ~flight_data[direction][slot][32 * lane + 12];
            flipped++;
          end
      end
    end
    $display("PHY %0t: %0d disconnect nops in flight toward the %s end corrupted after the sender parked (last one in flight %0d, other end had a good one %0d)",
             $realtime, flipped, end_name(1 - direction), last_in_flight, got_disconnect[1 - direction]);
    if (flipped > 0) begin
      corruptions[direction]++;
      parked_corruptions[direction] += last_in_flight && !got_disconnect[1 - direction];
    end
  endtask

  // Fill counts as empty. A lengthened nop that starts at lane 3 has its news in the next word, so
  // the rate of that word is settled with the next one.
  task automatic monitor_word(int direction, logic [127:0] word, longint appear);
    int useful = 0;
    int waiting = 0;                           // lanes of a lengthened nop whose news is not yet known
    if (monitor_lost[direction])
      return;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] dword = word[32 * lane +: 32];
      if (monitor_count[direction] == 0 && fill_at(word, lane)) begin
        if (!fill_to_end(word, lane)) begin
          monitor_lost[direction] = 1;
          return;
        end
        break;
      end
      if (monitor_count[direction] == 0) begin
        if (unit_length(dword) == 0) begin
          monitor_lost[direction] = 1;
          return;
        end
        monitor_need[direction] = unit_length(dword);
        monitor_nop[direction] = dword[5:0] == CODE_NOP;
        monitor_data[direction] = code_has_data(dword[5:0]);
        monitor_command[direction] = command_dwords(dword[5:0]);
        monitor_useful[direction] = 1;
        if (monitor_nop[direction]) begin
          monitor_pending[direction] = monitor_need[direction] > 2;
          monitor_useful[direction] = monitor_last_ack[direction] < 0 || monitor_last_ack[direction] != int'(dword[15:8]) ||
                                      dword[27:16] != 0;
          monitor_last_ack[direction] = int'(dword[15:8]);
          if (direction == 0) begin
            if (probe_waiting && int'(dword[15:8]) != probe_ack) begin
              ack_latency_last = int'(appear - probe_cycle);
              if (ack_latency_last > ack_latency_max)
                ack_latency_max = ack_latency_last;
              probe_waiting = 0;
            end
            near_last_ack = int'(dword[15:8]);
          end
        end
      end else if (monitor_pending[direction] && monitor_count[direction] == 1) begin
        // bits 3:2 of the freed counts
        monitor_pending[direction] = 0;
        monitor_useful[direction] |= dword[11:0] != 0;
        useful += monitor_useful[direction] ? waiting : 0;
        waiting = 0;
        if (direction == 0 && rate_held) begin
          rate_held = 0;
          if (rate_held_measured) begin
            rate_words++;
            rate_full_words += rate_held_useful + (monitor_useful[direction] ? rate_held_waiting : 0) == 4;
          end
        end
      end
      monitor_count[direction]++;
      if (monitor_pending[direction])
        waiting++;
      else
        useful += monitor_useful[direction];
      if (monitor_count[direction] == monitor_need[direction]) begin
        monitor_count[direction] = 0;
        monitor_packets[direction] += !monitor_nop[direction];
        if (direction == 1 && !monitor_nop[direction] && probe_armed) begin
          probe_armed = 0;
          probe_waiting = 1;
          probe_cycle = cycle;
          probe_ack = near_last_ack;
        end
      end
    end
    if (direction == 0 && waiting > 0) begin
      rate_held = 1;
      rate_held_measured = measure_rate;
      rate_held_useful = useful;
      rate_held_waiting = waiting;
    end else if (direction == 0 && measure_rate) begin
      rate_words++;
      rate_full_words += useful == 4;
    end
  endtask

  always @(posedge clk) begin
    bit           taken [2];
    logic [127:0] word [2];
    bit           tx_valid [2];
    logic [127:0] tx_data [2];
    bit           retrain;
    bit           link_next;
    cycle++;
    tx_valid[0] = near_tx_valid;
    tx_data[0] = near_tx_data;
    tx_valid[1] = far_tx_valid;
    tx_data[1] = far_tx_data;

    // appearance of a new word at the design's port
    if (near_tx_valid && (!near_valid_previous || near_taken_previous))
      near_appear = cycle;
    near_valid_previous = near_tx_valid;

    // words delivered to each end, seen at its port
    if (near_rx_valid && link_up) begin
      monitor_word(1, near_rx_data, cycle);
      watch_word(0, near_rx_data);
    end
    if (far_rx_valid && link_up)
      watch_word(1, far_rx_data);

    // a parked end's last disconnect nops, still in flight
    for (int d = 0; d < 2; d++)
      if (corrupt_parked[d] && (d == 0 ? near_stop_ack : far_stop_ack)) begin
        corrupt_parked[d] = 0;
        corrupt_flight_disconnects(d);
      end

    // retrain request or link fall after a disconnect nop
    if (!link_up)
      disconnect_open = '{0, 0};
    if (near_retrain === 1'b1 && near_reset_done)
      disconnect_open[0] = 0;
    if (far_retrain === 1'b1)
      disconnect_open[1] = 0;

    for (int d = 0; d < 2; d++) begin
      automatic logic [3:0] disconnect = 0;
      taken[d] = link_up && tx_valid[d] && ready_previous[d];
      word[d] = tx_data[d];
      if (taken[d]) begin
        automatic int lane = -1;
        if (d == 0)
          monitor_word(0, word[d], near_appear);
        if (corrupt_kind[d] != CORRUPT_NONE)
          lane = lanes_of_kind(d, word[d], corrupt_kind[d]);
        disconnect = disconnect_lanes(d, word[d]);
        take_word(d, word[d]);
        if (lane >= 0) begin
          corrupted_dword[d] = word[d][32 * lane +: 32];
          word[d][32 * lane + corrupt_bit[d]] = ~word[d][32 * lane + corrupt_bit[d]];
          corrupt_kind[d] = CORRUPT_NONE;
          corruptions[d]++;
          $display("PHY %0t: bit %0d of lane %0d flipped toward the %s end", $realtime, corrupt_bit[d], lane, d == 0 ? "far" : "near");
        end
      end
      flight_valid[d][flight_head[d]] = taken[d];
      flight_data[d][flight_head[d]] = word[d];
      flight_disconnect[d][flight_head[d]] = disconnect;
      flight_serial[d][flight_head[d]] = disconnect_takes[d];
      flight_head[d] = (flight_head[d] + 1) % FLIGHT_SLOTS;
    end
    near_taken_previous = taken[0];

    // deliver after the link delay
    begin
      automatic int near_slot = (flight_head[1] - link_delay[1] + FLIGHT_SLOTS) % FLIGHT_SLOTS;
      automatic int far_slot = (flight_head[0] - link_delay[0] + FLIGHT_SLOTS) % FLIGHT_SLOTS;
      near_rx_valid <= flight_valid[1][near_slot] && link_up;
      near_rx_data <= flight_data[1][near_slot];
      far_rx_valid <= flight_valid[0][far_slot] && link_up;
      far_rx_data <= flight_data[0][far_slot];
    end

    // placed words
    if (placed_cycle.size() > 0 && placed_cycle[0] <= cycle) begin
      automatic int near_slot = (flight_head[1] - link_delay[1] + FLIGHT_SLOTS) % FLIGHT_SLOTS;
      if (placed_cycle[0] < cycle || !link_up)
        fail($sformatf("word %h placed for cycle %0d could not be given (cycle %0d, link %0d)", placed_data[0],
                       placed_cycle[0], cycle, link_up));
      else if (flight_valid[1][near_slot])
        fail($sformatf("word %h placed for cycle %0d meets a word of the far end", placed_data[0], cycle));
      near_rx_valid <= link_up;
      near_rx_data <= placed_data[0];
      void'(placed_data.pop_front());
      void'(placed_cycle.pop_front());
    end

    // ready bursts, each after a gap of 6 to 14 cycles
    for (int d = 0; d < 2; d++)
      if (burst_max[d] == 0) begin
        burst_low[d] = 0;
        burst_left[d] = 0;
      end else if (burst_left[d] > 0) begin
        burst_left[d]--;
      end else begin
        burst_low[d] = !burst_low[d];
        burst_left[d] = burst_low[d] ? $urandom_range(burst_max[d], 2) - 1 : $urandom_range(14, 6) - 1;
      end

    // link up rule
    retrain = (near_retrain && near_reset_done) || far_retrain;
    retrain_cycles = retrain ? retrain_cycles + 1 : 0;
    link_next = link_up;
    if (link_up) begin
      if (retrain_cycles > down_delay || force_down) begin
        link_up <= 0;
        link_next = 0;
        link_falls++;
        $display("PHY %0t: link down (retrain %0d %0d)", $realtime, near_retrain, far_retrain);
        quiet_cycles = 0;
        for (int d = 0; d < 2; d++)
          for (int slot = 0; slot < FLIGHT_SLOTS; slot++)
            flight_valid[d][slot] = 0;
        near_rx_valid <= 0;
        far_rx_valid <= 0;
        for (int c = 0; c < 3; c++)
          if (hub_near.partial_dwords[c] > 0) begin
            falls_in_hub_packet++;
            falls_in_hub_stall += !(c == POSTED ? near_posted_valid : c == NONPOSTED ? near_nonposted_valid : near_response_valid);
            break;
          end
        falls_in_link_packet += take_count[0] > 0 && take_first[0][5:0] != CODE_NOP;
      end
    end else begin
      quiet_cycles = (retrain || force_down) ? 0 : quiet_cycles + 1;
      if (quiet_cycles >= up_delay) begin
        link_up <= 1;
        link_next = 1;
        monitor_reset();
      end
    end

    // ready for the next cycle
    // Ready is low while the link is down and in its first cycle up, so that no word is taken in the
    // first two cycles of link up. An end sees a fall two cycles late, so after a drop of one or two
    // cycles its port can still hold a word of the old stream then.
    ready_previous[0] = near_tx_ready;
    ready_previous[1] = far_tx_ready;
    near_tx_ready <= ready_pattern(0, cycle + 1) && !hold_ready[0] && !burst_low[0] && link_up && link_next;
    far_tx_ready <= ready_pattern(1, cycle + 1) && !hold_ready[1] && !burst_low[1] && link_up && link_next;
  end

  initial begin
    near_rx_valid = 0;
    far_rx_valid = 0;
    near_tx_ready = 0;
    far_tx_ready = 0;
  end
