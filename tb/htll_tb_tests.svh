  // TEST SEQUENCES
  localparam logic [5:0] ALL_CODES [7] = '{CODE_FLUSH, CODE_FENCE, CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE,
                                           CODE_READ, CODE_READ_RESPONSE, CODE_TARGET_DONE};
  localparam logic [5:0] SHORT_CODES [3] = '{CODE_FENCE, CODE_FLUSH, CODE_TARGET_DONE};

  bit     load_near;
  bit     load_far;
  bit     load_mixed;
  int     packet_bytes;                 // workload packets of one size on every channel, 0 for 8-byte packets
  longint watchdog_cycles = 60000;

  initial
    void'($value$plusargs("packet_bytes=%d", packet_bytes));

  // The far end sends at least five packets in three words, 1.2 a cycle at 8 words in 11, which needs
  // two commands in at least a fifth of the cycles that give one.
  localparam int MIN_PAIR_PCT = 20;
  localparam int ODD_COUNTS [2] = '{1, 3};

  // 512 retry words less a round trip of words in flight and the room kept for the beats in the ports
  localparam int HELD_DWORDS_MIN = 1600;

  // Round robin among three busy channels gives each a third; a quarter leaves room for the
  // two-packet beats that one channel can win in a row.
  localparam int SHARE_MIN_PCT = 25;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (far.violations == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test, watchdog_cycles));
      finish_run();
    end

  // BACKGROUND LOAD
  // Keeps each hub's offer queues topped up, with 8-byte packets or with a mix of every code.
  task automatic top_up(int side);
    for (int c = 0; c < 3; c++) begin
      int depth = side == 0 ? hub_near.offer[c].items.size() : hub_far.offer[c].items.size();
      while (packet_bytes > 0 && depth < 6) begin
        offer_length(side, c, packet_bytes / 4);
        depth++;
      end
      while (depth < 6) begin
        logic [5:0] code = load_mixed ? ALL_CODES[$urandom_range(6)] : SHORT_CODES[c];
        if (code_channel(code) == c) begin
          if (side == 0)
            hub_near.add(code, $urandom_range(15));
          else
            hub_far.add(code, $urandom_range(15));
          depth++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (load_near)
      top_up(0);
    if (load_far)
      top_up(1);
  end

  task automatic offer(int side, logic [5:0] code, int count, int packets);
    repeat (packets)
      if (side == 0)
        hub_near.add(code, count);
      else
        hub_far.add(code, count);
  endtask

  task automatic offer_mixed(int side, int packets);
    repeat (packets)
      offer(side, ALL_CODES[$urandom_range(6)], $urandom_range(15), 1);
  endtask

  // A packet of the channel with this many dwords before its CRC, if the channel has one
  task automatic offer_length(int side, int channel, int length);
    case (channel)
      POSTED:
        if (length == 1)
          offer(side, CODE_FENCE, 0, 1);
        else if (length >= 3)
          offer(side, CODE_POSTED_WRITE, length - 3, 1);
      NONPOSTED:
        if (length == 1)
          offer(side, CODE_FLUSH, 0, 1);
        else if (length == 2)
          offer(side, CODE_READ, 0, 1);
        else
          offer(side, CODE_NONPOSTED_WRITE, length - 3, 1);
      default:
        if (length == 1)
          offer(side, CODE_TARGET_DONE, 0, 1);
        else if (length <= 17)
          offer(side, CODE_READ_RESPONSE, length - 2, 1);
    endcase
  endtask

  // Every length from 1 to 18 dwords on every channel, each behind a lead packet of 0 to 3 dwords, so
  // that packets start at every lane of a hub beat and, with the CRC dwords, of a link word.
  task automatic offer_every_length(int side);
    for (int lead = 0; lead < 4; lead++)
      for (int length = 1; length <= 18; length++)
        for (int channel = 0; channel < 3; channel++) begin
          if (lead > 0)
            offer_length(side, channel, lead);
          offer_length(side, channel, length);
        end
  endtask

  function automatic bit far_active();
    return link_up && far.link_state() == 4;
  endfunction

  task automatic wait_active(int limit = 3000);
    int waited = 0;
    while (!far_active() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!far_active())
      fail($sformatf("link not active after %0d cycles (far state %0d, link %0d)", limit, far.link_state(), link_up));
    wait_cycles(40);
  endtask

  // Waits until every packet that may not be lost has reached the other hub.
  task automatic drain(int limit = 20000);
    int waited = 0;
    load_near = 0;
    load_far = 0;
    while (waited < limit && (waiting(0, 0) > 0 || waiting(1, 0) > 0 || hub_near.offered() > 0 || hub_far.offered() > 0 ||
                              hub_near.jobs.size() > 0 || hub_far.jobs.size() > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waiting(0, 0) > 0 || waiting(1, 0) > 0 || hub_near.offered() > 0 || hub_far.offered() > 0)
      fail($sformatf("%0d packets from the design and %0d from the far end not delivered after %0d cycles (far state %0d)",
                     waiting(0, 0) + hub_near.offered(), waiting(1, 0) + hub_far.offered(), limit, far.link_state()));
    wait_cycles(100);
  endtask

  task automatic bring_up();
    rst_n = 0;
    far_rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1;
    far_rst_n = 1;
    ring_rst_n = 1;
    wait_active();
  endtask

  task automatic inject(int direction, int kind, int settle = 600);
    int count_before = corruptions[direction];
    int waited = 0;
    corrupt_kind[direction] = kind;
    while (corruptions[direction] == count_before && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (corruptions[direction] == count_before)
      fail($sformatf("no word of kind %0d found toward the %s end", kind, direction == 0 ? "far" : "near"));
    corrupt_kind[direction] = CORRUPT_NONE;
    wait_cycles(settle);
    wait_active();
  endtask

  // Packets in flight until initialization is over may be lost, so the loss window closes only when
  // the link is active again; stale and duplicate packets are still caught.
  bit     loss_open [2];
  bit     first_ready_check;            // the design's streams in the first cycle of hub_core_ready
  bit     near_core_ready_previous;
  longint first_cycle_beats;

  // Packets that the hub completes from the first cycle of hub_core_ready on may not be lost, so that
  // check closes the design's loss window before this edge's packets are marked.
  always @(posedge clk) begin
    if (first_ready_check && near_core_ready && !near_core_ready_previous) begin
      automatic bit valid [3] = '{near_posted_valid, near_nonposted_valid, near_response_valid};
      automatic bit ready [3] = '{near_posted_ready, near_nonposted_ready, near_response_ready};
      for (int c = 0; c < 3; c++)
        if (valid[c] && !ready[c])
          fail($sformatf("hub_tx ready of channel %0d low in the first cycle of hub_core_ready with a beat offered", c));
        else
          first_cycle_beats += valid[c];
      first_ready_check = 0;
      loss_open[0] = 0;
    end
    near_core_ready_previous = near_core_ready;
    for (int side = 0; side < 2; side++)
      if (loss_open[side])
        allow_loss_of(side);
  end

  task automatic pulse_near_reset(int cycles);
    loss_open = '{1, 1};
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1;
    fork
      begin
        wait_active();
        loss_open = '{0, 0};
        allow_loss();
      end
    join_none
  endtask

  task automatic pulse_far_reset(int cycles);
    loss_open = '{1, 1};
    @(negedge clk);
    far_rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    far_rst_n = 1;
    wait_active();
    loss_open = '{0, 0};
    allow_loss();
  endtask

  // Counts of the design's registers against what the bench saw.
  task automatic check_counter(logic [15:0] address, longint expected, string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value[15:0] != expected[15:0])
      fail($sformatf("%s reads %0d, expected %0d", name, value[15:0], expected[15:0]));
  endtask

  // PARK
  task automatic wait_parked(int limit);
    int waited = 0;
    while (!(near_stop_ack && far_stop_ack) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!near_stop_ack || !far_stop_ack)
      fail($sformatf("link not parked after %0d cycles (far state %0d)", limit, far.link_state()));
  endtask

  // ACK LATENCY AT EVERY PHASE OF THE READY PATTERN
  task automatic measure_ack_latency(string traffic);
    for (int p = 0; p < 11; p++) begin
      int waited = 0;
      phase[0] = p;
      wait_cycles(40);
      probe_armed = 1;
      offer(1, CODE_FENCE, 0, 1);
      while ((probe_armed || probe_waiting) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (probe_armed || probe_waiting)
        fail($sformatf("no nop acknowledged the probe packet at phase %0d %s", p, traffic));
      else
        $display("ack latency at phase %0d %s: %0d cycles", p, traffic, ack_latency_last);
      probe_armed = 0;
      probe_waiting = 0;
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    real load_start, load_end, idle_start, idle_end;
    int  take_cycles, pair_cycles;
    far.nop_spacing = 3;
    credit_check = 1;
    bring_up();
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    measure_rate = 1;
    load_start = $realtime;
    take_cycles = hub_near.take_cycles;
    pair_cycles = hub_near.pair_cycles;
    wait_cycles(3000);
    take_cycles = hub_near.take_cycles - take_cycles;
    pair_cycles = hub_near.pair_cycles - pair_cycles;
    load_end = $realtime;
    measure_rate = 0;
    drain();

    // Two commands in one cycle: the far end sends two 8-byte packets in most words, so with the hub
    // always ready the design must give two commands in a large share of the cycles it gives any.
    // At one end per word the far end sends at most one packet a word, so pairs are not required.
    $display("hub took two commands in %0d of %0d cycles with a command under load (far end: %0d of %0d)",
             pair_cycles, take_cycles, hub_far.pair_cycles, hub_far.take_cycles);
    if (hub_near.pair_cycles == 0 && PACKET_ENDS > 1)
      fail("the hub never took two commands in one cycle");
    if (pair_cycles < take_cycles * MIN_PAIR_PCT / 100 && PACKET_ENDS > 1)
      fail($sformatf("the hub took two commands in %0d of %0d cycles under load, below %0d%%", pair_cycles, take_cycles,
                     MIN_PAIR_PCT));

    // ack latency with the design's transmitter idle, then busy with 8-byte packets
    measure_ack_latency("when idle");
    drain();
    load_near = 1;
    measure_ack_latency("under packet traffic");
    drain();
    if (ack_latency_max > 11)
      fail($sformatf("ack latency %0d cycles, more than 11", ack_latency_max));

    // parked with the core clock running
    hub_near.stop = 1;
    hub_far.stop = 1;
    wait_parked(2000);
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;
    hub_near.stop = 0;
    hub_far.stop = 0;
    wait_active();
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    drain();
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");

    $display("FIGURE line_rate_pct %0.2f", rate_words == 0 ? 0.0 : 100.0 * rate_full_words / rate_words);
    $display("FIGURE ack_latency_cycles %0d", ack_latency_max);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    // At one end per word line rate holds from 16-byte packets only, which workload +packet_bytes judges.
    if (PACKET_ENDS > 1 && (rate_words == 0 || 100.0 * rate_full_words / rate_words < 99.0))
      fail($sformatf("line rate %0d of %0d words, below 99%%", rate_full_words, rate_words));
  endtask

  // WORKLOAD OF ONE PACKET SIZE
  // Posted and non-posted writes and read responses of packet_bytes each, in both directions. Ack
  // latency is bounded with the design idle only, since under traffic the probe may meet the design
  // in the middle of a long packet.
  task automatic test_workload_size();
    int latency_idle;
    if (packet_bytes < 16 || packet_bytes > 64 || packet_bytes % 4 != 0) begin
      fail($sformatf("packet size %0d bytes outside 16 to 64 in steps of 4", packet_bytes));
      return;
    end
    far.nop_spacing = 3;
    credit_check = 1;
    bring_up();
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    measure_rate = 1;
    wait_cycles(3000);
    measure_rate = 0;
    drain();

    measure_ack_latency("when idle");
    latency_idle = ack_latency_max;
    drain();
    ack_latency_max = -1;
    load_near = 1;
    measure_ack_latency("under packet traffic");
    drain();
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");

    $display("words taken with fill: %0d from the design, %0d from the far end; lengthened nops: %0d and %0d",
             fill_words[0], fill_words[1], lengthened_nops[0], lengthened_nops[1]);
    $display("FIGURE packet_bytes %0d", packet_bytes);
    $display("FIGURE line_rate_pct %0.2f", rate_words == 0 ? 0.0 : 100.0 * rate_full_words / rate_words);
    $display("FIGURE ack_latency_cycles %0d", latency_idle);
    $display("FIGURE ack_latency_busy_cycles %0d", ack_latency_max);
    if (rate_words == 0 || 100.0 * rate_full_words / rate_words < 99.0)
      fail($sformatf("line rate %0d of %0d words with %0d-byte packets, below 99%%", rate_full_words, rate_words, packet_bytes));
    if (latency_idle > 11)
      fail($sformatf("ack latency %0d cycles with the design idle, more than 11", latency_idle));
  endtask

  // CRC ERRORS ON DATA PACKETS AND NOPS IN BOTH DIRECTIONS
  task automatic test_crc_errors();
    load_mixed = 1;
    credit_check = 1;
    bring_up();
    load_near = 1;
    load_far = 1;
    wait_cycles(400);
    inject(0, CORRUPT_DATA);
    inject(1, CORRUPT_DATA);
    inject(0, CORRUPT_NOP);
    inject(1, CORRUPT_NOP);
    inject(0, CORRUPT_COMMAND);
    inject(1, CORRUPT_COMMAND);
    drain();

    // Three channels always offer one 8-byte packet a beat, so new packets take turns by channel in
    // sequence order. A retrain and its replay must not move the turn.
    load_mixed = 0;
    hub_near.pack_beats = 0;
    load_near = 1;
    wait_cycles(200);
    far.last_channel = -1;
    far.rotation_check = 1;
    for (int i = 0; i < 6; i++)
      inject(i % 2, CORRUPT_ANY, 100);
    far.rotation_check = 0;
    drain();
    retrains_in_hub_packets();
    replay_short_packets();
    if (far.crc_errors != corruptions[0])
      fail($sformatf("far end saw %0d bad packets for %0d corrupted words", far.crc_errors, corruptions[0]));
    check_counter(REG_CRC_ERRORS, corruptions[1], "CRC_ERRORS");
    check_counter(REG_RETRAINS, link_falls, "RETRAINS");
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
  endtask

  // SHORT PACKETS REPLAYED WITH READY LOW IN BURSTS
  // The PHY holds ready low for up to eight cycles at a time during each replay, so the framer stops
  // taking beats and the retry buffer parks pieces of one or two dwords behind its held replay beat.
  // Such pieces are packets of one or two dwords and the tails of 5-, 6-, 9- and 10-dword packets.
  // The far end ignores the packets until the error, so every one of them is replayed.
  localparam int SHORT_LENGTHS [6] = '{1, 2, 5, 6, 9, 10};

  task automatic replay_short_packets();
    logic [31:0] replayed_before, replayed_after;
    int          offered = 0;
    ring_read(REG_REPLAYED, replayed_before);
    for (int round = 0; round < 4; round++) begin
      int waited = 0;
      hub_near.pack_beats = round % 2;
      far.ignore_packets = 1;
      while (offered < 40 * (round + 1)) begin
        int channel, length;
        channel = $urandom_range(2);
        length = SHORT_LENGTHS[$urandom_range(5)];
        if (channel != POSTED || length != 2) begin
          offer_length(0, channel, length);
          offered++;
        end
      end
      while (hub_near.offered() > 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(100);
      far.ignore_packets = 0;
      burst_max[0] = 8;
      inject(0, CORRUPT_ANY);
      burst_max[0] = 0;
      drain();
    end
    ring_read(REG_REPLAYED, replayed_after);
    if (replayed_after[15:0] - replayed_before[15:0] != 16'(offered))
      fail($sformatf("%0d packets replayed with ready low in bursts, expected %0d", replayed_after[15:0] - replayed_before[15:0],
                     offered));
  endtask

  // SEQUENCE WRAP WITH EVERY CODE AND RANDOM READY
  task automatic test_wrap();
    credit_check = 1;
    bring_up();
    hub_near.ready_low_pct = 30;
    hub_far.ready_low_pct = 30;
    hub_near.offer_gap_pct = 20;
    hub_far.offer_gap_pct = 20;
    offer_mixed(0, 700);
    offer_mixed(1, 700);
    wait_cycles(2000);
    hub_near.hold_commands = '{1, 0, 1};
    wait_cycles(400);
    hub_near.hold_commands = '{0, 0, 0};
    hub_near.pack_beats = 0;
    drain(30000);
    hub_near.pack_beats = 1;

    // every length at every start lane in both directions, then the same from the design replayed
    // out of its retry buffer, where packets start at the lanes they took in the packed words
    hub_near.ready_low_pct = 0;
    hub_far.ready_low_pct = 0;
    hub_near.offer_gap_pct = 0;
    hub_far.offer_gap_pct = 0;
    offer_every_length(0);
    offer_every_length(1);
    drain(30000);
    room_check = 1;
    far.ignore_packets = 1;
    offer_every_length(0);
    wait_stalled("every length with the far end ignoring packets");
    far.ignore_packets = 0;
    inject(0, CORRUPT_ANY);
    drain(30000);

    // The hub holds posted commands while the far end sends two fences a word, one word a cycle,
    // so the posted queue passes every fill level with two commands arriving in one cycle.
    for (int round = 0; round < 2; round++) begin
      ready_always = 1;
      hub_near.hold_commands = '{1, 0, 0};
      offer(1, CODE_FENCE, 0, 110 + round);
      wait_cycles(300);
      if (far.credit[POSTED * 2] != 0)
        fail($sformatf("far end still holds %0d posted command credits with the design's queue held", far.credit[0]));
      hub_near.hold_commands = '{0, 0, 0};
      ready_always = 0;
      drain();
    end

    short_data_runs();
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask

  // RETRY ROOM WITH THE FAR END HOLDING ITS ACKS
  task automatic wait_stalled(string what);
    longint last = issued_total[0];
    int still = 0;
    int waited = 0;
    while (still < 300 && waited < 8000) begin
      @(posedge clk);
      waited++;
      if (issued_total[0] == last)
        still++;
      else begin
        still = 0;
        last = issued_total[0];
      end
    end
    $display("%s: %0d packets and %0d dwords outstanding at most", what, outstanding_max, outstanding_dwords_max);
  endtask

  task automatic test_retry_room();
    room_check = 1;
    bring_up();

    // two-end beats of 8-byte packets
    far.ignore_packets = 1;
    offer(0, CODE_FENCE, 0, 400);
    wait_stalled("short packets");
    if (outstanding_max < 250)
      fail($sformatf("the design stopped at %0d outstanding packets, expected about 255", outstanding_max));
    far.ignore_packets = 0;
    inject(0, CORRUPT_ANY);
    drain();

    // 64-byte writes
    outstanding_max = 0;
    outstanding_dwords_max = 0;
    far.ignore_packets = 1;
    offer(0, CODE_POSTED_WRITE, 15, 200);
    wait_stalled("64-byte writes");
    if (outstanding_dwords_max < 1800)
      fail($sformatf("the design stopped at %0d outstanding dwords, expected about 2048", outstanding_dwords_max));
    far.ignore_packets = 0;
    inject(0, CORRUPT_ANY);
    drain();

    // 1,000 back-to-back 64-byte posted writes
    offer(0, CODE_POSTED_WRITE, 15, 1000);
    drain(30000);

    // The far end receives 64-byte writes but holds its ack count until the design stalls, then
    // reports all but the last two packets at once, so the release point jumps by most of the
    // buffer to a packet start and the retry word address wraps every round. Each hold must reach
    // the full room again. A retrain falls on the third hold, with the word address past its wrap.
    offer(0, CODE_POSTED_WRITE, 15, 800);
    far.ack_behind = 2;
    for (int round = 0; round < 5; round++) begin
      longint dwords_before = issued_dwords[0];
      far.hold_acks = 1;
      wait_stalled($sformatf("64-byte writes with acks held, round %0d", round));
      $display("round %0d: %0d dwords taken while acks were held", round, issued_dwords[0] - dwords_before);
      if (issued_dwords[0] - dwords_before < HELD_DWORDS_MIN)
        fail($sformatf("the design took %0d dwords while acks were held in round %0d, expected at least %0d",
                       issued_dwords[0] - dwords_before, round, HELD_DWORDS_MIN));
      if (round == 2)
        inject(0, CORRUPT_ANY, 100);
      far.hold_acks = 0;
      wait_cycles(60);
    end
    far.ack_behind = 0;
    drain(30000);

    // Three busy channels share a retry buffer that the far end frees one packet every other cycle,
    // so room for one beat at a time is shared among them in turn.
    begin
      longint start [3];
      longint total = 0;
      far.ack_pace = 2;
      load_near = 1;
      wait_cycles(800);
      start = far.received_by_channel;
      wait_cycles(1500);
      for (int c = 0; c < 3; c++)
        total += far.received_by_channel[c] - start[c];
      $display("channel shares with paced acks: %0d %0d %0d of %0d packets", far.received_by_channel[0] - start[0],
               far.received_by_channel[1] - start[1], far.received_by_channel[2] - start[2], total);
      for (int c = 0; c < 3; c++)
        if ((far.received_by_channel[c] - start[c]) * 100 < total * SHARE_MIN_PCT)
          fail($sformatf("channel %0d sent %0d of %0d packets while all three were busy, below %0d%%", c,
                         far.received_by_channel[c] - start[c], total, SHARE_MIN_PCT));
      far.ack_pace = 0;
      drain();
    end
  endtask

  // EACH CORE RESET ALONE IN MID-TRAFFIC
  task automatic test_core_reset();
    logic [31:0] value;
    load_mixed = 1;
    bring_up();
    load_near = 1;
    load_far = 1;
    hub_near.release_delay_max = 60;
    wait_cycles(700);
    fork
      pulse_near_reset(300);
      begin
        wait_cycles(20);
        ring_expect(0, REG_ID, 0, 1, 0, 0);
      end
    join
    hub_near.release_after_reset = 1;
    hub_near.release_delay_max = 4;
    wait_active();
    wait_cycles(600);
    check_counter(REG_RELEASE_DROPPED, 1, "RELEASE_DROPPED");
    pulse_far_reset(50);
    wait_active();
    wait_cycles(600);
    drain();
    ring_read(REG_INIT_DROPPED, value);
    $display("INIT_DROPPED %0d, far end dropped %0d, packets lost %0d and %0d", value[15:0], far.init_dropped, lost[0], lost[1]);
    reset_in_hub_packets();
  endtask

  // REGISTERS ON THE RING
  task automatic test_ring();
    logic [1:0]  status;
    logic [31:0] value;
    longint      falls;
    bring_up();
    offer_mixed(0, 50);
    offer_mixed(1, 50);
    drain();
    ring_expect(0, REG_ID, 0, 0, 32'h48544C4C);
    ring_expect(1, REG_ID, 32'h12345678, 0, 0);
    ring_expect(0, REG_ID, 0, 0, 32'h48544C4C);
    ring_expect(0, REG_CONTROL, 0, 0, 0);
    ring_expect(0, REG_STATUS, 0, 0, 32'h14, 32'h7F);
    ring_expect(1, REG_SCRATCH, 32'hA5C3_0F96, 0, 0);
    ring_expect(0, REG_SCRATCH, 0, 0, 32'hA5C3_0F96);
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
    check_counter(REG_CRC_ERRORS, 0, "CRC_ERRORS");
    check_counter(REG_REPLAYED, 0, "REPLAYED");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
    check_counter(REG_RETRAINS, 0, "RETRAINS");

    // releases of free buffers, and a second release of one buffer
    hub_near.read_data = 0;
    offer(1, CODE_POSTED_WRITE, 3, 1);
    drain();
    wait_cycles(20);
    @(posedge clk);
    hub_near.releases.push_back('{cycle, POSTED, 31});
    wait_cycles(20);
    check_counter(REG_RELEASE_DROPPED, 1, "RELEASE_DROPPED");

    // retrain by CONTROL
    falls = link_falls;
    ring_expect(1, REG_CONTROL, 1, 0, 0);
    wait_cycles(100);
    wait_active();
    if (link_falls != falls + 1)
      fail("a CONTROL write of 1 did not retrain the link");
    check_counter(REG_RETRAINS, 1, "RETRAINS");
    ring_expect(0, REG_CONTROL, 0, 0, 0);

    // counters cleared by a write
    for (int address = 'h0C; address <= 'h28; address += 4) begin
      ring_expect(1, 16'(address), 32'hFFFF, 0, 0);
      ring_expect(0, 16'(address), 0, 0, 0, 32'hFFFF);
    end

    // unknown addresses
    ring_expect(0, 16'h030, 0, 2, 0);
    ring_expect(1, 16'h100, 1, 2, 0);
    ring_expect(0, 16'hFFFC, 0, 2, 0);

    // forwarding: a request with hops left, and responses of any hop count
    begin
      logic [63:0] frames [3] = '{{4'd2, 1'b0, 1'b0, 2'b00, 8'h00, REG_STATUS, 32'h0},
                                  {4'd0, 1'b1, 1'b1, 2'b11, 8'h00, 16'h0010, 32'h0BAD_F00D},
                                  {4'd5, 1'b1, 1'b0, 2'b00, 8'h00, 16'h0024, 32'h1234_5678}};
      foreach (frames[i]) begin
        logic [63:0] expected = frames[i];
        logic [63:0] seen_frame;
        real sent_at, seen_at;
        bit seen;
        if (!expected[59])
          expected[63:60] = expected[63:60] - 1;
        ring_send(frames[i], sent_at);
        ring_next(sent_at, seen_frame, seen_at, seen);
        if (!seen)
          fail($sformatf("frame %h not forwarded", frames[i]));
        else if (seen_frame != expected || ring_cycles(sent_at, seen_at) != 2)
          fail($sformatf("frame %h forwarded as %h after %0d ring cycles, expected %h after 2", frames[i], seen_frame,
                         ring_cycles(sent_at, seen_at), expected));
      end
      ring_quiet("after forwarding");
    end

    // a second request while one is in progress
    begin
      logic [63:0] first = request_frame(0, REG_ID, 0);
      logic [63:0] second = request_frame(1, REG_SCRATCH, 32'h0F0F_1234);
      logic [63:0] response;
      real first_at, second_at, seen_at;
      bit seen;
      int answered = 0;
      ring_expect(1, REG_SCRATCH, 32'h7EA5_0001, 0, 0);
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = first;
      first_at = $realtime;
      @(negedge ring_clk);
      ring_in_data = second;
      second_at = $realtime;
      @(negedge ring_clk);
      ring_in_valid = 0;
      repeat (2) begin
        ring_next(first_at, response, seen_at, seen);
        if (!seen)
          break;
        answered++;
        if (response[47:32] == REG_ID) begin
          check_response(first, response, first_at, seen_at);
          if (response[57:56] != 0 || response[31:0] != 32'h48544C4C)
            fail($sformatf("the access in progress was answered with %h", response));
        end else begin
          check_response(second, response, second_at, seen_at);
          if (response[57:56] != 3)
            fail($sformatf("a request during an access was answered with status %0d, expected 3 (busy)", response[57:56]));
        end
      end
      if (answered != 2)
        fail($sformatf("%0d responses to two requests sent one ring cycle apart", answered));
      ring_quiet("after the busy response");
      ring_expect(0, REG_SCRATCH, 0, 0, 32'h7EA5_0001);
    end

    // core in reset
    @(negedge clk);
    rst_n = 0;
    ring_expect(0, REG_ID, 0, 1, 0, 0);
    ring_expect(1, REG_SCRATCH, 32'h1, 1, 0, 0);
    @(negedge clk);
    rst_n = 1;
    wait_active();
    ring_expect(0, REG_SCRATCH, 0, 0, 0);

    // ring reset alone in the middle of an access; a frame sent in reset is dropped, and an access in
    // the first ring cycle after the reset ends is answered and done
    falls = link_falls;
    offer_mixed(0, 100);
    offer_mixed(1, 100);
    begin
      logic [63:0] cut = request_frame(1, REG_SCRATCH, 32'h5555);
      logic [63:0] cut_response = {4'd0, 1'b1, 1'b1, 2'b00, 8'h00, REG_SCRATCH, 32'h5555};
      real sent_at;
      ring_send(cut, sent_at);
      @(negedge ring_clk);
      ring_rst_n = 0;
      ring_send(request_frame(1, REG_SCRATCH, 32'h7777), sent_at);
      @(negedge ring_clk);
      ring_rst_n = 1;
      #1;
      while (ring_frames.size() > 0 && same_frame(ring_frames[0], cut_response)) begin
        $display("ring %0t: response %h of the access cut by the ring reset", $realtime, ring_frames[0]);
        void'(ring_frames.pop_front());
        void'(ring_frame_times.pop_front());
      end
      // the reset leaves through two synchronizer stages: the first frame taken is the one sampled
      // at the third rising edge after ring_rst_n rises, driven at the second falling edge
      @(negedge ring_clk);
      ring_access(1, REG_SCRATCH, 32'hAAAA, status, value, cut_response);
      if (status !== 0)
        fail($sformatf("a write in the first ring cycle after the ring reset ends gave status %0d", status));
      ring_expect(0, REG_SCRATCH, 0, 0, 32'hAAAA);
      wait_cycles(200);
      ring_expect(0, REG_SCRATCH, 0, 0, 32'hAAAA);
      ring_quiet("after the ring reset");
    end
    drain();
    if (link_falls != falls)
      fail("a ring reset disturbed the link");
  endtask

  // PARK AND RESUME
  task automatic test_park();
    int released_before;
    int taken_before;
    int reads_before;
    credit_check = 1;
    bring_up();

    // both ends stop in the same cycle while the far end's last packet is late
    offer_mixed(0, 40);
    offer_mixed(1, 40);
    hub_near.read_data = 0;
    hub_near.release_delay_max = 400;
    wait_cycles(200);

    // the design's hub holds the commands of the last packets until it is parked, with more fences
    // than the lanes and the posted head take, so the head refills from the SRAMs in park
    hub_near.hold_commands = '{1, 1, 1};
    offer(1, CODE_FENCE, 0, 24);
    offer(1, CODE_POSTED_WRITE, 15, 2);
    offer(1, CODE_NONPOSTED_WRITE, 3, 2);
    offer(1, CODE_READ_RESPONSE, 7, 2);
    wait_cycles(100);
    far.hold_packets = 1;
    offer(1, CODE_POSTED_WRITE, 7, 1);
    wait_cycles(30);
    hub_near.stop = 1;
    hub_far.stop = 1;
    wait_cycles(150);
    if (near_stop_ack)
      fail("the design parked before the far end's last packet was acknowledged");
    far.hold_packets = 0;
    wait_parked(2000);

    // commands taken with gaps in the readies, buffers read and released while parked, the fences
    // first and alone
    released_before = hub_near.released;
    taken_before = hub_near.taken.sum();
    reads_before = hub_near.reads_checked;
    hub_near.ready_low_pct = 50;
    hub_near.read_data = 1;
    hub_near.hold_commands = '{0, 1, 1};
    wait_cycles(200);
    hub_near.hold_commands = '{0, 0, 0};
    wait_cycles(600);
    hub_near.ready_low_pct = 0;
    if (hub_near.released == released_before)
      fail("no release happened during park");
    if (hub_near.taken.sum() == taken_before)
      fail("no command was taken during park");
    if (hub_near.reads_checked == reads_before)
      fail("no buffer was read during park");
    if (waiting(1, 1) != 0)
      fail($sformatf("%0d packets of the far end still not at the hub after 600 cycles of park", waiting(1, 1)));
    if (!near_stop_ack)
      fail("the design left park while its hub used the receive store");
    $display("in park the hub took %0d commands, read %0d words and released %0d buffers",
             hub_near.taken.sum() - taken_before, hub_near.reads_checked - reads_before,
             hub_near.released - released_before);
    hub_near.release_delay_max = 4;
    hub_near.read_data = 1;
    hub_near.stop = 0;
    hub_far.stop = 0;
    wait_active();
    drain();

    // full credit on every channel after resume
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      if (far.credit[i] != class_size(i))
        fail($sformatf("far end holds %0d credits of class %0d after resume, expected %0d", far.credit[i], i, class_size(i)));
    hub_far.hold_commands = '{1, 1, 1};
    offer(0, CODE_POSTED_WRITE, 1, 36);
    offer(0, CODE_NONPOSTED_WRITE, 1, 36);
    offer(0, CODE_READ_RESPONSE, 1, 36);
    wait_cycles(800);
    for (int c = 0; c < 3; c++)
      if (far.free_list[c].items.size() != 0)
        fail($sformatf("the design used %0d of 32 data credits of channel %0d after resume", 32 - far.free_list[c].items.size(), c));
    hub_far.hold_commands = '{0, 0, 0};
    drain();
    park_in_hub_packets();
    park_with_disconnect_held();
  endtask

  // DISCONNECT NOP HELD AT THE PORT
  // The far end stops first, so the design has a good disconnect nop before it sends its own. The PHY
  // then takes the design's words one at a time until a disconnect nop waits at the port, and holds it
  // there. A design that counted that nop as sent would drain and park without the far end ever
  // receiving one.
  task automatic park_with_disconnect_held();
    int waited = 0;
    hub_far.stop = 1;
    while (!got_disconnect[0] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!got_disconnect[0])
      fail("no disconnect nop reached the design");
    hold_ready[0] = 1;
    hub_near.stop = 1;
    wait_cycles(20);

    // single ready cycles
    waited = 0;
    while (!(near_tx_valid && disconnect_lanes(0, near_tx_data) != 0) && waited < 100) begin
      @(negedge clk);
      ready_always = 1;
      hold_ready[0] = 0;
      @(negedge clk);
      ready_always = 0;
      hold_ready[0] = 1;
      wait_cycles(4);
      waited++;
    end
    if (!(near_tx_valid && disconnect_lanes(0, near_tx_data) != 0))
      fail("no disconnect nop of the design waited at the port");
    wait_cycles(100);
    if (near_stop_ack || sent_disconnect[0])
      fail($sformatf("the design parked (%0d) or the PHY took its disconnect nop (%0d) while the PHY held the port",
                     near_stop_ack, sent_disconnect[0]));
    hold_ready[0] = 0;
    wait_parked(2000);
    wait_cycles(100);
    hub_near.stop = 0;
    hub_far.stop = 0;
    wait_active();
    drain();
  endtask

  // STOP WITH HUB PACKETS PARTLY TRANSFERRED
  // Each hub raises its stop request once 1 to 4 beats of a 64-byte packet are taken, on each channel
  // in turn and then with the hub stalling between beats. The rest of the packet is taken under stop,
  // and both ends park only after it has reached the other hub.
  task automatic stop_in_packet(int side, int channel, int beats);
    int waited = 0;
    logic [5:0] code = channel == POSTED ? CODE_POSTED_WRITE : channel == NONPOSTED ? CODE_NONPOSTED_WRITE : CODE_READ_RESPONSE;
    offer(side, code, 15, 3);
    while ((side == 0 ? hub_near.partial_dwords[channel] : hub_far.partial_dwords[channel]) != 4 * beats && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if ((side == 0 ? hub_near.partial_dwords[channel] : hub_far.partial_dwords[channel]) != 4 * beats)
      fail($sformatf("the %s end's hub never had %0d beats of a 64-byte packet of channel %0d transferred", end_name(side), beats,
                     channel));
    if (side == 0)
      hub_near.stop = 1;
    else
      hub_far.stop = 1;
  endtask

  task automatic park_in_hub_packets();
    int beats_before [2] = '{hub_near.stop_beats, hub_far.stop_beats};
    open_ready_check = 1;
    for (int round = 0; round < 8; round++) begin
      int channel = round % 3;
      int beats = 1 + round % 4;
      hub_near.beat_gap_pct = round < 4 ? 0 : 50;
      hub_far.beat_gap_pct = round < 4 ? 0 : 50;
      fork
        stop_in_packet(0, channel, beats);
        stop_in_packet(1, (channel + 1) % 3, beats);
      join
      wait_parked(3000);
      for (int c = 0; c < 3; c++)
        if (hub_near.partial_dwords[c] != 0 || hub_near.current[c] != null || hub_far.partial_dwords[c] != 0 ||
            hub_far.current[c] != null)
          fail($sformatf("a packet of channel %0d still partly transferred in park", c));
      wait_cycles(200);
      if (waiting(0, 1) != 0 || waiting(1, 1) != 0)
        fail($sformatf("%0d packets of the design and %0d of the far end not at the other hub after 200 cycles of park",
                       waiting(0, 1), waiting(1, 1)));
      hub_near.stop = 0;
      hub_far.stop = 0;
      wait_active();
      drain();
    end
    open_ready_check = 0;
    hub_near.beat_gap_pct = 0;
    hub_far.beat_gap_pct = 0;
    $display("beats taken under hub_stop_req to finish open packets: %0d by the design, %0d by the far end",
             hub_near.stop_beats - beats_before[0], hub_far.stop_beats - beats_before[1]);
    if (hub_near.stop_beats == beats_before[0] || hub_far.stop_beats == beats_before[1])
      fail("no beat of an open packet was taken under hub_stop_req");
  endtask

  // TWO HUBS THAT TAKE REQUESTS ONLY WITH ROOM FOR THE RESPONSE
  task automatic test_deadlock();
    longint last_delivered;
    int still;
    credit_check = 1;
    bring_up();
    hub_near.respond = 1;
    hub_far.respond = 1;
    hub_near.nonposted_needs_room = 1;
    hub_far.nonposted_needs_room = 1;
    hub_near.ready_low_pct = 10;
    hub_far.ready_low_pct = 10;
    for (int i = 0; i < 300; i++) begin
      offer(0, CODE_READ, 15, 1);
      offer(1, CODE_READ, 15, 1);
      if (i % 3 == 0) begin
        offer(0, CODE_POSTED_WRITE, 15, 1);
        offer(1, CODE_POSTED_WRITE, 15, 1);
      end
    end
    while (hub_near.offered() + hub_far.offered() + waiting(0, 0) + waiting(1, 0) > 0) begin
      last_delivered = delivered[0] + delivered[1];
      still = 0;
      while (still < 2000 && delivered[0] + delivered[1] == last_delivered) begin
        @(posedge clk);
        still++;
      end
      if (still >= 2000) begin
        fail("deadlock: nothing delivered for 2000 cycles");
        break;
      end
    end
    drain();
    hub_near.respond = 0;
    hub_far.respond = 0;
    hub_near.ready_low_pct = 0;
    hub_far.ready_low_pct = 0;
    command_pairs();
  endtask

  // CREDITS ACROSS A RETRAIN
  task automatic test_retrain_credits();
    credit_check = 1;
    bring_up();
    load_mixed = 1;
    load_far = 1;
    hub_near.release_delay_max = 40;
    wait_cycles(500);

    // A posted buffer is released while the link is down. It is one that the hub has read in full and
    // holds back, since a second release could free the buffer after the block had given it to a new
    // packet. It is taken out of the hub's release queue before the drop because the queue may hold no
    // posted buffer by the time the link is down. The corruption is made here rather than by inject,
    // which returns only once the link is up again.
    begin
      int corrupted = corruptions[0];
      int waited = 0;
      int buffer = -1;
      while (buffer < 0 && waited < 2000) begin
        buffer = hub_near.withhold_release(POSTED);
        if (buffer < 0) begin
          @(posedge clk);
          waited++;
        end
      end
      if (buffer < 0)
        fail($sformatf("no posted buffer queued for release in %0d cycles", waited));

      // Drop
      waited = 0;
      corrupt_kind[0] = CORRUPT_NOP;
      while (link_up && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      corrupt_kind[0] = CORRUPT_NONE;
      if (corruptions[0] == corrupted)
        fail($sformatf("no word of kind %0d found toward the far end", CORRUPT_NOP));

      // Release while down
      if (buffer >= 0 && !hub_near.held[POSTED][buffer]) begin
        fail($sformatf("posted buffer %0d was dropped by a core reset before the link went down", buffer));
      end else if (buffer >= 0 && !link_up) begin
        hub_near.release_now(POSTED, buffer);
        waited = 0;
        while (hub_near.held[POSTED][buffer] && waited < 10) begin
          @(posedge clk);
          waited++;
        end
        if (hub_near.held[POSTED][buffer])
          fail($sformatf("posted buffer %0d was not released", buffer));
        else if (link_up)
          fail($sformatf("posted buffer %0d was released only after the link came up", buffer));
        else
          $display("posted buffer %0d released while the link is down", buffer);
      end else if (buffer >= 0) begin
        fail($sformatf("posted buffer %0d not released, the link did not go down", buffer));
      end
    end
    wait_active();
    wait_cycles(300);
    inject(0, CORRUPT_NOP);

    // With the design silent the far end has no news and sends no nop, so it holds its packets until
    // one of its nops is corrupted.
    begin
      int corrupted = corruptions[1];
      far.hold_packets = 1;
      fork
        inject(1, CORRUPT_NOP);
        begin
          int waited = 0;
          while (corruptions[1] == corrupted && waited < 4000) begin
            @(posedge clk);
            waited++;
          end
          far.hold_packets = 0;
        end
      join
    end
    drain();
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      if (far.credit[i] != class_size(i))
        fail($sformatf("far end holds %0d credits of class %0d when idle, expected %0d", far.credit[i], i, class_size(i)));

    // The link drops for one cycle while idle. The design must clear its credits before it counts
    // the far end's new advertisement, so a far store that the hub holds is never overrun.
    load_mixed = 0;
    begin
      longint falls = link_falls;
      up_delay = 1;
      @(negedge clk);
      force_down = 1;
      @(negedge clk);
      force_down = 0;
      wait_cycles(40);
      up_delay = 24;
      if (link_falls != falls + 1)
        fail("the one-cycle link drop did not happen");
    end
    wait_active();
    hub_far.hold_commands = '{1, 1, 1};
    offer(0, CODE_POSTED_WRITE, 1, 40);
    offer(0, CODE_FLUSH, 0, 100);
    offer(0, CODE_TARGET_DONE, 0, 70);
    wait_cycles(1500);
    // Every credit of the three classes must come back, so the design fills them all
    begin
      int used [3];
      used[0] = 32 - far.free_list[POSTED].items.size();
      used[1] = far.command_used[NONPOSTED];
      used[2] = far.command_used[RESPONSE];
      $display("after a one-cycle link drop the design used %0d posted data, %0d non-posted command and %0d response command credits",
               used[0], used[1], used[2]);
      if (used[0] != class_size(1) || used[1] != class_size(2) || used[2] != class_size(4))
        fail($sformatf("credits lost across the one-cycle link drop: %0d, %0d and %0d used, expected %0d, %0d and %0d",
                       used[0], used[1], used[2], class_size(1), class_size(2), class_size(4)));
    end
    hub_far.hold_commands = '{0, 0, 0};
    drain();

    // The hub holds posted data buffers 0 to 24 and the link drops in the middle of the packet
    // that took buffer 25. After the flush every buffer must be usable again.
    begin
      longint seen = monitor_packets[1];
      int waited = 0;
      hub_near.hold_commands = '{1, 0, 0};
      offer(1, CODE_POSTED_WRITE, 15, 40);
      while (!(monitor_packets[1] == seen + 25 && monitor_count[1] >= 12) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (monitor_packets[1] != seen + 25)
        fail($sformatf("the design received %0d packets before the link drop, expected 25", monitor_packets[1] - seen));
      @(negedge clk);
      force_down = 1;
      wait_cycles(2);
      @(negedge clk);
      force_down = 0;
      wait_active();
      wait_cycles(800);
      hub_near.hold_commands = '{0, 0, 0};
      drain();
      check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
    end
  endtask

  // INITIALIZATION WITH ONE TRANSMITTER HELD
  // Holding one end's PHY ready after link up makes it receive the other end's init nop before it sends its
  // own. It must still send one, and each end must advertise every free entry exactly once.
  task automatic fill_far_store();
    hub_far.hold_commands = '{1, 1, 1};
    offer(0, CODE_POSTED_WRITE, 1, 40);
    offer(0, CODE_FLUSH, 0, 100);
    offer(0, CODE_TARGET_DONE, 0, 70);
    wait_cycles(1500);
    if (far.free_list[POSTED].items.size() != 0)
      fail($sformatf("the design used %0d of 32 posted data credits", 32 - far.free_list[POSTED].items.size()));
    if (far.command_used[NONPOSTED] != 96)
      fail($sformatf("the design used %0d of 96 non-posted command credits", far.command_used[NONPOSTED]));
    if (far.command_used[RESPONSE] != 64)
      fail($sformatf("the design used %0d of 64 response command credits", far.command_used[RESPONSE]));
    hub_far.hold_commands = '{0, 0, 0};
    drain();
  endtask

  task automatic check_full_credit(string when);
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      if (far.credit[i] != class_size(i))
        fail($sformatf("far end holds %0d credits of class %0d %s, expected %0d", far.credit[i], i, when, class_size(i)));
  endtask

  task automatic test_init_order();
    longint issued_before [2];
    credit_check = 1;
    for (int side = 0; side < 2; side++) begin
      int waited = 0;
      hold_ready[side] = 1;
      @(negedge clk);
      issued_before = issued_total;
      rst_n = 0;
      far_rst_n = 0;
      ring_rst_n = 0;
      wait_cycles(8);
      @(negedge clk);
      rst_n = 1;
      far_rst_n = 1;
      ring_rst_n = 1;
      while (!link_up && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(60);
      if (side == 0 && !far.init_sent)
        fail("the far end sent no init nop while the design was held");
      hold_ready[side] = 0;
      wait_active();
      check_full_credit($sformatf("after initialization with the %s end held", side == 0 ? "near" : "far"));
      fill_far_store();
      check_full_credit("after the far store was filled and emptied");
    end

    // an odd number of outstanding packets, replayed after a retrain
    ring_expect(1, REG_REPLAYED, 0, 0, 0);
    foreach (ODD_COUNTS[i]) begin
      far.ignore_packets = 1;
      offer(0, CODE_FENCE, 0, ODD_COUNTS[i]);
      wait_cycles(100);
      far.ignore_packets = 0;
      inject(0, CORRUPT_ANY);
      drain();
    end
    check_counter(REG_REPLAYED, ODD_COUNTS.sum(), "REPLAYED");
    check_counter(REG_TX_PACKETS, issued_total[0] - issued_before[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1] - issued_before[1], "RX_PACKETS");
    init_with_long_delay();
    init_reset_sweep();
  endtask

  // PARK ACROSS A RETRAIN, AND SILENCE WHILE A RETRAIN IS PENDING
  task automatic test_park_retrain();
    credit_check = 1;
    bring_up();

    // a disconnect nop corrupted in either direction retrains the link under park
    for (int direction = 0; direction < 2; direction++) begin
      longint falls = link_falls;
      int waited = 0;
      offer_mixed(0, 30);
      offer_mixed(1, 30);
      wait_cycles(150);
      corrupt_kind[direction] = CORRUPT_DISCONNECT;
      hub_near.stop = 1;
      hub_far.stop = 1;
      while (link_falls == falls && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      corrupt_kind[direction] = CORRUPT_NONE;
      if (link_falls == falls)
        fail($sformatf("no disconnect nop toward the %s end was corrupted", direction == 0 ? "far" : "near"));
      wait_cycles(4);
      if (near_stop_ack && !link_up)
        fail("hub_stop_ack still high four cycles after phy_link_up fell in park");
      wait_parked(3000);
      wait_cycles(300);
      if (!near_stop_ack || !far_stop_ack)
        fail("the link left park with hub_stop_req high");
      hub_near.stop = 0;
      hub_far.stop = 0;
      wait_active();
      drain();
    end
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");

    // The end that parks first loses its last disconnect nops after it has parked. The link delay of
    // 20 cycles keeps them in flight through the 15-cycle drain.
    begin
      int lost_before [2];
      lost_before = parked_corruptions;
      set_link_delay(20, 20);
      park_with_lost_disconnect(0);
      park_with_lost_disconnect(1);
      set_link_delay(LINK_LATENCY, LINK_LATENCY);
      $display("last disconnect nops corrupted after their sender parked, before the other end had a good one: %0d with the design parked first, %0d with the far end",
               parked_corruptions[0] - lost_before[0], parked_corruptions[1] - lost_before[1]);
      if (parked_corruptions[0] == lost_before[0] || parked_corruptions[1] == lost_before[1])
        fail("no last disconnect nop was corrupted after its sender parked");
    end

    // The PHY now keeps the link up for a while after a retrain request. Neither end may send in that
    // time, after a CRC error or a core reset.
    down_delay = 30;
    load_mixed = 1;
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    inject(1, CORRUPT_ANY);
    inject(0, CORRUPT_ANY);
    begin
      longint falls = link_falls;
      int sent = 0;
      int waited = 0;
      pulse_near_reset(20);
      while (link_falls == falls && waited < 200) begin
        @(posedge clk);
        waited++;
        sent += near_tx_valid && rst_n;
      end
      if (link_falls == falls)
        fail("the link stayed up after a core reset of the design");
      if (sent > 0)
        fail($sformatf("the design sent %0d words after a core reset before the link went down", sent));
    end
    wait_active();
    wait_cycles(300);
    pulse_far_reset(20);
    wait_cycles(300);
    drain();
    check_full_credit("after the retrains");
  endtask

  // LINK DELAY
  // The delay changes only while a forced drop holds the link down.
  task automatic set_link_delay(int toward_far, int toward_near);
    @(negedge clk);
    force_down = 1;
    wait_cycles(2);
    link_delay = '{toward_far, toward_near};
    far.link_latency = (toward_far + toward_near) / 2;
    @(negedge clk);
    force_down = 0;
    wait_active();
  endtask

  task automatic drop_link_briefly();
    @(negedge clk);
    force_down = 1;
    wait_cycles(2);
    @(negedge clk);
    force_down = 0;
  endtask

  // SHORT DATA PACKETS BACK TO BACK
  // A response with one data dword takes three dwords with its CRC, so back to back one word in three
  // carries data of two responses, each the first dword of its buffer.
  task automatic short_data_runs();
    logic [31:0] errors_before, errors_after;
    longint falls = link_falls;
    longint one_channel = words_two_data_one_channel;
    longint first_pairs = words_two_first_data_one_channel;
    longint two_channels = words_two_data_two_channels;
    int     reads = hub_near.reads_checked;
    int     data_packets = 0;
    ring_read(REG_CRC_ERRORS, errors_before);
    ready_always = 1;
    for (int mix = 0; mix < 3; mix++) begin
      repeat (300) begin
        if (mix == 0)
          offer(1, CODE_READ_RESPONSE, 0, 1);
        else if (mix == 2 && $urandom_range(1) == 0)
          offer(1, CODE_POSTED_WRITE, $urandom_range(1), 1);
        else
          offer(1, CODE_READ_RESPONSE, $urandom_range(2), 1);
        data_packets++;
      end
      drain();
    end
    ready_always = 0;
    ring_read(REG_CRC_ERRORS, errors_after);
    one_channel = words_two_data_one_channel - one_channel;
    first_pairs = words_two_first_data_one_channel - first_pairs;
    two_channels = words_two_data_two_channels - two_channels;
    $display("short data packets: %0d words with data of two packets of one channel, %0d of them two first data dwords, %0d words with data of two channels",
             one_channel, first_pairs, two_channels);
    if (one_channel == 0 || first_pairs == 0 || two_channels == 0)
      fail("no word carried data of two short packets of one channel, or of two channels");
    if (link_falls != falls || errors_after[15:0] != errors_before[15:0])
      fail($sformatf("short data packets gave %0d bad packets and %0d link drops", errors_after[15:0] - errors_before[15:0],
                     link_falls - falls));
    if (far.retry.size() != 0)
      fail($sformatf("%0d packets of the far end not acknowledged after the short data packets", far.retry.size()));
    if (hub_near.reads_checked - reads != data_packets)
      fail($sformatf("the hub checked %0d data words of %0d short data packets", hub_near.reads_checked - reads, data_packets));
  endtask

  // COMMAND PAIRS INTO FULL QUEUES
  task automatic wait_far_idle(string what, int limit = 3000);
    int waited = 0;
    while ((hub_far.offered() > 0 || far.pending_packets() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (hub_far.offered() > 0 || far.pending_packets() > 0)
      fail($sformatf("far end still holds %0d packets %s", hub_far.offered() + far.pending_packets(), what));
  endtask

  // Brings the design's next entry of a channel's queue to a position, with the hub taking every command.
  task automatic align_queue(int channel, int entry);
    int size = class_size(2 * channel);
    int count = int'((entry - rx_commands[channel] % size + size) % size);
    offer(1, channel == POSTED ? CODE_FENCE : CODE_FLUSH, 0, count);
    drain();
  endtask

  // The design's queues fill and the far end then sends posted and non-posted commands in pairs, one
  // pair a word, into the slots left. The slots are freed by the hub taking the oldest commands, or
  // left free by filling the queues short of their size from entries placed so that the pairs land on
  // the wrapped entries.
  task automatic command_pair_round(int takes, bit by_hub, bit take_at_once, int posted_ahead = 0);
    int waited = 0;
    int sent [2];
    int taken_before [2];
    taken_before = '{hub_near.quota_takes[POSTED], hub_near.quota_takes[NONPOSTED]};
    if (by_hub) begin
      align_queue(POSTED, posted_ahead);
      align_queue(NONPOSTED, 0);
    end else begin
      align_queue(POSTED, takes + posted_ahead);
      align_queue(NONPOSTED, takes);
    end
    hub_near.hold_commands = '{1, 1, 1};
    offer(1, CODE_FENCE, 0, by_hub ? 96 : 96 - takes);
    offer(1, CODE_FLUSH, 0, by_hub ? 96 : 96 - takes);
    offer(1, CODE_TARGET_DONE, 0, 64);
    wait_far_idle("while the design's queues fill");
    wait_cycles(50);
    if (by_hub) begin
      for (int c = 0; c < 3; c++)
        if (far.credit[2 * c] != 0)
          fail($sformatf("far end holds %0d command credits of channel %0d with the design's queues full", far.credit[2 * c], c));
      hub_near.take_quota = '{takes, takes, 0};
      while ((hub_near.take_quota[POSTED] > 0 || hub_near.take_quota[NONPOSTED] > 0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (hub_near.take_quota[POSTED] > 0 || hub_near.take_quota[NONPOSTED] > 0)
        fail($sformatf("the hub could not take %0d posted and %0d non-posted commands from full queues, %0d and %0d left",
                       takes, takes, hub_near.take_quota[POSTED], hub_near.take_quota[NONPOSTED]));
      hub_near.take_quota = '{0, 0, 0};
      sent = '{hub_near.quota_takes[POSTED] - taken_before[0], hub_near.quota_takes[NONPOSTED] - taken_before[1]};
    end else begin
      sent = '{takes, takes};
    end

    far.hold_packets = 1;
    offer(1, CODE_FENCE, 0, sent[0]);
    offer(1, CODE_FLUSH, 0, sent[1]);
    waited = 0;
    while (!(far.credit[2 * POSTED] >= sent[0] && far.credit[2 * NONPOSTED] >= sent[1] && hub_far.offered() == 0 &&
             far.pending_packets() == sent[0] + sent[1]) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (far.credit[2 * POSTED] != sent[0] || far.credit[2 * NONPOSTED] != sent[1])
      fail($sformatf("far end holds %0d posted and %0d non-posted command credits, expected %0d and %0d",
                     far.credit[2 * POSTED], far.credit[2 * NONPOSTED], sent[0], sent[1]));
    $display("pair round %0t: %0d posted and %0d non-posted commands into %s queues, next entries %0d and %0d", $realtime,
             sent[0], sent[1], by_hub ? "full" : "short", rx_commands[POSTED] % 96, rx_commands[NONPOSTED] % 96);
    pair_window = 1;
    @(negedge clk);
    if (take_at_once)
      hub_near.hold_commands = '{0, 0, 0};
    far.hold_packets = 0;
    wait_cycles(100);
    pair_window = 0;
    hub_near.hold_commands = '{0, 0, 0};
    drain();
  endtask

  task automatic command_pairs();
    longint pairs = pair_words;
    longint same = pair_words_same_parity;
    credit_check = 1;
    command_pair_round(1, 1, 0);
    command_pair_round(2, 1, 1);
    command_pair_round(1, 0, 0);
    command_pair_round(2, 0, 0);
    command_pair_round(3, 0, 1);
    command_pair_round(1, 0, 0, 1);
    command_pair_round(2, 0, 1, 1);
    pairs = pair_words - pairs;
    same = pair_words_same_parity - same;
    $display("command pairs: %0d words with a posted and a non-posted command into full queues, %0d with both entries of one parity",
             pairs, same);
    // A word at one end per word carries one command at most, so no pair can form.
    if (PACKET_ENDS == 1 && pairs != 0)
      fail($sformatf("%0d words with two commands at one packet end per word", pairs));
    else if (PACKET_ENDS > 1 && (pairs == 0 || same == 0 || same == pairs))
      fail("the command pairs did not cover entries of equal and of different parity");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask

  // LINK DROPS IN THE MIDDLE OF 64-BYTE WRITES
  task automatic retrains_in_hub_packets();
    longint hub_falls = falls_in_hub_packet;
    longint stall_falls = falls_in_hub_stall;
    longint link_packet_falls = falls_in_link_packet;
    int     far_errors = far.crc_errors;
    int     far_corruptions = corruptions[0];
    load_near = 0;
    load_far = 0;
    for (int stall = 0; stall < 2; stall++) begin
      hub_near.beat_gap_pct = stall ? 50 : 0;
      for (int i = 0; i < 10; i++) begin
        int waited = 0;
        offer(0, CODE_POSTED_WRITE, 15, 8);
        while (hub_near.partial_dwords[POSTED] != 4 * (1 + i % 4) && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
        if (hub_near.partial_dwords[POSTED] != 4 * (1 + i % 4))
          fail($sformatf("the hub never had %0d beats of a 64-byte write transferred", 1 + i % 4));
        wait_cycles(i / 4);
        if (i % 2 == 0)
          inject(1, CORRUPT_ANY, 0);
        else begin
          drop_link_briefly();
          wait_active();
        end
      end
      drain(30000);
    end
    hub_near.beat_gap_pct = 0;
    hub_falls = falls_in_hub_packet - hub_falls;
    stall_falls = falls_in_hub_stall - stall_falls;
    link_packet_falls = falls_in_link_packet - link_packet_falls;
    $display("link falls with a hub packet partly transferred: %0d, with the hub stream stalled in the packet: %0d, with a packet partly on the link: %0d",
             hub_falls, stall_falls, link_packet_falls);
    if (hub_falls == 0 || stall_falls == 0 || link_packet_falls == 0)
      fail("no link fall hit a partly transferred hub packet, a stalled one, or a packet partly on the link");
    if (far.crc_errors - far_errors != corruptions[0] - far_corruptions)
      fail($sformatf("far end saw %0d bad packets with %0d words corrupted toward it", far.crc_errors - far_errors,
                     corruptions[0] - far_corruptions));
  endtask

  // ONE END'S CORE RESET WITH A LONG LINK DELAY
  // The loss window closes once both ends have sent past their init nops.
  task automatic reset_alone(int side, int cycles, output bit done);
    int     waited = 0;
    longint falls = link_falls;
    loss_open = '{1, 1};
    @(negedge clk);
    if (side == 0)
      rst_n = 0;
    else
      far_rst_n = 0;
    wait_cycles(cycles);
    @(negedge clk);
    if (side == 0)
      rst_n = 1;
    else
      far_rst_n = 1;
    while (!(link_falls > falls && link_up && init_done[0] && init_done[1]) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    done = init_done[0] && init_done[1];
    if (!done)
      fail($sformatf("initialization not finished %0d cycles after the %s end's core reset (near %0d, far %0d, far state %0d)",
                     waited, end_name(side), init_done[0], init_done[1], far.link_state()));
    loss_open = '{0, 0};
    allow_loss();
  endtask

  task automatic check_idle_after_init(string when);
    check_full_credit(when);
    ring_expect(0, REG_STATUS, 0, 0, 32'h14, 32'h7F);
    if (far.link_state() != 4)
      fail($sformatf("far end in state %0d %s", far.link_state(), when));
    fill_far_store();
  endtask

  task automatic init_with_long_delay();
    logic [31:0] value;
    longint late_at_far;
    longint late_at_near;
    longint late_after_stale;
    longint falls;
    int     waited = 0;
    bit     done;
    credit_check = 1;
    load_mixed = 1;

    // The design is reset and sends init nops for a round trip. All but the first reach the far end late.
    set_link_delay(100, 40);
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    late_at_far = late_inits[1];
    reset_alone(0, 20, done);
    wait_cycles(300);
    drain();
    late_at_far = late_inits[1] - late_at_far;
    check_idle_after_init("after the design's core reset with a long link delay");
    check_counter(REG_INIT_DROPPED, 0, "INIT_DROPPED");

    // The far end is reset, and its late init nops reach the design.
    set_link_delay(40, 100);
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    late_at_near = late_inits[0];
    reset_alone(1, 20, done);
    wait_cycles(300);
    drain();
    late_at_near = late_inits[0] - late_at_near;
    check_idle_after_init("after the far end's core reset with a long link delay");

    // An ack count outside the window makes the design initialize both ends.
    set_link_delay(70, 70);
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    late_after_stale = late_inits[1];
    falls = link_falls;
    loss_open = '{1, 1};
`ifdef NEAR_MODEL
    dut.check_peer = 0;                 // the model in the design's place would report the stale count
`endif
    far.stale_ack_once = 1;
    while (!(link_falls > falls && link_up && init_done[0] && init_done[1]) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (far.stale_acks_sent == 0 || !(init_done[0] && init_done[1]))
      fail($sformatf("no initialization after an ack count outside the window (%0d sent, %0d cycles)", far.stale_acks_sent, waited));
`ifdef NEAR_MODEL
    dut.check_peer = 1;
`endif
    loss_open = '{0, 0};
    allow_loss();
    wait_cycles(300);
    drain();
    late_after_stale = late_inits[1] - late_after_stale;
    check_idle_after_init("after an ack count outside the window with a long link delay");

    $display("init nops that arrived after the receiving end had finished initializing: %0d at the far end after the design's reset, %0d at the design after the far end's reset, %0d at the far end after an ack count outside the window",
             late_at_far, late_at_near, late_after_stale);
    if (late_at_far == 0 || late_at_near == 0 || late_after_stale == 0)
      fail("no init nop arrived late at an end that had finished initializing");
    ring_read(REG_INIT_DROPPED, value);
    $display("INIT_DROPPED %0d after the far end's reset and the ack count outside the window", value[15:0]);
    set_link_delay(LINK_LATENCY, LINK_LATENCY);
  endtask

  // One end's core reset at every phase of the far end's ready pattern, with the usual link delay and
  // traffic at both hubs. A reset that leaves the link uninitialized is counted, and the next reset
  // starts the link again.
  task automatic init_reset_sweep();
    int resets = 0;
    bit done;
    load_mixed = 1;
    for (int step = 0; step < 22; step++) begin
      load_near = 1;
      load_far = 1;
      phase[1] = step % 11;
      wait_cycles(200 + step);
      reset_alone(step < 11 ? 1 : 0, 20 + step % 3, done);
      resets += done;
      if (done) begin
        wait_cycles(100);
        drain();
      end else begin
        $display("core reset of the %s end at ready phase %0d left the link uninitialized", end_name(step < 11 ? 1 : 0), phase[1]);
      end
    end
    phase[1] = 5;
    $display("core resets of one end with initialization finished: %0d of 22", resets);
  endtask

  // LAST DISCONNECT NOP LOST
  // The other end stops first, so the end that parks first needs only one word of disconnect nops,
  // and these are corrupted in flight once it has parked.
  task automatic park_with_lost_disconnect(int first);
    longint falls;
    int     waited = 0;
    offer_mixed(0, 30);
    offer_mixed(1, 30);
    drain();
    if (first == 0)
      hub_far.stop = 1;
    else
      hub_near.stop = 1;
    while (!got_disconnect[first] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!got_disconnect[first])
      fail($sformatf("no disconnect nop reached the %s end", end_name(first)));
    wait_cycles(20);
    falls = link_falls;
    corrupt_parked[first] = 1;
    if (first == 0)
      hub_near.stop = 1;
    else
      hub_far.stop = 1;
    waited = 0;
    while (link_falls == falls && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    corrupt_parked[first] = 0;
    if (link_falls == falls)
      fail($sformatf("the link stayed up after the %s end's last disconnect nops were corrupted", end_name(first)));
    wait_parked(3000);
    wait_cycles(300);
    if (!near_stop_ack || !far_stop_ack)
      fail("the link left park with hub_stop_req high");
    hub_near.stop = 0;
    hub_far.stop = 0;
    wait_active();
    drain();
  endtask

  // CORE RESET WITH HUB PACKETS PARTLY TRANSFERRED
  task automatic reset_in_hub_packets();
    int     drops = hub_near.partial_drops.sum();
    int     far_errors = far.crc_errors;
    longint beats = first_cycle_beats;
    load_near = 0;
    load_far = 0;
    drain();
    for (int taken_beats = 1; taken_beats <= 4; taken_beats++) begin
      int waited = 0;
      offer(0, CODE_POSTED_WRITE, 15, 30);
      offer(0, CODE_NONPOSTED_WRITE, 15, 30);
      offer(0, CODE_READ_RESPONSE, 15, 30);
      offer_mixed(1, 30);
      while (hub_near.partial_dwords[POSTED] != 4 * taken_beats && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (hub_near.partial_dwords[POSTED] != 4 * taken_beats)
        fail($sformatf("the hub never had %0d beats of a 64-byte write transferred", taken_beats));
      loss_open = '{1, 1};
      rst_n = 0;
      wait_cycles(20);
      @(negedge clk);
      rst_n = 1;
      first_ready_check = 1;
      wait_active();
      if (first_ready_check)
        fail("hub_core_ready did not rise after the core reset");
      loss_open[1] = 0;
      allow_loss_of(1);
      drain(30000);
    end
    drops = hub_near.partial_drops.sum() - drops;
    beats = first_cycle_beats - beats;
    $display("core resets with hub packets partly transferred: %0d packets dropped by the hub, %0d beats taken in the first cycle of hub_core_ready",
             drops, beats);
    if (drops == 0 || beats == 0)
      fail("no core reset fell in a partly transferred hub packet, or no beat was taken in the first cycle of hub_core_ready");
    if (far.crc_errors != far_errors)
      fail($sformatf("far end saw %0d bad packets after core resets in the middle of hub packets", far.crc_errors - far_errors));
  endtask

  // SINGLE-BIT ERRORS AROUND FILL
  // At one end per word 8-byte packets put fill after most ends. Every bit of the command after a
  // fill, and every bit of a fill dword, is flipped in turn in each direction. Each error must end in
  // a retrain and a replay, and the scoreboard sees every packet once and in order.
  task automatic test_fill_errors();
    int missed = 0;
    if (PACKET_ENDS != 1) begin
      fail($sformatf("fill exists only at PACKET_ENDS = 1, not at %0d", PACKET_ENDS));
      return;
    end
    watchdog_cycles = 200000;
    credit_check = 1;

    // A nop for news takes the end of its word, so with news in every word a far end without spacing
    // sends nops alone, and no fill toward the design.
    far.nop_spacing = 3;
    bring_up();
    load_near = 1;
    load_far = 1;
    wait_cycles(300);
    for (int direction = 0; direction < 2; direction++)
      for (int kind = CORRUPT_FILL; kind <= CORRUPT_AFTER_FILL; kind++)
        for (int position = 0; position < 32; position++) begin
          longint      falls = link_falls;
          logic [31:0] replayed_before, replayed_after;
          if (direction == 0)
            ring_read(REG_REPLAYED, replayed_before);
          else
            replayed_before = far.replayed;
          corrupt_bit[direction] = position;
          inject(direction, kind, 100);
          if (direction == 0)
            ring_read(REG_REPLAYED, replayed_after);
          else
            replayed_after = far.replayed;
          if (link_falls == falls || replayed_after[15:0] == replayed_before[15:0]) begin
            string what = "the command after fill";
            if (kind == CORRUPT_FILL)
              what = "fill";
            missed++;
            fail($sformatf("bit %0d of %s %h toward the %s end: %0d link falls, %0d packets replayed", position, what,
                           corrupted_dword[direction], end_name(1 - direction), link_falls - falls,
                           replayed_after[15:0] - replayed_before[15:0]));
          end
        end
    corrupt_bit = '{12, 12};
    drain();
    $display("bit errors around fill: %0d of 128 without a retrain and a replay", missed);
    if (far.crc_errors != corruptions[0])
      fail($sformatf("far end saw %0d bad packets for %0d corrupted words", far.crc_errors, corruptions[0]));
    check_counter(REG_CRC_ERRORS, corruptions[1], "CRC_ERRORS");
    check_counter(REG_RETRAINS, link_falls, "RETRAINS");
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
  endtask

  // LAST PACKET BEFORE AN IDLE HUB, WITH AN EVEN SEQUENCE NUMBER
  // After a lap of sequence numbers every retry index row holds an older packet. The design sends one
  // packet with an even number and its hub goes idle, so the packet has no odd partner. The far end's
  // ack of it reaches the design before the next packet is offered. In every second round the packet's
  // command is corrupted first, so it is replayed while it still has no partner. Then the far end
  // holds its acks while 64-byte writes fill the retry buffer, which shows that each lone packet
  // freed its own words.
  localparam int LONE_LENGTHS [6] = '{1, 17, 2, 9, 6, 13};

  task automatic send_lone_even(int round, bit corrupt, output bit done);
    int          channel = round % 3;
    int          waited = 0;
    int          errors = far.crc_errors;
    logic [7:0]  sequence_number;
    logic [31:0] first;
    logic [31:0] replayed_before, replayed_after;
    packet_queue queue;
    if (far.ack[0]) begin
      offer(0, CODE_FENCE, 0, 1);
      drain();
    end
    sequence_number = far.ack;
    ring_read(REG_REPLAYED, replayed_before);
    if (corrupt)
      corrupt_kind[0] = CORRUPT_COMMAND;
    offer_length(0, channel, LONE_LENGTHS[round % 6]);
    queue = hub_near.offer[channel];
    first = queue.items[queue.items.size() - 1].dwords[0];
    while (corrupt_kind[0] != CORRUPT_NONE && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (corrupt && (corrupt_kind[0] != CORRUPT_NONE || corrupted_dword[0] != first))
      fail($sformatf("round %0d: the lone packet %h was not the one corrupted (%h)", round, first, corrupted_dword[0]));
    corrupt_kind[0] = CORRUPT_NONE;
    wait_active(3000);
    waited = 0;
    while (monitor_last_ack[1] != int'(sequence_number + 8'd1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (monitor_last_ack[1] != int'(sequence_number + 8'd1))
      fail($sformatf("round %0d: no ack of packet %0d reached the design", round, sequence_number));
    wait_cycles(200);
    ring_read(REG_REPLAYED, replayed_after);
    done = far.crc_errors == errors + int'(corrupt) && replayed_after[15:0] == replayed_before[15:0] + 16'(corrupt) &&
           far.ack == sequence_number + 8'd1 && monitor_last_ack[1] == int'(sequence_number + 8'd1);
    if (!done)
      fail($sformatf("round %0d: packet %0d gave %0d bad packets and %0d replays, and the far end now expects %0d",
                     round, sequence_number, far.crc_errors - errors, replayed_after[15:0] - replayed_before[15:0], far.ack));
    if (corrupt)
      $display("round %0d: packet %0d of %0d dwords on channel %0d corrupted, replayed and acknowledged with the hub idle", round,
               sequence_number, LONE_LENGTHS[round % 6], channel);
    else
      $display("round %0d: packet %0d of %0d dwords on channel %0d acknowledged with the hub idle", round, sequence_number,
               LONE_LENGTHS[round % 6], channel);
  endtask

  task automatic test_idle_even();
    int rounds = 0;
    bit done;
    room_check = 1;
    credit_check = 1;
    bring_up();
    offer_mixed(0, 300);
    offer_mixed(1, 100);
    drain(40000);
    for (int round = 0; round < 12; round++) begin
      send_lone_even(round, round % 2, done);
      rounds += done;
    end

    // retry room after the lone packets
    outstanding_max = 0;
    outstanding_dwords_max = 0;
    far.ignore_packets = 1;
    offer(0, CODE_POSTED_WRITE, 15, 200);
    wait_stalled("64-byte writes after the lone even packets");
    if (outstanding_dwords_max < 1800)
      fail($sformatf("the design stopped at %0d outstanding dwords, expected about 2048", outstanding_dwords_max));
    far.ignore_packets = 0;
    inject(0, CORRUPT_ANY);
    drain(30000);
    $display("lone even packets acknowledged with the hub idle: %0d of 12, 6 of them corrupted and replayed first", rounds);
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
  endtask

  // BEATS CUT AT THE CREDIT LIMIT
  // With the far end's commands held, 1 or 2 lead packets and then a run of 4-byte commands use up
  // every command credit of each channel. The lead makes the last credits fall inside a beat of
  // PACKET_ENDS packets at every setting, so the design must send the first packets of that beat.
  localparam logic [5:0] CUT_CODES [3] = '{CODE_FENCE, CODE_FLUSH, CODE_TARGET_DONE};

  task automatic test_beat_cut();
    credit_check = 1;
    bring_up();
    for (int lead = 1; lead <= 2; lead++) begin
      hub_far.hold_commands = '{1, 1, 1};
      for (int c = 0; c < 3; c++)
        offer(0, CUT_CODES[c], 0, lead);
      wait_cycles(200);
      for (int c = 0; c < 3; c++)
        offer(0, CUT_CODES[c], 0, class_size(2 * c) + 6 - lead);
      wait_cycles(1500);
      for (int c = 0; c < 3; c++) begin
        $display("lead %0d: the design used %0d of %0d command credits of channel %0d", lead, far.command_used[c],
                 class_size(2 * c), c);
        if (far.command_used[c] != class_size(2 * c))
          fail($sformatf("the design used %0d of %0d command credits of channel %0d after a lead of %0d", far.command_used[c],
                         class_size(2 * c), c, lead));
      end
      hub_far.hold_commands = '{0, 0, 0};
      drain();
    end
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
  endtask

  // RANDOM MIX
  task automatic test_random();
    bring_up();
    load_mixed = 1;
    hub_near.ready_low_pct = $urandom_range(40);
    hub_far.ready_low_pct = $urandom_range(40);
    hub_near.offer_gap_pct = $urandom_range(50);
    hub_far.offer_gap_pct = $urandom_range(50);
    phase[0] = $urandom_range(10);
    phase[1] = $urandom_range(10);
    load_near = 1;
    load_far = 1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(300 + $urandom_range(500));
      inject($urandom_range(1), 1 + $urandom_range(3));
    end
    drain();
  endtask

  initial begin
    case (test)
      "workload":        if (packet_bytes > 0) test_workload_size(); else test_workload();
      "crc_errors":      test_crc_errors();
      "wrap":            test_wrap();
      "retry_room":      test_retry_room();
      "core_reset":      test_core_reset();
      "ring":            test_ring();
      "park":            test_park();
      "deadlock":        test_deadlock();
      "retrain_credits": test_retrain_credits();
      "random":          test_random();
      "init_order":      begin test_init_order(); test_ack_window(); test_ack_pair(); end
      "ack_window":      begin bring_up(); test_ack_window(); test_ack_pair(); end
      "park_retrain":    test_park_retrain();
      "fill_errors":     test_fill_errors();
      "idle_even":       test_idle_even();
      "beat_cut":        test_beat_cut();
      "short_drop":      test_short_drop();
      "ring_short_reset": test_ring_short_reset();
      "hub_before_ready": test_hub_before_ready();
      "held_channels":   test_held_channels();
      "rx_overflow_pairs": test_rx_overflow_pairs();
      "cut_data_credit": test_cut_data_credit();
      "toggling_readies": test_toggling_readies();
      "phased_readies":  test_phased_readies();
      "stop_fall_sweep": test_stop_fall_sweep();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
