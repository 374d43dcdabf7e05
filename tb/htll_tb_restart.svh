  // FIRST CYCLES AFTER A LINK DROP OR A CORE RESET
  bit retrain_watch;
  int retrain_cycles_seen;
  int ring_answers [2];                   // responses with status 0 and 1 around core resets

  always @(negedge clk)
    if (retrain_watch && near_retrain)
      retrain_cycles_seen++;

  // FULL CREDIT
  // Packets without data go first and two packets more than the credit go last, so a command credit
  // and a data credit that are short both show in the counts.
  task automatic use_every_credit(string when);
    int  waited = 0;
    int  used [6];
    bit  full;
    hub_far.hold_commands = '{1, 1, 1};
    offer(0, CODE_FENCE, 0, 64);
    offer(0, CODE_POSTED_WRITE, 0, 32);
    offer(0, CODE_FENCE, 0, 2);
    offer(0, CODE_FLUSH, 0, 64);
    offer(0, CODE_NONPOSTED_WRITE, 0, 32);
    offer(0, CODE_FLUSH, 0, 2);
    offer(0, CODE_TARGET_DONE, 0, 32);
    offer(0, CODE_READ_RESPONSE, 0, 32);
    offer(0, CODE_TARGET_DONE, 0, 2);
    do begin
      wait_cycles(20);
      waited += 20;
      full = 1;
      for (int c = 0; c < 3; c++) begin
        used[2 * c] = far.command_used[c];
        used[2 * c + 1] = 32 - far.free_list[c].items.size();
        full &= used[2 * c] == class_size(2 * c) && used[2 * c + 1] == class_size(2 * c + 1);
      end
    end while (waited < 2000 && !full);
    wait_cycles(100);
    $display("%s: the design used %0d %0d %0d %0d %0d %0d credits", when, used[0], used[1], used[2], used[3], used[4], used[5]);
    for (int i = 0; i < 6; i++)
      if (used[i] != class_size(i))
        fail($sformatf("%s the design used %0d of %0d credits of class %0d", when, used[i], class_size(i), i));
    hub_far.hold_commands = '{0, 0, 0};
    drain();
  endtask

  // SHORT LINK DROP
  // The far end's first word after a drop reaches the design a chosen number of cycles after
  // phy_link_up rises. One cycle after the rise stands for one cycle of skew between the two ends'
  // link up, which the PHY model cannot produce, so the word is placed at the port by the bench. The
  // far end's advertisement is reduced by the credits of the placed nops, and its own words are held
  // until the placed ones are in.
  task automatic short_drop_round(int low_cycles, int word_after, int near_phase, int second_length, int round);
    logic [1:0]   three [6] = '{3, 3, 3, 3, 3, 3};
    logic [31:0]  nop;
    logic [31:0]  short_nop [$];
    logic [31:0]  long_nop [$];
    logic [127:0] words [$];
    longint       falls = link_falls;
    int           retrain_before = retrain_cycles_seen;
    longint       drop;
    longint       rise;
    string        when;
    when = $sformatf("round %0d (%0d cycle drop, first word %0d after the rise)", round, low_cycles, word_after);

    // idle link, every far entry free
    wait_far_idle(when);
    for (int i = 0; i < 6; i++)
      if (far.free_entries(i) != class_size(i))
        fail($sformatf("%s: far end has %0d of %0d entries of class %0d free before the drop", when,
                       far.free_entries(i), class_size(i), i));
    if (far.init_flag || far.link_state() != 4)
      fail($sformatf("%s: far end in state %0d before the drop", when, far.link_state()));
    phase[0] = near_phase;

    // two nops of 3 credits a class, as the far end would send them
    nop = nop_dword(0, 0, far.reported_ack, three);
    short_nop.push_back(nop);
    short_nop.push_back(crc_of(short_nop, 1));
    if (PACKET_ENDS == 1) begin
      long_nop.push_back(nop);
      long_nop[0][29:28] = 2'(second_length - 2);
      long_nop.push_back(32'h0);
      if (second_length == 4)
        long_nop.push_back(32'h0);
      long_nop.push_back(crc_of(long_nop, long_nop.size()));
      words.push_back({long_nop[1], long_nop[0], short_nop[1], nop});
      if (second_length == 3)
        words.push_back({FILL_DWORD, FILL_DWORD, FILL_DWORD, long_nop[2]});
      else
        words.push_back({FILL_DWORD, FILL_DWORD, long_nop[3], long_nop[2]});
    end else begin
      words.push_back({short_nop[1], nop, short_nop[1], nop});
    end

    // drop
    hold_ready[1] = 1;
    up_delay = low_cycles;
    @(negedge clk);
    drop = cycle + 1;
    rise = drop + low_cycles;
    force_down = 1;
    foreach (words[i]) begin
      placed_data.push_back(words[i]);
      placed_cycle.push_back(rise + word_after + i);
    end
    @(negedge clk);
    force_down = 0;

    // The far end sees the rise at edge rise + 1, where it reloads its advertisement.
    while (cycle < rise + 1)
      @(negedge clk);
    for (int i = 0; i < 6; i++)
      if (far.unadvertised[i] < 6)
        fail($sformatf("%s: far end has only %0d credits of class %0d left to advertise", when, far.unadvertised[i], i));
      else
        far.unadvertised[i] -= 6;
    while (cycle <= rise + word_after + words.size())
      @(negedge clk);
    hold_ready[1] = 0;
    up_delay = 24;
    if (placed_cycle.size() > 0)
      fail($sformatf("%s: %0d placed words not given", when, placed_cycle.size()));
    placed_data.delete();
    placed_cycle.delete();

    wait_active();
    if (retrain_cycles_seen != retrain_before)
      fail($sformatf("%s: phy_retrain high in %0d cycles", when, retrain_cycles_seen - retrain_before));
    if (link_falls != falls + 1)
      fail($sformatf("%s: the link fell %0d times, expected once", when, link_falls - falls));
    check_counter(REG_CRC_ERRORS, 0, "CRC_ERRORS");
    check_counter(REG_RETRAINS, round + 1, "RETRAINS");
    use_every_credit(when);
    if (link_falls != falls + 1)
      fail($sformatf("%s: the link fell %0d times, expected once", when, link_falls - falls));
  endtask

  localparam int DROP_PHASES [3] = '{0, 4, 9};

  task automatic test_short_drop();
    int rounds = 0;
    bring_up();
    ring_expect(1, REG_RETRAINS, 0, 0, 0);
    ring_expect(1, REG_CRC_ERRORS, 0, 0, 0);
    retrain_watch = 1;

    // first word in the cycle after the rise, second nop of 3 and 4 dwords at one packet end
    foreach (DROP_PHASES[i]) begin
      short_drop_round(1, 1, DROP_PHASES[i], 3 + i % 2, rounds);
      rounds++;
    end

    // a drop of two cycles, and the first word a cycle later
    short_drop_round(2, 1, 2, 4, rounds);
    rounds++;
    short_drop_round(1, 2, 6, 3, rounds);
    rounds++;

    retrain_watch = 0;
    $display("%0d short link drops, phy_retrain high in %0d cycles", rounds, retrain_cycles_seen);
    check_counter(REG_CRC_ERRORS, 0, "CRC_ERRORS");
    check_counter(REG_RETRAINS, rounds, "RETRAINS");
  endtask

  // RING ACCESS AROUND A CORE RESET
  // Status 0 means the core did the access, and status 1 that it did not. A core reset clears
  // SCRATCH, so each trial first sets it, then writes a value of its own with a reset placed near the
  // request, and reads SCRATCH once the core is back.
  localparam logic [31:0] SCRATCH_BEFORE = 32'h1111_1111;
  localparam logic [31:0] SCRATCH_RESET  = 32'h0;

  task automatic scratch_access(bit write, logic [31:0] value, output logic [31:0] data);
    logic [1:0] status;
    int attempts = 0;
    do begin
      while (!near_core_ready)
        @(negedge clk);
      ring_access(write, REG_SCRATCH, value, status, data);
      attempts++;
    end while (status == 1 && attempts < 10);
    if (status !== 0)
      fail($sformatf("ring %s of SCRATCH gave status %0d after %0d attempts", write ? "write" : "read", status, attempts));
  endtask

  task automatic ring_reset_trial(int start, int length, int index, bit extra_read = 0);
    logic [31:0] written = 32'hC0DE_0000 | 32'(index);
    logic [63:0] frame = request_frame(1, REG_SCRATCH, written);
    logic [63:0] response;
    logic [31:0] value;
    logic [1:0]  status;
    real         sampled_at, sent_at, seen_at;
    real         fell_at = -1.0;
    bit          seen;
    string       trial;
    trial = $sformatf("SCRATCH write with a %0d-cycle core reset from %0d cycles after the request", length, start);

    scratch_access(1, SCRATCH_BEFORE, value);
    scratch_access(0, 0, value);
    if (extra_read)
      scratch_access(0, 0, value);
    if (value != SCRATCH_BEFORE)
      fail($sformatf("SCRATCH reads %h after a write of %h", value, SCRATCH_BEFORE));
    if (ring_frames.size() > 0)
      fail($sformatf("ring frame %h left over before the %s", ring_frames[0], trial));
    ring_frames.delete();
    ring_frame_times.delete();

    // The request is driven at the fourth falling edge of ring_clk from here and sampled half a
    // ring cycle later. The reset starts at the first falling edge of clk after its offset.
    @(negedge ring_clk);
    sampled_at = $realtime + 4.5 * RING_PERIOD_NS;
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_in_valid = 1;
        ring_in_data = frame;
        sent_at = $realtime;
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = {$urandom(), $urandom()};
      end
      if (length > 0) begin
        #(sampled_at + start * period_ns - $realtime);
        @(negedge clk);
        rst_n = 0;
        fell_at = $realtime;
        repeat (length) @(negedge clk);
        rst_n = 1;
      end
    join
    ring_next(sent_at, response, seen_at, seen);
    if (!seen) begin
      fail($sformatf("no response to the %s", trial));
      return;
    end
    check_response(frame, response, sent_at, seen_at);
    status = response[57:56];
    wait_cycles(20);
    scratch_access(0, 0, value);
    $display("ring %0t: %s: response %h after %0d ring cycles, SCRATCH %h", $realtime, trial, response,
             ring_cycles(sent_at, seen_at), value);
    if (status <= 1)
      ring_answers[status]++;

    if (status > 1)
      fail($sformatf("%s: status %0d", trial, status));
    else if (value == written && status != 0)
      fail($sformatf("%s: status %0d, but SCRATCH reads the written value %h", trial, status, value));
    else if (length == 0 && (status != 0 || value != written))
      fail($sformatf("%s: status %0d and SCRATCH %h with no reset", trial, status, value));
    else if (length > 0 && value != written && value != SCRATCH_RESET)
      fail($sformatf("%s: SCRATCH reads %h, neither the written value nor its reset value", trial, value));
    else if (value == SCRATCH_RESET && status == 0 && fell_at < sampled_at)
      fail($sformatf("%s: status 0, but SCRATCH reads %h after a reset that began before the request", trial, value));
    else if (status == 1 && fell_at > seen_at)
      fail($sformatf("%s: status 1 in a response seen before the reset began", trial));
  endtask

  // Resets of 48 and 300 cycles keep the node's view of the core low for about 5 and 28 ring cycles,
  // around and past the node's cut of a waiting access. A core reset returns the acknowledge toggle
  // to 0, so only an access that raises the request toggle waits for the core. Each long trial is
  // therefore run a second time after one more access, which starts it from the other toggle value.
  localparam int RESET_LENGTHS [5] = '{1, 3, 12, 48, 300};
  localparam int RESET_STARTS [15] = '{-40, -32, -26, -22, -19, -16, -13, -10, -7, -4, 0, 4, 10, 20, 40};
  localparam int LONG_RESET = 40;

  task automatic test_ring_short_reset();
    int trials = 0;
    watchdog_cycles = 200000;
    bring_up();
    ring_reset_trial(0, 0, trials++);
    foreach (RESET_LENGTHS[l])
      foreach (RESET_STARTS[s]) begin
        ring_reset_trial(RESET_STARTS[s], RESET_LENGTHS[l], trials++);
        if (RESET_LENGTHS[l] > LONG_RESET)
          ring_reset_trial(RESET_STARTS[s], RESET_LENGTHS[l], trials++, 1);
      end
    ring_reset_trial(0, 0, trials++);
    $display("ring accesses around core resets: %0d trials, %0d answered with status 0, %0d with status 1", trials,
             ring_answers[0], ring_answers[1]);
  endtask

  // HUB READ AND RELEASE BEFORE HUB_CORE_READY
  // After each core reset one read and one release of a free buffer are driven at an offset of -3
  // to +1 cycles from the rise of hub_core_ready. Only those in a cycle with hub_core_ready high
  // may act, so only they give read data three cycles later and a count in RELEASE_DROPPED.
  task automatic test_hub_before_ready();
    logic [1:0]  status;
    logic [31:0] value;
    bring_up();
    for (int offset = -3; offset <= 1; offset++) begin
      longint rise;
      longint data_cycles [$];
      int     attempts = 0;
      @(negedge clk);
      rst_n = 0;
      wait_cycles(4);
      @(negedge clk);
      rise = hub_near.cycle + 4;               // rst_n rises after the next edge
      hub_near.probe_cycle = rise + offset;
      hub_near.probe_channel = POSTED;
      hub_near.probe_buffer = 7;
      hub_near.probe_word = 1;
      hub_near.probe_open = 1;
      @(negedge clk);
      rst_n = 1;
      repeat (12) begin
        @(negedge clk);
        if (hub_near.cycle == rise - 1 && near_core_ready)
          fail("hub_core_ready high before the third edge after rst_n rose");
        if (hub_near.cycle == rise && !near_core_ready)
          fail("hub_core_ready low after the third edge after rst_n rose");
        if (near_read_data_valid)
          data_cycles.push_back(hub_near.cycle);
      end
      hub_near.probe_open = 0;
      hub_near.probe_cycle = -1;

      if (offset < 0 && data_cycles.size() > 0)
        fail($sformatf("hub_rx_read_data_valid high %0d cycles after a read at offset %0d from the rise of hub_core_ready",
                       data_cycles[0] - (rise + offset), offset));
      else if (offset >= 0 && (data_cycles.size() != 1 || data_cycles[0] != rise + offset + 3))
        fail($sformatf("a read at offset %0d from the rise of hub_core_ready gave read data in %0d cycles, the first %0d cycles later",
                       offset, data_cycles.size(), data_cycles.size() > 0 ? data_cycles[0] - (rise + offset) : -1));

      do begin
        repeat (4) @(negedge ring_clk);
        ring_access(0, REG_RELEASE_DROPPED, 0, status, value);
        attempts++;
      end while (status == 1 && attempts < 10);
      $display("hub_before_ready: read and release at offset %0d: read data in %0d cycles, RELEASE_DROPPED %0d", offset,
               data_cycles.size(), value[15:0]);
      if (status !== 0)
        fail($sformatf("ring read of RELEASE_DROPPED gave status %0d", status));
      else if (value[15:0] != (offset >= 0 ? 1 : 0))
        fail($sformatf("RELEASE_DROPPED reads %0d after a release of a free buffer at offset %0d from the rise of hub_core_ready, expected %0d",
                       value[15:0], offset, offset >= 0 ? 1 : 0));
    end
    wait_active();
  endtask
