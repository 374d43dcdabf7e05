  // STOP REQUEST DROPPED AROUND THE FIRST DISCONNECT NOP
  // Each try starts a burst of short packets at both ends and raises hub_stop_req while the design's
  // packets are still unacknowledged, so the first disconnect nop is formed when the last ack arrives.
  // The far end never stops, so the design stays in state 6 until its hub drops the request, at one
  // offset from the cycle in which that nop is at the PHY port. More packets wait at the hub behind
  // the stop. A design that goes back to state 4 after forming a disconnect nop sends them after that
  // nop without a retrain, which the PHY model's framing check reports.
  localparam int SWEEP_LEAD_CYCLES = 8;        // from the burst to the rise of the stop request
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 10;
  localparam int SWEEP_BEFORE_MIN = 4;         // offsets ahead of the nop that the sweep must reach
  localparam int SWEEP_CALIBRATION_OFFSET = 20;
  localparam int SWEEP_SETTLE_CYCLES = 300;

  // PORT EVENTS OF A TRY
  // Sampled at the falling edge, where the framing of the taken words is up to date for the word at
  // the port. Every figure is the cycle of the rising edge before.
  bit     sweep_watch;
  longint sweep_rise;
  longint sweep_fall;
  longint sweep_disconnect;
  longint sweep_retrain;
  longint sweep_packet;                        // first sequenced packet taken by the PHY after the fall
  longint sweep_packets_before;
  longint sweep_falls_before;

  always @(negedge clk)
    if (sweep_watch) begin
      if (near_stop_req && sweep_rise < 0)
        sweep_rise = cycle;
      if (!near_stop_req && sweep_rise >= 0 && sweep_fall < 0)
        sweep_fall = cycle;
      if (near_tx_valid && sweep_disconnect < 0 && disconnect_lanes(0, near_tx_data) != 0)
        sweep_disconnect = cycle;
      if (near_retrain && sweep_retrain < 0)
        sweep_retrain = cycle;
      if (sweep_fall < 0)
        sweep_packets_before = monitor_packets[0];
      else if (monitor_packets[0] > sweep_packets_before && sweep_packet < 0)
        sweep_packet = cycle;
    end

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string sweep_at(longint at, longint base);
    if (at < 0)
      return "none";
    return signed_text(at - base);
  endfunction

  // One try. hub_stop_req follows the hub's stop at the next rising edge, so setting the stop at the
  // falling edge of cycle c puts the change at the port in cycle c + 1. An offset of zero drops the
  // request in the cycle in which the first disconnect nop is at the port, delay cycles after the rise.
  task automatic stop_fall_try(int offset, int delay, bit calibrate, output int measured, output bit reached,
                               output bit returned);
    longint rise_at;
    longint fall_at;
    int     waited = 0;
    @(negedge clk);
    sweep_rise = -1;
    sweep_fall = -1;
    sweep_disconnect = -1;
    sweep_retrain = -1;
    sweep_packet = -1;
    sweep_falls_before = link_falls;
    sweep_watch = 1;
    for (int c = 0; c < 3; c++) begin
      offer(0, SHORT_CODES[c], 0, 4);
      offer(1, SHORT_CODES[c], 0, 4);
    end
    repeat (SWEEP_LEAD_CYCLES)
      @(negedge clk);
    hub_near.stop = 1;
    for (int c = 0; c < 3; c++)
      offer(0, SHORT_CODES[c], 0, 4);
    rise_at = cycle + 1;

    // stop dropped at the planned cycle
    if (calibrate) begin
      while (sweep_disconnect < 0 && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      if (sweep_disconnect < 0)
        fail($sformatf("no disconnect nop at the port %0d cycles after hub_stop_req rose", waited));
      fall_at = sweep_disconnect + offset;
    end else begin
      fall_at = rise_at + delay + offset;
    end
    while (cycle < fall_at - 1)
      @(negedge clk);
    hub_near.stop = 0;
    wait_cycles(SWEEP_SETTLE_CYCLES);
    sweep_watch = 0;

    // timing as planned
    measured = sweep_disconnect < 0 ? -1 : int'(sweep_disconnect - sweep_rise);
    if (sweep_rise != rise_at || sweep_fall != fall_at)
      fail($sformatf("hub_stop_req rose in cycle %0d and fell in %0d, planned %0d and %0d", sweep_rise, sweep_fall,
                     rise_at, fall_at));
    if (!calibrate && measured >= 0 && measured != delay)
      fail($sformatf("the first disconnect nop was at the port %0d cycles after hub_stop_req rose, %0d in the first try",
                     measured, delay));
    if (sweep_packet < 0)
      fail($sformatf("no packet of the design left within %0d cycles of the fall of hub_stop_req at offset %0d",
                     SWEEP_SETTLE_CYCLES, offset));
    reached = sweep_disconnect >= 0;
    returned = sweep_retrain < 0 && link_falls == sweep_falls_before;
    $display("stop fall at %s from the first disconnect nop (%0d cycles after the rise): disconnect nop %s, phy_retrain %s, first packet taken %s, link falls %0d",
             signed_text(offset), fall_at - sweep_rise, sweep_at(sweep_disconnect, fall_at), sweep_at(sweep_retrain, fall_at),
             sweep_at(sweep_packet, fall_at), link_falls - sweep_falls_before);
  endtask

  // Every try starts from a fresh link-up period with both ends idle.
  task automatic stop_fall_restart();
    drain();
    drop_link_briefly();
    wait_active();
    wait_cycles(100);
  endtask

  task automatic test_stop_fall_sweep();
    int delay;
    int measured;
    bit reached;
    bit returned;
    int first;
    int reached_tries = 0;
    int returned_tries = 0;
    int retrained_tries = 0;
    credit_check = 1;
    bring_up();
    ready_always = 1;
    wait_cycles(100);

    // first try finds the delay from the rise to the first disconnect nop at the port
    stop_fall_try(SWEEP_CALIBRATION_OFFSET, 0, 1, delay, reached, returned);
    $display("first disconnect nop at the port %0d cycles after hub_stop_req rose", delay);
    first = SWEEP_FIRST > 1 - delay ? SWEEP_FIRST : 1 - delay;
    if (first > -SWEEP_BEFORE_MIN)
      fail($sformatf("the sweep can start only %0d cycles ahead of the first disconnect nop, %0d needed", -first,
                     SWEEP_BEFORE_MIN));

    // one try at each offset
    for (int offset = first; offset <= SWEEP_LAST; offset++) begin
      stop_fall_restart();
      stop_fall_try(offset, delay, 0, measured, reached, returned);
      reached_tries += reached;
      returned_tries += !reached && returned;
      retrained_tries += !returned;
    end
    drain();
    $display("stop fall sweep: %0d tries from %s to %s, %0d with a disconnect nop at the port, %0d back to state 4 without one, %0d retrained",
             SWEEP_LAST - first + 1, signed_text(first), signed_text(SWEEP_LAST), reached_tries, returned_tries, retrained_tries);
    if (reached_tries == 0 || returned_tries == 0)
      fail("the sweep did not reach both sides of the first disconnect nop");
    check_full_credit("after the stop fall sweep");
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
  endtask
