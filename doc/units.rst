Units
=====

The block is one flat module, ``marimba_htll``, built from the units below. The transmit path runs from the hub ports on the north edge to the PHY on the south edge through the arbiter, the framer and the retry buffer. The receive path runs from the PHY through the checker to the receive store and the hub. The nop builder and the reinit controller join the two halves with narrow control. This page fixes the signals between units. Every signal is active high and on ``clk`` or one of its gated copies unless stated. "Registered" means driven from a flip-flop.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_tx_arbiter``
     - ``htll_tx_arbiter``
     - ``clk_tx`` (gated)
   * - ``u_tx_framer``
     - ``htll_tx_framer``
     - ``clk_tx`` (gated)
   * - ``u_retry_buffer``
     - ``htll_retry_buffer``
     - ``clk_tx`` (gated)
   * - ``u_rx_checker``
     - ``htll_rx_checker``
     - ``clk_rx`` (gated)
   * - ``u_rx_store``
     - ``htll_rx_store``
     - ``clk_store`` (gated), hub port registers on ``clk``
   * - ``u_nop_builder``
     - ``htll_nop_builder``
     - ``clk``
   * - ``u_reinit``
     - ``htll_reinit``
     - ``clk``
   * - ``u_registers``
     - ``htll_registers``
     - ``clk``
   * - ``u_ring_node``
     - ``htll_ring_node``
     - ``ring_clk``

Every unit takes its clock and ``reset`` (synchronous, from ``htll_reset_sync``). Flip-flops reset synchronously because no ASAP7 scan flop has an asynchronous reset. Only the reset synchronizers use the asynchronous reset. ``clk_tx`` and ``clk_rx`` stop only in park, after the reinit controller has let their units drain, so their outputs are steady while stopped. ``clk_store`` stops in park too, but runs for every hub transfer (receive store section). Registers on different gated copies of ``clk`` are synchronous to each other.

Shared signals
--------------

.. list-table:: Per-class vectors
   :header-rows: 1

   * - Name
     - Meaning
   * - ``freed`` vectors
     - six classes of 4 bits, class k in bits 4k+3:4k, in the order posted command, posted data, non-posted command, non-posted data, response command, response data
   * - ``free`` vectors
     - six classes of 8 bits, class k in bits 8k+7:8k, same order

Receive checker
---------------

``htll_rx_checker`` registers ``phy_rx_valid`` and ``phy_rx_data`` and works in five stages: port register, delineation, CRC partials and packet fields (word stage), CRC combine, and compare with the ack count update (compare stage). A word holds up to three segments. Segment 0 holds lane 0, segment 1 starts after the first packet end, and segment 2 can only start at lane 3. At most two packets end in one word.

The first good init nop after ``rx_enable`` rises is found in the compare stage. In that cycle the ack count is set to the good non-nop packets behind the nop in the same word, and the freed counts of a nop ahead of it in the word are left out of ``rx_nop_freed``. The reinit controller acts on ``rx_nop_first_init`` as it stands, so the two units always agree on which nop started initialization.

.. list-table:: Receive checker to the reinit controller and the nop builder
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rx_enable``
     - in
     - 1
     - from reinit. High from link up to link down or park. Low flushes the pipeline and ignores the PHY
   * - ``rx_ack_count``
     - out
     - 8
     - registered, the ack count after the compare stage
   * - ``rx_nop_valid``
     - out
     - 1
     - registered pulse: one or two good nops were checked in the compare stage while ``rx_enable`` was high
   * - ``rx_nop_ack``, ``rx_nop_ack_valid``
     - out
     - 8, 1
     - ack count of the last of them without the init bit, and whether there was one
   * - ``rx_nop_ack_first``, ``rx_nop_ack_pair``
     - out
     - 8, 1
     - ack count of the first of two nops that both carried one, and whether there were two
   * - ``rx_nop_first_init``
     - out
     - 1
     - one of them is the first good init nop since ``rx_enable`` rose
   * - ``rx_nop_disconnect``
     - out
     - 1
     - OR of their disconnect bits
   * - ``rx_nop_freed``
     - out
     - 24
     - sum of their freed counts per class, from the first init nop on when it is among them
   * - ``rx_crc_error``
     - out
     - 1
     - registered pulse: a bad packet. After it the checker drops everything until ``rx_enable`` has been low
   * - ``rx_good_packets``
     - out
     - 3
     - good non-nop packets checked this cycle (for ``RX_PACKETS``)

