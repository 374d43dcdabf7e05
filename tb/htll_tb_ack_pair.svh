  // TWO NOPS IN ONE WORD
  // An idle far end fills each word with two nops. Its pair_acks knob sets the counts of the two nops
  // of its next word, and the nops of the words after carry the reported count. The design must take
  // such a word as two nops in turn, so an earlier count outside the window initializes the link
  // whatever the later count, and a pair inside the window in order is acknowledged without a retrain.
  localparam int PAIR_HELD = 5;
  localparam int PAIR_QUIET_CYCLES = 3 * WINDOW_RETRAIN_CYCLES;

  // offsets from the oldest entry of the earlier count, the later count and the count of the words after
  localparam int PAIR_OUTSIDE [3][3] = '{'{-1, 2, 0}, '{PAIR_HELD + 3, 2, 0}, '{-1, 0, 2}};
  localparam int PAIR_INSIDE [2][2] = '{'{1, 3}, '{3, PAIR_HELD}};

  bit           pair_armed;
  bit           pair_accept;
  logic [7:0]   pair_expected [2];
  longint       pair_edges;
  longint       pair_arrival = -1;                          // edge that sampled the word

  always @(posedge clk) begin
    logic [31:0] nop;
    logic [31:0] unit [$];
    bit          match;
    pair_edges++;
    if (pair_armed && link_up && near_rx_valid) begin
      match = 1;
      for (int k = 0; k < 2; k++) begin
        nop = near_rx_data[64 * k +: 32];
        unit = '{nop};
        match &= nop[5:0] == CODE_NOP && !nop[6] && nop[15:8] == pair_expected[k] &&
                 near_rx_data[64 * k + 32 +: 32] == crc_of(unit, 1);
      end
      if (match) begin
        pair_armed = 0;
        pair_arrival = pair_edges;
      end
    end

    // accepted pair
    if (pair_accept && pair_arrival >= 0 && pair_edges > pair_arrival && pair_edges <= pair_arrival + PAIR_QUIET_CYCLES &&
        (near_retrain || near_park || !link_up))
      fail($sformatf("phy_retrain %0d, phy_park %0d, phy_link_up %0d %0d cycles after nops with ack counts %0d and %0d inside the window",
                     near_retrain, near_park, link_up, pair_edges - pair_arrival, pair_expected[0], pair_expected[1]));
  end

  task automatic send_pair(logic [7:0] first, logic [7:0] later, logic [7:0] after, bit accept);
    pair_expected = '{first, later};
    pair_accept = accept;
    pair_arrival = -1;
    pair_armed = 1;
    far_reports(after);
    far.pair_acks = '{first, later};
    far.pair_acks_once = 1;
  endtask

  task automatic send_held(int packets);
    longint sent_before = monitor_packets[0];
    int     waited = 0;
    offer(0, CODE_FENCE, 0, packets);
    while (monitor_packets[0] - sent_before < packets && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (monitor_packets[0] - sent_before != packets)
      fail($sformatf("the design sent %0d of %0d held packets", monitor_packets[0] - sent_before, packets));
    wait_cycles(20);
  endtask

  // EARLIER COUNT OUTSIDE THE WINDOW
  // As for a single nop the design keeps every held entry and initializes both ends. A block with its
  // init flag set ignores the later count and the counts after it, so none of them releases an entry.
  task automatic pair_outside(int offsets [3]);
    logic [15:0] start_counts [8];
    logic [15:0] end_counts [8];
    longint      falls = link_falls;
    longint      sent_before;
    int          far_dropped = far.init_dropped;
    int          down_delay_before = down_delay;
    int          waited = 0;
    logic [7:0]  acks [3];
    string       when;
    drain();
    read_counters(start_counts);
    far.ignore_packets = 1;
    send_held(PAIR_HELD);
    allow_loss_of(0);

    foreach (acks[i])
      acks[i] = far.ack + 8'(offsets[i]);
    when = $sformatf("after ack counts %0d and %0d in one word, %0d after it", acks[0], acks[1], acks[2]);
    down_delay = 600;
    arm_forced_ack(acks[0]);
    send_pair(acks[0], acks[1], acks[2], 0);
    sent_before = monitor_packets[0];
    while (forced_retrain < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (pair_arrival < 0)
      fail($sformatf("no word with nops of ack counts %0d and %0d reached the design", acks[0], acks[1]));
    else if (forced_retrain < 0)
      fail($sformatf("the design did not request a retrain %s", when));
    else
      $display("ack counts %0d outside and %0d inside the window in one word: phy_retrain %0d cycles after it, %0d words offered before it",
               acks[0], acks[1], forced_retrain - forced_arrival, forced_valid_words);

    // retrain requested, then initialization with nothing sent again
    ring_expect(0, REG_STATUS, 0, 0, 32'h55, 32'h7F);
    while (link_up && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (link_falls != falls + 1)
      fail($sformatf("%0d link falls %s, expected 1", link_falls - falls, when));
    far.hold_acks = 0;
    far.ignore_packets = 0;
    down_delay = down_delay_before;
    waited = 0;
    while (!(link_up && init_done[0] && init_done[1]) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!(init_done[0] && init_done[1]))
      fail($sformatf("initialization not finished %s (near %0d, far %0d)", when, init_done[0], init_done[1]));
    wait_active();
    if (monitor_packets[0] != sent_before)
      fail($sformatf("the design sent %0d packets %s with nothing offered", monitor_packets[0] - sent_before, when));
    ring_expect(0, REG_STATUS, 0, 0, 32'h14, 32'h7F);
    read_counters(end_counts);
    check_counter_steps(start_counts, end_counts, '{0, 1, PAIR_HELD, 0, 0, PAIR_HELD, 0, 0}, when);
    if (far.init_dropped != far_dropped)
      fail($sformatf("far end dropped %0d entries at the initialization, expected none", far.init_dropped - far_dropped));
  endtask

  // BOTH COUNTS INSIDE THE WINDOW, IN ORDER
  // The far end receives the held packets and reports them in pairs, the last pair from the oldest
  // entry to the next sequence number.
  task automatic pair_inside();
    logic [15:0] start_counts [8];
    logic [15:0] end_counts [8];
    longint      falls = link_falls;
    logic [7:0]  base;
    int          waited;
    drain();
    read_counters(start_counts);
    base = far.ack;
    far_reports(base);
    send_held(PAIR_HELD);
    if (far.ack != base + 8'(PAIR_HELD))
      fail($sformatf("far end at ack count %0d, expected %0d", far.ack, base + 8'(PAIR_HELD)));

    foreach (PAIR_INSIDE[i]) begin
      send_pair(base + 8'(PAIR_INSIDE[i][0]), base + 8'(PAIR_INSIDE[i][1]), base + 8'(PAIR_INSIDE[i][1]), 1);
      waited = 0;
      while (pair_arrival < 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (pair_arrival < 0)
        fail($sformatf("no word with nops of ack counts %0d and %0d reached the design", pair_expected[0], pair_expected[1]));
      wait_cycles(PAIR_QUIET_CYCLES + 1);
      ring_expect(0, REG_STATUS, 0, 0, 32'h14, 32'h7F);
    end
    pair_accept = 0;
    far.hold_acks = 0;
    if (link_falls != falls)
      fail($sformatf("%0d link falls after ack count pairs inside the window, expected none", link_falls - falls));
    drain();
    read_counters(end_counts);
    check_counter_steps(start_counts, end_counts, '{0, 0, 0, 0, 0, PAIR_HELD, 0, 0}, "after ack count pairs inside the window");
  endtask

  task automatic test_ack_pair();
    logic [15:0] start_counts [8];
    int          lost_before [2];
    longint      issued_before;
    if (PACKET_ENDS == 1) begin
      $display("no word ends two nops at PACKET_ENDS 1, ack pairs not run");
      return;
    end
    drain();
    read_counters(start_counts);
    lost_before = lost;
    issued_before = issued_total[0];
    foreach (PAIR_OUTSIDE[i])
      pair_outside(PAIR_OUTSIDE[i]);
    pair_inside();

    // traffic both ways, the held fences of the rejected pairs lost and nothing else
    load_mixed = 1;
    load_near = 1;
    load_far = 1;
    offer(0, CODE_FENCE, 0, 10);
    wait_cycles(1000);
    drain();
    check_full_credit("after the ack count pairs");
    if (lost[0] - lost_before[0] != $size(PAIR_OUTSIDE) * PAIR_HELD || lost[1] != lost_before[1])
      fail($sformatf("%0d packets of the design and %0d of the far end lost after the ack count pairs, expected %0d and 0",
                     lost[0] - lost_before[0], lost[1] - lost_before[1], $size(PAIR_OUTSIDE) * PAIR_HELD));
    check_counter(REG_TX_PACKETS, start_counts[COUNT_TX_PACKETS] + issued_total[0] - issued_before, "TX_PACKETS");
  endtask
