// Behavioural link layer written from the interface specification, used as the far end of the link.
module htll_reference
  import htll_tb_pkg::*;
#(
  parameter int PACKET_ENDS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic [1:0]   hub_rx_command_valid,
  output logic [127:0] hub_rx_command_data,
  output logic [3:0]   hub_rx_command_channel,
  output logic [9:0]   hub_rx_command_buffer,
  input  logic [2:0]   hub_rx_command_ready,
  input  logic         hub_rx_read_valid,
  input  logic [1:0]   hub_rx_read_channel,
  input  logic [4:0]   hub_rx_read_buffer,
  input  logic [1:0]   hub_rx_read_word,
  output logic [127:0] hub_rx_read_data,
  output logic         hub_rx_read_data_valid,
  input  logic         hub_release_valid,
  input  logic [1:0]   hub_release_channel,
  input  logic [4:0]   hub_release_buffer,
  input  logic         hub_stop_req,
  output logic         hub_stop_ack,
  output logic         hub_core_ready,
  input  logic         phy_rx_valid,
  input  logic [127:0] phy_rx_data,
  input  logic         phy_tx_ready,
  output logic         phy_tx_valid,
  output logic [127:0] phy_tx_data,
  input  logic         phy_link_up,
  output logic         phy_retrain,
  output logic         phy_park,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LINK STATES
  localparam int DRAIN_CYCLES = 15;
  localparam int DOWN     = 0;
  localparam int WAIT     = 1;
  localparam int INIT     = 2;
  localparam int REPLAY   = 3;
  localparam int ACTIVE   = 4;
  localparam int RETRAIN  = 5;
  localparam int STOPPING = 6;
  localparam int PARKED   = 7;

  // KNOBS SET BY THE TESTBENCH
  bit         ignore_packets;           // sequenced packets are dropped unseen, so the ack count holds
  bit         hold_packets;             // no sequenced packet leaves
  bit         check_peer = 1'b1;
  int         nop_spacing;              // words between nops that only carry news
  bit         trace;                    // print each bad packet
  int         link_latency = 2;         // PHY cycles each way, for the first-nop rule
  bit         hold_acks;                // nops repeat the ack count reported last
  int         ack_pace;                 // cycles per packet by which the reported count may advance
  int         ack_behind;               // packets by which the reported count trails the count
  bit         rotation_check;           // busy channels of one-packet beats must take turns
  bit         stale_ack_once;           // the next nop repeats the count before the last one sent, outside the window
  int         stale_acks_sent;
  bit         pair_acks_once;           // the next non-init word of two nops carries these counts
  logic [7:0] pair_acks [2];
  bit         pair_second;
  int         last_channel = -1;
  bit         ignore_credit;            // packets leave without credit and take none

  // RULES BROKEN BY THE FAR END
  int    violations;
  string first_violation;

  function automatic void violation(string text);
    if (violations == 0)
      first_violation = $sformatf("%0t: %s", $realtime, text);
    violations++;
    fail({"far end model: ", text});
  endfunction

  // CORE RESET SYNCHRONIZER
  logic reset_meta;
  logic reset_done;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_meta <= 1'b0;
      reset_done <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_done <= reset_meta;
    end

  // LINK CONTROL
  longint cycle;
  bit     core_ready;
  bit     link_seen;
  bit     reset_retrain;                // out of a core reset, until the link has been down
  bit     retrain_request;
  bit     dropping;
  bit     receiving;
  bit     heard;
  bit     init_flag;
  bit     init_sent;
  bit     init_seen;
  bit     stop;
  bit     parked;
  bit     disconnect_formed;            // in this link-up period, taken or not
  bit     disconnect_sent;
  bit     disconnect_seen;
  int     drain_left;                   // cycles of the drain before park
  bit     nop_sent;
  logic [7:0] last_ack;
  bit         last_nop_init;
  logic [7:0] reported_ack;             // count that the nops carry, behind ack while acks are held or paced
  longint first_word_taken_cycle;

  // TRANSMIT
  packet       assembling [3];
  packet_queue hub_queue [3];
  packet       retry [$];
  int          sent;                    // retry entries sent in this link-up period
  logic [7:0]  next_seq;
  int          credit [6];
  int          acked_by_peer [6];
  int          unadvertised [6];
  int          round_robin;
  int          words_since_nop;
  logic [31:0] tx_unit [$];
  bit          tx_unit_disconnect;
  bit          word_present;
  bit          word_disconnect;
  bit          ready_previous;
  logic [127:0] tx_word;
  bit          tx_ready_out [3];

  // RECEIVE
  logic [31:0] rx_unit [$];
  int          rx_need;
  int          rx_fill_lane;             // lane where fill began in the last word, 0 for none
  string       rx_sender_fault;          // a broken sender rule, reported once the unit's CRC is good
  logic [7:0]  ack;

  // RECEIVE STORE
  int            command_used [3];
  bit            buffer_allocated [3][32];
  number_queue   free_list [3];
  logic [31:0]   data_store [3][32][16];
  command_fifo   command_queue [3];
  stored_command lane [2];
  int            lane_top;                // channel served first by the next fill
  logic [2:0]    command_ready_previous;
  bit            read_valid_pipe [2];
  logic [127:0]  read_data_pipe [2];

  // COUNTERS
  int crc_errors;
  int retrains;
  int init_dropped;
  int release_dropped;
  int rx_overflow;
  int tx_packets;
  int rx_packets;
  longint received_dwords;           // never cleared, for the retry room bounds
  longint received_total;
  longint received_by_channel [3];
  int replayed;
  logic [31:0] scratch;

  function automatic int free_entries(int class_index);
    int channel = class_index / 2;
    int used = 0;
    if (class_index % 2 == 0)
      return class_size(class_index) - command_used[channel];
    for (int b = 0; b < 32; b++)
      used += buffer_allocated[channel][b];
    return 32 - used;
  endfunction

  function automatic logic [7:0] oldest_seq();
    return next_seq - 8'(retry.size());
  endfunction

  function automatic int link_state();
    if (parked)          return PARKED;
    if (retrain_request) return RETRAIN;
    if (!link_seen)      return DOWN;
    if (init_flag)       return INIT;
    if (!heard)          return WAIT;
    if (stop)            return STOPPING;
    if (sent < retry.size()) return REPLAY;
    return ACTIVE;
  endfunction

  function automatic bit transmitting();
    return link_seen && !parked && !retrain_request && drain_left == 0;
  endfunction

  function automatic int pending_packets();
    int count = retry.size();
    for (int c = 0; c < 3; c++)
      count += hub_queue[c].items.size() + (assembling[c] != null);
    return count;
  endfunction

  function automatic int pending_dwords();
    int count = 0;
    foreach (retry[i])
      count += retry[i].dwords.size();
    for (int c = 0; c < 3; c++) begin
      foreach (hub_queue[c].items[i])
        count += hub_queue[c].items[i].dwords.size();
      if (assembling[c] != null)
        count += 18;
    end
    return count;
  endfunction

  function automatic bit disconnect_ready();
    return stop && pending_packets() == 0;
  endfunction

  function automatic bit has_news();
    logic [7:0] ack_field = reported_ack;
    bit freed = 1'b0;
    for (int i = 0; i < 6; i++)
      freed |= unadvertised[i] > 0;
    return !nop_sent || ack_field != last_ack || freed || (init_flag && !init_sent) ||
           (disconnect_ready() && !disconnect_sent);
  endfunction

  // RESET
  task automatic reset_state();
    for (int c = 0; c < 3; c++) begin
      assembling[c] = null;
      hub_queue[c] = new();
      command_queue[c] = new();
      free_list[c] = new();
      for (int b = 0; b < 32; b++) begin
        free_list[c].items[b] = b;
        buffer_allocated[c][b] = 1'b0;
      end
      command_used[c] = 0;
    end
    lane[0] = null;
    lane[1] = null;
    retry.delete();
    sent = 0;
    next_seq = 0;
    ack = 0;
    reported_ack = 0;
    for (int i = 0; i < 6; i++) begin
      credit[i] = 0;
      unadvertised[i] = class_size(i);
    end
    tx_unit.delete();
    rx_unit.delete();
    rx_need = 0;
    rx_fill_lane = 0;
    word_present = 0;
    word_disconnect = 0;
    tx_unit_disconnect = 0;
    init_flag = 1;
    init_sent = 0;
    init_seen = 0;
    heard = 0;
    nop_sent = 0;
    dropping = 1;
    receiving = 0;
    retrain_request = 0;
    disconnect_formed = 0;
    disconnect_sent = 0;
    disconnect_seen = 0;
    drain_left = 0;
    parked = 0;
    stop = 0;
    link_seen = 0;
    reset_retrain = 1;
    core_ready = 0;
    command_ready_previous = 0;
    lane_top = 0;
    read_valid_pipe = '{0, 0};
    crc_errors = 0;
    retrains = 0;
    init_dropped = 0;
    release_dropped = 0;
    rx_overflow = 0;
    tx_packets = 0;
    rx_packets = 0;
    replayed = 0;
    scratch = 0;
  endtask

  // LINK EVENTS
  task automatic link_down();
    retrains++;
    receiving = 0;
    dropping = 0;
    rx_unit.delete();
    rx_need = 0;
    retrain_request = 0;
    for (int i = 0; i < 6; i++)
      credit[i] = 0;
    sent = 0;
    heard = 0;
    nop_sent = 0;
    init_sent = 0;
    init_seen = 0;
    disconnect_formed = 0;
    disconnect_sent = 0;
    disconnect_seen = 0;
    drain_left = 0;
    parked = 0;
    tx_unit.delete();
    tx_unit_disconnect = 0;
    word_present = 0;
  endtask

  task automatic link_up_event();
    reported_ack = ack;
    receiving = 1;
    dropping = 0;
    rx_unit.delete();
    rx_need = 0;
    rx_fill_lane = 0;
    for (int i = 0; i < 6; i++)
      unadvertised[i] = free_entries(i);
    first_word_taken_cycle = -1;
  endtask

  function automatic void request_retrain();
    if (link_seen)
      retrain_request = 1;
  endfunction

  // RECEIVE PATH
  task automatic bad_packet();
    if (trace)
      $display("%m %0t: bad packet %p", $realtime, rx_unit);
    crc_errors++;
    dropping = 1;
    rx_unit.delete();
    rx_need = 0;
    request_retrain();
  endtask

  task automatic store_packet(packet item);
    int channel = item.channel;
    stored_command entry;
    number_queue   free = free_list[channel];
    command_fifo   commands = command_queue[channel];
    if (command_used[channel] >= class_size(2 * channel) || (item.has_data() && free.items.size() == 0)) begin
      rx_overflow++;
      if (check_peer)
        violation($sformatf("packet on channel %0d beyond the advertised credit (%s)", channel, item.describe()));
      return;
    end
    entry = new();
    entry.item = item;
    entry.buffer = 0;
    command_used[channel]++;
    if (item.has_data()) begin
      entry.buffer = free.items.pop_front();
      buffer_allocated[channel][entry.buffer] = 1;
      for (int i = 0; i < 16; i++)
        data_store[channel][entry.buffer][i] = i < item.data_dwords() ? item.data_dword(i) : $urandom();
    end
    commands.items.push_back(entry);
  endtask

  // A lengthened nop carries bits 3:2 of each count in its first extra dword
  function automatic int nop_freed(logic [31:0] dword, logic [31:0] extra, int class_index);
    if (PACKET_ENDS == 1 && dword[29:28] != 0)
      return int'({extra[2 * class_index +: 2], dword[16 + 2 * class_index +: 2]});
    return int'(dword[16 + 2 * class_index +: 2]);
  endfunction

  task automatic good_nop(logic [31:0] dword, logic [31:0] extra = 0);
    logic [7:0] distance;
    if (PACKET_ENDS == 1) begin
      if (check_peer && dword[31:30] != 0)
        violation($sformatf("nop %h has bits 31:30 set", dword));
    end else if (check_peer && dword[31:28] != 0) begin
      violation($sformatf("nop %h has bits 31:28 set", dword));
    end
    if (dword[6] && !init_seen) begin
      init_seen = 1;
      init_dropped += retry.size();
      retry.delete();
      sent = 0;
      next_seq = 0;
      ack = 0;
      reported_ack = 0;
      for (int i = 0; i < 6; i++)
        credit[i] = nop_freed(dword, extra, i);
      if (!init_flag) begin
        init_flag = 1;
        init_sent = 0;
      end else if (init_sent) begin
        init_flag = 0;
      end
    end else if (dword[6]) begin
      for (int i = 0; i < 6; i++)
        credit[i] += nop_freed(dword, extra, i);
    end else if (!(init_flag && !init_seen)) begin
      distance = dword[15:8] - oldest_seq();
      if (distance > retry.size()) begin
        if (check_peer)
          violation($sformatf("ack count %0d outside the window %0d to %0d", dword[15:8], oldest_seq(), next_seq));
        init_flag = 1;
        init_sent = 0;
        init_seen = 0;
        request_retrain();
      end else begin
        repeat (int'(distance)) begin
          packet item = retry.pop_front();
          acked_by_peer[2 * item.channel]++;
          acked_by_peer[2 * item.channel + 1] += item.has_data();
        end
        sent = sent > distance ? sent - distance : 0;
        for (int i = 0; i < 6; i++)
          credit[i] += nop_freed(dword, extra, i);
      end
    end
    if (dword[7])
      disconnect_seen = 1;
    heard = 1;
  endtask

  task automatic good_packet();
    packet item;
    if (rx_unit[0][5:0] == CODE_NOP) begin
      if (rx_unit.size() > 2) begin
        if (check_peer && rx_unit[1][31:12] != 0)
          violation($sformatf("first extra dword %h of a nop has bits 31:12 set", rx_unit[1]));
        if (check_peer && rx_unit.size() > 3 && rx_unit[2] != 0)
          violation($sformatf("second extra dword %h of a nop is not zero", rx_unit[2]));
        good_nop(rx_unit[0], rx_unit[1]);
      end else begin
        good_nop(rx_unit[0]);
      end
      return;
    end
    if (check_peer && cycle < first_word_taken_cycle + 2 * link_latency + 1)
      violation("sequenced packet before the far end could have received a nop");
    if (check_peer && first_word_taken_cycle < 0)
      violation("sequenced packet before any nop was sent to the far end");
    if (ignore_packets) begin
      unadvertised[2 * code_channel(rx_unit[0][5:0])]++;
      if (code_has_data(rx_unit[0][5:0]))
        unadvertised[2 * code_channel(rx_unit[0][5:0]) + 1]++;
      return;
    end
    item = new();
    for (int i = 0; i < rx_unit.size() - 1; i++)
      item.dwords.push_back(rx_unit[i]);
    item.channel = code_channel(item.code());
    rx_packets++;
    received_dwords += item.dwords.size();
    received_total++;
    received_by_channel[item.channel]++;
    if (rotation_check && last_channel >= 0 && item.channel != (last_channel + 1) % 3)
      fail($sformatf("packet of channel %0d followed one of channel %0d with all three channels busy (%s)",
                     item.channel, last_channel, item.describe()));
    last_channel = item.channel;
    ack++;
    store_packet(item);
  endtask

  // Shortest nop at one packet end per word that ends in the next word from this lane
  function automatic int nop_length_for(int lane);
    return lane == 1 ? 4 : lane == 2 ? 3 : 2;
  endfunction

  // At one packet end per word fill must run from directly after an end to lane 3
  function automatic bit fill_to_end(logic [127:0] word, int lane);
    for (int rest = lane; rest < 4; rest++)
      if (word[32 * rest +: 32] != FILL_DWORD)
        return 0;
    return 1;
  endfunction

  // The sender rules: fill only ahead of a packet that would otherwise end beside the end before it,
  // and nops of 4 dwords or of the shortest length for their lane. A bit error can make a command
  // look like any other unit, so a broken rule counts only once the unit's CRC has matched.
  function automatic void check_sender_unit(int lane, logic [31:0] dword, int length);
    rx_sender_fault = "";
    if (!check_peer || PACKET_ENDS != 1)
      return;
    if (lane == 0 && rx_fill_lane > 0 && (dword[5:0] == CODE_NOP || rx_fill_lane + length > 4))
      rx_sender_fault = $sformatf("fill from lane %0d ahead of %h, which needed none", rx_fill_lane, dword);
    if (dword[5:0] == CODE_NOP && length != 4 && length != nop_length_for(lane))
      rx_sender_fault = $sformatf("nop %h of %0d dwords at lane %0d", dword, length, lane);
  endfunction

  task automatic receive_word(logic [127:0] word);
    int ends = 0;
    for (int index = 0; index < 4; index++) begin
      logic [31:0] dword = word[32 * index +: 32];
      if (dropping)
        return;
      if (rx_need == 0) begin
        if (PACKET_ENDS == 1 && ends > 0 && dword == FILL_DWORD) begin
          if (!fill_to_end(word, index))
            bad_packet();
          rx_fill_lane = index;
          return;
        end
        if (!code_known(dword[5:0])) begin
          bad_packet();
          return;
        end
        rx_need = packet_length(dword) + 1;
        if (PACKET_ENDS == 1 && dword[5:0] == CODE_NOP) begin
          if (dword[29:28] == 2'd3) begin
            bad_packet();
            return;
          end
          rx_need += int'(dword[29:28]);
        end
        check_sender_unit(index, dword, rx_need);
        if (index == 0)
          rx_fill_lane = 0;
      end
      rx_unit.push_back(dword);
      if (rx_unit.size() == rx_need) begin
        ends++;
        if (check_peer && ends > PACKET_ENDS && PACKET_ENDS > 1)
          violation($sformatf("word %h carries more than %0d packet ends", word, PACKET_ENDS));

        // A bit error can shorten a unit, so the testbench judges a second end at the sender.
        if (PACKET_ENDS == 1 && ends > 1) begin
          bad_packet();
          return;
        end
        if (crc_of(rx_unit, rx_need - 1) != dword) begin
          bad_packet();
          return;
        end
        if (rx_sender_fault != "")
          violation(rx_sender_fault);
        good_packet();
        rx_unit.delete();
        rx_need = 0;
      end
    end
  endtask

  // TRANSMIT PATH
  function automatic bit has_credit(packet item);
    if (ignore_credit)
      return 1;
    return credit[2 * item.channel] > 0 && (!item.has_data() || credit[2 * item.channel + 1] > 0);
  endfunction

  task automatic load_packet(packet item, int lane);
    if (!ignore_credit) begin
      credit[2 * item.channel]--;
      if (item.has_data())
        credit[2 * item.channel + 1]--;
    end
    if (PACKET_ENDS == 1 && lane > 0 && lane + item.dwords.size() + 1 <= 4)
      repeat (4 - lane)
        tx_unit.push_back(FILL_DWORD);
    foreach (item.dwords[i])
      tx_unit.push_back(item.dwords[i]);
    tx_unit.push_back(crc_of(item.dwords, item.dwords.size()));
  endtask

  // A nop of more than 2 dwords exists only at one packet end per word and carries 4-bit freed counts
  task automatic load_nop(int length = 2, int lane = -1);
    logic [1:0]  freed [6];
    logic [31:0] dword;
    logic [31:0] extra;
    logic [31:0] unit [$];
    int          limit = length > 2 ? 15 : 3;
    bit disconnect = disconnect_ready();
    if (init_flag && !init_sent)
      for (int i = 0; i < 6; i++)
        unadvertised[i] = free_entries(i);
    extra = 0;
    for (int i = 0; i < 6; i++) begin
      automatic int count = unadvertised[i] > limit ? limit : unadvertised[i];
      freed[i] = 2'(count);
      extra[2 * i +: 2] = 2'(count >> 2);
      unadvertised[i] -= count;
    end
    dword = nop_dword(init_flag, disconnect, reported_ack, freed);
    dword[29:28] = 2'(length - 2);
    if (stale_ack_once && nop_sent && !init_flag && !last_nop_init) begin
      dword[15:8] = last_ack - 8'd1;
      stale_ack_once = 0;
      stale_acks_sent++;
      $display("%m %0t: nop with ack count %0d after %0d", $realtime, dword[15:8], last_ack);
    end
    if (pair_acks_once && lane == 0 && !init_flag) begin
      dword[15:8] = pair_acks[0];
      pair_acks_once = 0;
      pair_second = 1;
    end else if (pair_second) begin
      pair_second = 0;
      if (lane == 2)
        dword[15:8] = pair_acks[1];
      $display("%m %0t: nops with ack counts %0d and %0d, reported count %0d", $realtime, pair_acks[0], dword[15:8],
               reported_ack);
    end
    nop_sent = 1;
    last_ack = dword[15:8];
    last_nop_init = init_flag;
    if (init_flag) begin
      init_sent = 1;
      if (init_seen)
        init_flag = 0;
    end
    unit.push_back(dword);
    if (length > 2)
      unit.push_back(extra);
    if (length > 3)
      unit.push_back(32'h0);
    foreach (unit[i])
      tx_unit.push_back(unit[i]);
    tx_unit.push_back(crc_of(unit, unit.size()));
    tx_unit_disconnect = disconnect;
    disconnect_formed |= disconnect;
  endtask

  task automatic start_unit(int index, int ends, ref bit nop_in_word);
    bit may_send = heard && !init_flag && !hold_packets;
    bit news_due = has_news() && !nop_in_word && words_since_nop >= nop_spacing;
    int length;
    if (may_send && !news_due) begin
      if (sent < retry.size()) begin
        if (has_credit(retry[sent])) begin
          load_packet(retry[sent], index);
          sent++;
          replayed++;
        end
      end else begin
        for (int step = 1; step <= 3 && tx_unit.size() == 0; step++) begin
          int channel = (round_robin + step) % 3;
          packet_queue queue = hub_queue[channel];
          if (queue.items.size() > 0 && has_credit(queue.items[0])) begin
            packet item = queue.items.pop_front();
            retry.push_back(item);
            next_seq++;
            sent++;
            tx_packets++;
            round_robin = channel;
            load_packet(item, index);
          end
        end
      end
    end
    // At one packet end per word a nop for news takes the shortest length for its lane and any
    // other nop takes 4 dwords, which never ends beside another end.
    if (tx_unit.size() == 0) begin
      if (PACKET_ENDS != 1)
        load_nop(2, index);
      else if (news_due)
        load_nop(nop_length_for(index));
      else
        load_nop(4);
      nop_in_word = 1;
      words_since_nop = 0;
    end
    length = tx_unit.size();
    if (ends >= PACKET_ENDS && index + length <= 4)
      $fatal(1, "reference framer cannot place a unit at lane %0d", index);
  endtask

  task automatic form_word();
    int  ends = 0;
    bit  nop_in_word = 0;
    word_disconnect = 0;
    words_since_nop++;
    for (int index = 0; index < 4; index++) begin
      if (tx_unit.size() == 0)
        start_unit(index, ends, nop_in_word);
      tx_word[32 * index +: 32] = tx_unit.pop_front();
      if (tx_unit.size() == 0) begin
        ends++;
        word_disconnect |= tx_unit_disconnect;
        tx_unit_disconnect = 0;
      end
    end
  endtask

  // HUB TRANSMIT BEATS
  task automatic take_beat(int channel, logic [127:0] data, logic [3:0] ends);
    int last = 3;
    for (int index = 3; index >= 0; index--)
      if (ends[index]) begin
        last = index;
        break;
      end
    for (int index = 0; index <= last; index++) begin
      packet item = assembling[channel];
      if (item == null) begin
        item = new();
        item.channel = channel;
        assembling[channel] = item;
      end
      item.dwords.push_back(data[32 * index +: 32]);
      if (ends[index]) begin
        packet_queue queue = hub_queue[channel];
        queue.items.push_back(item);
        assembling[channel] = null;
      end
    end
  endtask

  function automatic bit retry_room();
    int words = (pending_dwords() + 3) / 4 + 1;
    return pending_packets() + PACKET_ENDS <= 255 && words + 6 * PACKET_ENDS <= 512;
  endfunction

  // HUB RECEIVE LANES
  // Lanes are filled on the hub's ready of this cycle, so each is taken at the next edge. A lane left
  // untaken goes back to the front of its queue.
  task automatic refill_lanes();
    int first = -1;
    int second = -1;
    for (int k = 1; k >= 0; k--)
      if (lane[k] != null) begin
        command_fifo commands = command_queue[lane[k].item.channel];
        commands.items.push_front(lane[k]);
        lane[k] = null;
      end
    if (!hub_core_ready)
      return;

    for (int step = 0; step < 3; step++) begin
      int channel = (lane_top + step) % 3;
      command_fifo commands = command_queue[channel];
      if (hub_rx_command_ready[channel] && commands.items.size() > 0) begin
        if (first < 0)
          first = channel;
        else if (second < 0)
          second = channel;
      end
    end
    if (first < 0)
      return;

    begin
      command_fifo first_commands = command_queue[first];
      lane[0] = first_commands.items.pop_front();
      if (second >= 0) begin
        command_fifo second_commands = command_queue[second];
        lane[1] = second_commands.items.pop_front();
      end else if (first_commands.items.size() > 0) begin
        lane[1] = first_commands.items.pop_front();
      end
    end
    lane_top = ((second >= 0 ? second : first) + 1) % 3;
  endtask

  // OUTPUTS
  task automatic drive_outputs();
    if (!reset_done) begin
      hub_tx_posted_ready <= 0;
      hub_tx_nonposted_ready <= 0;
      hub_tx_response_ready <= 0;
      tx_ready_out = '{0, 0, 0};
      hub_rx_command_valid <= 0;
      hub_rx_read_data_valid <= 0;
      hub_stop_ack <= 0;
      hub_core_ready <= 0;
      phy_tx_valid <= 0;
      phy_retrain <= 0;
      phy_park <= 0;
    end else begin
      // Under stop only a stream with a packet open is ready, in every other cycle as the block is.
      for (int c = 0; c < 3; c++)
        if (stop || hub_stop_req)
          tx_ready_out[c] = retry_room() && hub_queue[c].items.size() < 8 && assembling[c] != null && !tx_ready_out[c];
        else
          tx_ready_out[c] = retry_room() && hub_queue[c].items.size() < 8;
      hub_tx_posted_ready <= tx_ready_out[0];
      hub_tx_nonposted_ready <= tx_ready_out[1];
      hub_tx_response_ready <= tx_ready_out[2];
      for (int k = 0; k < 2; k++) begin
        hub_rx_command_valid[k] <= lane[k] != null;
        hub_rx_command_data[64 * k +: 64] <= lane[k] != null ? lane[k].item.command() : 64'h0;
        hub_rx_command_channel[2 * k +: 2] <= lane[k] != null ? 2'(lane[k].item.channel) : 2'd0;
        hub_rx_command_buffer[5 * k +: 5] <= lane[k] != null ? 5'(lane[k].buffer) : 5'd0;
      end
      hub_rx_read_data_valid <= read_valid_pipe[1];
      hub_rx_read_data <= read_data_pipe[1];
      read_valid_pipe[1] = read_valid_pipe[0];
      read_data_pipe[1] = read_data_pipe[0];
      read_valid_pipe[0] = read_now;
      read_data_pipe[0] = read_word;
      hub_stop_ack <= parked;
      phy_park <= parked;
      hub_core_ready <= core_ready;
      phy_tx_valid <= word_present;
      phy_tx_data <= tx_word;
      phy_retrain <= retrain_request;
    end
  endtask

  // Controls are low from time zero, since drive_outputs first acts at the first edge.
  initial begin
    hub_tx_posted_ready = 0;
    hub_tx_nonposted_ready = 0;
    hub_tx_response_ready = 0;
    hub_rx_command_valid = 0;
    hub_rx_read_data_valid = 0;
    hub_stop_ack = 0;
    hub_core_ready = 0;
    phy_tx_valid = 0;
    phy_retrain = 0;
    phy_park = 0;
  end

  // MAIN STEP
  logic [127:0] read_word;
  bit           read_now;
  number_queue  free_handle;

  always @(posedge clk) begin
    cycle++;
    if (!reset_done) begin
      reset_state();
    end else begin
      automatic bit link_now = phy_link_up;

      if (word_present && phy_tx_valid && ready_previous) begin
        word_present = 0;
        if (first_word_taken_cycle < 0)
          first_word_taken_cycle = cycle;
        if (word_disconnect)
          disconnect_sent = 1;
      end
      ready_previous = phy_tx_ready;

      // A core reset leaves the link up, so the end asks for a retrain and sends and takes nothing
      // until the link has been down.
      if (reset_retrain) begin
        if (!link_now) begin
          retrains += retrain_request;
          reset_retrain = 0;
        end
        retrain_request = link_now;
      end else begin
        if (link_seen && !link_now)
          link_down();
        else if (!link_seen && link_now)
          link_up_event();
        link_seen = link_now;
      end

      if (link_seen && receiving && phy_rx_valid && !parked)
        receive_word(phy_rx_data);

      // A held, paced or lagging count stands for a far side whose nops report its count late. It
      // never moves back, and link up makes it exact again.
      if (!hold_acks) begin
        if (ack_pace != 0) begin
          if (cycle % ack_pace == 0 && reported_ack != ack)
            reported_ack = reported_ack + 8'd1;
        end else if (8'(ack - 8'(ack_behind) - reported_ack) <= 8'(ack - reported_ack)) begin
          reported_ack = ack - 8'(ack_behind);
        end
      end

      if (hub_tx_posted_valid && tx_ready_out[0])
        take_beat(0, hub_tx_posted_data, hub_tx_posted_end);
      if (hub_tx_nonposted_valid && tx_ready_out[1])
        take_beat(1, hub_tx_nonposted_data, hub_tx_nonposted_end);
      if (hub_tx_response_valid && tx_ready_out[2])
        take_beat(2, hub_tx_response_data, hub_tx_response_end);

      for (int k = 0; k < 2; k++)
        if (lane[k] != null && command_ready_previous[lane[k].item.channel]) begin
          command_used[lane[k].item.channel]--;
          unadvertised[2 * lane[k].item.channel]++;
          lane[k] = null;
        end
      command_ready_previous = hub_rx_command_ready;

      read_now = core_ready && hub_rx_read_valid;
      read_word = 0;
      for (int i = 0; i < 4; i++)
        read_word[32 * i +: 32] = data_store[hub_rx_read_channel % 3][hub_rx_read_buffer][4 * hub_rx_read_word + i];

      if (core_ready && hub_release_valid) begin
        automatic int channel = hub_release_channel % 3;
        if (buffer_allocated[channel][hub_release_buffer]) begin
          buffer_allocated[channel][hub_release_buffer] = 0;
          free_handle = free_list[channel];
          free_handle.items.push_back(int'(hub_release_buffer));
          unadvertised[2 * channel + 1]++;
        end else begin
          release_dropped++;
        end
      end

      refill_lanes();

      if (hub_stop_req && !stop)
        stop = 1;
      if (!hub_stop_req && stop) begin
        stop = 0;
        if (disconnect_formed) begin
          parked = 0;
          drain_left = 0;
          tx_unit.delete();
          word_present = 0;
          request_retrain();
        end
      end

      // drain before park
      if (drain_left > 0) begin
        drain_left = retrain_request ? 0 : drain_left - 1;
        parked = drain_left == 0 && !retrain_request;
      end else if (stop && disconnect_sent && disconnect_seen && !parked && !retrain_request) begin
        drain_left = DRAIN_CYCLES;
        word_present = 0;
      end

      if (!transmitting())
        word_present = 0;
      else if (!word_present) begin
        form_word();
        word_present = 1;
      end

      core_ready = 1;
    end
    drive_outputs();
  end

  // RING NODE
  logic        ring_meta;
  logic        ring_done;
  logic        forward_valid;          // input register of a frame to forward
  logic [63:0] forward_data;
  logic [63:0] responses [$];
  int          response_delay;
  bit          busy;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_meta <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      ring_meta <= 1'b1;
      ring_done <= ring_meta;
    end

  function automatic logic [63:0] access(logic [63:0] frame);
    logic [63:0] reply = frame;
    logic [31:0] value = 0;
    logic [1:0]  status = 0;
    reply[59] = 1;
    if (!reset_done || !core_ready) begin
      status = 1;
    end else begin
      case (frame[47:32])
        16'h000: value = 32'h48544C4C;
        16'h004: if (frame[58] && frame[0]) request_retrain();
        16'h008: value = {25'h0, init_flag, parked, link_seen, 4'(link_state())};
        16'h00C: if (frame[58]) crc_errors = 0; else value = crc_errors % 65536;
        16'h010: if (frame[58]) retrains = 0; else value = retrains % 65536;
        16'h014: if (frame[58]) init_dropped = 0; else value = init_dropped % 65536;
        16'h018: if (frame[58]) release_dropped = 0; else value = release_dropped % 65536;
        16'h01C: if (frame[58]) rx_overflow = 0; else value = rx_overflow % 65536;
        16'h020: if (frame[58]) tx_packets = 0; else value = tx_packets % 65536;
        16'h024: if (frame[58]) rx_packets = 0; else value = rx_packets % 65536;
        16'h028: if (frame[58]) replayed = 0; else value = replayed % 65536;
        16'h02C: if (frame[58]) scratch = frame[31:0]; else value = scratch;
        default: status = 2;
      endcase
    end
    reply[57:56] = status;
    if (!frame[58])
      reply[31:0] = value;
    return reply;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_done) begin
      forward_valid = 0;
      responses.delete();
      busy = 0;
      ring_out_valid <= 0;
      ring_out_data <= 0;
    end else begin
      automatic logic [63:0] frame = ring_in_data;
      automatic bit          local_request = ring_in_valid && frame[63:60] == 0 && !frame[59];
      ring_out_valid <= forward_valid || (responses.size() > 0 && response_delay == 0);
      if (forward_valid) begin
        ring_out_data <= forward_data;
      end else if (responses.size() > 0 && response_delay == 0) begin
        ring_out_data <= responses.pop_front();
        busy = 0;
      end
      if (response_delay > 0)
        response_delay--;
      forward_valid = ring_in_valid && !local_request;
      forward_data = frame[59] ? frame : {frame[63:60] - 4'd1, frame[59:0]};
      if (local_request) begin
        if (busy) begin
          automatic logic [63:0] reply = frame;
          reply[59] = 1;
          reply[57:56] = 3;
          responses.push_back(reply);
        end else begin
          busy = 1;
          response_delay = 4;
          responses.push_back(access(frame));
        end
      end
    end
  end

  assign scan_out = '0;

endmodule