Nops that follow a bad packet in the same word are not reported.

.. list-table:: Receive checker to the receive store
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_flush``
     - 1
     - registered ``!rx_enable``: drop buffers reserved for packets in flight
   * - ``rx_segment_allocate``
     - 3
     - word stage, per segment: a known packet with data starts here and needs a buffer
   * - ``rx_segment_channel``
     - 3 x 2
     - channel of each segment's packet
   * - ``rx_segment_last_odd``
     - 3
     - the last data qword index of each segment's packet is odd
   * - ``rx_carry_load``, ``rx_carry_segment``
     - 1, 2
     - a packet that started in this word runs into the next one, and its segment
   * - ``rx_pair_valid``
     - 2
     - up to two data pairs (an even data dword and the one after it) complete in this word, slot 0 first
   * - ``rx_pair_segment``, ``rx_pair_qword``, ``rx_pair_data``
     - 2 x 2, 2 x 3, 2 x 64
     - segment of each pair (0 for a pair begun in the last word), its qword index in the packet, and the two dwords
   * - ``rx_end_release``
     - 2
     - compare stage, per ending packet: it holds a buffer, whether or not it is good
   * - ``rx_end_good``
     - 2
     - compare stage: good non-nop packet, store its command
   * - ``rx_end_channel``, ``rx_end_command``
     - 2 x 2, 2 x 64
     - channel and command dwords of each ending packet (upper dword zero for 4-byte commands)

Receive store
-------------

``htll_rx_store`` holds the command and data SRAMs, the per-channel command queues and the data-buffer free lists with their allocated bits. It drives the hub receive ports (``hub_rx_command_*``, ``hub_rx_read_*``, ``hub_release_*``). Every one of them is registered at the port except ``hub_rx_command_ready``, which reaches only the lane registers, ``lane_top`` and the enable register of the store's clock gate.

Each channel's queue reads its oldest commands from the two command SRAMs into a head of eight entries, and the two command lanes are filled from the heads. A lane filled now is taken in the next cycle on the hub's ready of this cycle, which comes straight from the port, so the lanes are filled only with channels whose ready is high now and that have a command in the head off the lanes. Every command presented is therefore taken, and it leaves its head at the edge after its lane cycle. Until then it stays in the head, so the words of the next fill start behind the commands on the lanes, and eight entries keep both lanes busy for one channel.

The ready channels are served in a rotating order held in ``lane_top``. Lane 0 takes the first of them, lane 1 the second, or else the next command of lane 0's channel, and ``lane_top`` then moves to the channel after the one served last. A channel left out by the two others is therefore first in the next fill. The port's ready arrives 450 ps into the cycle, so the lane decisions are formed for each of its eight values, every candidate word is formed from flip-flops, and the decoded port only selects.

The store runs on ``clk_store``, except the port registers of reads and releases, the command lanes and the enable register of its clock gate, which are on ``clk``. The enable is high outside park. In park it is high while the hub has a transfer in flight:

- a read or release at the ports, or a ready of a channel with a command in its head off the lanes,
- a read in the port register, at the SRAM or at the output register,
- a release in the port register, and its freed or dropped pulse,
- a command on a lane, which is taken at the next edge, an SRAM read for a head or its data on the way to the head, and the freed pulse.

These terms cover every change that the next edge of ``clk_store`` makes to the hub side, except the rotation of the SRAM reads' channel priority. The port registers and the lanes give the enable register one cycle's warning, so the gate is open at the edge where the logic behind them first acts on ``clk_store``. The assertion ``clock_open_when_busy`` checks in simulation that the gate is open whenever one of the later terms holds. The enable follows ``parked`` one cycle late, which delays nothing at the end of park, because only the hub can move the store before the link is up again.

The write side needs no term. The checker feeds it alone and flushes it from the start of the drain, at least 15 cycles before park, and the write pipeline settles within four cycles after ``rx_enable`` falls.

.. list-table:: Receive store to the rest
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``hub_enable``
     - in
     - 1
     - from reinit, the registered ``hub_core_ready``. Low: no command presented, reads and releases ignored
   * - ``parked``
     - in
     - 1
     - from reinit, the link state is parked
   * - ``clock_enable``
     - out
     - 1
     - registered, enable of the gate of ``clk_store``
   * - ``store_freed``
     - out
     - 24
     - registered, slots and buffers freed this cycle per class
   * - ``store_free``
     - out
     - 48
     - registered in the same cycle as ``store_freed``, slots and buffers not allocated per class, the frees of that cycle included
   * - ``store_release_dropped``
     - out
     - 1
     - pulse: a release of a buffer that was not allocated
   * - ``store_overflow``
     - out
     - 2
     - good packets of this cycle that found no free slot or buffer

Transmit path
-------------

``htll_tx_arbiter`` registers the three hub streams (ready registered), holds the far-side credits, checks retry room and hands the framer one beat per cycle, replayed beats first. It shares ``clk_tx`` with the framer and the retry buffer, so the three stop together. ``htll_tx_framer`` writes each new beat to the retry buffer one cycle after taking it, computes the CRC lanes, packs packets and nops into link words and drives ``phy_tx_valid`` and ``phy_tx_data`` from its output register. ``htll_retry_buffer`` holds the four retry data SRAMs and the index SRAM, numbers each packet as it is written, releases acknowledged entries and reads replays.

.. list-table:: Transmit path to the reinit controller
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``hub_accept``
     - in (arbiter)
     - 1
     - beats may be taken (core ready, no stop request). Under a stop request a stream whose last taken beat left a packet open is still accepted in each cycle after one with ready low
   * - ``credit_add_valid``, ``credit_add``
     - in (arbiter)
     - 1, 24
     - add the freed counts of received nops
   * - ``credit_clear``
     - in (arbiter)
     - 1
     - pulse: every credit to 0, or to ``credit_add`` when both are high
   * - ``tx_mode``
     - in (all three)
     - 2
     - 0 off (``phy_tx_valid`` low, pipeline emptied), 1 nops only, 2 run (replay first if started, then new packets)
   * - ``replay_start``, ``replay_seq``
     - in (retry buffer, and the arbiter for ``replay_start``)
     - 1, 8
     - pulse: replay every outstanding packet from ``replay_seq`` in order before new packets
   * - ``ack_valid``, ``ack_count``
     - in (retry buffer)
     - 1, 8
     - release retry entries before ``ack_count``
   * - ``ack_first``, ``ack_pair``
     - in (retry buffer)
     - 8, 1
     - the earlier count when two nops of one word carried one. The pair is taken only if that count lies in the window and ``ack_count`` is at or after it, as if the two nops had come one after the other
   * - ``tx_clear``
     - in (retry buffer)
     - 1
     - pulse: next sequence number to 0 and the retry buffer emptied (initialization)
   * - ``ack_window_error``
     - out (retry buffer)
     - 1
     - pulse: an ``ack_count`` outside the window
   * - ``tx_idle``
     - out (retry buffer)
     - 1
     - registered: nothing outstanding, the arbiter and the framer idle and no replay
   * - ``replay_busy``
     - out (retry buffer)
     - 1
     - a replay is pending or in progress
   * - ``tx_nop_sent``
     - out (framer)
     - 1
     - registered pulse: a nop (full or filler) entered the insertion stage in the previous cycle
   * - ``tx_port_free``
     - out (framer)
     - 1
     - no word waits at the PHY port (``phy_tx_valid`` low, or ``phy_tx_ready`` was high in the previous cycle). Reinit starts the drain for park only once the port has been free since a disconnect nop was sent
   * - ``tx_dropped``
     - out (retry buffer)
     - 9
     - retry entries dropped by ``tx_clear``, valid in the cycle after it
   * - ``tx_packets``, ``tx_replayed``
     - out (framer)
     - 3, 3
     - registered: new packets written to the retry buffer, and replayed packets that entered the insertion stage

.. list-table:: Arbiter, framer and retry buffer
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``beat_valid``, ``beat_take``
     - arbiter, framer
     - 1, 1
     - registered beat and its take by the framer
   * - ``beat_data``, ``beat_end``, ``beat_start``
     - arbiter, framer
     - 128, 4, 4
     - dwords, lanes that end a packet, lanes that start one
   * - ``beat_first``, ``beat_last``
     - arbiter, framer
     - 2, 2
     - first and last valid lane
   * - ``beat_cont``, ``beat_open``
     - arbiter, framer
     - 1, 1
     - lane ``beat_first`` continues a packet, lane ``beat_last`` does not end its packet
   * - ``beat_replayed``
     - arbiter, framer
     - 1
     - the beat comes from a replay and is not written again
   * - ``write_valid``, ``write_data``, ``write_start``
     - framer, retry buffer
     - 1, 128, 4
     - a new beat and its packet starts, written once, even while the link is down
   * - ``write_stall``
     - retry buffer, framer
     - 1
     - the index write queue is full: hold beats that start a packet (continuation beats never wait)
   * - ``replay_beat_valid``, ``replay_beat_take``
     - retry buffer, arbiter
     - 1, 1
     - registered replay beat and its take
   * - ``replay_beat_data``, ``replay_beat_last``
     - retry buffer, arbiter
     - 128, 2
     - dwords from lane 0 and the last valid lane
   * - ``replay_beat_start``, ``replay_beat_end``
     - retry buffer, arbiter
     - 1, 1
     - the beat starts a packet at lane 0, the packet ends at ``replay_beat_last``
   * - ``replay_beat_channel``, ``replay_beat_has_data``
     - retry buffer, arbiter
     - 2, 1
     - channel and data flag of the replayed packet, for its credit
   * - ``retry_packets``, ``retry_words``
     - retry buffer, arbiter
     - 8, 10
     - registered outstanding packets and retry words, for the room check
   * - ``hub_packet_open``
     - arbiter, retry buffer
     - 1
     - a new packet has been partly handed over
   * - ``arbiter_idle``, ``framer_idle``
     - arbiter and framer, retry buffer
     - 1, 1
     - no beat held or in flight, for ``tx_idle``

The arbiter checks credit against the head beat of each channel. A head whose packets all have credit leaves whole, and can take a second channel's head into the same word. Where the first packet has credit but the whole head does not, the head is cut after that packet's end: the packet leaves alone as a beat of its own, its credit is taken, and the rest stays as the head with its counts of commands, data commands and ends reduced. The same check then applies to the rest. A head that continues an open packet is cut the same way after the continuation. Lanes after a beat's last end are empty, so a beat falls into at most ``PACKET_ENDS`` parts, and it is counted at one retry word for each part while it is queued. A head that leaves whole gives back the words of the parts it was not cut into. The assertions ``credit_overdraw`` and ``cut_overdraw`` check that no packet leaves without credit.

Nop interface
.............

The nop builder always offers two nops, both with their CRC already computed: the full nop, which carries freed counts, and the filler nop, which carries the same init, disconnect and ack fields with freed counts of zero. The framer uses the full nop at most once per cycle and raises ``nop_taken`` when it does. It uses the filler for every other empty slot. When ``nop_urgent`` is high (a new ack count or freed counts) the framer puts the full nop in at the insertion stage. In the cycle after ``nop_taken`` the builder offers a new full nop without the counts just sent.

.. list-table:: Nop builder and framer
   :header-rows: 1

   * - Signal
     - Dir (builder)
     - Width
     - Meaning
   * - ``nop_dword``, ``nop_crc``
     - out
     - 32, 32
     - registered full nop and its CRC dword
   * - ``filler_dword``, ``filler_crc``
     - out
     - 32, 32
     - registered filler nop and its CRC dword
   * - ``nop_urgent``
     - out
     - 1
     - the full nop carries an ack count not sent yet or non-zero freed counts
   * - ``nop_taken``
     - in
     - 1
     - from the framer, in the cycle the full nop is used

.. list-table:: Nop builder to the rest
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rx_ack_count``
     - in
     - 8
     - from the checker
   * - ``store_freed``, ``store_free``
     - in
     - 24, 48
     - from the store
   * - ``advertise_load``
     - in
     - 1
     - from reinit, pulse at link up: the advertisement is reloaded from ``store_free``
   * - ``nop_sent``
     - in
     - 1
     - ``tx_nop_sent`` from the framer
   * - ``nop_init``, ``nop_disconnect``
     - in
     - 1, 1
     - from reinit, the bits to send
   * - ``sent_init``, ``sent_disconnect``
     - out
     - 1, 1
     - registered, to reinit: the bits of the nops offered in the previous cycle, so they belong to the nop that ``nop_sent`` reports

A nop carries the bits that reinit gave two cycles before ``nop_sent`` reports it, so reinit counts its sent init and disconnect nops by ``sent_init`` and ``sent_disconnect`` and never by its own flags of that cycle. Whether a disconnect nop has been formed, which decides between state 4 and a retrain when ``hub_stop_req`` falls in state 6, is instead read from ``nop_disconnect`` and a flag it sets for the link-up period (``disconnect_formed``), since a formed disconnect nop leaves even after that decision. The builder reloads its advertisement a second time when ``nop_sent`` reports the first init nop of a link-up period, because the far side clears its credits on that nop. The reload takes off the counts of the full nop still offered and of the init nop itself, since the far side adds both after its clear.

Reinit controller
-----------------

``htll_reinit`` holds the link state and the init flag, registers ``phy_link_up`` and ``hub_stop_req``, drives ``phy_retrain``, ``phy_park``, ``hub_stop_ack`` and ``hub_core_ready``, passes the received nop fields on to the transmit path and drives the clock-gate enables. Its signals to the checker, the store, the transmit path and the nop builder are listed with those units.

The credit cut is made in the first cycle of state 0. The checker's last nop report of the old link-up period arrives in that cycle, one cycle after ``rx_enable`` falls, and its freed counts are not added. The transmit side stays off for four more cycles, because items that have already taken a sequence number in the framer are dropped only while ``tx_mode`` is off. The receiver does not wait for that flush. It is on again from the cycle after ``phy_link_up`` rises, in state 0 too, so after a drop of one cycle no nop of the new period is missed. A nop received in state 0 adds its credits and releases retry entries, an init nop sets the init flag, and a CRC error or an ack count outside the window leads to state 5. The first good nop that gives the far side's count for the replay is one received in state 1, since the far side sends nops until it has heard ours. A fall of the link while the receiver is on in state 0 starts the flush and the cut again. One cycle of ``rx_enable`` low clears every stage of the checker, and ``rx_flush`` follows it by a cycle.

.. list-table:: Reinit controller to the registers and the clock gates
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``retrain_request``
     - in
     - 1
     - from the registers, pulse: a ``CONTROL`` write of bit 0
   * - ``link_state``
     - out
     - 4
     - ``STATUS`` bits 3:0
   * - ``link_up``
     - out
     - 1
     - registered ``phy_link_up``, for ``STATUS`` bit 4 and ``RETRAINS``
   * - ``init_flag``, ``parked``
     - out
     - 1, 1
     - ``STATUS`` bits 6 and 5, and ``parked`` to the store
   * - ``tx_clock_enable``
     - out
     - 1
     - registered, low in park while ``hub_stop_req`` is high
   * - ``rx_clock_enable``
     - out
     - 1
     - registered, low in park only

Registers and ring node
-----------------------

``htll_ring_node`` runs on ``ring_clk``, forwards frames and answers refusals itself. For a request of its own it toggles ``ring_request_toggle`` and holds the request fields until the acknowledge toggle comes back. ``htll_registers`` takes the request after its own synchronizer has shown it for two cycles, performs it, and toggles ``core_ack_toggle`` with the response fields, which stay put until the next access. Each side synchronizes the other's toggle and alive flag with ``htll_sync``. Every other signal of the handshake is sampled only while the toggles differ or after they agree again, so it needs no synchronizer.

A core reset clears ``core_ack_toggle``, sets ``response_killed`` and lowers ``core_alive``, and the core's start window then copies the ring's toggle, so a request that arrives before the core is up is taken as answered and never performed. The ring node sees ``core_alive`` only through its synchronizer, so it can start an access that a core already out of a short reset then performs. An access during which the node sees the core in reset therefore waits for the toggles to agree again and answers with the status of ``response_killed``, 0 if the core performed the access and 1 if its start window took it. Where the core stays in reset for six ``ring_clk`` cycles of that wait, the node cuts the access with status 1 and waits for the core to come up before it starts another.

.. list-table:: Ring node and registers
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``ring_request_toggle``
     - ring node
     - 1
     - toggles once per request to the core
   * - ``ring_alive``
     - ring node
     - 1
     - the ring node is out of reset and its toggle is settled
   * - ``request_write``, ``request_address``, ``request_data``
     - ring node
     - 1, 16, 32
     - the request, held while the toggles differ
   * - ``core_ack_toggle``
     - registers
     - 1
     - toggles once per access done
   * - ``core_alive``
     - registers
     - 1
     - the core is out of reset and the request synchronizer is filled
   * - ``response_error``
     - registers
     - 1
     - no such register (status 2)
   * - ``response_killed``
     - registers
     - 1
     - a core reset ended the access before it was done (status 1)
   * - ``response_data``
     - registers
     - 32
     - read data, or the write data echoed

.. list-table:: Registers to the rest
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Counter
   * - ``rx_crc_error``
     - checker
     - 1
     - ``CRC_ERRORS``
   * - ``link_up``
     - reinit
     - 1
     - ``RETRAINS`` (falls)
   * - ``tx_clear``, ``tx_dropped``
     - reinit, retry buffer
     - 1, 9
     - ``INIT_DROPPED``
   * - ``store_release_dropped``
     - store
     - 1
     - ``RELEASE_DROPPED``
   * - ``store_overflow``
     - store
     - 2
     - ``RX_OVERFLOW``
   * - ``tx_packets``
     - framer
     - 3
     - ``TX_PACKETS``
   * - ``rx_good_packets``
     - checker
     - 3
     - ``RX_PACKETS``
   * - ``tx_replayed``
     - framer
     - 3
     - ``REPLAYED``

One packet end per word
-----------------------

At ``PACKET_ENDS`` = 1 the link carries fill and lengthened nops (interface page, "Link words at one packet end"). Every change below sits in a branch on ``PACKET_ENDS == 1``, either a generate block or a condition on the constant, so the logic built at 2, 3 and 4 stays exactly as it is. No unit gains a port, and the nop builder, the retry buffer, the arbiter and the top level are unchanged.

.. list-table:: Changes at one packet end per word
   :header-rows: 1
   :widths: 18 40 42

   * - Module
     - Rule
     - Logic
   * - ``htll_tx_framer``
     - Start lane of each unit
     - The stream position after the queue, ``queue_count`` (below 4 whenever a unit starts). A unit at lane k > 0 always follows an end, so no end flag per queued dword is needed.
   * - ``htll_tx_framer``
     - Both placements decoded from registers
     - Block ``one_end`` decodes from ``queue_count``, ``e_count``, ``e_cont`` and ``e_open`` the offset of the item without the nop for news (``plain_offset``, fill only) and with it (``urgent_offset``, with ``urgent_lead`` holding the nop and any fill). ``use_urgent`` only selects between them, and ``use_item`` does not depend on it, so ``pipe_enable`` and ``beat_take`` see no part of the nop decision.
   * - ``htll_tx_framer``
     - Nop ahead of the item: shortest length
     - 2, 4, 3 and 2 dwords for lanes 0 to 3 from ``queue_count[1:0]``. The nop dword takes bits 29:28 (``long_nop``), the extra dwords are zero and the CRC comes from ``long_nop_crc``.
   * - ``htll_tx_framer``
     - Nop that completes a word: 4 dwords
     - ``fill_count`` is 4 whenever ``total`` is below 4 outside a packet. ``fill_dword`` holds the full nop of 4 dwords, or the filler nop when the full nop already went in ahead of the item.
   * - ``htll_tx_framer``
     - The nop with news goes after a short item
     - ``news_after_item`` holds ``use_urgent`` back when the usable item, placed without the nop, would leave the word short and need no fill (``queue_count + e_count`` below 4, with ``e_cont`` or ``queue_count`` of 0, and ``e_open`` low). The full nop then becomes the completing nop in the same word.
   * - ``htll_tx_framer``
     - Fill ahead of a short packet
     - When the item starts and ends a packet of 2 or 3 dwords with its CRC, and its start lane k > 0 gives k + ``e_count`` of 4 or less, ``5A5A5A5F`` goes from lane k to lane 3 and the item starts the next word.
   * - ``htll_tx_framer``
     - An item may follow a nop in the same word
     - ``item_fits`` is always true. The queue and the nop fill at most 5 positions, and fill runs at most to position 8 ahead of at most 3 dwords, so the stream stays within 11 dwords (assertion ``queue_limit``).
   * - ``htll_tx_framer``
     - Lengthened nop CRCs
     - ``long_nop_crc`` forms the CRC of a nop of 3 or 4 dwords from the builder's registered ``nop_dword`` or ``filler_dword``, one XOR tree each, ahead of the stream select.
   * - ``htll_tx_framer``
     - Drain for park
     - A nop of 3 or 4 dwords can end in the word after its nop dword. ``tx_port_free`` is therefore high for the drain only once the PHY takes a word that holds the CRC of a disconnect nop (``queue_disconnect``, ``port_disconnect``, ``disconnect_done``). The disconnect bit is read from ``filler_dword``, which every nop of the cycle shares.
   * - ``htll_nop_builder``
     - No change
     - The block sends every lengthened nop with bits 3:2 of each freed count at zero, so a nop frees at most 3 per class, as at 2. The 4-bit counts of the far side are read by the checker.
   * - ``htll_rx_checker``
     - Nop length from bits 29:28
     - ``link_length`` gives a nop 2 + bits 29:28 dwords. The value 3 makes ``segment_known`` false for the segment (``bad_nop_length``), so it is bad with the shortest length, as an unknown code is now.
   * - ``htll_rx_checker``
     - Fill after the end
     - ``lane_fill`` (the lane equals ``5A5A5A5F``) from the port register, beside ``lane_length``. Segment 1 is not valid when it starts on fill, so there is no second end and no running segment. ``remaining_from`` gives 0 for a lane on fill.
   * - ``htll_rx_checker``
     - Broken fill and a second end are bad
     - ``stage2_end_excess`` is set by a second end, as before, and also by ``stage1_fill_broken``, fill at the start of segment 1 that does not run to lane 3 (``fill_to_end``). Slot 1 is then made valid, so ``end_bad[1]`` falls after the packet of slot 0. Fill at lane 0 needs nothing new, since ``011111`` is an unknown code.
   * - ``htll_rx_checker``
     - First extra dword of a nop
     - A lengthened nop counts as a long command (``long_nop``), so ``end_command`` carries the first extra dword as its upper dword, from ``seg0_second`` or ``carry_second`` when it lands in the next word.
   * - ``htll_rx_checker``
     - 4-bit freed counts
     - ``nop_freed`` of class k is bits 2k+1:2k of the upper command dword over bits 17+2k:16+2k of the nop dword, from slot 0 only, since slot 1 never holds a good packet at 1.
   * - ``htll_retry_buffer``
     - No change
     - A beat holds at most one packet start at 1, so ``start_count`` is at most 1 (assertion ``starts_limit``) and at most one index row is pushed a beat. Fill is never written. A replay passes through the framer again, which places fill and nops anew. The even entry now waits in the combining register until the next beat that starts a packet, so ``release_from_combine`` and ``fetch_bypass`` serve every even packet that is the last before the hub goes idle.
   * - ``htll_tx_arbiter``
     - No change
     - ``MERGED_ENDS`` is 1, so no beats merge. No beat is trimmed, because a beat with an end holds nothing after it. ``BEAT_STARTS`` is 2, one more than a beat can hold, which holds back one sequence number per beat in a port register. Up to 32-byte packets the 255 sequence numbers bind before the 512 retry words, and from 36 bytes the words bind first. The number held back costs no rate while fewer than 255 packets are outstanding.
   * - ``htll_pkg``
     - Format constants
     - ``NOP_EXTRA_LSB`` and ``FILL_DWORD`` stand at the end of the package.

The plan had the nop builder offer 4-bit counts in lengthened nops (``nop_wide_dword``, ``nop_extra``, the four long CRCs and ``nop_taken_wide``). That needs new ports between the builder and the framer, so we left it out and send bits 3:2 as zero, which the format allows. The credit return at 1 is then at most 3 per class per nop, as at 2. The assertion ``one_end_per_word`` in the framer was not written either. The far-end model of the testbench checks every word the block sends for a second end.

The delineation loop and the framer's insertion stage are on the list of timing risks. At 1 the fill compare runs in parallel with the length decode from the port register and adds one select in ``remaining_from``, and the lengthened nop CRCs add an XOR tree ahead of the transmit stream select. Neither has been timed, since the flow has run only synthesis at 1 (runs/packet_ends_one.rst).

The netlist at 2 is not identical to that of the RTL before the change, because Yosys maps the same logic differently once source lines move. Blank lines alone gave another mapping. The two netlists were proved equivalent instead, with every flop, clock gate and macro cut into ports (runs/packet_ends_one.rst).

The bench's PHY monitors in ``tb/htll_tb_phy.svh`` and the far-end model ``htll_reference`` delineate the link by the same rules at 1, and ``make bench-ends`` runs the main testbench at that setting (runs/bench_ends.rst).

Shared modules
--------------

.. list-table:: Shared modules
   :header-rows: 1

   * - Module
     - Function
   * - ``htll_crc32_lanes``
     - CRC-32 partials of every run of lanes in one word, from ``htll_pkg::crc32_dword``
   * - ``htll_sram_256x64``
     - single-port wrapper of ``fakeram_256x64``
   * - ``htll_sram_256x32``
     - single-port wrapper of ``fakeram7_256x32``
   * - ``htll_sram_128x64_2p``
     - two-port wrapper of ``fakeregfile_128x64`` (one read, one write)
   * - ``htll_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` with the test enable on ``scan_mode``
   * - ``htll_sync``
     - two-stage synchronizer
   * - ``htll_reset_sync``
     - reset synchronizer, bypassed in ``scan_mode``
