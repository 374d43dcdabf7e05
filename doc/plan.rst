MARIMBA-HTLL plan
=================

MARIMBA-HTLL is the retry-mode link layer for one x16 HyperTransport 3 port of the server I/O hub. It frames the hub's transmit packets onto the PHY with a CRC-32 each, keeps them in a retry buffer until the far side acknowledges them, checks and stores received packets for the hub, and retrains and replays after a CRC error. It is one flat block, ``marimba_htll``, in ASAP7 on a seven-layer stack (M1 to M7). The hub places four copies.

What is seen at the ports and registers, with the link format, is specified in the interface page. The signals between units are fixed in the units page.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C. Hold also at TT and FF
   * - Uncertainty
     - 27 ps setup, 8 ps hold, 5% OCV derate
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
   * - PHY ports (south)
     - 330 ps input and output delay
   * - Hub ports (north)
     - 450 ps
   * - Ring ports (east)
     - 5 ns on ``ring_clk``
   * - Outline
     - rectangle, 3:2, long edges north and south, 48% starting utilization
   * - Vt
     - SLVT at most 35% of cells
   * - Static IR drop
     - 3% per rail (21 mV of 0.7 V at TT)
   * - Grid
     - at most 25% of M7 tracks and 20% of M6 tracks, nothing on M8, M9 or their vias
   * - Idle power
     - standard-cell power parked, clock running, at most 15% of full load
   * - Line rate
     - at least 99% of PHY word slots useful with 8-byte packets (interface page)
   * - Ack latency
     - at most 11 cycles from a packet's last word to its ack leaving in a nop, without contention (no sequenced packet waiting)

Size
----

``PACKET_ENDS`` is the number of packet ends one word may carry at each port. It sets the CRC lanes, the delineation steps and the command write ports, so it moves size most. We plan 2. With 1, line rate holds only from 16-byte packets, and the link needs fill and lengthened nops (interface page, "Link words at one packet end").

The requirements estimate about 50,000 instances. In the clean run of commit 1d47512, whose RTL holds the port fixes, the flow's synthesis at 2 gave 89,570 cells (runs/port_fixes.rst). We therefore plan about 90,000 instances at 2 after synthesis, within the ceiling of 100,000 in the limits. Nothing is added or cut to move these figures.

.. list-table:: Size by unit at ``PACKET_ENDS`` = 2
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Macros
     - Macro area (um2)
   * - ``u_rx_store``
     - 26,789
     - 3,073.4
     - 8
     - 2,201.5
   * - ``u_tx_arbiter``
     - 22,949
     - 2,834.7
     - 0
     - 0
   * - ``u_tx_framer``
     - 16,167
     - 1,964.9
     - 0
     - 0
   * - ``u_rx_checker``
     - 9,907
     - 1,377.3
     - 0
     - 0
   * - ``u_retry_buffer``
     - 10,219
     - 1,212.0
     - 5
     - 3,095.9
   * - ``u_nop_builder``
     - 1,726
     - 222.0
     - 0
     - 0
   * - ``u_ring_node``
     - 1,429
     - 195.9
     - 0
     - 0
   * - ``u_registers``
     - 1,558
     - 202.4
     - 0
     - 0
   * - ``u_reinit``
     - 402
     - 48.9
     - 0
     - 0
   * - ``u_reset_sync_core``, ``u_reset_sync_ring``
     - 16
     - 2.2
     - 0
     - 0
   * - ``u_clock_gate_tx``, ``_rx``, ``_store``
     - 3
     - 0.8
     - 0
     - 0
   * - top level (port buffers, tie cell)
     - 17
     - 1.2
     - 0
     - 0
   * - Total
     - 91,182
     - 11,135.8
     - 13
     - 5,297.4

The table is the output of ``make sizes PACKET_ENDS=2`` on commit 1c0de53, whose RTL holds the port fixes (runs/port_fixes.rst). The target runs the flow's own synthesis steps (slang front end, SS Liberty, the flow's don't-use list and our ABC mapping script) with every instance ``u_*`` of the top kept as a module, and takes areas from Liberty. It gives 91,195 instances and 16,433 um2 in all. The flow's flat synthesis of the same logic (the clean run of commit 1d47512, whose RTL differs only in an assertion label) gave 89,570 cells, so the unit view is 1,625 instances (1.8%) larger. The cause is the kept unit ports, across which nothing is optimized:

