Integration notes
=================

The hub top places four copies of ``marimba_htll``, one per x16 port. Each copy is a flat hard block of 223.992 x 150.120 um with its own PHY on the south edge, the hub's packet streams on the north edge and the register ring and scan ports on the east edge. The ports and registers are specified in the interface page. This page lists what the hub top must provide around the block and what it can take from the hand-off views.

Hand-off views
--------------

``make views`` writes the views of the finished block into ``build/views/`` from the final database (``6_final.odb`` after the ECO stage). Each timing view is written in an OpenROAD session that has only its own corner's libraries loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``marimba_htll.gds``
     - layout, streamed by the flow
   * - ``marimba_htll.lef``
     - abstract: pins, supply pins and obstructions
   * - ``marimba_htll.v``
     - final netlist
   * - ``marimba_htll_slow.lib``, ``marimba_htll_fast.lib``
     - timing models at SS and FF, with the block's OCV in their setup and hold values
   * - ``marimba_htll_slow.spef``, ``marimba_htll_fast.spef``
     - extracted parasitics (the kit has one rule set, so the two are equal)
   * - ``marimba_htll.sdc``
     - functional constraints as read with the built tree, without the timing derates

The hub also needs two files from the repository: the pin order, ``flow/pin_order.cfg``, and the stack set-up script, ``flow/setup_stack.tcl``, which derives the seven-layer technology from the installed kit. The abstract names layers of that technology only.

``make views-check`` loads the abstract and each timing model under a top netlist of one instance, as the hub top reads them, and checks them against the RTL, the pin order and the block's own timing of the same database. It prints one line per check:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``layers``
     - every layer of the abstract is in the seven-layer technology
   * - ``pins``
     - every RTL port bit is a pin of the abstract on the edge, span and layer that the pin order gives it, and the abstract has no other signal pin
   * - ``size``
     - the abstract, the final database's die and the frozen outline have the same size
   * - ``setup``, ``hold`` per corner
     - each PHY and hub port's setup or hold figure in the model is within 1 ps or 1% of the block timed with the full function SDC
   * - ``output`` per corner
     - each PHY and hub port's clock-to-output figure in the model is within 1 ps or 1% of the block timed with the function SDC less its derates
   * - the same with ``OCV``
     - as above against the block timed with the full function SDC, with the model derated by the specification's 5% as the hub derates its cells

A missing file, a session that stops or a line that the check cannot read is a failure. The spoiled views of ``tests/cases/views_spoil.tcl`` and the pin order ``tests/cases/views_pin_order_unparsed.cfg`` each make one of these checks fail.

Timing models
-------------

The models are written by OpenROAD's ``write_timing_model`` and then corrected by ``make views``. Every setup and hold value includes the block's own clock insertion, and the clock pin carries that insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The hub must time the block with propagated clocks. In ideal clock mode OpenSTA shifts every check of the model by the clock tree path, so the figures no longer match the block.

The tool leaves out the SDC's derates, and on an output whose port net also has a large load inside the block (``hub_stop_ack``, ``hub_rx_read_data[65]``, ``hub_rx_command_valid[0]`` among them) its clock-to-output table misses that load. We therefore time the block again with the function SDC, load the written model alone under a one-instance top with the hub's 5% derates, and move each PHY and hub port's tables by the difference. Rise and fall tables are moved separately, each by one amount over the whole table.

- Setup and hold values carry the block's OCV in full. No cell derate reaches a check value, so the hub adds no margin of its own at these ports.
- Clock-to-output tables leave the OCV to the hub. They are moved so that the hub's late cell derate of 5% gives the block's derated figure, so the hub must derate the block's arcs as it derates its own cells.
- The ``ring_*``, ``scan_*`` and reset ports are not moved and carry no OCV.

.. list-table:: Largest move of the models' tables, all towards pessimism
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Input setup
     - 31.6
     - 20.9
   * - Input hold
     - 25.3
     - 14.3
   * - Clock-to-output
     - 5.4
     - 6.8

These figures come from ``make views`` of commit 5e3cfc6 on the final database of the release run, the clean ``make signoff`` of commit b59f69f (runs/views_check.rst, runs/release.rst). Setup and hold values are scalars, so the move holds at any slew. Clock-to-output tables are indexed by load only, and at FF without derates the moved model was 0.06 to 5.9 ps pessimistic against the block at 2 fF and 0.2 to 36 ps at 40 fF. The models hold one clock-to-output table, the late one, for both early and late timing, so the hub's hold checks at the block's outputs rest on the block's own budget of 0 ps minimum output delay.

Placement of the four copies
----------------------------

- Every copy is placed in orientation N. The abstract declares no symmetry, so a mirrored copy is not covered by the views and would also reverse the pin order along the north and south edges.
- The south edge abuts the copy's own PHY. The PHY's pins must face the block's ``phy_*`` pins, which lie on M3 and M5 at the positions of the abstract.
- The north edge faces the hub's stream logic and the east edge carries the ring and scan pins on M4, so neither may abut another block. The copies therefore stand side by side in one row, north edges aligned, with a routing channel between the east edge of one copy and the west edge of the next. The width of that channel is set by the hub's ring and scan wiring and its own east-west routes, since nothing can pass over a copy.
- The west edge has no signal pin. It may abut only a neighbour with no M6 shape at the boundary, because the block's M6 straps end on the west and east edges as supply pins.
- The origin of each copy must be a multiple of 1.728 um in x and 8.64 um in y from the hub's origin. These are the least common multiples of the 0.054 um site and the 0.036, 0.048 and 0.064 um track pitches in x, and of the 0.27 um row and the same track pitches in y, so the block's sites, rows, tracks and pins then fall on the hub's own. The step in y is 32 rows, which also keeps the row orientation.

Routing over the block
----------------------

The abstract covers the whole block with an obstruction on every layer from M1 to M7, because the block's grid and signals use all seven. The hub must place no wire, via or strap over a copy. There is no M8 or M9 to route across it on. Note that the obstruction also covers the pin shapes, and the hub's router has not yet been run against this abstract, so pin access from outside is not verified.

Power
-----

The block's grid is fed from M7 pins. The M7 straps are 0.544 um wide and run north to south, VSS at 1.308 + 6.0k um and VDD at 4.308 + 6.0k um from the block's west edge, with two more VSS straps at 138.080 and 144.080 um at the peak of the drop. Every strap has a pin at each end, reaching from the edge to the first M6 strap of its net (6.1 um at the south edge, 8.5 um at the north edge), and the outermost strap of each net at the west and east edges is a pin over its whole length. The M6 strap ends at the west and east edges are also pins.

- The hub's grid joins the M7 pins from outside the block, on the same M7 tracks, at the north edge and through the channels at the west and east edges.
- The pins of the two added VSS straps lie off the regular pitch, between a VDD and a VSS strap of the hub's pattern. The drop was measured with them fed, so the hub's grid must carry VSS on M7 to them as well.
- The drop was measured with every M7 pin as a source, the south ends included. With the PHY abutted, the south ends are fed only if the PHY carries the hub's M7 straps down to the block edge. Otherwise the block is fed from three edges, and its drop must be measured again that way.

The specification's static drop of 3% per rail (21 mV of 0.7 V) is the total from the hub's supply pins to any cell of the block. The hub's own grid drop to the block's pins adds to the drop inside the block, so the hub must hold its share to what the block leaves.

.. list-table:: Static drop share per rail
   :header-rows: 1

   * - Rail
     - Total (specification)
     - Block, measured
     - Left for the hub
   * - VDD
     - 21.0 mV
     - 18.3 mV
     - 2.7 mV
   * - VSS
     - 21.0 mV
     - 20.0 mV
     - 1.0 mV

The block's figures come from ``signoff``'s ``ir`` check on the final database of the park return, with the block fed over its M7 pins, the two added VSS straps' pins among them (runs/park_layout.rst). They are estimates, since the SRAMs' power is their typical Liberty power with the specification's additions.

Clocks
------

- ``clk`` is the 1.1 GHz core clock. It enters on M5 at the north centre, 110.9 um from the west edge, where the block's tree starts. The block's own clock gates run only in park.
- ``ring_clk`` is the 100 MHz ring clock, asynchronous to ``clk``, and enters on M4 on the east edge with the ring ports. The only crossing inside the block is the register handshake, bounded in the constraints to one core period.
- In scan shift both clocks run at 100 MHz.

The port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. The hub must therefore balance the clocks of its own registers at the north edge, and the PHY those at the south edge, against that arrival: the block's clock pin must see the edge earlier than those registers by the block's insertion delay. The figures below are from the clock report of the release build, ``make signoff`` of commit b59f69f (runs/release.rst), at SS with extracted wires.

.. list-table:: Insertion delay of ``clk`` to the port registers
   :header-rows: 1

   * - Edge
     - Registers
     - Arrival (ps)
     - Mean (ps)
   * - North (``hub_*``, ``clk``)
     - 704
     - 280.6 to 317.3
     - 301.8
   * - South (``phy_*``)
     - 262
     - 286.8 to 313.8
     - 296.2

The spread about the mean, 21.3 ps at the north edge and 17.6 ps at the south edge, is inside the block's budgets (limit 45.5 ps), so the hub balances against the mean alone.

Port budgets
------------

Every port is registered at the block edge. The block meets the budgets below with the specification's uncertainty (27 ps setup, 8 ps hold) and 5% OCV. In the release build, ``make signoff`` of commit b59f69f, the worst slack was +15.1 ps for setup and +10.4 ps for hold, in both modes at every corner (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Load on outputs (fF)
   * - ``phy_*``
     - south
     - 330 and 0
     - 330 and 0
     - 4 on ``phy_tx_valid``, ``phy_tx_data``, ``phy_retrain`` and ``phy_park``
   * - ``hub_*``
     - north
     - 450 and 0
     - 450 and 0
     - 10
   * - ``ring_*``
     - east
     - 5,000 and 0 on ``ring_clk``
     - 5,000 and 0 on ``ring_clk``
     - 10
   * - ``scan_*``
     - east
     - 273 and 0
     - 273 and 0
     - 10

The budgets assume the following of the hub and the PHY:

- their registers at the boundary are clocked at the block's mean port register arrival, within the uncertainty,
- each input is driven by a cell at least as strong as ``BUFx4_ASAP7_75t_L``, and no output sees more than the load above,
- the PHY abuts, so the wire between a PHY register and the block pin is short enough to fall inside the PHY's 330 ps,
- no data reaches a block input before the clock edge at the port registers, which is what the minimum delay of 0 ps means for hold.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time. Each is released inside the block through its own two-stage synchronizer, so the hub top needs no reset synchronizer of its own for them.
- After ``rst_n`` the block takes the link down and initializes it with the far side. Packets outstanding in either direction are dropped and counted (``INIT_DROPPED``). The hub must drop its command and buffer handles when ``hub_core_ready`` falls.

PHY
---

- ``phy_tx_ready`` and the 8-in-11 pattern are the PHY's. The block expects words in order in each direction.
- The PHY must hold ``phy_tx_ready`` low in the first cycle after ``phy_link_up`` rises, so that it takes no word in the first two cycles of link up. After a drop of one or two cycles the block's port can still hold a word of the old stream (interface page, "PHY receive and control").
- The receiver takes words from the cycle after ``phy_link_up`` rises, so the PHY must hold ``phy_rx_valid`` low in the cycle in which ``phy_link_up`` rises. A word there is dropped, and at ``PACKET_ENDS`` = 1 the link then retrains.
- The PHY must take the link down on both sides while either side holds ``phy_retrain``, and raise ``phy_link_up`` once neither does. It keeps ``phy_link_up`` high while ``phy_park`` is high.

Hub
---

- ``hub_rx_command_ready`` is one cycle ahead of the transfers it allows, like ``phy_tx_ready``. Each channel's ready must follow the hub's own room for that channel and not wait for a command of the channel on a lane, since the lanes show a channel's commands only after a cycle in which its ready was high.
- A buffer must be released once its data has been read. A release of a buffer that is not allocated is dropped and counted.

Register ring
-------------

The block is one node of the hub's daisy-chained ring. It is addressed by the hop count, so no strap pin is needed. The ring master must wait for each response before sending the next request to the same node.

Test
----

``scan_mode`` forces every clock gate open and bypasses the reset synchronizers. ``scan_en`` selects shift. The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with the ring domain on chain 15. Both inputs are low in function.
