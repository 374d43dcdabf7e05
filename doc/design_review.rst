Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was shown with a concrete failing case and the plan was changed. The last column names the test or run that covers the finding. Bench runs are the plusargs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Two 8-byte packets start in one word and need two index entries in a cycle from a single-port SRAM, capping hub packets at 69% of line rate. After about 113 64-byte writes the 512 retry words are full and only the index knows where the oldest packet starts.
     - high
     - One index row per pair of sequence numbers, a combining register, lengths and channels from the stored commands, release reads in cycles with no write.
     - ``workload`` (line rate at 8 in 11), ``retry_room`` (1,000 back-to-back 64-byte writes), the index assertion in ``htll_retry_buffer``
   * - 2
     - A registered ``hub_rx_command_ready`` makes the block learn of a transfer one cycle late, so commands move at half rate and the store fills.
     - high
     - The ready is one cycle ahead of the transfer it allows.
     - ``workload`` (two commands taken in at least a fifth of the cycles that give one, hub always ready), the hub model's check on every run that a command not taken stays unchanged and none is taken twice
   * - 3
     - One arrival-order command queue lets a blocked non-posted request hold back responses on both linked hubs, so no response credit ever returns.
     - high
     - Per-channel command queues and a ready per channel, two writes of one word never in one macro.
     - ``deadlock`` (both ends take non-posted requests only with response credit, watchdog), the message model of ``make model``
   * - 4
     - Every idle slot is a nop, so a line-rate figure that counts nops reads 100% while the framer stalls the hub.
     - medium
     - Count sequenced packets and nops that return a new ack or freed buffers only.
     - ``workload`` (``FIGURE line_rate_pct``), goal ``bench_line_rate_pct`` of at least 99
   * - 5
     - At 8 words in 11, two not-ready cycles fall in the five-cycle transmit part of the ack path in 7 of 11 phases and the nop leaves in cycle 12.
     - high
     - The nop builder forms the nop with its CRC and the framer inserts it at the insertion stage, at the port in cycle 8 and by cycle 10 with gaps.
     - ``workload`` (one packet at each of the 11 phases, ``FIGURE ack_latency_cycles`` at most 11)
   * - 6
     - With 509 words used a 64-byte write overwrites the oldest packet. With 254 packets outstanding a two-packet beat makes 256 and the ack count wraps.
     - high
     - Take a beat only with ``PACKET_ENDS`` free sequence numbers and six free words per packet that can start in it, at most 255 outstanding. The RTL has since kept each hub beat in a retry word of its own and reserves ``PACKET_ENDS`` retry words per beat, at least two, (plan, "Retry room").
     - ``retry_room`` (far side holds acks while 8-byte packets and 64-byte writes are offered, then a corrupted word and replay with the data compared), assertions in ``htll_retry_buffer``
   * - 7
     - After ``rst_n`` alone the block counts from 0 while the far side keeps its count, so about 117 stale packets reach the hub and X is replayed.
     - high
     - Link initialization with an init bit in nops, and an ack outside the window forces it.
     - ``core_reset`` (``rst_n`` of each end pulsed mid-traffic, no stale or duplicate packet at either hub), ``init_order`` (its ``ack_window`` phase gives an ack count past the next sequence number and checks the retrain, ``STATUS``, the counters and the traffic after), the four-state run (``phy_tx_valid`` after the reset)
   * - 8
     - The hub keeps buffer 5 across a core reset and releases it, freeing a live buffer and giving 33 credits for 32 buffers.
     - high
     - An allocated bit per data buffer, releases of free buffers dropped and counted, ``hub_core_ready`` low through reset and one cycle after.
     - ``core_reset`` (release in the first cycle after reset, counted in ``RELEASE_DROPPED``), credit check of the far-side model
   * - 9
     - Both hubs stop together and one end parks before the other's last packet arrives, which is then never acknowledged. A release in park is lost if the store is gated.
     - high
     - ``phy_park`` only after sending and receiving a disconnect nop, store and free lists clocked in park.
     - ``park`` (both ends in the same cycle, far side's packet late, release in park, full credit after resume), ``park_retrain`` (a disconnect nop corrupted in each direction)
   * - 10
     - Good nops still in the receive pipeline add credits after the credits are cleared, up to 56 posted credits for 32 buffers.
     - medium
     - One cut point: the receiver flushes on link down, credits are cleared after that, and the advertisement is loaded at link up.
     - ``retrain_credits`` (corrupted nop toward the far side while it returns freed counts, a release while the link is down, exact credit when idle), ``init_order``, the far-side model's credit check on every run
   * - 11
     - Static IR drop about 29 mV per rail with the stock M5 and 25% of M7, about 45 mV with the receive SRAMs in one row, against 21 mV.
     - high
     - M5 straps at about a quarter of M5 tracks, M6 and M7 at their full shares, M7 pins on all four edges, heavy SRAMs near fed edges.
     - ``make ir-floorplan`` (``analyze_power_grid`` on the floorplan). ``signoff``'s ``ir`` check: 18.3 mV VDD and 20.0 mV VSS on the final database of the park return, with two VSS straps added at the peak (runs/park_layout.rst)
   * - 12
     - Four receive SRAM pairs in one row leave 5 to 8 um channels for about 300 nets and 800 hold buffers each.
     - medium
     - Two rows of two pairs, one near each long edge, channels of 11 um or more.
     - global route on the placed floorplan, overflow per channel
   * - 13
     - Two retry SRAMs and the index stacked to 126 um in a 131 um core, which shrinks below 128 um if cells come in 9% under estimate.
     - medium
     - Two columns of two data SRAMs (84 um) and the index flush with the south edge east of them.
     - ``make check-floorplan`` on the core sized from the synthesis

A second reading of the plan found the cases below. Each got a bench case that counts its event and fails when the count is zero. Three failed on the RTL of the time and were fixed in the RTL, the others held, and the specification now states each rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - Short responses (4-byte command, one data dword, CRC) back to back put data of two packets of one channel in one word, two writes to one data SRAM pair.
     - high
     - Held already: qwords alternate between the pair's macros and consecutive packets of a channel start on opposite macros (plan, receive store writes).
     - ``wrap`` (75 words with data of two packets of one channel), assertion ``pair_macros_differ``
   * - 15
     - With every queue full, a posted and a non-posted command of one word whose slots lie in the same command SRAM.
     - high
     - Held already: one holding register per macro, shown to be enough in the plan. The hub cannot pick exactly the oldest command of each channel through the ports, so the bench builds the state with wrapped write pointers instead.
     - ``deadlock`` (13 words with a posted and a non-posted command, 10 on one macro), assertion on the write candidates per macro
   * - 16
     - A retrain in the middle of a hub packet would replay stale retry words with a good CRC.
     - high
     - Held already: a packet starts on the link only once all its beats are in, it is written whole to the retry buffer even with the link down, and replay waits for its last word. Stated in the interface page.
     - ``crc_errors`` (17 link falls with a hub packet partly transferred, 5 with the hub stream stalled, 14 with a packet partly on the link)
   * - 17
     - After a one-sided core reset, the other end cleared on the first init nop but at 2 of 11 PHY phases never answered with an init nop, so initialization never ended.
     - high
     - Fixed: reinit counted a sent init nop by its flag of the reporting cycle, two cycles after the nop was formed. The nop builder now reports the bits of the nops it sent. Late init nops clear nothing (interface page).
     - ``init_order`` (a one-sided reset at each PHY phase, link delays up to 100 cycles, about 200 late init nops each)
   * - 18
     - A block back from a retrain in park parked on the far side's disconnect nops without sending its own, so the far side stayed stopping.
     - high
     - Fixed with 17: a stale nop no longer counts as the disconnect nop. A fall of ``phy_link_up`` ends park and the exchange is repeated (interface page).
     - ``park_retrain`` (the last disconnect nop corrupted after the first end parked, in each direction)
   * - 19
     - After a core reset the rest of a partly transferred hub packet would be framed as a new packet.
     - medium
     - The hub drops the rest of a partly transferred packet when ``hub_core_ready`` falls (interface page). The streams now take beats from the first cycle of ``hub_core_ready``, which the bench found one cycle late.
     - ``core_reset`` (9 partial packets dropped, a beat offered in the first cycle of ``hub_core_ready``)

A third reading covered the link format at ``PACKET_ENDS`` = 1 before the RTL at 1 was written. The fixes below are in the interface page ("Link words at one packet end") and the units page ("One packet end per word"), and both the RTL and the far-end model of the testbench follow them. The tests are run by ``make bench-ends`` (runs/bench_ends.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - Packet 8 waits in the combining register for packet 9, the hub goes idle and packet 8 takes a bit error. Replay reads row 4 from the SRAM, which holds the previous lap's packet 8. At 1 every even packet that is the last before an idle hub waits this way.
     - high
     - Held already: the retry buffer forwards the held entry to the release read and to the replay fetch. No change at 1.
     - ``idle_even`` at every setting (12 lone even packets after a lap, each acknowledged before its odd partner, 6 corrupted and replayed first, then the retry buffer filled with acks held). Passes on the design at 1 (commit b0425e5) and at 2, 3 and 4, and fails with tests/cases/retry_replay_stale_row.patch (runs/bench_ends.rst)
   * - 21
     - A fill recognized by its command code lets one bit error turn a 4-byte command into fill. Its CRC dword is then parsed as a header, the next packet is counted in its place and the acks stay one low inside the window, so a later replay duplicates a packet.
     - high
     - Fill is the exact value ``5A5A5A5F``, at least three bits from every command code, valid only directly after an end and in every lane to the end of that word. Anything else is a bad packet.
     - ``fill_errors`` at 1 (every bit of the command after a fill and of a fill dword in each direction, 128 errors, each with a link fall and a replay, nothing lost or duplicated). Fails with tests/cases/reference_fill_by_code.patch against the far-end model. On the design at 1 (commit b0425e5) it fails with ``no word of kind 6 found toward the near end``, because the design fills the gaps with nops and the run finds no fill to corrupt (runs/bench_ends.rst)
   * - 22
     - With 28-byte packets every end falls in one lane, so after the first nop every later nop needs two fill dwords, and ``line_rate_pct`` reads 86% to 95% depending on the channel mix.
     - high
     - A nop at 1 has one or two extra dwords where its end would otherwise fall beside another end, and a nop that completes a short word has 4 dwords. No size from 16 bytes needs fill.
     - ``workload +packet_bytes=N`` at 1 for N from 16 to 64 in 4-byte steps, each printing ``line_rate_pct`` and failing below 99. Passes on the design at 1 (commit b0425e5) with 100.00 at every size (runs/bench_ends.rst)

A fourth reading checked the same format at ``PACKET_ENDS`` = 1 against the requirements, the plan and the earlier rows. The placement rules were followed word by word for packet sizes from 12 to 72 bytes, at 8 words in 11 and with nops for news, and gave one end per word, no fill and a settled ``line_rate_pct`` above 99.9 at every size. Single-bit errors on fill, on a short command after fill and on the length field of a nop all end in a bad packet, and the held even entry of row 20 needs no change. The rows below are gaps in the definitions and in the tests, found before the RTL at 1 was written. Their state on the RTL and testbench of commit b0425e5 follows the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - The sign-off goal reads one ``FIGURE line_rate_pct`` from the workload run, which the plan defines with 8-byte packets. At 1 a word that holds a nop end cannot also hold the end of such a packet, so at least every other word holds fill and the figure reads 50 at best. The interface page gives another figure at 1, but no rule says which one the run prints.
     - medium
     - At 1 the workload runs the size sweep and prints ``line_rate_pct`` as the lowest figure of the sweep, with each size's figure beside it. The interface page and the plan's sign-off section say so. The goal stays at 99.
     - ``workload`` at 1 printing the lowest figure as ``line_rate_pct``, and a mutant that sends fill ahead of every packet failing it
   * - 24
     - The figure at 2 counts the CRC in the packet size (8 bytes is a command and its CRC), the table at 1 does not (16 bytes is five dwords with the CRC). Counted as at 2, "from 16-byte packets" includes 12-byte packets, and the link carries packets up to 72 bytes (a 64-byte posted write with its 8-byte command). The sweep from 16 to 64 bytes leaves out 12, 68 and 72 bytes. They hold when worked by hand, but nothing checks them.
     - medium
     - Give every packet size on the interface page in one way, and sweep at 1 from 12 to 72 bytes without the CRC.
     - ``workload`` at 1 for 12 to 72 bytes in 4-byte steps, each ``line_rate_pct`` at least 99, with assertion ``one_end_per_word`` on
   * - 25
     - At 1 every packet from 16 bytes takes a data buffer, since no packet without data is longer than 8 bytes. At 16 bytes on one channel, two packets in three words at 8 words in 11 use the 32 buffers in 66 cycles, so the credit loop must close within that. At 2 the 8-byte packets use only command slots. The line-rate derivation leaves credits out, and neither the channel mix nor the hub's release delay under which the figure holds is stated.
     - low
     - State on the interface page that the workload at 1 offers packets on all three channels with the hub model's release delay, and give the credit loop in cycles beside the table.
     - ``workload`` at 1 counting cycles in which the arbiter holds a packet for data credit in the measured window, which must be zero
   * - 26
     - The new sentence "3 and 4 behave as 2" is not true at the hub port or in the arbiter. A hub beat carries no CRC, so at 3 or 4 it may hold three or four 4-byte commands, and the room check reserves ``PACKET_ENDS`` sequence numbers per ready channel and 4 per port register. The equivalence run of the units page covers only 2. The arbiter row also says that word room binds first from 16 bytes, but from 16 to 32 bytes a packet takes one or two retry words, so 255 sequence numbers bind first.
     - low
     - The interface page says that the link format at 3 and 4 is that of 2 and that a hub beat may carry up to ``PACKET_ENDS`` ends. The equivalence run compares the netlists at 2, 3 and 4 with those of the current RTL. The arbiter row says that the sequence limit binds up to 32 bytes and costs no rate while fewer than 255 packets are outstanding.
     - equivalence of the netlists at 2, 3 and 4 before and after the RTL at 1, ``retry_room`` at 1 with 16-byte packets and the far end holding its acks
   * - 27
     - The bench's line-rate monitor finds news in a nop from bits 27:16 and the ack count only. A lengthened nop that frees 4, 8 or 12 of a class with the ack unchanged has zero there and is counted empty. The monitor also takes fill as a lost packet boundary and every nop as 2 dwords.
     - low
     - At 1 the monitor reads the nop length from bits 29:28, counts fill as empty without losing delineation, and finds news in bits 11:0 of the first extra dword as well.
     - a directed case at 1 with a lengthened nop that frees 4 data buffers and repeats the ack count, counted as news
   * - 28
     - A disconnect nop counts as sent "once the PHY has taken its word". At 1 every nop of 3 or 4 dwords that starts after lane 0 ends in the next word, and the drain before park turns the transmitter off and drops the queue. Which of the two words counts is not stated.
     - low
     - A nop counts as sent once the PHY has taken the word that holds its CRC dword. The interface page says so for every setting.
     - ``park`` at 1 with the last disconnect nop starting at lanes 1 to 3, at each of the 11 PHY phases, the far end parking every time
   * - 29
     - At 1 the insertion stage chains ``use_urgent``, ``urgent_length``, ``start_lane``, ``fill_before``, ``item_fits`` and ``use_item`` into ``pipe_enable``, which stalls every transmit stage and drives ``beat_take``. The transmit path was retimed for 0.909 ns without this chain, and the units page lists only the receive delineation as a timing risk at 1.
     - low
     - Decode the four start-lane cases from the registered ``queue_count`` and ``e_count`` in parallel, so that ``use_urgent`` only selects among them, and list the stage beside the delineation loop.
     - synthesis at 1 with setup met at SS on the framer's paths to ``pipe_enable`` and ``beat_take``
   * - 30
     - With the far hub holding its commands, a beat of ``PACKET_ENDS`` short packets waits until every packet in it has credit, so up to ``PACKET_ENDS`` - 1 command credits of a channel stay unused. With a far side that advertises fewer credits of a class than a beat holds packets, the beat would never leave.
     - high
     - A head whose first packet has credit but whose other packets do not is cut after the first packet's end, and the check repeats on the rest. A beat is counted at one retry word per part, ``PACKET_ENDS`` words and at least two (units page, "Transmit path").
     - ``beat_cut`` at 1 to 4 (every command credit used after a lead of 1 and of 2), ``cut_data_credit`` at 1 to 4 (non-posted beats cut with all 32 data credits held, then 32 writes to fill the far data buffers), assertion ``cut_overdraw``, ``tests/cases/arbiter_cut_without_credit.patch``
   * - 31
     - At ``PACKET_ENDS`` = 3 with acks paced, room for one beat opens about every sixth cycle, a multiple of the three-cycle rotation that shares scarce room, so one channel sent 0 of 748 packets in ``retry_room`` while it held credit.
     - medium
     - The rotation moves only when scarce room is given, to the channel after the last one served.
     - ``retry_room`` at 3 with seeds 1 and 2
   * - 32
     - A word that ends two good nops passes only the later ack count to the window check. A stale count in the first nop followed by a count inside the window in the second is taken without initialization, at every setting from 2 on (``init_order +seed=2`` at 4).
     - medium
     - The checker passes the earlier count too, and the pair is taken only if the earlier count lies in the window and the later one is at or after it.
     - ``init_order`` with seeds 2 and 3 at 2, 3 and 4
   * - 33
     - A command whose channel's ready is low stays on its lane, and lane 1 may take a second command of that channel, so one held channel fills both lanes and two always do. The other channels then get no command, their slots are never freed and the far side runs out of their credit. Two linked blocks whose hubs take non-posted requests only with response credit deadlock.
     - high
     - Lanes hold only channels whose ready was high in the cycle before, so no command is held on a lane (row 39).
     - ``held_channels`` at 1 to 4
   * - 34
     - After a drop of ``phy_link_up`` of one cycle the credit cut falls in the first cycle of state 0 with the link already up, and the receiver turns on one cycle after the cut. A far word in the cycle after the rise is dropped, so its freed counts are lost until the next link-down (6 credits of every class at 2), and at 1 a nop that starts in it causes a retrain.
     - medium
     - The receiver turns on with the credit cut.
     - ``short_drop`` at 1 to 4
   * - 35
     - The ring node starts an access on its synchronized ``core_alive``, which still shows the core alive just after a short core reset. The core, already out of reset, performs the request, and the late low pulse of ``core_alive`` then cuts the access with status 1.
     - medium
     - An access whose core is seen in reset waits for the toggles to agree and takes its status from ``response_killed``, with a cut after six ``ring_clk`` cycles of a core that stays in reset. An access that the start window took echoes its own write data, as a cut one does.
     - ``ring_short_reset``: resets of 1, 3, 12, 48 and 300 core cycles from 40 cycles before to 40 after the request, the two longest run from both values of the request toggle so that the node waits and cuts, each answer held to the value of ``SCRATCH`` after it and to the 24-cycle response bound
   * - 36
     - The store reduces the two dropped packet ends of a word to one event, so ``RX_OVERFLOW`` counts one for two dropped packets from ``PACKET_ENDS`` = 2 on.
     - low
     - The store passes the number of dropped ends, and the counter adds it.
     - ``rx_overflow_pairs`` at 1 to 4
   * - 37
     - The read and release port registers take the hub's request unqualified and are qualified one cycle later by ``hub_core_ready``, which is then already high. A read or release in the last cycle before ``hub_core_ready`` rises is performed.
     - low
     - Each port register takes a request only in a cycle of ``hub_core_ready``.
     - ``hub_before_ready``: one release and one read at each offset from -3 to +1
   * - 38
     - The lanes filled in cycle t are taken in t + 1 on the hub's ready of cycle t, but the fill order and the give-way of row 33 used the port register, the ready of t - 1. A hub whose readies change every cycle (101 and 010 in turn, or one slot per channel behind a registered ready) always finds on the lanes a channel whose ready has just gone low, and the held command gives way just as its ready returns. Almost no command is taken, and the far side runs out of credit on all three channels.
     - high
     - As row 39.
     - ``toggling_readies`` at 1 to 4
   * - 39
     - The mend of row 38 still decided the give-way and the second choice of the fill order on the ready of t - 1. A channel whose ready rises in one cycle of three or four at a fixed phase finds the lanes held by a channel that is not ready, or refilled with one ready in t - 1, in every cycle before its ready. With posted ready in cycles 0 mod 3 and non-posted in 1 mod 3, no posted command is taken in 3,000 cycles (``phased_readies``).
     - high
     - The lanes of cycle t + 1 are filled on the hub's ready of cycle t alone, so every command presented is taken and none is held, withdrawn or parked. Ready channels share the lanes in a rotating order that starts after the channel served last, so a channel left out by the two others is first in the next fill. The decisions are formed for each of the eight values of the port's ready, which only selects among candidate words formed from flip-flops (units page, "Receive store").
     - ``phased_readies`` at 1 to 4, the hub model's check that a lane holds only a channel whose ready was high in the cycle before, ``tests/cases/rx_lane_channel_not_ready.patch``
   * - 40
     - ``hub_stop_req`` falls in state 6 within about two cycles of the first disconnect nop being formed. The return to state 4 read the report of sent disconnect nops, which comes two or more cycles after the nop is formed, so the disconnect nop still leaves and sequenced packets follow it in the same link-up period with no retrain. A far end that has sent its own disconnect nop parks on ours and never acknowledges them, and our transmit direction stops.
     - high
     - The return to state 4 counts every disconnect nop formed in the link-up period (``nop_disconnect`` and the flag ``disconnect_formed`` that it sets), and the block retrains otherwise.
     - ``stop_fall_sweep`` at 1 to 4, the PHY model's check that no sequenced packet follows a disconnect nop without a retrain, ``tests/cases/reinit_return_on_sent.patch``

The state of rows 23 to 29 on commit b0425e5 is taken from runs/bench_ends.rst and runs/packet_ends_one.rst. A test that neither record describes is given as not run.

- Row 23 was not done as written. The size sweep runs as 13 separate runs, ``workload +packet_bytes=N``, each failing below 99, and the 8-byte ``workload`` at 1 prints its figure without the bound (33.36). The interface page gives the figure at 1 per packet size.
- Row 24 is open. The bench sweeps 16 to 64 bytes. A scratch sweep covered 12 to 68 bytes, and no run has used 72-byte packets. The assertion ``one_end_per_word`` was not written. The far-end model checks every word the block sends for a second end instead.
- Row 25 is open. The interface page states neither the channel mix nor the hub's release delay, and no recorded run counts cycles in which the arbiter holds a packet for data credit.
- Row 26 is done on the pages. The interface page gives the link format at 3 and 4 as that of 2 and lets a hub beat carry up to ``PACKET_ENDS`` ends, and the units page gives the sequence limit up to 32 bytes. The netlist at 2 was proved equivalent to that before the RTL at 1. At 3 and 4 the netlists before and after the RTL at 1 have not been compared. ``retry_room`` passes at 1, but no run with 16-byte packets and the far end holding its acks is recorded.
- Row 27 is done in the bench. Its monitor reads the nop length from bits 29:28, counts fill as empty and finds news in the first extra dword. The directed case has not been run.
- Row 28 is done in the framer at 1 and stated on the interface page for that setting. ``park`` passes on the design at 1. The directed case with the last disconnect nop at lanes 1 to 3 and every PHY phase has not been run.
- Row 29 is done in the framer (units page, "Both placements decoded from registers"). Timing at 1 has not been run.
