  // BEAT CUT WITH FULL DATA CREDIT
  // The far hub holds its non-posted commands, and flushes use up all but one or two of the far end's
  // non-posted command entries while all 32 of its non-posted data buffers stay free. A beat of two or
  // three non-posted packets then finds fewer command credits than packets, so the design cuts it with
  // its non-posted data credit at 32. Once the hub takes its commands the rest of the beat must
  // follow, and 32 writes must then fill every data buffer while a 33rd waits.
  localparam int NONPOSTED_BUFFERS = 32;

  function automatic string code_name(logic [5:0] code);
    case (code)
      CODE_FLUSH:           return "flush";
      CODE_NONPOSTED_WRITE: return "write";
      CODE_READ:            return "read";
      default:              return $sformatf("code %b", code);
    endcase
  endfunction

  task automatic wait_nonposted_used(int count, int limit = 2000);
    int waited = 0;
    while (far.command_used[NONPOSTED] != count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // The last nop with freed counts still has to cross the link, hence the margin.
  task automatic wait_nonposted_advertised(string when, int limit = 2000);
    int waited = 0;
    while ((far.free_entries(2 * NONPOSTED) != class_size(2 * NONPOSTED) ||
            far.free_entries(2 * NONPOSTED + 1) != NONPOSTED_BUFFERS ||
            far.unadvertised[2 * NONPOSTED] != 0 || far.unadvertised[2 * NONPOSTED + 1] != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (far.free_entries(2 * NONPOSTED) != class_size(2 * NONPOSTED) ||
        far.free_entries(2 * NONPOSTED + 1) != NONPOSTED_BUFFERS ||
        far.unadvertised[2 * NONPOSTED] != 0 || far.unadvertised[2 * NONPOSTED + 1] != 0)
      fail($sformatf("far end has %0d non-posted entries and %0d buffers free, %0d and %0d not advertised, %s",
                     far.free_entries(2 * NONPOSTED), far.free_entries(2 * NONPOSTED + 1), far.unadvertised[2 * NONPOSTED],
                     far.unadvertised[2 * NONPOSTED + 1], when));
    wait_cycles(50);
  endtask

  // spare command credits are left ahead of a beat of the given codes, CODE_NOP for none
  task automatic cut_data_round(int spare, logic [5:0] first, logic [5:0] second, logic [5:0] third = CODE_NOP);
    logic [5:0] codes [3] = '{first, second, third};
    int    packets = third == CODE_NOP ? 2 : 3;
    int    fill = class_size(2 * NONPOSTED) - spare;
    int    data_sent = 0;
    string beat = code_name(first);

    for (int i = 1; i < packets; i++)
      beat = {beat, " + ", code_name(codes[i])};
    for (int i = 0; i < spare; i++)
      data_sent += code_has_data(codes[i]);

    // command credit short, data credit full
    hub_far.hold_commands = '{0, 1, 0};
    wait_nonposted_advertised($sformatf("before the beat %s", beat));
    offer(0, CODE_FLUSH, 0, fill);
    wait_nonposted_used(fill);
    if (far.command_used[NONPOSTED] != fill)
      fail($sformatf("far end stores %0d of %0d flushes ahead of the beat %s", far.command_used[NONPOSTED], fill, beat));

    // The hub packs the whole beat, since nothing of the channel is left on offer.
    for (int i = 0; i < packets; i++)
      offer(0, codes[i], 0, 1);
    wait_nonposted_used(fill + spare);
    wait_cycles(200);
    $display("beat %s with %0d command credits left: %0d non-posted commands and %0d data buffers used at the far end",
             beat, spare, far.command_used[NONPOSTED], NONPOSTED_BUFFERS - far.free_entries(2 * NONPOSTED + 1));
    if (far.command_used[NONPOSTED] != class_size(2 * NONPOSTED))
      fail($sformatf("far end stores %0d non-posted commands after the beat %s, expected %0d", far.command_used[NONPOSTED],
                     beat, class_size(2 * NONPOSTED)));
    if (far.free_entries(2 * NONPOSTED + 1) != NONPOSTED_BUFFERS - data_sent)
      fail($sformatf("far end has %0d non-posted data buffers free after the beat %s, expected %0d",
                     far.free_entries(2 * NONPOSTED + 1), beat, NONPOSTED_BUFFERS - data_sent));

    // The drain limit is short, because a design that lost data credit never sends the rest.
    hub_far.hold_commands = '{0, 0, 0};
    drain(4000);

    // every data buffer used, and no more
    hub_far.hold_commands = '{0, 1, 0};
    wait_nonposted_advertised($sformatf("after the beat %s", beat));
    offer(0, CODE_NONPOSTED_WRITE, 0, NONPOSTED_BUFFERS + 1);
    wait_nonposted_used(NONPOSTED_BUFFERS);
    wait_cycles(200);
    $display("after the beat %s: %0d of %0d writes stored at the far end, %0d data buffers free", beat,
             far.command_used[NONPOSTED], NONPOSTED_BUFFERS + 1, far.free_entries(2 * NONPOSTED + 1));
    if (far.command_used[NONPOSTED] != NONPOSTED_BUFFERS || far.free_entries(2 * NONPOSTED + 1) != 0)
      fail($sformatf("the design sent %0d of %0d writes to %0d free data buffers after the beat %s",
                     far.command_used[NONPOSTED], NONPOSTED_BUFFERS + 1, NONPOSTED_BUFFERS, beat));
    hub_far.hold_commands = '{0, 0, 0};
    drain(4000);
  endtask

  task automatic test_cut_data_credit();
    credit_check = 1;
    bring_up();
    if (PACKET_ENDS == 1)
      $display("a hub beat holds one packet end at PACKET_ENDS 1, so no beat is cut; the rounds check credit use only");

    // A failed round leaves the design's credit unknown, so the rounds after it are not run.
    cut_data_round(1, CODE_NONPOSTED_WRITE, CODE_FLUSH);
    if (failures == 0 && far.violations == 0)
      cut_data_round(1, CODE_FLUSH, CODE_NONPOSTED_WRITE);
    if (failures == 0 && far.violations == 0)
      cut_data_round(2, CODE_FLUSH, CODE_FLUSH, CODE_READ);
    else
      $display("the rounds after the first failure are not run");
    check_counter(REG_TX_PACKETS, issued_total[0], "TX_PACKETS");
  endtask
