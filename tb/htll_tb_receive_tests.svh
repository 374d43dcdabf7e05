  // HELD RECEIVE CHANNELS
  // The far end sends 1-dword packets on all three channels, one every other cycle on each, while the
  // design's hub holds the ready of one or two channels low. Every ready channel must keep flowing at
  // the rate the far end sends it, and the held commands must all arrive in order once their ready
  // rises again.
  localparam int         HELD_SETTLE_CYCLES = 300;
  localparam int         HELD_WINDOW_CYCLES = 2000;
  localparam int         HELD_RATE_MIN_PCT = 20;       // commands per 100 cycles on each ready channel
  localparam int         HELD_SLACK = 8;               // commands between the receive port and the hub
  localparam logic [2:0] HELD_SETS [6] = '{3'b010, 3'b001, 3'b100, 3'b011, 3'b110, 3'b101};
  localparam logic [5:0] DATA_CODES [3] = '{CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE, CODE_READ_RESPONSE};

  bit pace_far;                                         // one packet per channel every other cycle
  bit pace_data;                                        // half of them with one or two data dwords

  always @(posedge clk)
    if (pace_far && cycle % 2 == 0)
      for (int c = 0; c < 3; c++)
        if (hub_far.offer[c].items.size() < 16) begin
          if (pace_data && $urandom_range(1) == 0)
            hub_far.add(DATA_CODES[c], $urandom_range(1));
          else
            hub_far.add(SHORT_CODES[c], 0);
        end

  task automatic held_round(logic [2:0] held);
    longint sent_before [3];
    int     taken_before [3];
    longint sent [3];
    int     taken [3];
    int     floor = HELD_WINDOW_CYCLES * HELD_RATE_MIN_PCT / 100;
    string  traffic = "without data";
    if (pace_data)
      traffic = "with data";
    pace_far = 1;
    wait_cycles(100);
    for (int c = 0; c < 3; c++)
      hub_near.hold_commands[c] = held[c];
    wait_cycles(HELD_SETTLE_CYCLES);
    sent_before = rx_commands;
    taken_before = hub_near.taken;
    wait_cycles(HELD_WINDOW_CYCLES);
    for (int c = 0; c < 3; c++) begin
      sent[c] = rx_commands[c] - sent_before[c];
      taken[c] = hub_near.taken[c] - taken_before[c];
    end
    $display("held %b %s: %0d, %0d and %0d commands received and %0d, %0d and %0d taken in %0d cycles",
             held, traffic, sent[0], sent[1], sent[2], taken[0], taken[1], taken[2], HELD_WINDOW_CYCLES);

    // Ready channels flow. Held ones have used up their command credit, or their data credit when
    // half their packets carry data.
    for (int c = 0; c < 3; c++)
      if (held[c]) begin
        if (far.credit[2 * c] != 0 && far.credit[2 * c + 1] != 0)
          fail($sformatf("far end still holds %0d command and %0d data credits of channel %0d, held with channels %b",
                         far.credit[2 * c], far.credit[2 * c + 1], c, held));
      end else if (sent[c] < floor) begin
        fail($sformatf("the far end sent %0d commands of channel %0d in %0d cycles with channels %b held, expected at least %0d",
                       sent[c], c, HELD_WINDOW_CYCLES, held, floor));
      end else if (taken[c] + HELD_SLACK < sent[c]) begin
        fail($sformatf("the hub took %0d of %0d commands of channel %0d in %0d cycles with channels %b held", taken[c], sent[c], c,
                       HELD_WINDOW_CYCLES, held));
      end

    // held commands arrive once the ready rises
    pace_far = 0;
    hub_near.hold_commands = '{0, 0, 0};
    drain();
    check_full_credit($sformatf("after channels %b were held", held));
  endtask

  task automatic test_held_channels();
    watchdog_cycles = 100000;
    credit_check = 1;
    bring_up();
    foreach (HELD_SETS[i])
      held_round(HELD_SETS[i]);
    pace_data = 1;
    for (int c = 0; c < 3; c++)
      held_round(3'(1 << c));
    pace_data = 0;
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask

  // RECEIVE OVERFLOW IN PAIRS
  // The hub holds the posted ready until the posted queue is full, and the far end then sends fences
  // without credit. At two or more ends per word they come two to a word, and each is dropped and
  // counted. At one end per word they come one to a word, which counts the same with a count per word.
  localparam int OVERFLOW_FENCES = 200;

  bit     overflow_watch;
  longint overflow_pair_words;
  longint overflow_posted_previous;

  // Sampled at the falling edge, after the receive port watch has counted the word of the rising edge.
  always @(negedge clk) begin
    if (overflow_watch && rx_commands[POSTED] - overflow_posted_previous == 2)
      overflow_pair_words++;
    overflow_posted_previous = rx_commands[POSTED];
  end

  task automatic test_rx_overflow_pairs();
    longint      received_before;
    longint      dropped;
    int          lost_before;
    packet_queue queue;
    credit_check = 1;
    bring_up();

    // posted queue full
    hub_near.hold_commands = '{1, 0, 0};
    offer(1, CODE_FENCE, 0, class_size(2 * POSTED));
    wait_far_idle("while the design's posted queue fills");
    wait_cycles(50);
    if (far.credit[2 * POSTED] != 0)
      fail($sformatf("far end holds %0d posted command credits with the design's posted queue full", far.credit[2 * POSTED]));

    // Fences without credit. The credit check counts every acknowledged packet as held by the design,
    // dropped ones too, so it is off from here on, and full credit is checked at the end instead.
    credit_check = 0;
    received_before = rx_commands[POSTED];
    overflow_pair_words = 0;
    overflow_watch = 1;
    far.ignore_credit = 1;
    offer(1, CODE_FENCE, 0, OVERFLOW_FENCES);
    wait_far_idle("while fences are sent without credit");
    far.ignore_credit = 0;
    wait_cycles(50);
    overflow_watch = 0;
    dropped = rx_commands[POSTED] - received_before;
    $display("%0d fences received with the posted queue full, %0d words with two of them", dropped, overflow_pair_words);
    if (dropped != OVERFLOW_FENCES)
      fail($sformatf("the design received %0d of %0d fences sent without credit", dropped, OVERFLOW_FENCES));
    if (PACKET_ENDS > 1 && overflow_pair_words == 0)
      fail("no word carried two fences sent without credit");
    if (hub_near.taken[POSTED] != 0)
      fail($sformatf("the hub took %0d posted commands with the posted ready held", hub_near.taken[POSTED]));
    check_counter(REG_RX_OVERFLOW, dropped, "RX_OVERFLOW");

    // The dropped fences are lost. The stored ones arrive once the ready rises, and posted traffic
    // flows again with the credit that the design returns.
    queue = issued(1, POSTED);
    if (queue.items.size() != class_size(2 * POSTED) + OVERFLOW_FENCES)
      fail($sformatf("%0d posted packets of the far end outstanding, expected %0d", queue.items.size(),
                     class_size(2 * POSTED) + OVERFLOW_FENCES));
    for (int i = class_size(2 * POSTED); i < queue.items.size(); i++)
      queue.items[i].may_be_lost = 1;
    lost_before = lost[1];
    hub_near.hold_commands = '{0, 0, 0};
    drain();
    offer(1, CODE_FENCE, 0, 20);
    drain();
    if (lost[1] - lost_before != dropped)
      fail($sformatf("%0d fences skipped by the hub, expected the %0d dropped", lost[1] - lost_before, dropped));
    check_full_credit("after the posted overflow");
    check_counter(REG_RX_OVERFLOW, dropped, "RX_OVERFLOW");
  endtask

  // TOGGLING READIES
  // The far end sends 1-dword commands on all three channels at full rate while the design's hub
  // drives readies that change from cycle to cycle, first 101 and 010 in turn and then as a hub with
  // one slot per channel. Neither hub looks at the lanes. Each channel whose commands wait at the
  // design must then have one taken every few cycles, and in every round each channel must have
  // hundreds taken.
  localparam int TOGGLE_SETTLE_CYCLES = 200;
  localparam int TOGGLE_WINDOW_CYCLES = 3000;
  localparam int TOGGLE_TAKES_MIN = 300;             // commands of each channel in the window
  // Lanes that follow the hub's readies should take a command of each waiting channel within about
  // 15 cycles, the one-slot hub's drain of up to 3 cycles included, while lanes filled in a channel's
  // low cycles take none for thousands. 40 cycles lies well between the two.
  localparam int TOGGLE_WAIT_MAX = 40;

  bit     toggle_watch;
  string  toggle_name;
  int     toggle_wait_max = TOGGLE_WAIT_MAX;
  bit     toggle_served [3] = '{1, 1, 1};            // channels whose ready rises in the round
  int     toggle_wait [3];                           // cycles since the last take, with commands waiting
  int     toggle_longest [3];
  int     toggle_ready_cycles [3];
  int     toggle_taken_previous [3];

  // Sampled at the falling edge, after the hub model has taken the edge's commands and the receive
  // port watch has counted the edge's arrivals.
  always @(negedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (toggle_watch) begin
        if (hub_near.taken[c] != toggle_taken_previous[c] || rx_commands[c] <= longint'(hub_near.taken[c]))
          toggle_wait[c] = 0;
        else
          toggle_wait[c]++;
        if (toggle_wait[c] == toggle_wait_max + 1 && toggle_served[c])
          fail($sformatf("%s: channel %0d had %0d commands waiting and none taken for %0d cycles", toggle_name, c,
                         rx_commands[c] - hub_near.taken[c], toggle_wait[c]));
        if (toggle_wait[c] > toggle_longest[c])
          toggle_longest[c] = toggle_wait[c];
        toggle_ready_cycles[c] += near_command_ready[c];
      end
      toggle_taken_previous[c] = hub_near.taken[c];
    end
  end

  task automatic toggle_round(int pattern, string name);
    int taken_before [3];
    int taken [3];
    toggle_name = name;
    load_far = 1;
    hub_near.ready_pattern = pattern;
    wait_cycles(TOGGLE_SETTLE_CYCLES);
    taken_before = hub_near.taken;
    toggle_wait = '{0, 0, 0};
    toggle_longest = '{0, 0, 0};
    toggle_ready_cycles = '{0, 0, 0};
    toggle_watch = 1;
    wait_cycles(TOGGLE_WINDOW_CYCLES);
    toggle_watch = 0;
    for (int c = 0; c < 3; c++)
      taken[c] = hub_near.taken[c] - taken_before[c];
    $display("%s: %0d, %0d and %0d commands taken in %0d cycles, readies high in %0d, %0d and %0d, longest waits %0d, %0d and %0d cycles",
             name, taken[0], taken[1], taken[2], TOGGLE_WINDOW_CYCLES, toggle_ready_cycles[0], toggle_ready_cycles[1],
             toggle_ready_cycles[2], toggle_longest[0], toggle_longest[1], toggle_longest[2]);
    for (int c = 0; c < 3; c++)
      if (taken[c] < TOGGLE_TAKES_MIN)
        fail($sformatf("%s: the hub took %0d commands of channel %0d in %0d cycles, expected at least %0d", name, taken[c], c,
                       TOGGLE_WINDOW_CYCLES, TOGGLE_TAKES_MIN));

    // the rest arrive in order with every ready high
    load_far = 0;
    hub_near.ready_pattern = READY_RANDOM;
    drain();
    check_full_credit($sformatf("after %s", name));
  endtask

  task automatic test_toggling_readies();
    credit_check = 1;
    bring_up();
    toggle_round(READY_ALTERNATE, "readies 101 and 010 in turn");
    toggle_round(READY_ONE_SLOT, "one-slot hub");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask

  // PHASED READIES
  // The far end loads all three channels as above while the design's hub raises each ready in fixed
  // cycles of a short period, either in a phase of its own or together with one other channel. Every
  // channel whose ready rises must have a command taken within the bound whenever it has commands
  // waiting. A channel whose ready never rises is only reported.
  localparam int PHASED_CYCLES = 3000;
  // A ready at least every 4 cycles plus the few cycles from the check to the head, against thousands when lanes miss the phases
  localparam int PHASED_WAIT_MAX = 40;

  task automatic phased_round(int period, logic [7:0] posted, logic [7:0] nonposted, logic [7:0] response, string name);
    int taken_before [3];
    int taken [3];
    toggle_name = name;
    toggle_wait_max = PHASED_WAIT_MAX;
    hub_near.ready_period = period;
    hub_near.ready_phases = '{posted, nonposted, response};
    for (int c = 0; c < 3; c++)
      toggle_served[c] = hub_near.ready_phases[c] != 0;
    load_far = 1;
    hub_near.ready_pattern = READY_PHASED;
    wait_cycles(TOGGLE_SETTLE_CYCLES);
    taken_before = hub_near.taken;
    toggle_wait = '{0, 0, 0};
    toggle_longest = '{0, 0, 0};
    toggle_ready_cycles = '{0, 0, 0};
    toggle_watch = 1;
    wait_cycles(PHASED_CYCLES);
    toggle_watch = 0;
    for (int c = 0; c < 3; c++)
      taken[c] = hub_near.taken[c] - taken_before[c];
    $display("%s: %0d, %0d and %0d commands taken in %0d cycles, readies high in %0d, %0d and %0d, longest waits %0d, %0d and %0d cycles",
             name, taken[0], taken[1], taken[2], PHASED_CYCLES, toggle_ready_cycles[0], toggle_ready_cycles[1],
             toggle_ready_cycles[2], toggle_longest[0], toggle_longest[1], toggle_longest[2]);

    // the rest arrive in order with every ready high
    load_far = 0;
    hub_near.ready_pattern = READY_RANDOM;
    toggle_served = '{1, 1, 1};
    toggle_wait_max = TOGGLE_WAIT_MAX;
    drain();
    check_full_credit($sformatf("after %s", name));
  endtask

  task automatic test_phased_readies();
    credit_check = 1;
    bring_up();
    phased_round(3, 8'b001, 8'b010, 8'b000, "posted and non-posted in phases of 3, response never");
    phased_round(3, 8'b001, 8'b010, 8'b001, "posted and response together, non-posted after them, in 3");
    phased_round(4, 8'b0001, 8'b0100, 8'b0010, "posted, response and non-posted in phases of 4");
    check_counter(REG_RX_PACKETS, issued_total[1], "RX_PACKETS");
    check_counter(REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask
