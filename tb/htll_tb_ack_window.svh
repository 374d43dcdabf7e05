  // DISCONNECT NOPS AFTER THE LAST PACKET
  // The design forms disconnect nops only once its framer holds no dword of a sequenced packet
  // (tx_idle on the units page), so no word taken from it carries both.
  int           shared_count;
  int           shared_need;
  bit           shared_packet;
  bit           shared_lost;
  bit           shared_ready_previous;
  longint       shared_words;                  // words with a disconnect nop behind a packet's last dword

  always @(posedge clk) begin
    automatic bit taken = link_up && near_tx_valid && shared_ready_previous;
    automatic bit packet_dword = 0;
    automatic bit disconnect_nop = 0;
    shared_ready_previous = near_tx_ready;
    if (!link_up || !rst_n) begin
      shared_count = 0;
      shared_lost = 0;
    end else if (taken && !shared_lost) begin
      for (int lane = 0; lane < 4 && !shared_lost; lane++) begin
        automatic logic [31:0] dword = near_tx_data[32 * lane +: 32];
        if (shared_count == 0 && fill_at(near_tx_data, lane))
          break;
        if (shared_count == 0) begin
          if (unit_length(dword) == 0)
            shared_lost = 1;
          else begin
            shared_need = unit_length(dword);
            shared_packet = dword[5:0] != CODE_NOP;
            disconnect_nop |= dword[5:0] == CODE_NOP && dword[7];
          end
        end
        packet_dword |= shared_packet;
        shared_count = shared_count + 1 == shared_need ? 0 : shared_count + 1;
      end
      if (packet_dword && disconnect_nop) begin
        shared_words++;
        fail($sformatf("the design sent a disconnect nop in a word with a sequenced packet (%h)", near_tx_data));
      end
    end
  end

  // FORCED ACK AT THE DESIGN'S RECEIVE PORT
  // Finds the good nop with the forced ack count among the words that reach the design, then follows
  // the design's control ports edge by edge until the link falls. The units are followed from link
  // up on, since at one packet end per word an idle stream need not return to lane 0.
  localparam int WINDOW_RETRAIN_CYCLES = 11;  // the ack path's budget

  bit           forced_armed;
  logic [7:0]   forced_ack;
  int           forced_count;
  int           forced_need;
  logic [31:0]  forced_unit [$];
  bit           forced_lost;                   // a bad packet, the rest is dropped until the link falls
  longint       forced_edges;
  longint       forced_arrival = -1;           // edge that sampled the nop's CRC dword
  longint       forced_retrain = -1;           // first edge with phy_retrain high after it
  longint       forced_fall = -1;              // first edge with phy_link_up low after it
  longint       forced_valid_words;            // words the design offered between the nop and its retrain

  always @(posedge clk) begin
    int ends;
    ends = 0;
    forced_edges++;
    if (!link_up) begin
      forced_count = 0;
      forced_lost = 0;
      if (forced_arrival >= 0 && forced_fall < 0)
        forced_fall = forced_edges;
    end
    if (link_up && near_rx_valid && !forced_lost)
      for (int lane = 0; lane < 4; lane++) begin
        automatic logic [31:0] dword = near_rx_data[32 * lane +: 32];
        if (forced_count == 0 && fill_at(near_rx_data, lane)) begin
          forced_lost = !fill_to_end(near_rx_data, lane);
          break;
        end
        if (forced_count == 0) begin
          forced_need = unit_length(dword);
          if (forced_need == 0) begin
            forced_lost = 1;
            break;
          end
          forced_unit.delete();
        end
        forced_unit.push_back(dword);
        forced_count++;
        if (forced_count == forced_need) begin
          automatic logic [31:0] first = forced_unit[0];
          forced_count = 0;
          ends++;
          if ((PACKET_ENDS == 1 && ends > 1) || dword != crc_of(forced_unit, forced_need - 1)) begin
            forced_lost = 1;
            break;
          end
          if (forced_armed && forced_arrival < 0 && first[5:0] == CODE_NOP && !first[6] && first[15:8] == forced_ack) begin
            forced_arrival = forced_edges;
            forced_armed = 0;
          end
        end
      end

    // from the nop to the fall of the link
    if (forced_arrival >= 0 && forced_fall < 0 && forced_edges > forced_arrival) begin
      if (forced_retrain < 0 && near_retrain)
        forced_retrain = forced_edges;
      if (forced_retrain < 0 && near_tx_valid)
        forced_valid_words++;
      if (forced_retrain < 0 && forced_edges - forced_arrival == WINDOW_RETRAIN_CYCLES + 1)
        fail($sformatf("phy_retrain still low %0d cycles after a nop with an ack count outside the window",
                       forced_edges - forced_arrival));
      if (forced_retrain >= 0 && link_up && !near_retrain)
        fail("phy_retrain fell before phy_link_up after an ack count outside the window");
      if (forced_retrain >= 0 && near_tx_valid)
        fail("phy_tx_valid high while a retrain after an ack count outside the window is requested");
      if (near_park || near_stop_ack)
        fail("phy_park or hub_stop_ack high after an ack count outside the window");
    end
  end

  task automatic arm_forced_ack(logic [7:0] ack);
    forced_ack = ack;
    forced_arrival = -1;
    forced_retrain = -1;
    forced_fall = -1;
    forced_valid_words = 0;
    forced_armed = 1;
  endtask

  // The far end's nops report the given count from now on, whatever it has received.
  task automatic far_reports(logic [7:0] ack);
    far.hold_acks = 1;
    far.reported_ack = ack;
  endtask

  task automatic read_counters(output logic [15:0] values [8]);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      ring_read(16'(REG_CRC_ERRORS + 4 * i), value);
      values[i] = value[15:0];
    end
  endtask

  // TX_PACKETS among the counters from CRC_ERRORS to REPLAYED
  localparam int COUNT_TX_PACKETS = 5;

  task automatic check_counter_steps(logic [15:0] start_counts [8], logic [15:0] end_counts [8], int steps [8], string when);
    string names [8] = '{"CRC_ERRORS", "RETRAINS", "INIT_DROPPED", "RELEASE_DROPPED", "RX_OVERFLOW", "TX_PACKETS",
                         "RX_PACKETS", "REPLAYED"};
    for (int i = 0; i < 8; i++)
      if (steps[i] >= 0 && 16'(end_counts[i] - start_counts[i]) != 16'(steps[i]))
        fail($sformatf("%s grew by %0d %s, expected %0d", names[i], 16'(end_counts[i] - start_counts[i]), when, steps[i]));
  endtask

  // ACK COUNT BEYOND THE NEXT SEQUENCE NUMBER
  // The far end ignores a few packets, so they stay outstanding at the design, and then reports an ack
  // count past the design's next sequence number. The design must keep every entry, retrain and
  // initialize both ends, drop exactly those packets and send none of them again.
  localparam int WINDOW_HELD = 5;
  localparam int WINDOW_BEYOND = 3;

  task automatic ack_beyond_window();
    logic [15:0] start_counts [8];
    logic [15:0] end_counts [8];
    longint      falls = link_falls;
    longint      sent_before;
    int          lost_before [2];
    longint      issued_before;
    int          far_dropped = far.init_dropped;
    int          down_delay_before = down_delay;
    int          waited = 0;
    logic [7:0]  ack;
    drain();
    read_counters(start_counts);
    lost_before = lost;
    issued_before = issued_total[0];

    // packets held outstanding at the design
    far.ignore_packets = 1;
    sent_before = monitor_packets[0];
    offer(0, CODE_FENCE, 0, WINDOW_HELD);
    while (monitor_packets[0] - sent_before < WINDOW_HELD && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (monitor_packets[0] - sent_before != WINDOW_HELD)
      fail($sformatf("the design sent %0d of %0d held packets", monitor_packets[0] - sent_before, WINDOW_HELD));
    wait_cycles(20);
    allow_loss_of(0);

    // a good nop whose count is past the next sequence number
    ack = far.ack + 8'(WINDOW_HELD + WINDOW_BEYOND);
    down_delay = 600;
    arm_forced_ack(ack);
    far_reports(ack);
    sent_before = monitor_packets[0];
    waited = 0;
    while (forced_retrain < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (forced_arrival < 0)
      fail($sformatf("no nop with ack count %0d reached the design", ack));
    else if (forced_retrain < 0)
      fail("the design did not request a retrain after an ack count outside the window");
    else
      $display("ack count %0d outside the window: phy_retrain %0d cycles after the nop, %0d words offered before it",
               ack, forced_retrain - forced_arrival, forced_valid_words);

    // state 5 with the init flag set and the link still up
    ring_expect(0, REG_STATUS, 0, 0, 32'h55, 32'h7F);
    while (link_up && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (link_falls != falls + 1)
      fail($sformatf("%0d link falls after an ack count outside the window, expected 1", link_falls - falls));
    far.hold_acks = 0;
    far.ignore_packets = 0;
    down_delay = down_delay_before;

    // initialization, with none of the held packets sent again
    waited = 0;
    while (!(link_up && init_done[0] && init_done[1]) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!(init_done[0] && init_done[1]))
      fail($sformatf("initialization not finished after an ack count outside the window (near %0d, far %0d)",
                     init_done[0], init_done[1]));
    wait_active();
    if (monitor_packets[0] != sent_before)
      fail($sformatf("the design sent %0d packets after the ack count outside the window with nothing offered",
                     monitor_packets[0] - sent_before));
    ring_expect(0, REG_STATUS, 0, 0, 32'h14, 32'h7F);
    read_counters(end_counts);
    check_counter_steps(start_counts, end_counts, '{0, 1, WINDOW_HELD, 0, 0, WINDOW_HELD, 0, 0}, "after an ack count outside the window");
    if (far.init_dropped != far_dropped)
      fail($sformatf("far end dropped %0d entries at the initialization, expected none", far.init_dropped - far_dropped));

    // traffic both ways again, the held fences lost and nothing else
    load_mixed = 1;
    load_near = 1;
    load_far = 1;
    offer(0, CODE_FENCE, 0, 10);
    wait_cycles(1500);
    drain();
    check_full_credit("after an ack count outside the window");
    if (lost[0] - lost_before[0] != WINDOW_HELD || lost[1] != lost_before[1])
      fail($sformatf("%0d packets of the design and %0d of the far end lost after an ack count outside the window, expected %0d and 0",
                     lost[0] - lost_before[0], lost[1] - lost_before[1], WINDOW_HELD));
    check_counter(REG_TX_PACKETS, start_counts[COUNT_TX_PACKETS] + issued_total[0] - issued_before, "TX_PACKETS");
  endtask

  // ACK OF A PACKET STILL IN THE DESIGN'S FRAMER
  // The far end has stopped and the design's hub stops once its last packet is taken. Its PHY holds
  // ready low and the far end acknowledges that packet before it has left the design. The count is
  // inside the window, because the packet has its number, so the design releases it and sends it once.
  // The PHY then takes one word every nine cycles. A packet of a multiple of four dwords ends its last
  // beat at lane 3, so with its CRC that beat gives five dwords and the last one waits in the framer
  // after the acknowledgement, with time for a disconnect nop to be formed behind it.
  localparam int EARLY_LENGTHS [8] = '{4, 8, 12, 16, 4, 8, 12, 16};

  task automatic early_ack_round(int length, int channel);
    longint falls = link_falls;
    logic [7:0] ack;
    int waited = 0;
    hub_far.stop = 1;
    while (!got_disconnect[0] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!got_disconnect[0])
      fail("no disconnect nop of the far end reached the design");
    hold_ready[0] = 1;
    wait_cycles(4);
    offer_length(0, channel, length);
    waited = 0;
    while (hub_near.offered() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    hub_near.stop = 1;
    wait_cycles(4);

    // the packet has its number now
    ack = far.ack + 8'd1;
    far_reports(ack);
    wait_cycles(30);
    waited = 0;
    while (!sent_disconnect[0] && waited < 60) begin
      @(negedge clk);
      ready_always = 1;
      hold_ready[0] = 0;
      @(negedge clk);
      ready_always = 0;
      hold_ready[0] = 1;
      wait_cycles(8);
      waited++;
    end
    hold_ready[0] = 0;
    wait_parked(2000);
    if (far.ack != ack)
      fail($sformatf("far end at ack count %0d after the early ack, expected %0d", far.ack, ack));
    if (link_falls != falls)
      fail("the link fell after an early ack inside the window");
    ring_expect(0, REG_STATUS, 0, 0, 32'h37, 32'h7F);
    far.hold_acks = 0;
    hub_near.stop = 0;
    hub_far.stop = 0;
    wait_active();
    drain();
  endtask

  task automatic ack_before_send();
    logic [15:0] start_counts [8];
    logic [15:0] end_counts [8];
    load_near = 0;
    load_far = 0;
    drain();
    read_counters(start_counts);
    foreach (EARLY_LENGTHS[i])
      early_ack_round(EARLY_LENGTHS[i], i % 3);
    read_counters(end_counts);
    check_counter_steps(start_counts, end_counts, '{0, $size(EARLY_LENGTHS), 0, 0, 0, $size(EARLY_LENGTHS), 0, 0},
                        "over the early acks");
  endtask

  task automatic test_ack_window();
    credit_check = 1;
    ack_beyond_window();
    ack_before_send();
  endtask
