Interface
=========

``marimba_htll`` connects the hub's 128-bit packet streams to the PHY of one x16 HyperTransport 3 link in retry mode. The hub side and the PHY side both run on ``clk``. The register ring runs on ``ring_clk``. This page gives what is seen at the ports and registers, with every number a testbench needs. The protocol follows HyperTransport 3 retry mode as far as this block needs it. The background for acknowledge, retry and credit schemes is "RapidIO: An Embedded System Component Network Architecture", sections "Flow Control" and "Error Recovery".

The one parameter is ``PACKET_ENDS`` (1 to 4, 2 as built), the number of packet ends that one 128-bit word may carry at each port. A packet is at least two dwords on the link, so a word never holds more than two ends, and the link format at 3 and 4 is that of 2. A hub beat carries no CRC, so at 3 and 4 it may hold up to ``PACKET_ENDS`` ends (section "Hub transmit streams"). At 1 the link also carries fill and lengthened nops (section "Link words at one packet end"). Both ends of a link must be built with the same setting.

Conventions
-----------

- A word is 128 bits, four dwords. Dword lane 0 is bits 31:0 and is first on the link.
- Cycle numbers count rising edges of ``clk``. "Cycle t" is the clock period that starts at edge t.
- All ports are registered at the block edge. Inputs are sampled at the rising edge and outputs change just after it.
- A value of a port outside a transfer is free unless this page says otherwise.

Packets
-------

A packet is one or two command dwords, then 0 to 16 data dwords. On the link every packet is followed by its CRC dword. On the hub streams the packet has no CRC. The first command dword gives the code (bits 5:0), the channel, the length and whether data follows.

.. list-table:: Command codes
   :header-rows: 1

   * - Code (bits 5:0)
     - Name
     - Channel
     - Command dwords
     - Data dwords
   * - ``000000``
     - Nop
     - none
     - 1
     - 0
   * - ``000010``
     - Flush
     - non-posted
     - 1
     - 0
   * - ``111100``
     - Fence
     - posted
     - 1
     - 0
   * - ``101100``
     - Posted write
     - posted
     - 2
     - count + 1
   * - ``001100``
     - Non-posted write
     - non-posted
     - 2
     - count + 1
   * - ``010100``
     - Read
     - non-posted
     - 2
     - 0
   * - ``110000``
     - Read response
     - response
     - 1
     - count + 1
   * - ``110011``
     - Target done
     - response
     - 1
     - 0

The count is bits 25:22 of the first dword. Other bits of a command are carried unchanged. The hub must send only these codes, on the stream of the packet's channel, with the length that the code gives. A packet with data needs one data buffer (64 bytes) at the receiver.

CRC
...

The CRC dword is the CRC-32 of IEEE 802.3 over the packet's dwords in order, each dword taken least significant byte first. That is the zlib ``crc32`` of the packet's bytes in little-endian order: initial value ``FFFFFFFF``, reflected polynomial ``EDB88320``, bits taken least significant first, final value inverted. For example the CRC of the single dword ``00000000`` is ``2144DF1C``.

Nops
....

A nop is one dword and its CRC. It is not sequenced and is never replayed.

.. list-table:: Nop dword
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ``000000``
   * - 6
     - init
   * - 7
     - disconnect
   * - 15:8
     - ack count
   * - 17:16
     - freed posted command slots
   * - 19:18
     - freed posted data buffers
   * - 21:20
     - freed non-posted command slots
   * - 23:22
     - freed non-posted data buffers
   * - 25:24
     - freed response command slots
   * - 27:26
     - freed response data buffers
   * - 29:28
     - extra dwords of a lengthened nop, 0 to 2 (zero unless ``PACKET_ENDS`` is 1)
   * - 31:30
     - zero

Link words
..........

On the link each word is filled from lane 0 up with packets and their CRC dwords, back to back and across word boundaries, with channels mixed. Every dword belongs to a packet, so the transmitter fills every slot that has no sequenced packet with nops. A word carries at most ``PACKET_ENDS`` CRC dwords. After the link comes up the first valid word in each direction starts a packet at lane 0.

Link words at one packet end
............................

With ``PACKET_ENDS`` = 1 a word carries at most one CRC dword, whether of a packet or of a nop. Two kinds of dword make that possible: fill, which belongs to no packet, and the extra dwords of a lengthened nop. Neither exists at 2 or more, where the fill value is an unknown code and bits 29:28 of a nop are zero and not looked at.