- constants that enter a unit, and unit outputs that no other unit reads, keep their logic,
- ABC maps each unit on its own,
- every unit gets its own tie cells (11 in the unit view, 2 in the flat netlist).

Each unit's figure is therefore slightly above its share of the flat netlist. The flat netlist cannot be split by unit for a direct comparison, because synthesis numbers most of its cells without a unit name.

.. list-table:: Total size by ``PACKET_ENDS`` (unit view)
   :header-rows: 1

   * - ``PACKET_ENDS``
     - Instances
     - Area with macros (um2)
   * - 1 (RTL before the format at 1)
     - 84,878
     - 15,786.5
   * - 2
     - 85,471
     - 15,837.8
   * - 3
     - 85,587
     - 15,848.7
   * - 4
     - 85,548
     - 15,838.8

Each row is one run of ``make sizes PACKET_ENDS=N`` on the RTL of commit 370d2cb, before the beat cut and the port fixes, so the row at 1 is also of the RTL before the format at 1 was built. At 3 and 4 the netlists of the receive checker, receive store, framer, retry buffer and nop builder were identical to those at 2, line for line, as the receive logic should be because a packet is at least two dwords. The transmit arbiter's were not, since its retry room check reserves ``PACKET_ENDS`` sequence numbers for each beat it may take. The beat cut, the room rotation and the ack pair check (commit 133cd1a) brought the unit view to 89,487 instances at 1, 86,958 at 2, 86,923 at 3 and 86,917 at 4. The port fixes add about 4,200 more at 2 (91,195), most in the receive store's parked entries and lane selects. The other settings have not been run on the final RTL. The cell count of a flat synthesis moves by a few hundred whenever source lines move, because the mapping follows the order of the netlist, while the logic stays equivalent (``scripts/netlist_cec.sh``).

The memories are 13 macros, 5,407 um2 in all.

.. list-table:: Memories
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_retry_data_0..3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - retry data, 512 words of 128 bits, word address bit 8 selects the bank
   * - ``u_retry_index``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - one row per pair of sequence numbers, start word and dword of both packets
   * - ``u_rx_command_0..1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 256 command slots in three per-channel queues (96, 96, 64)
   * - ``u_rx_data_0..5``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one pair per channel, 32 buffers of 64 bytes each

The shipped models of ``fakeregfile_128x64`` and ``fakeram7_256x32`` have the wrong ports or none, so we keep our own behavioural models in models/. All SRAM Liberty views are typical only. Figures that rest on them are estimates.

Data flow
---------

The transmit path runs down the west half from the hub ports on the north edge to the PHY on the south edge. The receive path runs up the east half. Only ack counts, credits and link state cross between the halves.

Transmit: the arbiter registers the three hub streams, checks far-side credits and retry room, and picks a channel per packet by round robin. The framer gives each packet the next sequence number, packs packets of different channels back to back, writes each sequenced packet (without CRC) to the retry buffer, computes and inserts the CRC, fills empty slots with nops and drives the PHY.

Receive: the checker registers the PHY word, delineates up to ``PACKET_ENDS`` packets, checks each CRC and counts good packets. Data is written speculatively into the buffer allocated for the packet and committed at the compare stage. Commands are written after the compare into per-channel queues, and the hub takes them on two command lanes.

Retry room
..........

The arbiter takes a hub beat only while the retry buffer keeps room for it, counting beats already taken but not yet written. The retry buffer keeps each hub beat in a 128-bit word of its own, so a 64-byte write with its 8-byte command takes five words. A beat needs ``PACKET_ENDS`` free sequence numbers and ``PACKET_ENDS`` free words, at least two, because a beat can be cut at each of its packet ends when credit runs short, and each part then takes a word. At most 255 packets and 512 words are outstanding. With 256 outstanding the far side's count would wrap to the oldest number and nothing would be released.

Index
.....

The index SRAM has one port, but two 8-byte packets can start in one word. Each row holds the start of an even and an odd sequence number, and a combining register keeps the even entry until its partner arrives, so a row is written at most once a cycle. Releasing words on an ack needs the start of the oldest unacknowledged packet, which is read from the index in cycles with no write. At line rate the PHY's gaps give three such cycles in eleven.

Receive store writes
....................

Each receive SRAM has one write port, but one word can end two packets, so two writes can meet on one macro.

- Data. A buffer's 64 bytes are kept as qwords alternating between the two macros of its channel's pair, and consecutive packets of one channel start on opposite macros. Two qwords that complete in one word are then either consecutive qwords of one packet, or the last qword of one packet and the first of the next, and so always fall on different macros. Three short responses in a row (a 4-byte command, one data dword and the CRC each) put data of two packets in one word, and these take opposite macros. The assertion ``pair_macros_differ`` in ``htll_rx_buffers`` checks every write.
- Commands. Entry i of a channel's queue is kept in macro i mod 2 at a fixed row, so one channel's commands alternate between the macros. Commands of two channels in one word can fall on one macro, for example a posted and a non-posted command when both queues have just wrapped to entry 0. The younger then waits one cycle in that macro's holding register, and its slot counts as used from the word it arrived in. One holding register per macro is enough: while a macro holds a command, at most one channel's next entry lies in that macro, because the holding cycle sent the channels that wrote there to the other macro. So a macro never has more than two writes pending (assertion in ``htll_rx_commands``).

Pipelines
---------

Ack path
........

The specification fixes the receive CRC compare, the ack-count add and the count update to one cycle. A nop is formed with its own CRC by the nop builder and inserted at the framer's insertion stage behind the packet in flight, when no other sequenced packet waits. While packets wait, the framer puts in a nop for news at most once every three words (``NOP_SPACING``), so that traffic in both directions does not halve the packet rate, and the nop can wait behind them for up to two words.

.. list-table:: Ack path
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - PHY word registered at the port
   * - 1
     - delineation
   * - 2
     - CRC lane partials
   * - 3
     - CRC per packet combined
   * - 4
     - CRC compare, ack-count add and count update
   * - 5
     - nop and its CRC formed
   * - 6
     - nop inserted at the insertion stage
   * - 7
     - transmit output register, word at ``phy_tx_data`` in cycle 8

The PHY's not-ready cycles are not contention. At 8 words in 11 two of them can fall in this window, so the nop leaves by cycle 10, within the budget of 11.

Transmit
........

Hub input register, arbitration and sequence number, packing with the retry write, CRC lanes, CRC insertion and realignment, output register. Replay reads the index, then the data SRAM, registers the SRAM output and merges at the packing stage ahead of the CRC, so replayed packets get their CRC again from the same lanes. The pipeline advances on each word that the PHY takes.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.909 ns
     - everything except the ring node
   * - ``ring_clk``
     - 10 ns
     - ring node and the ring half of the register handshake

Three copies of ``clk`` are gated by ``htll_clock_gate`` (ASAP7 ``ICGx1`` with the test enable on ``scan_mode``), each behind a registered enable:

- ``clk_tx``: the arbiter, the framer and the retry buffer, stopped in park,
- ``clk_rx``: the receive checker, stopped in park,
- ``clk_store``: the receive store, stopped in park while the hub has no transfer in flight.

The nop builder, the reinit controller, the registers and the store's hub port registers stay on the free clock.

The whole transmit path can stop, because nothing moves it in park. From the start of the drain ``hub_accept`` is low, so the hub ready registers are low and no beat enters. ``tx_mode`` is off, and reinit sends no credit update, ack or replay start, since the checker reports no nop while ``rx_enable`` is low. The arbiter's other inputs come from the framer and the retry buffer, which stop with it. Two arbiter registers would keep changing on a free clock, ``hub_seen`` (the registered ``hub_valid``) and ``grant_rotate``. They only decide which channel gets scarce retry room, never whether there is room, so their values after park are as good as any. When ``hub_stop_req`` falls, ``tx_clock_enable`` rises for the last parked cycle, so the streams become ready at the same edge as on a free clock. Reset forces every enable high at its first edge, so the gated units see the next one.

The store must keep serving the hub in park: command takes, reads, releases, and the freed counts they give for later nops. Its write side cannot move in park, since only the checker feeds it. So the store has one gate, open outside park and for as long as a hub transfer is in flight (units page). Its port registers stay on ``clk``, so a request at the ports opens the gate one cycle before the logic behind the port register needs the clock.

The only crossing is the register handshake. The ring node toggles a request and the registers toggle an acknowledge back, each through a two-stage synchronizer. The sender holds the address, data and status stable until the other side has seen the toggle. The constraints bound both directions by ``set_max_delay`` of one core period.

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer. Every other flip-flop resets synchronously, since no ASAP7 scan flop has an asynchronous reset. ``scan_mode`` bypasses the reset synchronizers.

Park
----

On ``hub_stop_req`` the block stops taking hub packets, waits until every sent packet is acknowledged, then sends disconnect nops. It parks only once it has also received a good disconnect nop, so a late packet from the far side is still acknowledged. It then stops the transmit and checker clocks, lets the store's clock run only for hub transfers, and raises ``phy_park`` and ``hub_stop_ack``. Release of ``hub_stop_req`` retrains the link.

Modes and test
--------------

Full scan with 16 chains, one clock domain per chain, the ring domain on chain 15. The reset synchronizer flip-flops stay out of the chains. Scan flops are swapped in after the floorplan and stitched by location after global placement. In ``shift`` mode both clocks run at 100 MHz.

Floorplan
---------

The die is a 3:2 rectangle with the long edges north and south, sized so that cells and macros fill 48% of the core after synthesis. The floorplan page derives the sizes, the macro places, the pin order and the power grid.

RTL freeze
----------

The RTL is frozen at commit 47d0617, the last change that the reports called for (the park gates of the transmit arbiter and the receive store, for idle power). Coverage of lines and branches is part of ``make ci``. At 48% this RTL gives a core of 221.832 x 147.960 um and a die of 223.992 x 150.120 um (33,626 um2). A later RTL change needs a reason from a report, a review or a failing test, and the run record that gave the reason. From the freeze on the flow keeps this outline (``HTLL_CORE_SIZE`` in flow/config.mk) instead of sizing the core again.

Three changes have been made since.

- Commit d56c91e fixes two ways in which park could hang, both found by the back-to-back testbench (runs/pair_bench.rst). The drain for park now waits until the PHY has taken the disconnect nop, and a stream keeps taking a packet that is open when ``hub_stop_req`` rises.
- Commit cd8c44c turns the receiver on from the cycle after link up, so that the far side's first nops after a short drop of ``phy_link_up`` add their credits. The transmit side keeps its four-cycle flush after every fall of the link (runs/pair_bench.rst, "Runs with the receiver on after link up").
- Commit 1fa97e5 adds the link format at ``PACKET_ENDS`` = 1 to the framer and the receive checker (units page, "One packet end per word"). The added logic folds away at 2, and the netlist at 2 is proved equivalent to that before the change, though not identical (runs/packet_ends_one.rst).

The release build, ``make signoff`` of commit b59f69f, holds the RTL of commit cd8c44c with the logic of commit 1fa97e5 that folds away at 2 (runs/release.rst).

Verification
------------

- The link protocol is model-checked in Murphi before the RTL of the framer, checker and reinit controller (``make model``). The protocol model page records what the models found and what had to be decided.
- The reference model of the link layer is the far-side model of the testbench, written from the interface page. It is a second link end with its own retry buffer, acks and credits, and it checks everything it receives.
- The self-checking top-level testbench runs under Verilator with at most twelve runs, and its later tests run from the same top as a second sign-off bench. The workload run measures line rate and ack latency and gives the activity for power. ``make bench-ends`` builds it at each ``PACKET_ENDS`` setting with a few more runs (runs/bench_ends.rst).
- The back-to-back testbench links two copies of the RTL through a PHY model and runs in ``signoff`` as an extra bench (runs/pair_bench.rst).
- Sign-off is the installed ``signoff`` command, configured in signoff/marimba_htll.toml.
