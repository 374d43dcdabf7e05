// Hub model for one end of the link: offers packets, takes commands, reads and releases buffers.
module htll_hub_model
  import htll_tb_pkg::*;
#(
  parameter int SIDE        = 0,
  parameter int PACKET_ENDS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hub_tx_posted_valid,
  input  logic         hub_tx_posted_ready,
  output logic [127:0] hub_tx_posted_data,
  output logic [3:0]   hub_tx_posted_end,
  output logic         hub_tx_nonposted_valid,
  input  logic         hub_tx_nonposted_ready,
  output logic [127:0] hub_tx_nonposted_data,
  output logic [3:0]   hub_tx_nonposted_end,
  output logic         hub_tx_response_valid,
  input  logic         hub_tx_response_ready,
  output logic [127:0] hub_tx_response_data,
  output logic [3:0]   hub_tx_response_end,
  input  logic [1:0]   hub_rx_command_valid,
  input  logic [127:0] hub_rx_command_data,
  input  logic [3:0]   hub_rx_command_channel,
  input  logic [9:0]   hub_rx_command_buffer,
  output logic [2:0]   hub_rx_command_ready,
  output logic         hub_rx_read_valid,
  output logic [1:0]   hub_rx_read_channel,
  output logic [4:0]   hub_rx_read_buffer,
  output logic [1:0]   hub_rx_read_word,
  input  logic [127:0] hub_rx_read_data,
  input  logic         hub_rx_read_data_valid,
  output logic         hub_release_valid,
  output logic [1:0]   hub_release_channel,
  output logic [4:0]   hub_release_buffer,
  output logic         hub_stop_req,
  input  logic         hub_stop_ack,
  input  logic         hub_core_ready
);

  // KNOBS
  int offer_gap_pct;                  // chance of an idle cycle between packets
  int beat_gap_pct;                   // chance of an idle cycle between beats of one packet
  bit pack_beats = 1;                 // several packets in a beat
  int ready_low_pct;                  // chance that a command ready is low
  bit hold_commands [3];              // command ready held low
  int take_quota [3];                 // commands a held channel still takes
  int ready_pattern = READY_RANDOM;   // READY_ALTERNATE, READY_ONE_SLOT and READY_PHASED replace the random readies
  int ready_period = 1;               // READY_PHASED
  logic [7:0] ready_phases [3];       // READY_PHASED: bit i raises the ready in cycles i mod the period
  bit read_data = 1;
  int release_delay_max = 4;
  bit respond = 0;                    // reads and non-posted writes get responses
  bit nonposted_needs_room = 0;       // take a non-posted command only with room for its response
  bit stop = 0;                       // no new packet, but the rest of one begun is given
  bit release_on_last_read = 1;       // release in the cycle of the last read of a buffer now and then
  int serial;
  bit release_after_reset;            // release a buffer in the first cycle of hub_core_ready
  int edges_since_reset;

  // PORT PROBE
  // One read and one release driven in a chosen cycle whatever hub_core_ready says. The testbench
  // judges the read data itself while probe_open is set.
  longint probe_cycle = -1;           // count of the edge that drives them
  int     probe_channel;
  int     probe_buffer;
  int     probe_word;
  bit     probe_open;
  bit     probe_at_port;

  // TRANSMIT STATE
  packet_queue offer [3];
  packet       current [3];
  int          position [3];
  packet_queue beat_packets [3];
  bit          beat_valid [3];
  logic [127:0] beat_data [3];
  logic [3:0]  beat_end [3];
  int          partial_dwords [3];           // dwords taken of a packet not yet ended
  int          partial_drops [3];            // partly transferred packets dropped at a core reset
  int          stop_cycles;                  // cycles in a row with hub_stop_req high
  int          stop_beats;                   // beats taken from the second cycle after hub_stop_req rose

  // RECEIVE STATE
  typedef struct {
    int    channel;
    int    buffer;
    int    words;
    int    next_word;
    packet item;
  } read_job_t;

  typedef struct {
    longint due;
    packet  item;
    int     word;
  } read_flight_t;

  typedef struct {
    longint when;
    int     channel;
    int     buffer;
  } release_t;

  read_job_t    jobs [$];
  read_flight_t flights [$];
  release_t     releases [$];
  bit           held [3][32];
  logic [2:0]   ready_previous;
  logic [2:0]   quota_ready;                  // readies driven for a quota
  logic [2:0]   quota_ready_previous;
  bit           core_ready_previous;
  bit           reset_previous;
  bit           block_reset_done;             // rst_n has been low at two edges, so the block's outputs count
  longint       cycle;
  int           taken [3];
  int           take_cycles;                  // cycles in which the hub took a command
  int           pair_cycles;                  // cycles in which it took two
  int           released;
  int           released_by_channel [3];
  int           reads_checked;
  int           quota_takes [3];
  int           slot_drain [3];               // cycles until the one-slot hub's slot is free again

  function automatic bit tx_ready(int channel);
    case (channel)
      0: return hub_tx_posted_ready;
      1: return hub_tx_nonposted_ready;
      default: return hub_tx_response_ready;
    endcase
  endfunction

  function automatic int offered();
    int count = 0;
    for (int c = 0; c < 3; c++)
      count += offer[c].items.size() + (current[c] != null) + beat_valid[c];
    return count;
  endfunction

  task automatic add(logic [5:0] code, int count);
    packet item = make_packet(code, count, serial, SIDE);
    serial++;
    begin
    packet_queue queue = offer[item.channel];
    queue.items.push_back(item);
    end
  endtask

  // BEAT BUILDER
  task automatic build_beat(int channel);
    int lanes = 0;
    int ends = 0;
    bit full = 0;
    packet_queue source = offer[channel];
    packet_queue beat = beat_packets[channel];
    beat_data[channel] = '0;
    beat_end[channel] = '0;
    beat.items.delete();
    while (!full) begin
      if (current[channel] == null) begin
        if (source.items.size() == 0 || stop)
          full = 1;
        else if (lanes > 0 && (!pack_beats || ends >= PACKET_ENDS || lanes + source.items[0].dwords.size() > 4))
          full = 1;
        else begin
          current[channel] = source.items.pop_front();
          position[channel] = 0;
        end
      end
      if (!full) begin
        while (lanes < 4 && position[channel] < current[channel].dwords.size()) begin
          beat_data[channel][32 * lanes +: 32] = current[channel].dwords[position[channel]];
          position[channel]++;
          lanes++;
        end
        if (position[channel] == current[channel].dwords.size()) begin
          beat_end[channel][lanes - 1] = 1;
          ends++;
          beat.items.push_back(current[channel]);
          current[channel] = null;
        end
        full = lanes == 4 || ends >= PACKET_ENDS;
      end
    end
    for (int lane = lanes; lane < 4; lane++)
      beat_data[channel][32 * lane +: 32] = $urandom();
    beat_valid[channel] = lanes > 0;
  endtask

  // A core reset loses the beat on offer and any packet begun, since the block dropped its part.
  task automatic drop_transmit();
    for (int c = 0; c < 3; c++) begin
      partial_drops[c] += partial_dwords[c] > 0;
      partial_dwords[c] = 0;
      beat_valid[c] = 0;
      beat_packets[c].items.delete();
      current[c] = null;
    end
  endtask

  // Takes the oldest queued release of a channel out of the queue and returns its buffer, or -1 when
  // none is queued. The hub has read that buffer in full, and the testbench releases it with
  // release_now, once.
  function automatic int withhold_release(int channel);
    for (int i = 0; i < releases.size(); i++)
      if (releases[i].channel == channel) begin
        automatic int buffer = releases[i].buffer;
        releases.delete(i);
        return buffer;
      end
    return -1;
  endfunction

  function automatic void release_now(int channel, int buffer);
    release_t item;
    item.when = cycle;
    item.channel = channel;
    item.buffer = buffer;
    releases.push_front(item);
  endfunction

  task automatic drop_handles();
    jobs.delete();
    flights.delete();
    releases.delete();
    for (int c = 0; c < 3; c++)
      for (int b = 0; b < 32; b++)
        held[c][b] = 0;
  endtask

  // Lane 1 of the same channel as lane 0 must hold the command after lane 0's, past packets the design may have dropped
  function automatic bit follows(int channel, logic [63:0] first, logic [63:0] second);
    packet_queue queue = issued(1 - SIDE, channel);
    int index = -1;
    foreach (queue.items[i])
      if (queue.items[i].command() == first) begin
        index = i;
        break;
      end
    if (index < 0)
      return 1;
    for (int i = index + 1; i < queue.items.size(); i++) begin
      if (queue.items[i].command() == second)
        return 1;
      if (!queue.items[i].may_be_lost)
        return 0;
    end
    return 0;
  endfunction

  task automatic take_command(int lane_index, logic [63:0] command, int channel, int buffer);
    packet item;
    taken[channel]++;
    if (code_channel(command[5:0]) != channel)
      fail($sformatf("hub %0d: command %h on lane %0d has channel %0d", SIDE, command, lane_index, channel));
    item = take_expected(1 - SIDE, channel, command);
    if (item == null)
      return;
    if (item.has_data()) begin
      read_job_t job;
      if (held[channel][buffer])
        fail($sformatf("hub %0d: buffer %0d of channel %0d given again while the hub holds it", SIDE, buffer, channel));
      held[channel][buffer] = 1;
      job.channel = channel;
      job.buffer = buffer;
      job.words = (item.data_dwords() + 3) / 4;
      job.next_word = 0;
      job.item = item;
      jobs.push_back(job);
    end
    if (respond && channel == NONPOSTED) begin
      if (item.code() == CODE_READ)
        add(CODE_READ_RESPONSE, int'(item.dwords[0][25:22]));
      else
        add(CODE_TARGET_DONE, 0);
    end
  endtask

  always @(posedge clk) begin
    bit read_issue;
    bit release_issue;
    read_job_t job;
    release_t  release_item;
    packet_queue issued_handle;
    int takes;
    int taken_before [3];
    cycle++;

    // TRANSMIT
    stop_cycles = hub_stop_req ? stop_cycles + 1 : 0;
    for (int c = 0; c < 3; c++)
      if (beat_valid[c] && tx_ready(c)) begin
        stop_beats += stop_cycles > 2;
        issued_handle = issued(SIDE, c);
        foreach (beat_packets[c].items[i]) begin
          issued_handle.items.push_back(beat_packets[c].items[i]);
          issued_total[SIDE]++;
          issued_dwords[SIDE] += beat_packets[c].items[i].dwords.size();
        end
        partial_dwords[c] = current[c] != null ? position[c] : 0;
        beat_valid[c] = 0;
      end
    if (!hub_core_ready && core_ready_previous)
      drop_transmit();
    for (int c = 0; c < 3; c++)
      if (!beat_valid[c] && (!stop || current[c] != null) &&
          (current[c] != null ? $urandom_range(99) >= beat_gap_pct : $urandom_range(99) >= offer_gap_pct))
        build_beat(c);

    // COMMAND LANES
    taken_before = taken;
    takes = 0;
    if (block_reset_done && hub_rx_command_valid == 2'b11 && hub_rx_command_channel[1:0] == hub_rx_command_channel[3:2] &&
        hub_rx_command_channel[1:0] < 3 && ready_previous[hub_rx_command_channel[1:0]] &&
        !follows(hub_rx_command_channel[1:0], hub_rx_command_data[63:0], hub_rx_command_data[127:64]))
      fail($sformatf("hub %0d: both lanes hold channel %0d, but lane 1 (%h) is not the command after lane 0 (%h)", SIDE,
                     hub_rx_command_channel[1:0], hub_rx_command_data[127:64], hub_rx_command_data[63:0]));
    for (int k = 0; k < 2 && block_reset_done; k++) begin
      automatic bit valid = hub_rx_command_valid[k];
      automatic logic [63:0] command = hub_rx_command_data[64 * k +: 64];
      automatic logic [1:0]  channel = hub_rx_command_channel[2 * k +: 2];
      automatic logic [4:0]  buffer = hub_rx_command_buffer[5 * k +: 5];
      if (valid && channel > 2)
        fail($sformatf("hub %0d: command lane %0d has channel 3", SIDE, k));
      else if (valid && ready_previous[channel]) begin
        take_command(k, command, channel, buffer);
        takes++;
      end
      else if (valid && hub_core_ready && core_ready_previous)
        fail($sformatf("hub %0d: command %h of channel %0d on lane %0d, whose ready was low in the cycle before (readies %b)", SIDE,
                       command, channel, k, ready_previous));
    end
    take_cycles += takes > 0;
    pair_cycles += takes == 2;
    for (int c = 0; c < 3; c++)
      if (quota_ready_previous[c]) begin
        quota_takes[c] += taken[c] - taken_before[c];
        take_quota[c] = take_quota[c] > taken[c] - taken_before[c] ? take_quota[c] - (taken[c] - taken_before[c]) : 0;
      end
    ready_previous = hub_rx_command_ready;
    quota_ready_previous = quota_ready;

    // READ RETURNS
    // A core reset that starts before the data is due cancels the read
    if (!hub_core_ready)
      flights.delete();
    if (flights.size() > 0 && flights[0].due == cycle) begin
      automatic read_flight_t flight = flights.pop_front();
      if (!hub_rx_read_data_valid)
        fail($sformatf("hub %0d: no read data three cycles after a read", SIDE));
      else
        for (int i = 0; i < 4; i++)
          if (4 * flight.word + i < flight.item.data_dwords() &&
              hub_rx_read_data[32 * i +: 32] != flight.item.data_dword(4 * flight.word + i))
            fail($sformatf("hub %0d: read word %0d dword %0d of %s is %h, expected %h", SIDE, flight.word, i,
                           flight.item.describe(), hub_rx_read_data[32 * i +: 32], flight.item.data_dword(4 * flight.word + i)));
      reads_checked++;
    end else if (hub_rx_read_data_valid && hub_core_ready && core_ready_previous && block_reset_done && !probe_open) begin
      fail($sformatf("hub %0d: read data valid with no read three cycles before", SIDE));
    end
    if (hub_rx_read_valid && hub_core_ready && !probe_at_port) begin
      read_flight_t flight;
      flight.due = cycle + 3;
      flight.item = jobs[0].item;
      flight.word = int'(hub_rx_read_word);
      flights.push_back(flight);
      jobs[0].next_word++;
      if (jobs[0].next_word == jobs[0].words)
        void'(jobs.pop_front());
    end
    if (hub_release_valid && hub_core_ready) begin
      released_by_channel[hub_release_channel] += held[hub_release_channel][hub_release_buffer];
      held[hub_release_channel][hub_release_buffer] = 0;
      released++;
    end

    if (!hub_core_ready)
      drop_handles();
    core_ready_previous = hub_core_ready;

    // NEXT READ AND RELEASE
    read_issue = 0;
    job.channel = 0;
    if (jobs.size() > 0 && hub_core_ready && read_data && $urandom_range(3) != 0) begin
      job = jobs[0];
      read_issue = 1;
      if (job.next_word + 1 == job.words) begin
        release_item.when = cycle + (release_on_last_read && $urandom_range(3) == 0 ? 0 : 1 + $urandom_range(release_delay_max));
        release_item.channel = job.channel;
        release_item.buffer = job.buffer;
        releases.push_back(release_item);
      end
    end
    if (jobs.size() > 0 && !read_data) begin
      job = jobs.pop_front();
      release_item.when = cycle + 1 + $urandom_range(release_delay_max);
      release_item.channel = job.channel;
      release_item.buffer = job.buffer;
      releases.push_back(release_item);
    end
    release_issue = releases.size() > 0 && releases[0].when <= cycle && hub_core_ready;
    if (release_issue)
      release_item = releases.pop_front();
    edges_since_reset = rst_n ? edges_since_reset + 1 : 0;
    if (!rst_n && reset_previous)
      block_reset_done = 1;
    reset_previous = !rst_n;
    if (release_after_reset && edges_since_reset == 3) begin
      release_issue = 1;
      release_item.channel = POSTED;
      release_item.buffer = 5;
      release_after_reset = 0;
    end
    probe_at_port = cycle == probe_cycle;
    if (probe_at_port) begin
      read_issue = 1;
      job.channel = probe_channel;
      job.buffer = probe_buffer;
      job.next_word = probe_word;
      release_issue = 1;
      release_item.channel = probe_channel;
      release_item.buffer = probe_buffer;
    end

    // OUTPUTS
    hub_tx_posted_valid <= beat_valid[0];
    hub_tx_posted_data <= beat_data[0];
    hub_tx_posted_end <= beat_end[0];
    hub_tx_nonposted_valid <= beat_valid[1];
    hub_tx_nonposted_data <= beat_data[1];
    hub_tx_nonposted_end <= beat_end[1];
    hub_tx_response_valid <= beat_valid[2];
    hub_tx_response_data <= beat_data[2];
    hub_tx_response_end <= beat_end[2];
    begin
      logic [2:0] ready_next;
      for (int c = 0; c < 3; c++) begin
        automatic bit ready = !hold_commands[c] && $urandom_range(99) >= ready_low_pct;
        if (c == NONPOSTED && nonposted_needs_room && offer[RESPONSE].items.size() + (current[RESPONSE] != null) >= 2)
          ready = 0;
        ready_next[c] = ready;
      end

      // The lanes show a held channel's commands only after its ready, so a quota raises the ready for
      // one cycle and counts what the next cycle brings before it raises it again. A lone ready can
      // bring two commands, so a quota of one may take two.
      for (int c = 0; c < 3; c++) begin
        quota_ready[c] = hold_commands[c] && take_quota[c] > 0 && !quota_ready[c];
        ready_next[c] |= quota_ready[c];
      end

      // READY PATTERNS
      // A hub with one slot per channel and a registered ready cannot tell whether the ready it drives
      // now takes a command in the next cycle, so it raises ready only after a low cycle while the slot
      // is free. Two commands of one channel taken in one cycle fill the slot like one.
      case (ready_pattern)
        READY_ALTERNATE:
          ready_next = cycle % 2 == 0 ? 3'b101 : 3'b010;
        READY_ONE_SLOT:
          for (int c = 0; c < 3; c++) begin
            if (!hub_core_ready)
              slot_drain[c] = 0;
            else if (taken[c] != taken_before[c])
              slot_drain[c] = 1 + $urandom_range(2);
            else if (slot_drain[c] > 0)
              slot_drain[c]--;
            ready_next[c] = slot_drain[c] == 0 && !hub_rx_command_ready[c];
          end
        READY_PHASED:
          for (int c = 0; c < 3; c++)
            ready_next[c] = ready_phases[c][cycle % ready_period];
        default: ;
      endcase
      hub_rx_command_ready <= ready_next;
    end
    hub_rx_read_valid <= read_issue;
    hub_rx_read_channel <= 2'(job.channel);
    hub_rx_read_buffer <= 5'(job.buffer);
    hub_rx_read_word <= 2'(job.next_word);
    hub_release_valid <= release_issue;
    hub_release_channel <= release_issue ? 2'(release_item.channel) : 2'd0;
    hub_release_buffer <= release_issue ? 5'(release_item.buffer) : 5'd0;
    hub_stop_req <= stop;
  end

  initial begin
    for (int c = 0; c < 3; c++) begin
      offer[c] = new();
      beat_packets[c] = new();
    end
    hub_tx_posted_valid = 0;
    hub_tx_nonposted_valid = 0;
    hub_tx_response_valid = 0;
    hub_rx_command_ready = 0;
    ready_previous = 0;
    quota_ready = 0;
    quota_ready_previous = 0;
    hub_rx_read_valid = 0;
    hub_release_valid = 0;
    hub_stop_req = 0;
  end

endmodule