A fill dword is exactly ``5A5A5A5F``. It has no CRC and no sequence number, is not counted, and is never stored or replayed. Its bits 5:0 (``011111``) are not a command code and differ from every code in the table in at least three bits, so an error of one or two bits in a command dword never turns it into fill. Fill is recognized only where a packet would start. Inside a packet the same value is ordinary data.

Fill stands directly after a packet end in the same word and fills every lane from there to lane 3. The receiver takes each of the following as a bad packet, in order after the packet that ended before it. It drops it and everything after it, counts it in ``CRC_ERRORS`` and requests a retrain, as for a CRC mismatch:

- a second CRC dword in one word,
- fill at lane 0 of a word, which is then an unknown code,
- fill followed by any other value in a later lane of the same word,
- a nop whose bits 29:28 are 3.

A nop may have one or two extra dwords between its nop dword and its CRC. Bits 29:28 of the nop dword give their number, and the CRC covers all of them. A lengthened nop carries freed counts of 4 bits per class (0 to 15): bits 1:0 of each count stand in the nop dword and bits 3:2 in the first extra dword. Init, disconnect and ack count are read from the nop dword as usual.

.. list-table:: Extra dwords of a lengthened nop
   :header-rows: 1

   * - Dword
     - Bits
     - Content
   * - first extra
     - 11:0
     - bits 3:2 of the six freed counts, class k in bits 2k+1:2k, in the order of the nop dword
   * - first extra
     - 31:12
     - zero
   * - second extra
     - 31:0
     - zero

The receiver reads only bits 11:0 of the first extra dword. The zero bits and the second extra dword are covered by the CRC but not checked.

The block places units as follows at 1. Every rule keeps one end per word, and a unit that starts at lane k > 0 always follows an end at lane k - 1.

- A packet of five or more dwords with its CRC (16 bytes and more) cannot end in the word it starts in, so it follows the unit before it directly. A 4-dword unit never ends in a word where another unit ends either.
- A nop that the block places ahead of waiting packet dwords has the shortest length that keeps its end out of a word that already holds one: 2 dwords when it starts at lane 0 or lane 3, 4 at lane 1 and 3 at lane 2. The last two end at lane 0 of the next word.
- A nop that completes a word for which no packet dword is ready has 4 dwords wherever it starts.
- A packet of 2 or 3 dwords with its CRC that would end in the word where the unit before it ends is preceded by fill from the lane after that end to lane 3, and starts at lane 0 of the next word. The block sends fill nowhere else.

So every nop that the block sends at 1 has 4 dwords or the shortest length for its lane. The receiver accepts any nop of 2 to 4 dwords, and fill wherever it is allowed above.

The retry buffer keeps packets as the hub gave them, without CRC, fill or nops. A replay frames the packets again by the same rules, so fill and nops may fall in other places than when the packets were first sent.

Line rate at one packet end
...........................

The framer takes at most one hub beat for each word that the PHY takes, and at 1 a beat holds at most one packet end with nothing after it. A packet of d dwords therefore arrives as ceil(d / 4) beats carrying d + 1 dwords with its CRC. Where that is less than four dwords a beat, the words the packets leave short are completed by 4-dword nops. Where it is more, the link is the limit and packets wait. The table gives the steady state with packets of one size offered in both directions and no nop sent for news. The figures are per word taken, so they hold for the PHY taking 8 words in 11.

.. list-table:: Steady state at one packet end per word
   :header-rows: 1

   * - Packet without CRC (bytes)
     - Dwords with CRC
     - Beats
     - Dwords a beat
     - Period (words)
     - Packets in the period
     - 4-dword nops in the period
   * - 16
     - 5
     - 1
     - 5.00
     - 5
     - 4
     - 0 (link bound)
   * - 20
     - 6
     - 2
     - 3.00
     - 4
     - 2
     - 1
   * - 24
     - 7
     - 2
     - 3.50
     - 8
     - 4
     - 1
   * - 28
     - 8
     - 2
     - 4.00
     - 2
     - 1
     - 0
   * - 32
     - 9
     - 2
     - 4.50
     - 9
     - 4
     - 0 (link bound)
   * - 36
     - 10
     - 3
     - 3.33
     - 6
     - 2
     - 1
   * - 40
     - 11
     - 3
     - 3.67
     - 12
     - 4
     - 1
   * - 44
     - 12
     - 3
     - 4.00
     - 3
     - 1
     - 0
   * - 48
     - 13
     - 3
     - 4.33
     - 13
     - 4
     - 0 (link bound)
   * - 52
     - 14
     - 4
     - 3.50
     - 8
     - 2
     - 1
   * - 56
     - 15
     - 4
     - 3.75
     - 16
     - 4
     - 1
   * - 60
     - 16
     - 4
     - 4.00
     - 4
     - 1
     - 0
   * - 64
     - 17
     - 4
     - 4.25
     - 17
     - 4
     - 0 (link bound)

With 20-byte packets, for example, the four words of a period read as below (P packet dword, E packet CRC, N nop dword, n nop CRC). Each word holds one end and no fill.

::

    PPPP PENN NnPP PPPE

No size from 16 to 64 bytes needs fill, because every packet has five dwords or more with its CRC and every nop has the length given above. Nops sent for news come in addition, at most one every three words while packets wait, and take the shortest length for their lane. At the link-bound sizes they replace packet dwords. With 16-byte packets the packets leave one word in five without an end, and once a nop goes in every third word the pattern settles to the one below, where each nop ends in such a word.

::

    NnPP PPEP PPPE

Packets whose ends all fall in one lane (28, 44 and 60 bytes) take a 4-dword nop when the end before it is at lane 0, and a 2-dword nop at lane 3, with no fill in either case.

Every word is then made of packet dwords and nop dwords only, so ``line_rate_pct`` stays at least 99 as long as the nops carry news. A nop sent for news carries it by definition. A completing nop comes at most once every four words (20 bytes) and follows at least two packets of the far end since the last one, each of which gives a new ack count, a freed command slot and a freed data buffer. When the packet taken in a word leaves it short, the block puts the nop with news after that packet as the word's completing nop, not ahead of it, so one nop serves both. Packets of 68 and 72 bytes behave as 52 and 56.

The table is derived by hand for traffic with no nop sent for news, and that case has not been measured. With the bench's nops for news, ``make bench-ends BENCH_ENDS=1`` on commit b0425e5 read ``line_rate_pct`` 100.00 at every size from 16 to 64 bytes (runs/bench_ends.rst). A scratch sweep on the RTL of commit fbba078 read 100.00 from 12 to 64 bytes and 99.88 at 68 bytes (runs/packet_ends_one.rst). No run has used 72-byte packets.

Sequencing and acknowledgement
..............................

- Every packet except a nop takes the next 8-bit sequence number, starting at 0 after initialization. The number is not sent.
- The receiver counts good non-nop packets modulo 256. That count is the ack count, which is the sequence number it expects next.
- A packet is good when its CRC matches and its code is in the table. A packet that fails either check is bad. The receiver drops a bad packet and every packet after it until the link has gone down and up again, and requests a retrain.
- Each nop carries the ack count of the sender's receiver at the time the nop was formed.
- A received good nop acknowledges every outstanding packet with a sequence number before its ack count. Acknowledged packets leave the retry buffer.
- An ack count outside the window from the oldest unacknowledged sequence number to the next sequence number (both included) forces initialization.

Credits
.......

The receiver has six buffer classes. Each has a fixed size.

.. list-table:: Receive buffer classes
   :header-rows: 1

   * - Class
     - Size
   * - posted command slots
     - 96
   * - posted data buffers
     - 32
   * - non-posted command slots
     - 96
   * - non-posted data buffers
     - 32
   * - response command slots
     - 64
   * - response data buffers
     - 32

A sequenced packet needs one command credit of its channel, and one data credit of its channel if it carries data. A replayed packet takes credit as a new one. The transmitter's credits are cleared when the link goes down, after the receiver has flushed. They grow by the freed counts of every good nop received after the link comes up. The far side's nops after link up advertise every slot and buffer that is not allocated, at most three per class per nop (15 in a lengthened nop at ``PACKET_ENDS`` = 1), and then each slot or buffer that is freed. So at every instant the transmitter's credits of a class plus the far side's allocated entries of that class never exceed the class size.

A command slot is allocated when the packet's first command dword is accepted and freed when the hub takes the command. A data buffer is allocated when the packet's command is accepted and freed when the hub releases it.

Link states
...........

.. list-table:: Link states (``STATUS`` bits 3:0)
   :header-rows: 1

   * - Code
     - State
     - Transmit side
   * - 0
     - down
     - ``phy_tx_valid`` low
   * - 1
     - wait for far side
     - nops with the ack count, no sequenced packet
   * - 2
     - initialize
     - nops with the init bit, no sequenced packet
   * - 3
     - replay
     - every outstanding packet again, in order, then new packets
   * - 4
     - active
     - new packets and nops
   * - 5
     - retrain requested
     - ``phy_tx_valid`` low, ``phy_retrain`` high until ``phy_link_up`` falls
   * - 6
     - stopping
     - nops with the disconnect bit once every packet is acknowledged, then ``phy_tx_valid`` low for the 15-cycle drain before park
   * - 7
     - parked
     - ``phy_tx_valid`` low, ``phy_park`` and ``hub_stop_ack`` high

Normal operation after link up:

1. When ``phy_link_up`` rises the receiver starts delineating at the next valid word. The transmitter sends nops and no sequenced packet (state 1).
2. The first good nop received gives the far side's ack count. Outstanding packets before it are released. Every packet from that sequence number on is sent again in order (state 3), and then new hub packets follow (state 4).
3. A CRC error (state 5) raises ``phy_retrain``. When ``phy_link_up`` falls the receiver flushes, the transmit credits are cleared, ``phy_retrain`` falls, and the block waits in state 0 for ``phy_link_up`` to rise.

Initialization
..............

Initialization replaces the retrain exchange after a core reset, and after an ack count outside the window.

- After ``rst_n`` the block raises ``phy_retrain`` until ``phy_link_up`` is low, and sets its init flag. An ack count outside the window also sets the init flag and starts a retrain. While a retrain is requested the block sends nothing.
- After link up, a block whose init flag is set sends nops with the init bit and no sequenced packet (state 2). When it sends its first init nop of a link-up period it reloads its advertisement from its free lists, so the far side learns again of every buffer that is not allocated.
- The first good init nop that a block receives in a link-up period clears its next sequence number, its ack count, its retry buffer and its transmit credits, and then adds that nop's freed counts. The ack count counts the packets after that nop. The dropped retry entries are counted in ``INIT_DROPPED``.
- A block whose init flag was clear when that nop arrived sets it, so it sends init nops in reply.
- A block clears its init flag once it has both sent and received an init nop in the same link-up period.
- Init nops that arrive after the first one of a link-up period clear nothing. Their freed counts are added and their ack count is not used, so init nops still in flight when the far side has finished initializing do no harm.
- While its init flag is set and no init nop has arrived in this link-up period, a block ignores the ack count and freed counts of received nops, since the far side may not have cleared yet.
- The ack count of an init nop is never used or checked, since it may have been formed before the sender cleared. An init nop sent after an ack-window error would otherwise make the far side fail its own window check.
- After initialization, the block continues as in normal operation from step 2, with nothing to replay.

Packets that were outstanding at the far side when it initialized are lost and counted there. No packet is delivered twice and none is delivered out of order.

Park
....

- While ``hub_stop_req`` is high the block takes no new hub packet. A packet that is partly transferred on a stream when the request rises is taken to its end (hub transmit streams), and every packet taken is still sent. The beat that ends such a packet is taken whole, with any packet that starts in it, and that packet is sent too.
- Once every sent packet is acknowledged the block sends nops with the disconnect bit (state 6).
- A disconnect nop counts as sent once the PHY has taken its word. At ``PACKET_ENDS`` = 1, where a nop of 3 or 4 dwords can end in the word after its nop dword, this is the word that holds its CRC dword. When the block has sent a disconnect nop and received a good disconnect nop in the same link-up period, it drains for 15 cycles with ``phy_tx_valid`` low, still in state 6, then stops transmitting (``phy_tx_valid`` low), ignores ``phy_rx_*``, raises ``phy_park``, gates the transmit and receive-check clocks and raises ``hub_stop_ack`` (state 7). The receive store, its free lists and the hub receive ports keep working: the hub can still take commands, read data and release buffers.
- When ``hub_stop_req`` falls, ``hub_stop_ack`` and ``phy_park`` fall and the block retrains the link as after a CRC error. If it falls before the block parks, the block goes back to state 4 when it has formed no disconnect nop in this link-up period, and otherwise retrains as after a CRC error.

A block whose far side never sends a disconnect nop stays in state 6.

Receiving the far side's disconnect nop does not show that the far side received ours. If our last disconnect nop reaches the far side with a CRC error, the far side requests a retrain, and the PHY takes the link down on both sides. A fall of ``phy_link_up`` ends our park (PHY transmit section), so both ends retrain and exchange disconnect nops again, and ``hub_stop_ack`` stays low at each end until its own exchange has completed. The fall of ``phy_link_up`` is the PHY's wake signal. A parked block needs no receive clock to see it.

Latency and rate
................

- Ack latency: a packet whose CRC dword arrives at ``phy_rx_data`` in cycle t has its count in a nop whose first word is at ``phy_tx_data`` with ``phy_tx_valid`` high no later than cycle t + 11, when no sequenced packet is waiting to be sent and the PHY takes 8 words in 11 in any phase. While packets wait, the block puts in a nop for news at most once every three words, so such a nop can wait behind them for up to two words.
- Line rate: with 8-byte packets (a 4-byte command and its CRC) offered in both directions, one or two to a beat, and the PHY taking 8 words in 11, at least 99% of the words taken by the PHY carry 16 bytes of sequenced packets or of nops that return a new ack count or freed buffers. A nop that carries nothing new counts as empty. The workload run of the testbench prints this figure as ``FIGURE line_rate_pct``.
- Line rate at ``PACKET_ENDS`` = 1: the same figure, with packets of one size from 16 to 64 bytes without CRC offered in both directions, is at least 99% at every size in 4-byte steps. Fill counts as empty.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``hub_tx_posted_valid``, ``_nonposted_valid``, ``_response_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``hub_tx_posted_ready``, ``_nonposted_ready``, ``_response_ready``
     - out
     - 1
     - clk
     - the beat is taken in this cycle if valid
   * - ``hub_tx_*_data``
     - in
     - 128
     - clk
     - four dwords, lane 0 first
   * - ``hub_tx_*_end``
     - in
     - 4
     - clk
     - bit i marks lane i as the last dword of a packet
   * - ``hub_rx_command_valid``
     - out
     - 2
     - clk
     - one bit per command lane
   * - ``hub_rx_command_data``
     - out
     - 128
     - clk
     - lane k in bits 64k+63:64k, the command dwords (upper dword zero for 4-byte commands)
   * - ``hub_rx_command_channel``
     - out
     - 4
     - clk
     - lane k in bits 2k+1:2k (0 posted, 1 non-posted, 2 response)
   * - ``hub_rx_command_buffer``
     - out
     - 10
     - clk
     - lane k in bits 5k+4:5k, the data buffer of a command with data
   * - ``hub_rx_command_ready``
     - in
     - 3
     - clk
     - one per channel, one cycle ahead of the transfers it allows
   * - ``hub_rx_read_valid``, ``_channel``, ``_buffer``, ``_word``
     - in
     - 1, 2, 5, 2
     - clk
     - read one 16-byte word of a data buffer
   * - ``hub_rx_read_data``, ``hub_rx_read_data_valid``
     - out
     - 128, 1
     - clk
     - read data
   * - ``hub_release_valid``, ``_channel``, ``_buffer``
     - in
     - 1, 2, 5
     - clk
     - return a data buffer
   * - ``hub_stop_req``
     - in
     - 1
     - clk
     - park the link
   * - ``hub_stop_ack``
     - out
     - 1
     - clk
     - the link is parked
   * - ``hub_core_ready``
     - out
     - 1
     - clk
     - low during a core reset and one cycle after it
   * - ``phy_rx_valid``, ``phy_rx_data``
     - in
     - 1, 128
     - clk
     - received word
   * - ``phy_tx_ready``
     - in
     - 1
     - clk
     - the PHY takes the word presented in the next cycle
   * - ``phy_tx_valid``, ``phy_tx_data``
     - out
     - 1, 128
     - clk
     - transmitted word
   * - ``phy_link_up``
     - in
     - 1
     - clk
     - the link is trained
   * - ``phy_retrain``
     - out
     - 1
     - clk
     - request to retrain the link
   * - ``phy_park``
     - out
     - 1
     - clk
     - the link may enter its low-power state
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring_clk
     - incoming ring frame
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring_clk
     - outgoing ring frame
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - shift enable, test mode (both low in function)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - scan chains

Hub transmit streams
....................

Each channel has its own stream. A beat is taken in each cycle in which ``valid`` and ``ready`` are both high. A beat holds dwords from lane 0 up. ``end`` marks the lanes where a packet ends, and lanes after the highest marked lane are empty. A beat with no end bit holds four dwords of one packet. A beat carries at most ``PACKET_ENDS`` end bits. The data and end of a beat are held until it is taken.

``ready`` is low while the core is in reset, while ``hub_core_ready`` is low, while the retry buffer lacks room, and while the stream's own queue of six beats in the block is full. The queue fills only while its beats cannot leave, for lack of far-side credit, because the PHY holds ``phy_tx_ready`` low, or because the link is busy with the other channels' packets, nops and replays. From the second cycle after ``hub_stop_req`` rises it is low while the request stays high, except on a stream whose last taken beat left a packet open. That stream stays ready in every other cycle, with room in the retry buffer and in its queue, until the beat that ends the packet has been taken, because the block sees a beat's end bits only in the cycle after it takes the beat.

The retry buffer keeps each hub beat in a 16-byte word of its own, so a 64-byte write with its 8-byte command takes five words. A beat needs ``PACKET_ENDS`` free sequence numbers and ``PACKET_ENDS`` free retry words, at least two, counting beats taken but not yet written. A beat cut at a credit limit takes one word for each part. At most 255 packets and 512 words are outstanding. Ready must stay high while that room exists, so with acks held the block takes 8-byte packets until at least 250 are outstanding, and 64-byte writes until at least 1,800 dwords are.

``ready`` can be high from the first cycle of ``hub_core_ready``. If ``hub_stop_req`` is high when ``hub_core_ready`` rises, a stream can still be ready in that first cycle, as if the request rose then, and a packet that it starts there is taken to its end. When ``hub_core_ready`` falls, the hub drops the rest of any packet that it had partly transferred on a transmit stream, and the first beat taken after ``hub_core_ready`` rises starts a packet. The streams mark only packet ends, so the block cannot tell the rest of an old packet from a new one.

The block starts a packet on the link only once all its beats have been taken. Once started, a packet is written whole to the retry buffer even if the link goes down meanwhile, and a replay starts only after its last word is written. A retrain in the middle of a packet therefore replays the whole packet.

Packets of one channel are sent on the link in the order the hub gave them. Between channels the order is free. The block picks a channel per packet by round robin among the channels that have a packet and the credit to send it. Where a beat holds more packets than its channel has credit for, the block cuts the beat after its first packet and sends that packet alone, so every credit can be used.

Hub receive commands
....................

Each good non-nop packet gives one command on this stream. The command lanes carry up to two commands per cycle. ``valid[k]`` high means that lane k holds a command in this cycle. The hub takes the command on lane k in cycle t + 1 when ``hub_rx_command_ready`` of its channel was high in cycle t, so the ready is one cycle ahead of the transfer it allows. The lanes of cycle t + 1 are filled on the hub's ready of cycle t, so they hold only commands of channels whose ready was high in cycle t, and every command presented is taken.

- A channel has a command waiting when the oldest of its stored commands that are not on a lane has been read from the command SRAMs into its head (units page, "Receive store"), a few cycles after its packet is checked. The channels whose ready is high in cycle t and that have a command waiting are served in a rotating order. Lane 0 of cycle t + 1 holds the oldest waiting command of the first of them. Lane 1 holds the oldest waiting command of the second, or, when there is no second, the next command of lane 0's channel. A lane with nothing to hold has ``valid`` low.
- The rotating order starts with the channel after the one on the last lane filled, where lane 1 counts after lane 0. A channel that is left out because both lanes go to the two other channels is therefore first in the next cycle in which a lane is filled, and it is never left out twice in a row. A channel whose ready is high is never blocked by another.
- A hub should raise a channel's ready whenever it has room for that channel's commands, since the lanes show no command of a channel whose ready was low in the cycle before.
- Commands of one channel are taken in the order they were received. When both lanes hold commands of one channel, lane 0 holds the older.
- A command with data names its buffer in ``hub_rx_command_buffer``. The data is in the buffer when the command is presented.
- The slot of a command is freed when the command is taken.

Hub data read
.............

A read in cycle t (``hub_rx_read_valid`` high) returns the word ``hub_rx_read_word`` of buffer ``hub_rx_read_buffer`` of channel ``hub_rx_read_channel`` with ``hub_rx_read_data_valid`` high in cycle t + 3. One read can start each cycle. A read of a buffer that is not allocated returns a word with free content. A read of buffer b returns the data of the packet that the hub last received with buffer b, if b has not been released since. Reads are ignored while ``hub_core_ready`` is low, and give no ``hub_rx_read_data_valid``. Word w holds data dwords 4w to 4w + 3 of the packet. Dwords past the packet's data have free content.

Hub buffer release
..................

``hub_release_valid`` in cycle t returns buffer ``hub_release_buffer`` of channel ``hub_release_channel``. If the buffer is allocated it is freed and counted for the next nop. If it is not allocated the release is dropped and counted in ``RELEASE_DROPPED``. Releases are ignored while ``hub_core_ready`` is low.

When requests meet on one buffer:

- A read and a release of one buffer in one cycle: the read returns the data.
- A release and an allocation in one cycle: a buffer freed in cycle t is never allocated in cycle t. It can be allocated from cycle t + 1 on.
- Two releases of one buffer: the first frees it, the second is dropped and counted, unless the buffer was allocated again in between.

PHY transmit
............

``phy_tx_valid`` is high in every cycle in which the link is up and the block is in state 1, 2, 3, 4 or 6. It is low in reset, while the link is down, while a retrain is requested (state 5), in the drain before park and in park. The PHY takes the word at ``phy_tx_data`` in cycle t + 1 when ``phy_tx_valid`` is high in cycle t + 1 and ``phy_tx_ready`` was high in cycle t. A word that is not taken stays at the port unchanged. The PHY takes at most one word per cycle, and at line rate 8 words in 11. The block sees a fall of ``phy_link_up`` late, so ``phy_tx_valid`` can stay high for the first three cycles of a low period. After ``phy_link_up`` rises, ``phy_tx_valid`` rises within 7 cycles, the longest after a drop of one cycle.

PHY receive and control
.......................

- ``phy_rx_valid`` qualifies ``phy_rx_data`` in each cycle. Words arrive in order.
- ``phy_link_up`` is a level. While it is low the block ignores ``phy_rx_*`` and ``phy_tx_valid`` is low.
- The block sees a fall of ``phy_link_up`` two cycles late, through its port registers, so after a drop of one or two cycles its transmit port can still hold a word of the old stream. The PHY must therefore hold ``phy_tx_ready`` low in the first cycle after ``phy_link_up`` rises, so that it takes no word in the first two cycles of link up.
- ``phy_retrain`` is raised on a CRC error, after a core reset, on a ``CONTROL`` write outside park, on an ack count outside the window and when ``hub_stop_req`` falls after park. A ``CONTROL`` write in park (state 7) or in the drain before it is ignored, and in state 0 it is ignored until the receiver is on. ``phy_retrain`` stays high until ``phy_link_up`` is low, and is low from the second cycle after the first cycle with ``phy_link_up`` low.
- The receiver takes words from the cycle after ``phy_link_up`` rises. The PHY must hold ``phy_rx_valid`` low in the cycle in which ``phy_link_up`` rises, since a word there is dropped, and at ``PACKET_ENDS`` = 1 the link then retrains.
- The PHY is expected to take the link down on both sides while either side holds ``phy_retrain``, and to raise ``phy_link_up`` on both sides once neither does. It keeps ``phy_link_up`` high in its low-power state while ``phy_park`` is high.
- A fall of ``phy_link_up`` in park ends the park: ``hub_stop_ack`` and ``phy_park`` fall, and the block parks again after the exchange if ``hub_stop_req`` is still high.

Register ring
.............

Ring frames are 64 bits. A frame is present in each ``ring_clk`` cycle with ``ring_in_valid`` high.

.. list-table:: Ring frame
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - hop count
   * - 59
     - response (0 request, 1 response)
   * - 58
     - write (1) or read (0)
   * - 57:56
     - status of a response: 0 done, 1 core in reset, 2 no such register, 3 busy
   * - 55:48
     - zero
   * - 47:32
     - register byte address
   * - 31:0
     - write data, or read data in a response

- A request whose hop count is not zero is forwarded with the hop count decreased by one. A response is forwarded unchanged. A forwarded frame leaves ``ring_out`` two ``ring_clk`` cycles after it arrives.
- A request whose hop count is zero is for this block. The block answers it with one response frame: hop count 0, response 1, the same write bit and address, the status, and the read data (a write echoes its data). The response leaves in a cycle with no frame to forward, at the latest in the first such cycle from 24 ``ring_clk`` cycles after the request.
- The ring master must wait for the response before it sends another request to this block. A request that arrives while one is in progress is answered with status 3 and has no effect.
- While ``rst_n`` is low, or before the core has come out of reset, a request is answered with status 1 and has no effect. A request in progress when ``rst_n`` falls is answered with status 1, or with status 0 if the access completed first. The node sees the core's reset through two ``ring_clk`` synchronizer stages, so a request that arrives close to a short reset can be performed once the core is out of reset, and is then answered with status 0. A request answered with status 0 was performed.
- While ``ring_rst_n`` is low ``ring_out_valid`` is low and incoming frames are dropped. The reset is released through two synchronizer stages, so the node takes frames again from the one sampled at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. That frame is the first access after the reset, and it is answered like any other.

Registers
.........

All registers are 32 bits in the core clock domain. A write to a read-only register has no effect. Counters are 16 bits in bits 15:0, wrap, and are cleared by a write of any value. ``SCRATCH`` and every counter reset to 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``48544C4C``
   * - ``0x004``
     - ``CONTROL``
     - RW
     - bit 0 writes 1 to request a retrain and reads 0, ignored in park, in the drain before it and in state 0 until the receiver is on. Other bits read 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - bits 3:0 link state, bit 4 ``phy_link_up``, bit 5 parked, bit 6 init flag
   * - ``0x00C``
     - ``CRC_ERRORS``
     - counter
     - the first bad packet of each link-up period (CRC or code, and at ``PACKET_ENDS`` = 1 the cases of section "Link words at one packet end"). The packets dropped after it are not counted
   * - ``0x010``
     - ``RETRAINS``
     - counter
     - falls of ``phy_link_up`` seen while out of reset
   * - ``0x014``
     - ``INIT_DROPPED``
     - counter
     - retry entries dropped by initialization
   * - ``0x018``
     - ``RELEASE_DROPPED``
     - counter
     - releases of buffers that were not allocated
   * - ``0x01C``
     - ``RX_OVERFLOW``
     - counter
     - received packets dropped for lack of a slot or buffer
   * - ``0x020``
     - ``TX_PACKETS``
     - counter
     - packets taken from the hub and given a sequence number, each once (replays are not counted)
   * - ``0x024``
     - ``RX_PACKETS``
     - counter
     - good non-nop packets received
   * - ``0x028``
     - ``REPLAYED``
     - counter
     - packets that a replay passes to the transmit queue, also one not sent before and one whose sending a fall of the link cuts
   * - ``0x02C``
     - ``SCRATCH``
     - RW
     - free for software

Any other address answers with status 2. A read there returns 0 and a write echoes its data.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer. A reset of one domain alone does the following.

- ``rst_n`` alone: the link goes down and is initialized again, stored packets and the retry buffer are lost, every register and counter returns to its reset value, and ring accesses are answered with status 1 until the core is out of reset. The ring node keeps forwarding frames.
- ``ring_rst_n`` alone: only the ring node is reset. It drops frames while in reset. The link and the registers are not disturbed, and an access that was in progress is not repeated and gets no response.

No port takes a transfer while the logic behind it is in reset:

- While ``rst_n`` is low: ``hub_tx_*_ready``, ``hub_rx_command_valid``, ``hub_rx_read_data_valid``, ``hub_stop_ack``, ``hub_core_ready``, ``phy_tx_valid`` and ``phy_park`` are low. Reads and releases are ignored.
- ``hub_core_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises, and every hub port works from that cycle on. When it falls the hub drops every command and buffer it holds.
- After ``hub_core_ready`` rises every data buffer is free, so a release in that first cycle is dropped and counted.

Modes
-----

In function ``scan_mode`` and ``scan_en`` are low. ``scan_mode`` high forces every clock gate open and bypasses the reset synchronizers. ``scan_en`` high shifts the 16 chains one bit per clock, at up to 100 MHz. Chain 15 holds the ``ring_clk`` domain and chains 0 to 14 the ``clk`` domain. ``scan_out`` is low in the RTL and is driven by the chains after scan insertion.
