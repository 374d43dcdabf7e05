// Transmit arbiter: hub stream queues, far-side credits and packet selection.
module htll_tx_arbiter
  import htll_pkg::*;
#(
  parameter int PACKET_ENDS = 2
) (
  input  logic         clk,
  input  logic         reset,

  // HUB TRANSMIT STREAMS
  input  logic         hub_tx_posted_valid,
  output logic         hub_tx_posted_ready,
  input  logic [127:0] hub_tx_posted_data,
  input  logic [3:0]   hub_tx_posted_end,
  input  logic         hub_tx_nonposted_valid,
  output logic         hub_tx_nonposted_ready,
  input  logic [127:0] hub_tx_nonposted_data,
  input  logic [3:0]   hub_tx_nonposted_end,
  input  logic         hub_tx_response_valid,
  output logic         hub_tx_response_ready,
  input  logic [127:0] hub_tx_response_data,
  input  logic [3:0]   hub_tx_response_end,

  // LINK CONTROL
  input  logic         hub_accept,
  input  logic [1:0]   tx_mode,
  input  logic         credit_add_valid,
  input  logic [23:0]  credit_add,
  input  logic         credit_clear,

  // RETRY ROOM AND REPLAY
  input  logic [7:0]   retry_packets,
  input  logic [9:0]   retry_words,
  input  logic         replay_start,
  input  logic         replay_busy,
  input  logic         replay_beat_valid,
  input  logic [127:0] replay_beat_data,
  input  logic [1:0]   replay_beat_last,
  input  logic         replay_beat_start,
  input  logic         replay_beat_end,
  input  logic [1:0]   replay_beat_channel,
  input  logic         replay_beat_has_data,
  output logic         replay_beat_take,

  // BEAT TO THE FRAMER
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_end,
  output logic [3:0]   beat_start,
  output logic [1:0]   beat_first,
  output logic [1:0]   beat_last,
  output logic         beat_cont,       // lane beat_first continues a packet
  output logic         beat_open,       // lane beat_last does not end its packet
  output logic         beat_replayed,
  input  logic         beat_take,

  // STATUS
  output logic         hub_packet_open,
  output logic         arbiter_idle
);

  localparam int QUEUE_DEPTH = 6;

  // A link word holds at most two CRC dwords whatever the merge, so merged beats are limited only
  // at PACKET_ENDS = 1
  localparam int MERGED_ENDS = PACKET_ENDS == 1 ? 1 : 4;

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    return 3'({2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]});
  endfunction

  function automatic logic [1:0] next_channel(input logic [1:0] channel);
    return channel == 2'd2 ? 2'd0 : channel + 2'd1;
  endfunction

  // CHANNEL QUEUES
  logic [2:0]            hub_valid;
  logic [2:0]            hub_ready;
  logic [2:0][127:0]     hub_data;
  logic [2:0][3:0]       hub_end;
  logic [2:0]            accept;
  logic [2:0]            packet_unfinished;
  logic [2:0]            hub_seen;
  logic [2:0]            port_busy;
  logic [2:0][2:0]       entering_starts;
  logic [2:0][2:0]       entering_words;
  logic [2:0]            head_valid;
  logic [2:0][127:0]     head_data;
  logic [2:0][3:0]       head_end;
  logic [2:0][3:0]       head_start;
  logic [2:0][1:0]       head_first;
  logic [2:0][1:0]       head_last;
  logic [2:0]            head_cont;
  logic [2:0]            head_complete;
  logic [2:0][2:0]       commands;
  logic [2:0][2:0]       data_commands;
  logic [2:0][2:0]       ends;
  logic [2:0][1:0]       first_end;
  logic [2:0]            first_data;
  logic [2:0][2:0]       spare_words;
  logic [2:0]            pop;
  logic [2:0]            trim;
  logic [1:0]            trim_first;

  assign hub_valid = {hub_tx_response_valid, hub_tx_nonposted_valid, hub_tx_posted_valid};
  assign hub_data  = {hub_tx_response_data, hub_tx_nonposted_data, hub_tx_posted_data};
  assign hub_end   = {hub_tx_response_end, hub_tx_nonposted_end, hub_tx_posted_end};

  assign hub_tx_posted_ready    = hub_ready[CH_POSTED];
  assign hub_tx_nonposted_ready = hub_ready[CH_NONPOSTED];
  assign hub_tx_response_ready  = hub_ready[CH_RESPONSE];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    htll_tx_channel #(
      .PACKET_ENDS (PACKET_ENDS),
      .DEPTH       (QUEUE_DEPTH)
    ) u_channel (
      .clk                (clk),
      .reset              (reset),
      .hub_valid          (hub_valid[channel]),
      .hub_ready          (hub_ready[channel]),
      .hub_data           (hub_data[channel]),
      .hub_end            (hub_end[channel]),
      .accept             (accept[channel]),
      .hub_seen           (hub_seen[channel]),
      .port_busy          (port_busy[channel]),
      .entering_starts    (entering_starts[channel]),
      .entering_words     (entering_words[channel]),
      .packet_unfinished  (packet_unfinished[channel]),
      .head_valid         (head_valid[channel]),
      .head_data          (head_data[channel]),
      .head_end           (head_end[channel]),
      .head_start         (head_start[channel]),
      .head_first         (head_first[channel]),
      .head_last          (head_last[channel]),
      .head_cont          (head_cont[channel]),
      .head_complete      (head_complete[channel]),
      .head_commands      (commands[channel]),
      .head_data_commands (data_commands[channel]),
      .head_ends          (ends[channel]),
      .head_first_end     (first_end[channel]),
      .head_first_data    (first_data[channel]),
      .head_spare_words   (spare_words[channel]),
      .pop                (pop[channel]),
      .trim               (trim[channel]),
      .trim_first         (trim_first)
    );
  end

  // RETRY ROOM
  // Taken beats are tracked from the port register until the retry buffer counts them. A beat
  // that leaves for the framer is written one cycle later and appears in retry_packets and
  // retry_words two cycles after that. The room registers use retry_packets and retry_words one
  // cycle late, so a leaving beat stays in the flight counts for three cycles, and acks free room
  // one cycle late. Each queued beat takes one retry word, a merge saves one and a trim costs one,
  // so a beat is counted at one word for each part that cuts at its ends can separate until it
  // leaves whole. Lanes after a beat's last end are empty, so that is at most PACKET_ENDS words.
  //
  // The six words for each packet that can start in a beat bound a packed store, where a 64-byte
  // write starting at dword 3 spans six words. This store takes one word for every piece of a
  // beat, and a packet is started on the link only once its last beat is queued. So a beat needs
  // BEAT_WORDS free words, counted over the words written and owed by beats taken.
  //
  // Every ready channel is assumed to take a beat in this cycle with PACKET_ENDS starts and
  // BEAT_WORDS words. A beat in a port register is counted at the most it can hold, because its own counts
  // are summed and registered only as it leaves, and the counts of beats that left the port
  // registers in the last cycle are added exactly. The room registers hold everything older.
  // Leaving beats and savings are summed a cycle ahead, which holds room back by a cycle.
  localparam int SEQ_LIMIT   = 255;
  localparam int WORD_LIMIT  = 512;
  localparam int BEAT_WORDS  = PACKET_ENDS < 2 ? 2 : PACKET_ENDS;
  localparam int BEAT_STARTS = PACKET_ENDS < 4 ? PACKET_ENDS + 1 : 4;

  logic [8:0]         seq_in_flight;
  logic [9:0]         words_in_flight;
  logic [2:0]         left_starts;
  logic [2:0][2:0]    left_starts_delay;
  logic               left_word;
  logic [1:0]         left_word_delay;
  logic [2:0]         word_saved;
  logic [2:0]         word_saved_delay;
  logic [3:0]         word_returned;      // words that leave the flight count
  logic [4:0]         entered_starts_sum; // counts of the beats that left the port registers
  logic [3:0]         entered_words_sum;
  logic [1:0]         port_count;
  logic [1:0]         ready_count;
  logic signed [11:0] seq_room;           // sequence numbers not outstanding or in flight
  logic signed [11:0] word_room;
  logic signed [11:0] seq_need [3];
  logic signed [11:0] word_need [3];
  logic [2:0]         room_beats;         // beats that fit: bit k for k + 1 beats
  logic [1:0]         room_grants;
  logic [1:0]         grant_rotate;

  assign port_count         = 2'(port_busy[0]) + 2'(port_busy[1]) + 2'(port_busy[2]);
  assign ready_count        = 2'(hub_ready[0]) + 2'(hub_ready[1]) + 2'(hub_ready[2]);
  assign left_starts        = beat_valid && beat_take && !beat_replayed ? count_lanes(beat_start) : 3'd0;
  assign left_word          = beat_valid && beat_take && !beat_replayed;

  always_comb begin
    for (int beats = 1; beats <= 3; beats++) begin
      seq_need[beats - 1]   = 12'(entered_starts_sum) + 12'(port_count) * 12'(BEAT_STARTS) +
                              (12'(ready_count) + 12'(beats)) * 12'(PACKET_ENDS);
      word_need[beats - 1]  = 12'(entered_words_sum) + 12'(port_count) * 12'(BEAT_WORDS) +
                              (12'(ready_count) + 12'(beats)) * 12'(BEAT_WORDS);
      room_beats[beats - 1] = seq_need[beats - 1] <= seq_room && word_need[beats - 1] <= word_room;
    end
    room_grants = room_beats[2] ? 2'd3 : room_beats[1] ? 2'd2 : room_beats[0] ? 2'd1 : 2'd0;
  end

  // With room for fewer than three beats the channels that offer one share it in rotating order
  // from grant_rotate. A channel is accepted when fewer offers than the grants stand ahead of it.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0] nearer;
      logic [1:0] farther;
      logic [1:0] offers_ahead;
      nearer       = 2'((channel + 2) % 3);
      farther      = 2'((channel + 1) % 3);
      offers_ahead = 2'd0;
      if (grant_rotate == nearer)
        offers_ahead = 2'(hub_seen[nearer]);
      else if (grant_rotate == farther)
        offers_ahead = 2'(hub_seen[nearer]) + 2'(hub_seen[farther]);
      accept[channel] = (hub_accept || packet_unfinished[channel]) &&
                        (room_grants == 2'd3 || (hub_seen[channel] && offers_ahead < room_grants));
    end
  end

  // Scarce room restarts its rotation after the last channel served. A rotation that stepped every
  // cycle would hand a room that opens every third cycle to the same channel each time.
  logic [2:0] room_served;
  logic [1:0] rotate_next;

  always_comb begin
    room_served = room_grants == 2'd3 ? 3'b000 : accept & hub_seen;
    rotate_next = grant_rotate;
    for (int offset = 0; offset < 3; offset++)
      if (room_served[(int'(grant_rotate) + offset) % 3])
        rotate_next = next_channel(2'((int'(grant_rotate) + offset) % 3));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entered_starts_sum <= 5'd0;
      entered_words_sum  <= 4'd0;
      seq_in_flight      <= 9'd0;
      words_in_flight    <= 10'd0;
      seq_room           <= 12'(SEQ_LIMIT);
      word_room          <= 12'(WORD_LIMIT);
      left_starts_delay  <= '0;
      left_word_delay    <= 2'b00;
      word_saved_delay   <= 3'd0;
      word_returned      <= 4'd0;
      grant_rotate       <= 2'd0;
    end else begin
      entered_starts_sum <= 5'(entering_starts[0]) + 5'(entering_starts[1]) + 5'(entering_starts[2]);
      entered_words_sum  <= 4'(entering_words[0]) + 4'(entering_words[1]) + 4'(entering_words[2]);
      seq_in_flight      <= seq_in_flight + 9'(entered_starts_sum) - 9'(left_starts_delay[2]);
      words_in_flight    <= words_in_flight + 10'(entered_words_sum) - 10'(word_returned);
      seq_room           <= 12'(SEQ_LIMIT) - 12'(retry_packets) - 12'(seq_in_flight) -
                            12'(entered_starts_sum) + 12'(left_starts_delay[2]);
      word_room          <= 12'(WORD_LIMIT) - 12'(retry_words) - 12'(words_in_flight) -
                            12'(entered_words_sum) + 12'(word_returned);
      left_starts_delay  <= {left_starts_delay[1:0], left_starts};
      left_word_delay    <= {left_word_delay[0], left_word};
      word_saved_delay   <= word_saved;
      word_returned      <= 4'(left_word_delay[1]) + 4'(word_saved_delay);
      grant_rotate       <= rotate_next;
    end
  end

  // CREDITS
  // Checks use registered credits and registered head counts. The update prepares each outcome
  // and the late grant only selects one.
  logic [2:0][7:0] command_credit;
  logic [2:0][7:0] data_credit;
  logic [2:0]      credit_ok;
  logic [2:0]      cut_ok;                // the first packet of the head can be cut off and sent
  logic            replay_credit_ok;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      credit_ok[channel] = command_credit[channel] >= 8'(commands[channel]) &&
                           data_credit[channel] >= 8'(data_commands[channel]);
      cut_ok[channel]    = command_credit[channel] != 8'd0 &&
                           (!first_data[channel] || data_credit[channel] != 8'd0) &&
                           commands[channel] >= 3'd2;
    end
    replay_credit_ok = command_credit[replay_beat_channel] != 8'd0 &&
                       (!replay_beat_has_data || data_credit[replay_beat_channel] != 8'd0);
  end

  // SELECTION
  // Every outcome is prepared per channel from registers, as if that channel went first. The
  // first pick then selects one, so it stays off the data and merge paths.
  logic       in_progress;            // the last beat sent left a packet open
  logic       progress_replay;
  logic [1:0] progress_channel;
  logic [1:0] round_robin;            // channel of the last new packet
  logic       can_start;
  logic       progress_new;           // the open packet is a new one
  logic       replay_turn;
  logic       replay_ready;
  logic [2:0] new_ok;
  logic [2:0] rotate_pick;
  logic [2:0] first_pick;
  logic       first_valid;
  logic       first_replay;
  logic       first_new;
  logic       first_all;              // all lanes of the head, not only the continuation
  logic [1:0] first_channel;
  logic       second_valid;
  logic [2:0] second_pick;
  logic [1:0] second_channel;

  // A replay start holds new packets off in the same cycle, before replay_busy is seen
  assign can_start    = tx_mode == 2'd2 && !replay_busy && !replay_start;
  assign progress_new = in_progress && !progress_replay;
  assign replay_turn  = !progress_new && (in_progress || replay_busy);
  assign replay_ready = replay_beat_valid &&
                        (in_progress || (tx_mode == 2'd2 && (!replay_beat_start || replay_credit_ok)));

  // Per first channel
  logic [2:0]      all_of;
  logic [2:0][1:0] last_of;
  logic [2:0]      second_base;
  logic [2:0][2:0] merge_fit;
  logic [2:0][2:0] pair_ok;
  logic [2:0]      merge_of;
  logic [2:0][1:0] second_of;
  logic [2:0][1:0] merged_last_of;

  always_comb begin
    for (int first = 0; first < 3; first++)
      for (int second = 0; second < 3; second++)
        merge_fit[first][second] = 3'(head_last[first]) + 3'(head_last[second]) - 3'(head_first[second]) <= 3'd2 &&
                                   4'(ends[first]) + 4'(ends[second]) <= 4'(MERGED_ENDS);
    for (int channel = 0; channel < 3; channel++) begin
      second_base[channel] = head_valid[channel] && !head_cont[channel] && head_end[channel] != 4'b0000 &&
                             credit_ok[channel] && can_start;
      new_ok[channel]      = head_valid[channel] && !head_cont[channel] && head_complete[channel] &&
                             (credit_ok[channel] || cut_ok[channel]) && can_start && !in_progress;
      all_of[channel]      = progress_new ? commands[channel] == 3'd0 || (credit_ok[channel] && can_start) :
                                            credit_ok[channel];
      last_of[channel]     = all_of[channel] ? head_last[channel] : first_end[channel];
    end

    // A second channel's closed beat merges behind a closed first beat, nearest channel first
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++)
        pair_ok[first][second] = first != second && second_base[second] && merge_fit[first][second];
      second_of[first] = next_channel(2'(first));
      if (!pair_ok[first][next_channel(2'(first))])
        second_of[first] = next_channel(next_channel(2'(first)));
      merge_of[first] = head_valid[first] && all_of[first] && head_end[first] != 4'b0000 && can_start &&
                        (pair_ok[first][next_channel(2'(first))] ||
                         pair_ok[first][next_channel(next_channel(2'(first)))]);
      merged_last_of[first] = 2'(3'(head_last[first]) + 3'(head_last[second_of[first]]) -
                                 3'(head_first[second_of[first]]) + 3'd1);
    end
  end

  // Round robin from the channel after round_robin, written out per channel position
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [1:0] nearer;             // the channel ahead of this one in cyclic order
      logic [1:0] farther;            // the channel two places ahead
      nearer               = 2'((channel + 2) % 3);
      farther              = 2'((channel + 1) % 3);
      rotate_pick[channel] = new_ok[channel] &&
                             (round_robin == nearer ||
                              (round_robin == farther && !new_ok[nearer]) ||
                              (round_robin == 2'(channel) && !new_ok[nearer] && !new_ok[farther]));
    end
  end

  always_comb begin
    first_pick = progress_new ? 3'b001 << progress_channel : rotate_pick;
    first_replay = replay_turn;
    first_new    = !progress_new && !replay_turn && rotate_pick != 3'b000;
    first_valid  = progress_new ? head_valid[progress_channel] : replay_turn ? replay_ready : rotate_pick != 3'b000;

    first_channel  = next_channel(round_robin);
    first_all      = 1'b1;
    second_valid   = 1'b0;
    second_pick    = 3'b000;
    second_channel = 2'd0;
    for (int channel = 0; channel < 3; channel++) begin
      if (first_pick[channel]) begin
        first_channel  = 2'(channel);
        first_all      = all_of[channel];
        second_valid   = merge_of[channel];
        second_channel = second_of[channel];
      end
    end
    if (second_valid)
      second_pick[second_channel] = 1'b1;
  end

  // BEAT FORMATION
  // Each channel's head is aligned to lane 0 for use as a second beat, and each first channel
  // prepares its merged beat. Lanes past the last valid lane are left as they fall.
  logic         load;
  logic [2:0][127:0] aligned;
  logic [2:0][3:0]   aligned_end;
  logic [2:0][3:0]   aligned_start;
  logic [2:0][127:0] formed_data;
  logic [2:0][3:0]   formed_end;
  logic [2:0][3:0]   formed_start;
  logic [2:0][1:0]   formed_last;
  logic [127:0] next_data;
  logic [3:0]   next_end;
  logic [3:0]   next_start;
  logic [1:0]   next_last;

  assign load = !beat_valid || beat_take;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      aligned[channel]       = head_data[channel];
      aligned_end[channel]   = head_end[channel];
      aligned_start[channel] = head_start[channel];
      for (int lane = 0; lane < 4; lane++) begin
        for (int shift = 1; shift < 4; shift++) begin
          if (head_first[channel] == 2'(shift)) begin
            if (lane + shift < 4) begin
              aligned[channel][32 * lane +: 32] = head_data[channel][32 * (lane + shift) +: 32];
              aligned_end[channel][lane]        = head_end[channel][lane + shift];
              aligned_start[channel][lane]      = head_start[channel][lane + shift];
            end else begin
              aligned_end[channel][lane]   = 1'b0;
              aligned_start[channel][lane] = 1'b0;
            end
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (2'(lane) > head_last[channel] - head_first[channel]) begin
          aligned_end[channel][lane]   = 1'b0;
          aligned_start[channel][lane] = 1'b0;
        end
      end
    end

    for (int first = 0; first < 3; first++) begin
      formed_data[first]  = head_data[first];
      formed_last[first]  = merge_of[first] ? merged_last_of[first] : last_of[first];
      for (int lane = 0; lane < 4; lane++) begin
        formed_end[first][lane]   = head_end[first][lane] && 2'(lane) >= head_first[first] &&
                                    2'(lane) <= last_of[first];
        formed_start[first][lane] = head_start[first][lane] && 2'(lane) >= head_first[first] &&
                                    2'(lane) <= last_of[first];
      end
      for (int lane = 1; lane < 4; lane++) begin
        for (int offset = 0; offset < lane; offset++) begin
          if (int'(head_last[first]) == lane - offset - 1) begin
            formed_data[first][32 * lane +: 32] = aligned[second_of[first]][32 * offset +: 32];
            if (merge_of[first]) begin
              formed_end[first][lane]   = aligned_end[second_of[first]][offset];
              formed_start[first][lane] = aligned_start[second_of[first]][offset];
            end
          end
        end
      end
    end

    next_data  = formed_data[0];
    next_end   = formed_end[0];
    next_start = formed_start[0];
    next_last  = formed_last[0];
    for (int channel = 1; channel < 3; channel++) begin
      if (first_pick[channel]) begin
        next_data  = formed_data[channel];
        next_end   = formed_end[channel];
        next_start = formed_start[channel];
        next_last  = formed_last[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else if (load)
      beat_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    if (load && first_valid) begin
      if (first_replay) begin
        beat_data     <= replay_beat_data;
        beat_end      <= replay_beat_end ? 4'b0001 << replay_beat_last : 4'b0000;
        beat_start    <= {3'b000, replay_beat_start};
        beat_first    <= 2'd0;
        beat_last     <= replay_beat_last;
        beat_cont     <= !replay_beat_start;
        beat_open     <= !replay_beat_end;
        beat_replayed <= 1'b1;
      end else begin
        beat_data     <= next_data;
        beat_end      <= next_end;
        beat_start    <= next_start;
        beat_first    <= head_first[first_channel];
        beat_last     <= next_last;
        beat_cont     <= head_cont[first_channel];
        beat_open     <= first_all && head_end[first_channel] == 4'b0000;
        beat_replayed <= 1'b0;
      end
    end
  end

  always_comb begin
    pop        = 3'b000;
    trim       = 3'b000;
    trim_first = 2'(3'(first_end[first_channel]) + 3'd1);
    if (load && first_valid && !first_replay) begin
      pop  = (first_all ? first_pick : 3'b000) | second_pick;
      trim = first_all ? 3'b000 : first_pick;
    end
  end

  assign replay_beat_take = load && first_valid && first_replay;

  // PROGRESS AND ROUND ROBIN
  always_ff @(posedge clk) begin
    if (reset) begin
      in_progress      <= 1'b0;
      progress_replay  <= 1'b0;
      progress_channel <= 2'd0;
      round_robin      <= 2'd2;
    end else begin
      if (load && first_valid) begin
        in_progress      <= first_replay ? !replay_beat_end : first_all && head_end[first_channel] == 4'b0000;
        progress_replay  <= first_replay;
        progress_channel <= first_channel;
        if (second_valid)
          round_robin <= second_channel;
        else if (first_new)
          round_robin <= first_channel;
      end else if (progress_replay && !replay_busy) begin
        in_progress     <= 1'b0;
        progress_replay <= 1'b0;
      end
    end
  end

  // CREDIT COUNTERS
  logic [2:0]      granted;              // the whole head of the channel went out
  logic [2:0]      replay_granted;
  logic [2:0]      cut_granted;          // the first packet of the head went out alone
  logic [2:0][7:0] command_added;
  logic [2:0][7:0] data_added;
  logic [2:0][7:0] command_after_head;
  logic [2:0][7:0] data_after_head;
  logic [2:0][7:0] command_after_replay;
  logic [2:0][7:0] data_after_replay;
  logic [2:0][7:0] data_after_cut;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      command_added[channel]        = command_credit[channel] +
                                      (credit_add_valid ? 8'(credit_add[8 * channel +: 4]) : 8'd0);
      data_added[channel]           = data_credit[channel] +
                                      (credit_add_valid ? 8'(credit_add[8 * channel + 4 +: 4]) : 8'd0);
      command_after_head[channel]   = command_added[channel] - 8'(commands[channel]);
      data_after_head[channel]      = data_added[channel] - 8'(data_commands[channel]);
      command_after_replay[channel] = command_added[channel] - 8'd1;
      data_after_replay[channel]    = data_added[channel] - 8'(replay_beat_has_data);
      data_after_cut[channel]       = data_added[channel] - 8'(first_data[channel]);
      granted[channel]              = load && first_valid && !first_replay &&
                                      ((first_pick[channel] && first_all) || second_pick[channel]);
      replay_granted[channel]       = load && first_valid && first_replay && replay_beat_start &&
                                      replay_beat_channel == 2'(channel);
      cut_granted[channel]          = load && first_valid && !first_replay && first_pick[channel] &&
                                      !first_all && !head_cont[channel];
    end
  end

  // A clear and an add in one cycle leave the added counts, as on the first init nop.
  // The outcomes are combined as an AND-OR select, so that synthesis does not share the
  // subtractors and move the late grants in front of them.
  logic [2:0] keep_added;
  logic [2:0] take_head;
  logic [2:0] take_replay;
  logic [2:0] take_cut;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      take_head[channel]   = !credit_clear && granted[channel];
      take_replay[channel] = !credit_clear && !granted[channel] && replay_granted[channel];
      take_cut[channel]    = !credit_clear && !granted[channel] && !replay_granted[channel] && cut_granted[channel];
      keep_added[channel]  = !credit_clear && !granted[channel] && !replay_granted[channel] && !cut_granted[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_credit <= '0;
      data_credit    <= '0;
    end else begin
      for (int channel = 0; channel < 3; channel++) begin
        if (credit_clear) begin
          command_credit[channel] <= credit_add_valid ? 8'(credit_add[8 * channel +: 4]) : 8'd0;
          data_credit[channel]    <= credit_add_valid ? 8'(credit_add[8 * channel + 4 +: 4]) : 8'd0;
        end else begin
          command_credit[channel] <= ({8{take_head[channel]}} & command_after_head[channel]) |
                                     ({8{take_replay[channel] | take_cut[channel]}} & command_after_replay[channel]) |
                                     ({8{keep_added[channel]}} & command_added[channel]);
          data_credit[channel]    <= ({8{take_head[channel]}} & data_after_head[channel]) |
                                     ({8{take_replay[channel]}} & data_after_replay[channel]) |
                                     ({8{take_cut[channel]}} & data_after_cut[channel]) |
                                     ({8{keep_added[channel]}} & data_added[channel]);
        end
      end
    end
  end

  // WORDS SAVED
  // A merge writes two queued beats as one word. A head that leaves whole gives back the words
  // that were counted for pieces it was not cut into.
  logic       leaves_new;
  logic [2:0] first_spare;
  logic [2:0] second_spare;

  assign leaves_new   = load && first_valid && !first_replay;
  assign first_spare  = spare_words[first_channel];
  assign second_spare = spare_words[second_channel];
  assign word_saved   = 3'(leaves_new && second_valid) +
                        (leaves_new && first_all ? first_spare : 3'd0) +
                        (leaves_new && second_valid ? second_spare : 3'd0);

  // STATUS
  assign hub_packet_open = in_progress && !progress_replay;
  assign arbiter_idle    = head_valid == 3'b000 && port_busy == 3'b000 && !beat_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      credit_overdraw: assert (!(load && first_valid && !first_replay && first_all) || credit_ok[first_channel] ||
                               commands[first_channel] == 3'd0);
      cut_overdraw: assert (!(load && first_valid && !first_replay && !first_all && !head_cont[first_channel]) ||
                            cut_ok[first_channel]);
      progress_order: assert (!(in_progress && !progress_replay && load && first_valid) || !first_replay);
    end
  end

endmodule
