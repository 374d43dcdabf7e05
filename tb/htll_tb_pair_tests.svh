  // TEST SEQUENCES
  localparam logic [5:0] ALL_CODES [7] = '{CODE_FLUSH, CODE_FENCE, CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE,
                                           CODE_READ, CODE_READ_RESPONSE, CODE_TARGET_DONE};

  bit     load [2] = '{0, 0};
  longint watchdog_cycles = 40000;
  longint falls_at_reset [2] = '{0, 0};         // link falls when each side last left reset
  longint issued_at_reset [2] = '{0, 0};        // packets its hub had given before it could give again
  longint good_at_reset [2] = '{0, 0};          // good packets at its port before its reset

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("packets given: dut %0d, peer %0d; delivered: from dut %0d, from peer %0d; lost: from dut %0d, from peer %0d",
             issued_total[0], issued_total[1], delivered[0], delivered[1], lost[0], lost[1]);
    $display("open streams checked under hub_stop_req: %0d cycles at dut, %0d at peer; not checked with the queue possibly full: %0d and %0d",
             open_checks[0], open_checks[1], open_full[0], open_full[1]);
    $display("link falls %0d; corrupted words toward peer %0d, toward dut %0d; replayed packets on the wire: dut %0d, peer %0d",
             link_falls, corruptions[0], corruptions[1], replays_seen[0], replays_seen[1]);
    if (failures == 0)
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
  task automatic top_up(int side);
    for (int c = 0; c < 3; c++) begin
      int depth = side == 0 ? hub_dut.offer[c].items.size() : hub_peer.offer[c].items.size();
      while (depth < 4) begin
        logic [5:0] code = ALL_CODES[$urandom_range(6)];
        if (code_channel(code) == c) begin
          offer(side, code, $urandom_range(15), 1);
          depth++;
        end
      end
    end
  endtask

  always @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (load[s])
        top_up(s);

  task automatic offer(int side, logic [5:0] code, int count, int packets);
    repeat (packets)
      if (side == 0)
        hub_dut.add(code, count);
      else
        hub_peer.add(code, count);
  endtask

  function automatic int hub_offered(int side);
    return side == 0 ? hub_dut.offered() : hub_peer.offered();
  endfunction

  function automatic int hub_jobs(int side);
    return side == 0 ? hub_dut.jobs.size() : hub_peer.jobs.size();
  endfunction

  task automatic set_hub(int side, int ready_low_pct, int offer_gap_pct, int release_delay_max, bit pack_beats);
    if (side == 0) begin
      hub_dut.ready_low_pct = ready_low_pct;
      hub_dut.offer_gap_pct = offer_gap_pct;
      hub_dut.beat_gap_pct = offer_gap_pct / 2;
      hub_dut.release_delay_max = release_delay_max;
      hub_dut.pack_beats = pack_beats;
    end else begin
      hub_peer.ready_low_pct = ready_low_pct;
      hub_peer.offer_gap_pct = offer_gap_pct;
      hub_peer.beat_gap_pct = offer_gap_pct / 2;
      hub_peer.release_delay_max = release_delay_max;
      hub_peer.pack_beats = pack_beats;
    end
  endtask

  task automatic randomize_hubs();
    for (int s = 0; s < 2; s++) begin
      int ready_low = $urandom_range(40);
      int gap = $urandom_range(30);
      int release_max = 4 + $urandom_range(60);
      bit pack = $urandom_range(3) != 0;
      set_hub(s, ready_low, gap, release_max, pack);
      $display("hub of %s: command ready low %0d%%, offer gap %0d%%, release delay up to %0d, packed beats %0d",
               side_name(s), ready_low, gap, release_max, pack);
    end
  endtask

  task automatic hold_commands(int side, bit hold);
    if (side == 0)
      hub_dut.hold_commands = '{hold, hold, hold};
    else
      hub_peer.hold_commands = '{hold, hold, hold};
  endtask

  task automatic stop_hub(int side, bit stop);
    if (side == 0)
      hub_dut.stop = stop;
    else
      hub_peer.stop = stop;
  endtask

  // LINK WAITS
  task automatic wait_settled(string when, int limit = 4000);
    int waited = 0;
    while (!link_settled() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!link_settled())
      fail($sformatf("link not settled %0d cycles %s (link %b, init flags %0d %0d, plain nops received %0d %0d)", limit, when,
                     link_up, init_flag[0], init_flag[1], got_plain[0], got_plain[1]));
    wait_cycles(40);
  endtask

  task automatic wait_fall(longint falls, string when, int limit = 3000);
    int waited = 0;
    while (link_falls == falls && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (link_falls == falls)
      fail($sformatf("no link fall %0d cycles %s", limit, when));
  endtask

  // delivery of every packet that may not be lost
  task automatic drain(string when, int limit = 12000);
    int waited = 0;
    load = '{0, 0};
    while (waited < limit && (waiting(0, 0) > 0 || waiting(1, 0) > 0 || hub_offered(0) > 0 || hub_offered(1) > 0 ||
                              hub_jobs(0) > 0 || hub_jobs(1) > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waiting(0, 0) > 0 || waiting(1, 0) > 0 || hub_offered(0) > 0 || hub_offered(1) > 0)
      fail($sformatf("%0d packets from dut and %0d from peer not delivered %0d cycles %s", waiting(0, 0) + hub_offered(0),
                     waiting(1, 0) + hub_offered(1), limit, when));
    wait_cycles(100);
  endtask

  // full credit when idle
  task automatic check_idle_credit(string when);
    wait_cycles(300);
    if (!link_settled()) begin
      fail($sformatf("link not settled %s", when));
      return;
    end
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 6; k++)
        if (granted[s][k] - consumed[s][k] != class_size(k))
          fail($sformatf("%s holds %0d credits of class %0d %s, expected %0d", side_name(s), granted[s][k] - consumed[s][k], k,
                         when, class_size(k)));
  endtask

  // RESETS
  task automatic bring_up(int delay = 0);
    for (int d = 0; d < 2; d++)
      set_link_delay(d, delay > 0 ? delay : 2 + $urandom_range(6));
    up_delay = 8 + $urandom_range(32);
    down_delay = $urandom_range(3);
    $display("link delay %0d toward peer, %0d toward dut; link up after %0d quiet cycles, down after %0d of retrain",
             link_delay[0], link_delay[1], up_delay, down_delay);
    rst_n = 2'b00;
    ring_rst_n = 0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 2'b11;
    ring_rst_n = 1;
    falls_at_reset = '{side_falls[0], side_falls[1]};
    wait_settled("after the first reset");
  endtask

  // ERROR INJECTION
  // With at_rise the corruption is armed at the next link rise, so that it hits the first words of the
  // link-up period.
  task automatic inject(int direction, int kind, bit at_rise = 0);
    int     bad_before = watch_bad[1 - direction];
    int     waited = 0;
    longint falls = link_falls;
    if (at_rise) begin
      while (link_up == 2'b11 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      while (link_up != 2'b11 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
    end
    corrupt_kind[direction] = kind;
    waited = 0;
    while (watch_bad[1 - direction] == bad_before && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    corrupt_kind[direction] = CORRUPT_NONE;
    if (watch_bad[1 - direction] == bad_before) begin
      fail($sformatf("no bad packet reached %s after a %s was armed for corruption", side_name(1 - direction), kind_name(kind)));
      return;
    end
    wait_fall(falls, $sformatf("after a bad packet reached %s", side_name(1 - direction)));
  endtask

  // COUNTERS OVER THE WHOLE RUN
  task automatic check_counters_whole_run(int side);
    int replayed;
    check_counter(side, REG_TX_PACKETS, issued_total[side], "TX_PACKETS");
    check_counter(side, REG_RX_PACKETS, issued_total[1 - side], "RX_PACKETS");
    check_counter(side, REG_CRC_ERRORS, watch_bad[side], "CRC_ERRORS");
    check_counter(side, REG_RETRAINS, side_falls[side] - falls_at_reset[side], "RETRAINS");
    check_counter(side, REG_INIT_DROPPED, 0, "INIT_DROPPED");
    check_counter(side, REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
    check_counter(side, REG_RELEASE_DROPPED, 0, "RELEASE_DROPPED");
    read_counter(side, REG_REPLAYED, replayed);
    $display("%s: REPLAYED %0d, replayed packets taken by the PHY %0d, corrupted words with a sequenced packet's dword %0d",
             side_name(side), replayed, replays_seen[side], sequenced_corruptions[side]);
    if (replayed < replays_seen[side])
      fail($sformatf("REPLAYED of %s reads %0d, but the PHY took %0d replayed packets", side_name(side), replayed,
                     replays_seen[side]));
    if (replays_seen[side] < sequenced_corruptions[side])
      fail($sformatf("%s replayed %0d packets after %0d of its packets were corrupted", side_name(side), replays_seen[side],
                     sequenced_corruptions[side]));
    if (link_falls == 0 && replayed != 0)
      fail($sformatf("REPLAYED of %s reads %0d with no retrain", side_name(side), replayed));
  endtask

  // SUSTAINED TRAFFIC BOTH WAYS
  // One segment holds the commands at both hubs for a while, so that the receive stores fill and the
  // transmitters wait for credit.
  task automatic test_pair_traffic();
    set_ready(0, READY_EIGHT_IN_ELEVEN);
    set_ready(1, READY_EIGHT_IN_ELEVEN);
    bring_up();
    for (int segment = 0; segment < 5; segment++) begin
      if (segment > 0) begin
        set_ready(0, $urandom_range(3));
        set_ready(1, $urandom_range(3));
        randomize_hubs();
      end
      load = '{1, 1};
      if (segment == 2) begin
        hold_commands(0, 1);
        hold_commands(1, 1);
        wait_cycles(500);
        hold_commands(0, 0);
        hold_commands(1, 0);
      end
      wait_cycles(1200);
    end
    drain("after sustained traffic");
    check_idle_credit("after sustained traffic");
    if (link_falls != 0)
      fail($sformatf("the link fell %0d times with no error injected", link_falls));
    for (int s = 0; s < 2; s++)
      check_counters_whole_run(s);
  endtask

  // CRC ERRORS IN BOTH DIRECTIONS DURING TRAFFIC
  task automatic test_pair_errors();
    localparam int KINDS [5] = '{CORRUPT_NOP, CORRUPT_COMMAND, CORRUPT_DATA, CORRUPT_CRC, CORRUPT_ANY};
    set_ready(0, $urandom_range(3));
    set_ready(1, $urandom_range(3));
    bring_up();
    randomize_hubs();
    load = '{1, 1};
    wait_cycles(400);

    // every kind in both directions
    foreach (KINDS[i])
      for (int d = 0; d < 2; d++) begin
        inject(d, KINDS[i]);
        wait_settled("after a CRC error");
        wait_cycles($urandom_range(200));
      end

    // a nop from an idle transmitter
    load = '{0, 1};
    wait_cycles(300);
    inject(0, CORRUPT_NOP);
    wait_settled("after a CRC error on an idle link");
    load = '{1, 1};

    // errors during the replay
    for (int d = 0; d < 2; d++) begin
      wait_cycles(200);
      inject(d, CORRUPT_ANY);
      inject(1 - d, CORRUPT_COMMAND, 1);
      wait_settled("after a CRC error during a replay");
    end

    // errors with commands held
    hold_commands(0, 1);
    hold_commands(1, 1);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100 + $urandom_range(200));
      inject($urandom_range(1), $urandom_range(1) ? CORRUPT_ANY : CORRUPT_NOP);
      wait_settled("after a CRC error with commands held");
    end
    hold_commands(0, 0);
    hold_commands(1, 0);
    wait_cycles(300);
    drain("after CRC errors");
    check_idle_credit("after CRC errors");
    for (int s = 0; s < 2; s++)
      check_counters_whole_run(s);
  endtask

  // PARK
  task automatic wait_parked(string when, int limit = 3000);
    int waited = 0;
    while (!(stop_ack[0] && stop_ack[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(stop_ack[0] && stop_ack[1]))
      fail($sformatf("not parked %0d cycles %s (hub_stop_ack %b)", limit, when, stop_ack));
  endtask

  // stop between packets
  task automatic stop_between_packets(int side);
    int waited = 0;
    load[side] = 0;
    while (hub_offered(side) > 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (hub_offered(side) > 0)
      fail($sformatf("the hub of %s still offers %0d packets after %0d cycles", side_name(side), hub_offered(side), waited));
    stop_hub(side, 1);
  endtask

  // park held
  task automatic hold_park(int cycles, string when, bit expect_takes = 0);
    int     taken_before [2] = '{hub_dut.taken.sum(), hub_peer.taken.sum()};
    int     released_before [2] = '{hub_dut.released, hub_peer.released};
    longint falls = link_falls;
    hold_commands(0, 0);
    hold_commands(1, 0);
    wait_cycles(cycles);
    if (link_falls != falls)
      fail($sformatf("the link fell in park %s", when));
    if (!(stop_ack[0] && stop_ack[1]))
      fail($sformatf("park ended with hub_stop_req high %s (hub_stop_ack %b)", when, stop_ack));
    for (int s = 0; s < 2; s++)
      if (waiting(s, 1) != 0)
        fail($sformatf("%0d packets of %s not at the other hub after %0d cycles of park %s", waiting(s, 1), side_name(s), cycles,
                       when));
    if (expect_takes && (hub_dut.taken.sum() == taken_before[0] || hub_peer.taken.sum() == taken_before[1] ||
                         hub_dut.released == released_before[0] || hub_peer.released == released_before[1]))
      fail($sformatf("a hub took no command or released no buffer in park %s", when));
    $display("park %s: commands taken in park %0d and %0d, buffers released %0d and %0d", when,
             hub_dut.taken.sum() - taken_before[0], hub_peer.taken.sum() - taken_before[1],
             hub_dut.released - released_before[0], hub_peer.released - released_before[1]);
  endtask

  task automatic resume(string when);
    longint falls = link_falls;
    stop_hub(0, 0);
    stop_hub(1, 0);
    wait_fall(falls, $sformatf("after hub_stop_req fell %s", when));
    wait_settled($sformatf("after park %s", when));
    load = '{1, 1};
    wait_cycles(400);
  endtask

  task automatic test_pair_park();
    longint falls;
    longint delivered_before;
    set_ready(0, $urandom_range(3));
    set_ready(1, $urandom_range(3));
    bring_up();
    randomize_hubs();

    // Both hubs hold their commands for a burst that fits the far stores and then stop, so that the
    // stores hold packets in park and the hubs take them there.
    load = '{1, 1};
    wait_cycles(600);
    stop_between_packets(0);
    stop_between_packets(1);
    stop_hub(0, 0);
    stop_hub(1, 0);
    drain("before the first park");
    hold_commands(0, 1);
    hold_commands(1, 1);
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 20; i++)
        offer(s, ALL_CODES[$urandom_range(6)], $urandom_range(15), 1);
    wait_cycles(300);
    stop_between_packets(0);
    stop_between_packets(1);
    wait_parked("after both hubs stopped");
    hold_park(600, "after both hubs stopped", 1);
    resume("after both hubs stopped");

    // dut stops alone and stays stopping while packets of peer reach it. Peer stops later and leaves
    // park first, and the link fall from its retrain ends the park of dut, which is stopping again
    // while packets of peer flow.
    stop_between_packets(0);
    delivered_before = delivered[1];
    wait_cycles(400);
    if (stop_ack[0])
      fail("dut parked while peer sent no disconnect nop");
    if (delivered[1] == delivered_before)
      fail("no packet of peer reached dut's hub while dut was stopping");
    stop_between_packets(1);
    wait_parked("after dut and then peer stopped");
    hold_park(200, "after staggered stops");
    falls = link_falls;
    stop_hub(1, 0);
    wait_fall(falls, "after peer's hub_stop_req fell");
    load = '{0, 1};
    wait_settled("after peer left park");
    delivered_before = delivered[1];
    wait_cycles(400);
    if (stop_ack[0])
      fail("dut parked again while peer sent no disconnect nop");
    if (delivered[1] == delivered_before)
      fail("no packet of peer reached dut's hub while dut was stopping after park");
    stop_hub(0, 0);
    load = '{1, 1};
    wait_cycles(200);
    wait_settled("after dut left stopping");
    wait_cycles(200);

    // PHY wake in park
    stop_between_packets(0);
    stop_between_packets(1);
    wait_parked("before the PHY wake");
    wait_cycles(100);
    @(negedge clk);
    force_down = 1;
    wait_cycles(8 + $urandom_range(20));
    @(negedge clk);
    force_down = 0;
    if (stop_ack[0] || stop_ack[1])
      fail($sformatf("hub_stop_ack %b while the PHY holds the link down", stop_ack));
    wait_parked("after the PHY wake");
    hold_park(200, "after the PHY wake");
    resume("after the PHY wake");

    // disconnect nop corrupted
    begin
      int direction = $urandom_range(1);
      int bad_before = watch_bad[1 - direction];
      falls = link_falls;
      corrupt_kind[direction] = CORRUPT_DISCONNECT;
      stop_between_packets(0);
      stop_between_packets(1);
      wait_fall(falls, "after a corrupted disconnect nop");
      corrupt_kind[direction] = CORRUPT_NONE;
      if (watch_bad[1 - direction] != bad_before + 1)
        fail($sformatf("the corrupted disconnect nop toward %s gave %0d bad packets", side_name(1 - direction),
                       watch_bad[1 - direction] - bad_before));
      wait_parked("after a corrupted disconnect nop");
      hold_park(200, "after a corrupted disconnect nop");
      resume("after a corrupted disconnect nop");
    end

    drain("after park");
    check_idle_credit("after park");
    for (int s = 0; s < 2; s++)
      check_counters_whole_run(s);
  endtask

  // PARK WITH A HUB PACKET PARTLY TRANSFERRED
  // Each hub in turn raises hub_stop_req once the first beat of a 64-byte write is taken, and gives the
  // rest under stop. Both sides park only after the write has reached the other hub.
  function automatic int partial_dwords(int side);
    return side == 0 ? hub_dut.partial_dwords[POSTED] : hub_peer.partial_dwords[POSTED];
  endfunction

  function automatic int stop_beats(int side);
    return side == 0 ? hub_dut.stop_beats : hub_peer.stop_beats;
  endfunction

  task automatic test_pair_park_open();
    int first;
    set_ready(0, $urandom_range(3));
    set_ready(1, $urandom_range(3));
    bring_up();
    randomize_hubs();
    first = $urandom_range(1);
    for (int round = 0; round < 2; round++) begin
      int side = round == 0 ? first : 1 - first;
      int beats_before;
      int waited = 0;
      load = '{1, 1};
      wait_cycles(400);
      stop_between_packets(1 - side);
      load[side] = 0;
      while (waited < 3000 && hub_offered(side) > 0) begin
        @(negedge clk);
        waited++;
      end

      waited = 0;
      offer(side, CODE_POSTED_WRITE, 15, 4);
      while (waited < 3000 && partial_dwords(side) == 0) begin
        @(negedge clk);
        waited++;
      end
      if (partial_dwords(side) == 0)
        fail($sformatf("the hub of %s never had a 64-byte write partly transferred", side_name(side)));
      beats_before = stop_beats(side);
      stop_hub(side, 1);
      $display("PARK %0t: hub_stop_req of %s raised with %0d dwords of a 64-byte write transferred", $realtime, side_name(side),
               partial_dwords(side));

      wait_parked($sformatf("after the hub of %s stopped with a packet partly transferred", side_name(side)));
      if (partial_dwords(side) != 0)
        fail($sformatf("%s parked with %0d dwords of a 64-byte write taken", side_name(side), partial_dwords(side)));
      if (stop_beats(side) == beats_before)
        fail($sformatf("%s took no beat of the open write under hub_stop_req", side_name(side)));
      $display("PARK %0t: %s took %0d beats under hub_stop_req", $realtime, side_name(side), stop_beats(side) - beats_before);
      hold_park(200, "with a packet partly transferred at the stop");
      resume("after a stop with a packet partly transferred");
      drain("after a stop with a packet partly transferred");
    end
    check_idle_credit("after stops with packets partly transferred");
  endtask

  // CORE RESET OF ONE SIDE DURING TRAFFIC
  // Packets given to the reset side before rst_n fell, and packets of the other side that its hub had
  // not taken, may be lost. Each lost packet of the other side that never arrived good must be counted
  // in INIT_DROPPED there. The reset side has nothing outstanding before it initializes, so its own
  // INIT_DROPPED stays 0.
  task automatic reset_side(int side, bit in_hub_packet);
    int     other = 1 - side;
    int     dropped_before;
    int     dropped_after;
    int     lost_here [2] = '{0, 0};
    int     lost_unseen = 0;
    longint falls;
    int     waited = 0;
    read_counter(other, REG_INIT_DROPPED, dropped_before);
    load = '{1, 1};
    wait_cycles(300 + $urandom_range(600));
    if (in_hub_packet) begin
      while (waited < 3000 && (side == 0 ? hub_dut.partial_dwords.sum() : hub_peer.partial_dwords.sum()) == 0) begin
        @(negedge clk);
        waited++;
      end
      if ((side == 0 ? hub_dut.partial_dwords.sum() : hub_peer.partial_dwords.sum()) == 0)
        fail($sformatf("the hub of %s never had a packet partly transferred", side_name(side)));
    end

    // reset, with both loss windows open
    lossable.delete();
    @(negedge clk);
    loss_open = '{1, 1};
    good_at_reset[side] = watch_good[side];
    rst_n[side] = 0;
    if (in_hub_packet)
      $display("RESET %0t: core reset of %s with a hub packet partly transferred", $realtime, side_name(side));
    else
      $display("RESET %0t: core reset of %s", $realtime, side_name(side));
    falls = link_falls;
    wait_cycles(10 + $urandom_range(50));
    @(negedge clk);
    rst_n[side] = 1;
    falls_at_reset[side] = side_falls[side];

    // loss window of the reset side
    waited = 0;
    while (!core_ready[side] && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    mark_lossable(side);
    loss_open[side] = 0;
    issued_at_reset[side] = issued_total[side];

    // loss window of the other side, to the next link rise
    wait_fall(falls, $sformatf("after the core reset of %s", side_name(side)));
    waited = 0;
    while (link_up != 2'b11 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    mark_lossable(other);
    loss_open[other] = 0;
    wait_settled($sformatf("after the core reset of %s", side_name(side)));
    wait_cycles(400);
    drain($sformatf("after the core reset of %s", side_name(side)));

    // packets lost
    foreach (lossable[i])
      if (!delivered_keys.exists(lossable[i].command())) begin
        automatic int from = lossable[i].dwords[0][27:26];
        lost_here[from]++;
        if (from == other && !arrived_keys.exists(lossable[i].command()))
          lost_unseen++;
      end
    read_counter(other, REG_INIT_DROPPED, dropped_after);
    $display("core reset of %s: %0d packets could be lost, lost %0d of %s and %0d of %s; %0d of %s's lost packets never reached %s; INIT_DROPPED of %s rose by %0d",
             side_name(side), lossable.size(), lost_here[side], side_name(side), lost_here[other], side_name(other), lost_unseen,
             side_name(other), side_name(side), side_name(other), 16'(dropped_after - dropped_before));
    if (16'(dropped_after - dropped_before) < lost_unseen)
      fail($sformatf("INIT_DROPPED of %s rose by %0d, but %0d of its lost packets never reached %s", side_name(other),
                     16'(dropped_after - dropped_before), lost_unseen, side_name(side)));

    // registers of the reset side
    check_counter(side, REG_INIT_DROPPED, 0, "INIT_DROPPED");
    check_counter(side, REG_TX_PACKETS, issued_total[side] - issued_at_reset[side], "TX_PACKETS");
    check_counter(side, REG_RX_PACKETS, watch_good[side] - good_at_reset[side], "RX_PACKETS");
    check_counter(side, REG_CRC_ERRORS, 0, "CRC_ERRORS");
    check_counter(side, REG_RETRAINS, side_falls[side] - falls_at_reset[side], "RETRAINS");
    check_counter(side, REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
    check_counter(side, REG_RELEASE_DROPPED, 0, "RELEASE_DROPPED");
    check_counter(other, REG_RETRAINS, side_falls[other] - falls_at_reset[other], "RETRAINS");
    check_counter(other, REG_RX_OVERFLOW, 0, "RX_OVERFLOW");
  endtask

  task automatic test_pair_reset();
    set_ready(0, $urandom_range(3));
    set_ready(1, $urandom_range(3));
    bring_up();
    randomize_hubs();
    reset_side(0, 0);
    reset_side(1, 0);
    reset_side($urandom_range(1), 1);
    check_idle_credit("after core resets");
  endtask

  // SHORT LINK DROPS
  // The PHY holds each side's phy_link_up low by itself for the given number of cycles, the second side
  // from skew cycles after the first.
  task automatic drop_link(int cycles, int skew_cycles, int first);
    for (int k = 0; k < skew_cycles + cycles; k++) begin
      @(negedge clk);
      link_hold[first] = k < cycles;
      link_hold[1 - first] = k >= skew_cycles;
    end
    @(negedge clk);
    link_hold = '{0, 0};
  endtask

  // CREDIT READ
  // Both hubs hold their commands, so neither store frees a slot or a buffer, and each hub offers on
  // every channel 32 packets with data and then 4 more packets without data than the command slots
  // left. A transmitter with its full credit sends exactly the far side's class sizes, and the first
  // packet it holds back stops its channel. Fewer packets at the far port means lost credit. The hubs
  // give one packet per beat, because the block starts a beat's new packets only with credit for all
  // of them, so two packets in the last beat would leave one credit unused.
  localparam logic [5:0] DATA_CODES [3] = '{CODE_POSTED_WRITE, CODE_NONPOSTED_WRITE, CODE_READ_RESPONSE};
  localparam logic [5:0] BARE_CODES [3] = '{CODE_FENCE, CODE_FLUSH, CODE_TARGET_DONE};

  int credit_reads = 0;
  int credit_misses = 0;

  task automatic read_credits(string when);
    longint at_start [2][6] = port_packets;
    longint total [2];
    int     still = 0;
    int     waited = 0;
    bit     packing [2] = '{hub_dut.pack_beats, hub_peer.pack_beats};
    hub_dut.pack_beats = 0;
    hub_peer.pack_beats = 0;
    hold_commands(0, 1);
    hold_commands(1, 1);
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++) begin
        offer(s, DATA_CODES[c], 0, class_size(2 * c + 1));
        offer(s, BARE_CODES[c], 0, class_size(2 * c) - class_size(2 * c + 1) + 4);
      end

    // until no packet has arrived for 200 cycles
    total = '{0, 0};
    while (still < 200 && waited < 4000) begin
      longint now [2] = '{0, 0};
      @(posedge clk);
      waited++;
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 6; k += 2)
          now[s] += port_packets[s][k];
      still = now == total ? still + 1 : 0;
      total = now;
    end

    // A short data class stops its channel, and the command class is then not read.
    credit_reads++;
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++) begin
        automatic longint commands = port_packets[1 - s][2 * c] - at_start[1 - s][2 * c];
        automatic longint with_data = port_packets[1 - s][2 * c + 1] - at_start[1 - s][2 * c + 1];
        if (with_data != class_size(2 * c + 1)) begin
          credit_misses++;
          fail($sformatf("%s sent %0d packets with data on channel %0d with the far hub holding its commands %s, expected its full credit of %0d",
                         side_name(s), with_data, c, when, class_size(2 * c + 1)));
        end else if (commands != class_size(2 * c)) begin
          credit_misses++;
          fail($sformatf("%s sent %0d packets on channel %0d with the far hub holding its commands %s, expected its full credit of %0d",
                         side_name(s), commands, c, when, class_size(2 * c)));
        end
      end
    hold_commands(0, 0);
    hold_commands(1, 0);
    drain($sformatf("after the credit read %s", when));
    hub_dut.pack_beats = packing[0];
    hub_peer.pack_beats = packing[1];
  endtask

  // Each drop is followed by traffic both ways, a drain of every packet and a credit read. Drops of 1
  // to 6 cycles are made on an idle link and under traffic, first at both sides together and then with
  // the second side skewed, dut and peer taking turns to go first. With a skew longer than the drop the
  // first side is up again, its transmitter waiting for the path, when the second side drops. Its first
  // nops then reach the second side just after that side's short drop, while the receiver there can
  // still be off for its credit flush. The default skew of 6 cycles and a link delay of 2 cycles make
  // this happen after drops of 1 and 2 cycles.
  task automatic test_pair_drops();
    int drop_skew = skew > 0 ? skew : 6;
    watchdog_cycles = 90000;
    set_ready(0, $urandom_range(3));
    set_ready(1, $urandom_range(3));
    bring_up(2);
    randomize_hubs();
    for (int pass = 0; pass < 2; pass++)
      for (int cycles = 1; cycles <= 6; cycles++)
        for (int busy = 0; busy < 2; busy++) begin
          int     first = (cycles + busy) % 2;
          int     skew_cycles = pass == 0 ? 0 : drop_skew;
          longint delivered_before [2];
          int     failures_before;
          int     misses_before;
          int     falls_before;
          int     bad_before;
          string  when;
          string  load_name = busy ? "under traffic" : "on an idle link";
          when = $sformatf("after a %0d-cycle drop %s, %s first by %0d cycles", cycles, load_name, side_name(first), skew_cycles);

          if (busy) begin
            load = '{1, 1};
            wait_cycles(100 + $urandom_range(200));
          end else begin
            wait_cycles(50 + $urandom_range(50));
          end
          $display("DROP %0t: %s", $realtime, when);
          failures_before = failures;
          misses_before = credit_misses;
          falls_before = phy_falls;
          bad_before = watch_bad[0] + watch_bad[1];
          drop_link(cycles, skew_cycles, first);
          wait_settled(when);

          // traffic resumes
          delivered_before = '{delivered[0], delivered[1]};
          load = '{1, 1};
          wait_cycles(200);
          if (delivered[0] == delivered_before[0] || delivered[1] == delivered_before[1])
            fail($sformatf("traffic did not resume %s: %0d packets from dut and %0d from peer delivered in 200 cycles", when,
                           delivered[0] - delivered_before[0], delivered[1] - delivered_before[1]));
          drain(when);
          read_credits(when);
          $display("DROP %0t: %0d failed checks, %0d channels short of full credit, %0d bad packets received, %0d retrains",
                   $realtime, failures - failures_before, credit_misses - misses_before,
                   watch_bad[0] + watch_bad[1] - bad_before, phy_falls - falls_before);
        end
    $display("credit reads %0d, channels short of full credit %0d", credit_reads, credit_misses);
    check_idle_credit("after the drops");
    for (int s = 0; s < 2; s++)
      check_counters_whole_run(s);
  endtask

  initial begin
    $display("test %s seed %0d", test, seed);
    case (test)
      "pair_traffic": test_pair_traffic();
      "pair_errors":  test_pair_errors();
      "pair_park":    test_pair_park();
      "pair_park_open": test_pair_park_open();
      "pair_reset":   test_pair_reset();
      "pair_drops":   test_pair_drops();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
